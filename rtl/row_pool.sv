module row_pool #(
  parameter int BEAMS = 4,
  localparam int BANKS = (BEAMS + 1) / 2,
  localparam int STREAMS = 4 * BEAMS
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  // one spare row a stream
  output logic [STREAMS-1:0]       spare_valid,
  output logic [7*STREAMS-1:0]     spare_row,
  input  logic [STREAMS-1:0]       spare_take,
  // links of the messages being filled, one a beam
  input  logic [BEAMS-1:0]         link_write,
  input  logic [7*BEAMS-1:0]       link_from,
  input  logic [7*BEAMS-1:0]       link_to,
  // messages given up while being filled
  input  logic [STREAMS-1:0]       abandon,
  input  logic [7*STREAMS-1:0]     first_row,
  input  logic [4*4-1:0]           abandon_rows,
  // finished messages to free, in finishing order
  input  logic                     free_ready,
  input  logic [1:0]               free_carrier,
  input  logic [1:0]               free_beam,
  input  logic [6:0]               free_row,
  input  logic [3:0]               free_rows,
  output logic                     free_take,
  output logic [STREAMS-1:0]       message_freed,
  // read on eth_clk for rows of released messages only
  output logic [BANKS*128*7-1:0]   link_table,
  // rows of the messages being filled, for the checks
  input  logic [STREAMS-1:0]       filling,
  input  logic [7*STREAMS-1:0]     current_row
);

  function automatic int bank_of(input int s);
    return (s % BEAMS) / 2;
  endfunction

  // place of a stream among the eight of its bank
  function automatic int place_of(input int s);
    return 2 * (s / BEAMS) + (s % BEAMS) % 2;
  endfunction

  logic [127:0] free_map [BANKS];
  logic [6:0]   link [BANKS][128];

  // walker
  logic       walk_active;
  logic       walk_bank;
  logic [6:0] walk_row;
  logic [3:0] walk_left;
  logic [6:0] bank_next [BANKS];
  logic [6:0] walk_next;
  logic       walk_ready;

  // each bank's link is read first and the bank picked last, since the bank
  // bit would otherwise select ahead of the row bits
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_next[k] = link[k][walk_row];
    end
  end

  assign walk_next = bank_next[BANKS > 1 ? 32'(walk_bank) : 0];
  assign walk_ready = !walk_active || walk_left == 4'd1;

  // grants
  // The candidate is the lowest free row, registered, so it is one cycle old.
  // A bank grants at most every other cycle so that it never offers the row
  // that it granted last.
  logic [6:0] candidate_row [BANKS];
  logic       candidate_valid [BANKS];
  logic       granted [BANKS];
  logic [2:0] grant_last [BANKS];
  logic       grant_now [BANKS];
  logic [2:0] grant_place [BANKS];
  logic [7:0] asking [BANKS];

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      asking[k] = '0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      asking[bank_of(s)][place_of(s)] = !spare_valid[s];
    end
    for (int k = 0; k < BANKS; k++) begin
      grant_now[k] = 1'b0;
      grant_place[k] = '0;
      // round robin from the place after the last grant
      for (int n = 8; n >= 1; n--) begin
        if (asking[k][3'(32'(grant_last[k]) + n)]) begin
          grant_now[k] = candidate_valid[k] && !granted[k];
          grant_place[k] = 3'(32'(grant_last[k]) + n);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        candidate_valid[k] <= 1'b0;
        granted[k] <= 1'b0;
        grant_last[k] <= '0;
      end
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        candidate_valid[k] <= free_map[k] != '0;
        granted[k] <= grant_now[k];
        if (grant_now[k]) begin
          grant_last[k] <= grant_place[k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      candidate_row[k] <= '0;
      for (int r = 127; r >= 0; r--) begin
        if (free_map[k][r]) begin
          candidate_row[k] <= 7'(r);
        end
      end
    end
  end

  // spares
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spare_valid <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (spare_take[s]) begin
          spare_valid[s] <= 1'b0;
        end else if (grant_now[bank_of(s)] && grant_place[bank_of(s)] == 3'(place_of(s))) begin
          spare_valid[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (grant_now[bank_of(s)] && grant_place[bank_of(s)] == 3'(place_of(s))) begin
        spare_row[7*s +: 7] <= candidate_row[bank_of(s)];
      end
    end
  end

  // free map
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        free_map[k] <= '1;
      end
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (grant_now[k]) begin
          free_map[k][candidate_row[k]] <= 1'b0;
        end
      end
      if (walk_active) begin
        free_map[BANKS > 1 ? 32'(walk_bank) : 0][walk_row] <= 1'b1;
      end
    end
  end

  // The link table has no reset. After a core reset the transmitter may
  // still read a frame through it, and nothing writes it before messages
  // open again.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BEAMS; b++) begin
      if (link_write[b]) begin
        link[b / 2][link_from[7*b +: 7]] <= link_to[7*b +: 7];
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_link_bank
    for (genvar r = 0; r < 128; r++) begin : g_link_row
      assign link_table[7*(128*k + r) +: 7] = link[k][r];
    end
  end

  // messages given up while being filled, freed ahead of finished ones
  logic             pending [STREAMS];
  logic [6:0]       pending_row [STREAMS];
  logic [3:0]       pending_rows [STREAMS];
  logic             take_pending;
  logic [$clog2(STREAMS)-1:0] pending_stream;

  always_comb begin
    take_pending = 1'b0;
    pending_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        take_pending = walk_ready;
        pending_stream = $clog2(STREAMS)'(s);
      end
    end
  end

  assign free_take = walk_ready && free_ready && !take_pending;

  // a message counts as held up to the cycle after the walker takes it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      message_freed <= '0;
    end else begin
      message_freed <= '0;
      if (free_take) begin
        message_freed[BEAMS * 32'(free_carrier) + 32'(free_beam)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        pending[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (abandon[s]) begin
          pending[s] <= 1'b1;
        end else if (take_pending && pending_stream == $clog2(STREAMS)'(s)) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (abandon[s]) begin
        pending_row[s] <= first_row[7*s +: 7];
        pending_rows[s] <= abandon_rows[4*(s / BEAMS) +: 4];
      end
    end
  end

  // walker: one row a cycle along the links, the next message taken in the
  // cycle of the last row
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_active <= 1'b0;
    end else if (take_pending || free_take) begin
      walk_active <= 1'b1;
    end else if (walk_ready) begin
      walk_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_pending) begin
      walk_bank <= 1'(bank_of(32'(pending_stream)));
      walk_row <= pending_row[pending_stream];
      walk_left <= pending_rows[pending_stream];
    end else if (free_take) begin
      walk_bank <= free_beam[1];
      walk_row <= free_row;
      walk_left <= free_rows;
    end else if (walk_active && !walk_ready) begin
      walk_row <= walk_next;
      walk_left <= walk_left - 4'd1;
    end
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

  for (genvar k = 0; k < BANKS; k++) begin : g_bank_check
    // a granted row was free, so no row is granted twice
    grant_free : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      grant_now[k] |-> free_map[k][candidate_row[k]]);
  end

  // a freed row was held
  free_held : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    walk_active |-> !free_map[BANKS > 1 ? 32'(walk_bank) : 0][walk_row]);

  walk_length : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    walk_active |-> walk_left >= 4'd1 && walk_left <= 4'd8);

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream_check
    // the walker never frees the first or current row of a message being
    // filled, nor a spare
    walk_not_open : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      walk_active && walk_bank == 1'(bank_of(s)) |->
        !(filling[s] && (walk_row == first_row[7*s +: 7] || walk_row == current_row[7*s +: 7])) &&
        !(spare_valid[s] && walk_row == spare_row[7*s +: 7]));

    // a stream gives up one message at a time, of 1 to 8 rows
    abandon_kept : assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
      abandon[s] |-> !pending[s] && abandon_rows[4*(s / BEAMS) +: 4] >= 4'd1 && abandon_rows[4*(s / BEAMS) +: 4] <= 4'd8);
  end

endmodule
