module slot_inputs (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_sync_in,
  input  logic [7:0] slot_frame_id_in,
  input  logic [3:0] slot_subframe_id_in,
  input  logic [5:0] slot_slot_id_in,
  input  logic       slot_tx_window_in,
  output logic       slot_sync,
  output logic [7:0] slot_frame_id,
  output logic [3:0] slot_subframe_id,
  output logic [5:0] slot_slot_id,
  output logic       slot_tx_window
);

  // pin registers
  // After a core reset the partitions take lane words only from the third
  // fe_lane_clk edge, which is the eleventh core edge after the release, so a
  // slot_sync pulse before the eighth core edge is ignored. A slot word that
  // follows a pulse is then never lost, and all lanes lock on one slot.
  localparam logic [2:0] WAKE_CYCLES = 3'd5;

  logic [2:0] wake_count;
  logic       awake;

  assign awake = wake_count == WAKE_CYCLES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= 3'd0;
      slot_sync <= 1'b0;
      slot_tx_window <= 1'b0;
    end else begin
      if (!awake) begin
        wake_count <= wake_count + 3'd1;
      end
      slot_sync <= slot_sync_in && awake;
      slot_tx_window <= slot_tx_window_in;
    end
  end

  // ids are only read with slot_sync
  always_ff @(posedge clk) begin
    slot_frame_id <= slot_frame_id_in;
    slot_subframe_id <= slot_subframe_id_in;
    slot_slot_id <= slot_slot_id_in;
  end

endmodule
