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
  input  logic [8*BEAMS-1:0]   slot_free,
  output logic                 block_valid,
  output logic [BEAMS-1:0]     block_write,
  output logic [BEAMS-1:0]     block_slot,
  output logic [1:0]           block_carrier,
  output logic [6:0]           block_unit,
  output logic [BEAMS-1:0]     open_write,
  output logic [BEAMS-1:0]     open_slot,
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
  output logic [1:0]           close_carrier,
  output logic                 close_vlan,
  output logic [4:0]           close_count,
  output logic [7:0]           close_start
);

  localparam int CARRIERS = 4;
  localparam int STREAMS = CARRIERS * BEAMS;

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
  logic       message_open [CARRIERS];
  logic [4:0] message_fill [CARRIERS];
  logic [4:0] message_left [CARRIERS];
  logic [6:0] message_unit [CARRIERS];
  logic       message_vlan [CARRIERS];
  logic [9:0] message_start [CARRIERS];
  logic [7:0] sequence_number [CARRIERS];

  // stream state
  logic [1:0] occupied [STREAMS];
  logic       filling [STREAMS];
  logic       current [STREAMS];

  // close records
  logic             record_pending [CARRIERS];
  logic [4:0]       record_count [CARRIERS];
  logic             record_vlan [CARRIERS];
  logic [7:0]       record_start [CARRIERS];
  logic [BEAMS-1:0] record_write [CARRIERS];
  logic [BEAMS-1:0] record_slot [CARRIERS];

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

  // a new message takes slot 0 if free, else slot 1, else is dropped
  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      if (opening) begin
        member[b] = occupied[BEAMS * carrier + b] != 2'b11;
        slot_now[b] = occupied[BEAMS * carrier + b][0];
      end else begin
        member[b] = filling[BEAMS * carrier + b];
        slot_now[b] = current[BEAMS * carrier + b];
      end
    end
  end

  assign block_valid = rb_valid;
  assign block_write = take ? member : '0;
  assign block_slot = slot_now;
  assign block_carrier = carrier;
  assign block_unit = unit_now;

  // messages closed in this cycle
  logic [CARRIERS-1:0] hit;
  logic [CARRIERS-1:0] discarded;
  logic [CARRIERS-1:0] open_after;
  logic [CARRIERS-1:0] closing;
  logic [BEAMS-1:0]    closing_write [CARRIERS];
  logic [BEAMS-1:0]    closing_slot [CARRIERS];

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      hit[c] = take && carrier == 2'(c);
      discarded[c] = discard && carrier == 2'(c);
      open_after[c] = hit[c] ? !last : message_open[c];
      closing[c] = (hit[c] && last) || ((sym_end || sym_start || discarded[c]) && open_after[c] && !stream_abort);
      for (int b = 0; b < BEAMS; b++) begin
        closing_write[c][b] = hit[c] ? member[b] : filling[BEAMS * c + b];
        closing_slot[c][b] = hit[c] ? slot_now[b] : current[BEAMS * c + b];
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
          next_size[c] <= plan_size[5*c +: 5] + 5'(plan_extra[5*c +: 5] != 5'd0);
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
        next_size[carrier] <= symbol_size[carrier] + 5'(message_index[carrier] + 5'd1 < symbol_extra[carrier]);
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
        occupied[s] <= '0;
        filling[s] <= 1'b0;
        current[s] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        for (int b = 0; b < BEAMS; b++) begin
          if (hit[c] && opening && member[b]) begin
            occupied[BEAMS*c + b] <= (occupied[BEAMS*c + b] & ~slot_free[2*(BEAMS*c + b) +: 2]) | (2'b01 << slot_now[b]);
            current[BEAMS*c + b] <= slot_now[b];
          end else if (stream_abort && filling[BEAMS*c + b]) begin
            occupied[BEAMS*c + b] <= occupied[BEAMS*c + b] & ~slot_free[2*(BEAMS*c + b) +: 2] & ~(2'b01 << current[BEAMS*c + b]);
          end else begin
            occupied[BEAMS*c + b] <= occupied[BEAMS*c + b] & ~slot_free[2*(BEAMS*c + b) +: 2];
          end
          if (stream_abort || closing[c]) begin
            filling[BEAMS*c + b] <= 1'b0;
          end else if (hit[c] && opening) begin
            filling[BEAMS*c + b] <= member[b];
          end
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

  // the write schedule leaves one cycle after a block for its open write
  rb_spacing : assert property (@(posedge core_clk) disable iff (!core_rst_n) rb_valid |=> !rb_valid);

  for (genvar c = 0; c < CARRIERS; c++) begin : g_record_check
    record_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !(closing[c] && closing_write[c] != '0 && record_pending[c] && !(serve && served == 2'(c))));
  end

endmodule
