`timescale 1ns / 1ps

module config_path_tb;

  localparam int BEAMS = 4;
  localparam real ETH_PERIOD = 3.103030;
  localparam real CORE_PERIOD = 0.678168;

  typedef logic [7:0] byte_t;

  typedef struct {
    bit          vlan;
    bit [15:0]   ethertype;
    bit [7:0]    revision;
    bit [7:0]    message_type;
    bit [7:0]    request;
    int          length;
    int          payload_size;
    bit [47:0]   address;
    logic [31:0] words [16];
    int          cut_at;
    int          pad_to;
    bit          fcs_error;
  } frame_t;

  typedef struct {
    logic [32:0] entries [17];
    int          count;
    bit          valid;
    bit          forced_drop;
    bit          room_allowed;
    realtime     start_time;
    realtime     end_time;
  } sent_t;

  typedef struct {
    logic [32:0] entries [17];
    int          count;
    bit          cut;
  } read_t;

  logic eth_clk = 1'b0;
  logic core_clk = 1'b0;
  logic eth_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  bit   core_clock_run = 1'b1;

  logic [63:0] rx_tdata = '0;
  logic [7:0]  rx_tkeep = '0;
  logic        rx_tlast = 1'b0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tuser = 1'b0;

  logic        eth_rst_n_sync;
  logic        core_rst_n_sync;
  logic        write_valid;
  logic [65:0] write_entry;
  logic        message_accept;
  logic        message_drop;
  logic        write_ready;
  logic [5:0]  free_entries;
  logic        read_valid;
  logic [32:0] read_entry;

  logic                  cfg_enable;
  logic                  cfg_vlan_enable;
  logic [15:0]           cfg_vlan_tci;
  logic [47:0]           cfg_dst_mac;
  logic [47:0]           cfg_src_mac;
  logic [35:0]           cfg_rb_count;
  logic [4*BEAMS*16-1:0] cfg_eaxc_id;
  logic [7:0]            wgt_valid;
  logic [4:0]            wgt_addr;
  logic [23:0]           wgt_data;
  logic                  wgt_commit;

  int errors = 0;
  int gap_percent = 0;
  bit room_drop_allowed = 1'b0;
  int release_eth_after_beat = -1;
  int release_core_before_beat = -1;
  realtime room_fault_times [$];
  sent_t sent [$];
  read_t reads [$];
  read_t current;
  bit    current_open = 1'b0;

  // register model, driven by the entries that leave the fifo
  bit          model_enable;
  bit          model_vlan_enable;
  bit [15:0]   model_vlan_tci;
  bit [47:0]   model_dst_mac;
  bit [47:0]   model_src_mac;
  bit [8:0]    model_rb_count [4];
  bit [15:0]   model_eaxc_id [16];
  bit [16:0]   model_address;
  // armed until reset, since no slot marker ends the round here
  bit          model_armed;
  logic [31:0] weight_expected [$];
  int          weight_writes = 0;

  // clocks with random phase
  initial begin
    #($urandom_range(3103) * 1ps);
    forever begin
      #(ETH_PERIOD / 2.0) eth_clk = ~eth_clk;
    end
  end

  initial begin
    #($urandom_range(678) * 1ps);
    forever begin
      #(CORE_PERIOD / 2.0);
      if (core_clock_run) begin
        core_clk = ~core_clk;
      end
    end
  end

  reset_sync u_eth_reset_sync (
    .clk        (eth_clk),
    .rst_n      (eth_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (eth_rst_n_sync)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_n_sync (core_rst_n_sync)
  );

  rma_parser u_rma_parser (
    .clk                (eth_clk),
    .rst_n              (eth_rst_n_sync),
    .rx_tdata           (rx_tdata),
    .rx_tkeep           (rx_tkeep),
    .rx_tlast           (rx_tlast),
    .rx_tvalid          (rx_tvalid),
    .rx_tuser           (rx_tuser),
    .fifo_ready         (write_ready),
    .fifo_free          (free_entries),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .message_accept     (message_accept),
    .message_drop       (message_drop)
  );

  config_fifo u_config_fifo (
    .wr_clk             (eth_clk),
    .wr_rst_n           (eth_rst_n_sync),
    .write_valid        (write_valid),
    .write_entry        (write_entry),
    .message_accept     (message_accept),
    .message_drop       (message_drop),
    .write_ready        (write_ready),
    .free_entries       (free_entries),
    .rd_clk             (core_clk),
    .rd_rst_n           (core_rst_n_sync),
    .read_valid         (read_valid),
    .read_entry         (read_entry)
  );

  config_regs #(
    .BEAMS (BEAMS)
  ) u_config_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .entry_valid     (read_valid),
    .entry           (read_entry),
    .beam_valid      (8'd0),
    .beam_slot       (8'd0),
    .lane_locked     (8'hff),
    .cfg_enable      (cfg_enable),
    .cfg_vlan_enable (cfg_vlan_enable),
    .cfg_vlan_tci    (cfg_vlan_tci),
    .cfg_dst_mac     (cfg_dst_mac),
    .cfg_src_mac     (cfg_src_mac),
    .cfg_rb_count    (cfg_rb_count),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data),
    .wgt_commit      (wgt_commit)
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t %s", $realtime, text);
  endtask

  // register model
  function automatic void model_reset();
    model_enable = 1'b0;
    model_vlan_enable = 1'b0;
    model_vlan_tci = '0;
    model_dst_mac = '0;
    model_src_mac = '0;
    for (int c = 0; c < 4; c++) begin
      model_rb_count[c] = 9'd273;
    end
    for (int s = 0; s < 16; s++) begin
      model_eaxc_id[s] = 16'(s);
    end
    model_address = '0;
    model_armed = 1'b0;
    weight_expected.delete();
  endfunction

  function automatic void model_write(input bit [16:0] address, input logic [31:0] data);
    int index;
    if (address < 17'h100) begin
      index = int'(address[7:2]);
      case (index)
        0: model_enable = data[0];
        1: model_armed = model_armed || data[0];
        2: begin
          model_vlan_enable = data[16];
          model_vlan_tci = data[15:0];
        end
        4: model_dst_mac[31:0] = data;
        5: model_dst_mac[47:32] = data[15:0];
        6: model_src_mac[31:0] = data;
        7: model_src_mac[47:32] = data[15:0];
        8, 9, 10, 11: begin
          if (data[8:0] == 0) begin
            model_rb_count[index - 8] = 9'd1;
          end else if (data[8:0] > 273) begin
            model_rb_count[index - 8] = 9'd273;
          end else begin
            model_rb_count[index - 8] = data[8:0];
          end
        end
        default: begin
          if (index >= 16 && index < 32) begin
            model_eaxc_id[index - 16] = data[15:0];
          end
        end
      endcase
    end else if (address >= 17'h1000 && address < 17'h1800 && address[7:0] < 8'h80 && !model_armed) begin
      weight_expected.push_back({address[10:8], address[6:2], data[23:0]});
    end
  endfunction

  task automatic check_registers(input string where);
    if (cfg_enable !== model_enable) fail($sformatf("%s cfg_enable %b", where, cfg_enable));
    if (cfg_vlan_enable !== model_vlan_enable) fail($sformatf("%s cfg_vlan_enable", where));
    if (cfg_vlan_tci !== model_vlan_tci) fail($sformatf("%s cfg_vlan_tci %h %h", where, cfg_vlan_tci, model_vlan_tci));
    if (cfg_dst_mac !== model_dst_mac) fail($sformatf("%s cfg_dst_mac %h %h", where, cfg_dst_mac, model_dst_mac));
    if (cfg_src_mac !== model_src_mac) fail($sformatf("%s cfg_src_mac %h %h", where, cfg_src_mac, model_src_mac));
    for (int c = 0; c < 4; c++) begin
      if (cfg_rb_count[9 * c +: 9] !== model_rb_count[c]) fail($sformatf("%s cfg_rb_count[%0d] %0d %0d", where, c, cfg_rb_count[9 * c +: 9], model_rb_count[c]));
    end
    for (int s = 0; s < 16; s++) begin
      if (cfg_eaxc_id[16 * s +: 16] !== model_eaxc_id[s]) fail($sformatf("%s cfg_eaxc_id[%0d] %h %h", where, s, cfg_eaxc_id[16 * s +: 16], model_eaxc_id[s]));
    end
    if (weight_expected.size() != 0) fail($sformatf("%s %0d weight writes missing", where, weight_expected.size()));
  endtask

  // outputs are judged from the first reset on
  bit core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_seen <= 1'b1;
    end
  end

  // fifo output monitor
  always @(posedge core_clk) begin
    if (core_reset_seen && !core_rst_n_sync) begin
      if (current_open) begin
        current.cut = 1'b1;
        reads.push_back(current);
        current_open = 1'b0;
      end
      model_reset();
    end else if (core_reset_seen && read_valid) begin
      if (read_entry[32]) begin
        if (current_open) begin
          fail("message left incomplete at the fifo output");
          reads.push_back(current);
        end
        current.count = 1;
        current.cut = 1'b0;
        current.entries[0] = read_entry;
        current_open = 1'b1;
        model_address = {1'b0, read_entry[15:0]};
      end else begin
        if (!current_open) begin
          fail("data entry without an address entry");
        end else begin
          current.entries[current.count] = read_entry;
          current.count++;
        end
        model_write(model_address, read_entry[31:0]);
        model_address = model_address + 17'd4;
      end
      if (current_open && (current.count == int'(current.entries[0][20:16]) + 1)) begin
        reads.push_back(current);
        current_open = 1'b0;
      end
    end
  end

  // weight bus monitor
  always @(posedge core_clk) begin
    if (core_reset_seen && core_rst_n_sync && (wgt_valid != 8'd0)) begin
      if ($countones(wgt_valid) != 1) begin
        fail($sformatf("wgt_valid %b", wgt_valid));
      end else if (weight_expected.size() == 0) begin
        fail("unexpected weight write");
      end else begin
        logic [31:0] expected;
        int lane;
        expected = weight_expected.pop_front();
        lane = $clog2(int'(wgt_valid));
        if (lane != int'(expected[31:29]) || wgt_addr != expected[28:24] || wgt_data != expected[23:0]) begin
          fail($sformatf("weight write lane %0d addr %0d data %h, expected %h", lane, wgt_addr, wgt_data, expected));
        end
        weight_writes++;
      end
    end
  end

  // a message can meet a full fifo when frames come faster than the
  // committed pointer moves; the parser's room check shows which
  always @(posedge eth_clk) begin
    if (u_rma_parser.beat_valid && u_rma_parser.room_fault) begin
      room_fault_times.push_back($realtime);
    end
  end

  function automatic bit room_dropped(input sent_t record);
    foreach (room_fault_times[i]) begin
      if (room_fault_times[i] >= record.start_time + 2.0 * ETH_PERIOD && room_fault_times[i] <= record.end_time + 3.0 * ETH_PERIOD) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // crossing pointers
  // A pointer may step in more than one gray bit only once the other side no
  // longer uses it: the read side's copy of the committed pointer is cleared,
  // or the write side takes no more data. Each check looks at the state just
  // before the edge that made the step.
  bit         monitors_on = 1'b0;
  logic [5:0] commit_gray_before = '0;
  bit         commit_used_before = 1'b0;
  logic [5:0] read_gray_before = '0;
  bit         read_used_before = 1'b0;
  int         steps_checked = 0;

  always @(posedge eth_clk) begin
    if (monitors_on && $countones(u_config_fifo.commit_gray ^ commit_gray_before) > 1) begin
      steps_checked++;
      if (commit_used_before) begin
        fail($sformatf("committed pointer stepped from %b to %b while the read side used it", commit_gray_before, u_config_fifo.commit_gray));
      end
    end
    commit_gray_before = u_config_fifo.commit_gray;
    commit_used_before = (u_config_fifo.commit_seen != 6'd0);
  end

  always @(posedge core_clk) begin
    if (monitors_on && $countones(u_config_fifo.read_gray ^ read_gray_before) > 1) begin
      steps_checked++;
      if (read_used_before) begin
        fail($sformatf("read pointer stepped from %b to %b while the write side used it", read_gray_before, u_config_fifo.read_gray));
      end
    end
    read_gray_before = u_config_fifo.read_gray;
    read_used_before = write_ready;
  end

  // frames
  function automatic frame_t good_frame(input bit vlan, input int length, input bit [15:0] address);
    frame_t frame;
    frame.vlan = vlan;
    frame.ethertype = 16'hAEFE;
    frame.revision = 8'h10;
    frame.message_type = 8'h04;
    frame.request = 8'h20;
    frame.length = length;
    frame.payload_size = 12 + length;
    frame.address = {$urandom(), address};
    for (int i = 0; i < 16; i++) begin
      frame.words[i] = $urandom();
    end
    frame.cut_at = 0;
    frame.pad_to = 60;
    frame.fcs_error = 1'b0;
    return frame;
  endfunction

  function automatic bit frame_valid(input frame_t frame);
    int bytes_needed;
    bytes_needed = (frame.vlan ? 34 : 30) + frame.length;
    return (frame.ethertype == 16'hAEFE) && (frame.revision == 8'h10) && (frame.message_type == 8'h04) && (frame.request == 8'h20) && (frame.length >= 4) && (frame.length <= 64) && (frame.length % 4 == 0) && (frame.payload_size == 12 + frame.length) && (frame.address[1:0] == 2'd0) && !frame.fcs_error && ((frame.cut_at == 0) || (frame.cut_at >= bytes_needed));
  endfunction

  task automatic build_bytes(input frame_t frame, output byte_t bytes [$]);
    bytes.delete();
    for (int i = 0; i < 12; i++) begin
      bytes.push_back(byte_t'($urandom()));
    end
    if (frame.vlan) begin
      bytes.push_back(8'h81);
      bytes.push_back(8'h00);
      bytes.push_back(byte_t'($urandom()));
      bytes.push_back(byte_t'($urandom()));
    end
    bytes.push_back(frame.ethertype[15:8]);
    bytes.push_back(frame.ethertype[7:0]);
    bytes.push_back(frame.revision);
    bytes.push_back(frame.message_type);
    bytes.push_back(byte_t'(frame.payload_size >> 8));
    bytes.push_back(byte_t'(frame.payload_size));
    bytes.push_back(byte_t'($urandom()));
    bytes.push_back(frame.request);
    bytes.push_back(byte_t'($urandom()));
    bytes.push_back(byte_t'($urandom()));
    for (int i = 5; i >= 0; i--) begin
      bytes.push_back(frame.address[8 * i +: 8]);
    end
    bytes.push_back(byte_t'(frame.length >> 8));
    bytes.push_back(byte_t'(frame.length));
    for (int i = 0; i < frame.length; i++) begin
      bytes.push_back((i < 64) ? frame.words[i / 4][8 * (3 - i % 4) +: 8] : byte_t'($urandom()));
    end
    while (bytes.size() < frame.pad_to) begin
      bytes.push_back(byte_t'($urandom()));
    end
    if (frame.cut_at > 0) begin
      while (bytes.size() > frame.cut_at) begin
        void'(bytes.pop_back());
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge eth_clk);
      rx_tvalid = 1'b0;
      rx_tdata = {$urandom(), $urandom()};
      rx_tlast = 1'($urandom());
      rx_tuser = 1'($urandom());
    end
  endtask

  task automatic send_frame(input frame_t frame, input bit forced_drop);
    byte_t bytes [$];
    sent_t record;
    int beats;
    build_bytes(frame, bytes);
    beats = (bytes.size() + 7) / 8;
    record.valid = frame_valid(frame) && !forced_drop;
    record.forced_drop = forced_drop;
    record.room_allowed = room_drop_allowed;
    record.count = frame.length / 4 + 1;
    if (record.valid) begin
      record.entries[0] = {1'b1, 11'd0, 5'(frame.length / 4), frame.address[15:0]};
      for (int i = 0; i < frame.length / 4; i++) begin
        record.entries[i + 1] = {1'b0, frame.words[i]};
      end
    end
    for (int b = 0; b < beats; b++) begin
      if (b > 0) begin
        while ($urandom_range(99) < gap_percent) begin
          idle(1);
        end
      end
      if (b == release_core_before_beat) begin
        core_rst_n = 1'b1;
        while (!write_ready) begin
          idle(1);
        end
        idle(3);
      end
      @(negedge eth_clk);
      if (b == 0) begin
        record.start_time = $realtime;
      end
      rx_tvalid = 1'b1;
      rx_tlast = (b == beats - 1);
      rx_tuser = (b == beats - 1) ? frame.fcs_error : 1'($urandom());
      if (b == release_eth_after_beat) begin
        eth_rst_n = 1'b1;
      end
      for (int i = 0; i < 8; i++) begin
        if (8 * b + i < bytes.size()) begin
          rx_tdata[8 * i +: 8] = bytes[8 * b + i];
          rx_tkeep[i] = 1'b1;
        end else begin
          rx_tdata[8 * i +: 8] = byte_t'($urandom());
          rx_tkeep[i] = 1'b0;
        end
      end
    end
    record.end_time = $realtime;
    sent.push_back(record);
  endtask

  // the fifo output must show the valid frames in order; a frame marked as
  // optional may be missing, and may be cut by a core reset
  task automatic check_reads(input string where, input realtime may_from, input realtime may_to, input realtime never_from, input realtime never_to);
    int r;
    int room_drops;
    r = 0;
    room_drops = 0;
    foreach (sent[s]) begin
      bit optional;
      bit never;
      if (sent[s].valid && room_dropped(sent[s])) begin
        room_drops++;
        if (!sent[s].room_allowed) begin
          fail($sformatf("%s message %0d dropped for room", where, s));
        end
        continue;
      end
      optional = (sent[s].end_time >= may_from) && (sent[s].start_time <= may_to);
      never = (sent[s].start_time >= never_from) && (sent[s].end_time <= never_to);
      if (!sent[s].valid || never) begin
        continue;
      end
      if (r < reads.size() && reads[r].entries[0] === sent[s].entries[0] && (reads[r].count < 2 || reads[r].entries[1] === sent[s].entries[1])) begin
        if (reads[r].cut && !optional) begin
          fail($sformatf("%s message %0d cut", where, s));
        end
        for (int e = 0; e < reads[r].count; e++) begin
          if (reads[r].entries[e] !== sent[s].entries[e]) begin
            fail($sformatf("%s message %0d entry %0d %h, expected %h", where, s, e, reads[r].entries[e], sent[s].entries[e]));
          end
        end
        if (!reads[r].cut && reads[r].count != sent[s].count) begin
          fail($sformatf("%s message %0d has %0d entries, expected %0d", where, s, reads[r].count, sent[s].count));
        end
        r++;
      end else if (!optional) begin
        fail($sformatf("%s message %0d missing", where, s));
      end
    end
    if (r != reads.size()) begin
      fail($sformatf("%s %0d unexpected messages at the fifo output", where, reads.size() - r));
    end
    $display("%s: %0d frames sent, %0d messages read, %0d dropped for room", where, sent.size(), reads.size(), room_drops);
    sent.delete();
    reads.delete();
    room_fault_times.delete();
  endtask

  task automatic drain();
    idle(60);
    repeat (20) @(posedge core_clk);
  endtask

  // directed cases
  task automatic directed_cases();
    frame_t frame;
    byte_t other_kinds [8] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h11, 8'h12, 8'h21, 8'h22};

    // register decode over the whole map
    frame = good_frame(1'b0, 64, 16'h0000);
    frame.words[0] = 32'h0000_0001;
    frame.words[1] = 32'h0000_0000;
    frame.words[2] = 32'h0001_ABCD;
    send_frame(frame, 1'b0);
    frame = good_frame(1'b1, 64, 16'h0040);
    send_frame(frame, 1'b0);
    frame = good_frame(1'b0, 16, 16'h0020);
    frame.words[0] = 32'hFFFF_F000;
    frame.words[1] = 32'h0000_0111;
    frame.words[2] = 32'h0000_0112;
    frame.words[3] = 32'h0000_0005;
    send_frame(frame, 1'b0);
    frame = good_frame(1'b1, 4, 16'h0030);
    send_frame(frame, 1'b0);

    // weights, including indices past 31 and a run past the top address
    for (int n = 0; n < 8; n++) begin
      frame = good_frame(n % 2 == 1, 64, 16'h1000 + 16'(256 * n) + 16'(64 * (n % 2)));
      send_frame(frame, 1'b0);
      idle(8);
    end
    frame = good_frame(1'b0, 64, 16'h1070);
    send_frame(frame, 1'b0);
    idle(8);
    frame = good_frame(1'b0, 64, 16'h17F0);
    send_frame(frame, 1'b0);
    idle(8);
    frame = good_frame(1'b1, 64, 16'hFFF0);
    send_frame(frame, 1'b0);
    frame = good_frame(1'b0, 8, 16'h2000);
    send_frame(frame, 1'b0);
    idle(3);

    // every remote memory access kind but Write_No_resp is dropped
    foreach (other_kinds[k]) begin
      frame = good_frame(k % 2 == 0, 8, 16'h0010);
      frame.request = other_kinds[k];
      send_frame(frame, 1'b0);
    end

    // header faults, with and without a tag
    for (int vlan = 0; vlan < 2; vlan++) begin
      frame = good_frame(vlan == 1, 8, 16'h0010);
      frame.ethertype = 16'h0800;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 8, 16'h0010);
      frame.ethertype = 16'hAEFF;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 8, 16'h0010);
      frame.revision = 8'h11;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 8, 16'h0010);
      frame.message_type = 8'h05;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 8, 16'h0010);
      frame.payload_size = 21;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 8, 16'h0012);
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 8, 16'h0010);
      frame.fcs_error = 1'b1;
      send_frame(frame, 1'b0);
      // oversized and malformed lengths
      frame = good_frame(vlan == 1, 68, 16'h0010);
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 0, 16'h0010);
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 6, 16'h0010);
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 256, 16'h0010);
      send_frame(frame, 1'b0);
      // truncated in the data, at its last byte, and in the header
      frame = good_frame(vlan == 1, 32, 16'h0010);
      frame.cut_at = (vlan == 1 ? 34 : 30) + 31;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 4, 16'h0010);
      frame.pad_to = 0;
      frame.cut_at = (vlan == 1 ? 34 : 30) + 3;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 16, 16'h0010);
      frame.cut_at = 25;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 16, 16'h0010);
      frame.cut_at = 9;
      send_frame(frame, 1'b0);
      // exactly long enough, with no padding
      frame = good_frame(vlan == 1, 4, 16'h0018);
      frame.pad_to = 0;
      send_frame(frame, 1'b0);
      frame = good_frame(vlan == 1, 12, 16'h0018);
      frame.pad_to = 0;
      send_frame(frame, 1'b0);
    end
    drain();
    check_reads("directed", 0, 0, 1, 0);
    check_registers("directed");
  endtask

  // Messages that do not fit while the core clock is stopped. A beat forms
  // one entry, so the largest message takes 9 of the 24, a tagged 4-byte one
  // takes 1 and an untagged one or a tagged 12-byte one 2.
  task automatic fill_case();
    frame_t frame;
    drain();
    core_clock_run = 1'b0;
    idle(10);
    for (int i = 0; i < 2; i++) begin
      frame = good_frame(i == 1, 64, 16'h0040);
      send_frame(frame, 1'b0);
    end
    frame = good_frame(1'b1, 4, 16'h0010);
    send_frame(frame, 1'b0);
    frame = good_frame(1'b0, 64, 16'h0040);
    send_frame(frame, 1'b1);
    frame = good_frame(1'b1, 12, 16'h0044);
    send_frame(frame, 1'b0);
    frame = good_frame(1'b0, 4, 16'h0018);
    frame.pad_to = 0;
    send_frame(frame, 1'b0);
    frame = good_frame(1'b1, 12, 16'h0044);
    send_frame(frame, 1'b1);
    frame = good_frame(1'b1, 4, 16'h0018);
    send_frame(frame, 1'b0);
    frame = good_frame(1'b0, 4, 16'h0014);
    send_frame(frame, 1'b1);
    idle(30);
    core_clock_run = 1'b1;
    drain();
    check_reads("fill", 0, 0, 1, 0);
    check_registers("fill");
  endtask

  // the largest messages back to back with no idle cycle are all taken
  task automatic burst_case();
    frame_t frame;
    drain();
    room_drop_allowed = 1'b0;
    gap_percent = 0;
    for (int i = 0; i < 40; i++) begin
      frame = good_frame((i / 3) % 2 == 1, 64, 16'h0040);
      frame.pad_to = 0;
      send_frame(frame, 1'b0);
    end
    drain();
    check_reads("burst", 0, 0, 1, 0);
    check_registers("burst");
  endtask

  task automatic random_frames(input int count);
    frame_t frame;
    for (int i = 0; i < count; i++) begin
      frame = good_frame(1'($urandom()), 4 * $urandom_range(1, 16), 16'h0010 + 16'(4 * $urandom_range(0, 3)));
      if ($urandom_range(3) == 0) begin
        frame.address[15:0] = 16'h1000 + 16'(256 * $urandom_range(0, 7)) + 16'(4 * $urandom_range(0, 31));
      end
      case ($urandom_range(9))
        0: frame.request = byte_t'($urandom_range(0, 255));
        1: frame.cut_at = $urandom_range(1, 100);
        2: frame.fcs_error = 1'b1;
        3: frame.payload_size = frame.payload_size + 4;
        default: ;
      endcase
      if ($urandom_range(1) == 0) begin
        frame.pad_to = 0;
      end
      send_frame(frame, 1'b0);
      if ($urandom_range(3) == 0) begin
        idle($urandom_range(1, 5));
      end
    end
  endtask

  // Resets in mid traffic. Messages are optional until the handshake is over
  // again, at most about 30 eth_clk cycles after the reset asserted even when
  // the reset is far shorter.
  task automatic reset_case(input bit eth_side, input realtime length);
    realtime asserted;
    realtime released;
    realtime settled;
    fork
      random_frames(40);
      begin
        repeat ($urandom_range(50, 150)) @(posedge eth_clk);
        #($urandom_range(3103) * 1ps);
        asserted = $realtime;
        if (eth_side) begin
          eth_rst_n = 1'b0;
        end else begin
          core_rst_n = 1'b0;
        end
        #(length);
        released = $realtime;
        if (eth_side) begin
          eth_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b1;
        end
      end
    join
    drain();
    settled = (released > asserted + 30 * ETH_PERIOD) ? released : asserted + 30 * ETH_PERIOD;
    check_reads(eth_side ? "eth reset" : "core reset", asserted - 40 * ETH_PERIOD, settled + 8 * ETH_PERIOD, asserted + 4 * ETH_PERIOD, released);
    check_registers(eth_side ? "eth reset" : "core reset");
  endtask

  // a reset at each eth cycle after the last beat of the largest message,
  // while its entries are committed and read; it is applied whole or not at all
  task automatic reset_offset_case(input bit eth_side);
    frame_t frame;
    realtime asserted;
    for (int offset = 0; offset < 24; offset++) begin
      drain();
      frame = good_frame(offset % 2 == 1, 64, 16'h0040);
      send_frame(frame, 1'b0);
      repeat (offset) @(posedge eth_clk);
      #($urandom_range(3103) * 1ps);
      asserted = $realtime;
      if (eth_side) begin
        eth_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
      end
      #(16 * ETH_PERIOD);
      eth_rst_n = 1'b1;
      core_rst_n = 1'b1;
      drain();
      check_reads(eth_side ? "eth reset offset" : "core reset offset", 0, asserted + ETH_PERIOD, asserted + 4 * ETH_PERIOD, asserted);
      check_registers(eth_side ? "eth reset offset" : "core reset offset");
    end
  endtask

  // frames that a reset release cuts in two are dropped whole; the first
  // carries a complete message image from its beat 4 on, where the parser
  // starts after the eth reset
  task automatic straddle_case();
    frame_t inner;
    frame_t outer;
    byte_t inner_bytes [$];
    byte_t data [64];
    drain();
    inner = good_frame(1'b0, 4, 16'h0014);
    inner.pad_to = 0;
    build_bytes(inner, inner_bytes);
    for (int i = 0; i < 64; i++) begin
      data[i] = (i >= 2 && i - 2 < inner_bytes.size()) ? inner_bytes[i - 2] : byte_t'($urandom());
    end
    outer = good_frame(1'b0, 64, 16'h0018);
    for (int w = 0; w < 16; w++) begin
      outer.words[w] = {data[4 * w], data[4 * w + 1], data[4 * w + 2], data[4 * w + 3]};
    end
    // the parser keeps track of a frame over the reset release only without
    // a gap at that point
    gap_percent = 0;
    eth_rst_n = 1'b0;
    #(16 * ETH_PERIOD);
    release_eth_after_beat = 4;
    send_frame(outer, 1'b1);
    release_eth_after_beat = -1;
    idle(4);

    drain();
    core_rst_n = 1'b0;
    #(16 * ETH_PERIOD);
    gap_percent = 30;
    release_core_before_beat = 6;
    outer = good_frame(1'b1, 64, 16'h0018);
    send_frame(outer, 1'b1);
    release_core_before_beat = -1;
    idle(4);
    drain();
    check_reads("straddle", 0, 0, 1, 0);
    check_registers("straddle");
  endtask

  // a frame in the first cycle that the eth side takes after each reset
  task automatic first_cycle_case();
    frame_t frame;
    drain();
    eth_rst_n = 1'b0;
    #(16 * ETH_PERIOD);
    eth_rst_n = 1'b1;
    frame = good_frame(1'b0, 8, 16'h0008);
    send_frame(frame, 1'b0);
    drain();
    core_rst_n = 1'b0;
    #(16 * ETH_PERIOD);
    core_rst_n = 1'b1;
    @(posedge write_ready);
    frame = good_frame(1'b1, 8, 16'h0014);
    send_frame(frame, 1'b0);
    drain();
    check_reads("first cycle", 0, 0, 1, 0);
    check_registers("first cycle");
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();
    #(20 * ETH_PERIOD);
    eth_rst_n = 1'b1;
    core_rst_n = 1'b1;
    idle(10);
    monitors_on = 1'b1;

    directed_cases();
    fill_case();
    burst_case();

    room_drop_allowed = 1'b0;
    gap_percent = 0;
    random_frames(150);
    drain();
    check_reads("back to back", 0, 0, 1, 0);
    check_registers("back to back");

    gap_percent = 30;
    random_frames(150);
    drain();
    check_reads("gaps", 0, 0, 1, 0);
    check_registers("gaps");

    for (int i = 0; i < 4; i++) begin
      gap_percent = 10 * i;
      reset_case(1'b0, 16 * ETH_PERIOD);
      reset_case(1'b1, 16 * ETH_PERIOD);
    end

    // resets far below the minimum length, and long one-sided ones
    for (int i = 0; i < 6; i++) begin
      gap_percent = 10 * (i % 3);
      reset_case(1'b0, 0.2 + 0.3 * i);
      reset_case(1'b1, 0.5 + ETH_PERIOD * i);
    end
    reset_case(1'b0, 300 * ETH_PERIOD);
    reset_case(1'b1, 300 * ETH_PERIOD);
    reset_offset_case(1'b1);
    reset_offset_case(1'b0);
    first_cycle_case();
    straddle_case();

    $display("weight writes seen: %0d, pointer steps of several bits: %0d", weight_writes, steps_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
