module config_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        write_first,
  input  logic [32:0] write_first_entry,
  input  logic        write_second,
  input  logic [32:0] write_second_entry,
  input  logic        message_accept,
  input  logic        message_drop,
  output logic        write_ready,
  output logic [5:0]  free_entries,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        read_valid,
  output logic [32:0] read_entry
);

  localparam int DEPTH = 32;

  logic [32:0] entries [DEPTH];
  logic        entry_last [DEPTH];

  logic [5:0] write_ptr;
  logic [5:0] target_ptr;
  logic [5:0] commit_ptr;
  logic [5:0] commit_gray;
  logic [5:0] write_ptr_after;
  logic [5:0] commit_next;
  logic [4:0] second_index;
  logic [4:0] last_index;
  logic [5:0] read_gray_sync;
  logic [5:0] read_ptr_sync;
  logic       read_side_ready;

  logic [5:0] read_ptr;
  logic [5:0] read_gray;
  logic [5:0] read_ptr_plus_one;
  logic [5:0] commit_gray_sync;
  logic [5:0] commit_seen;
  logic       entry_waiting;
  logic       waiting_if_held;
  logic       waiting_if_popped;
  logic       write_side_ready;
  logic [32:0] head_entry;
  logic       flush;
  logic       in_message;
  logic       pop;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // reset handshake
  // each side holds its own pointers at zero while it sees the other side in
  // reset, so a reset of either side empties the fifo on both
  sync_2ff #(
    .WIDTH (1)
  ) u_read_ready_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (read_side_ready)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_write_ready_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_rst_n),
    .q     (write_side_ready)
  );

  // pointer crossings
  // no reset on the synchronizers, since their outputs are ignored while
  // either side is in reset and their inputs are zero long before it ends
  sync_2ff #(
    .WIDTH (6)
  ) u_read_ptr_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  sync_2ff #(
    .WIDTH (6)
  ) u_commit_ptr_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (commit_gray),
    .q     (commit_gray_sync)
  );

  // write side
  assign write_ready = read_side_ready;
  assign read_ptr_sync = from_gray(read_gray_sync);
  assign free_entries = 6'd32 - (write_ptr - read_ptr_sync);
  assign write_ptr_after = write_ptr + {4'd0, write_first} + {4'd0, write_second};
  assign second_index = write_ptr[4:0] + 5'd1;
  assign last_index = write_ptr_after[4:0] - 5'd1;
  assign commit_next = (commit_ptr == target_ptr) ? commit_ptr : commit_ptr + 6'd1;

  // entries of a message are written ahead of the commit, into free space only
  always_ff @(posedge wr_clk) begin
    if (write_first) begin
      entries[write_ptr[4:0]] <= write_first_entry;
    end
    if (write_second) begin
      entries[second_index] <= write_second_entry;
    end
  end

  // message ends, for the read side
  always_ff @(posedge wr_clk) begin
    if (write_first) begin
      entry_last[write_ptr[4:0]] <= 1'b0;
    end
    if (write_second) begin
      entry_last[second_index] <= 1'b0;
    end
    if (message_accept) begin
      entry_last[last_index] <= 1'b1;
    end
  end

  // the committed pointer follows the target one entry a cycle, so its gray
  // code never changes in more than one bit
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || !read_side_ready) begin
      write_ptr <= 6'd0;
      target_ptr <= 6'd0;
      commit_ptr <= 6'd0;
      commit_gray <= 6'd0;
    end else begin
      if (message_drop) begin
        write_ptr <= target_ptr;
      end else begin
        write_ptr <= write_ptr_after;
      end
      if (message_accept) begin
        target_ptr <= write_ptr_after;
      end
      commit_ptr <= commit_next;
      commit_gray <= to_gray(commit_next);
    end
  end

  // read side
  // the synchronized pointer passes two more registers (commit_seen and the
  // compare in entry_waiting), so that the loss of the write side's ready is
  // always seen before a pointer that its reset cleared
  assign head_entry = entries[read_ptr[4:0]];
  assign flush = !write_side_ready && !in_message;

  // a message that has been started is read to its end even when the write
  // side enters reset, so that no message is applied in part; its entries
  // were all written before it was accepted, and the write side writes
  // nothing new until its reset and this flush are over
  assign pop = rd_rst_n && (write_side_ready ? entry_waiting : in_message);

  // both next pointers are ready before pop is known
  assign waiting_if_held = (read_ptr != commit_seen);
  assign waiting_if_popped = (read_ptr_plus_one != commit_seen);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || flush) begin
      commit_seen <= 6'd0;
      entry_waiting <= 1'b0;
      read_ptr <= 6'd0;
      read_ptr_plus_one <= 6'd1;
      read_gray <= 6'd0;
      read_valid <= 1'b0;
      in_message <= 1'b0;
    end else begin
      commit_seen <= from_gray(commit_gray_sync);
      entry_waiting <= pop ? waiting_if_popped : waiting_if_held;
      if (pop) begin
        read_ptr <= read_ptr_plus_one;
        read_ptr_plus_one <= read_ptr_plus_one + 6'd1;
        read_gray <= to_gray(read_ptr_plus_one);
      end
      read_valid <= pop;
      if (pop) begin
        in_message <= !entry_last[read_ptr[4:0]];
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      read_entry <= head_entry;
    end
  end

  // pointer checks
  committed_pointer_leads : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || !wr_rst_n || !read_side_ready)
    6'(commit_ptr - from_gray(commit_gray_sync)) <= 6'd32
  );

  read_pointer_leads : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n || !rd_rst_n || !write_side_ready)
    6'(read_ptr - read_ptr_sync) < 6'd32
  );

  // stated on the next value rather than the past one, so that a random
  // start state before the reset has acted cannot trip it
  commit_gray_steps : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n || !read_side_ready)
    (commit_gray == to_gray(commit_ptr)) |-> $countones(to_gray(commit_next) ^ commit_gray) <= 1
  );

  read_gray_steps : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || flush)
    $countones(read_gray ^ $past(read_gray)) <= 1
  );

  no_overflow : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n || !rd_rst_n || !read_side_ready)
    6'(write_ptr - read_ptr_sync) <= 6'd32
  );

endmodule
