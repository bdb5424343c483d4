`timescale 1ns / 1ps

module clock_root_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real ETH_PERIOD = 3.103030;
  localparam real SCAN_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst_n_sync;
  logic core_root;
  logic lane_root;
  logic eth_root;

  int      errors = 0;
  int      core_edges = 0;
  int      lane_edges = 0;
  int      last_lane_edge = -100;
  realtime last_core_rise = 0.0;
  int      edges_since_release = -1;
  bit      checking = 1'b0;

  initial begin
    #($urandom_range(678) * 1ps);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(3103) * 1ps);
    forever #(ETH_PERIOD / 2.0) eth_clk = ~eth_clk;
  end

  initial begin
    #($urandom_range(10000) * 1ps);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  reset_sync u_core_reset_sync (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  clock_root u_clock_root (
    .core_clk        (core_clk),
    .eth_clk         (eth_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n_sync (core_rst_n_sync),
    .core_root       (core_root),
    .lane_root       (lane_root),
    .eth_root        (eth_root)
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t %s", $realtime, text);
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    last_core_rise = $realtime;
    if (edges_since_release >= 0) begin
      edges_since_release++;
    end
  end

  always @(posedge core_rst_n_sync) begin
    if (!scan_mode) begin
      edges_since_release = 0;
      checking = 1'b1;
    end
  end

  // a mode change or a reset may end the lane clock pattern; the high time of
  // every pulse at a reset is checked at the ports by the top-level bench
  always @(scan_mode or negedge core_rst_n_sync) begin
    checking = 1'b0;
  end

  // the lane clock rises with a core edge, every third one, the first on
  // the third edge after the reset synchronizer lets go
  always @(posedge lane_root) begin
    #0.001;
    if (checking) begin
      if ($realtime - last_core_rise > 0.002) begin
        fail("lane_clk rose without a core_clk edge");
      end
      if (edges_since_release >= 0) begin
        if (edges_since_release != 3) begin
          fail($sformatf("first lane_clk edge on core edge %0d after release", edges_since_release));
        end
        edges_since_release = -1;
      end else if (core_edges - last_lane_edge != 3) begin
        fail($sformatf("lane_clk period of %0d core cycles", core_edges - last_lane_edge));
      end
      last_lane_edge = core_edges;
      lane_edges++;
    end
  end

  always @(negedge lane_root) begin
    #0.001;
    if (checking && ($realtime - last_core_rise > 0.002)) begin
      fail("lane_clk fell without a core_clk edge");
    end
  end

  // roots follow their sources, or scan_clk in shift
  always @(core_clk or eth_clk or scan_clk or scan_mode) begin
    #0.001;
    if (core_root !== (scan_mode ? scan_clk : core_clk)) fail("core root");
    if (eth_root !== (scan_mode ? scan_clk : eth_clk)) fail("eth root");
    if (scan_mode && lane_root !== scan_clk) fail("lane root in shift");
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #(20 * ETH_PERIOD);
    for (int i = 0; i < 20; i++) begin
      core_rst_n = 1'b1;
      #($urandom_range(30, 300) * 1ns + $urandom_range(999) * 1ps);
      core_rst_n = 1'b0;
      // the divider stops low at the third core edge after the assertion
      repeat (3) @(posedge core_clk);
      #0.001;
      if (lane_root !== 1'b0) fail("lane_clk did not stop at the third core edge of the reset");
      repeat (20) begin
        #(CORE_PERIOD);
        if (lane_root !== 1'b0) fail("lane_clk running in reset");
      end
      #($urandom_range(999) * 1ps);
    end
    core_rst_n = 1'b1;
    #100ns;
    scan_mode = 1'b1;
    #200ns;
    scan_mode = 1'b0;
    core_rst_n = 1'b0;
    #20ns;
    core_rst_n = 1'b1;
    #100ns;
    $display("lane_clk edges %0d", lane_edges);
    if (lane_edges < 1000) fail("too few lane_clk edges");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
