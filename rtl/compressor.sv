module compressor #(
  parameter int BEAMS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [BEAMS*38-1:0]  sum,
  input  logic                 sum_load,
  input  logic                 sum_valid,
  input  logic                 sum_first,
  input  logic                 sum_last,
  input  logic                 sum_slot,
  output logic                 rb_valid,
  output logic [1:0]           rb_carrier,
  output logic [BEAMS*224-1:0] rb_data,
  output logic                 sym_start,
  output logic                 sym_slot,
  output logic                 sym_end
);

  localparam int WIDTH = BEAMS * 38;

  // the last 44 combined words, word n-k in history[k]
  logic [WIDTH-1:0] history [1:44];

  always_ff @(posedge clk) begin
    if (sum_load) begin
      history[1] <= sum;
      for (int age = 2; age <= 44; age++) begin
        history[age] <= history[age-1];
      end
    end
  end

  // position since first, carrier in the low bits
  logic [5:0] position;
  logic [5:0] position_next;
  logic       in_symbol;
  logic       word_in_symbol;
  logic [1:0] carrier;
  logic [3:0] subcarrier;

  assign position = sum_first ? 6'd0 : position_next;
  assign word_in_symbol = sum_first | in_symbol;
  assign carrier = position[1:0];
  assign subcarrier = position[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_next <= 6'd0;
      in_symbol <= 1'b0;
    end else if (sum_valid) begin
      position_next <= (position == 6'd47) ? 6'd0 : position + 6'd1;
      in_symbol <= word_in_symbol & !sum_last;
    end
  end

  // exponent from the bits that differ from the sign
  logic [17:0] range_mask [4][BEAMS];
  logic [17:0] word_mask [BEAMS];
  logic [17:0] block_mask [BEAMS];
  logic [3:0]  exponent_next [BEAMS];
  logic [10:0] shift_next [BEAMS];
  logic [3:0]  exponent [BEAMS];
  logic [10:0] shift [BEAMS][12];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        range_mask[carrier][beam] <= block_mask[beam];
      end
    end
  end

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_exponent
    logic [18:0] sample_i;
    logic [18:0] sample_q;

    assign sample_i = sum[38*beam +: 19];
    assign sample_q = sum[38*beam + 19 +: 19];
    assign word_mask[beam] = (sample_i[17:0] ^ {18{sample_i[18]}}) | (sample_q[17:0] ^ {18{sample_q[18]}});
    assign block_mask[beam] = word_mask[beam] | ((subcarrier == 4'd0) ? 18'd0 : range_mask[carrier][beam]);

    always_comb begin
      exponent_next[beam] = 4'd0;
      shift_next[beam] = 11'd1;
      for (int bit_index = 8; bit_index < 18; bit_index++) begin
        if (block_mask[beam][bit_index]) begin
          exponent_next[beam] = 4'(bit_index - 7);
          shift_next[beam] = 11'd1 << (bit_index - 7);
        end
      end
    end

    // one copy of the one-hot shift for each subcarrier, to keep the
    // load on the shift stage low
    always_ff @(posedge clk) begin
      if (sum_valid) begin
        exponent[beam] <= exponent_next[beam];
        for (int group = 0; group < 12; group++) begin
          shift[beam][group] <= shift_next[beam];
        end
      end
    end
  end

  // exponent stage
  logic       block_ready;
  logic       start_ready;
  logic       end_ready;
  logic [1:0] block_carrier;
  logic       start_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      start_ready <= 1'b0;
      end_ready <= 1'b0;
    end else begin
      block_ready <= sum_valid & word_in_symbol & (subcarrier == 4'd11);
      start_ready <= sum_valid & sum_first;
      end_ready <= sum_valid & sum_last & word_in_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      block_carrier <= carrier;
      start_slot <= sum_slot;
    end
  end

  // mantissas and packing, subcarrier s of the block is word n-(44-4s)
  logic [223:0] block [BEAMS];

  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_block
    logic [8:0]   mantissa [24];
    logic [215:0] stream;

    for (genvar index = 0; index < 24; index++) begin : g_mantissa
      logic [18:0] sample;

      if (index / 2 == 11) begin : g_newest
        assign sample = sum[38*beam + 19*(index % 2) +: 19];
      end else begin : g_older
        assign sample = history[44 - 4*(index / 2)][38*beam + 19*(index % 2) +: 19];
      end

      compressor_mantissa u_mantissa (
        .value   (sample),
        .shift   (shift[beam][index / 2]),
        .mantissa(mantissa[index])
      );
    end

    // nine-bit mantissas, most significant bit first
    always_comb begin
      for (int index = 0; index < 24; index++) begin
        stream[215 - 9*index -: 9] = mantissa[index];
      end
    end

    always_comb begin
      block[beam][7:0] = {4'd0, exponent[beam]};
      for (int byte_index = 1; byte_index < 28; byte_index++) begin
        block[beam][8*byte_index +: 8] = stream[223 - 8*byte_index -: 8];
      end
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
      sym_start <= 1'b0;
      sym_slot <= 1'b0;
      sym_end <= 1'b0;
    end else begin
      rb_valid <= block_ready;
      sym_start <= start_ready;
      sym_slot <= start_ready & start_slot;
      sym_end <= end_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      rb_carrier <= block_carrier;
      for (int beam = 0; beam < BEAMS; beam++) begin
        rb_data[224*beam +: 224] <= block[beam];
      end
    end
  end

endmodule
