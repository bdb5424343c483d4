module clock_root (
  input  logic core_clk,
  input  logic eth_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n_sync,
  output logic core_root,
  output logic lane_root,
  output logic eth_root
);

  logic [1:0] divide_count;
  logic       lane_divided;

  // tree roots
  clock_mux u_core_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root)
  );

  clock_mux u_eth_mux (
    .clk_func  (eth_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (eth_root)
  );

  // divide by 3
  // The synchronized core reset asserts without a clock edge, so it is sampled
  // twice on core_clk before it stops the divider. A high phase then always
  // ends at its own edge, and no rising edge comes after the stop. Stopped, the
  // count rests at 2, so after release the first rising edge still comes on the
  // third core edge, always in the same phase.
  // The divider is clocked ahead of the core mux, so that lane_clk leaves the
  // root about as early as core_clk does. scan_mode clears its registers, which
  // keeps them out of the scan chains, and in shift the lane mux selects
  // scan_clk instead.
  logic divider_run;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_stop_sync (
    .clk  (core_clk),
    .rst_n(!scan_mode),
    .d    (core_rst_n_sync),
    .q    (divider_run)
  );

  always_ff @(posedge core_clk or posedge scan_mode) begin
    if (scan_mode) begin
      divide_count <= 2'd2;
      lane_divided <= 1'b0;
    end else if (!divider_run) begin
      divide_count <= 2'd2;
      lane_divided <= 1'b0;
    end else begin
      divide_count <= (divide_count == 2'd2) ? 2'd0 : divide_count + 2'd1;
      lane_divided <= (divide_count == 2'd2);
    end
  end

  // no logic between the divider and the mux, because the lane clock is
  // defined as a generated clock at the mux output
  clock_mux u_lane_mux (
    .clk_func  (lane_divided),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_root)
  );

endmodule
