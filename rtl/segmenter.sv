module segmenter #(
  parameter int BEAMS = 4,
  localparam int STREAMS = 4 * BEAMS
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rb_valid,
  input  logic [1:0]           rb_carrier,
  input  logic                 sym_start,
  input  logic                 sym_slot,
  input  logic                 sym_end,
  input  logic                 stream_abort,
  input  logic                 slot_sync,
  input  logic [7:0]           slot_frame_id,
  input  logic [3:0]           slot_subframe_id,
  input  logic [5:0]           slot_slot_id,
  input  logic                 cfg_enable,
  input  logic                 cfg_vlan_enable,
  input  logic [4*9-1:0]       cfg_rb_count,
  input  logic                 accept_enable,
  input  logic                 slot_tx_window,
  // rows from the pool
  input  logic [STREAMS-1:0]   spare_valid,
  input  logic [7*STREAMS-1:0] spare_row,
  output logic [STREAMS-1:0]   spare_take,
  output logic [BEAMS-1:0]     link_write,
  output logic [7*BEAMS-1:0]   link_from,
  output logic [7*BEAMS-1:0]   link_to,
  output logic [STREAMS-1:0]   abandon,
  output logic [4*4-1:0]       abandon_rows,
  output logic [STREAMS-1:0]   filling_now,
  output logic [7*STREAMS-1:0] first_rows,
  output logic [7*STREAMS-1:0] current_rows,
  input  logic [STREAMS-1:0]   message_freed,
  // packet buffer writes
  output logic                 block_valid,
  output logic [BEAMS-1:0]     block_write,
  output logic [7*BEAMS-1:0]   block_row,
  output logic [7*BEAMS-1:0]   block_next_row,
  output logic [3:0]           block_offset,
  output logic [BEAMS-1:0]     open_write,
  output logic [7*BEAMS-1:0]   open_row,
  output logic [1:0]           open_carrier,
  output logic                 open_vlan,
  output logic [7:0]           open_sequence,
  output logic [9:0]           open_start,
  output logic [7:0]           open_frame_id,
  output logic [3:0]           open_subframe_id,
  output logic [5:0]           open_slot_id,
  output logic [5:0]           open_symbol_id,
  output logic [BEAMS-1:0]     close_write,
  output logic [7*BEAMS-1:0]   close_row,
  output logic [1:0]           close_carrier,
  output logic                 close_vlan,
  output logic [4:0]           close_count,
  output logic [7:0]           close_start,
  output logic [3:0]           close_rows
);

  localparam int CARRIERS = 4;
  localparam int HOLD_LIMIT = 8;

  // plan and slot IDs
  logic [4*9-1:0] plan_count;
  logic [4*5-1:0] plan_size;
  logic [4*5-1:0] plan_extra;
  logic [7:0]     frame_id;
  logic [3:0]     subframe_id;
  logic [5:0]     slot_id;
  logic [5:0]     symbol_id;

  segmenter_plan u_plan (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rb_count(cfg_rb_count),
    .plan_count  (plan_count),
    .plan_size   (plan_size),
    .plan_extra  (plan_extra)
  );

  segmenter_ids u_ids (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .slot_sync       (slot_sync),
    .slot_frame_id   (slot_frame_id),
    .slot_subframe_id(slot_subframe_id),
    .slot_slot_id    (slot_slot_id),
    .sym_start       (sym_start),
    .sym_slot        (sym_slot),
    .frame_id        (frame_id),
    .subframe_id     (subframe_id),
    .slot_id         (slot_id),
    .symbol_id       (symbol_id)
  );

  // carrier state, taken from the plan at each symbol start
  logic [8:0] symbol_count [CARRIERS];
  logic [4:0] symbol_size [CARRIERS];
  logic [4:0] symbol_extra [CARRIERS];
  logic [8:0] block_index [CARRIERS];
  logic       block_in_range [CARRIERS];
  // the planned message that the carrier's next block in range belongs to,
  // and its blocks still to come, stepped at every block in range whether it
  // is taken or discarded, so that the plan's boundaries hold through
  // discarded blocks
  logic [4:0] message_index [CARRIERS];
  logic [4:0] plan_left [CARRIERS];
  logic       message_open [CARRIERS];
  logic [4:0] message_fill [CARRIERS];
  logic [6:0] message_unit [CARRIERS];
  logic       message_vlan [CARRIERS];
  logic [9:0] message_start [CARRIERS];
  logic [7:0] sequence_number [CARRIERS];

  // stream state: the message's first row and the row that its last units
  // went to, and the messages held
  logic       filling [STREAMS];
  logic [6:0] first_row [STREAMS];
  logic [6:0] current_row [STREAMS];
  logic [3:0] held [STREAMS];

  // close records
  logic             record_pending [CARRIERS];
  logic [4:0]       record_count [CARRIERS];
  logic             record_vlan [CARRIERS];
  logic [7:0]       record_start [CARRIERS];
  logic [3:0]       record_rows [CARRIERS];
  logic [BEAMS-1:0] record_write [CARRIERS];
  logic [6:0]       record_row [CARRIERS][BEAMS];

  // block of this cycle
  logic [1:0]       carrier;
  logic             in_range;
  logic             take;
  logic             discard;
  logic             opening;
  logic [4:0]       fill_now;
  logic             last;
  logic [6:0]       unit_now;
  logic             vlan_now;
  logic [9:0]       start_now;
  logic [BEAMS-1:0] member;

  assign carrier = rb_carrier;
  assign in_range = block_in_range[carrier];
  assign take = rb_valid && in_range && cfg_enable && accept_enable && !stream_abort;
  // a discarded block closes its carrier's open message, so that no message
  // holds a gap in its run of blocks
  assign discard = rb_valid && in_range && !take && !stream_abort;
  assign opening = take && !message_open[carrier];
  assign fill_now = opening ? 5'd1 : message_fill[carrier] + 5'd1;
  // a message ends at the plan's next boundary, also one that opens after
  // discarded blocks
  assign last = take && plan_left[carrier] == 5'd1;
  // placement depends on the carrier alone, not on whether the block is taken
  assign unit_now = message_open[carrier] ? message_unit[carrier] : (cfg_vlan_enable ? 7'd9 : 7'd8);
  assign vlan_now = opening ? cfg_vlan_enable : message_vlan[carrier];
  assign start_now = opening ? 10'(block_index[carrier]) : message_start[carrier];

  // planned size of a symbol's first message, and of the planned message
  // after the carrier's current one
  logic [4:0] first_size [CARRIERS];
  logic [4:0] following_size;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      first_size[c] = plan_size[5*c +: 5] + 5'(plan_extra[5*c +: 5] != 5'd0);
    end
  end

  assign following_size = symbol_size[carrier] + 5'(message_index[carrier] + 5'd1 < symbol_extra[carrier]);

  // window closed for a whole interval of T = 144 q, with the smallest q of
  // the four carriers
  logic [4:0]  shortest;
  logic [4:0]  shortest_size;
  logic [11:0] window_limit;
  logic [11:0] window_closed;
  logic        window_stale;

  always_comb begin
    shortest = plan_size[4:0];
    for (int c = 1; c < CARRIERS; c++) begin
      if (plan_size[5*c +: 5] < shortest) begin
        shortest = plan_size[5*c +: 5];
      end
    end
  end

  // The plan changes only with RB_COUNT, so the limit may lag it by two
  // cycles. The stale flag is registered, so it compares the count of the
  // cycle before with the limit less one.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shortest_size <= 5'd1;
      window_limit <= 12'd143;
      window_closed <= '0;
      window_stale <= 1'b0;
    end else begin
      shortest_size <= shortest;
      window_limit <= 12'(shortest_size) * 12'd144 - 12'd1;
      if (slot_tx_window) begin
        window_closed <= '0;
        window_stale <= 1'b0;
      end else begin
        if (!window_stale) begin
          window_closed <= window_closed + 12'd1;
        end
        window_stale <= window_closed >= window_limit;
      end
    end
  end

  // Row choice from registers only. A block lands in the stream's current
  // row and runs on into its spare, or lands whole in the spare when it opens
  // a message or starts at a row boundary. A message opens only on a spare,
  // with fewer than eight held, and with fewer than two held once the window
  // has been closed for T. It is dropped when it needs a row and has no spare.
  logic [CARRIERS-1:0] fresh;
  logic [CARRIERS-1:0] needs_row;
  logic [3:0]          rows_so_far [CARRIERS];
  logic [STREAMS-1:0]  may_open;
  logic [STREAMS-1:0]  writable;
  logic [6:0]          low_row [STREAMS];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      fresh[c] = !message_open[c] || message_unit[c][3:0] == 4'd0;
      needs_row[c] = fresh[c] || message_unit[c][3:0] >= 4'd10;
      rows_so_far[c] = 4'((8'(message_unit[c]) + 8'd15) >> 4);
    end
    for (int s = 0; s < STREAMS; s++) begin
      may_open[s] = spare_valid[s] && held[s] < 4'(HOLD_LIMIT) && !(held[s] >= 4'd2 && window_stale);
      writable[s] = message_open[s / BEAMS] ? filling[s] && (spare_valid[s] || !needs_row[s / BEAMS]) : may_open[s];
      low_row[s] = fresh[s / BEAMS] ? spare_row[7*s +: 7] : current_row[s];
    end
  end

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      member[b] = writable[BEAMS * carrier + b];
      block_row[7*b +: 7] = low_row[BEAMS * carrier + b];
      block_next_row[7*b +: 7] = spare_row[7 * (BEAMS * carrier + b) +: 7];
    end
  end

  assign block_valid = rb_valid;
  assign block_write = take ? member : '0;
  assign block_offset = unit_now[3:0];

  // messages closed in this cycle
  logic [CARRIERS-1:0] hit;
  logic [CARRIERS-1:0] discarded;
  logic [CARRIERS-1:0] open_after;
  logic [CARRIERS-1:0] closing;
  logic [BEAMS-1:0]    closing_write [CARRIERS];
  logic [6:0]          closing_row [CARRIERS][BEAMS];
  logic [3:0]          closing_rows [CARRIERS];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      hit[c] = take && carrier == 2'(c);
      discarded[c] = discard && carrier == 2'(c);
      open_after[c] = hit[c] ? !last : message_open[c];
      closing[c] = (hit[c] && last) || ((sym_end || sym_start || discarded[c]) && open_after[c] && !stream_abort);
      // rows of the closing message, with this cycle's block if it has one
      if (!hit[c]) begin
        closing_rows[c] = rows_so_far[c];
      end else if (message_open[c]) begin
        closing_rows[c] = 4'((8'(message_unit[c]) + 8'd22) >> 4);
      end else begin
        closing_rows[c] = 4'd1;
      end
      for (int b = 0; b < BEAMS; b++) begin
        closing_write[c][b] = hit[c] ? member[b] : filling[BEAMS * c + b];
        closing_row[c][b] = hit[c] && !message_open[c] ? spare_row[7 * (BEAMS*c + b) +: 7] : first_row[BEAMS * c + b];
      end
    end
  end

  // row events of each stream
  logic [STREAMS-1:0] opened;
  logic [STREAMS-1:0] advanced;
  logic [STREAMS-1:0] dropped;
  logic [STREAMS-1:0] aborted;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      opened[s] = hit[s / BEAMS] && !message_open[s / BEAMS] && member[s % BEAMS];
      advanced[s] = hit[s / BEAMS] && needs_row[s / BEAMS] && member[s % BEAMS];
      dropped[s] = hit[s / BEAMS] && message_open[s / BEAMS] && filling[s] && !member[s % BEAMS];
      aborted[s] = stream_abort && filling[s];
    end
  end

  assign spare_take = advanced;
  assign abandon = dropped | aborted;
  for (genvar c = 0; c < CARRIERS; c++) begin : g_abandon_rows
    assign abandon_rows[4*c +: 4] = rows_so_far[c];
  end
  for (genvar s = 0; s < STREAMS; s++) begin : g_rows_out
    assign filling_now[s] = filling[s];
    assign first_rows[7*s +: 7] = first_row[s];
    assign current_rows[7*s +: 7] = current_row[s];
  end

  // close writes go to cycles without a block write or an open write
  logic       busy;
  logic       serve;
  logic [1:0] served;

  assign busy = rb_valid || open_write != '0;

  always_comb begin
    serve = 1'b0;
    served = '0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (record_pending[c]) begin
        serve = !busy;
        served = 2'(c);
      end
    end
  end

  assign close_write = serve ? record_write[served] : '0;
  assign close_carrier = served;
  assign close_vlan = record_vlan[served];
  assign close_count = record_count[served];
  assign close_start = record_start[served];
  assign close_rows = record_rows[served];
  for (genvar b = 0; b < BEAMS; b++) begin : g_close_row
    assign close_row[7*b +: 7] = record_row[served][b];
  end

  // carrier state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        symbol_count[c] <= '0;
        symbol_size[c] <= 5'd1;
        symbol_extra[c] <= '0;
        block_index[c] <= '0;
        block_in_range[c] <= 1'b0;
        message_index[c] <= '0;
        plan_left[c] <= 5'd1;
        message_open[c] <= 1'b0;
        message_fill[c] <= '0;
        message_unit[c] <= '0;
        message_vlan[c] <= 1'b0;
        message_start[c] <= '0;
        sequence_number[c] <= '0;
      end
    end else begin
      if (sym_start) begin
        for (int c = 0; c < CARRIERS; c++) begin
          symbol_count[c] <= plan_count[9*c +: 9];
          symbol_size[c] <= plan_size[5*c +: 5];
          symbol_extra[c] <= plan_extra[5*c +: 5];
          block_index[c] <= '0;
          block_in_range[c] <= 1'b1;
          message_index[c] <= '0;
          plan_left[c] <= first_size[c];
        end
      end else if (rb_valid && in_range) begin
        block_index[carrier] <= block_index[carrier] + 9'd1;
        block_in_range[carrier] <= block_index[carrier] + 9'd1 < symbol_count[carrier];
        if (plan_left[carrier] == 5'd1) begin
          message_index[carrier] <= message_index[carrier] + 5'd1;
          plan_left[carrier] <= following_size;
        end else begin
          plan_left[carrier] <= plan_left[carrier] - 5'd1;
        end
      end
      if (take) begin
        message_fill[carrier] <= fill_now;
        message_unit[carrier] <= unit_now + 7'd7;
        message_vlan[carrier] <= vlan_now;
        message_start[carrier] <= start_now;
      end
      if (opening) begin
        sequence_number[carrier] <= sequence_number[carrier] + 8'd1;
      end
      for (int c = 0; c < CARRIERS; c++) begin
        message_open[c] <= open_after[c] && !discarded[c] && !sym_end && !sym_start && !stream_abort;
      end
    end
  end

  // stream state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        filling[s] <= 1'b0;
        held[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (stream_abort || closing[s / BEAMS] || dropped[s]) begin
          filling[s] <= 1'b0;
        end else if (opened[s]) begin
          filling[s] <= 1'b1;
        end
        held[s] <= held[s] + 4'(opened[s]) - 4'(abandon[s]) - 4'(message_freed[s]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (opened[s]) begin
        first_row[s] <= spare_row[7*s +: 7];
      end
      if (advanced[s]) begin
        current_row[s] <= spare_row[7*s +: 7];
      end
    end
  end

  // A message that moves on to its spare links it behind its current row, a
  // cycle later, well before the message finishes.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_write <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        link_write[b] <= advanced[BEAMS * carrier + b] && message_open[carrier];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BEAMS; b++) begin
      link_from[7*b +: 7] <= current_row[BEAMS * carrier + b];
      link_to[7*b +: 7] <= spare_row[7 * (BEAMS * carrier + b) +: 7];
    end
  end

  // close records
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        record_pending[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (closing[c] && closing_write[c] != '0) begin
          record_pending[c] <= 1'b1;
        end else if (serve && served == 2'(c)) begin
          record_pending[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (closing[c]) begin
        record_count[c] <= hit[c] ? fill_now : message_fill[c];
        record_vlan[c] <= hit[c] ? vlan_now : message_vlan[c];
        record_start[c] <= hit[c] ? start_now[7:0] : message_start[c][7:0];
        record_rows[c] <= closing_rows[c];
        record_write[c] <= closing_write[c];
        record_row[c] <= closing_row[c];
      end
    end
  end

  // header fields known at open
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_write <= '0;
    end else begin
      open_write <= opening ? member : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (opening) begin
      for (int b = 0; b < BEAMS; b++) begin
        open_row[7*b +: 7] <= spare_row[7 * (BEAMS * carrier + b) +: 7];
      end
      open_carrier <= carrier;
      open_vlan <= vlan_now;
      open_sequence <= sequence_number[carrier];
      open_start <= start_now;
      open_frame_id <= frame_id;
      open_subframe_id <= subframe_id;
      open_slot_id <= slot_id;
      open_symbol_id <= symbol_id;
    end
  end

  // checks start at the first reset, not from a random start
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the write schedule leaves one cycle after a block for its open write
  rb_spacing : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) rb_valid |=> !rb_valid);

  for (genvar c = 0; c < CARRIERS; c++) begin : g_record_check
    record_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      !(closing[c] && closing_write[c] != '0 && record_pending[c] && !(serve && served == 2'(c))));

    // a message never takes more than 8 rows
    rows_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      closing[c] && closing_write[c] != '0 |-> closing_rows[c] >= 4'd1 && closing_rows[c] <= 4'd8);

    ninth_row : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      hit[c] && message_open[c] && needs_row[c] && member != '0 |-> rows_so_far[c] < 4'd8);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_check
    // a stream that opens a message holds no other one being filled
    open_closed : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      opened[s] |-> !filling[s]);

    spare_used : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      advanced[s] |-> spare_valid[s]);

    // held counts stay within eight, and a freed message was held and finished
    held_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      held[s] <= 4'(HOLD_LIMIT));

    freed_held : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      message_freed[s] |-> held[s] >= 4'(filling[s]) + 4'd1);
  end

endmodule
