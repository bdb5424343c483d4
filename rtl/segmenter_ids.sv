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

  logic [17:0] latest;
  logic        take;

  assign take = sym_start && sym_slot;

  // a marker in the cycle of a pulse still reads the older IDs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      latest <= '0;
      frame_id <= '0;
      subframe_id <= '0;
      slot_id <= '0;
      symbol_id <= '0;
    end else begin
      if (slot_sync) begin
        latest <= {slot_frame_id, slot_subframe_id, slot_slot_id};
      end
      if (take) begin
        {frame_id, subframe_id, slot_id} <= latest;
        symbol_id <= '0;
      end else if (sym_start) begin
        symbol_id <= symbol_id + 6'd1;
      end
    end
  end

endmodule
