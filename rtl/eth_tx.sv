module eth_tx #(
  parameter int BEAMS = 4,
  parameter int RELEASE_LIMIT = 6,
  localparam int BANKS = (BEAMS + 1) / 2
) (
  input  logic                   eth_clk,
  input  logic                   eth_rst_n,
  // from the core side
  input  logic [8*9-1:0]         descriptor,
  input  logic [2:0]             release_pointer,
  input  logic                   link_request,
  input  logic [BANKS*128*7-1:0] link_table,
  // to the core side
  output logic [2:0]             return_pointer,
  output logic                   eth_alive,
  output logic                   eth_ack,
  // packet buffer read port
  output logic [BANKS-1:0]       read_enable,
  output logic [6:0]             read_address,
  input  logic [BANKS*8*64-1:0]  read_data,
  // transmit stream
  output logic [511:0]           eth_tx_tdata,
  output logic [63:0]            eth_tx_tkeep,
  output logic                   eth_tx_tlast,
  output logic                   eth_tx_tvalid,
  input  logic                   eth_tx_tready
);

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

  // crossings from the core side
  logic [2:0] release_sync;
  logic       request_sync;

  sync_2ff #(.WIDTH(3)) u_release_sync (
    .clk  (eth_clk),
    .rst_n(eth_rst_n),
    .d    (release_pointer),
    .q    (release_sync)
  );

  // the link counts as up until the core side is seen to close it
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
    .clk  (eth_clk),
    .rst_n(eth_rst_n),
    .d    (link_request),
    .q    (request_sync)
  );

  // frame reads
  logic [2:0]   release_bin;
  logic [2:0]   read_count;
  logic         link_up;
  logic         available;
  logic         upstream_ready;
  logic         reading;
  logic         header_seen;
  logic         single_read;
  logic         start;
  logic         issue;
  logic         issue_last;
  logic [8:0]   next_descriptor;
  logic         next_bank;
  logic         next_odd;
  logic [6:0]   next_row;
  logic         frame_bank;
  logic         frame_odd;
  logic [6:0]   frame_row;
  logic [6:0]   linked_row;
  logic [2:0]   beat;
  logic         known;
  logic [2:0]   last_beat;
  logic [6:0]   last_bytes;
  logic         length_ready;
  logic [2:0]   frame_last_beat;

  logic         a_valid;
  logic         a_first;
  logic         a_last;
  logic         a_bank;
  logic         a_odd;
  logic         a_moves;
  logic [511:0] a_data;
  logic         a_end;
  logic [6:0]   a_bytes;
  logic         b_valid;
  logic         c_valid;
  logic         c_last;
  logic [6:0]   c_bytes;
  logic [511:0] c_data;
  logic         idle;

  assign release_bin = count_of(release_sync);
  assign link_up = eth_ack && request_sync;
  assign available = release_bin != read_count;
  assign upstream_ready = !a_valid || !c_valid;
  assign start = link_up && available && (!reading || single_read) && upstream_ready;

  // descriptor: beam and first row
  assign next_descriptor = descriptor[9*read_count +: 9];
  assign next_bank = BANKS > 1 && next_descriptor[8];
  assign next_odd = next_descriptor[7];
  assign next_row = next_descriptor[6:0];

  // each later beat reads the row that the link table gives for the one before
  assign linked_row = link_table[7 * (128 * (BANKS > 1 ? 32'(frame_bank) : 0) + 32'(frame_row)) +: 7];

  // odd beams are stored four columns on
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      a_data[64*l +: 64] = read_data[64*(8*32'(a_bank) + ((l + 4*32'(a_odd)) & 7)) +: 64];
    end
  end

  // the frame length comes from the header row, which is read first
  logic         header_tag;
  logic [4:0]   header_count;
  logic [8:0]   header_length;
  logic [2:0]   header_last_beat;
  logic [6:0]   header_last_bytes;
  logic         header_here;

  assign header_tag = a_data[8*12 +: 8] == 8'h81;
  assign header_count = header_tag ? a_data[8*33 +: 5] : a_data[8*29 +: 5];
  assign header_length = (header_tag ? 9'd35 : 9'd31) + 9'(header_count) * 9'd28;
  assign header_last_beat = header_length[8:6];
  assign header_last_bytes = 7'(header_length[5:0]) + 7'd1;
  assign header_seen = a_valid && a_first;
  assign header_here = header_seen && !start;

  // a one-beat frame is read once its header is back, so the next frame can
  // start in that cycle
  assign single_read = reading && header_seen && header_last_beat == 3'd0;

  assign length_ready = known || header_here;
  assign frame_last_beat = known ? last_beat : header_last_beat;
  assign issue_last = beat == frame_last_beat;
  assign issue = upstream_ready && (start || (reading && length_ready && beat <= frame_last_beat));

  assign read_address = start ? next_row : linked_row;

  for (genvar k = 0; k < BANKS; k++) begin : g_read
    assign read_enable[k] = issue && (start ? next_bank : frame_bank) == 1'(k);
  end

  always_ff @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      reading <= 1'b0;
      beat <= '0;
      known <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        beat <= 3'd1;
        known <= 1'b0;
      end else begin
        if (header_here) begin
          known <= 1'b1;
        end
        if (reading && length_ready && (beat > frame_last_beat || (issue && issue_last))) begin
          reading <= 1'b0;
        end
        if (issue) begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge eth_clk) begin
    if (start) begin
      frame_bank <= next_bank;
      frame_odd <= next_odd;
    end
    if (issue) begin
      frame_row <= read_address;
    end
    if (header_here) begin
      last_beat <= header_last_beat;
      last_bytes <= header_last_bytes;
    end
  end

  // macro output stage, held by the macro until the next read
  always_ff @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      a_valid <= 1'b0;
    end else if (issue) begin
      a_valid <= 1'b1;
    end else if (a_moves) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge eth_clk) begin
    if (issue) begin
      a_first <= start;
      a_last <= issue_last;
      a_bank <= start ? next_bank : frame_bank;
      a_odd <= start ? next_odd : frame_odd;
    end
  end

  assign a_moves = a_valid && !c_valid;
  assign a_end = a_first ? header_last_beat == 3'd0 : a_last;
  assign a_bytes = !a_end ? 7'd64 : a_first ? header_last_bytes : last_bytes;

  logic [63:0]  a_keep;
  logic [63:0]  c_keep;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      a_keep[i] = 7'(i) < a_bytes;
      c_keep[i] = 7'(i) < c_bytes;
    end
  end

  // output register and skid register, so that the read side never waits on tready
  logic b_take;

  assign b_take = !b_valid || eth_tx_tready;

  always_ff @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      eth_tx_tlast <= 1'b0;
      eth_tx_tkeep <= '0;
    end else begin
      if (b_take) begin
        if (c_valid) begin
          b_valid <= 1'b1;
          c_valid <= 1'b0;
          eth_tx_tlast <= c_last;
          eth_tx_tkeep <= c_keep;
        end else if (a_moves) begin
          b_valid <= 1'b1;
          eth_tx_tlast <= a_end;
          eth_tx_tkeep <= a_keep;
        end else begin
          b_valid <= 1'b0;
        end
      end else if (a_moves) begin
        c_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge eth_clk) begin
    if (b_take) begin
      if (c_valid) begin
        eth_tx_tdata <= c_data;
      end else if (a_moves) begin
        eth_tx_tdata <= a_data;
      end
    end
    if (!b_take && a_moves) begin
      c_data <= a_data;
      c_last <= a_end;
      c_bytes <= a_bytes;
    end
  end

  assign eth_tx_tvalid = b_valid;

  // returns and the link handshake
  logic return_clear;

  assign idle = !reading && !a_valid && !b_valid && !c_valid;
  assign return_clear = return_pointer == 3'b000;

  always_ff @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      read_count <= '0;
      eth_alive <= 1'b0;
      eth_ack <= 1'b0;
    end else begin
      if (!request_sync) begin
        eth_alive <= 1'b1;
      end
      if (eth_ack && !request_sync && idle) begin
        eth_ack <= 1'b0;
        read_count <= '0;
      end else begin
        if (!eth_ack && eth_alive && request_sync && idle && return_clear) begin
          eth_ack <= 1'b1;
        end
        if (start) begin
          read_count <= read_count + 3'd1;
        end
      end
    end
  end

  // The return pointer has no reset: it holds through an eth reset and steps
  // back to zero one bit a cycle once the core side has dropped its request,
  // so the synchronizer never sees two bits move. The step also takes an
  // unknown power-up value to zero within three cycles.
  always_ff @(posedge eth_clk) begin
    if (eth_rst_n && b_valid && eth_tx_tready && eth_tx_tlast) begin
      return_pointer <= gray_of(count_of(return_pointer) + 3'd1);
    end else if (eth_rst_n && eth_alive && !eth_ack) begin
      return_pointer <= cleared(return_pointer);
    end
  end

  // checks start at the first reset, not from a random start
  /* verilator lint_off PROCASSINIT */
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the released pointer never passes the frames it may start
  release_behind : assert property (@(posedge eth_clk) disable iff (!eth_rst_n || !reset_seen)
    link_up |-> 3'(release_bin - read_count) <= 3'(RELEASE_LIMIT));

  // a start takes a message released since the link last came up
  start_released : assert property (@(posedge eth_clk) disable iff (!eth_rst_n || !reset_seen)
    start |-> link_up && release_bin != read_count);

  link_fresh : assert property (@(posedge eth_clk) disable iff (!eth_rst_n || !reset_seen)
    eth_ack && !$past(eth_ack) |-> release_sync == 3'b000 && read_count == 3'd0 && return_clear);

endmodule
