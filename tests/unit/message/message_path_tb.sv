`timescale 1ps / 1fs

module message_path_tb #(
  parameter int BEAMS = 4
);

  localparam int STREAMS = 4 * BEAMS;
  localparam realtime CORE_PERIOD = 678.168;
  localparam realtime ETH_PERIOD = 3103.03;
  localparam int RESET_ETH_CYCLES = 16;
  // the transmit limit's G, for every message size
  localparam int OVERHEAD_BOUND = 16;
  localparam int OVERHEAD_LIMIT = 4;
  // one more where a pointer synchronizer resolves a cycle late
  localparam int OVERHEAD_SPEC = 5;

  typedef bit [7:0] frame_t [$];

  // clocks with a random phase
  logic core_clk = 1'b0;
  logic eth_clk = 1'b0;
  int   seed = 1;
  realtime core_phase;
  realtime eth_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase = CORE_PERIOD * real'($urandom_range(0, 999)) / 1000.0;
    eth_phase = ETH_PERIOD * real'($urandom_range(0, 999)) / 1000.0;
    $display("seed %0d core phase %0.1f ps eth phase %0.1f ps", seed, core_phase, eth_phase);
    #(core_phase);
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = !core_clk;
    end
  end

  initial begin
    #1;
    #(eth_phase);
    forever begin
      #(ETH_PERIOD / 2.0) eth_clk = !eth_clk;
    end
  end

  // resets through the project's synchronizers
  logic core_rst_raw = 1'b1;
  logic eth_rst_raw = 1'b1;

  // assert both resets with an edge before the first clock edge, so that the
  // synchronizers clear at once even from a random start
  initial begin
    #1;
    core_rst_raw = 1'b0;
    eth_rst_raw = 1'b0;
  end
  logic core_rst_n;
  logic eth_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_raw),
    .scan_mode (1'b0),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_eth_reset (
    .clk       (eth_clk),
    .rst_n     (eth_rst_raw),
    .scan_mode (1'b0),
    .rst_n_sync(eth_rst_n)
  );

  // unit under test
  logic                  rb_valid = 1'b0;
  logic [1:0]            rb_carrier = '0;
  logic [BEAMS*224-1:0]  rb_data = '0;
  logic                  sym_start = 1'b0;
  logic                  sym_slot = 1'b0;
  logic                  sym_end = 1'b0;
  logic                  stream_abort = 1'b0;
  logic                  slot_sync = 1'b0;
  logic [7:0]            slot_frame_id = '0;
  logic [3:0]            slot_subframe_id = '0;
  logic [5:0]            slot_slot_id = '0;
  logic                  slot_tx_window = 1'b1;
  logic                  cfg_enable = 1'b1;
  logic                  cfg_vlan_enable = 1'b0;
  logic [15:0]           cfg_vlan_tci = 16'h6123;
  logic [47:0]           cfg_dst_mac = 48'h02_11_22_33_44_55;
  logic [47:0]           cfg_src_mac = 48'h02_aa_bb_cc_dd_ee;
  logic [4*9-1:0]        cfg_rb_count = {4{9'd20}};
  logic [4*BEAMS*16-1:0] cfg_eaxc_id;
  logic [511:0]          eth_tx_tdata;
  logic [63:0]           eth_tx_tkeep;
  logic                  eth_tx_tlast;
  logic                  eth_tx_tvalid;
  logic                  eth_tx_tready = 1'b1;

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      cfg_eaxc_id[16*s +: 16] = 16'h0a00 + 16'(s * 17);
    end
  end

  message_path #(.BEAMS(BEAMS)) u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .eth_clk         (eth_clk),
    .eth_rst_n       (eth_rst_n),
    .rb_valid        (rb_valid),
    .rb_carrier      (rb_carrier),
    .rb_data         (rb_data),
    .sym_start       (sym_start),
    .sym_slot        (sym_slot),
    .sym_end         (sym_end),
    .stream_abort    (stream_abort),
    .slot_sync       (slot_sync),
    .slot_frame_id   (slot_frame_id),
    .slot_subframe_id(slot_subframe_id),
    .slot_slot_id    (slot_slot_id),
    .slot_tx_window  (slot_tx_window),
    .cfg_enable      (cfg_enable),
    .cfg_vlan_enable (cfg_vlan_enable),
    .cfg_vlan_tci    (cfg_vlan_tci),
    .cfg_dst_mac     (cfg_dst_mac),
    .cfg_src_mac     (cfg_src_mac),
    .cfg_rb_count    (cfg_rb_count),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .eth_tx_tdata    (eth_tx_tdata),
    .eth_tx_tkeep    (eth_tx_tkeep),
    .eth_tx_tlast    (eth_tx_tlast),
    .eth_tx_tvalid   (eth_tx_tvalid),
    .eth_tx_tready   (eth_tx_tready)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("%0t: ERROR %s", $realtime, text);
    end
  endtask

  // reference model of message building, sampled like the unit's inputs
  int      epoch = 0;
  int      phase = 0;
  longint  core_cycle = 0;

  frame_t  expected [int];
  int      expected_phase [int];
  realtime expected_time [int];
  bit      stale [int];

  bit [17:0] id_latest;
  bit [17:0] id_now;
  int      symbol_now;

  int      plan_count [4];
  int      plan_size [4];
  int      plan_extra [4];
  int      index [4];
  bit      open [4];
  int      fill [4];
  // the planned message of the next block in range and its blocks still to
  // come, stepped at every block in range, taken or discarded
  int      message [4];
  int      left [4];
  bit      with_tag [4];
  int      start [4];
  bit [17:0] ids [4];
  int      symbol [4];
  int      sequence_next [4];
  int      message_sequence [4];
  frame_t  payload [STREAMS];
  realtime last_block_time [4];

  function automatic int key(input int e, input int s, input int q);
    return (e * 64 + s) * 256 + q;
  endfunction

  task automatic model_reset();
    id_latest = '0;
    id_now = '0;
    symbol_now = 0;
    for (int c = 0; c < 4; c++) begin
      plan_count[c] = 0;
      plan_size[c] = 1;
      plan_extra[c] = 0;
      index[c] = 0;
      message[c] = 0;
      left[c] = 1;
      open[c] = 1'b0;
      sequence_next[c] = 0;
    end
  endtask

  task automatic model_close(input int c);
    for (int b = 0; b < BEAMS; b++) begin
      frame_t f;
      int s;
      int eaxc;
      int size_field;
      f.delete();
      s = BEAMS * c + b;
      eaxc = int'(cfg_eaxc_id[16*s +: 16]);
      size_field = 14 + 28 * fill[c];
      for (int k = 5; k >= 0; k--) begin
        f.push_back(cfg_dst_mac[8*k +: 8]);
      end
      for (int k = 5; k >= 0; k--) begin
        f.push_back(cfg_src_mac[8*k +: 8]);
      end
      if (with_tag[c]) begin
        f.push_back(8'h81);
        f.push_back(8'h00);
        f.push_back(cfg_vlan_tci[15:8]);
        f.push_back(cfg_vlan_tci[7:0]);
      end
      f.push_back(8'hae);
      f.push_back(8'hfe);
      f.push_back(8'h10);
      f.push_back(8'h00);
      f.push_back(8'(size_field >> 8));
      f.push_back(8'(size_field));
      f.push_back(8'(eaxc >> 8));
      f.push_back(8'(eaxc));
      f.push_back(8'(message_sequence[c]));
      f.push_back(8'h80);
      f.push_back(8'h10);
      f.push_back(ids[c][17:10]);
      f.push_back({ids[c][9:6], ids[c][5:2]});
      f.push_back({ids[c][1:0], 6'(symbol[c])});
      f.push_back(8'h00);
      f.push_back(8'(start[c] >> 8));
      f.push_back(8'(start[c]));
      f.push_back(8'(fill[c]));
      f.push_back(8'h91);
      f.push_back(8'h00);
      for (int i = 0; i < payload[s].size(); i++) begin
        f.push_back(payload[s][i]);
      end
      // a sequence number used again after it wrapped starts a new message
      stale.delete(key(epoch, s, message_sequence[c]));
      expected[key(epoch, s, message_sequence[c])] = f;
      expected_phase[key(epoch, s, message_sequence[c])] = phase;
      expected_time[key(epoch, s, message_sequence[c])] = $realtime;
    end
    open[c] = 1'b0;
  endtask

  // inputs change 1 ps after the clock edge and the monitors of the unit's
  // own signals look at them mid-cycle, so that no sample races an update
  bit in_reset = 1'b0;
  logic core_rst_mid = 1'b0;
  logic eth_rst_mid = 1'b0;

  always @(negedge core_clk) begin
    core_rst_mid <= core_rst_n;
  end

  always @(negedge eth_clk) begin
    eth_rst_mid <= eth_rst_n;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    in_reset <= !core_rst_mid;
    if (!core_rst_mid) begin
      if (!in_reset) begin
        epoch++;
      end
      model_reset();
    end else begin
      if (rb_valid) begin
        int c;
        c = int'(rb_carrier);
        if (index[c] < plan_count[c] && !cfg_enable && !stream_abort && open[c]) begin
          last_block_time[c] = -1.0;
          model_close(c);
        end
        if (index[c] < plan_count[c] && cfg_enable && !stream_abort) begin
          if (!open[c]) begin
            open[c] = 1'b1;
            fill[c] = 0;
            with_tag[c] = cfg_vlan_enable;
            start[c] = index[c];
            ids[c] = id_now;
            symbol[c] = symbol_now;
            message_sequence[c] = sequence_next[c] % 256;
            sequence_next[c]++;
            for (int b = 0; b < BEAMS; b++) begin
              payload[BEAMS * c + b].delete();
            end
          end
          for (int b = 0; b < BEAMS; b++) begin
            frame_t block;
            block = payload[BEAMS * c + b];
            for (int k = 0; k < 28; k++) begin
              block.push_back(rb_data[224*b + 8*k +: 8]);
            end
            payload[BEAMS * c + b] = block;
          end
          fill[c]++;
          if (left[c] == 1) begin
            last_block_time[c] = $realtime;
            model_close(c);
          end
        end
        if (index[c] < plan_count[c]) begin
          index[c]++;
          if (left[c] == 1) begin
            message[c]++;
            left[c] = plan_size[c] + ((message[c] < plan_extra[c]) ? 1 : 0);
          end else begin
            left[c]--;
          end
        end
      end
      if (stream_abort) begin
        for (int c = 0; c < 4; c++) begin
          open[c] = 1'b0;
        end
      end
      if (sym_end || sym_start) begin
        for (int c = 0; c < 4; c++) begin
          if (open[c]) begin
            last_block_time[c] = -1.0;
            model_close(c);
          end
        end
      end
      if (sym_start) begin
        for (int c = 0; c < 4; c++) begin
          int r;
          int m;
          r = int'(cfg_rb_count[9*c +: 9]);
          m = (r + 16) / 17;
          plan_count[c] = r;
          plan_size[c] = r / m;
          plan_extra[c] = r % m;
          index[c] = 0;
          message[c] = 0;
          left[c] = plan_size[c] + ((plan_extra[c] > 0) ? 1 : 0);
        end
        if (sym_slot) begin
          symbol_now = 0;
          id_now = id_latest;
        end else begin
          symbol_now++;
        end
      end
      if (slot_sync) begin
        id_latest = {slot_frame_id, slot_subframe_id, slot_slot_id};
      end
    end
  end

  // write latency: final block to the close header write
  int latency_worst = 0;
  int latency_single = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && u_dut.close_write != '0) begin
      int c;
      int cycles;
      c = int'(u_dut.close_carrier);
      if (last_block_time[c] >= 0.0) begin
        // registered at the next edge, written by the macro one edge later
        cycles = int'(($realtime + 1.5 * CORE_PERIOD - last_block_time[c]) / CORE_PERIOD) + 1;
        last_block_time[c] = -1.0;
        if (cycles > latency_worst) begin
          latency_worst = cycles;
        end
        if (cycles > 3) begin
          $display("%0t: carrier %0d header %0d cycles after its final block", $realtime, c, cycles);
        end
        if (cycles > 5) begin
          fail($sformatf("carrier %0d header written %0d cycles after its final block", c, cycles));
        end
      end
    end
  end

  // release to tvalid with an idle transmitter
  realtime release_time = -1.0;
  real     eth_latency_min = 1.0e9;
  real     eth_latency_max = 0.0;
  int      eth_latency_count = 0;

  always @(negedge core_clk) begin
    if (core_rst_n && u_dut.u_release.release_now && u_dut.u_release.outstanding == 2'd0 && !eth_tx_tvalid && u_dut.u_eth_tx.idle) begin
      release_time = $realtime + 0.5 * CORE_PERIOD;
    end
  end

  // last beats taken, for the return to free
  typedef struct {
    realtime taken;
    int      stream;
  } returned_t;

  returned_t returned [$];

  // transmit stream monitor
  frame_t  received;
  int      beats = 0;
  int      frames = 0;
  int      old_frames = 0;
  int      last_sequence [STREAMS];
  int      last_epoch [STREAMS];
  int      beats_accepted = 0;

  function automatic int stream_of(input int eaxc);
    for (int s = 0; s < STREAMS; s++) begin
      if (int'(cfg_eaxc_id[16*s +: 16]) == eaxc) begin
        return s;
      end
    end
    return -1;
  endfunction

  task automatic check_frame();
    int h;
    int s;
    int q;
    int k;
    int e;
    h = (received[12] == 8'h81) ? 4 : 0;
    s = stream_of({received[18+h], received[19+h]});
    q = int'(received[20+h]);
    frames++;
    if (received.size() > 512) begin
      fail($sformatf("frame of %0d bytes", received.size()));
    end
    if (s < 0) begin
      fail("frame with an unknown eAxC ID");
      return;
    end
    e = epoch;
    k = key(e, s, q);
    if (!expected.exists(k)) begin
      e = epoch - 1;
      k = key(e, s, q);
      if (!expected.exists(k)) begin
        fail($sformatf("unexpected frame, stream %0d sequence %0d", s, q));
        return;
      end
      old_frames++;
    end
    if (expected[k] != received) begin
      fail($sformatf("frame of stream %0d sequence %0d differs from the model (%0d bytes, %0d expected)", s, q, received.size(), expected[k].size()));
      for (int i = 0; i < received.size() && i < expected[k].size(); i++) begin
        if (received[i] != expected[k][i]) begin
          $display("  byte %0d: %02x, expected %02x", i, received[i], expected[k][i]);
          break;
        end
      end
    end
    if (last_epoch[s] == e && 8'(q - last_sequence[s]) inside {[8'd0 : 8'd0], [8'd128 : 8'd255]}) begin
      fail($sformatf("stream %0d sequence %0d after %0d", s, q, last_sequence[s]));
    end
    if (stale.exists(k)) begin
      fail($sformatf("stream %0d sequence %0d finished before the eth reset and was sent after it", s, q));
    end
    last_epoch[s] = e;
    last_sequence[s] = q;
    expected.delete(k);
    expected_phase.delete(k);
    expected_time.delete(k);
  endtask

  initial begin
    for (int s = 0; s < STREAMS; s++) begin
      last_epoch[s] = -1;
      last_sequence[s] = -1;
    end
  end

  logic tvalid_seen = 1'b0;

  always @(negedge eth_clk) begin
    if (!eth_rst_n) begin
      received.delete();
      beats = 0;
      tvalid_seen <= 1'b0;
    end else begin
      tvalid_seen <= eth_tx_tvalid;
      if (eth_tx_tvalid && !tvalid_seen && beats == 0 && release_time >= 0.0) begin
        real latency;
        latency = ($realtime - 0.5 * ETH_PERIOD - release_time) / CORE_PERIOD;
        eth_latency_count++;
        if (latency < eth_latency_min) begin
          eth_latency_min = latency;
        end
        if (latency > eth_latency_max) begin
          eth_latency_max = latency;
        end
        release_time = -1.0;
      end
      if (eth_tx_tvalid && eth_tx_tready) begin
        beats_accepted++;
        beats++;
        if (!eth_tx_tlast && eth_tx_tkeep != '1) begin
          fail("tkeep not all ones before the last beat");
        end
        for (int i = 0; i < 64; i++) begin
          if (eth_tx_tkeep[i]) begin
            received.push_back(eth_tx_tdata[8*i +: 8]);
            if (i > 0 && !eth_tx_tkeep[i-1]) begin
              fail("tkeep has a gap");
            end
          end
        end
        if (eth_tx_tlast) begin
          // the core side counts no return of a frame that the transmitter
          // finishes after a core reset
          if (u_dut.u_eth_tx.link_up) begin
            returned.push_back('{$realtime + 0.5 * ETH_PERIOD,
              stream_of({received[(received[12] == 8'h81) ? 22 : 18], received[(received[12] == 8'h81) ? 23 : 19]})});
          end
          check_frame();
          received.delete();
          beats = 0;
        end
      end
    end
  end

  // stream rules
  axi_hold : assert property (@(posedge eth_clk) disable iff (!eth_rst_n)
    eth_tx_tvalid && !eth_tx_tready |=> eth_tx_tvalid && $stable(eth_tx_tdata) && $stable(eth_tx_tkeep) && $stable(eth_tx_tlast))
    else fail("beat changed while waiting for tready");

  axi_frame : assert property (@(posedge eth_clk) disable iff (!eth_rst_n)
    eth_tx_tvalid && eth_tx_tready && !eth_tx_tlast |=> eth_tx_tvalid)
    else fail("tvalid dropped inside a frame");

  axi_known : assert property (@(posedge eth_clk) disable iff (!eth_rst_n)
    !$isunknown(eth_tx_tvalid) && (!eth_tx_tvalid || !$isunknown({eth_tx_tlast, eth_tx_tkeep})))
    else fail("unknown transmit control");

  // crossing pointers, checked at every edge of their own clock, reset included
  logic [2:0] release_last;
  logic [2:0] return_last;
  bit         release_known = 1'b0;
  bit         return_known = 1'b0;
  int         release_moves = 0;
  int         return_moves = 0;

  always @(posedge core_clk) begin
    #1;
    if (release_known && !$isunknown(u_dut.release_pointer)) begin
      if ($countones(u_dut.release_pointer ^ release_last) > 1) begin
        fail($sformatf("release pointer moved from %b to %b in one core cycle", release_last, u_dut.release_pointer));
      end
      // the eth side reads it while its acknowledge is up
      if (u_dut.release_pointer != release_last && u_dut.eth_ack && u_dut.u_release.state != 2'd2) begin
        fail($sformatf("release pointer moved from %b to %b while the eth side still read it", release_last, u_dut.release_pointer));
      end
      if (u_dut.release_pointer != release_last) begin
        release_moves++;
      end
    end
    release_last = u_dut.release_pointer;
    release_known = core_rst_n || eth_rst_n;
  end

  always @(posedge eth_clk) begin
    #1;
    if (return_known && !$isunknown(u_dut.return_pointer)) begin
      if ($countones(u_dut.return_pointer ^ return_last) > 1) begin
        fail($sformatf("return pointer moved from %b to %b in one eth cycle", return_last, u_dut.return_pointer));
      end
      // the core side reads it while its link is active
      if (u_dut.return_pointer != return_last && u_dut.u_release.state == 2'd2 && !u_dut.eth_ack) begin
        fail($sformatf("return pointer moved from %b to %b while the core side still read it", return_last, u_dut.return_pointer));
      end
      if (u_dut.return_pointer != return_last) begin
        return_moves++;
      end
    end
    return_last = u_dut.return_pointer;
    return_known = core_rst_n || eth_rst_n;
  end

  // Release descriptors at the release queue's ports. A release must publish
  // an entry that already held the next finished message's descriptor in the
  // cycle before the pointer step, and only the entry that the next release
  // publishes may change. The queue discards its finished messages when the
  // link request falls, except those of the last two cycles.
  localparam int DESCRIPTOR_BITS = 9;

  typedef struct {
    bit [DESCRIPTOR_BITS-1:0] descriptor;
    longint   cycle;
  } finished_t;

  finished_t finished [$];
  int        entries;
  int        pointer_codes;
  bit [8*DESCRIPTOR_BITS-1:0] descriptor_last;
  bit [7:0]  pointer_last;
  bit        request_last = 1'b0;
  bit        ports_known = 1'b0;
  longint    port_cycle = 0;
  int        releases_checked = 0;

  initial begin
    entries = $bits(u_dut.descriptor) / DESCRIPTOR_BITS;
    pointer_codes = 1 << $bits(u_dut.release_pointer);
  end

  function automatic int gray_count(input bit [7:0] gray);
    int count;
    bit level;
    count = 0;
    level = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      level = level ^ gray[i];
      count = 2 * count + int'(level);
    end
    return count;
  endfunction

  always @(negedge core_clk) begin
    bit [8*DESCRIPTOR_BITS-1:0] descriptor_now;
    bit [7:0]  pointer_now;
    int        from;
    descriptor_now = u_dut.descriptor;
    pointer_now = 8'(u_dut.release_pointer);
    port_cycle++;
    if (ports_known) begin
      from = gray_count(pointer_last);
      for (int k = 0; k < entries; k++) begin
        if (k != from % entries && descriptor_now[DESCRIPTOR_BITS*k +: DESCRIPTOR_BITS] != descriptor_last[DESCRIPTOR_BITS*k +: DESCRIPTOR_BITS]) begin
          fail($sformatf("descriptor entry %0d changed while the pointer was at %0d", k, from));
        end
      end
      if (pointer_now != pointer_last && request_last && gray_count(pointer_now) == (from + 1) % pointer_codes) begin
        releases_checked++;
        if (finished.size() == 0) begin
          fail($sformatf("release at pointer %0d with no finished message", from));
        end else begin
          if (descriptor_last[DESCRIPTOR_BITS*(from % entries) +: DESCRIPTOR_BITS] != finished[0].descriptor) begin
            fail($sformatf("release at pointer %0d published entry %0d holding %03x before the step, the next finished message is %03x",
              from, from % entries, descriptor_last[DESCRIPTOR_BITS*(from % entries) +: DESCRIPTOR_BITS], finished[0].descriptor));
          end
          void'(finished.pop_front());
        end
      end
      if (request_last && !u_dut.link_request && core_rst_n) begin
        while (finished.size() > 0 && finished[0].cycle <= port_cycle - 3) begin
          void'(finished.pop_front());
        end
      end
    end
    if (!core_rst_n) begin
      finished.delete();
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        if (u_dut.u_release.finish_write[b]) begin
          finished.push_back('{{2'(b), u_dut.u_release.finish_row[7*b +: 7]}, port_cycle});
        end
      end
    end
    descriptor_last = descriptor_now;
    pointer_last = pointer_now;
    request_last = u_dut.link_request;
    ports_known = core_rst_n || ports_known;
  end

  // transmit overhead: open cycles from the window opening to the last beat
  // of a set of 16 messages, less their beats
  bit window_sampled = 1'b0;
  bit overhead_armed = 1'b0;
  bit overhead_counting = 1'b0;
  int overhead_cycles = 0;
  int overhead_beats = 0;
  int overhead_set = 128;
  int overhead = -1;

  always @(posedge core_clk) begin
    window_sampled <= slot_tx_window;
  end

  bit ready_mid = 1'b0;
  bit beat_mid = 1'b0;

  always @(negedge eth_clk) begin
    ready_mid = eth_tx_tready;
    beat_mid = eth_tx_tvalid && eth_tx_tready;
  end

  always @(posedge eth_clk) begin
    if (overhead_armed && ready_mid && window_sampled) begin
      overhead_counting = 1'b1;
    end
    if (overhead_counting) begin
      overhead_cycles++;
      if (beat_mid) begin
        overhead_beats++;
      end
      if (overhead_beats == overhead_set) begin
        overhead = overhead_cycles - overhead_set;
        overhead_counting = 1'b0;
        overhead_armed = 1'b0;
      end
    end
  end

  // Transmit limit: open cycles in every interval of T. The worst interval
  // starts just after an open cycle, so each one is counted when the first
  // open cycle at least T later arrives, and once more at the end.
  bit      limit_armed = 1'b0;
  int      limit_asked = 0;
  int      open_least = 0;
  realtime limit_span = 0.0;
  realtime open_times [$];

  function automatic void count_open(input realtime now);
    while (open_times.size() > 0 && now - open_times[0] >= limit_span) begin
      if (open_times.size() - 1 < open_least) begin
        open_least = open_times.size() - 1;
      end
      void'(open_times.pop_front());
    end
  endfunction

  always @(posedge eth_clk) begin
    if (limit_armed && ready_mid && window_sampled) begin
      count_open($realtime);
      open_times.push_back($realtime);
    end
  end

  // q and n of the limit for RB_COUNT r
  function automatic int limit_blocks(input int r);
    return r / ((r + 16) / 17);
  endfunction

  function automatic int limit_beats(input int r, input bit tag);
    int longest;
    longest = limit_blocks(r) + ((r % ((r + 16) / 17) != 0) ? 1 : 0);
    return ((tag ? 36 : 32) + 28 * longest + 63) / 64;
  endfunction

  task automatic limit_start(input int r, input bit tag);
    limit_span = real'(144 * limit_blocks(r)) * CORE_PERIOD;
    limit_asked = 16 * limit_beats(r, tag) + OVERHEAD_BOUND;
    open_least = 1000000;
    open_times.delete();
    // an interval may also start where counting starts
    open_times.push_back($realtime);
    limit_armed = 1'b1;
  endtask

  task automatic limit_check(input string name);
    limit_armed = 1'b0;
    count_open($realtime);
    $display("%0t: %s: at least %0d open eth_clk cycles in every %0d core cycles, %0d asked", $realtime, name,
      open_least, int'(limit_span / CORE_PERIOD), limit_asked);
    if (open_least < limit_asked) begin
      fail($sformatf("%s: stimulus beyond the transmit limit, %0d open cycles in an interval of T", name, open_least));
    end
  endtask

  // random tready, or high for ready_high of every ready_period cycles
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  int ready_period = 0;
  int ready_high = 0;
  int ready_phase = 0;

  always @(posedge eth_clk) begin
    #1;
    ready_phase = (ready_period > 0) ? (ready_phase + 1) % ready_period : 0;
    if (ready_hold_low) begin
      eth_tx_tready = 1'b0;
    end else if (ready_period > 0) begin
      eth_tx_tready = ready_phase < ready_high;
    end else begin
      eth_tx_tready = $urandom_range(1, 100) <= ready_percent;
    end
  end

  // window high for window_high of every window_period core cycles
  int window_period = 0;
  int window_high = 0;
  int window_phase = 0;

  always @(posedge core_clk) begin
    #1;
    if (window_period > 0) begin
      slot_tx_window = window_phase < window_high;
      window_phase = (window_phase + 1) % window_period;
    end
  end

  // stimulus
  int group_period = 144;
  bit [7:0] frame_counter = 8'd0;
  bit [5:0] slot_counter = 6'd0;

  task automatic core_step();
    @(posedge core_clk);
    #1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic send_slot_sync();
    core_step();
    slot_sync = 1'b1;
    slot_frame_id = frame_counter;
    slot_subframe_id = 4'(slot_counter >> 1);
    slot_slot_id = slot_counter;
    core_step();
    slot_sync = 1'b0;
    slot_counter = slot_counter + 6'd1;
    if (slot_counter == 6'd20) begin
      slot_counter = 6'd0;
      frame_counter = frame_counter + 8'd1;
    end
  endtask

  // one symbol: blocks[c] resource blocks of carrier c, four carriers three
  // cycles apart in each group; at full rate the next symbol's six set-up
  // cycles come out of the last group
  task automatic send_symbol(input bit first_of_slot, input int blocks [4], input int end_gap, input bit full_rate = 1'b0,
                            input bit sync_next = 1'b0);
    int most;
    int final_carrier;
    most = 0;
    final_carrier = 0;
    for (int c = 0; c < 4; c++) begin
      if (blocks[c] >= most) begin
        most = blocks[c];
        final_carrier = c;
      end
    end
    core_step();
    sym_start = 1'b1;
    sym_slot = first_of_slot;
    core_step();
    sym_start = 1'b0;
    sym_slot = 1'b0;
    core_wait(4);
    for (int k = 0; k < most; k++) begin
      for (int c = 0; c < 4; c++) begin
        core_step();
        rb_valid = 1'b0;
        sym_end = 1'b0;
        if (k < blocks[c]) begin
          rb_valid = 1'b1;
          rb_carrier = 2'(c);
          for (int w = 0; w < BEAMS * 7; w++) begin
            rb_data[32*w +: 32] = $urandom();
          end
          if (k == most - 1 && c == final_carrier && end_gap == 0) begin
            sym_end = 1'b1;
          end
        end
        core_step();
        rb_valid = 1'b0;
        sym_end = 1'b0;
        core_step();
      end
      // the next slot's slot_sync comes out of the last group too
      if (k == most - 1 && sync_next) begin
        core_wait(group_period - 14 - (full_rate ? 6 : 0));
        send_slot_sync();
      end else begin
        core_wait(group_period - 12 - ((full_rate && k == most - 1) ? 6 : 0));
      end
    end
    if (end_gap > 0) begin
      core_wait(end_gap);
      core_step();
      sym_end = 1'b1;
      core_step();
      sym_end = 1'b0;
    end
  endtask

  task automatic send_slot(input int symbols, input int blocks [4]);
    send_slot_sync();
    for (int y = 0; y < symbols; y++) begin
      send_symbol(y == 0, blocks, (y % 2) * 5);
    end
  endtask

  task automatic drain(input int microseconds);
    realtime limit;
    limit = $realtime + 1.0e6 * real'(microseconds);
    while ($realtime < limit && (u_dut.u_release.write_count != u_dut.u_release.read_count || u_dut.u_release.outstanding != 2'd0 || eth_tx_tvalid)) begin
      core_wait(64);
    end
    core_wait(200);
  endtask

  // messages of a phase that never arrived
  function automatic int missing(input int p);
    int n;
    n = 0;
    foreach (expected_phase[k]) begin
      if (expected_phase[k] == p) begin
        n++;
      end
    end
    return n;
  endfunction

  // streams with a message of a phase that never arrived
  function automatic string missing_streams(input int p);
    bit    seen [STREAMS];
    string text;
    text = "";
    foreach (expected_phase[k]) begin
      if (expected_phase[k] == p) begin
        seen[(k / 256) % 64] = 1'b1;
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (seen[s]) begin
        text = {text, $sformatf(" %0d", s)};
      end
    end
    return text;
  endfunction

  // stream, startPrbu and numPrbu of each message of a phase that never arrived
  function automatic string missing_messages(input int p);
    string text;
    int    h;
    text = "";
    foreach (expected_phase[k]) begin
      if (expected_phase[k] == p) begin
        h = (expected[k][12] == 8'h81) ? 4 : 0;
        text = {text, $sformatf(" %0d:%0d+%0d", (k / 256) % 64, {expected[k][27 + h], expected[k][28 + h]}, expected[k][29 + h])};
      end
    end
    return text;
  endfunction

  // forgets the messages of a phase, lost or not
  function automatic void forget(input int p);
    int keys [$];
    foreach (expected_phase[k]) begin
      if (expected_phase[k] == p) begin
        keys.push_back(k);
      end
    end
    foreach (keys[i]) begin
      expected.delete(keys[i]);
      expected_phase.delete(keys[i]);
      expected_time.delete(keys[i]);
    end
  endfunction

  task automatic expect_all(input int p, input string name);
    int n;
    n = missing(p);
    if (n != 0) begin
      fail($sformatf("%s: %0d messages were not sent, streams%s", name, n, missing_streams(p)));
    end else begin
      $display("%0t: %s passed", $realtime, name);
    end
  endtask

  // messages of one phase all arrive, and those of another are all lost
  task automatic expect_dropped(input int kept, input int lost, input int each, input string name);
    if (missing(kept) != 0) begin
      fail($sformatf("%s: %0d messages were not sent, streams%s", name, missing(kept), missing_streams(kept)));
    end else if (missing(lost) != each * STREAMS) begin
      fail($sformatf("%s: %0d messages lost, %0d expected", name, missing(lost), each * STREAMS));
    end else begin
      $display("%0t: %s passed, %0d messages lost", $realtime, name, missing(lost));
    end
  endtask

  // Once everything has been sent, every row is free or a spare, no message
  // is held, and the finished queue and the walker are empty.
  task automatic expect_pool_clear(input string name);
    int banks;
    int rows;
    int spares;
    int held;
    banks = (BEAMS + 1) / 2;
    rows = 0;
    spares = 0;
    held = 0;
    for (int k = 0; k < banks; k++) begin
      rows += $countones(u_dut.u_pool.free_map[k]);
    end
    for (int s = 0; s < STREAMS; s++) begin
      spares += int'(u_dut.spare_valid[s]);
      held += int'(u_dut.u_segmenter.held[s]) + int'(u_dut.u_pool.pending[s]);
    end
    if (rows + spares != 128 * banks || held != 0 || u_dut.u_pool.walk_active
        || u_dut.u_release.write_count != u_dut.u_release.free_count) begin
      fail($sformatf("%s: %0d rows free and %0d spares of %0d, %0d messages held, walker %0d, %0d entries queued", name,
        rows, spares, 128 * banks, held, u_dut.u_pool.walk_active, u_dut.u_release.write_count - u_dut.u_release.free_count));
    end
  endtask

  // most rows taken from a bank's free map, spares included, and the most
  // core cycles that a stream went without a spare
  int rows_peak = 0;
  int spare_wait_peak = 0;
  int spare_wait [STREAMS];

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int k = 0; k < (BEAMS + 1) / 2; k++) begin
        if (128 - $countones(u_dut.u_pool.free_map[k]) > rows_peak) begin
          rows_peak = 128 - $countones(u_dut.u_pool.free_map[k]);
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        spare_wait[s] = u_dut.spare_valid[s] ? 0 : spare_wait[s] + 1;
        spare_wait_peak = (spare_wait[s] > spare_wait_peak) ? spare_wait[s] : spare_wait_peak;
      end
    end
  end

  // messages refused at their open or dropped at a new row, by cause
  int refused_spare = 0;
  int refused_held = 0;
  int refused_window = 0;
  int dropped_row = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (u_dut.u_segmenter.opening) begin
        for (int b = 0; b < BEAMS; b++) begin
          int s;
          s = BEAMS * int'(u_dut.u_segmenter.carrier) + b;
          if (!u_dut.u_segmenter.member[b]) begin
            if (!u_dut.spare_valid[s]) begin
              refused_spare++;
            end else if (u_dut.u_segmenter.held[s] >= 4'd8) begin
              refused_held++;
            end else begin
              refused_window++;
            end
          end
        end
      end
      dropped_row += $countones(u_dut.u_segmenter.dropped);
    end
  end

  function automatic string drop_counts();
    return $sformatf("%0d refused without a spare, %0d with eight held, %0d with the window closed, %0d dropped at a new row",
      refused_spare, refused_held, refused_window, dropped_row);
  endfunction

  function automatic string pool_figures();
    return $sformatf("at most %0d of a bank's 128 rows taken and %0d core cycles without a spare", rows_peak, spare_wait_peak);
  endfunction

  task automatic clear_drop_counts();
    rows_peak = 0;
    spare_wait_peak = 0;
    refused_spare = 0;
    refused_held = 0;
    refused_window = 0;
    dropped_row = 0;
  endtask

  // Return to free: from the eth_clk edge that takes a frame's last beat to
  // the core_clk edge at which the walker frees the message's last row.
  // Returns reach the core side in the order of the last beats, and each
  // frees its own stream's rows.
  typedef struct {
    realtime taken;
    int      stream;
    int      position;
  } counted_t;

  counted_t counted [$];
  int       free_latency_best = 1000000;
  int       free_latency_worst = 0;
  int       free_latency_count = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n || u_dut.u_release.lost) begin
      returned.delete();
      counted.delete();
    end else begin
      if (u_dut.u_release.returning) begin
        if (returned.size() == 0) begin
          fail("return counted with no frame sent");
        end else begin
          counted.push_back('{returned[0].taken, returned[0].stream, int'(u_dut.u_release.freeable_count)});
          void'(returned.pop_front());
        end
      end
      if (u_dut.free_take && counted.size() > 0 && counted[0].position == int'(u_dut.u_release.free_count)) begin
        int cycles;
        int s;
        s = BEAMS * int'(u_dut.free_carrier) + int'(u_dut.free_beam);
        if (counted[0].stream != s) begin
          fail($sformatf("the frame of stream %0d returned and stream %0d freed its rows", counted[0].stream, s));
        end
        // the walker frees a row a cycle from the next edge
        cycles = int'($ceil(($realtime + (0.5 + real'(u_dut.free_rows)) * CORE_PERIOD - counted[0].taken) / CORE_PERIOD));
        void'(counted.pop_front());
        free_latency_count++;
        free_latency_best = (cycles < free_latency_best) ? cycles : free_latency_best;
        free_latency_worst = (cycles > free_latency_worst) ? cycles : free_latency_worst;
      end
    end
  end

  task automatic set_counts(input int r0, input int r1, input int r2, input int r3);
    cfg_rb_count = {9'(r3), 9'(r2), 9'(r1), 9'(r0)};
    core_wait(40);
  endtask

  task automatic wait_mid_frame();
    while (!(eth_tx_tvalid && beats == 3)) begin
      @(negedge eth_clk);
    end
  endtask

  int window_low;

  // the window closes as each group of messages finishes
  task automatic window_pattern(input int groups);
    for (int g = 0; g < groups; g++) begin
      @(negedge core_clk);
      while (!(u_dut.close_write != '0 && u_dut.close_carrier == 2'd0)) begin
        @(negedge core_clk);
      end
      core_step();
      slot_tx_window = 1'b0;
      core_wait(window_low);
      slot_tx_window = 1'b1;
    end
  endtask

  int blocks [4];
  int gap_phases = 0;
  int gap_lost = 0;
  realtime reset_delay;

  task automatic hold_reset(input bit core_domain, input real eth_cycles);
    if (core_domain) begin
      core_rst_raw = 1'b0;
    end else begin
      eth_rst_raw = 1'b0;
      // messages finished well before the reset must never be sent
      foreach (expected_time[k]) begin
        if (expected_time[k] < $realtime - 20.0 * CORE_PERIOD) begin
          stale[k] = 1'b1;
        end
      end
      $display("%0t: eth reset with %0d finished messages unsent", $realtime, stale.size());
    end
    #(ETH_PERIOD * eth_cycles);
    if (core_domain) begin
      core_rst_raw = 1'b1;
    end else begin
      eth_rst_raw = 1'b1;
    end
  endtask

  task automatic pulse_reset(input bit core_domain);
    realtime offset;
    offset = ETH_PERIOD * real'($urandom_range(0, 999)) / 1000.0;
    #(offset);
    hold_reset(core_domain, real'(RESET_ETH_CYCLES));
  endtask

  task automatic wait_link();
    while (u_dut.u_release.state != 2'd2) begin
      core_step();
    end
    core_wait(20);
  endtask

  // 16 messages of one size wait with the window low, then the window opens
  task automatic measure_overhead(input string name, input int size, output int measured);
    int queued;
    int beats;
    beats = (32 + 28 * size + 63) / 64;
    set_counts(size, size, size, size);
    blocks = '{size, size, size, size};
    core_step();
    slot_tx_window = 1'b0;
    queued = int'($bits(u_dut.u_release.write_count)'(u_dut.u_release.write_count - u_dut.u_release.read_count));
    send_slot(1, blocks);
    while (int'($bits(u_dut.u_release.write_count)'(u_dut.u_release.write_count - u_dut.u_release.read_count)) < queued + STREAMS) begin
      core_step();
    end
    core_wait(100);
    #(CORE_PERIOD * real'($urandom_range(0, 999)) / 1000.0);
    core_step();
    slot_tx_window = 1'b1;
    overhead = -1;
    overhead_cycles = 0;
    overhead_beats = 0;
    overhead_set = STREAMS * beats;
    overhead_armed = 1'b1;
    drain(40);
    measured = overhead;
    if (overhead < 0) begin
      fail($sformatf("%s: the 16 messages were not sent", name));
    end else begin
      $display("%0t: %s: transmit overhead G = %0d eth_clk cycles for 16 messages of %0d beats", $realtime, name, overhead, beats);
      if (overhead > OVERHEAD_BOUND) begin
        fail($sformatf("%s: transmit overhead %0d cycles for %0d beats, more than the bound of %0d", name, overhead, beats, OVERHEAD_BOUND));
      end else if (overhead > OVERHEAD_LIMIT) begin
        fail($sformatf("%s: transmit overhead %0d cycles for %0d beats, more than %0d", name, overhead, beats, OVERHEAD_LIMIT));
      end
    end
  endtask

  // symbols of one size back to back at the lane rate, with the window open
  // and tready at the transmit limit
  task automatic full_rate_symbols(input int size, input int symbols, input int high, input int period);
    set_counts(size, size, size, size);
    blocks = '{size, size, size, size};
    ready_high = high;
    ready_period = period;
    send_slot_sync();
    for (int y = 0; y < symbols; y++) begin
      send_symbol(y == 0, blocks, 0, 1'b1);
    end
    drain(40);
    ready_period = 0;
    $display("%0t: %0d blocks a symbol, tready %0d of %0d: %0d messages dropped", $realtime, size, high, period, missing(phase));
    expect_all(phase, $sformatf("%0d blocks a symbol at full rate with tready %0d of %0d", size, high, period));
  endtask

  // rule cases: crossings through resets of either side
  task automatic reset_cases();
    // core reset with every bit of the release pointer set, which takes the
    // longest to clear
    phase = 9;
    ready_percent = 70;
    fork
      send_slot(1, blocks);
      begin
        while (!(u_dut.release_pointer == '1 && eth_tx_tvalid)) begin
          @(negedge core_clk);
        end
        ready_hold_low = 1'b1;
        old_frames = 0;
        hold_reset(1'b1, real'(RESET_ETH_CYCLES));
        wait (core_rst_n);
        core_step();
        slot_sync = 1'b1;
        core_step();
        slot_sync = 1'b0;
        #(ETH_PERIOD * 30.0);
        ready_hold_low = 1'b0;
      end
    join_any
    wait fork;
    drain(40);
    $display("%0t: core reset with all release pointer bits set: %0d frames from before the reset after it", $realtime, old_frames);
    if (old_frames < 1 || old_frames > 2) begin
      fail($sformatf("core reset with all release pointer bits set: %0d frames from before the reset after it, 1 or 2 expected", old_frames));
    end
    phase = 10;
    wait_link();
    send_slot(1, blocks);
    drain(40);
    expect_all(10, "traffic after the core reset with all release pointer bits set");

    // eth reset with every bit of the return pointer set
    phase = 11;
    fork
      send_slot(1, blocks);
      begin
        while (!(u_dut.return_pointer == '1 && eth_tx_tvalid)) begin
          @(negedge eth_clk);
        end
        hold_reset(1'b0, real'(RESET_ETH_CYCLES));
      end
    join
    drain(40);
    $display("%0t: eth reset with all return pointer bits set: %0d messages lost", $realtime, missing(11));
    phase = 12;
    wait_link();
    send_slot(1, blocks);
    drain(40);
    expect_all(12, "traffic after the eth reset with all return pointer bits set");

    // resets far shorter than the minimum, alone and overlapping
    phase = 13;
    fork
      send_slot(2, blocks);
      begin
        core_wait(3000);
        hold_reset(1'b1, 0.1);
        core_wait(1500);
        wait_link();
        core_step();
        slot_sync = 1'b1;
        core_step();
        slot_sync = 1'b0;
        core_wait(2500);
        hold_reset(1'b0, 1.0);
        core_wait(1500);
        fork
          hold_reset(1'b1, 3.0);
          begin
            #(ETH_PERIOD * real'($urandom_range(0, 2999)) / 1000.0);
            hold_reset(1'b0, 0.5);
          end
        join
      end
    join
    drain(40);
    phase = 14;
    wait_link();
    send_slot(1, blocks);
    drain(40);
    expect_all(14, "traffic after short and overlapping resets");
  endtask

  // rule cases: transmit overhead and the joint transmit limit
  int overhead_sizes [4] = '{1, 2, 4, 17};

  task automatic transmit_cases();
    // transmit overhead for 1, 2, 3 and 8 beats, three window phases each
    ready_percent = 100;
    for (int z = 0; z < 4; z++) begin
      int worst;
      int measured;
      worst = -1;
      for (int n = 0; n < 3; n++) begin
        phase = 15 + 3 * z + n;
        measure_overhead($sformatf("overhead %0d blocks, %0d", overhead_sizes[z], n), overhead_sizes[z], measured);
        expect_all(phase, $sformatf("16 messages of %0d blocks after the window opened, %0d", overhead_sizes[z], n));
        worst = (measured > worst) ? measured : worst;
      end
      $display("transmit overhead G, %0d beats: worst %0d eth_clk cycles", (32 + 28 * overhead_sizes[z] + 63) / 64, worst);
    end

    // at the limit with the window open, 2 and 3 blocks a symbol
    phase = 27;
    full_rate_symbols(2, 24, 49, 62);
    phase = 28;
    full_rate_symbols(3, 24, 49, 94);
    ready_percent = 100;

    // joint transmit limit at its bound: in every 2,304 core cycles the window
    // is low for all but 128 + G eth_clk cycles, closing as each group of 16
    // messages finishes, and nothing may be dropped
    phase = 29;
    set_counts(273, 273, 273, 273);
    blocks = '{273, 273, 273, 273};
    window_low = 2304 - int'($ceil(real'(128 + OVERHEAD_SPEC) * ETH_PERIOD / CORE_PERIOD)) - 2;
    fork
      send_slot(1, blocks);
      window_pattern(17);
    join
    drain(40);
    $display("%0t: window low %0d of every 2304 core cycles", $realtime, window_low);
    expect_all(29, "273 blocks a symbol at the joint transmit limit");
    $display("pointer moves: release %0d, return %0d", release_moves, return_moves);
  endtask

  // a symbol of one block, then at the lane rate one of 18 and one of 273
  task automatic short_tail(input string name);
    set_counts(273, 273, 273, 273);
    blocks = '{1, 1, 1, 1};
    send_slot(1, blocks);
    send_slot_sync();
    blocks = '{18, 18, 18, 18};
    send_symbol(1'b1, blocks, 0, 1'b1);
    blocks = '{273, 273, 273, 273};
    send_symbol(1'b0, blocks, 0, 1'b1);
    drain(40);
    $display("%0t: %s: %s", $realtime, name, drop_counts());
    expect_all(phase, name);
  endtask

  // rule cases: the row pool
  task automatic pool_cases();
    ready_percent = 100;

    // Each stream's 17-block message takes 8 rows and its one-block tail one
    // more, and the next symbol's first message opens two block times after
    // the set closed, long before the set is sent.
    phase = 30;
    clear_drop_counts();
    short_tail("a one-block tail at RB_COUNT 273, then 273 blocks at the lane rate");
    expect_pool_clear("after the one-block tail");

    // At RB_COUNT 24 a symbol of 13 blocks leaves a one-block tail, and the
    // next one of 24 follows at the lane rate.
    phase = 31;
    set_counts(24, 24, 24, 24);
    send_slot_sync();
    for (int y = 0; y < 4; y++) begin
      blocks = (y % 2 == 0) ? '{13, 13, 13, 13} : '{24, 24, 24, 24};
      send_symbol(y == 0, blocks, 0, 1'b1);
    end
    drain(40);
    expect_all(31, "a symbol of 13 blocks, then one of 24, at RB_COUNT 24 and the lane rate");
    expect_pool_clear("after the short symbols");

    // CONTROL cleared as block 5 passes and set a block time later, with the
    // window open for 700 of every 2,304 core cycles, at 16 phases of the
    // window 144 core cycles apart. Each symbol has one message more than its
    // plan and ends with a tail of 11 blocks (6 rows), so the next symbol's
    // first message opens while the last full set may still wait for the
    // window.
    phase = 32;
    clear_drop_counts();
    set_counts(273, 273, 273, 273);
    blocks = '{273, 273, 273, 273};
    window_high = 700;
    for (int w = 0; w < 16; w++) begin
      window_phase = 144 * w;
      window_period = 2304;
      for (int y = 0; y < 2; y++) begin
        fork
          send_slot(1, blocks);
          begin
            core_wait(6 + 5 * group_period + 3);
            cfg_enable = 1'b0;
            core_wait(group_period);
            cfg_enable = 1'b1;
          end
        join
      end
      window_period = 0;
      slot_tx_window = 1'b1;
      drain(40);
      if (missing(32) != 0) begin
        gap_phases++;
        gap_lost += missing(32);
      end
      expect_all(32, $sformatf("CONTROL gaps at RB_COUNT 273 with the window open 700 of every 2,304 core cycles, phase %0d", 144 * w));
      forget(32);
    end
    $display("CONTROL gaps with the window open 700 of 2304: %0d messages lost at %0d of 16 window phases, %s",
      gap_lost, gap_phases, pool_figures());
    if (refused_spare + refused_held + refused_window + dropped_row != 0) begin
      fail($sformatf("CONTROL gaps: %s", drop_counts()));
    end
    expect_pool_clear("after the CONTROL gaps");

    // Window closed from before the first of three messages of 8 blocks: the
    // third opens with two held after more than T = 1,152 core cycles.
    phase = 33;
    clear_drop_counts();
    set_counts(8, 8, 8, 8);
    blocks = '{8, 8, 8, 8};
    slot_tx_window = 1'b0;
    send_slot_sync();
    send_symbol(1'b1, blocks, 0);
    send_symbol(1'b0, blocks, 0);
    phase = 34;
    send_symbol(1'b0, blocks, 0);
    core_step();
    slot_tx_window = 1'b1;
    drain(40);
    $display("%0t: window closed for three messages: %s", $realtime, drop_counts());
    expect_dropped(33, 34, 1, "window closed for a whole T with two held, the third refused");
    if (refused_window != STREAMS) begin
      fail($sformatf("window closed for a whole T: %0d refused for the window, %0d expected", refused_window, STREAMS));
    end
    expect_pool_clear("after the closed window");

    // Three messages of 2 rows held by tready, then the window closes at the
    // fourth symbol's start: its message opens within T = 288 core cycles and
    // is kept, and the fifth, a whole T later, is refused.
    phase = 35;
    clear_drop_counts();
    ready_hold_low = 1'b1;
    set_counts(2, 2, 2, 2);
    blocks = '{2, 2, 2, 2};
    send_slot_sync();
    send_symbol(1'b1, blocks, 0);
    send_symbol(1'b0, blocks, 0);
    send_symbol(1'b0, blocks, 0);
    slot_tx_window = 1'b0;
    send_symbol(1'b0, blocks, 0);
    core_wait(300);
    phase = 36;
    send_symbol(1'b0, blocks, 0);
    core_step();
    slot_tx_window = 1'b1;
    ready_hold_low = 1'b0;
    drain(40);
    $display("%0t: window closed within T with three held: %s", $realtime, drop_counts());
    expect_dropped(35, 36, 1, "window closed less than T at an open with three held, then for T");
    if (refused_window != STREAMS) begin
      fail($sformatf("window closed within T: %0d refused for the window, %0d expected", refused_window, STREAMS));
    end
    expect_pool_clear("after the window closed within T");

    // eight one-block messages a stream held by tready, and two more refused
    phase = 37;
    clear_drop_counts();
    ready_hold_low = 1'b1;
    set_counts(1, 1, 1, 1);
    blocks = '{1, 1, 1, 1};
    send_slot_sync();
    for (int y = 0; y < 10; y++) begin
      phase = (y < 8) ? 37 : 38;
      send_symbol(y == 0, blocks, 0);
    end
    core_step();
    ready_hold_low = 1'b0;
    drain(40);
    $display("%0t: ten one-block messages held: %s", $realtime, drop_counts());
    expect_dropped(37, 38, 2, "one-block messages, eight a stream");
    if (refused_held != 2 * STREAMS) begin
      fail($sformatf("eight held: %0d refused with eight held, %0d expected", refused_held, 2 * STREAMS));
    end
    expect_pool_clear("after one-block messages");

  endtask

  // rule cases: an empty pool, an eth reset and stream_abort
  task automatic pool_loss_cases();
    // Tready held low through a symbol of 273 blocks. Two messages of 8 rows
    // a stream fill a bank's 128 rows exactly, and the later ones find no
    // spare at their open.
    phase = 39;
    clear_drop_counts();
    ready_hold_low = 1'b1;
    set_counts(273, 273, 273, 273);
    blocks = '{273, 273, 273, 273};
    send_slot_sync();
    send_symbol(1'b1, blocks, 0, 1'b1);
    core_step();
    ready_hold_low = 1'b0;
    drain(40);
    $display("%0t: tready low through 273 blocks: %0d of %0d messages lost, %s", $realtime, missing(39), 17 * STREAMS, drop_counts());
    if (refused_spare != 15 * STREAMS || missing(39) != 15 * STREAMS) begin
      fail($sformatf("tready low through 273 blocks: %0d lost and %0d refused without a spare, %0d expected",
        missing(39), refused_spare, 15 * STREAMS));
    end
    expect_pool_clear("after the pool ran out");

    // At RB_COUNT 20 three messages of 5 rows and a spare fill a stream's
    // share, so the fourth opens on its spare and is dropped at its second row.
    phase = 47;
    clear_drop_counts();
    ready_hold_low = 1'b1;
    set_counts(20, 20, 20, 20);
    blocks = '{20, 20, 20, 20};
    send_slot_sync();
    send_symbol(1'b1, blocks, 0, 1'b1);
    send_symbol(1'b0, blocks, 0, 1'b1);
    core_step();
    ready_hold_low = 1'b0;
    drain(40);
    $display("%0t: tready low through two symbols of 20 blocks: %0d of %0d messages lost, %s", $realtime, missing(47), 4 * STREAMS, drop_counts());
    if (dropped_row == 0 || missing(47) != dropped_row + refused_spare) begin
      fail($sformatf("tready low at RB_COUNT 20: %0d lost, %0d dropped at a new row", missing(47), dropped_row));
    end
    expect_pool_clear("after drops at a new row");

    phase = 40;
    set_counts(273, 273, 273, 273);
    blocks = '{273, 273, 273, 273};
    send_slot(1, blocks);
    drain(40);
    expect_all(40, "273 blocks after the pool ran out");
    expect_pool_clear("after traffic behind the empty pool");

    // An eth reset while every stream holds two finished messages of 6 rows
    // and fills a third. The finished ones are lost, the filling one is sent,
    // and the freed rows carry the traffic after it.
    phase = 41;
    set_counts(24, 24, 24, 24);
    ready_hold_low = 1'b1;
    send_slot_sync();
    blocks = '{24, 24, 24, 24};
    send_symbol(1'b1, blocks, 0, 1'b1);
    phase = 42;
    fork
      send_symbol(1'b0, blocks, 0, 1'b1);
      begin
        while (!(u_dut.u_segmenter.message_fill[3] == 5'd4)) begin
          core_step();
        end
        hold_reset(1'b0, real'(RESET_ETH_CYCLES));
        wait_link();
        ready_hold_low = 1'b0;
      end
    join
    send_symbol(1'b0, blocks, 0, 1'b1);
    drain(40);
    expect_dropped(42, 41, 2, "eth reset with messages finished and one filling");
    expect_pool_clear("after the eth reset");
    phase = 43;
    send_slot(2, blocks);
    drain(40);
    expect_all(43, "traffic on the rows freed by the eth reset");
    expect_pool_clear("after traffic behind the eth reset");


    // stream_abort in the sixth block of a 16-block message frees its rows
    // and keeps each stream's spare
    phase = 44;
    set_counts(48, 48, 48, 48);
    blocks = '{48, 48, 48, 48};
    fork
      send_slot(1, blocks);
      begin
        while (!(u_dut.u_segmenter.message_fill[3] == 5'd5 && u_dut.u_segmenter.message_index[3] == 5'd2)) begin
          core_step();
        end
        core_wait(20);
        for (int s = 0; s < STREAMS; s++) begin
          if (!u_dut.u_segmenter.filling[s]) begin
            fail($sformatf("stream_abort: stream %0d fills no message", s));
          end
        end
        stream_abort = 1'b1;
        core_step();
        stream_abort = 1'b0;
        core_step();
        for (int s = 0; s < STREAMS; s++) begin
          if (!u_dut.spare_valid[s]) begin
            fail($sformatf("stream_abort: stream %0d lost its spare", s));
          end
        end
      end
    join
    drain(40);
    expect_all(44, "messages around a stream_abort");
    expect_pool_clear("after the stream_abort");

    // and the same while the pool is empty and messages wait in the queue
    phase = 45;
    ready_hold_low = 1'b1;
    set_counts(273, 273, 273, 273);
    blocks = '{273, 273, 273, 273};
    fork
      send_slot(1, blocks);
      begin
        core_wait(40 * group_period);
        stream_abort = 1'b1;
        core_step();
        stream_abort = 1'b0;
        core_wait(10 * group_period);
        ready_hold_low = 1'b0;
      end
    join
    drain(40);
    expect_pool_clear("after a stream_abort with the pool empty");
    phase = 46;
    send_slot(1, blocks);
    drain(40);
    expect_all(46, "273 blocks after a stream_abort with the pool empty");
  endtask

  // rule cases: eth resets that the core side sees from one to eight core
  // cycles after a close header write, so that some message reaches the
  // finished queue in the cycle of the discard
  task automatic reset_close_cases();
    phase = 48;
    set_counts(4, 4, 4, 4);
    blocks = '{4, 4, 4, 4};
    send_slot_sync();
    for (int n = 0; n < 16; n++) begin
      reset_delay = CORE_PERIOD * real'(n) / 2.0;
      fork
        send_symbol(n == 0, blocks, 0);
        begin
          @(negedge core_clk);
          while (u_dut.close_write == '0) begin
            @(negedge core_clk);
          end
          #(reset_delay);
          hold_reset(1'b0, real'(RESET_ETH_CYCLES));
        end
      join
      wait_link();
      drain(40);
      expect_pool_clear($sformatf("after an eth reset %0d half core cycles after a close", n));
    end
    forget(48);
    phase = 49;
    send_slot(2, blocks);
    drain(40);
    expect_all(49, "traffic after eth resets at closes");
    expect_pool_clear("after traffic behind eth resets at closes");
  endtask

  // With the tag a set of 17-block messages takes 8 rows a stream and a
  // 6-block tail 4 more, and the next symbol's first message opens a block
  // time after the tail. The window is closed from the set's close, so the
  // set waits while the tail and the next message take rows.
  task automatic held_set(input int closed, input int p);
    phase = p;
    clear_drop_counts();
    cfg_vlan_enable = 1'b1;
    set_counts(273, 273, 273, 273);
    send_slot_sync();
    fork
      begin
        blocks = '{23, 23, 23, 23};
        send_symbol(1'b1, blocks, 0, 1'b1);
        blocks = '{273, 273, 273, 273};
        send_symbol(1'b0, blocks, 0, 1'b1);
      end
      begin
        @(negedge core_clk);
        while (!(u_dut.u_segmenter.closing[0] && u_dut.u_segmenter.hit[0] && u_dut.u_segmenter.fill_now == 5'd17)) begin
          @(negedge core_clk);
        end
        core_step();
        slot_tx_window = 1'b0;
        core_wait(closed);
        slot_tx_window = 1'b1;
      end
    join
    drain(40);
    cfg_vlan_enable = 1'b0;
    $display("held set, window closed %0d core cycles from the set's close: %0d messages lost, %s",
      closed, missing(p), pool_figures());
    expect_all(p, $sformatf("a 6-block tail with the window closed %0d core cycles from the set's close", closed));
    if (refused_spare + refused_held + refused_window + dropped_row != 0) begin
      fail($sformatf("held set: %s", drop_counts()));
    end
    expect_pool_clear($sformatf("after the set held for %0d core cycles", closed));
  endtask

  task automatic held_set_cases();
    ready_percent = 100;
    held_set(1645, 50);
    held_set(1200, 52);
    held_set(800, 54);
    $display("return to free, %0d to %0d core cycles over %0d messages", free_latency_best, free_latency_worst, free_latency_count);
  endtask

  // edge, from a symbol's start, at which block k of carrier 0 is sampled
  function automatic int block_edge(input int k);
    return 8 + group_period * k;
  endfunction

  // window first sampled low at the given edge, and low for low core cycles
  task automatic window_gap(input int edge_low, input int low);
    core_wait(edge_low - 1);
    slot_tx_window = 1'b0;
    core_wait(low);
    slot_tx_window = 1'b1;
  endtask

  task automatic early_close_end(input string name, input int p);
    drain(40);
    limit_check(name);
    cfg_vlan_enable = 1'b0;
    $display("early close, %s: %0d messages lost, %0d of %0d open cycles in T, %s", name, missing(p), open_least, limit_asked,
      pool_figures());
    expect_all(p, name);
    if (refused_spare + refused_held + refused_window + dropped_row != 0) begin
      fail($sformatf("%s: %s", name, drop_counts()));
    end
    expect_pool_clear($sformatf("after %s", name));
  endtask

  // One symbol cut short at RB_COUNT 273 with the tag. A slot of 273 blocks,
  // then one of 23 blocks and 273 blocks, at the lane rate without gaps. The
  // 23 blocks leave each stream a 17-block message (8 rows) and a 6-block
  // tail (4 rows). The window falls 16 core cycles before block 16 and stays
  // low for 1,630, so the set waits while the tail closes and the next
  // symbol's first message takes rows.
  task automatic cut_symbol();
    phase = 56;
    clear_drop_counts();
    ready_percent = 100;
    cfg_vlan_enable = 1'b1;
    set_counts(273, 273, 273, 273);
    limit_start(273, 1'b1);
    blocks = '{273, 273, 273, 273};
    send_slot_sync();
    send_symbol(1'b1, blocks, 0, 1'b1, 1'b1);
    fork
      begin
        blocks = '{23, 23, 23, 23};
        send_symbol(1'b1, blocks, 0, 1'b1);
        blocks = '{273, 273, 273, 273};
        send_symbol(1'b0, blocks, 0, 1'b1);
      end
      window_gap(block_edge(16) - 16, 1630);
    join
    early_close_end("one symbol cut short", 56);
  endtask

  // One CONTROL gap at RB_COUNT 273 with the tag, in the third of four slots
  // of 273 blocks at the lane rate. CONTROL is cleared as block 5 passes and
  // set a block time later, so the symbol is sent as blocks 0 to 4, 6 to 16
  // and on in 16s from 17. The window falls 16 core cycles before block 261
  // and stays low for 1,630.
  task automatic control_gap();
    phase = 57;
    clear_drop_counts();
    ready_percent = 100;
    cfg_vlan_enable = 1'b1;
    set_counts(273, 273, 273, 273);
    limit_start(273, 1'b1);
    blocks = '{273, 273, 273, 273};
    send_slot_sync();
    for (int y = 0; y < 4; y++) begin
      fork
        send_symbol(1'b1, blocks, 0, 1'b1, y < 3);
        if (y == 2) begin
          fork
            begin
              core_wait(block_edge(5) - 1);
              cfg_enable = 1'b0;
              core_wait(group_period);
              cfg_enable = 1'b1;
            end
            window_gap(block_edge(261) - 16, 1630);
          join
        end
      join
    end
    early_close_end("one CONTROL gap", 57);
  endtask

  // Early closes under the transmit limit. A point sends full-rate symbols in
  // one slot: the sets before the early close, the early close, a second
  // short symbol of second blocks where not 0, and six sets after. The early
  // close is a symbol cut tail blocks after a message boundary, or a CONTROL
  // gap of one block there. The window and tready keep to the limit with
  // the pattern placed offset core cycles after the early close, or, for a
  // gap_end point (a CONTROL gap like gap), after the last block of the
  // symbol that holds the gap, near the short symbol behind it:
  //   window  the window low for T less the open time asked, every T
  //   single  the window low for as long once, from the offset
  //   ready   tready high for the cycles asked of every T, then low
  //   mixed   the window low for less, and tready high 5 of every 8
  typedef struct {
    int    rb_count;
    bit    tag;
    string kind;
    int    tail;
    int    second;
    string pattern;
    int    offset;
    int    low;
  } sweep_t;

  // The longest low time that the limit allows, less for mixed. The open
  // time gives one cycle more than asked because an interval that starts
  // just after an open cycle can miss one at its far end.
  function automatic int longest_low(input int r, input bit tag, input string pattern);
    real open_cycles;
    open_cycles = real'(16 * limit_beats(r, tag) + OVERHEAD_BOUND + 1);
    if (pattern == "mixed") begin
      open_cycles = (open_cycles + 1.0) * 8.0 / 5.0;
    end
    return 144 * limit_blocks(r) - int'($ceil(open_cycles * ETH_PERIOD / CORE_PERIOD));
  endfunction

  // short symbols of second blocks in a row
  int repeats = 1;

  int sweep_points = 0;
  int sweep_lossy = 0;
  int sweep_lost = 0;
  int sweep_peak = 0;
  int sweep_wait = 0;
  int sweep_open = 1000000;

  task automatic sweep_point(input sweep_t point, input bit lossless);
    int q;
    int n;
    int period;
    int asked;
    int bounds [$];
    int first;
    int lead;
    int close_edge;
    int pattern_edge;
    int symbols [$];
    int start;
    int follow;
    int eth_cycles;
    bit busy;

    // message boundaries of a symbol
    q = limit_blocks(point.rb_count);
    n = limit_beats(point.rb_count, point.tag);
    period = 144 * q;
    asked = 16 * n + OVERHEAD_BOUND;
    bounds.push_back(0);
    for (int m = 0; m < (point.rb_count + 16) / 17; m++) begin
      bounds.push_back(bounds[m] + q + ((m < point.rb_count % ((point.rb_count + 16) / 17)) ? 1 : 0));
    end

    // four sets or more before the early close, and six after
    first = (bounds.size() > 5) ? 4 : bounds.size() - 2;
    for (lead = 0; lead * (bounds.size() - 1) + first < 4; lead++) begin
      symbols.push_back(point.rb_count);
    end
    start = 144 * point.rb_count * lead;
    if (point.kind == "cut") begin
      symbols.push_back(bounds[first] + point.tail);
      close_edge = start + block_edge(bounds[first] + point.tail - 1);
    end else begin
      symbols.push_back(point.rb_count);
      close_edge = start + block_edge(bounds[first] + point.tail);
    end
    pattern_edge = (point.kind == "gap_end") ? start + block_edge(point.rb_count - 1) : close_edge;
    if (point.second > 0) begin
      for (int r = 0; r < repeats; r++) begin
        symbols.push_back(point.second);
      end
    end
    follow = 0;
    while (follow < 6) begin
      symbols.push_back(bounds[(bounds.size() - 1 > 6 - follow) ? 6 - follow : bounds.size() - 1]);
      follow += bounds.size() - 1;
    end

    timeout_start = $realtime;
    phase = 100;
    clear_drop_counts();
    cfg_vlan_enable = point.tag;
    set_counts(point.rb_count, point.rb_count, point.rb_count, point.rb_count);
    limit_start(point.rb_count, point.tag);
    send_slot_sync();
    busy = 1'b1;
    fork
      begin
        for (int y = 0; y < symbols.size(); y++) begin
          blocks = '{symbols[y], symbols[y], symbols[y], symbols[y]};
          send_symbol(y == 0, blocks, 0, 1'b1);
        end
        busy = 1'b0;
      end
      if (point.kind == "gap" || point.kind == "gap_end") begin
        core_wait(close_edge - 1);
        cfg_enable = 1'b0;
        core_wait(group_period);
        cfg_enable = 1'b1;
      end
      if (point.pattern == "single") begin
        window_gap(pattern_edge + point.offset, point.low);
      end else if (point.pattern == "window" || point.pattern == "mixed") begin
        window_high = period - point.low;
        window_phase = ((window_high - pattern_edge - point.offset + 2) % period + period) % period;
        window_period = period;
        if (point.pattern == "mixed") begin
          ready_high = 5;
          ready_period = 8;
        end
        wait (!busy);
        window_period = 0;
        ready_period = 0;
        slot_tx_window = 1'b1;
      end else if (point.pattern == "ready") begin
        eth_cycles = int'($floor(real'(period) * CORE_PERIOD / ETH_PERIOD));
        ready_high = asked;
        ready_phase = ((asked - int'(real'(pattern_edge + point.offset) * CORE_PERIOD / ETH_PERIOD)) % eth_cycles + eth_cycles) % eth_cycles;
        ready_period = eth_cycles;
        wait (!busy);
        ready_period = 0;
      end
    join
    drain(40);
    limit_armed = 1'b0;
    count_open($realtime);
    cfg_vlan_enable = 1'b0;

    sweep_points++;
    sweep_lost += missing(100);
    sweep_lossy += (missing(100) > 0) ? 1 : 0;
    sweep_peak = (rows_peak > sweep_peak) ? rows_peak : sweep_peak;
    sweep_wait = (spare_wait_peak > sweep_wait) ? spare_wait_peak : sweep_wait;
    sweep_open = (open_least < sweep_open) ? open_least : sweep_open;
    $display("early close point: rb %0d tag %0d %s tail %0d second %0d %s low %0d offset %0d: lost %0d%s, peak %0d rows, spare wait %0d, open %0d of %0d",
      point.rb_count, point.tag, point.kind, point.tail, point.second, point.pattern, point.low, point.offset,
      missing(100), (missing(100) > 0) ? {" (stream:startPrbu+numPrbu", missing_messages(100), ")"} : "", rows_peak, spare_wait_peak, open_least, asked);
    if (open_least < asked) begin
      fail($sformatf("sweep point beyond the transmit limit: %0d open cycles in an interval of T, %0d asked", open_least, asked));
    end
    if (lossless && missing(100) > 0) begin
      fail($sformatf("sweep point: %0d messages lost, streams%s", missing(100), missing_streams(100)));
    end
    forget(100);
    expect_pool_clear("after a sweep point");
  endtask

  // The single early closes that kept a stream longest without a spare in
  // the sweeps, each at the longest low time that the limit allows. Then two
  // early closes 1,296 core cycles apart, the least spacing at which the
  // sweeps lost nothing, with a 2-block tail and tready or the window low
  // from just before the last full set's close. At 1,152 core cycles these
  // lose bank 1's eight messages. Last, the pair that came nearest to a loss
  // above that spacing: at RB_COUNT 48 a 4-block tail, and 2,592 core cycles
  // later the end of an 18-block symbol. Then a CONTROL gap at block 13 of a
  // message, which would leave a 2-block last message if the next message
  // took its full planned size, followed by a 2-block symbol, with the window
  // low from 304 core cycles before the gap symbol's last block.
  task automatic early_close_worst();
    sweep_t worst [$];
    worst.push_back('{273, 1'b1, "cut", 6, 0, "ready", 1512, 0});
    worst.push_back('{273, 1'b1, "cut", 8, 0, "window", 1152, 0});
    worst.push_back('{273, 1'b1, "cut", 4, 0, "single", -576, 0});
    worst.push_back('{273, 1'b1, "gap", 9, 0, "ready", 72, 0});
    worst.push_back('{273, 1'b1, "gap", 11, 0, "window", 0, 0});
    worst.push_back('{273, 1'b1, "cut", 2, 9, "ready", -304, 0});
    worst.push_back('{273, 1'b1, "cut", 2, 9, "window", -320, 0});
    worst.push_back('{48, 1'b1, "cut", 4, 18, "ready", -536, 0});
    worst.push_back('{273, 1'b1, "gap_end", 13, 2, "single", -304, 0});
    ready_percent = 100;
    foreach (worst[i]) begin
      worst[i].low = longest_low(worst[i].rb_count, worst[i].tag, worst[i].pattern);
      sweep_point(worst[i], 1'b1);
    end
    $display("early close, the sweeps' worst points: %0d messages lost at %0d of %0d, at most %0d of a bank's 128 rows taken and %0d core cycles without a spare",
      sweep_lost, sweep_lossy, sweep_points, sweep_peak, sweep_wait);
  endtask

  // the grid of one run, from plusargs
  task automatic sweep_cases();
    sweep_t point;
    string  kind;
    string  pattern;
    int     tail_from;
    int     tail_to;
    int     second_from;
    int     second_to;
    int     offsets;
    int     offset_from;
    int     offset_step;
    int     q;

    ready_percent = 100;
    point.rb_count = 273;
    point.tag = 1'b1;
    kind = "cut";
    pattern = "window";
    tail_from = 1;
    tail_to = 0;
    second_from = 0;
    second_to = 0;
    offsets = 32;
    offset_from = 0;
    offset_step = 0;
    void'($value$plusargs("rb=%d", point.rb_count));
    void'($value$plusargs("tag=%d", point.tag));
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("tail_from=%d", tail_from));
    void'($value$plusargs("tail_to=%d", tail_to));
    void'($value$plusargs("second_from=%d", second_from));
    void'($value$plusargs("second_to=%d", second_to));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("repeat=%d", repeats));
    // or offsets from the close of the last full set, in steps
    void'($value$plusargs("offset_from=%d", offset_from));
    void'($value$plusargs("offset_step=%d", offset_step));
    q = limit_blocks(point.rb_count);
    tail_to = (tail_to == 0) ? q - 1 : tail_to;
    second_to = (second_to < second_from) ? second_from : second_to;
    point.kind = kind;
    point.pattern = pattern;

    point.low = longest_low(point.rb_count, point.tag, pattern);
    void'($value$plusargs("low=%d", point.low));

    for (int t = tail_from; t <= tail_to; t++) begin
      for (int d = second_from; d <= second_to; d++) begin
        for (int o = 0; o < offsets; o++) begin
          point.tail = t;
          point.second = d;
          if (offset_step > 0 && kind == "gap_end") begin
            point.offset = offset_from + offset_step * o;
          end else if (offset_step > 0) begin
            point.offset = offset_from + offset_step * o - 144 * (t + ((kind == "gap") ? 1 : 0));
          end else begin
            // single gaps start from T before the early close to T/2 after it
            point.offset = (pattern == "single") ? -144 * q + (3 * 144 * q / 2) * o / offsets : 144 * q * o / offsets;
          end
          sweep_point(point, $test$plusargs("lossless"));
        end
      end
    end
    $display("sweep: %0d points, %0d with losses, %0d messages lost, peak %0d rows of a bank, spare wait %0d, open at least %0d",
      sweep_points, sweep_lossy, sweep_lost, sweep_peak, sweep_wait, sweep_open);
  endtask

  // traffic cases: both tag states, full carriers, the window, and resets
  // in mid-frame
  task automatic traffic_cases();
    // short messages without and with the tag, one truncated symbol
    phase = 1;
    set_counts(20, 35, 1, 17);
    blocks = '{20, 35, 1, 17};
    send_slot(2, blocks);
    blocks = '{13, 35, 1, 10};
    send_symbol(1'b0, blocks, 3);
    drain(40);
    expect_all(1, "messages without the tag");

    phase = 2;
    cfg_vlan_enable = 1'b1;
    set_counts(18, 34, 2, 5);
    blocks = '{18, 34, 2, 5};
    send_slot(2, blocks);
    drain(40);
    expect_all(2, "messages with the tag");
    cfg_vlan_enable = 1'b0;

    // full carriers: one message of 17 and sixteen of 16
    phase = 3;
    set_counts(273, 273, 273, 273);
    blocks = '{273, 273, 273, 273};
    send_slot(2, blocks);
    drain(40);
    expect_all(3, "273 blocks a symbol, window open");
    $display("write latency, worst %0d core cycles", latency_worst);

    // window low for three message times, then open
    phase = 4;
    ready_percent = 100;
    set_counts(48, 48, 48, 48);
    blocks = '{48, 48, 48, 48};
    fork
      begin
        core_wait(20);
        slot_tx_window = 1'b0;
        core_wait(3 * 16 * group_period + 100);
        #(ETH_PERIOD * real'($urandom_range(0, 999)) / 1000.0);
        core_step();
        slot_tx_window = 1'b1;
      end
      send_slot(1, blocks);
    join
    drain(40);
    $display("%0t: window low: %0d messages dropped", $realtime, missing(4));
    if (missing(4) == 0) begin
      fail("window low: nothing was dropped");
    end

    // core reset in the fourth beat of a frame while tready is low
    phase = 5;
    ready_percent = 70;
    set_counts(34, 34, 34, 34);
    blocks = '{34, 34, 34, 34};
    fork
      send_slot(1, blocks);
      begin
        wait_mid_frame();
        ready_hold_low = 1'b1;
        old_frames = 0;
        pulse_reset(1'b1);
        wait (core_rst_n);
        core_step();
        slot_sync = 1'b1;
        core_step();
        slot_sync = 1'b0;
        #(ETH_PERIOD * 30.0);
        ready_hold_low = 1'b0;
      end
    join_any
    wait fork;
    drain(40);
    $display("%0t: core reset: %0d frame from before the reset after it", $realtime, old_frames);
    if (old_frames != 1) begin
      fail($sformatf("core reset: %0d frames from before the reset after it, 1 expected", old_frames));
    end
    phase = 6;
    wait (u_dut.u_release.state == 2'd2);
    set_counts(34, 34, 34, 34);
    blocks = '{34, 34, 34, 34};
    send_slot(1, blocks);
    drain(40);
    expect_all(6, "traffic after the core reset");

    // eth reset in the fourth beat of a frame while tready is low
    phase = 7;
    fork
      send_slot(1, blocks);
      begin
        wait_mid_frame();
        ready_hold_low = 1'b1;
        pulse_reset(1'b0);
        ready_hold_low = 1'b0;
      end
    join
    drain(40);
    $display("%0t: eth reset: %0d messages lost", $realtime, missing(7));
    phase = 8;
    send_slot(1, blocks);
    drain(40);
    expect_all(8, "traffic after the eth reset");
  endtask

  // a process of its own keeps each generated function small
  bit rules_start = 1'b0;
  bit pool_start = 1'b0;
  bit loss_start = 1'b0;
  bit held_start = 1'b0;
  bit early_start = 1'b0;
  bit rules_done = 1'b0;

  initial begin
    wait (rules_start);
    reset_cases();
    transmit_cases();
    pool_start = 1'b1;
  end

  initial begin
    wait (pool_start);
    pool_cases();
    loss_start = 1'b1;
  end

  initial begin
    wait (loss_start);
    pool_loss_cases();
    held_start = 1'b1;
  end

  initial begin
    wait (held_start);
    reset_close_cases();
    held_set_cases();
    early_start = 1'b1;
  end

  initial begin
    wait (early_start);
    cut_symbol();
    control_gap();
    early_close_worst();
    rules_done = 1'b1;
  end

  initial begin
    model_reset();
    #(ETH_PERIOD * 20.0);
    core_rst_raw = 1'b1;
    eth_rst_raw = 1'b1;
    ready_percent = 70;
    wait (u_dut.u_release.state == 2'd2);
    core_wait(20);

    // the packet buffer cases alone, for a configuration whose stimulus does
    // not fit the other cases
    if ($test$plusargs("sweep")) begin
      sweep_cases();
      rules_done = 1'b1;
    end else if ($test$plusargs("buffer_only")) begin
      pool_start = 1'b1;
    end else begin
      traffic_cases();
      rules_start = 1'b1;
    end
    wait (rules_done);

    $display("write latency, worst %0d core cycles", latency_worst);
    $display("release to tvalid, idle transmitter: %0.1f to %0.1f core cycles over %0d frames", eth_latency_min, eth_latency_max, eth_latency_count);
    $display("%0d frames, %0d beats, %0d releases checked at the queue's ports", frames, beats_accepted, releases_checked);
    if (frames == 0) begin
      fail("no frames");
    end
    if (releases_checked == 0) begin
      fail("no release checked");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

  // tvalid falls at the first eth_clk edge of the reset
  bit eth_in_reset = 1'b0;

  always @(negedge eth_clk) begin
    eth_in_reset <= !eth_rst_n;
    if (eth_in_reset && !eth_rst_n && eth_tx_tvalid) begin
      fail("tvalid high during the eth reset");
    end
  end

  // each sweep point restarts the time-out
  realtime timeout_start = 0.0;

  initial begin
    #(3000.0e6);
    while ($realtime < timeout_start + 3000.0e6) begin
      #(timeout_start + 3000.0e6 - $realtime);
    end
    $display("queue %0d %0d state %0d window %0d tvalid %0d", u_dut.u_release.write_count, u_dut.u_release.read_count, u_dut.u_release.state, slot_tx_window, eth_tx_tvalid);
    $fatal(1, "time-out");
  end

endmodule
