module beam_combine #(
  parameter int BEAMS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot_sync,
  input  logic [8*BEAMS*32-1:0] lane_data,
  input  logic [7:0]            lane_valid,
  input  logic [7:0]            lane_first,
  input  logic [7:0]            lane_last,
  input  logic [7:0]            lane_slot,
  output logic                  rb_valid,
  output logic [1:0]            rb_carrier,
  output logic [BEAMS*224-1:0]  rb_data,
  output logic                  sym_start,
  output logic                  sym_slot,
  output logic                  sym_end,
  output logic                  stream_abort,
  output logic [7:0]            lane_locked
);

  localparam int WIDTH = BEAMS * 32;

  logic             read_issue;
  logic [8:0]       read_entry;
  logic             lock_lost;
  logic             lock_enable_next;
  logic [7:0]       slot_marker;
  logic [7:0]       word_ready;
  logic [7:0]       lead_over;
  logic [7:0]       read_first;
  logic [7:0]       read_last;
  logic [7:0]       read_slot;
  logic [8*WIDTH-1:0] lane_words;

  // alignment buffers
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [2:0] read_markers;

    align_lane #(
      .BEAMS(BEAMS)
    ) u_align (
      .clk         (clk),
      .rst_n       (rst_n),
      .lock_lost   (lock_lost),
      .lock_enable_next(lock_enable_next),
      .lane_data   (lane_data[lane*WIDTH +: WIDTH]),
      .lane_valid  (lane_valid[lane]),
      .lane_first  (lane_first[lane]),
      .lane_last   (lane_last[lane]),
      .lane_slot   (lane_slot[lane]),
      .read_issue  (read_issue),
      .read_entry  (read_entry),
      .word_ready  (word_ready[lane]),
      .slot_marker (slot_marker[lane]),
      .lead_over   (lead_over[lane]),
      .read_markers(read_markers),
      .read_word   (lane_words[lane*WIDTH +: WIDTH]),
      .locked      (lane_locked[lane])
    );

    assign read_first[lane] = read_markers[0];
    assign read_last[lane] = read_markers[1];
    assign read_slot[lane] = read_markers[2];
  end

  // read scheduling and lock
  logic word_valid;
  logic word_first;
  logic word_last;
  logic word_slot;

  align_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_sync   (slot_sync),
    .slot_marker (slot_marker),
    .word_ready  (word_ready),
    .lead_over   (lead_over),
    .read_first  (read_first),
    .read_last   (read_last),
    .read_slot   (read_slot),
    .read_issue  (read_issue),
    .read_entry  (read_entry),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_slot   (word_slot),
    .lock_lost   (lock_lost),
    .lock_enable_next(lock_enable_next),
    .stream_abort(stream_abort)
  );

  // sum over lanes
  logic [BEAMS*38-1:0] sum;
  logic                sum_load;
  logic                sum_valid;
  logic                sum_first;
  logic                sum_last;
  logic                sum_slot;

  combiner_tree #(
    .BEAMS(BEAMS)
  ) u_tree (
    .clk       (clk),
    .rst_n     (rst_n),
    .lock_lost (lock_lost),
    .lane_words(lane_words),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last (word_last),
    .word_slot (word_slot),
    .sum       (sum),
    .sum_load  (sum_load),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum_last  (sum_last),
    .sum_slot  (sum_slot)
  );

  // block floating point
  compressor #(
    .BEAMS(BEAMS)
  ) u_compressor (
    .clk       (clk),
    .rst_n     (rst_n),
    .sum       (sum),
    .sum_load  (sum_load),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum_last  (sum_last),
    .sum_slot  (sum_slot),
    .rb_valid  (rb_valid),
    .rb_carrier(rb_carrier),
    .rb_data   (rb_data),
    .sym_start (sym_start),
    .sym_slot  (sym_slot),
    .sym_end   (sym_end)
  );

endmodule
