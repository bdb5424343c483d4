`timescale 1ns/1ps

module creekbed_tb;

  // latency terms of the design, in core cycles
  // L_IN: lane clock edge that samples a word to its alignment buffer write (10 in the
  // partition, 1 for the entry register at the top)
  // L_OUT_MIN: a floor for the last packet buffer write of a message to its first
  // eth_tx_tvalid: the release takes at least 1 core cycle, then the pointer synchronizer,
  // the macro read and the output register take 3 eth_clk edges after the release
  // (13.7 core cycles), so the figure is an upper bound
  localparam int L_IN = 11;
  localparam int L_OUT_MIN = 14;

  // the window gates the release on core_clk, so the first frame after it opens
  // may take the release, the crossing and the transmitter start
  localparam int WINDOW_START_MAX = L_OUT_MIN + 16;

  localparam int LANES = 8;
  localparam int CARRIERS = 4;
  localparam int BEAMS = 4;
  localparam int STREAMS = 16;
  localparam int MAX_SLOTS = 128;
  localparam int MAX_RX_WORDS = 4096;
  localparam int MAX_RX_FRAMES = 256;
  localparam int MAX_TX_WORDS = 65536;
  localparam int MAX_TX_FRAMES = 8192;
  localparam int MAX_ERRORS = 20;
  localparam real ETH_PERIOD = 3.103031;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam real EDGE_TOLERANCE = 0.005;
  localparam int PAUSE_LANE_CYCLES = 16;

  // slot return after tlast, in core cycles, with margin
  localparam int RETURN_MAX = 16;

  // slot_sync of a slot goes out this long after the last lane's marker of the
  // slot before (64 core cycles by the rule, plus margin), and this long after a
  // core reset ends, so that a reset that the design stretches cannot swallow it
  localparam int SYNC_AFTER_MARKER = 80;
  localparam int SYNC_AFTER_RESET = 200;

  // transmit limit: T in core cycles and the 16 message sets of 8 beats
  localparam int LIMIT_CORE_CYCLES = 2304;
  localparam int LIMIT_BEATS = 128;

  localparam int FLAG_MUST_DELIVER = 1;
  localparam int FLAG_MUST_BE_ABSENT = 2;
  localparam int FLAG_SAME_AS_PREVIOUS = 4;
  localparam int FLAG_FIRST_SYMBOL_ONLY = 8;
  localparam int FLAG_REPEAT_SYMBOL = 16;
  localparam int FLAG_PAUSE_AFTER_SLOT = 32;
  localparam int FLAG_CHECK_DROPS = 64;

  // ports
  logic         core_clk = 0;
  logic         eth_clk = 0;
  logic         scan_clk = 0;
  logic         core_rst_n = 0;
  logic         eth_rst_n = 0;
  logic         fe_lane_clk;
  logic [63:0]  lane_data [LANES];
  logic         lane_valid [LANES];
  logic         lane_first [LANES];
  logic         lane_last [LANES];
  logic         lane_slot [LANES];
  logic [511:0] eth_tx_tdata;
  logic [63:0]  eth_tx_tkeep;
  logic         eth_tx_tlast;
  logic         eth_tx_tvalid;
  logic         eth_tx_tready = 0;
  logic [63:0]  eth_rx_tdata = 0;
  logic [7:0]   eth_rx_tkeep = 0;
  logic         eth_rx_tlast = 0;
  logic         eth_rx_tvalid = 0;
  logic         eth_rx_tuser = 0;
  logic         slot_sync = 0;
  logic [7:0]   slot_frame_id = 0;
  logic [3:0]   slot_subframe_id = 0;
  logic [5:0]   slot_slot_id = 0;
  logic         slot_tx_window = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [7:0]   scan_out;

  creekbed dut (
    .core_clk         (core_clk),
    .eth_clk          (eth_clk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .eth_rst_n        (eth_rst_n),
    .fe_lane_clk      (fe_lane_clk),
    .lane0_data       (lane_data[0]),
    .lane0_valid      (lane_valid[0]),
    .lane0_first      (lane_first[0]),
    .lane0_last       (lane_last[0]),
    .lane0_slot       (lane_slot[0]),
    .lane1_data       (lane_data[1]),
    .lane1_valid      (lane_valid[1]),
    .lane1_first      (lane_first[1]),
    .lane1_last       (lane_last[1]),
    .lane1_slot       (lane_slot[1]),
    .lane2_data       (lane_data[2]),
    .lane2_valid      (lane_valid[2]),
    .lane2_first      (lane_first[2]),
    .lane2_last       (lane_last[2]),
    .lane2_slot       (lane_slot[2]),
    .lane3_data       (lane_data[3]),
    .lane3_valid      (lane_valid[3]),
    .lane3_first      (lane_first[3]),
    .lane3_last       (lane_last[3]),
    .lane3_slot       (lane_slot[3]),
    .lane4_data       (lane_data[4]),
    .lane4_valid      (lane_valid[4]),
    .lane4_first      (lane_first[4]),
    .lane4_last       (lane_last[4]),
    .lane4_slot       (lane_slot[4]),
    .lane5_data       (lane_data[5]),
    .lane5_valid      (lane_valid[5]),
    .lane5_first      (lane_first[5]),
    .lane5_last       (lane_last[5]),
    .lane5_slot       (lane_slot[5]),
    .lane6_data       (lane_data[6]),
    .lane6_valid      (lane_valid[6]),
    .lane6_first      (lane_first[6]),
    .lane6_last       (lane_last[6]),
    .lane6_slot       (lane_slot[6]),
    .lane7_data       (lane_data[7]),
    .lane7_valid      (lane_valid[7]),
    .lane7_first      (lane_first[7]),
    .lane7_last       (lane_last[7]),
    .lane7_slot       (lane_slot[7]),
    .eth_tx_tdata     (eth_tx_tdata),
    .eth_tx_tkeep     (eth_tx_tkeep),
    .eth_tx_tlast     (eth_tx_tlast),
    .eth_tx_tvalid    (eth_tx_tvalid),
    .eth_tx_tready    (eth_tx_tready),
    .eth_rx_tdata     (eth_rx_tdata),
    .eth_rx_tkeep     (eth_rx_tkeep),
    .eth_rx_tlast     (eth_rx_tlast),
    .eth_rx_tvalid    (eth_rx_tvalid),
    .eth_rx_tuser     (eth_rx_tuser),
    .slot_sync        (slot_sync),
    .slot_frame_id    (slot_frame_id),
    .slot_subframe_id (slot_subframe_id),
    .slot_slot_id     (slot_slot_id),
    .slot_tx_window   (slot_tx_window),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.678169;
  real core_cycle = 0.678169;
  real eth_jitter = 0.0;
  int unsigned bench_state = 32'h1234_5678;
  int errors = 0;
  bit gaps_allowed = 0;
  int reset_eth_cycles = 16;
  int limit_overhead = 16;
  bit check_window = 0;
  bit dump_frames = 0;

  function automatic int unsigned xorshift32(int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int unsigned random32();
    bench_state = xorshift32(bench_state);
    return bench_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  task automatic report_error(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%0.3f ns mismatch: %s", $realtime, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d mismatches in run %s, stopped", errors, test_name);
      $finish;
    end
  endtask

  // clocks
  task automatic run_clocks(real eth_phase);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(eth_phase);
        forever begin
          real half;
          half = ETH_PERIOD / 2.0;
          if (eth_jitter > 0.0)
            half = half + eth_jitter * (real'(random_below(2001)) - 1000.0) / 1000.0;
          #(half) eth_clk = ~eth_clk;
        end
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  endtask

  // lane clock period and phase
  real core_rise_time = 0.0;
  real lane_rise_time = -1.0;
  int lane_clock_edges = 0;

  always @(posedge core_clk) core_rise_time = $realtime;

  always @(negedge core_rst_n or posedge scan_mode) lane_rise_time = -1.0;

  always @(posedge fe_lane_clk) begin
    if (scan_mode || !core_rst_n) begin
      lane_rise_time = -1.0;
    end else begin
      real period;
      if ($realtime - core_rise_time > EDGE_TOLERANCE)
        report_error($sformatf("fe_lane_clk rose %0.3f ns after core_clk", $realtime - core_rise_time));
      period = $realtime - lane_rise_time;
      if (lane_rise_time >= 0.0 && (period > 3.0 * core_cycle + EDGE_TOLERANCE ||
                                    period < 3.0 * core_cycle - EDGE_TOLERANCE))
        report_error($sformatf("fe_lane_clk period %0.3f ns, not three core_clk periods", period));
      lane_rise_time = $realtime;
      lane_clock_edges++;
    end
  end

  // case files
  logic [63:0] slot_mem [MAX_SLOTS];
  logic [63:0] rx_mem [MAX_RX_WORDS];
  logic [63:0] rx_index [MAX_RX_FRAMES];
  logic [63:0] tx_mem [MAX_TX_WORDS];
  logic [79:0] tx_index [MAX_TX_FRAMES];
  int slot_count = 0;
  int rx_count = 0;
  int tx_count = 0;
  int slot_base_word [MAX_SLOTS + 1];
  int total_words = 0;
  int key_head [longint];
  int key_next [MAX_TX_FRAMES];
  int frame_start_block [MAX_TX_FRAMES];

  function automatic int slot_symbols(int k);
    return int'(slot_mem[k][7:0]);
  endfunction

  function automatic int slot_rbs(int k);
    return int'(slot_mem[k][19:8]);
  endfunction

  function automatic int slot_flags(int k);
    return int'(slot_mem[k][31:24]);
  endfunction

  function automatic int slot_variant_count(int k);
    return int'(slot_mem[k][58:56]);
  endfunction

  function automatic int slot_variant(int k, int position);
    return int'(slot_mem[k][32 + 8 * position +: 8]);
  endfunction

  function automatic int slot_extra_pulses(int k);
    return int'(slot_mem[k][61:59]);
  endfunction

  function automatic int words_per_symbol(int k);
    return slot_rbs(k) * 12 * CARRIERS;
  endfunction

  function automatic int tx_variant(int f);
    return int'(tx_index[f][7:0]);
  endfunction

  function automatic int tx_header_word(int f);
    return int'(tx_index[f][27:8]);
  endfunction

  function automatic int tx_payload_word(int f);
    return int'(tx_index[f][47:28]);
  endfunction

  function automatic int tx_blocks(int f);
    return int'(tx_index[f][52:48]);
  endfunction

  function automatic int tx_header_bytes(int f);
    return tx_index[f][53] ? 36 : 32;
  endfunction

  function automatic int tx_slot(int f);
    return int'(tx_index[f][69:54]);
  endfunction

  function automatic int tx_symbol(int f);
    return int'(tx_index[f][75:70]);
  endfunction

  function automatic int tx_stream(int f);
    return int'(tx_index[f][79:76]);
  endfunction

  function automatic int tx_bytes(int f);
    return tx_header_bytes(f) + 28 * tx_blocks(f);
  endfunction

  function automatic logic [7:0] word_byte(int word_offset, int index);
    return tx_mem[word_offset + index / 8][8 * (index % 8) +: 8];
  endfunction

  function automatic logic [7:0] expected_byte(int f, int index);
    if (index < tx_header_bytes(f))
      return word_byte(tx_header_word(f), index);
    return word_byte(tx_payload_word(f), index - tx_header_bytes(f));
  endfunction

  function automatic longint frame_key(logic [15:0] pc_id, logic [23:0] ids, logic [9:0] start);
    return (longint'(pc_id) << 40) | (longint'(ids) << 16) | longint'(start);
  endfunction

  function automatic longint expected_key(int f);
    int offset;
    offset = tx_header_bytes(f) - 20;
    return frame_key({expected_byte(f, offset + 6), expected_byte(f, offset + 7)},
                     {expected_byte(f, offset + 11), expected_byte(f, offset + 12),
                      expected_byte(f, offset + 13)},
                     {expected_byte(f, offset + 15), expected_byte(f, offset + 16)});
  endfunction

  task automatic load_cases();
    string prefix;
    string folder;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    prefix = {folder, "/", test_name};
    foreach (slot_mem[i]) slot_mem[i] = '0;
    foreach (rx_index[i]) rx_index[i] = '0;
    foreach (tx_index[i]) tx_index[i] = '0;
    $readmemh({prefix, "_slots.hex"}, slot_mem);
    $readmemh({prefix, "_rx.hex"}, rx_mem);
    $readmemh({prefix, "_rxidx.hex"}, rx_index);
    $readmemh({prefix, "_tx.hex"}, tx_mem);
    $readmemh({prefix, "_txidx.hex"}, tx_index);
    while (slot_count < MAX_SLOTS && slot_mem[slot_count][7:0] != 0)
      slot_count++;
    while (rx_count < MAX_RX_FRAMES && rx_index[rx_count][35:24] != 0)
      rx_count++;
    while (tx_count < MAX_TX_FRAMES && tx_index[tx_count][52:48] != 0)
      tx_count++;
    for (int k = 0; k < slot_count; k++) begin
      slot_base_word[k] = total_words;
      total_words += slot_symbols(k) * words_per_symbol(k);
    end
    slot_base_word[slot_count] = total_words;
    for (int f = tx_count - 1; f >= 0; f--) begin
      longint key;
      key = expected_key(f);
      frame_start_block[f] = int'(key[9:0]);
      key_next[f] = key_head.exists(key) ? key_head[key] : -1;
      key_head[key] = f;
    end
    if (slot_count == 0 || rx_count == 0 || tx_count == 0) begin
      $display("BENCH FAIL: case files for %s missing or empty", test_name);
      $finish;
    end
    $display("case %s: %0d slots, %0d configuration frames, %0d expected frames",
             test_name, slot_count, rx_count, tx_count);
  endtask

  // sample generator, the same as the reference model's
  function automatic int unsigned lane_seed(int case_seed, int slot, int lane, int antenna);
    int unsigned h;
    h = int'(case_seed) * 32'h9E3779B1;
    h = h ^ (int'(slot) * 32'h85EBCA77);
    h = h ^ (int'(lane) * 32'hC2B2AE3D);
    h = h ^ (int'(antenna) * 32'h27D4EB2F + 32'h165667B1);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h == 0 ? 1 : h;
  endfunction

  function automatic logic [31:0] scaled_sample(int unsigned raw, int shift);
    logic signed [15:0] i_part;
    logic signed [15:0] q_part;
    i_part = $signed(raw[15:0]) >>> shift;
    q_part = $signed(raw[31:16]) >>> shift;
    return {q_part, i_part};
  endfunction

  // lane drivers
  int delays [LANES];
  int release_slot = 0;
  int lane_delay [LANES];
  int lane_at_slot [LANES];
  int lane_at_word [LANES];
  bit lane_waiting [LANES];
  int slot_started [MAX_SLOTS];
  int slot_finished [MAX_SLOTS];
  int gap_permille = 0;
  int junk_slot = -1;
  int marker_junk_slot = -1;
  bit lanes_go = 0;
  real word_time [];
  int marker_pending [LANES];
  int marker_lanes [MAX_SLOTS];
  real marker_done_time [MAX_SLOTS];

  task automatic lane_idle(int n);
    lane_data[n] = '0;
    lane_valid[n] = 0;
    lane_first[n] = 0;
    lane_last[n] = 0;
    lane_slot[n] = 0;
  endtask

  // drive just after the edge, and stamp the word that this edge sampled
  task automatic lane_step(int n, inout int pending);
    @(posedge fe_lane_clk);
    if (pending >= 0)
      word_time[pending * LANES + n] = $realtime;
    pending = -1;
    if (marker_pending[n] >= 0) begin
      marker_lanes[marker_pending[n]]++;
      if (marker_lanes[marker_pending[n]] == LANES)
        marker_done_time[marker_pending[n]] = $realtime;
      marker_pending[n] = -1;
    end
    #(DRIVE_DELAY);
  endtask

  task automatic drive_lane(int n);
    int pending;
    int unsigned state [2];
    pending = -1;
    lane_idle(n);
    while (!(lanes_go)) @(posedge core_clk);
    for (int k = 0; k < slot_count; k++) begin
      int per_symbol;
      per_symbol = words_per_symbol(k);
      lane_at_slot[n] = k;
      lane_at_word[n] = -1;
      lane_waiting[n] = 1;
      while (k >= release_slot) begin
        lane_step(n, pending);
        lane_idle(n);
      end
      lane_waiting[n] = 0;
      while (lane_delay[n] > 0) begin
        lane_step(n, pending);
        lane_idle(n);
        lane_delay[n]--;
      end
      for (int j = 0; j < slot_symbols(k); j++) begin
        int data_symbol;
        data_symbol = (slot_flags(k) & FLAG_REPEAT_SYMBOL) != 0 ? 0 : j;
        for (int a = 0; a < 2; a++)
          state[a] = lane_seed(int'(slot_mem[k][23:20]), 16 * k + data_symbol, n, a);
        // one extra subcarrier ahead of symbol 1 puts lane 3's first marker out of
        // step, and ahead of symbol 0 its slot marker
        if (((k == junk_slot && j == 1) || (k == marker_junk_slot && j == 0)) && n == 3) begin
          for (int w = 0; w < CARRIERS; w++) begin
            lane_step(n, pending);
            lane_valid[n] = 1;
            lane_data[n] = 64'h7FFF_8000_7FFF_8000;
            lane_first[n] = 0;
            lane_last[n] = 0;
            lane_slot[n] = 0;
          end
        end
        for (int w = 0; w < per_symbol; w++) begin
          int carrier;
          int rb;
          int shift;
          // pause so that the commit reaches the partitions while the slot marker is still captured
          if (w == 1 && j == 0 && (slot_flags(k) & FLAG_PAUSE_AFTER_SLOT) != 0)
            repeat (PAUSE_LANE_CYCLES) begin
              lane_step(n, pending);
              lane_idle(n);
            end
          while (gap_permille > 0 && random_below(1000) < gap_permille) begin
            lane_step(n, pending);
            lane_idle(n);
          end
          // the first lane to start a slot waits for the slot's slot_sync
          if (w == 0 && j == 0)
            while (slot_started[k] == 0 && !slot_sync_sent(k)) begin
              lane_step(n, pending);
              lane_idle(n);
            end
          carrier = w % CARRIERS;
          rb = w / (12 * CARRIERS);
          shift = (3 * rb + data_symbol + carrier) % 10;
          state[0] = xorshift32(state[0]);
          state[1] = xorshift32(state[1]);
          lane_step(n, pending);
          lane_valid[n] = 1;
          lane_data[n] = {scaled_sample(state[1], shift), scaled_sample(state[0], shift)};
          lane_first[n] = w == 0;
          lane_last[n] = w == per_symbol - 1;
          lane_slot[n] = w == 0 && j == 0;
          pending = slot_base_word[k] + j * per_symbol + w;
          lane_at_word[n] = j * per_symbol + w;
          if (w == 0 && j == 0) begin
            slot_started[k]++;
            marker_pending[n] = k;
          end
        end
      end
      slot_finished[k]++;
    end
    lane_at_slot[n] = slot_count;
    lane_step(n, pending);
    lane_idle(n);
    lane_step(n, pending);
  endtask

  for (genvar n = 0; n < LANES; n++) begin : lanes
    initial drive_lane(n);
  end

  function automatic bit all_lanes_waiting();
    for (int n = 0; n < LANES; n++)
      if (!lane_waiting[n]) return 0;
    return 1;
  endfunction

  function automatic int leading_lane();
    int best;
    best = 0;
    for (int n = 1; n < LANES; n++)
      if (delays[n] < delays[best]) best = n;
    return best;
  endfunction

  function automatic int lagging_lane();
    int best;
    best = 0;
    for (int n = 1; n < LANES; n++)
      if (delays[n] > delays[best]) best = n;
    return best;
  endfunction

  task automatic wait_lane_word(int n, int k, int word);
    while (word >= slot_symbols(k) * words_per_symbol(k)) begin
      word -= slot_symbols(k) * words_per_symbol(k);
      k++;
    end
    while (word < 0) begin
      k--;
      word += slot_symbols(k) * words_per_symbol(k);
    end
    while (!(lane_at_slot[n] > k || (lane_at_slot[n] == k && lane_at_word[n] >= word))) @(posedge core_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_eth(int cycles);
    repeat (cycles) @(posedge eth_clk);
  endtask

  // lanes wait at slot k until all arrive, then start it after their delays
  task automatic start_slots(int k, int stop_slot, int skews [LANES]);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
    for (int n = 0; n < LANES; n++)
      lane_delay[n] = skews[n];
    release_slot = stop_slot;
  endtask

  // slot IDs
  function automatic logic [17:0] slot_ids(int k);
    logic [7:0] frame_id;
    logic [3:0] subframe_id;
    logic [5:0] slot_id;
    frame_id = 8'(k);
    subframe_id = 4'(k * 7);
    slot_id = 6'(k * 5 + 3);
    return {frame_id, subframe_id, slot_id};
  endfunction

  // IDs of the extra pulses ahead of slot k, which belong to no slot of the case
  function automatic logic [17:0] foreign_ids(int k, int pulse);
    return slot_ids(200 + 4 * k + pulse);
  endfunction

  // slot whose IDs a header carries, or -1
  function automatic int slot_of_ids(logic [23:0] id_bytes);
    for (int k = 0; k < 256; k++)
      if (id_bytes[23:6] == slot_ids(k)) return k;
    return -1;
  endfunction

  int core_reset_count = 0;
  real core_release_time = 0.0;
  int sync_slot = 0;
  int sync_epoch = -1;
  bit sync_sent = 0;
  int sync_pulses = 0;

  always @(negedge core_rst_n) core_reset_count++;
  always @(posedge core_rst_n) core_release_time = $realtime;

  function automatic bit slot_sync_sent(int k);
    return sync_slot == k && sync_sent && sync_epoch == core_reset_count;
  endfunction

  task automatic pulse_slot_sync(logic [17:0] ids);
    {slot_frame_id, slot_subframe_id, slot_slot_id} = ids;
    slot_sync = 1;
    sync_pulses++;
    @(negedge core_clk);
    slot_sync = 0;
  endtask

  // The pulses of slot k follow the last lane's marker of slot k - 1 and come
  // before the first lane's marker of slot k, which waits for them. A core
  // reset before the slot has started clears the latest IDs, so they are sent
  // again.
  task automatic drive_slot_sync();
    forever begin
      @(negedge core_clk);
      slot_sync = 0;
      if (sync_slot < slot_count && slot_started[sync_slot] > 0) begin
        sync_slot++;
        sync_sent = 0;
      end else if (sync_slot < slot_count && core_rst_n && !scan_mode &&
                   !(sync_sent && sync_epoch == core_reset_count) &&
                   $realtime - core_release_time >= real'(SYNC_AFTER_RESET) * core_cycle &&
                   (sync_slot == 0 || (marker_lanes[sync_slot - 1] >= LANES &&
                    $realtime - marker_done_time[sync_slot - 1] >= real'(SYNC_AFTER_MARKER) * core_cycle))) begin
        int epoch;
        epoch = core_reset_count;
        for (int p = 0; p < slot_extra_pulses(sync_slot); p++) begin
          pulse_slot_sync(foreign_ids(sync_slot, p));
          repeat (slot_symbols(sync_slot) * words_per_symbol(sync_slot) * 3 - 1) @(negedge core_clk);
        end
        if (epoch == core_reset_count && core_rst_n) begin
          pulse_slot_sync(slot_ids(sync_slot));
          sync_epoch = epoch;
          sync_sent = 1;
        end
      end
    end
  endtask

  // configuration frames on eth_rx
  bit rx_busy = 0;
  bit rx_immediate = 0;

  function automatic int rx_group(int f);
    return int'(rx_index[f][47:40]);
  endfunction

  function automatic int rx_duration(int group);
    int cycles;
    cycles = 0;
    for (int f = 0; f < rx_count; f++)
      if (rx_group(f) == group)
        cycles += int'(rx_index[f][55:48]) + (int'(rx_index[f][35:24]) + 7) / 8;
    return cycles;
  endfunction

  task automatic send_frame(int f);
    int first;
    int bytes;
    int beats;
    first = int'(rx_index[f][23:0]);
    bytes = int'(rx_index[f][35:24]);
    beats = (bytes + 7) / 8;
    for (int i = 0; i < int'(rx_index[f][55:48]); i++) begin
      @(posedge eth_clk);
      #(DRIVE_DELAY);
      eth_rx_tvalid = 0;
    end
    for (int b = 0; b < beats; b++) begin
      if (rx_immediate) begin
        rx_immediate = 0;
      end else begin
        @(posedge eth_clk);
        #(DRIVE_DELAY);
      end
      if (!eth_rst_n) begin
        eth_rx_tvalid = 0;
        eth_rx_tlast = 0;
        return;
      end
      eth_rx_tvalid = 1;
      eth_rx_tdata = rx_mem[first + b];
      eth_rx_tlast = b == beats - 1;
      eth_rx_tkeep = b == beats - 1 ? 8'((16'h1 << (bytes - 8 * b)) - 1) : 8'hFF;
      eth_rx_tuser = b == beats - 1 && rx_index[f][36];
    end
  endtask

  task automatic send_group(int group);
    while (!(!rx_busy)) @(posedge core_clk);
    rx_busy = 1;
    for (int f = 0; f < rx_count; f++)
      if (rx_group(f) == group)
        send_frame(f);
    @(posedge eth_clk);
    #(DRIVE_DELAY);
    eth_rx_tvalid = 0;
    eth_rx_tlast = 0;
    eth_rx_tuser = 0;
    rx_busy = 0;
  endtask

  // configuration reaches the registers a few crossings after the last beat
  task automatic send_group_settled(int group);
    send_group(group);
    wait_core(200);
  endtask

  // resets at the minimum length, counted on eth_clk
  int core_resets = 0;
  bit restart_allowed [STREAMS];

  task automatic pulse_core_reset();
    @(posedge eth_clk);
    #(DRIVE_DELAY);
    core_rst_n = 0;
    core_resets++;
    foreach (restart_allowed[s]) restart_allowed[s] = 1;
    wait_eth(reset_eth_cycles);
    #(DRIVE_DELAY);
    core_rst_n = 1;
  endtask

  task automatic pulse_eth_reset();
    @(posedge eth_clk);
    #(DRIVE_DELAY);
    eth_rst_n = 0;
    wait_eth(reset_eth_cycles);
    #(DRIVE_DELAY);
    eth_rst_n = 1;
  endtask

  // a group whose first beat is sampled in the first eth cycle after the reset ends
  task automatic reset_then_send(bit core, int group);
    @(posedge eth_clk);
    #(DRIVE_DELAY);
    if (core) begin
      core_rst_n = 0;
      core_resets++;
      foreach (restart_allowed[s]) restart_allowed[s] = 1;
    end else begin
      eth_rst_n = 0;
    end
    wait_eth(reset_eth_cycles);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    eth_rst_n = 1;
    rx_immediate = 1;
    send_group(group);
  endtask

  task automatic pulse_both_resets(int eth_lag);
    fork
      pulse_core_reset();
      begin
        wait_eth(eth_lag);
        pulse_eth_reset();
      end
    join
  endtask

  // transmit ready: random, or held low from beat 3 of the next long frame
  int ready_permille = 1000;
  bit stall_armed = 0;
  bit stall_on = 0;

  // with ready_spread, exactly limit_open of every limit_cycles eth cycles, evenly spaced
  bit ready_spread = 0;
  int ready_phase = 0;
  int limit_cycles = 503;
  int limit_open = 144;

  task automatic drive_ready();
    forever begin
      @(posedge eth_clk);
      #(DRIVE_DELAY);
      if (stall_on)
        eth_tx_tready = 0;
      else if (stall_armed)
        eth_tx_tready = 1;
      else if (ready_spread) begin
        eth_tx_tready = ((ready_phase + 1) * limit_open) / limit_cycles != (ready_phase * limit_open) / limit_cycles;
        ready_phase = (ready_phase + 1) % limit_cycles;
      end else
        eth_tx_tready = random_below(1000) < ready_permille;
    end
  endtask

  // Open eth_clk cycles (tready high, window high at the last core_clk edge)
  // in every interval of T. Pattern 1 is the spread tready and pattern 2 the
  // window low once a message set, each counted over the intervals that start
  // and end in it, and index 0 counts every interval.
  bit limit_measure = 0;
  int limit_pattern = 0;
  bit window_at_core = 0;
  real limit_time = 0.0;
  real open_times [$];
  int open_patterns [$];
  int open_min [3];
  int open_max [3];

  always @(posedge core_clk) window_at_core = slot_tx_window;

  always @(posedge eth_clk) begin : limit_count
    if (limit_measure && eth_tx_tready && window_at_core) begin
      while (open_times.size() > 0 && $realtime - open_times[0] >= limit_time) begin
        int count;
        count = open_times.size() - 1;
        if (count < open_min[0]) open_min[0] = count;
        if (count + 1 > open_max[0]) open_max[0] = count + 1;
        if (open_patterns[0] != 0 && open_patterns[0] == limit_pattern) begin
          if (count < open_min[limit_pattern]) open_min[limit_pattern] = count;
          if (count + 1 > open_max[limit_pattern]) open_max[limit_pattern] = count + 1;
        end
        void'(open_times.pop_front());
        void'(open_patterns.pop_front());
      end
      open_times.push_back($realtime);
      open_patterns.push_back(limit_pattern);
    end
  end

  // transmit monitor
  logic [7:0] frame_bytes [600];
  int frame_length = 0;
  int frame_beats = 0;
  bit in_frame = 0;
  real frame_start_time = 0.0;
  real last_eth_edge = 0.0;
  real previous_frame_end = 0.0;
  bit stalled = 0;
  logic [511:0] stalled_data;
  logic [63:0] stalled_keep;
  logic stalled_last;
  int frames_started = 0;
  int start_slot = -1;
  int start_beats = 0;
  int frames_checked = 0;
  int frames_after_close = 0;
  bit window_recent = 1;
  real window_rise_time = 0.0;
  real first_start_after_open = -1.0;
  real frame_end_time = 0.0;
  bit scan_phase = 0;
  bit stale_watch = 0;
  bit stale_active = 0;
  bit stale_allowed = 0;
  int stale_slot = -1;

  function automatic int header_offset_of(logic [7:0] byte12, logic [7:0] byte13);
    return {byte12, byte13} == 16'h8100 ? 4 : 0;
  endfunction

  always @(posedge eth_clk) begin : monitor
    real edge_time;
    edge_time = $realtime;
    if (!eth_rst_n || scan_phase) begin
      in_frame = 0;
      frame_length = 0;
      frame_beats = 0;
      stalled = 0;
      stall_on = 0;
      stall_armed = 0;
    end else if (lanes_go) begin
      if (stalled) begin
        assert (eth_tx_tvalid === 1'b1 && eth_tx_tdata === stalled_data && eth_tx_tkeep === stalled_keep &&
                eth_tx_tlast === stalled_last)
          else $error("eth_tx changed or dropped tvalid while tready was low");
      end
      if (in_frame) begin
        assert (eth_tx_tvalid) else $error("eth_tx_tvalid fell inside a frame");
      end
      if (eth_tx_tvalid) begin
        assert (eth_tx_tkeep != 0 && ((eth_tx_tkeep + 64'd1) & eth_tx_tkeep) == 0)
          else $error("eth_tx_tkeep %h not contiguous from byte 0", eth_tx_tkeep);
        assert (eth_tx_tlast || eth_tx_tkeep == '1)
          else $error("eth_tx_tkeep %h on a beat that is not the last", eth_tx_tkeep);
        if (!in_frame) begin
          int offset;
          int payload_size;
          in_frame = 1;
          frame_length = 0;
          frame_beats = 0;
          frame_start_time = last_eth_edge;
          offset = header_offset_of(eth_tx_tdata[12 * 8 +: 8], eth_tx_tdata[13 * 8 +: 8]);
          payload_size = int'({eth_tx_tdata[(16 + offset) * 8 +: 8], eth_tx_tdata[(17 + offset) * 8 +: 8]});
          start_beats = (18 + offset + payload_size + 63) / 64;
          start_slot = int'(eth_tx_tdata[(23 + offset) * 8 +: 8]);
          frames_started++;
          if (check_window && !window_recent)
            frames_after_close++;
          if (check_window && first_start_after_open < 0.0)
            first_start_after_open = (frame_start_time - window_rise_time) / core_cycle;
        end
        if (eth_tx_tready) begin
          for (int b = 0; b < 64; b++)
            if (eth_tx_tkeep[b] && frame_length < 600) begin
              frame_bytes[frame_length] = eth_tx_tdata[8 * b +: 8];
              frame_length++;
            end
          frame_beats++;
          assert (frame_beats <= 8) else $error("frame longer than 8 beats");
          if (stall_armed && frame_beats == 3 && start_beats > 3) begin
            stall_on = 1;
            stall_armed = 0;
          end
          if (eth_tx_tlast) begin
            in_frame = 0;
            frame_end_time = edge_time;
            check_frame(frame_start_time);
            previous_frame_end = edge_time;
            // the transmitter may already hold the next frame, which it sends whole
            if (stale_watch) begin
              stale_watch = 0;
              stale_active = 1;
              stale_allowed = 1;
            end
          end
        end
      end
      stalled = eth_tx_tvalid && !eth_tx_tready;
      stalled_data = eth_tx_tdata;
      stalled_keep = eth_tx_tkeep;
      stalled_last = eth_tx_tlast;
    end
    last_eth_edge = edge_time;
  end

  // scoreboard
  int slot_mask [MAX_SLOTS];
  int slot_received [MAX_SLOTS];
  int last_seq [STREAMS];
  bit seq_seen [STREAMS];
  bit received [longint];
  longint last_rank = 0;
  longint delivered_subcarriers = 0;
  real worst_latency = -1.0e9;
  int latency_samples = 0;
  longint last_order [STREAMS];
  real end_times [STREAMS][4];
  int drops_checked = 0;

  function automatic longint message_order(int k, int symbol, int start);
    return (longint'(k) << 24) | (longint'(symbol) << 16) | longint'(start);
  endfunction

  // earliest open of a message
  function automatic real open_time(int f);
    int k;
    int index;
    real sampled;
    k = tx_slot(f);
    index = slot_base_word[k] + tx_symbol(f) * words_per_symbol(k) +
            ((frame_start_block[f] + 1) * 12 - 1) * CARRIERS + tx_stream(f) / BEAMS;
    sampled = 0.0;
    for (int n = 0; n < LANES; n++)
      if (word_time[index * LANES + n] > sampled) sampled = word_time[index * LANES + n];
    return sampled + real'(L_IN) * core_cycle;
  endfunction

  // skipped messages against the SEQ_ID gap and the slots held
  task automatic check_drops(int stream, longint order, int step, string where);
    int skipped;
    skipped = 0;
    for (int f = 0; f < tx_count; f++) begin
      int k;
      longint other;
      k = tx_slot(f);
      if (tx_stream(f) != stream || tx_variant(f) != slot_variant(k, 0)) continue;
      other = message_order(k, tx_symbol(f), frame_start_block[f]);
      if (other <= last_order[stream] || other >= order) continue;
      skipped++;
      if ((slot_flags(k) & FLAG_CHECK_DROPS) != 0) begin
        real opened;
        int held;
        opened = open_time(f);
        held = 0;
        for (int i = 0; i < 4; i++)
          if (end_times[stream][i] + real'(RETURN_MAX) * core_cycle >= opened) held++;
        drops_checked++;
        if (held < 2)
          report_error($sformatf("%s: slot %0d symbol %0d startPrbu %0d dropped with %0d slot of the stream held",
                                 where, k, tx_symbol(f), frame_start_block[f], held));
      end
    end
    if (skipped != step - 1)
      report_error($sformatf("%s: SEQ_ID moved by %0d over %0d messages", where, step, skipped));
  endtask

  function automatic int variant_position(int k, int variant);
    for (int p = 0; p < slot_variant_count(k); p++)
      if (slot_variant(k, p) == variant) return p;
    return -1;
  endfunction

  task automatic check_frame(real started);
    int offset;
    int candidate;
    int matched;
    int mask;
    int first_bad;
    longint key;
    int k;
    int stream;
    int seq;
    int blocks;
    int start;
    longint rank;
    string where;
    offset = header_offset_of(frame_bytes[12], frame_bytes[13]);
    frames_checked++;
    if (frame_length < 32 + offset) begin
      report_error($sformatf("frame of %0d bytes", frame_length));
      return;
    end
    key = frame_key({frame_bytes[offset + 18], frame_bytes[offset + 19]},
                    {frame_bytes[offset + 23], frame_bytes[offset + 24], frame_bytes[offset + 25]},
                    {frame_bytes[offset + 27][1:0], frame_bytes[offset + 28]});
    if (!key_head.exists(key)) begin
      int owner;
      owner = slot_of_ids({frame_bytes[offset + 23], frame_bytes[offset + 24], frame_bytes[offset + 25]});
      report_error($sformatf("unexpected frame: PC_ID %02x%02x IDs %02x %02x %02x (%s) startPrbu %0d, %0d bytes",
                             frame_bytes[offset + 18], frame_bytes[offset + 19], frame_bytes[offset + 23],
                             frame_bytes[offset + 24], frame_bytes[offset + 25],
                             owner < 0 ? "IDs of no slot" :
                               owner >= 200 ? $sformatf("IDs of an extra pulse before slot %0d", (owner - 200) / 4) :
                               $sformatf("IDs of slot %0d", owner),
                             key[9:0], frame_length));
      return;
    end
    matched = -1;
    mask = 0;
    first_bad = -1;
    candidate = key_head[key];
    while (candidate >= 0) begin
      int bad;
      bad = -1;
      if (tx_bytes(candidate) != frame_length)
        bad = frame_length < tx_bytes(candidate) ? frame_length : tx_bytes(candidate);
      for (int i = 0; i < frame_length && i < tx_bytes(candidate) && bad < 0; i++)
        if (i != offset + 20 && frame_bytes[i] !== expected_byte(candidate, i))
          bad = i;
      if (bad < 0) begin
        int position;
        position = variant_position(tx_slot(candidate), tx_variant(candidate));
        if (matched < 0) matched = candidate;
        if (position >= 0) mask |= 1 << position;
      end else if (first_bad < 0) begin
        first_bad = candidate;
      end
      candidate = key_next[candidate];
    end
    if (matched < 0) begin
      int bad;
      if (dump_frames) begin
        string text;
        text = "";
        for (int i = 0; i < frame_length; i++) text = {text, $sformatf("%02x", frame_bytes[i])};
        $display("seen  %s", text);
        text = "";
        for (int i = 0; i < tx_bytes(first_bad); i++) text = {text, $sformatf("%02x", expected_byte(first_bad, i))};
        $display("model %s", text);
      end
      bad = 0;
      while (bad < frame_length && bad < tx_bytes(first_bad) &&
             (bad == offset + 20 || frame_bytes[bad] === expected_byte(first_bad, bad)))
        bad++;
      report_error($sformatf("slot %0d symbol %0d stream %0d startPrbu %0d: byte %0d is %02x, model %02x (%0d bytes, model %0d)%s",
                             tx_slot(first_bad), tx_symbol(first_bad), tx_stream(first_bad), key[9:0], bad,
                             bad < frame_length ? frame_bytes[bad] : 8'h00,
                             bad < tx_bytes(first_bad) ? expected_byte(first_bad, bad) : 8'h00,
                             frame_length, tx_bytes(first_bad),
                             (slot_flags(tx_slot(first_bad)) & FLAG_MUST_BE_ABSENT) != 0 ?
                               ", but that slot sends nothing, so these are another slot's IDs" : ""));
      return;
    end
    k = tx_slot(matched);
    stream = tx_stream(matched);
    blocks = tx_blocks(matched);
    start = int'(key[9:0]);
    where = $sformatf("slot %0d symbol %0d stream %0d startPrbu %0d", k, tx_symbol(matched), stream, start);
    if ((slot_flags(k) & FLAG_MUST_BE_ABSENT) != 0)
      report_error({where, ": frame of a slot that must not be combined"});
    if ((slot_flags(k) & FLAG_FIRST_SYMBOL_ONLY) != 0 && tx_symbol(matched) > 0)
      report_error({where, ": frame after the lanes' markers disagreed"});
    if (received.exists(key | (longint'(k & 255) << 56)))
      report_error({where, ": frame sent twice"});
    received[key | (longint'(k & 255) << 56)] = 1;
    slot_received[k]++;
    slot_mask[k] &= mask;
    if (slot_mask[k] == 0)
      report_error({where, ": weights or registers differ from the rest of the slot"});

    // sequence numbers per stream
    seq = int'(frame_bytes[offset + 20]);
    if ((slot_flags(k) & FLAG_CHECK_DROPS) != 0 && seq_seen[stream])
      check_drops(stream, message_order(k, tx_symbol(matched), start),
                  (seq - last_seq[stream] + 256) % 256, where);
    last_order[stream] = message_order(k, tx_symbol(matched), start);
    for (int i = 3; i > 0; i--) end_times[stream][i] = end_times[stream][i - 1];
    end_times[stream][0] = frame_end_time;
    if (stale_active && k <= stale_slot) begin
      if (stale_allowed) begin
        $display("%s: message from before the core reset, already read by the transmitter", where);
      end else begin
        report_error({where, ": message from before the core reset sent after the frame in progress"});
      end
    end
    stale_allowed = 0;
    if (seq_seen[stream]) begin
      int step;
      step = (seq - last_seq[stream] + 256) % 256;
      if (step == 1 || (gaps_allowed && step > 0 && step < 128)) begin
      end else if (restart_allowed[stream] && (gaps_allowed || seq == 0)) begin
        restart_allowed[stream] = 0;
      end else begin
        report_error($sformatf("%s: SEQ_ID %0d after %0d", where, seq, last_seq[stream]));
      end
    end else if (!gaps_allowed && seq != 0) begin
      report_error($sformatf("%s: first SEQ_ID %0d", where, seq));
    end
    seq_seen[stream] = 1;
    last_seq[stream] = seq;

    // release in finishing order
    rank = (longint'(k) << 24) | (longint'(tx_symbol(matched)) << 16) | longint'(start + blocks);
    if (rank < last_rank)
      report_error({where, ": sent before a message that finished earlier"});
    if (rank > last_rank) last_rank = rank;

    // throughput and latency
    delivered_subcarriers += blocks * 12;
    if (test_name == "workload") begin
      int carrier;
      int index;
      real sampled;
      carrier = stream / BEAMS;
      index = slot_base_word[k] + tx_symbol(matched) * words_per_symbol(k) +
              ((start + blocks) * 12 - 1) * CARRIERS + carrier;
      sampled = 0.0;
      for (int n = 0; n < LANES; n++)
        if (word_time[index * LANES + n] > sampled) sampled = word_time[index * LANES + n];
      if (previous_frame_end < sampled) begin
        real latency;
        latency = (started - sampled) / core_cycle - real'(L_IN) - real'(L_OUT_MIN);
        latency_samples++;
        if (latency > worst_latency) worst_latency = latency;
      end
    end
  endtask

  // window

  task automatic set_window(bit open);
    @(negedge core_clk);
    slot_tx_window = open;
    if (open) window_rise_time = $realtime;
  endtask

  // final checks
  task automatic final_checks();
    int chosen;
    chosen = -1;
    for (int k = 0; k < slot_count; k++) begin
      int expected;
      int lowest;
      expected = 0;
      for (int f = 0; f < tx_count; f++)
        if (tx_slot(f) == k && tx_variant(f) == slot_variant(k, 0) &&
            ((slot_flags(k) & FLAG_FIRST_SYMBOL_ONLY) == 0 || tx_symbol(f) == 0))
          expected++;
      if ((slot_flags(k) & FLAG_MUST_DELIVER) != 0 && slot_received[k] != expected)
        report_error($sformatf("slot %0d: %0d of %0d frames arrived", k, slot_received[k], expected));
      if (slot_received[k] == 0)
        continue;
      if ((slot_flags(k) & FLAG_SAME_AS_PREVIOUS) != 0 && chosen >= 0) begin
        int position;
        position = variant_position(k, chosen);
        if (position < 0 || ((slot_mask[k] >> position) & 1) == 0)
          report_error($sformatf("slot %0d: settings changed without a commit", k));
        continue;
      end
      lowest = -1;
      for (int p = 0; p < slot_variant_count(k); p++)
        if ((slot_mask[k] >> p) & 1) begin
          int v;
          v = slot_variant(k, p);
          if ((v >= chosen || test_name != "weights") && (lowest < 0 || v < lowest)) lowest = v;
        end
      if (lowest < 0)
        report_error($sformatf("slot %0d: weights went back to an older set", k));
      else
        chosen = lowest;
      if (slot_variant_count(k) > 1)
        $display("slot %0d took setting %0d of %0d allowed", k, variant_position(k, chosen) + 1,
                 slot_variant_count(k));
    end
  endtask

  // test sequences

  task automatic zero_delays();
    foreach (delays[n]) delays[n] = 0;
  endtask

  task automatic bring_up(int eth_offset);
    core_rst_n = 0;
    eth_rst_n = 0;
    foreach (lane_delay[n]) lane_delay[n] = 0;
    wait_eth(reset_eth_cycles + 4);
    fork
      begin
        wait_eth(eth_offset);
        #(DRIVE_DELAY);
        eth_rst_n = 1;
      end
      begin
        #(DRIVE_DELAY + real'(random_below(1000)) / 1000.0 * ETH_PERIOD);
        core_rst_n = 1;
      end
    join
    wait_eth(8);
    slot_tx_window = 1;
    lanes_go = 1;
  endtask

  task automatic run_workload();
    ready_permille = 900;
    zero_delays();
    send_group_settled(0);
    start_slots(0, slot_count, delays);
  endtask

  task automatic run_skew();
    int skews [8];
    skews = '{0, 0, 510, 511, 512, 513, 0, 0};
    send_group_settled(0);
    for (int k = 0; k < slot_count; k++) begin
      int s;
      s = skews[k];
      for (int n = 0; n < LANES; n++)
        delays[n] = (s * ((n * 5 + k) % 8)) / 7;
      start_slots(k, k + 1, delays);
      while (!(slot_finished[k] == LANES)) @(posedge core_clk);
      wait_core(3000);
    end
  endtask

  task automatic lock_setup(int k, int stop_slot);
    send_group_settled(0);
    start_slots(k, stop_slot, delays);
    wait_lane_word(lagging_lane(), k, 8);
    send_group(1);
  endtask

  task automatic run_lock();
    int positions [10];
    positions = '{0, 1, 42, 44, 128, 130, 213, 256, 299, 301};
    delays = '{0, 300, 43, 257, 129, 214, 86, 171};
    junk_slot = slot_count - 2;
    lock_setup(0, 5);
    for (int c = 0; c < 10; c++) begin
      int straddled;
      straddled = 4 + 5 * c;
      wait_lane_word(leading_lane(), straddled, positions[c]);
      pulse_core_reset();
      wait_core(20);
      lock_setup(straddled + 1, c == 9 ? slot_count : straddled + 6);
    end
  endtask

  task automatic run_resets_of(bit core);
    int per_case;
    per_case = core ? 3 : 2;
    ready_permille = 1000;
    zero_delays();
    send_group_settled(0);
    start_slots(0, core ? 3 : slot_count, delays);
    for (int c = 0; c < 8; c++) begin
      int cut;
      cut = 1 + per_case * c;
      while (!(start_slot == cut && in_frame && start_beats > 3)) @(posedge core_clk);
      stall_armed = 1;
      stall_on = 0;
      wait_eth(c);
      if (core) pulse_core_reset();
      else pulse_eth_reset();
      wait_eth(12);
      stall_on = 0;
      stall_armed = 0;
      if (core) begin
        wait_core(20);
        send_group_settled(0);
        start_slots(cut + 2, cut + 5, delays);
      end
    end
    if (core) hold_across_core_reset(1 + per_case * 8);
  endtask

  // core reset inside a long tready stall
  task automatic hold_across_core_reset(int cut);
    while (!(start_slot == cut && in_frame && start_beats > 3)) @(posedge core_clk);
    stall_armed = 1;
    stall_on = 0;
    while (!(stall_on)) @(posedge eth_clk);
    wait_eth(100);
    pulse_core_reset();
    stale_slot = cut + 1;
    wait_eth(300);
    while (!(all_lanes_waiting() && lane_at_slot[0] == cut + 2)) @(posedge core_clk);
    $display("%0.3f ns: frame held by tready across a core reset, released", $realtime);
    stale_watch = 1;
    stall_on = 0;
    wait_core(20);
    send_group_settled(0);
    start_slots(cut + 2, slot_count, delays);
  endtask

  localparam int WINDOW_STRESS_SLOTS = 20;
  int last_stressed = 0;

  task automatic run_window();
    zero_delays();
    send_group_settled(0);
    start_slots(0, slot_count - 1, delays);
    check_window = 1;
    for (int c = 0; c < 5; c++) begin
      int first;
      first = 1 + 2 * c;
      while (!(slot_started[first] > 0)) @(posedge core_clk);
      set_window(0);
      wait_core(4);
      window_recent = 0;
      frames_after_close = 0;
      wait_core(3 * 576);
      if (frames_after_close > 2)
        report_error($sformatf("%0d frames started with the window closed", frames_after_close));
      @(posedge eth_clk);
      wait_core(c);
      set_window(1);
      first_start_after_open = -1.0;
      window_recent = 1;
      wait_core(WINDOW_START_MAX + 8);
      $display("window closed with %0d frames started after it, first frame %0.1f core cycles after it opened",
               frames_after_close, first_start_after_open);
      if (first_start_after_open < 0.0 || first_start_after_open > real'(WINDOW_START_MAX))
        report_error($sformatf("first frame %0.1f core cycles after the window opened, over %0d",
                               first_start_after_open, WINDOW_START_MAX));
    end

    // random window and tready
    check_window = 0;
    for (int k = 0; k < slot_count; k++)
      if ((slot_flags(k) & FLAG_CHECK_DROPS) != 0) last_stressed = k;
    while (!(slot_started[last_stressed - WINDOW_STRESS_SLOTS + 1] > 0)) @(posedge core_clk);
    while (slot_finished[last_stressed] < LANES) begin
      ready_permille = 100 + random_below(900);
      set_window(random_below(3) != 0);
      wait_core(20 + random_below(300));
    end
    set_window(1);
    ready_permille = 1000;
    while (!(all_lanes_waiting() && lane_at_slot[0] == slot_count - 1)) @(posedge core_clk);
    wait_core(2000);
    start_slots(slot_count - 1, slot_count, delays);
    $display("%0d drops checked against the slots held", drops_checked);
  endtask

  // lane words between sending a group and its last register write, estimated
  function automatic int lead_words(int group);
    return int'((real'(rx_duration(group)) * ETH_PERIOD / core_period + 20.0) / 3.0);
  endfunction

  // offsets in core cycles: writes around the last lane's slot marker, commits
  // around the first lane's and then the last lane's
  localparam int ZERO_SKEW_COMMITS = 3;
  localparam int ARMED_SLOTS = 5;

  // largest lane skew, 512 subcarriers of lane clock
  localparam real LANE_SKEW_MAX_NS = 1048.0;

  task automatic run_weights();
    int offsets [6];
    int commit_offsets [6];
    offsets = '{-40, -24, -8, 8, 24, 40};
    commit_offsets = '{-20, -4, 12, 128, 144, 160};
    delays = '{0, 12, 48, 5, 31, 23, 40, 9};
    send_group_settled(0);
    start_slots(0, slot_count - ARMED_SLOTS - 2 * ZERO_SKEW_COMMITS, delays);
    for (int p = 0; p < 6; p++) begin
      int base;
      int group;
      int slot_words;
      base = 5 + 5 * p;
      group = 1 + 3 * p;
      slot_words = words_per_symbol(base);

      // commit armed in the middle of a slot
      wait_lane_word(leading_lane(), base, slot_words / 2);
      send_group(group);

      // one write landing near the last lane's slot marker
      wait_lane_word(leading_lane(), base + 1, delays[lagging_lane()] - lead_words(group + 1) + offsets[p] / 3);
      send_group(group + 1);

      // writes and a commit landing near the first lane's slot marker
      wait_lane_word(leading_lane(), base + 2, slot_words - lead_words(group + 2) + commit_offsets[p] / 3);
      send_group(group + 2);
    end

    // commits without skew
    zero_delays();
    for (int z = 0; z < ZERO_SKEW_COMMITS; z++) begin
      int k;
      k = slot_count - ARMED_SLOTS - 2 * (ZERO_SKEW_COMMITS - z);
      while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
      wait_core(300);
      send_group_settled(19 + z);
      start_slots(k, k + 2, delays);
    end
    run_armed_commit(slot_count - ARMED_SLOTS, 19 + ZERO_SKEW_COMMITS);
  endtask

  // set A, COMMIT and set B sent together from the first lane word of slot k,
  // so that all of B arrives while the commit is armed, then after the rule's
  // bound B again with a commit while the lanes wait
  task automatic run_armed_commit(int k, int group);
    real bound;
    while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
    wait_core(300);
    start_slots(k, k + 3, delays);
    wait_lane_word(leading_lane(), k, 0);
    send_group(group);
    bound = $realtime + real'(slot_symbols(k) * words_per_symbol(k) * 3 + 100) * core_cycle + LANE_SKEW_MAX_NS;
    if (!(lane_at_slot[lagging_lane()] == k))
      report_error("set B of the armed commit reached the block after the next slot had begun");
    while ($realtime < bound) @(posedge core_clk);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k + 3)) @(posedge core_clk);
    send_group_settled(group + 1);
    start_slots(k + 3, k + 5, delays);
  endtask

  task automatic run_ids();
    zero_delays();
    send_group_settled(0);
    marker_junk_slot = 3;
    start_slots(0, 6, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == 6)) @(posedge core_clk);
    wait_core(600);
    $display("%0.3f ns: core reset with the lanes stopped, %0d slot_sync pulses so far", $realtime, sync_pulses);
    pulse_core_reset();
    wait_core(20);
    send_group_settled(0);
    start_slots(6, slot_count, delays);
  endtask

  // slot 1 under spread tready, slot 2 under a window that closes as each
  // message set finishes, with a fully open stretch of more than T between them
  task automatic run_mac_limit();
    int high_cycles;
    limit_open = LIMIT_BEATS + limit_overhead;
    limit_cycles = int'($floor(real'(LIMIT_CORE_CYCLES) * core_cycle / ETH_PERIOD));
    limit_time = real'(LIMIT_CORE_CYCLES) * core_cycle;
    high_cycles = int'($ceil(real'(limit_open + 1) * ETH_PERIOD / core_cycle));
    for (int p = 0; p < 3; p++) begin
      open_min[p] = 1 << 30;
      open_max[p] = 0;
    end
    ready_permille = 1000;
    zero_delays();
    send_group_settled(0);
    start_slots(0, slot_count, delays);

    while (!(slot_started[1] > 0)) @(posedge core_clk);
    ready_phase = 0;
    ready_spread = 1;
    limit_pattern = 1;
    limit_measure = 1;
    while (!(slot_started[2] > 0)) @(posedge core_clk);
    ready_spread = 0;
    limit_pattern = 0;

    for (int j = 0; j < slot_symbols(2); j++)
      for (int b = 17; b <= slot_rbs(2); b += 16) begin
        wait_lane_word(lagging_lane(), 2, j * words_per_symbol(2) + (12 * b - 1) * CARRIERS + CARRIERS - 1);
        wait_core(3 + L_IN);
        limit_pattern = 2;
        set_window(0);
        wait_core(LIMIT_CORE_CYCLES - high_cycles);
        set_window(1);
      end
    wait_core(high_cycles);
    limit_pattern = 0;
    limit_measure = 0;
    $display("open eth_clk cycles in T = %0d core cycles, limit %0d: spread tready %0d to %0d, window %0d to %0d, overall from %0d",
             LIMIT_CORE_CYCLES, limit_open, open_min[1], open_max[1], open_min[2], open_max[2], open_min[0]);
    $display("spread tready: %0d of every %0d eth_clk cycles; window high for %0d and low for %0d core cycles",
             limit_open, limit_cycles, high_cycles, LIMIT_CORE_CYCLES - high_cycles);
    if (open_min[0] < limit_open)
      report_error($sformatf("stimulus below the transmit limit: %0d open cycles in an interval of T", open_min[0]));
    if (open_min[1] != limit_open || open_min[2] < limit_open || open_min[2] > limit_open + 1)
      report_error("stimulus not at the transmit limit");
  endtask

  task automatic run_parser();
    zero_delays();
    send_group_settled(0);
    start_slots(0, 1, delays);
    for (int g = 1; g <= 3; g++) begin
      while (!(all_lanes_waiting() && lane_at_slot[0] == g)) @(posedge core_clk);
      wait_core(1500);
      send_group_settled(g);
      start_slots(g, g + 1, delays);
    end
    while (!(all_lanes_waiting() && lane_at_slot[0] == 4)) @(posedge core_clk);
    wait_core(1500);
    reset_then_send(0, 4);
    wait_eth(10);
    send_group_settled(5);
    start_slots(4, 6, delays);

    // RB_COUNT per carrier
    for (int g = 6; g < slot_count; g++) begin
      while (!(all_lanes_waiting() && lane_at_slot[0] == g)) @(posedge core_clk);
      wait_core(1500);
      send_group_settled(g);
      start_slots(g, g + 1, delays);
    end
  endtask

  task automatic run_crossing();
    eth_jitter = 0.3;
    gap_permille = 50;
    ready_permille = 500;
    delays = '{3, 0, 17, 9, 30, 1, 22, 6};
    send_group_settled(0);
    start_slots(0, 2, delays);
    for (int b = 0; b < 4; b++) begin
      int k;
      k = 1 + b;
      while (!(lane_at_slot[lagging_lane()] == k &&
            lane_at_word[lagging_lane()] >= words_per_symbol(k) + 100)) @(posedge core_clk);
      send_group(1 + b);
      wait_core(200);
      release_slot = k + 2;
    end
  endtask

  task automatic run_resets();
    zero_delays();
    send_group_settled(0);
    start_slots(0, 3, delays);

    // core reset alone in mid-traffic, configuration from the first cycle after it
    wait_lane_word(0, 2, 72);
    reset_then_send(1, 0);
    wait_core(200);
    start_slots(3, 6, delays);

    // eth reset alone, a frame from the first cycle after it
    wait_lane_word(0, 5, 72);
    reset_then_send(0, 1);
    wait_eth(20);
    send_group_settled(2);
    start_slots(6, 9, delays);

    // both resets at the minimum length, together and then overlapping
    for (int c = 0; c < 2; c++) begin
      int cut;
      cut = 8 + 3 * c;
      $display("%0.3f ns: both resets, eth reset %0d cycles late", $realtime, c == 0 ? 0 : 5);
      wait_lane_word(0, cut, 72);
      pulse_both_resets(c == 0 ? 0 : 5);
      wait_core(20);
      wait_eth(30);
      send_group_settled(0);
      start_slots(cut + 1, c == 0 ? cut + 4 : cut + 3, delays);
    end

    // eth reset at each cycle of a configuration frame
    for (int c = 0; c < 8; c++) begin
      int k;
      k = 14 + 3 * c;
      $display("%0.3f ns: eth reset at beat %0d of a configuration frame", $realtime, c);
      while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
      wait_core(600);
      fork
        send_group(3 + 2 * c);
        begin
          while (!(eth_rx_tvalid)) @(posedge core_clk);
          wait_eth(c);
          pulse_eth_reset();
        end
      join
      wait_core(200);
      start_slots(k, k + 2, delays);
      while (!(all_lanes_waiting() && lane_at_slot[0] == k + 2)) @(posedge core_clk);
      wait_core(600);
      send_group_settled(4 + 2 * c);
      start_slots(k + 2, k + 3, delays);
    end

    // one side's reset against both crossings
    begin
      int k;
      int group;
      k = 38;
      group = 19;
      for (int offset = 0; offset < 8; offset++) begin
        one_sided_reset(1, offset, k, group);
        k += 3;
        group += 1;
        one_sided_reset(0, offset, k, group);
        k += 3;
        group += 2;
      end
    end

    // scan phase, then both resets
    while (!(all_lanes_waiting() && lane_at_slot[0] == slot_count - 2)) @(posedge core_clk);
    wait_core(3000);
    scan_phase_then_reset();
    wait_core(20);
    wait_eth(30);
    send_group_settled(0);
    start_slots(slot_count - 2, slot_count, delays);
  endtask

  // Slot k is sent with the window closed, and the window opens at the edge that
  // takes the last beat of a weight message, so that the release pointer and the
  // FIFO's committed pointer are both in flight when the reset comes, offset half
  // eth_clk periods later. Slot k may lose frames, and nothing else may change.
  task automatic one_sided_reset(bit core, int offset, int k, int group);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
    wait_core(600);
    if (core)
      $display("%0.3f ns: core reset %0d half eth_clk periods after a configuration message and a release",
               $realtime, offset);
    else
      $display("%0.3f ns: eth reset %0d half eth_clk periods after a configuration message and a release",
               $realtime, offset);
    set_window(0);
    start_slots(k, k + 1, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k + 1)) @(posedge core_clk);
    wait_core(L_IN + 40);
    fork
      send_group(group);
      begin
        @(posedge eth_clk);
        while (!(eth_rx_tvalid && eth_rx_tlast)) @(posedge eth_clk);
        fork
          set_window(1);
        join_none
        #(DRIVE_DELAY + real'(offset) * ETH_PERIOD / 2.0);
        if (core) begin
          core_rst_n = 0;
          core_resets++;
          foreach (restart_allowed[s]) restart_allowed[s] = 1;
        end else begin
          eth_rst_n = 0;
        end
        #(real'(reset_eth_cycles) * ETH_PERIOD);
        core_rst_n = 1;
        eth_rst_n = 1;
      end
    join
    wait_eth(30);
    send_group_settled(core ? 0 : group + 1);
    start_slots(k + 1, k + 3, delays);
  endtask

  // the resets go low before scan_mode falls, because scan mode holds them off
  task automatic scan_phase_then_reset();
    $display("%0.3f ns: scan mode", $realtime);
    @(negedge scan_clk);
    scan_phase = 1;
    scan_mode = 1;
    repeat (8) begin
      @(posedge scan_clk);
      #(1.0);
      if (fe_lane_clk !== 1'b1) report_error("fe_lane_clk low in scan mode while scan_clk is high");
      @(negedge scan_clk);
      #(1.0);
      if (fe_lane_clk !== 1'b0) report_error("fe_lane_clk high in scan mode while scan_clk is low");
    end
    core_rst_n = 0;
    eth_rst_n = 0;
    core_resets++;
    foreach (restart_allowed[s]) restart_allowed[s] = 1;
    #(1.0);
    scan_mode = 0;
    scan_phase = 0;
    wait_eth(reset_eth_cycles);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    eth_rst_n = 1;
  endtask

  task automatic drain_and_finish();
    while (!(lane_at_slot[0] == slot_count && lane_at_slot[LANES - 1] == slot_count)) @(posedge core_clk);
    for (int n = 0; n < LANES; n++)
      while (!(lane_at_slot[n] == slot_count)) @(posedge core_clk);
    slot_tx_window = 1;
    ready_permille = 1000;
    stall_on = 0;
    wait_core(8000);
    final_checks();
    if (test_name == "workload") begin
      real span;
      real first_time;
      real last_time;
      first_time = 1.0e18;
      last_time = 0.0;
      for (int n = 0; n < LANES; n++) begin
        if (word_time[n] < first_time) first_time = word_time[n];
        if (word_time[(total_words - 1) * LANES + n] > last_time)
          last_time = word_time[(total_words - 1) * LANES + n];
      end
      span = (last_time - first_time) / core_cycle + 3.0;
      if (delivered_subcarriers == 0 || latency_samples == 0)
        report_error("no frame delivered for the figures");
      else begin
        $display("FIGURE cycles_per_subcarrier %0.3f", span / (real'(delivered_subcarriers) / real'(BEAMS)));
        $display("FIGURE rb_latency_cycles %0d", int'($ceil(worst_latency)));
        if (worst_latency > 18.0)
          report_error($sformatf("resource block latency %0.2f cycles over 18", worst_latency));
      end
    end
    $display("run %s seed %0d: %0d frames checked, %0d errors", test_name, seed, frames_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in run %s", errors, test_name);
    $finish;
  endtask

  initial begin : main
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reset_cycles=%d", reset_eth_cycles));
    void'($value$plusargs("limit_overhead=%d", limit_overhead));
    dump_frames = $test$plusargs("dump");
    bench_state = xorshift32(32'h9E37_79B9 ^ int'(seed));
    // every variable set here, so that a random start state of the bench changes nothing
    for (int n = 0; n < LANES; n++) begin
      lane_idle(n);
      delays[n] = 0;
      lane_delay[n] = 0;
      lane_at_slot[n] = 0;
      lane_at_word[n] = -1;
      lane_waiting[n] = 0;
      marker_pending[n] = -1;
    end
    for (int k = 0; k < MAX_SLOTS; k++) begin
      marker_lanes[k] = 0;
      marker_done_time[k] = 0.0;
      slot_mask[k] = '1;
      slot_received[k] = 0;
      slot_started[k] = 0;
      slot_finished[k] = 0;
    end
    for (int s = 0; s < STREAMS; s++) begin
      last_seq[s] = 0;
      seq_seen[s] = 0;
      restart_allowed[s] = 0;
      last_order[s] = -1;
      for (int i = 0; i < 4; i++) end_times[s][i] = -1.0e18;
    end
    stalled_data = '0;
    stalled_keep = '0;
    stalled_last = 0;
    load_cases();
    word_time = new[total_words * LANES];
    run_clocks(real'(random_below(1000)) / 1000.0 * ETH_PERIOD);
    @(posedge core_clk);
    core_cycle = $realtime;
    @(posedge core_clk);
    core_cycle = $realtime - core_cycle;
    fork
      drive_slot_sync();
      drive_ready();
    join_none
    limit_us = 400.0;
    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0.0f us in run %s", limit_us, test_name);
        $finish;
      end
    join_none
    bring_up(random_below(4));
    case (test_name)
      "workload": run_workload();
      "skew": run_skew();
      "lock": begin gaps_allowed = 1; run_lock(); end
      "core_reset": begin gaps_allowed = 1; run_resets_of(1); end
      "eth_reset": begin gaps_allowed = 1; run_resets_of(0); end
      "window": begin gaps_allowed = 1; run_window(); end
      "weights": run_weights();
      "parser": run_parser();
      "crossing": run_crossing();
      "resets": begin gaps_allowed = 1; run_resets(); end
      "ids": run_ids();
      "mac_limit": run_mac_limit();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    drain_and_finish();
  end

endmodule
