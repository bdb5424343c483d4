module release_queue #(
  parameter int BEAMS = 4,
  parameter int RELEASE_LIMIT = 6
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 slot_tx_window,
  input  logic [BEAMS-1:0]     finish_write,
  input  logic [7*BEAMS-1:0]   finish_row,
  input  logic [1:0]           finish_carrier,
  input  logic [3:0]           finish_rows,
  output logic                 accept_enable,
  // returned and discarded messages to the pool, in finishing order
  output logic                 free_ready,
  output logic [1:0]           free_carrier,
  output logic [1:0]           free_beam,
  output logic [6:0]           free_row,
  output logic [3:0]           free_rows,
  input  logic                 free_take,
  // to the eth side
  output logic [8*9-1:0]       descriptor,
  output logic [2:0]           release_pointer,
  output logic                 link_request,
  // from the eth side
  input  logic [2:0]           return_pointer,
  input  logic                 eth_alive,
  input  logic                 eth_ack
);

  localparam int STREAMS = 4 * BEAMS;
  // a stream holds at most eight messages
  localparam int MESSAGES = 8 * STREAMS;
  localparam int DEPTH = 1 << $clog2(MESSAGES);
  localparam int AW = $clog2(DEPTH);

  function automatic logic [2:0] gray_of(input logic [2:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [2:0] count_of(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // clears the highest set bit, so an unknown value also reaches zero
  function automatic logic [2:0] cleared(input logic [2:0] gray);
    return {1'b0, gray[2] & gray[1], (gray[2] | gray[1]) & gray[0]};
  endfunction

  // crossings from the eth side
  logic [2:0] return_sync;
  logic [2:0] return_seen;
  logic       alive_sync;
  logic       ack_sync;

  sync_2ff #(.WIDTH(3)) u_return_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (return_pointer),
    .q    (return_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_alive_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (eth_alive),
    .q    (alive_sync)
  );

  // the eth side counts as busy until it reports otherwise
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (eth_ack),
    .q    (ack_sync)
  );

  // link handshake
  typedef enum logic [1:0] {
    WAIT_IDLE = 2'd0,
    REQUEST   = 2'd1,
    ACTIVE    = 2'd2
  } link_state_t;

  link_state_t state;
  logic        lost;
  logic        connected;
  logic        pointer_clear;

  assign lost = (state != WAIT_IDLE && !alive_sync) || (state == ACTIVE && !ack_sync);
  assign connected = state == ACTIVE && alive_sync && ack_sync;
  assign pointer_clear = release_pointer == 3'b000;

  // the link is requested again only once the eth side has dropped its
  // acknowledge and the release pointer is back at zero, so both sides start
  // from the same pointer whatever the reset lengths
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= WAIT_IDLE;
      link_request <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (alive_sync && !ack_sync && pointer_clear) begin
            state <= REQUEST;
            link_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!alive_sync) begin
            state <= WAIT_IDLE;
            link_request <= 1'b0;
          end else if (ack_sync) begin
            state <= ACTIVE;
          end
        end
        default: begin
          if (lost) begin
            state <= WAIT_IDLE;
            link_request <= 1'b0;
          end
        end
      endcase
      // after a core reset the eth side may still be reading a frame, so no
      // message opens until it reports idle
      if (!ack_sync) begin
        accept_enable <= 1'b1;
      end
    end
  end

  // finished messages, registered once
  logic [BEAMS-1:0]   done_write;
  logic [7*BEAMS-1:0] done_row;
  logic [1:0]         done_carrier;
  logic [2:0]         done_extra;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_write <= '0;
    end else begin
      done_write <= finish_write;
    end
  end

  always_ff @(posedge core_clk) begin
    done_row <= finish_row;
    done_carrier <= finish_carrier;
    done_extra <= 3'(finish_rows - 4'd1);
  end

  // Finished messages in finishing order as carrier, beam, first row and
  // rows less one. An entry stays until the pool has taken it to free its
  // rows: entries from free_count are returned or discarded, from
  // freeable_count released and unsent, and from read_count not released.
  logic [13:0] entry [DEPTH];
  logic [AW:0] write_count;
  logic [AW:0] read_count;
  logic [AW:0] freeable_count;
  logic [AW:0] free_count;
  logic [1:0]  item_beam [BEAMS];
  logic [6:0]  item_row [BEAMS];
  logic [2:0]  items;

  // the j-th finished beam of the carrier goes to entry write_count + j
  always_comb begin
    items = '0;
    for (int j = 0; j < BEAMS; j++) begin
      item_beam[j] = '0;
      item_row[j] = '0;
    end
    for (int b = 0; b < BEAMS; b++) begin
      for (int j = 0; j < BEAMS; j++) begin
        if (done_write[b] && items == 3'(j)) begin
          item_beam[j] = 2'(b);
          item_row[j] = done_row[7*b +: 7];
        end
      end
      items = items + 3'(done_write[b]);
    end
  end

  logic        empty;
  logic        staged;
  logic [2:0]  release_count;
  logic [2:0]  return_count;
  logic [2:0]  outstanding;
  logic        release_now;
  logic [2:0]  pointer_next;
  logic [8:0]  head;
  logic [8:0]  next_head;

  assign release_count = count_of(release_pointer);
  assign empty = write_count == read_count;
  assign outstanding = release_count - return_count;
  assign release_now = core_rst_n && connected && slot_tx_window && staged && outstanding < 3'(RELEASE_LIMIT);
  assign head = entry[read_count[AW-1:0]][11:3];

  // into an empty queue the first item is also the next head
  assign next_head = empty ? {item_beam[0], item_row[0]} : head;

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < BEAMS; j++) begin
      if (3'(j) < items) begin
        entry[AW'(write_count + (AW+1)'(j))] <= {done_carrier, item_beam[j], item_row[j], done_extra};
      end
    end
  end

  assign free_ready = freeable_count != free_count;
  assign {free_carrier, free_beam, free_row} = entry[free_count[AW-1:0]][13:3];
  assign free_rows = 4'(entry[free_count[AW-1:0]][2:0]) + 4'd1;

  // returns, which come in release order
  logic [8:0]  store [8];
  logic [2:0]  return_seen_bin;
  logic        returning;

  assign return_seen_bin = count_of(return_seen);
  assign returning = connected && return_seen_bin != return_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_count <= '0;
      read_count <= '0;
      freeable_count <= '0;
      free_count <= '0;
      return_count <= '0;
      return_seen <= '0;
      staged <= 1'b0;
    end else begin
      // as on the eth side, a return counts one cycle after it is seen
      return_seen <= return_sync;
      write_count <= write_count + (AW+1)'(items);
      staged <= (!empty || items != 3'd0) && !lost && pointer_next == release_pointer;
      // an eth reset discards every finished message, and the one being
      // filled is never among them
      if (lost) begin
        read_count <= write_count;
        freeable_count <= write_count;
      end else begin
        if (release_now) begin
          read_count <= read_count + 1'b1;
        end
        if (returning) begin
          freeable_count <= freeable_count + 1'b1;
        end
      end
      if (free_take) begin
        free_count <= free_count + 1'b1;
      end
      if (state != ACTIVE) begin
        return_count <= '0;
      end else if (returning) begin
        return_count <= return_count + 3'd1;
      end
    end
  end

  // The release pointer has no reset: it holds through a core reset and
  // steps back to zero one bit a cycle once the eth side has acknowledged
  // that it no longer reads it, so the synchronizer never sees two bits move.
  // The step also takes an unknown power-up value to zero within three cycles.
  always_comb begin
    pointer_next = release_pointer;
    if (release_now) begin
      pointer_next = gray_of(release_count + 3'd1);
    end else if (core_rst_n && state == WAIT_IDLE && !ack_sync) begin
      pointer_next = cleared(release_pointer);
    end
  end

  always_ff @(posedge core_clk) begin
    release_pointer <= pointer_next;
  end

  // Descriptor store, read on eth_clk behind the release pointer. The entry
  // that the next step publishes is loaded with the next head in every cycle,
  // and a release waits until it holds that head. The reset reaches
  // release_now asynchronously and may step the pointer alone, so nothing that
  // the step publishes may be written at the same edge.
  always_ff @(posedge core_clk) begin
    store[release_count] <= next_head;
  end

  for (genvar k = 0; k < 8; k++) begin : g_descriptor
    assign descriptor[9*k +: 9] = store[k];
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

  // the returned pointer never passes the released one
  return_behind : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    connected |-> 3'(return_seen_bin - return_count) <= outstanding);

  release_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    state == ACTIVE |-> outstanding <= 3'(RELEASE_LIMIT));

  // a release publishes an entry that already held its descriptor
  release_staged : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    release_now |-> !empty && store[release_count] == head);

  // the queue never overflows, and its positions keep their order
  queue_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    (AW+1)'(write_count - free_count) <= (AW+1)'(MESSAGES));

  queue_order : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    (AW+1)'(read_count - freeable_count) <= (AW+1)'(write_count - freeable_count) &&
    (AW+1)'(freeable_count - free_count) <= (AW+1)'(write_count - free_count));

  // a return is of a message that was released
  return_released : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    returning |-> freeable_count != read_count);

  free_taken : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    free_take |-> free_ready);

  // the eth side's pointer as seen here, through an eth reset
  return_seen_step : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    state == ACTIVE |-> $countones(return_sync ^ $past(return_sync)) <= 1);

  // the release pointer moves only on a live link or once the eth side has let go
  release_owned : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    release_pointer != $past(release_pointer) |-> $past(connected || !ack_sync));

endmodule
