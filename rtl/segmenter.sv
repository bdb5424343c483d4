module segmenter #(
  parameter int BEAMS = 4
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
  input  logic [16*BEAMS-1:0]  slot_freed,
  output logic                 block_valid,
  output logic [BEAMS-1:0]     block_write,
  output logic [BEAMS-1:0]     block_slot,
  output logic [3*BEAMS-1:0]   block_header_row,
  output logic [1:0]           block_carrier,
  output logic [6:0]           block_unit,
  output logic [BEAMS-1:0]     open_write,
  output logic [BEAMS-1:0]     open_slot,
  output logic [3*BEAMS-1:0]   open_header_row,
  output logic [1:0]           open_carrier,
  output logic                 open_vlan,
  output logic [7:0]           open_sequence,
  output logic [9:0]           open_start,
  output logic [7:0]           open_frame_id,
  output logic [3:0]           open_subframe_id,
  output logic [5:0]           open_slot_id,
  output logic [5:0]           open_symbol_id,
  output logic [BEAMS-1:0]     close_write,
  output logic [BEAMS-1:0]     close_slot,
  output logic [3*BEAMS-1:0]   close_header_row,
  output logic [1:0]           close_carrier,
  output logic                 close_vlan,
  output logic [4:0]           close_count,
  output logic [7:0]           close_start
);

  localparam int CARRIERS = 4;
  localparam int STREAMS = CARRIERS * BEAMS;
  localparam int SLOTS = 2 * STREAMS;

  // rows of a message of the given blocks, header included
  function automatic logic [3:0] rows_of(input logic [4:0] blocks, input logic tag);
    logic [7:0] units;
    units = (tag ? 8'd9 : 8'd8) + 8'(blocks) * 8'd7;
    return 4'((units + 8'd15) >> 4);
  endfunction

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
  logic [4:0] message_index [CARRIERS];
  logic [4:0] next_size [CARRIERS];
  logic [3:0] next_rows [CARRIERS];
  logic [3:0] next_rows_tagged [CARRIERS];
  logic       message_open [CARRIERS];
  logic [4:0] message_fill [CARRIERS];
  logic [4:0] message_left [CARRIERS];
  logic [6:0] message_unit [CARRIERS];
  logic       message_vlan [CARRIERS];
  logic [9:0] message_start [CARRIERS];
  logic [7:0] sequence_number [CARRIERS];

  // stream state
  logic       filling [STREAMS];
  logic       current [STREAMS];
  logic [2:0] header_row [STREAMS];

  // slot state: messages not yet returned, and the row after the last closed
  // one, which wraps to 0 once the slot is full
  logic [1:0] slot_messages [SLOTS];
  logic [2:0] slot_next_row [SLOTS];

  // close records
  logic             record_pending [CARRIERS];
  logic [4:0]       record_count [CARRIERS];
  logic             record_vlan [CARRIERS];
  logic [7:0]       record_start [CARRIERS];
  logic [BEAMS-1:0] record_write [CARRIERS];
  logic [BEAMS-1:0] record_slot [CARRIERS];
  logic [2:0]       record_row [CARRIERS][BEAMS];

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
  logic [BEAMS-1:0] slot_now;
  logic [2:0]       row_now [BEAMS];

  assign carrier = rb_carrier;
  assign in_range = block_in_range[carrier];
  assign take = rb_valid && in_range && cfg_enable && accept_enable && !stream_abort;
  // a discarded block closes its carrier's open message, so that no message
  // holds a gap in its run of blocks
  assign discard = rb_valid && in_range && !take && !stream_abort;
  assign opening = take && !message_open[carrier];
  assign fill_now = opening ? 5'd1 : message_fill[carrier] + 5'd1;
  assign last = take && (opening ? next_size[carrier] == 5'd1 : message_left[carrier] == 5'd1);
  // placement depends on the carrier alone, not on whether the block is taken
  assign unit_now = message_open[carrier] ? message_unit[carrier] : (cfg_vlan_enable ? 7'd9 : 7'd8);
  assign vlan_now = opening ? cfg_vlan_enable : message_vlan[carrier];
  assign start_now = opening ? 10'(block_index[carrier]) : message_start[carrier];

  // planned size of a symbol's first message, and of the message after this one
  logic [4:0] first_size [CARRIERS];
  logic [4:0] following_size;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      first_size[c] = plan_size[5*c +: 5] + 5'(plan_extra[5*c +: 5] != 5'd0);
    end
  end

  assign following_size = symbol_size[carrier] + 5'(message_index[carrier] + 5'd1 < symbol_extra[carrier]);

  // A new message takes slot 0 if free, else slot 1. Failing both, it goes
  // behind the one closed message of slot 0, else of slot 1, where the rows of
  // its planned size still fit, and is dropped otherwise. The fit is worked out
  // from local registers for both tag states, and the tag bit and the block's
  // carrier only select it, so that neither lengthens the block write path.
  // A message goes behind another only while the window is open. A closed
  // window releases nothing, so a third message a stream would only lengthen
  // the backlog that the window leaves, and with it the frames that can still
  // start after the window next closes.
  logic [SLOTS-1:0] fits_plain;
  logic [SLOTS-1:0] fits_tagged;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_packs;
  logic             choice_member [STREAMS];
  logic             choice_slot [STREAMS];
  logic [2:0]       choice_row [STREAMS];

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      fits_plain[x] = slot_next_row[x] != 3'd0 && 4'(slot_next_row[x]) + next_rows[x / (2 * BEAMS)] <= 4'd8;
      fits_tagged[x] = slot_next_row[x] != 3'd0 && 4'(slot_next_row[x]) + next_rows_tagged[x / (2 * BEAMS)] <= 4'd8;
      slot_free[x] = slot_messages[x] == 2'd0;
      slot_packs[x] = slot_tx_window && slot_messages[x] == 2'd1 && (cfg_vlan_enable ? fits_tagged[x] : fits_plain[x]);
    end
    for (int s = 0; s < STREAMS; s++) begin
      choice_member[s] = slot_free[2*s +: 2] != 2'b00 || slot_packs[2*s +: 2] != 2'b00;
      choice_slot[s] = !slot_free[2*s] && (slot_free[2*s + 1] || !slot_packs[2*s]);
      choice_row[s] = slot_free[2*s +: 2] != 2'b00 ? 3'd0 : slot_next_row[2*s + 32'(choice_slot[s])];
    end
  end

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      if (opening) begin
        member[b] = choice_member[BEAMS * carrier + b];
        slot_now[b] = choice_slot[BEAMS * carrier + b];
      end else begin
        member[b] = filling[BEAMS * carrier + b];
        slot_now[b] = current[BEAMS * carrier + b];
      end
      // as with the unit, the row does not depend on the take
      row_now[b] = message_open[carrier] ? header_row[BEAMS * carrier + b] : choice_row[BEAMS * carrier + b];
    end
  end

  assign block_valid = rb_valid;
  assign block_write = take ? member : '0;
  assign block_slot = slot_now;
  for (genvar b = 0; b < BEAMS; b++) begin : g_block_row
    assign block_header_row[3*b +: 3] = row_now[b];
  end
  assign block_carrier = carrier;
  assign block_unit = unit_now;

  // messages closed in this cycle
  logic [CARRIERS-1:0] hit;
  logic [CARRIERS-1:0] discarded;
  logic [CARRIERS-1:0] open_after;
  logic [CARRIERS-1:0] closing;
  logic [BEAMS-1:0]    closing_write [CARRIERS];
  logic [BEAMS-1:0]    closing_slot [CARRIERS];
  logic [2:0]          closing_row [CARRIERS][BEAMS];
  logic [3:0]          closing_rows [CARRIERS];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      hit[c] = take && carrier == 2'(c);
      discarded[c] = discard && carrier == 2'(c);
      open_after[c] = hit[c] ? !last : message_open[c];
      closing[c] = (hit[c] && last) || ((sym_end || sym_start || discarded[c]) && open_after[c] && !stream_abort);
      // rows of the closing message, with this cycle's block if it has one
      if (!hit[c]) begin
        closing_rows[c] = 4'((8'(message_unit[c]) + 8'd15) >> 4);
      end else if (message_open[c]) begin
        closing_rows[c] = 4'((8'(message_unit[c]) + 8'd22) >> 4);
      end else begin
        closing_rows[c] = 4'd1;
      end
      for (int b = 0; b < BEAMS; b++) begin
        closing_write[c][b] = hit[c] ? member[b] : filling[BEAMS * c + b];
        closing_slot[c][b] = hit[c] ? slot_now[b] : current[BEAMS * c + b];
        closing_row[c][b] = hit[c] ? row_now[b] : header_row[BEAMS * c + b];
      end
    end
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
  assign close_slot = record_slot[served];
  assign close_carrier = served;
  assign close_vlan = record_vlan[served];
  assign close_count = record_count[served];
  assign close_start = record_start[served];
  for (genvar b = 0; b < BEAMS; b++) begin : g_close_row
    assign close_header_row[3*b +: 3] = record_row[served][b];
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
        next_size[c] <= 5'd1;
        next_rows[c] <= rows_of(5'd1, 1'b0);
        next_rows_tagged[c] <= rows_of(5'd1, 1'b1);
        message_open[c] <= 1'b0;
        message_fill[c] <= '0;
        message_left[c] <= '0;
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
          next_size[c] <= first_size[c];
          next_rows[c] <= rows_of(first_size[c], 1'b0);
          next_rows_tagged[c] <= rows_of(first_size[c], 1'b1);
        end
      end else if (rb_valid && in_range) begin
        block_index[carrier] <= block_index[carrier] + 9'd1;
        block_in_range[carrier] <= block_index[carrier] + 9'd1 < symbol_count[carrier];
      end
      if (take) begin
        message_fill[carrier] <= fill_now;
        message_left[carrier] <= (opening ? next_size[carrier] : message_left[carrier]) - 5'd1;
        message_unit[carrier] <= unit_now + 7'd7;
        message_vlan[carrier] <= vlan_now;
        message_start[carrier] <= start_now;
      end
      if (opening && !sym_start) begin
        message_index[carrier] <= message_index[carrier] + 5'd1;
        next_size[carrier] <= following_size;
        next_rows[carrier] <= rows_of(following_size, 1'b0);
        next_rows_tagged[carrier] <= rows_of(following_size, 1'b1);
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
        current[s] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int b = 0; b < BEAMS; b++) begin
          if (stream_abort || closing[c]) begin
            filling[BEAMS*c + b] <= 1'b0;
          end else if (hit[c] && opening) begin
            filling[BEAMS*c + b] <= member[b];
          end
          if (hit[c] && opening && member[b]) begin
            current[BEAMS*c + b] <= slot_now[b];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int b = 0; b < BEAMS; b++) begin
        if (hit[c] && opening && member[b]) begin
          header_row[BEAMS*c + b] <= row_now[b];
        end
      end
    end
  end

  // slot state: one more message at an open, one less at each return and at
  // an abort of the message being filled
  logic [SLOTS-1:0] slot_opened;
  logic [SLOTS-1:0] slot_aborted;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int b = 0; b < BEAMS; b++) begin
        for (int x = 0; x < 2; x++) begin
          slot_opened[2 * (BEAMS*c + b) + x] = hit[c] && opening && member[b] && slot_now[b] == 1'(x);
          slot_aborted[2 * (BEAMS*c + b) + x] = stream_abort && filling[BEAMS*c + b] && current[BEAMS*c + b] == 1'(x);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int x = 0; x < SLOTS; x++) begin
        slot_messages[x] <= '0;
      end
    end else begin
      for (int x = 0; x < SLOTS; x++) begin
        slot_messages[x] <= slot_messages[x] - slot_freed[2*x +: 2] + 2'(slot_opened[x]) - 2'(slot_aborted[x]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int b = 0; b < BEAMS; b++) begin
        if (closing[c] && closing_write[c][b]) begin
          slot_next_row[2 * (BEAMS*c + b) + 32'(closing_slot[c][b])] <= 3'(4'(closing_row[c][b]) + closing_rows[c]);
        end
      end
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
        record_write[c] <= closing_write[c];
        record_slot[c] <= closing_slot[c];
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
      open_slot <= slot_now;
      for (int b = 0; b < BEAMS; b++) begin
        open_header_row[3*b +: 3] <= row_now[b];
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

    for (genvar b = 0; b < BEAMS; b++) begin : g_row_check
      // a slot that holds one message at an open holds a closed one
      open_closed : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        hit[c] && opening |-> !filling[BEAMS*c + b]);

      // a message placed behind another one never runs past its slot
      close_fits : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
        closing[c] && closing_write[c][b] |-> 4'(closing_row[c][b]) + closing_rows[c] <= 4'd8);
    end
  end

  // a return frees only messages of the slot that are no longer being filled
  for (genvar x = 0; x < SLOTS; x++) begin : g_slot_check
    slot_returns : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      3'(slot_freed[2*x +: 2]) + 3'(filling[x / 2] && current[x / 2] == 1'(x % 2)) <= 3'(slot_messages[x]));

    slot_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      slot_messages[x] <= 2'd2);
  end

endmodule
