module lane_weights #(
  parameter int BEAMS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wgt_valid,
  input  logic [4:0]       wgt_addr,
  input  logic [23:0]      wgt_data,
  input  logic             wgt_commit,
  input  logic             load_active,
  input  logic [1:0]       carrier,
  input  logic [2:0]       phase,
  output logic [2:0][23:0] weight
);

  localparam int PRODUCTS = 2 * BEAMS;

  // weight bus inputs
  logic        write_valid;
  logic [4:0]  write_addr;
  logic [23:0] write_data;
  logic        commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      commit <= 1'b0;
    end else begin
      write_valid <= wgt_valid;
      commit <= wgt_commit;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= wgt_addr;
    write_data <= wgt_data;
  end

  // shadow, pending and active sets, indexed by carrier and product
  logic [3:0][PRODUCTS-1:0][23:0] shadow;
  logic [3:0][PRODUCTS-1:0][23:0] pending;
  logic [3:0][PRODUCTS-1:0][23:0] active;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
      localparam logic [4:0] ADDRESS = 5'(8 * c + p);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          shadow[c][p] <= '0;
        end else if (write_valid && write_addr == ADDRESS) begin
          shadow[c][p] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (commit) begin
      pending <= shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (load_active) begin
      active <= pending;
    end
  end

  // selection for the three multipliers, product 3 * phase + multiplier
  logic [PRODUCTS-1:0][23:0] carrier_set;

  assign carrier_set = active[carrier];

  for (genvar m = 0; m < 3; m++) begin : g_select
    logic [2:0][23:0] candidate;
    logic [23:0]      choice;

    for (genvar ph = 0; ph < 3; ph++) begin : g_phase
      if (3 * ph + m < PRODUCTS) begin : g_used
        assign candidate[ph] = phase[ph] ? carrier_set[3 * ph + m] : '0;
      end else begin : g_unused
        assign candidate[ph] = '0;
      end
    end

    assign choice = candidate[0] | candidate[1] | candidate[2];

    always_ff @(posedge clk) begin
      if (|phase) begin
        weight[m] <= choice;
      end
    end
  end

endmodule
