module combiner_tree #(
  parameter int BEAMS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lock_lost,
  input  logic [8*BEAMS*32-1:0] lane_words,
  input  logic                  word_valid,
  input  logic                  word_first,
  input  logic                  word_last,
  input  logic                  word_slot,
  output logic [BEAMS*38-1:0]   sum,
  output logic                  sum_load,
  output logic                  sum_valid,
  output logic                  sum_first,
  output logic                  sum_last,
  output logic                  sum_slot
);

  localparam int VALUES = 2 * BEAMS;

  // valid and markers beside the data
  logic       capture_valid;
  logic       group_valid;
  logic       root_valid;
  logic [2:0] capture_markers;
  logic [2:0] group_markers;
  logic [2:0] root_markers;

  always_ff @(posedge clk) begin
    if (!rst_n || lock_lost) begin
      capture_valid <= 1'b0;
      group_valid <= 1'b0;
      root_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      capture_valid <= word_valid;
      group_valid <= capture_valid;
      root_valid <= group_valid;
      sum_valid <= root_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_markers <= {word_slot, word_last, word_first};
    group_markers <= capture_markers;
    root_markers <= group_markers;
    if (root_valid) begin
      sum_slot <= root_markers[2];
      sum_last <= root_markers[1];
      sum_first <= root_markers[0];
    end
  end

  assign sum_load = root_valid;

  // value v is beam v/2, I for even v and Q for odd v; sums stay in
  // carry-save form, modulo 2^19, until the carry-propagate add at the root
  logic [18:0] group_sum [2][VALUES];
  logic [18:0] group_carry [2][VALUES];
  logic [18:0] root_sum [VALUES];
  logic [18:0] root_carry [VALUES];

  for (genvar value = 0; value < VALUES; value++) begin : g_value
    for (genvar group = 0; group < 2; group++) begin : g_group
      logic [18:0] lane_value [4];
      logic [18:0] first_sum;
      logic [18:0] first_carry;

      for (genvar member = 0; member < 4; member++) begin : g_member
        logic [15:0] sample;

        assign sample = lane_words[(4*group + member)*BEAMS*32 + 16*value +: 16];
        assign lane_value[member] = {{3{sample[15]}}, sample};
      end

      // four rows to two
      assign first_sum = lane_value[0] ^ lane_value[1] ^ lane_value[2];
      assign first_carry = {(lane_value[0][17:0] & lane_value[1][17:0]) | (lane_value[2][17:0] & (lane_value[0][17:0] | lane_value[1][17:0])), 1'b0};

      always_ff @(posedge clk) begin
        if (capture_valid) begin
          group_sum[group][value] <= first_sum ^ first_carry ^ lane_value[3];
          group_carry[group][value] <= {(first_sum[17:0] & first_carry[17:0]) | (lane_value[3][17:0] & (first_sum[17:0] | first_carry[17:0])), 1'b0};
        end
      end
    end

    // both groups, four rows to two
    logic [18:0] second_sum;
    logic [18:0] second_carry;

    assign second_sum = group_sum[0][value] ^ group_carry[0][value] ^ group_sum[1][value];
    assign second_carry = {(group_sum[0][value][17:0] & group_carry[0][value][17:0]) | (group_sum[1][value][17:0] & (group_sum[0][value][17:0] | group_carry[0][value][17:0])), 1'b0};

    always_ff @(posedge clk) begin
      if (group_valid) begin
        root_sum[value] <= second_sum ^ second_carry ^ group_carry[1][value];
        root_carry[value] <= {(second_sum[17:0] & second_carry[17:0]) | (group_carry[1][value][17:0] & (second_sum[17:0] | second_carry[17:0])), 1'b0};
      end
    end

    // carry-propagate add at the root
    always_ff @(posedge clk) begin
      if (root_valid) begin
        sum[19*value +: 19] <= root_sum[value] + root_carry[value];
      end
    end
  end

endmodule
