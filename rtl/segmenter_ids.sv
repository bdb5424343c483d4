module segmenter_ids (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       slot_sync,
  input  logic [7:0] slot_frame_id,
  input  logic [3:0] slot_subframe_id,
  input  logic [5:0] slot_slot_id,
  input  logic       sym_start,
  input  logic       sym_slot,
  output logic [7:0] frame_id,
  output logic [3:0] subframe_id,
  output logic [5:0] slot_id,
  output logic [5:0] symbol_id
);

  logic [17:0] entry [2];
  logic [1:0]  used;
  logic [17:0] incoming;
  logic        take;
  logic [1:0]  left;

  assign incoming = {slot_frame_id, slot_subframe_id, slot_slot_id};
  assign take = sym_start && sym_slot;

  // a marker takes the oldest entry before a pulse of the same cycle is queued
  assign left = (take && used != 2'd0) ? used - 2'd1 : used;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      used <= '0;
      frame_id <= '0;
      subframe_id <= '0;
      slot_id <= '0;
      symbol_id <= '0;
    end else begin
      if (take) begin
        symbol_id <= '0;
        if (used != 2'd0) begin
          {frame_id, subframe_id, slot_id} <= entry[0];
        end
      end else if (sym_start) begin
        symbol_id <= symbol_id + 6'd1;
      end
      if (slot_sync) begin
        used <= (left == 2'd2) ? 2'd2 : left + 2'd1;
      end else begin
        used <= left;
      end
    end
  end

  // queue entries
  always_ff @(posedge core_clk) begin
    if (take && used != 2'd0) begin
      entry[0] <= entry[1];
    end
    if (slot_sync) begin
      if (left == 2'd0) begin
        entry[0] <= incoming;
      end else begin
        entry[1] <= incoming;
      end
    end
  end

endmodule
