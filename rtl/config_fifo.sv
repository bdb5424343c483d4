module config_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        write_valid,
  input  logic [65:0] write_entry,
  input  logic        message_accept,
  input  logic        message_drop,
  output logic        write_ready,
  output logic [5:0]  free_entries,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        read_valid,
  output logic [32:0] read_entry
);

  // Two largest messages take 18 entries and the pointer round trip 4 more,
  // since a committed entry shows as free at most 10.3 ns later (2
  // synchronizer stages and 4 registers on core_clk, 2 stages on eth_clk).
  localparam int DEPTH = 24;

  // The pointers count from FIRST to LAST, twice the depth. That part of the
  // reflected gray code is cyclic, so the wrap also changes one bit. The
  // crossing code is zero at FIRST.
  localparam logic [5:0] FIRST = 6'd8;
  localparam logic [5:0] LAST = 6'd55;
  localparam logic [5:0] GRAY_FIRST = 6'b001100;

  // handshake phases, in gray order
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOPPED = 2'b01;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] READY = 2'b10;

  logic [65:0] entries [DEPTH];
  logic        entry_last [DEPTH];

  logic [1:0] write_phase;
  logic [1:0] write_phase_next;
  logic [1:0] read_phase_seen;
  logic       write_active;
  logic       write_clear;
  logic [5:0] write_ptr;
  logic [5:0] target_ptr;
  logic [5:0] commit_ptr;
  logic [5:0] commit_gray;
  logic [5:0] write_ptr_after;
  logic [5:0] commit_next;
  logic [4:0] write_slot;
  logic [4:0] previous_slot;
  logic [4:0] last_slot;
  logic [5:0] read_gray_sync;
  logic [5:0] read_ptr_sync;

  logic [1:0]  read_phase;
  logic [1:0]  read_phase_next;
  logic [1:0]  write_phase_seen;
  logic        read_clear;
  logic [4:0]  read_slot;
  logic [5:0]  read_gray;
  logic [5:0]  read_ptr_plus_one;
  logic [5:0]  commit_gray_sync;
  logic [5:0]  commit_seen;
  logic        entry_waiting;
  logic        waiting_if_held;
  logic        waiting_if_popped;
  logic [65:0] head_entry;
  logic        in_message;
  logic        pop;
  logic        second_pending;
  logic [31:0] second_word;

  function automatic logic [5:0] next_ptr(input logic [5:0] value);
    return (value == LAST) ? FIRST : value + 6'd1;
  endfunction

  function automatic logic [5:0] to_code(input logic [5:0] value);
    return value ^ (value >> 1) ^ GRAY_FIRST;
  endfunction

  function automatic logic [5:0] from_code(input logic [5:0] value);
    logic [5:0] gray;
    logic [5:0] result;
    gray = value ^ GRAY_FIRST;
    result[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i + 1] ^ gray[i];
    end
    return result;
  endfunction

  // entries from behind to ahead, over the wrap
  function automatic logic [5:0] distance(input logic [5:0] ahead, input logic [5:0] behind);
    return (ahead < behind) ? ahead - behind - 6'd16 : ahead - behind;
  endfunction

  function automatic logic [4:0] slot_of(input logic [5:0] value);
    return value[5] ? value[4:0] : value[4:0] - 5'd8;
  endfunction

  // crossings
  // The synchronizers have no reset, because a side uses the other's pointer
  // only in RUN, which it reaches after that pointer has been zero for the
  // whole handshake. The phases are gray coded, so one bit moves per step.
  sync_2ff #(
    .WIDTH (2)
  ) u_read_phase_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (read_phase),
    .q     (read_phase_seen)
  );

  sync_2ff #(
    .WIDTH (2)
  ) u_write_phase_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (write_phase),
    .q     (write_phase_seen)
  );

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

  // write side handshake
  // A reset or a stop of the read side takes the write side out of RUN with
  // its pointers held. It clears them once the read side shows that it has
  // stopped, and runs again when the read side is ready and its own reset is
  // over. The sides are two steps apart only when one enters reset while the
  // other waits in READY, or from a random start, and the write side then
  // steps towards the read side.
  always_comb begin
    write_phase_next = write_phase;
    case (write_phase)
      RUN: begin
        if (!wr_rst_n || read_phase_seen[0]) begin
          write_phase_next = STOPPED;
        end
      end
      STOPPED: begin
        if (read_phase_seen != RUN) begin
          write_phase_next = CLEARED;
        end
      end
      CLEARED: begin
        if (read_phase_seen != STOPPED) begin
          write_phase_next = READY;
        end
      end
      default: begin
        if ((wr_rst_n && !read_phase_seen[0]) || (read_phase_seen == STOPPED)) begin
          write_phase_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge wr_clk) begin
    write_phase <= write_phase_next;
  end

  // the first cycle after the reset already takes data, as READY turns to RUN
  assign write_active = wr_rst_n && !write_phase[0] && (read_phase_seen == RUN);
  assign write_clear = write_phase[1] || (read_phase_seen != RUN);
  assign write_ready = write_active;

  // write side
  assign read_ptr_sync = from_code(read_gray_sync);
  assign free_entries = 6'(DEPTH) - distance(write_ptr, read_ptr_sync);
  assign write_ptr_after = write_valid ? next_ptr(write_ptr) : write_ptr;
  assign commit_next = (commit_ptr == target_ptr) ? commit_ptr : next_ptr(commit_ptr);
  assign write_slot = slot_of(write_ptr);
  assign previous_slot = (write_slot == 5'd0) ? 5'(DEPTH - 1) : write_slot - 5'd1;
  assign last_slot = write_valid ? write_slot : previous_slot;

  // entries of a message are written ahead of the commit, into free space only
  always_ff @(posedge wr_clk) begin
    if (write_active && write_valid) begin
      entries[write_slot] <= write_entry;
    end
  end

  // message ends, for the read side
  always_ff @(posedge wr_clk) begin
    if (write_active && write_valid) begin
      entry_last[write_slot] <= 1'b0;
    end
    if (write_active && message_accept) begin
      entry_last[last_slot] <= 1'b1;
    end
  end

  // the committed pointer follows the target one entry a cycle, so its gray
  // code never changes in more than one bit
  always_ff @(posedge wr_clk) begin
    if (write_active) begin
      if (message_drop) begin
        write_ptr <= target_ptr;
      end else begin
        write_ptr <= write_ptr_after;
      end
      if (message_accept) begin
        target_ptr <= write_ptr_after;
      end
      commit_ptr <= commit_next;
      commit_gray <= to_code(commit_next);
    end else if (write_clear) begin
      write_ptr <= FIRST;
      target_ptr <= FIRST;
      commit_ptr <= FIRST;
      commit_gray <= 6'd0;
    end
  end

  // read side handshake
  // the read side finishes a message that it has started before it clears
  always_comb begin
    read_phase_next = read_phase;
    case (read_phase)
      RUN: begin
        if (!rd_rst_n || (write_phase_seen == STOPPED)) begin
          read_phase_next = STOPPED;
        end
      end
      STOPPED: begin
        if (write_phase_seen[0] && !in_message) begin
          read_phase_next = CLEARED;
        end
      end
      CLEARED: begin
        if (write_phase_seen[1]) begin
          read_phase_next = READY;
        end
      end
      default: begin
        if (rd_rst_n && !write_phase_seen[0]) begin
          read_phase_next = RUN;
        end
      end
    endcase
  end

  always_ff @(posedge rd_clk) begin
    read_phase <= read_phase_next;
  end

  assign read_clear = read_phase[1] || (read_phase_next == CLEARED);

  // read side
  // A message that has been started is read to its end even when the write
  // side stops, so that no message is applied in part. Its entries were all
  // written before it was accepted, and the write side writes nothing new
  // until the read side has cleared.
  assign head_entry = entries[read_slot];
  assign pop = rd_rst_n && !second_pending && ((read_phase == RUN) ? entry_waiting : in_message);

  // both outcomes are ready before pop is known, and compare codes
  assign waiting_if_held = (read_gray != commit_seen);
  assign waiting_if_popped = (to_code(read_ptr_plus_one) != commit_seen);

  always_ff @(posedge rd_clk) begin
    if (read_phase != RUN) begin
      commit_seen <= 6'd0;
      entry_waiting <= 1'b0;
    end else begin
      commit_seen <= commit_gray_sync;
      entry_waiting <= pop ? waiting_if_popped : waiting_if_held;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      read_slot <= (read_slot == 5'(DEPTH - 1)) ? 5'd0 : read_slot + 5'd1;
      read_ptr_plus_one <= next_ptr(read_ptr_plus_one);
      read_gray <= to_code(read_ptr_plus_one);
    end else if (read_clear) begin
      read_slot <= 5'd0;
      read_ptr_plus_one <= FIRST + 6'd1;
      read_gray <= 6'd0;
    end
  end

  // an entry leaves as one or two words on consecutive cycles
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      in_message <= 1'b0;
      second_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (pop) begin
        in_message <= !entry_last[read_slot];
      end
      second_pending <= pop && head_entry[32];
      read_valid <= pop || second_pending;
    end
  end

  // Both registers follow the head in every cycle, so that pop does not
  // reach their inputs. They matter only after a pop, when read_valid is set.
  always_ff @(posedge rd_clk) begin
    second_word <= head_entry[31:0];
    read_entry <= second_pending ? {1'b0, second_word} : head_entry[65:33];
  end

  // pointer checks
  // they start at the first reset of each side, not from a random start
  /* verilator lint_off PROCASSINIT */
  bit write_reset_seen = 1'b0;
  bit read_reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_reset_seen <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_reset_seen <= 1'b1;
    end
  end

  // Each crossing pointer is checked on its own clock against the state of
  // the other side before the step, so a step of several bits at the owner's
  // reset is caught however fast the reader stops.
  commit_gray_steps : assert property (
    @(posedge wr_clk) disable iff (!rd_rst_n || !read_reset_seen || !write_reset_seen)
    $past(read_phase == RUN) |-> ($countones(commit_gray ^ $past(commit_gray)) <= 1)
  );

  read_gray_steps : assert property (
    @(posedge rd_clk) disable iff (!wr_rst_n || !read_reset_seen || !write_reset_seen)
    $past(write_active) |-> ($countones(read_gray ^ $past(read_gray)) <= 1)
  );

  // a message opens only at an entry that the write side holds committed
  message_committed : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || !read_reset_seen || !write_reset_seen)
    (pop && !in_message) |-> ((distance(commit_ptr, from_code(read_gray)) != 6'd0) && (distance(commit_ptr, from_code(read_gray)) <= 6'(DEPTH)))
  );

  read_waits_for_write : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || !read_reset_seen || !write_reset_seen)
    (pop && !in_message) |-> (write_phase_seen == RUN)
  );

  committed_pointer_leads : assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n || !read_reset_seen || !write_reset_seen)
    (read_phase == RUN) |-> (distance(commit_ptr, from_code(commit_gray_sync)) <= 6'(DEPTH))
  );

  no_overflow : assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n || !read_reset_seen || !write_reset_seen)
    write_active |-> (distance(write_ptr, read_ptr_sync) <= 6'(DEPTH))
  );

endmodule
