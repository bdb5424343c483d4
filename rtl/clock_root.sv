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
  // the clear is asynchronous so that lane_clk stops as soon as the core
  // reset asserts; after release the first rising edge comes on the third
  // core edge, always in the same phase
  // The divider is clocked ahead of the core mux, so that lane_clk leaves the
  // root about as early as core_clk does. It is no scan flop, and in shift the
  // lane mux selects scan_clk instead.
  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      divide_count <= 2'd0;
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
