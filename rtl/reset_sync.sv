module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic rst_n_gated;
  logic [1:0] stage;

  // scan holds every reset off so that shift reaches all flops
  assign rst_n_gated = rst_n | scan_mode;

  always_ff @(posedge clk or negedge rst_n_gated) begin
    if (!rst_n_gated) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n_sync = stage[1] | scan_mode;

endmodule
