module release_queue #(
  parameter int BEAMS = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 slot_tx_window,
  input  logic [BEAMS-1:0]     finish_write,
  input  logic [BEAMS-1:0]     finish_slot,
  input  logic [1:0]           finish_carrier,
  output logic [8*BEAMS-1:0]   slot_free,
  output logic                 accept_enable,
  // to the eth side
  output logic [2*5-1:0]       descriptor,
  output logic [1:0]           release_pointer,
  output logic                 link_request,
  // from the eth side
  input  logic [1:0]           return_pointer,
  input  logic                 eth_alive,
  input  logic                 eth_ack
);

  localparam int STREAMS = 4 * BEAMS;
  localparam int SLOTS = 2 * STREAMS;
  localparam int DEPTH = 1 << $clog2(SLOTS);
  localparam int AW = $clog2(DEPTH);

  // crossings from the eth side
  logic [1:0] return_sync;
  logic [1:0] return_seen;
  logic       alive_sync;
  logic       ack_sync;

  sync_2ff #(.WIDTH(2)) u_return_sync (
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
  assign pointer_clear = release_pointer == 2'b00;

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
  logic [BEAMS-1:0] done_write;
  logic [BEAMS-1:0] done_slot;
  logic [1:0]       done_carrier;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_write <= '0;
    end else begin
      done_write <= finish_write;
    end
  end

  always_ff @(posedge core_clk) begin
    done_slot <= finish_slot;
    done_carrier <= finish_carrier;
  end

  // finished messages in finishing order, as carrier, beam and slot
  logic [4:0]  entry [DEPTH];
  logic [AW:0] write_count;
  logic [AW:0] read_count;
  logic [1:0]  item_beam [BEAMS];
  logic [BEAMS-1:0] item_slot;
  logic [2:0]  items;

  // the j-th finished beam of the carrier goes to entry write_count + j
  always_comb begin
    items = '0;
    item_slot = '0;
    for (int j = 0; j < BEAMS; j++) begin
      item_beam[j] = '0;
    end
    for (int b = 0; b < BEAMS; b++) begin
      for (int j = 0; j < BEAMS; j++) begin
        if (done_write[b] && items == 3'(j)) begin
          item_beam[j] = 2'(b);
          item_slot[j] = done_slot[b];
        end
      end
      items = items + 3'(done_write[b]);
    end
  end

  logic        empty;
  logic [1:0]  release_count;
  logic [1:0]  return_count;
  logic [1:0]  outstanding;
  logic        release_now;
  logic [4:0]  head;

  assign release_count = {release_pointer[1], release_pointer[1] ^ release_pointer[0]};
  assign empty = write_count == read_count;
  assign outstanding = release_count - return_count;
  assign release_now = core_rst_n && connected && slot_tx_window && !empty && outstanding < 2'd2;
  assign head = entry[read_count[AW-1:0]];

  always_ff @(posedge core_clk) begin
    for (int j = 0; j < BEAMS; j++) begin
      if (3'(j) < items) begin
        entry[AW'(write_count + (AW+1)'(j))] <= {done_carrier, item_beam[j], item_slot[j]};
      end
    end
  end

  // released messages, two at most, and their returns
  logic [4:0]  store [2];
  logic [1:0]  return_seen_bin;
  logic        returning;
  logic [4:0]  returned;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] finishing;
  logic [SLOTS-1:0] freeing;

  assign return_seen_bin = {return_seen[1], return_seen[1] ^ return_seen[0]};
  assign returning = connected && return_seen_bin != return_count;
  assign returned = store[return_count[0]];

  always_comb begin
    finishing = '0;
    for (int b = 0; b < BEAMS; b++) begin
      if (done_write[b]) begin
        finishing[2 * (BEAMS * done_carrier + b) + done_slot[b]] = 1'b1;
      end
    end
    freeing = '0;
    if (lost) begin
      freeing = held;
    end else if (returning) begin
      freeing[2 * (BEAMS * 32'(returned[4:3]) + 32'(returned[2:1])) + 32'(returned[0])] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_count <= '0;
      read_count <= '0;
      return_count <= '0;
      return_seen <= '0;
      held <= '0;
      slot_free <= '0;
    end else begin
      // as on the eth side, a return counts one cycle after it is seen
      return_seen <= return_sync;
      write_count <= write_count + (AW+1)'(items);
      held <= (held & ~freeing) | finishing;
      slot_free <= freeing;
      if (lost) begin
        read_count <= write_count;
      end else if (release_now) begin
        read_count <= read_count + 1'b1;
      end
      if (state != ACTIVE) begin
        return_count <= '0;
      end else if (returning) begin
        return_count <= return_count + 2'd1;
      end
    end
  end

  // The release pointer has no reset: it holds through a core reset and
  // steps back to zero one bit a cycle once the eth side has acknowledged
  // that it no longer reads it, so the synchronizer never sees two bits move.
  // The step also takes an unknown power-up value to zero within two cycles.
  always_ff @(posedge core_clk) begin
    if (release_now) begin
      release_pointer <= release_pointer ^ ((^release_pointer) ? 2'b10 : 2'b01);
    end else if (core_rst_n && state == WAIT_IDLE && !ack_sync) begin
      release_pointer <= {1'b0, release_pointer[1] & release_pointer[0]};
    end
  end

  // descriptor store, read on eth_clk behind the release pointer
  always_ff @(posedge core_clk) begin
    if (release_now) begin
      store[release_count[0]] <= head;
    end
  end

  assign descriptor = {store[1], store[0]};

  // the returned pointer never passes the released one
  return_behind : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    connected |-> 2'(return_seen_bin - return_count) <= outstanding);

  fifo_bound : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    (AW+1)'(write_count - read_count) <= (AW+1)'(SLOTS));

  // the eth side's pointer as seen here, through an eth reset
  return_seen_step : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    state == ACTIVE |-> $countones(return_sync ^ $past(return_sync)) <= 1);

  // the release pointer moves only on a live link or once the eth side has let go
  release_owned : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    release_pointer != $past(release_pointer) |-> $past(connected || !ack_sync));

endmodule
