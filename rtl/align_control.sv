module align_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_sync,
  input  logic [7:0] slot_marker,
  input  logic [7:0] word_ready,
  input  logic [7:0] lead_over,
  input  logic [7:0] read_first,
  input  logic [7:0] read_last,
  input  logic [7:0] read_slot,
  output logic       read_issue,
  output logic [8:0] read_entry,
  output logic       word_valid,
  output logic       word_first,
  output logic       word_last,
  output logic       word_slot,
  output logic       lock_lost,
  output logic       lock_enable_next,
  output logic       stream_abort
);

  // read entry k once every lane holds it
  assign read_issue = &word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || lock_lost) begin
      read_entry <= 9'd0;
    end else begin
      read_entry <= read_entry + {8'd0, read_issue};
    end
  end

  // marker agreement
  logic issued;
  logic disagree;
  logic lock_fail;

  assign disagree = ((|read_first) & !(&read_first)) | ((|read_last) & !(&read_last)) | ((|read_slot) & !(&read_slot));
  assign lock_fail = (issued & disagree) | (|lead_over);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      issued <= read_issue;
      word_valid <= issued & !disagree;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= read_first[0];
    word_last <= read_last[0];
    word_slot <= read_slot[0];
  end

  // loss of lock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
      stream_abort <= 1'b0;
    end else begin
      lock_lost <= lock_fail & !lock_lost;
      stream_abort <= lock_lost;
    end
  end

  // relock on a common slot
  // The lanes lock only at slot markers that follow a slot_sync pulse. A loss
  // of lock after any lane has presented a marker since the last pulse waits
  // for the next pulse, because the late lanes' markers of the current slot
  // would otherwise pair with the early lanes' markers of the next one.
  logic sync_pulse;
  logic sync_fresh;
  logic lock_enable;
  logic any_marker;

  assign any_marker = |slot_marker;
  assign lock_enable_next = sync_pulse | (lock_lost ? (sync_fresh & !any_marker) : lock_enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_pulse <= 1'b0;
      sync_fresh <= 1'b0;
      lock_enable <= 1'b0;
    end else begin
      sync_pulse <= slot_sync;
      sync_fresh <= sync_pulse | (sync_fresh & !any_marker);
      lock_enable <= lock_enable_next;
    end
  end

endmodule
