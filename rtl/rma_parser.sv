module rma_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] rx_tdata,
  input  logic [7:0]  rx_tkeep,
  input  logic        rx_tlast,
  input  logic        rx_tvalid,
  input  logic        rx_tuser,
  input  logic        fifo_ready,
  input  logic [5:0]  fifo_free,
  output logic        write_valid,
  output logic [65:0] write_entry,
  output logic        message_accept,
  output logic        message_drop
);

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_ECPRI = 16'hAEFE;
  localparam logic [7:0]  ECPRI_REVISION = 8'h10;
  localparam logic [7:0]  MESSAGE_TYPE_RMA = 8'h04;
  localparam logic [7:0]  WRITE_NO_RESPONSE = 8'h20;
  localparam logic [2:0]  LAST_INDEX = 3'd5;

  logic        pin_valid;
  logic [63:0] pin_data;
  logic [7:0]  pin_keep;
  logic        pin_last;
  logic        pin_error;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_error;

  logic [2:0]  beat_index;
  logic        frame_bad;
  logic        vlan;
  logic [15:0] payload_size;
  logic [15:0] start_address;
  logic        header_passed;
  logic [4:0]  word_total;
  logic [4:0]  words_done;
  logic [15:0] tail_bytes;

  logic [7:0]  byte_at [8];
  logic        first_beat;
  logic        keep_fault;
  logic        field_fault;
  logic        bad_now;
  logic        length_beat;
  logic [15:0] length_now;
  logic [15:0] address_now;
  logic        header_good;
  logic        header_pass;
  logic [4:0]  total_now;
  logic        word_a_position;
  logic        word_b_position;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic        write_address;
  logic        write_a;
  logic        write_b;
  logic [4:0]  words_next;
  logic        first_wanted;
  logic        second_wanted;
  logic        room_fault;
  logic [32:0] first_item;
  logic        complete;

  // input stages
  // two stages delay the stream by as much as the reset synchronizer delays
  // the release, so that a frame starting in the first cycle after eth_rst_n
  // rises is parsed whole
  always_ff @(posedge clk) begin
    pin_valid <= rx_tvalid;
    pin_data <= rx_tdata;
    pin_keep <= rx_tkeep;
    pin_last <= rx_tlast;
    pin_error <= rx_tuser;
    beat_valid <= pin_valid;
    beat_data <= pin_data;
    beat_keep <= pin_keep;
    beat_last <= pin_last;
    beat_error <= pin_error;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_at[i] = beat_data[8 * i +: 8];
    end
  end

  // field checks
  // beat 1 holds bytes 8 to 15, so the tag or the ethertype is in bytes 4
  // and 5; the fields behind it sit 4 bytes later with a tag
  assign first_beat = (beat_index == 3'd0);
  assign keep_fault = beat_last ? ((beat_keep & (beat_keep + 8'd1)) != 8'd0) : (beat_keep != 8'hFF);

  always_comb begin
    field_fault = 1'b0;
    if (beat_index == 3'd1) begin
      if ({byte_at[4], byte_at[5]} != TPID_VLAN) begin
        field_fault = ({byte_at[4], byte_at[5]} != ETHERTYPE_ECPRI) || (byte_at[6] != ECPRI_REVISION) || (byte_at[7] != MESSAGE_TYPE_RMA);
      end
    end
    if (beat_index == 3'd2) begin
      if (vlan) begin
        field_fault = ({byte_at[0], byte_at[1]} != ETHERTYPE_ECPRI) || (byte_at[2] != ECPRI_REVISION) || (byte_at[3] != MESSAGE_TYPE_RMA) || (byte_at[7] != WRITE_NO_RESPONSE);
      end else begin
        field_fault = (byte_at[3] != WRITE_NO_RESPONSE);
      end
    end
  end

  assign bad_now = (!first_beat && frame_bad) || keep_fault || field_fault || !fifo_ready;

  // header end
  assign length_beat = vlan ? (beat_index == 3'd4) : (beat_index == 3'd3);
  assign length_now = vlan ? {byte_at[0], byte_at[1]} : {byte_at[4], byte_at[5]};
  assign address_now = vlan ? start_address : {byte_at[2], byte_at[3]};

  assign header_good = (length_now >= 16'd4) && (length_now <= 16'd64) && (length_now[1:0] == 2'd0) && (payload_size == length_now + 16'd12) && (address_now[1:0] == 2'd0);

  assign header_pass = header_passed || (length_beat && header_good);
  assign total_now = length_beat ? length_now[6:2] : word_total;

  // data words
  // the data starts at byte 30, or 34 with a tag, so every word is either
  // bytes 2 to 5 of a beat or bytes 6 and 7 of one beat with 0 and 1 of the
  // next
  assign word_a = {tail_bytes, byte_at[0], byte_at[1]};
  assign word_b = {byte_at[2], byte_at[3], byte_at[4], byte_at[5]};
  assign word_a_position = (beat_index == LAST_INDEX) || ((beat_index == 3'd4) && !vlan);
  assign word_b_position = (beat_index >= 3'd4);

  assign write_address = beat_valid && !bad_now && length_beat && header_good;
  assign write_a = beat_valid && !bad_now && header_pass && word_a_position && (words_done < total_now) && beat_keep[1];
  assign write_b = beat_valid && !bad_now && header_pass && word_b_position && ((words_done + {4'd0, write_a}) < total_now) && beat_keep[5];
  assign words_next = words_done + {4'd0, write_a} + {4'd0, write_b};

  // fifo writes
  // A beat forms one entry: the address or a first word, and the word behind
  // it. A message that meets a full fifo at any of its entries is dropped
  // whole.
  assign first_wanted = write_address || write_a || write_b;
  assign second_wanted = (write_address || write_a) && write_b;
  assign room_fault = first_wanted && (fifo_free == 6'd0);
  assign write_valid = first_wanted && !room_fault;
  assign write_entry = {first_item, second_wanted, word_b};

  // an address item carries the data word count and the start address
  always_comb begin
    if (write_address) begin
      first_item = {1'b1, 11'd0, total_now, address_now};
    end else if (write_a) begin
      first_item = {1'b0, word_a};
    end else begin
      first_item = {1'b0, word_b};
    end
  end

  // commit at the last beat
  assign complete = !bad_now && !room_fault && header_pass && (words_next == total_now) && !beat_error;
  assign message_accept = beat_valid && beat_last && complete;
  assign message_drop = beat_valid && beat_last && !complete;

  // frame state
  // a frame that is running when the reset ends is skipped to its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= (beat_valid && !beat_last) ? LAST_INDEX : 3'd0;
      frame_bad <= 1'b1;
      header_passed <= 1'b0;
      words_done <= 5'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index <= 3'd0;
      end else if (beat_index != LAST_INDEX) begin
        beat_index <= beat_index + 3'd1;
      end
      frame_bad <= bad_now || room_fault || (length_beat && !header_good);
      header_passed <= header_pass && !beat_last;
      words_done <= beat_last ? 5'd0 : words_next;
    end else if (!first_beat && !fifo_ready) begin
      frame_bad <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      tail_bytes <= {byte_at[6], byte_at[7]};
      if (beat_index == 3'd1) begin
        vlan <= ({byte_at[4], byte_at[5]} == TPID_VLAN);
      end
      if (beat_index == 3'd2) begin
        payload_size <= vlan ? {byte_at[4], byte_at[5]} : {byte_at[0], byte_at[1]};
      end
      if (beat_index == 3'd3) begin
        start_address <= vlan ? {byte_at[6], byte_at[7]} : {byte_at[2], byte_at[3]};
      end
      if (length_beat) begin
        word_total <= length_now[6:2];
      end
    end
  end

endmodule
