module eth_tx #(
  parameter int BEAMS = 4,
  localparam int BANKS = (BEAMS + 1) / 2
) (
  input  logic                   eth_clk,
  input  logic                   eth_rst_n,
  // from the core side
  input  logic [2*5-1:0]         descriptor,
  input  logic [1:0]             release_pointer,
  input  logic                   link_request,
  // to the core side
  output logic [1:0]             return_pointer,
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

  // crossings from the core side
  logic [1:0] release_sync;
  logic       request_sync;

  sync_2ff #(.WIDTH(2)) u_release_sync (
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
  logic [1:0]   release_bin;
  logic [1:0]   read_count;
  logic         link_up;
  logic         available;
  logic         upstream_ready;
  logic         reading;
  logic         start;
  logic         issue;
  logic         issue_last;
  logic [4:0]   next_descriptor;
  logic         frame_bank;
  logic [3:0]   frame_row;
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

  assign release_bin = {release_sync[1], release_sync[1] ^ release_sync[0]};
  assign link_up = eth_ack && request_sync;
  assign available = release_bin != read_count;
  assign upstream_ready = !a_valid || !c_valid;
  assign start = link_up && available && !reading && upstream_ready;

  // descriptor: carrier, beam, slot
  assign next_descriptor = descriptor[5*read_count[0] +: 5];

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
  assign header_here = a_valid && a_first && !start;

  assign length_ready = known || header_here;
  assign frame_last_beat = known ? last_beat : header_last_beat;
  assign issue_last = beat == frame_last_beat;
  assign issue = upstream_ready && (start || (reading && length_ready && beat <= frame_last_beat));

  assign read_address = start ? {next_descriptor[4:3], next_descriptor[1], next_descriptor[0], 3'd0} : {frame_row, beat};

  for (genvar k = 0; k < BANKS; k++) begin : g_read
    assign read_enable[k] = issue && (start ? next_descriptor[2] : frame_bank) == 1'(k);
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
      frame_bank <= next_descriptor[2];
      frame_row <= {next_descriptor[4:3], next_descriptor[1], next_descriptor[0]};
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
      a_bank <= start ? next_descriptor[2] : frame_bank;
      a_odd <= start ? next_descriptor[1] : frame_row[1];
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
  assign return_clear = return_pointer == 2'b00;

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
          read_count <= read_count + 2'd1;
        end
      end
    end
  end

  // The return pointer has no reset: it holds through an eth reset and steps
  // back to zero one bit a cycle once the core side has dropped its request,
  // so the synchronizer never sees two bits move. The step also takes an
  // unknown power-up value to zero within two cycles.
  always_ff @(posedge eth_clk) begin
    if (eth_rst_n && b_valid && eth_tx_tready && eth_tx_tlast) begin
      return_pointer <= return_pointer ^ ((^return_pointer) ? 2'b10 : 2'b01);
    end else if (eth_rst_n && eth_alive && !eth_ack) begin
      return_pointer <= {1'b0, return_pointer[1] & return_pointer[0]};
    end
  end

  // the released pointer never passes the frames it may start
  release_behind : assert property (@(posedge eth_clk) disable iff (!eth_rst_n)
    link_up |-> 2'(release_bin - read_count) <= 2'd2);

  // a start takes a message released since the link last came up
  start_released : assert property (@(posedge eth_clk) disable iff (!eth_rst_n)
    start |-> link_up && release_bin != read_count);

  link_fresh : assert property (@(posedge eth_clk) disable iff (!eth_rst_n)
    eth_ack && !$past(eth_ack) |-> release_sync == 2'b00 && read_count == 2'd0 && return_clear);

endmodule
