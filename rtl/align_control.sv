module align_control (
  input  logic       clk,
  input  logic       rst_n,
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

endmodule
