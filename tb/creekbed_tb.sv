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
  localparam int MAX_TX_WORDS = 131072;
  localparam int MAX_TX_FRAMES = 16384;
  localparam int MAX_ERRORS = 20;
  localparam real ETH_PERIOD = 3.103031;
  localparam real SCAN_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 0.2;
  localparam real EDGE_TOLERANCE = 0.005;
  localparam int PAUSE_LANE_CYCLES = 16;
  localparam int STALL_LANE = 3;
  localparam int STALL_WORD = 100;
  localparam int STALL_LANE_CYCLES = 600;
  localparam int SCAN_SEND_CYCLES = 400;

  // return of a message after tlast, in core cycles, with margin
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
  localparam int FLAG_BLOCKS = 128;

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
  bit check_lane_high = 0;
  bit free_vlan_state = 0;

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

  // fe_lane_clk high time
  real lane_high_start = -1.0;
  int pulses_in_reset = 0;
  int rises_after_release = 0;
  real second_rise_time = -1.0;

  always @(posedge fe_lane_clk) lane_high_start = $realtime;

  always @(negedge fe_lane_clk) begin
    if (check_lane_high && !scan_mode && lane_high_start >= 0.0) begin
      real high;
      high = $realtime - lane_high_start;
      if (!core_rst_n) pulses_in_reset++;
      if (high > core_cycle + EDGE_TOLERANCE || high < core_cycle - EDGE_TOLERANCE)
        report_error($sformatf("fe_lane_clk high for %0.0f ps, not one core_clk period", 1000.0 * high));
    end
    lane_high_start = -1.0;
  end

  always @(posedge core_rst_n) rises_after_release = 0;

  always @(posedge fe_lane_clk) begin
    rises_after_release++;
    if (rises_after_release == 2) second_rise_time = $realtime;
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
  int stall_slot = -1;
  bit lanes_go = 0;
  bit hold_lanes_in_reset = 0;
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
    while (hold_lanes_in_reset && !core_rst_n) @(posedge fe_lane_clk);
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
          // one lane stops until the others lead it by more than 512
          if (k == stall_slot && n == STALL_LANE && j == 0 && w == STALL_WORD)
            repeat (STALL_LANE_CYCLES) begin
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
  bit sync_forced = 0;
  logic [17:0] sync_forced_ids = '0;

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
      if (sync_forced) begin
        sync_forced = 0;
        pulse_slot_sync(sync_forced_ids);
      end else if (sync_slot < slot_count && slot_started[sync_slot] > 0) begin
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

  // configuration frames taken, and every VLAN value written
  real rx_taken_time [MAX_RX_FRAMES];
  bit vlan_held [int];
  int tagged_frames = 0;

  function automatic logic [7:0] rx_byte(int f, int index);
    return rx_mem[int'(rx_index[f][23:0]) + index / 8][8 * (index % 8) +: 8];
  endfunction

  // VLAN value of an untagged write frame, or -1
  function automatic int vlan_write(int f);
    int address;
    int length;
    if (int'(rx_index[f][35:24]) < 34 || rx_index[f][36] || {rx_byte(f, 12), rx_byte(f, 13)} != 16'hAEFE ||
        rx_byte(f, 14) != 8'h10 || rx_byte(f, 15) != 8'h04 || rx_byte(f, 19) != 8'h20)
      return -1;
    address = int'({rx_byte(f, 26), rx_byte(f, 27)});
    length = int'({rx_byte(f, 28), rx_byte(f, 29)});
    if (address > 8 || address + length <= 8 || address % 4 != 0 || int'(rx_index[f][35:24]) < 30 + length)
      return -1;
    return int'({rx_byte(f, 32 + 8 - address), rx_byte(f, 33 + 8 - address)}) |
           (int'(rx_byte(f, 31 + 8 - address)) & 1) << 16;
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
    rx_taken_time[f] = $realtime - DRIVE_DELAY + ETH_PERIOD;
    if (vlan_write(f) >= 0) vlan_held[vlan_write(f)] = 1;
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

  // with ready_spread, exactly limit_open of every limit_cycles eth cycles, evenly spaced,
  // and with ready_burst the first limit_open of them
  bit ready_spread = 0;
  bit ready_burst = 0;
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
      else if (ready_burst) begin
        eth_tx_tready = ready_phase < limit_open;
        ready_phase = (ready_phase + 1) % limit_cycles;
      end else if (ready_spread) begin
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
  bit stale_watch = 0;
  bit stale_active = 0;
  bit stale_allowed = 0;
  int stale_slot = -1;

  function automatic int header_offset_of(logic [7:0] byte12, logic [7:0] byte13);
    return {byte12, byte13} == 16'h8100 ? 4 : 0;
  endfunction

  // the eth tree runs on scan_clk in scan mode
  always @(posedge eth_clk) if (!scan_mode) monitor_edge();
  always @(posedge scan_clk) if (scan_mode) monitor_edge();

  task automatic monitor_edge();
    real edge_time;
    edge_time = $realtime;
    if (!eth_rst_n) begin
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
  endtask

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
  longint block_order [STREAMS];
  real sent_times [longint];
  int drop_frames [$];
  string drop_places [$];

  function automatic longint message_order(int k, int symbol, int start);
    return (longint'(k) << 24) | (longint'(symbol) << 16) | longint'(start);
  endfunction

  function automatic longint message_key(int stream, longint order);
    return (longint'(stream) << 40) | order;
  endfunction

  // earliest time at which block b of a message reaches the segmenter
  function automatic real block_time(int f, int b);
    int k;
    int index;
    real sampled;
    k = tx_slot(f);
    index = slot_base_word[k] + tx_symbol(f) * words_per_symbol(k) +
            ((frame_start_block[f] + b + 1) * 12 - 1) * CARRIERS + tx_stream(f) / BEAMS;
    sampled = 0.0;
    for (int n = 0; n < LANES; n++)
      if (word_time[index * LANES + n] > sampled) sampled = word_time[index * LANES + n];
    return sampled + real'(L_IN) * core_cycle;
  endfunction

  // earliest open of a message
  function automatic real open_time(int f);
    return block_time(f, 0);
  endfunction

  // Skipped messages against the SEQ_ID gap. Drops in the slots of the drop
  // check are judged at the end of the run, once every frame has come.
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
        drop_frames.push_back(f);
        drop_places.push_back(where);
      end
    end
    if (skipped != step - 1)
      report_error($sformatf("%s: SEQ_ID moved by %0d over %0d messages", where, step, skipped));
  endtask

  // frames of the first symbols of slot k in its first setting
  function automatic int expected_frames(int k, int symbols);
    int count;
    count = 0;
    for (int f = 0; f < tx_count; f++)
      if (tx_slot(f) == k && tx_variant(f) == slot_variant(k, 0) && tx_symbol(f) < symbols)
        count++;
    return count;
  endfunction

  function automatic int variant_position(int k, int variant);
    for (int p = 0; p < slot_variant_count(k); p++)
      if (slot_variant(k, p) == variant) return p;
    return -1;
  endfunction

  // bytes checked apart
  function automatic bit unchecked_byte(int index, int offset);
    return index == offset + 20 || (free_vlan_state && offset == 4 && (index == 14 || index == 15));
  endfunction

  task automatic check_sequence(int stream, int seq, bit gap_checked, string where);
    if (seq_seen[stream]) begin
      int step;
      step = (seq - last_seq[stream] + 256) % 256;
      if (step == 1 || ((gaps_allowed || gap_checked) && step > 0 && step < 128)) begin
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
  endtask

  // a SEQ_ID gap named by the messages of the case that it skipped
  bit name_missing = 0;

  task automatic name_skipped(int stream, longint order, int seq, string where);
    int named;
    named = 0;
    for (int f = 0; f < tx_count; f++) begin
      int k;
      longint other;
      k = tx_slot(f);
      if (tx_stream(f) != stream || tx_variant(f) != slot_variant(k, 0)) continue;
      other = message_order(k, tx_symbol(f), frame_start_block[f]);
      if (other < block_order[stream] || other >= order) continue;
      named++;
      report_error($sformatf("slot %0d symbol %0d stream %0d startPrbu %0d never arrived: SEQ_ID %0d after %0d at %s",
                             k, tx_symbol(f), stream, frame_start_block[f], seq, last_seq[stream], where));
    end
    if (named == 0)
      report_error($sformatf("%s: SEQ_ID %0d after %0d", where, seq, last_seq[stream]));
  endtask

  // The case holds no split for a free slot, so the lost message is placed
  // between the stream's last frame and this one.
  task automatic name_lost_block_message(int stream, longint previous, int k, int symbol, int start, int seq,
                                         string where);
    int from_slot;
    int from_symbol;
    int from;
    from_slot = int'(previous[39:24]);
    from_symbol = int'(previous[23:16]);
    from = int'(previous[15:0]);
    if (from >= slot_rbs(from_slot) && from_symbol + 1 < slot_symbols(from_slot)) begin
      from_symbol++;
      from = 0;
    end else if (from >= slot_rbs(from_slot)) begin
      from_slot++;
      from_symbol = 0;
      from = 0;
    end
    if (from_slot == k && from_symbol == symbol)
      report_error($sformatf("slot %0d symbol %0d stream %0d startPrbu %0d to %0d: message never arrived, SEQ_ID %0d after %0d at %s",
                             k, symbol, stream, from, start - 1, seq, last_seq[stream], where));
    else
      report_error($sformatf("slot %0d symbol %0d stream %0d startPrbu %0d or later: message never arrived, SEQ_ID %0d after %0d at %s",
                             from_slot, from_symbol, stream, from, seq, last_seq[stream], where));
  endtask

  // A slot whose split into messages is free has one expected frame for each
  // block. The frame's header must be that of its first block but for the size,
  // and each of its blocks must be the model's block at that place.
  // first block after the planned message that holds block start, with the
  // lanes carrying RB_COUNT blocks in the slots whose blocks are checked
  function automatic int plan_boundary(int rb_count, int start);
    int messages;
    int boundary;
    messages = (rb_count + 16) / 17;
    boundary = 0;
    for (int m = 0; m < messages; m++) begin
      boundary += rb_count / messages + (m < rb_count % messages ? 1 : 0);
      if (start < boundary) return boundary;
    end
    return boundary;
  endfunction

  task automatic check_block_frame(longint key, int offset);
    int boundary;
    int first;
    int k;
    int stream;
    int start;
    int count;
    int size;
    int header;
    int seq;
    bit named;
    longint order;
    longint previous;
    string where;
    first = key_head[key];
    k = tx_slot(first);
    stream = tx_stream(first);
    start = int'(key[9:0]);
    count = int'(frame_bytes[offset + 29]);
    size = int'({frame_bytes[offset + 16], frame_bytes[offset + 17]});
    header = tx_header_bytes(first);
    where = $sformatf("slot %0d symbol %0d stream %0d startPrbu %0d numPrbu %0d", k, tx_symbol(first), stream,
                      start, count);
    if (count == 0 || frame_length != header + 28 * count || size != 14 + 28 * count) begin
      report_error($sformatf("%s: %0d bytes with payload size %0d", where, frame_length, size));
      return;
    end
    for (int i = 0; i < header; i++)
      if (i != offset + 16 && i != offset + 17 && i != offset + 20 && i != offset + 29 &&
          frame_bytes[i] !== expected_byte(first, i)) begin
        report_error($sformatf("%s: header byte %0d is %02x, model %02x", where, i, frame_bytes[i],
                               expected_byte(first, i)));
        return;
      end
    for (int b = 0; b < count; b++)
      if (start + b > 10'h3FF || !key_head.exists((key & ~longint'(10'h3FF)) | longint'(start + b))) begin
        report_error($sformatf("%s: block %0d is not in the symbol", where, start + b));
        return;
      end
    boundary = plan_boundary(slot_rbs(k), start);
    if (start + count > boundary) begin
      report_error($sformatf("%s: crosses the planned message boundary at block %0d", where, boundary));
      return;
    end
    for (int b = 0; b < count; b++) begin
      int f;
      f = key_head[(key & ~longint'(10'h3FF)) | longint'(start + b)];
      for (int i = 0; i < 28; i++)
        if (frame_bytes[header + 28 * b + i] !== expected_byte(f, header + i)) begin
          report_error($sformatf("%s: byte %0d of block %0d is %02x, model %02x", where, i, start + b,
                                 frame_bytes[header + 28 * b + i], expected_byte(f, header + i)));
          return;
        end
    end
    for (int b = 0; b < count; b++) begin
      longint block_key;
      block_key = ((key & ~longint'(10'h3FF)) | longint'(start + b)) | (longint'(k & 255) << 56);
      if (received.exists(block_key))
        report_error($sformatf("%s: block %0d sent twice", where, start + b));
      received[block_key] = 1;
    end
    order = message_order(k, tx_symbol(first), start);
    if (order < block_order[stream])
      report_error({where, ": blocks out of order in the stream"});
    previous = block_order[stream];
    block_order[stream] = message_order(k, tx_symbol(first), start + count);
    last_order[stream] = order;
    slot_received[k] += count;
    delivered_subcarriers += count * 12;
    seq = int'(frame_bytes[offset + 20]);
    named = name_missing && seq_seen[stream] && (seq - last_seq[stream] + 256) % 256 > 1;
    if (named) name_lost_block_message(stream, previous, k, tx_symbol(first), start, seq, where);
    check_sequence(stream, seq, named, where);
  endtask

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
    bit drops;
    bit named;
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
    if ((slot_flags(tx_slot(key_head[key])) & FLAG_BLOCKS) != 0) begin
      check_block_frame(key, offset);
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
        if (!unchecked_byte(i, offset) && frame_bytes[i] !== expected_byte(candidate, i))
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
             (unchecked_byte(bad, offset) || frame_bytes[bad] === expected_byte(first_bad, bad)))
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
      report_error({where, ": frame of a symbol after the first, which must be lost"});
    if (received.exists(key | (longint'(k & 255) << 56)))
      report_error({where, ": frame sent twice"});
    received[key | (longint'(k & 255) << 56)] = 1;
    slot_received[k]++;
    if (free_vlan_state) begin
      if (offset == 4 && !vlan_held.exists(int'({1'b1, frame_bytes[14], frame_bytes[15]})))
        report_error($sformatf("%s: tagged with TCI %02x%02x, which VLAN never held with the tag on", where,
                               frame_bytes[14], frame_bytes[15]));
      if (offset == 4) tagged_frames++;
    end else begin
      slot_mask[k] &= mask;
      if (slot_mask[k] == 0)
        report_error({where, ": weights or registers differ from the rest of the slot"});
    end

    // sequence numbers per stream
    seq = int'(frame_bytes[offset + 20]);
    drops = (slot_flags(k) & FLAG_CHECK_DROPS) != 0 && seq_seen[stream];
    if (drops)
      check_drops(stream, message_order(k, tx_symbol(matched), start),
                  (seq - last_seq[stream] + 256) % 256, where);
    named = name_missing && seq_seen[stream] && !drops && (seq - last_seq[stream] + 256) % 256 > 1;
    if (named)
      name_skipped(stream, message_order(k, tx_symbol(matched), start), seq, where);
    last_order[stream] = message_order(k, tx_symbol(matched), start);
    block_order[stream] = message_order(k, tx_symbol(matched), start + blocks);
    sent_times[message_key(stream, message_order(k, tx_symbol(matched), start))] = frame_end_time;
    if (stale_active && k <= stale_slot) begin
      if (stale_allowed) begin
        $display("%s: message from before the core reset, already read by the transmitter", where);
      end else begin
        report_error({where, ": message from before the core reset sent after the frame in progress"});
      end
    end
    stale_allowed = 0;
    check_sequence(stream, seq, drops || named, where);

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

  localparam int ABORT_SLOTS = 4;

  task automatic run_window();
    int last;
    last = slot_count - ABORT_SLOTS - 1;
    zero_delays();
    send_group_settled(0);
    start_slots(0, last, delays);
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
    while (!(all_lanes_waiting() && lane_at_slot[0] == last)) @(posedge core_clk);
    wait_core(2000);
    start_slots(last, last + 1, delays);
    abort_with_held_slot(last + 1);
  endtask

  // Every stream opens the second message of slot k while its first is held.
  // The window opens only while the second fills, so the first goes and the
  // second is held. Lane 3 then stops in the first symbol of slot k + 1 until the
  // others lead by more than 512, which aborts the messages being filled behind
  // the held one. Slot k + 2 follows with the window still closed, so
  // its second message finds two messages of its stream held and is dropped, and
  // the held message must come out intact.
  task automatic abort_with_held_slot(int k);
    int per_symbol;
    per_symbol = words_per_symbol(k);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
    wait_core(2000);
    send_group_settled(1);
    set_window(0);
    stall_slot = k + 1;
    start_slots(k, k + 2, delays);
    wait_lane_word(lagging_lane(), k, per_symbol + 96);
    wait_core(L_IN + 30);
    set_window(1);
    wait_lane_word(leading_lane(), k, 2 * per_symbol - 40);
    set_window(0);
    if (slot_received[k] != expected_frames(k, 1))
      report_error($sformatf("slot %0d: %0d of %0d first messages sent before the window closed",
                             k, slot_received[k], expected_frames(k, 1)));
    while (!(all_lanes_waiting() && lane_at_slot[0] == k + 2)) @(posedge core_clk);
    $display("%0.3f ns: lock lost in slot %0d with a finished message held in the rows of every stream",
             $realtime, k + 1);
    start_slots(k + 2, k + 3, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k + 3)) @(posedge core_clk);
    wait_core(600);
    set_window(1);
    wait_core(2000);
    start_slots(k + 3, slot_count, delays);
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

  // section ID run
  // Each group goes in between two slots, except in the traffic slots, which
  // run back to back with a group landing halfway through each of them.
  localparam int SECTION_TRAFFIC_SLOT = 20;
  localparam int SECTION_TRAFFIC_WRITES = 5;
  localparam int SECTION_RESET_SLOT = 28;

  task automatic section_group_before(int k);
    while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
    wait_core(300);
    send_group_settled(k);
    start_slots(k, k + 1, delays);
  endtask

  task automatic run_section_id();
    zero_delays();
    send_group_settled(0);
    start_slots(0, 1, delays);
    for (int k = 1; k < SECTION_TRAFFIC_SLOT; k++)
      section_group_before(k);

    // the traffic slots run back to back, and each group must reach the
    // registers after the slot's messages opened and before the next slot's
    while (!(all_lanes_waiting() && lane_at_slot[0] == SECTION_TRAFFIC_SLOT)) @(posedge core_clk);
    wait_core(300);
    start_slots(SECTION_TRAFFIC_SLOT, SECTION_TRAFFIC_SLOT + SECTION_TRAFFIC_WRITES + 1, delays);
    for (int k = SECTION_TRAFFIC_SLOT; k < SECTION_TRAFFIC_SLOT + SECTION_TRAFFIC_WRITES; k++) begin
      wait_lane_word(lagging_lane(), k, words_per_symbol(k) / 2);
      send_group(k);
      if (!(lane_at_slot[leading_lane()] == k && lane_at_word[leading_lane()] < 3 * words_per_symbol(k) / 4))
        report_error($sformatf("section ID write of slot %0d sent too late", k));
    end

    for (int k = SECTION_TRAFFIC_SLOT + SECTION_TRAFFIC_WRITES + 1; k < SECTION_RESET_SLOT; k++)
      section_group_before(k);

    // core reset once the wide slot's frames are out, which the reset would cut
    while (!(all_lanes_waiting() && lane_at_slot[0] == SECTION_RESET_SLOT)) @(posedge core_clk);
    for (int c = 0; c < 8000 && slot_received[SECTION_RESET_SLOT - 1] < expected_frames(SECTION_RESET_SLOT - 1, 1); c++)
      @(posedge core_clk);
    wait_core(600);
    pulse_core_reset();
    wait_core(20);
    send_group_settled(0);
    start_slots(SECTION_RESET_SLOT, slot_count, delays);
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

    // a slot held by the window, sent in the scan phase, then both resets
    while (!(all_lanes_waiting() && lane_at_slot[0] == slot_count - 3)) @(posedge core_clk);
    wait_core(600);
    set_window(0);
    start_slots(slot_count - 3, slot_count - 2, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == slot_count - 2)) @(posedge core_clk);
    wait_core(3000);
    scan_phase_then_reset(slot_count - 3);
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

  // With scan_en at 0, scan mode runs every tree on scan_clk, so the window
  // opened in it releases the held slot k and the frames go out on scan_clk.
  // The resets go low before scan_mode falls, because scan mode holds them off.
  task automatic scan_phase_then_reset(int k);
    int expected;
    int cycles;
    expected = expected_frames(k, slot_symbols(k));
    $display("%0.3f ns: scan mode", $realtime);
    @(negedge scan_clk);
    scan_mode = 1;
    repeat (8) begin
      @(posedge scan_clk);
      #(1.0);
      if (fe_lane_clk !== 1'b1) report_error("fe_lane_clk low in scan mode while scan_clk is high");
      @(negedge scan_clk);
      #(1.0);
      if (fe_lane_clk !== 1'b0) report_error("fe_lane_clk high in scan mode while scan_clk is low");
    end
    slot_tx_window = 1;
    cycles = 0;
    while (slot_received[k] < expected && cycles < SCAN_SEND_CYCLES) begin
      @(posedge scan_clk);
      cycles++;
    end
    $display("%0.3f ns: %0d of %0d frames of slot %0d sent in scan mode, %0d scan_clk cycles after the window opened",
             $realtime, slot_received[k], expected, k, cycles);
    if (slot_received[k] != expected)
      report_error($sformatf("slot %0d: %0d of %0d frames sent in scan mode", k, slot_received[k], expected));
    @(negedge scan_clk);
    #(1.0);
    core_rst_n = 0;
    eth_rst_n = 0;
    core_resets++;
    foreach (restart_allowed[s]) restart_allowed[s] = 1;
    #(1.0);
    scan_mode = 0;
    wait_eth(reset_eth_cycles);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    eth_rst_n = 1;
  endtask

  // CONTROL cleared and set again inside a symbol
  localparam int CONTROL_FIRST_SLOT = 2;
  localparam int CONTROL_CASES = 4;
  localparam int BLOCK_CYCLES = 144;
  int control_clear_block [CONTROL_CASES] = '{5, 2, 12, 20};
  int control_set_block [CONTROL_CASES] = '{17, 9, 27, 31};
  real control_write_start [2 * CONTROL_CASES];
  real control_write_end [2 * CONTROL_CASES];

  task automatic run_control();
    zero_delays();
    send_group_settled(0);
    start_slots(0, CONTROL_FIRST_SLOT, delays);
    for (int c = 0; c < CONTROL_CASES; c++) begin
      int k;
      k = CONTROL_FIRST_SLOT + c;
      while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
      wait_core(600);
      start_slots(k, k + 1, delays);
      for (int w = 0; w < 2; w++) begin
        wait_lane_word(0, k, 12 * CARRIERS * (w == 0 ? control_clear_block[c] : control_set_block[c]));
        control_write_start[2 * c + w] = $realtime;
        send_group(1 + 2 * c + w);
        control_write_end[2 * c + w] = $realtime;
      end
    end
    while (!(all_lanes_waiting() && lane_at_slot[0] == CONTROL_FIRST_SLOT + CONTROL_CASES)) @(posedge core_clk);
    wait_core(600);
    start_slots(CONTROL_FIRST_SLOT + CONTROL_CASES, slot_count, delays);
  endtask

  // A block must arrive unless it was combined between a block time before the
  // clearing write and two block times after the setting write.
  task automatic check_control_blocks();
    int required [CONTROL_CASES];
    int sent [CONTROL_CASES];
    for (int c = 0; c < CONTROL_CASES; c++) begin
      required[c] = 0;
      sent[c] = 0;
    end
    for (int f = 0; f < tx_count; f++) begin
      int k;
      int c;
      int index;
      real combined;
      bit present;
      k = tx_slot(f);
      if ((slot_flags(k) & FLAG_BLOCKS) == 0) continue;
      c = k - CONTROL_FIRST_SLOT;
      index = slot_base_word[k] + tx_symbol(f) * words_per_symbol(k) +
              ((frame_start_block[f] + 1) * 12 - 1) * CARRIERS + tx_stream(f) / BEAMS;
      combined = 0.0;
      for (int n = 0; n < LANES; n++)
        if (word_time[index * LANES + n] > combined) combined = word_time[index * LANES + n];
      present = received.exists(expected_key(f) | (longint'(k & 255) << 56));
      if (present) sent[c]++;
      if (combined >= control_write_start[2 * c] - real'(BLOCK_CYCLES) * core_cycle &&
          combined <= control_write_end[2 * c + 1] + real'(2 * BLOCK_CYCLES) * core_cycle)
        continue;
      required[c]++;
      if (!present)
        report_error($sformatf("slot %0d stream %0d: block %0d combined with CONTROL at 1 never sent", k,
                               tx_stream(f), frame_start_block[f]));
    end
    if (required.sum() == 0)
      report_error("no block of the case must arrive, so the check cannot run");
    for (int c = 0; c < CONTROL_CASES; c++)
      $display("slot %0d: CONTROL cleared at block %0d and set at block %0d, %0d blocks sent, %0d of them required",
               CONTROL_FIRST_SLOT + c, control_clear_block[c], control_set_block[c], sent[c], required[c]);
  endtask

  // core resets at fe_lane_clk edges
  localparam int LANE_CLOCK_RESETS = 5;
  localparam int MARKER_RESETS = 2;
  localparam int MARKER_LAG = 6;
  real lane_reset_offsets [LANE_CLOCK_RESETS] = '{0.020, 0.150, 0.300, 0.450, 0.600};

  task automatic hold_core_reset();
    core_rst_n = 0;
    core_resets++;
    foreach (restart_allowed[s]) restart_allowed[s] = 1;
    #(real'(reset_eth_cycles) * ETH_PERIOD);
    core_rst_n = 1;
  endtask

  task automatic run_reset_edges();
    check_lane_high = 1;
    zero_delays();
    send_group_settled(0);
    start_slots(0, 3, delays);
    for (int c = 0; c < LANE_CLOCK_RESETS; c++) begin
      int cut;
      cut = 2 + 3 * c;
      wait_lane_word(0, cut, words_per_symbol(cut) + 72);
      @(posedge fe_lane_clk);
      #(lane_reset_offsets[c]);
      $display("%0.3f ns: core reset %0.0f ps after a rising edge of fe_lane_clk", $realtime,
               1000.0 * lane_reset_offsets[c]);
      hold_core_reset();
      wait_core(20);
      send_group_settled(0);
      start_slots(cut + 1, c == LANE_CLOCK_RESETS - 1 ? cut + 3 : cut + 4, delays);
    end
    if (pulses_in_reset != LANE_CLOCK_RESETS)
      report_error($sformatf("stimulus: %0d of %0d core resets fell in a high time of fe_lane_clk",
                             pulses_in_reset, LANE_CLOCK_RESETS));
    for (int c = 0; c < MARKER_RESETS; c++)
      marker_after_reset(2 + 3 * LANE_CLOCK_RESETS + 6 * c, c);
  endtask

  // The lanes leave their wait at a lane clock edge, and the core reset starts
  // in the low time after it. The clock may give one more pulse inside the
  // reset, so the lanes are held at every edge while core_rst_n is 0. Lane 0's
  // slot word then goes out after the first edge that follows the release and
  // is sampled at the second, and lanes 1 to 7 follow 7 to 13 words later.
  // Slot k's slot_sync pulse is sent by hand at the fourth core_clk edge after
  // the release.
  task automatic marker_after_reset(int k, int c);
    real pulse_edge;
    real marker_edge;
    while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
    wait_core(600);
    hold_lanes_in_reset = 1;
    @(posedge fe_lane_clk);
    #(DRIVE_DELAY / 2.0);
    for (int n = 0; n < LANES; n++)
      lane_delay[n] = n == 0 ? 0 : MARKER_LAG + (c == 0 ? n : LANES - n);
    release_slot = k + 3;
    #(2.0 * core_cycle - DRIVE_DELAY / 2.0);
    $display("%0.3f ns: core reset, lane 0's slot marker at the second fe_lane_clk edge after it", $realtime);
    fork
      hold_core_reset();
      begin
        #(DRIVE_DELAY);
        sync_epoch = core_reset_count;
      end
    join
    repeat (3) @(posedge core_clk);
    sync_forced_ids = slot_ids(k);
    sync_forced = 1;
    @(posedge core_clk);
    pulse_edge = $realtime;
    while (!(all_lanes_waiting() && lane_at_slot[0] == k + 3)) @(posedge core_clk);
    hold_lanes_in_reset = 0;
    marker_edge = word_time[slot_base_word[k] * LANES];
    if (marker_edge > second_rise_time + EDGE_TOLERANCE || marker_edge < second_rise_time - EDGE_TOLERANCE ||
        pulse_edge >= marker_edge)
      report_error($sformatf("stimulus: slot_sync at %0.3f ns, lane 0's marker at %0.3f ns, second lane edge at %0.3f ns",
                             pulse_edge, marker_edge, second_rise_time));
    wait_core(20);
    send_group_settled(0);
    start_slots(k + 3, c == MARKER_RESETS - 1 ? slot_count : k + 6, delays);
  endtask

  // VLAN written in traffic
  localparam int HEADER_FIRST_SLOT = 2;
  localparam int VLAN_WINDOW = 32;

  task automatic run_header_state();
    free_vlan_state = 1;
    zero_delays();
    send_group_settled(0);
    start_slots(0, HEADER_FIRST_SLOT, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == HEADER_FIRST_SLOT)) @(posedge core_clk);
    wait_core(600);
    start_slots(HEADER_FIRST_SLOT, slot_count, delays);
    wait_lane_word(0, HEADER_FIRST_SLOT, 0);
    send_group(1);
    while (!(slot_finished[slot_count - 2] == LANES)) @(posedge core_clk);
    check_vlan_offsets();
  endtask

  // VLAN writes against the message opens
  task automatic check_vlan_offsets();
    bit hit [2 * VLAN_WINDOW + 1];
    int missing;
    foreach (hit[i]) hit[i] = 0;
    for (int f = 0; f < rx_count; f++) begin
      if (rx_group(f) != 1) continue;
      for (int k = HEADER_FIRST_SLOT; k < slot_count - 1; k++)
        for (int j = 0; j < slot_symbols(k); j++)
          for (int c = 0; c < CARRIERS; c++) begin
            int index;
            int offset;
            real opened;
            index = slot_base_word[k] + j * words_per_symbol(k) + (12 - 1) * CARRIERS + c;
            opened = 0.0;
            for (int n = 0; n < LANES; n++)
              if (word_time[index * LANES + n] > opened) opened = word_time[index * LANES + n];
            opened += real'(L_IN) * core_cycle;
            offset = int'($floor((rx_taken_time[f] - opened) / core_cycle + 0.5));
            if (offset >= -VLAN_WINDOW && offset <= VLAN_WINDOW) hit[offset + VLAN_WINDOW] = 1;
          end
    end
    missing = 0;
    foreach (hit[i]) if (!hit[i]) missing++;
    $display("VLAN writes taken at %0d of the %0d core cycle offsets from -%0d to %0d around a message open; %0d tagged frames",
             2 * VLAN_WINDOW + 1 - missing, 2 * VLAN_WINDOW + 1, VLAN_WINDOW, VLAN_WINDOW, tagged_frames);
    if (missing > 0)
      report_error($sformatf("stimulus: no VLAN write at %0d offsets around a message open", missing));
    if (tagged_frames == 0)
      report_error("stimulus: no tagged frame");
  endtask

  // transmitter overhead, then tready at the limit
  localparam int OVERHEAD_SIZES = 5;
  localparam int BURST_PARTS = 2;
  int burst_open [BURST_PARTS] = '{49, 49};
  int burst_cycles [BURST_PARTS] = '{62, 94};

  function automatic int shorter_blocks(int rb_count);
    return rb_count / ((rb_count + 16) / 17);
  endfunction

  function automatic int longest_beats(int rb_count);
    int messages;
    messages = (rb_count + 16) / 17;
    return (32 + 28 * ((rb_count + messages - 1) / messages) + 63) / 64;
  endfunction

  task automatic run_tx_overhead();
    zero_delays();
    send_group_settled(0);
    start_slots(0, 1, delays);
    for (int i = 0; i < OVERHEAD_SIZES; i++) begin
      int k;
      k = 1 + i;
      while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
      wait_core(600);
      if (i > 0) send_group_settled(i);
      set_window(0);
      start_slots(k, k + 1, delays);
      while (!(slot_finished[k] == LANES)) @(posedge core_clk);
      wait_core(L_IN + 100);
      measure_overhead(k);
    end
    for (int p = 0; p < BURST_PARTS; p++) begin
      int k;
      k = 1 + OVERHEAD_SIZES + p;
      while (!(all_lanes_waiting() && lane_at_slot[0] == k)) @(posedge core_clk);
      wait_core(600);
      send_group_settled(OVERHEAD_SIZES + p);
      burst_ready(k, burst_open[p], burst_cycles[p]);
    end
  endtask

  // G counts from the first eth_clk edge after the core_clk edge that takes the
  // window high to the edge that takes the last beat of the 16 frames, both
  // included, less the beats.
  task automatic measure_overhead(int k);
    int expected;
    int beats;
    int cycles;
    int overhead;
    real first_edge;
    expected = expected_frames(k, 1);
    beats = longest_beats(slot_rbs(k));
    if (slot_received[k] != 0)
      report_error($sformatf("stimulus: slot %0d sent %0d frames with the window closed", k, slot_received[k]));
    set_window(1);
    @(posedge core_clk);
    @(posedge eth_clk);
    first_edge = $realtime;
    for (int c = 0; c < 64 * expected * beats && slot_received[k] < expected; c++)
      @(posedge eth_clk);
    cycles = int'($floor((frame_end_time - first_edge) / ETH_PERIOD + 0.5)) + 1;
    overhead = cycles - expected * beats;
    $display("%0d frames of %0d beats in %0d eth_clk cycles after the window opened", expected, beats, cycles);
    $display("FIGURE tx_overhead_%0d_beats %0d", beats, overhead);
    if (slot_received[k] != expected)
      report_error($sformatf("slot %0d: %0d of %0d frames sent after the window opened", k, slot_received[k], expected));
    else if (overhead > limit_overhead)
      report_error($sformatf("transmitter overhead %0d eth_clk cycles for 16 messages of %0d beats, over %0d",
                             overhead, beats, limit_overhead));
  endtask

  // tready high in the first open of every cycles eth_clk cycles
  task automatic burst_ready(int k, int open, int cycles);
    int least;
    least = 16 * longest_beats(slot_rbs(k)) + limit_overhead;
    limit_time = real'(BLOCK_CYCLES * shorter_blocks(slot_rbs(k))) * core_cycle;
    limit_open = open;
    limit_cycles = cycles;
    open_times.delete();
    open_patterns.delete();
    for (int p = 0; p < 3; p++) begin
      open_min[p] = 1 << 30;
      open_max[p] = 0;
    end
    ready_phase = 0;
    ready_burst = 1;
    limit_pattern = 1;
    limit_measure = 1;
    start_slots(k, k + 1, delays);
    while (!(slot_finished[k] == LANES)) @(posedge core_clk);
    for (int c = 0; c < 4000 && slot_received[k] < expected_frames(k, slot_symbols(k)); c++)
      @(posedge core_clk);
    limit_measure = 0;
    limit_pattern = 0;
    ready_burst = 0;
    $display("RB_COUNT %0d: tready high in the first %0d of every %0d eth_clk cycles, %0d to %0d open cycles in T = %0d core cycles, limit %0d",
             slot_rbs(k), open, cycles, open_min[1], open_max[1], BLOCK_CYCLES * shorter_blocks(slot_rbs(k)), least);
    if (open_min[1] < least)
      report_error($sformatf("stimulus below the transmit limit: %0d open cycles in an interval of T", open_min[1]));
  endtask

  // tready stays low until the first messages of the symbol behind the tail
  // have run their bank out of rows, so that a row granted twice would
  // overwrite a held message before it is sent. The 32 held frames (144 beats)
  // are out before the second messages run short.
  localparam int TAIL_HOLD_BLOCKS = 22;

  task automatic run_short_symbol();
    int tail;
    tail = slot_count - 3;
    zero_delays();
    send_group_settled(0);
    start_slots(0, tail, delays);

    // one-block tail with every slot held by tready
    while (!(all_lanes_waiting() && lane_at_slot[0] == tail)) @(posedge core_clk);
    wait_core(600);
    send_group_settled(1);
    ready_permille = 0;
    start_slots(tail, slot_count, delays);
    wait_lane_word(lagging_lane(), tail + 1, (12 * TAIL_HOLD_BLOCKS - 1) * CARRIERS + CARRIERS - 1);
    if (slot_received[tail] != 0)
      report_error($sformatf("stimulus: slot %0d sent %0d frames while tready was held", tail, slot_received[tail]));
    ready_permille = 1000;
    while (!(slot_received[tail] == expected_frames(tail, 1) || lane_at_slot[0] > tail + 1)) @(posedge core_clk);
    $display("%0.3f ns: %0d held frames of slot %0d sent, lanes at word %0d of slot %0d", $realtime,
             slot_received[tail], tail, lane_at_word[0], lane_at_slot[0]);
  endtask

  // drop check

  localparam int BANK_ROWS = 128;
  localparam int BANK_STREAMS = 8;
  localparam int HOLD_LIMIT = 8;

  // A block reaches the segmenter at most this long after its estimate, since
  // the entry register is 10 core cycles ahead of the packet buffer write.
  localparam int SEGMENTER_LAG_MAX = 10;

  // The window pin and its count of closed cycles are registered, so a
  // message sees the window as it was two edges before its open.
  localparam int WINDOW_LAG = 2;

  // A returned message's rows are walked back one a cycle, after those of the
  // message before it, so they count as taken this long after the return.
  localparam int FREE_MAX = 16;

  localparam int REFUSED_NONE = 0;
  localparam int REFUSED_NO_ROW = 1;
  localparam int REFUSED_EIGHT_HELD = 2;
  localparam int REFUSED_WINDOW = 3;

  // core_clk edges with the window high, as runs from first to last
  real window_high_first [$];
  real window_high_last [$];

  always @(posedge core_clk)
    if (slot_tx_window === 1'b1) begin
      if (window_high_last.size() > 0 && window_high_last[window_high_last.size() - 1] > $realtime - 1.5 * core_cycle)
        window_high_last[window_high_last.size() - 1] = $realtime;
      else begin
        window_high_first.push_back($realtime);
        window_high_last.push_back($realtime);
      end
    end

  // core cycles since the last edge with the window high, at time t
  function automatic real closed_at(real t);
    for (int i = window_high_first.size() - 1; i >= 0; i--)
      if (window_high_first[i] <= t)
        return (window_high_last[i] < t ? t - window_high_last[i] : 0.0) / core_cycle;
    return 1.0e9;
  endfunction

  // the longest that the window had been closed at any time from one time to another
  function automatic real window_closed_cycles(real from_time, real to_time);
    real longest;
    longest = closed_at(to_time);
    for (int i = window_high_first.size() - 1; i >= 0 && window_high_first[i] > from_time; i--)
      if (window_high_first[i] <= to_time && closed_at(window_high_first[i] - core_cycle) > longest)
        longest = closed_at(window_high_first[i] - core_cycle);
    return longest;
  endfunction

  function automatic int bank_of(int stream);
    return (stream % BEAMS) / 2;
  endfunction

  function automatic int rows_of(int f, int blocks);
    return (tx_header_bytes(f) + 28 * blocks + 63) / 64;
  endfunction

  function automatic longint key_of(int f);
    return message_key(tx_stream(f), message_order(tx_slot(f), tx_symbol(f), frame_start_block[f]));
  endfunction

  // block times and the latest time at which each message can still hold
  // rows, and each bank's messages in the first setting of their slots by open
  real block_times [];
  int block_base [];
  real message_open [];
  real message_last [];
  real message_freed [];
  int bank_messages [BEAMS / 2][$];

  // A message that never came has been dropped by its last block.
  task automatic estimate_messages();
    int blocks;
    blocks = 0;
    for (int f = 0; f < tx_count; f++) blocks += tx_blocks(f);
    block_times = new[blocks];
    block_base = new[tx_count];
    message_open = new[tx_count];
    message_last = new[tx_count];
    message_freed = new[tx_count];
    foreach (bank_messages[k]) bank_messages[k].delete();
    blocks = 0;
    for (int f = 0; f < tx_count; f++) begin
      block_base[f] = blocks;
      for (int b = 0; b < tx_blocks(f); b++) block_times[blocks + b] = block_time(f, b);
      blocks += tx_blocks(f);
      if (tx_variant(f) == slot_variant(tx_slot(f), 0)) bank_messages[bank_of(tx_stream(f))].push_back(f);
      message_open[f] = block_times[block_base[f]];
      message_last[f] = block_times[blocks - 1];
      if (sent_times.exists(key_of(f)))
        message_freed[f] = sent_times[key_of(f)] + real'(RETURN_MAX + FREE_MAX) * core_cycle;
      else
        message_freed[f] = message_last[f] + real'(FREE_MAX) * core_cycle;
    end
    foreach (bank_messages[k]) bank_messages[k].sort() with (message_open[item]);
  endtask

  // Rows taken in message m's bank at time t, by every message not yet freed
  // with the blocks that had come by then, and by m with those before t.
  function automatic int rows_taken(int m, int others [$], real t);
    int rows;
    rows = 0;
    foreach (others[i]) begin
      int f;
      int blocks;
      f = others[i];
      blocks = 0;
      if (f != m && message_freed[f] < t) continue;
      while (blocks < tx_blocks(f) &&
             (f == m ? block_times[block_base[f] + blocks] < t : block_times[block_base[f] + blocks] <= t))
        blocks++;
      if (blocks > 0) rows += rows_of(f, blocks);
    end
    return rows;
  endfunction

  // Whether the pool may have refused message m, by the frames seen: its
  // bank without a free row at its open or at a later block, counting a
  // spare for each of the bank's streams, or at its open eight messages of
  // its stream held, or two with the window closed for T.
  function automatic int pool_refusal(int m, output int least_free, output int held, output real closed);
    int others [$];
    real opened;
    real last;
    opened = message_open[m];
    last = message_last[m];
    held = 0;
    for (int i = 0; i < bank_messages[bank_of(tx_stream(m))].size(); i++) begin
      int f;
      f = bank_messages[bank_of(tx_stream(m))][i];
      if (message_open[f] > last) break;
      if (f != m && message_freed[f] < opened) continue;
      others.push_back(f);
      if (tx_stream(f) == tx_stream(m) && key_of(f) < key_of(m) && sent_times.exists(key_of(f)))
        held++;
    end
    least_free = BANK_ROWS - BANK_STREAMS - rows_taken(m, others, opened);
    foreach (others[i])
      for (int b = 0; b < tx_blocks(others[i]); b++) begin
        real t;
        int free_rows;
        t = block_times[block_base[others[i]] + b];
        if (t <= opened || t > last) continue;
        free_rows = BANK_ROWS - BANK_STREAMS - rows_taken(m, others, t);
        if (free_rows < least_free) least_free = free_rows;
      end
    closed = window_closed_cycles(opened - real'(WINDOW_LAG) * core_cycle,
                                  opened + real'(SEGMENTER_LAG_MAX - WINDOW_LAG) * core_cycle);
    if (least_free <= 0) return REFUSED_NO_ROW;
    if (held >= HOLD_LIMIT) return REFUSED_EIGHT_HELD;
    if (held >= 2 && closed >= real'(BLOCK_CYCLES * shorter_blocks(slot_rbs(tx_slot(m))))) return REFUSED_WINDOW;
    return REFUSED_NONE;
  endfunction

  // every drop recorded by check_drops
  int drops_checked = 0;
  int drops_by_reason [4];

  task automatic judge_drops();
    drops_checked = 0;
    foreach (drops_by_reason[r]) drops_by_reason[r] = 0;
    if (drop_frames.size() > 0) estimate_messages();
    foreach (drop_frames[i]) begin
      int f;
      int reason;
      int least_free;
      int held;
      real closed;
      f = drop_frames[i];
      reason = pool_refusal(f, least_free, held, closed);
      drops_checked++;
      drops_by_reason[reason]++;
      if (reason == REFUSED_NONE)
        report_error($sformatf("%s: slot %0d symbol %0d startPrbu %0d dropped with %0d free rows in its bank, %0d messages of the stream held and the window closed for %0.0f core cycles",
                               drop_places[i], tx_slot(f), tx_symbol(f), frame_start_block[f], least_free, held, closed));
    end
    if (drops_checked == 0) begin
      for (int k = 0; k < slot_count; k++)
        if ((slot_flags(k) & FLAG_CHECK_DROPS) != 0) begin
          report_error("no message dropped in the slots of the drop check, so it never ran");
          break;
        end
    end else
      $display("%0d drops checked against the row pool: %0d without a free row, %0d with eight held, %0d with two held and the window closed, %0d unexplained",
               drops_checked, drops_by_reason[REFUSED_NO_ROW], drops_by_reason[REFUSED_EIGHT_HELD],
               drops_by_reason[REFUSED_WINDOW], drops_by_reason[REFUSED_NONE]);
  endtask

  // The symbol after the tail must lose messages to the empty pool, and only
  // those, so every message for which the pool had rows arrives.
  task automatic check_tail_drops();
    int k;
    int arrived;
    int dropped;
    int with_rows;
    int recorded;
    int most_dropped;
    int least_arrived;
    k = slot_count - 2;
    arrived = 0;
    dropped = 0;
    with_rows = 0;
    recorded = 0;
    most_dropped = -BANK_ROWS;
    least_arrived = BANK_ROWS;
    foreach (drop_frames[i])
      if (tx_slot(drop_frames[i]) == k) recorded++;
    estimate_messages();
    for (int f = 0; f < tx_count; f++) begin
      int least_free;
      int held;
      real closed;
      bit sent;
      if (tx_slot(f) != k || tx_variant(f) != slot_variant(k, 0) || tx_symbol(f) != 0) continue;
      sent = sent_times.exists(key_of(f));
      if (pool_refusal(f, least_free, held, closed) == REFUSED_NONE) begin
        with_rows++;
        if (!sent)
          report_error($sformatf("slot %0d stream %0d startPrbu %0d never arrived, with %0d free rows in its bank",
                                 k, tx_stream(f), frame_start_block[f], least_free));
      end
      if (sent) begin
        arrived++;
        if (least_free < least_arrived) least_arrived = least_free;
      end else begin
        dropped++;
        if (least_free > most_dropped) most_dropped = least_free;
      end
    end
    $display("slot %0d: %0d messages arrived and %0d were dropped, and the pool had rows for %0d", k, arrived,
             dropped, with_rows);
    if (arrived > 0)
      $display("slot %0d: every message that arrived found %0d or more free rows in its bank", k, least_arrived);
    if (dropped > 0)
      $display("slot %0d: every dropped message found its bank %0d or more rows short", k, -most_dropped);
    if (dropped == 0)
      report_error($sformatf("slot %0d: no message dropped, so the pool never ran out", k));
    if (recorded != dropped)
      report_error($sformatf("slot %0d: %0d messages never arrived and %0d of them showed as a SEQ_ID gap", k,
                             dropped, recorded));
  endtask

  // early closes at RB_COUNT 273, a short symbol in slots 0 to 2 and CONTROL
  // writes from slot 3
  localparam int EARLY_CONTROL_SLOT = 3;
  localparam int EARLY_CLEAR_BLOCK = 6;
  localparam int EARLY_SET_BLOCK = 7;
  localparam int EARLY_WINDOW_HIGH = 700;

  // The window closes this long after the first lane word of slot 3, so that it
  // opens 1,178 core cycles after each set of messages behind a CONTROL write
  // closes. The last set of a symbol then has about 400 core cycles of open
  // window before the next symbol opens its first message.
  localparam int EARLY_WINDOW_DELAY = 582;

  real early_write_start [MAX_SLOTS];
  real early_write_end [MAX_SLOTS];

  task automatic run_early_close();
    int rb_count;
    int least;
    int expected;
    name_missing = 1;
    rb_count = slot_rbs(EARLY_CONTROL_SLOT);
    least = 16 * longest_beats(rb_count) + limit_overhead;
    limit_time = real'(BLOCK_CYCLES * shorter_blocks(rb_count)) * core_cycle;
    for (int p = 0; p < 3; p++) begin
      open_min[p] = 1 << 30;
      open_max[p] = 0;
    end
    zero_delays();
    send_group_settled(0);

    // short symbol, every eth_clk cycle open
    limit_pattern = 1;
    limit_measure = 1;
    start_slots(0, EARLY_CONTROL_SLOT, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == EARLY_CONTROL_SLOT)) @(posedge core_clk);
    expected = expected_frames(EARLY_CONTROL_SLOT - 1, 1);
    for (int c = 0; c < 8000 && slot_received[EARLY_CONTROL_SLOT - 1] < expected; c++)
      @(posedge core_clk);
    limit_pattern = 0;
    wait_core(600);

    // CONTROL writes, the window high for 700 of every T
    start_slots(EARLY_CONTROL_SLOT, slot_count, delays);
    fork
      early_control_writes();
    join_none
    wait_lane_word(0, EARLY_CONTROL_SLOT, 0);
    wait_core(EARLY_WINDOW_DELAY);
    limit_pattern = 2;
    while (slot_finished[slot_count - 1] < LANES) begin
      set_window(0);
      wait_core(LIMIT_CORE_CYCLES - EARLY_WINDOW_HIGH);
      set_window(1);
      wait_core(EARLY_WINDOW_HIGH);
    end
    limit_pattern = 0;
    wait_core(4000);
    limit_measure = 0;

    $display("open eth_clk cycles in T = %0d core cycles, limit %0d: short symbol %0d to %0d, CONTROL writes with the window high for %0d, %0d to %0d, overall from %0d",
             BLOCK_CYCLES * shorter_blocks(rb_count), least, open_min[1], open_max[1], EARLY_WINDOW_HIGH,
             open_min[2], open_max[2], open_min[0]);
    if (open_min[1] == 1 << 30 || open_min[2] == 1 << 30)
      report_error("stimulus: no interval of T measured in one of the parts");
    else if (open_min[0] < least)
      report_error($sformatf("stimulus below the transmit limit: %0d open cycles in an interval of T", open_min[0]));
  endtask

  task automatic early_control_writes();
    for (int k = EARLY_CONTROL_SLOT; k < slot_count; k++) begin
      wait_lane_word(0, k, 12 * CARRIERS * EARLY_CLEAR_BLOCK);
      early_write_start[k] = $realtime;
      send_group(1 + 2 * (k - EARLY_CONTROL_SLOT));
      wait_lane_word(0, k, 12 * CARRIERS * EARLY_SET_BLOCK);
      send_group(2 + 2 * (k - EARLY_CONTROL_SLOT));
      early_write_end[k] = $realtime;
    end
  endtask

  task automatic report_lost_blocks(int k, int symbol, int stream, int first, int last);
    report_error($sformatf("slot %0d symbol %0d stream %0d: blocks %0d to %0d, combined with CONTROL at 1, never arrived",
                           k, symbol, stream, first, last));
  endtask

  // Blocks of the CONTROL slots that must arrive, with the bounds of the
  // control run. Lost blocks are reported in runs per symbol and stream.
  task automatic check_early_blocks(int clear_block, int set_block);
    int run_slot [STREAMS];
    int run_symbol [STREAMS];
    int run_first [STREAMS];
    int run_last [STREAMS];
    int required [MAX_SLOTS];
    foreach (run_first[s]) run_first[s] = -1;
    foreach (required[k]) required[k] = 0;
    for (int f = 0; f < tx_count; f++) begin
      int k;
      int stream;
      int start;
      real combined;
      bit lost;
      k = tx_slot(f);
      if ((slot_flags(k) & FLAG_BLOCKS) == 0) continue;
      stream = tx_stream(f);
      start = frame_start_block[f];
      combined = open_time(f) - real'(L_IN) * core_cycle;
      lost = 0;
      if (combined < early_write_start[k] - real'(BLOCK_CYCLES) * core_cycle ||
          combined > early_write_end[k] + real'(2 * BLOCK_CYCLES) * core_cycle) begin
        required[k]++;
        lost = !received.exists(expected_key(f) | (longint'(k & 255) << 56));
      end
      if (run_first[stream] >= 0 && !(lost && run_slot[stream] == k && run_symbol[stream] == tx_symbol(f) &&
                                      run_last[stream] + 1 == start)) begin
        report_lost_blocks(run_slot[stream], run_symbol[stream], stream, run_first[stream], run_last[stream]);
        run_first[stream] = -1;
      end
      if (lost) begin
        if (run_first[stream] < 0) begin
          run_slot[stream] = k;
          run_symbol[stream] = tx_symbol(f);
          run_first[stream] = start;
        end
        run_last[stream] = start;
      end
    end
    for (int s = 0; s < STREAMS; s++)
      if (run_first[s] >= 0) report_lost_blocks(run_slot[s], run_symbol[s], s, run_first[s], run_last[s]);
    for (int k = 0; k < slot_count; k++) begin
      if ((slot_flags(k) & FLAG_BLOCKS) == 0) continue;
      $display("slot %0d: CONTROL cleared at block %0d and set at block %0d, %0d blocks sent, %0d of them required",
               k, clear_block, set_block, slot_received[k], required[k]);
      if (required[k] == 0)
        report_error($sformatf("slot %0d: no block must arrive, so the check cannot run", k));
    end
  endtask

  // open eth_clk cycles in every interval of T from start_limit_count on
  task automatic start_limit_count(int rb_count);
    limit_time = real'(BLOCK_CYCLES * shorter_blocks(rb_count)) * core_cycle;
    open_times.delete();
    open_patterns.delete();
    for (int p = 0; p < 3; p++) begin
      open_min[p] = 1 << 30;
      open_max[p] = 0;
    end
    limit_pattern = 0;
    limit_measure = 1;
  endtask

  task automatic stop_limit_count(int rb_count);
    int least;
    least = 16 * longest_beats(rb_count) + limit_overhead;
    limit_measure = 0;
    $display("open eth_clk cycles in T = %0d core cycles, limit %0d: %0d to %0d",
             BLOCK_CYCLES * shorter_blocks(rb_count), least, open_min[0], open_max[0]);
    if (open_min[0] == 1 << 30)
      report_error("stimulus: no interval of T measured");
    else if (open_min[0] < least)
      report_error($sformatf("stimulus below the transmit limit: %0d open cycles in an interval of T", open_min[0]));
  endtask

  // single early closes at RB_COUNT 273 with the tag, and the window low once
  // for 1,630 core cycles, which leaves 674 open, 147 eth_clk cycles, in an
  // interval of T
  localparam int GAP_CYCLES = 1630;

  // Waiting for the word driven five lane clocks ahead of the gap word puts
  // the window's first 0 at the core_clk edge 16 cycles ahead of the lane
  // clock edge that samples the gap word.
  localparam int GAP_LEAD = 16;
  localparam int GAP_LEAD_WORDS = 5;

  int gap_slot = -1;
  int gap_block = -1;
  real gap_fall_time = 0.0;

  // carrier 0's last word of a block
  function automatic int last_word_of(int block);
    return ((block + 1) * 12 - 1) * CARRIERS;
  endfunction

  task automatic window_gap(int k, int block);
    gap_slot = k;
    gap_block = block;
    wait_lane_word(lagging_lane(), k, last_word_of(block) - GAP_LEAD_WORDS);
    set_window(0);
    @(posedge core_clk);
    gap_fall_time = $realtime;
    wait_core(GAP_CYCLES - 1);
    set_window(1);
  endtask

  task automatic report_window_gap();
    int index;
    real sampled;
    real lead;
    index = slot_base_word[gap_slot] + last_word_of(gap_block);
    sampled = 0.0;
    for (int n = 0; n < LANES; n++)
      if (word_time[index * LANES + n] > sampled) sampled = word_time[index * LANES + n];
    lead = (sampled - gap_fall_time) / core_cycle;
    $display("window low for %0d core cycles from %0.1f core cycles before the last lane's word of block %0d sampled on carrier 0 in slot %0d",
             GAP_CYCLES, lead, gap_block, gap_slot);
    if (lead < real'(GAP_LEAD) - 0.5 || lead > real'(GAP_LEAD) + 0.5)
      report_error($sformatf("stimulus: window fell %0.1f core cycles before the gap word, not %0d", lead, GAP_LEAD));
  endtask

  // first slots at the full lane rate after a slot of one block
  task automatic start_full_rate();
    zero_delays();
    send_group_settled(0);
    start_slots(0, 1, delays);
    while (!(all_lanes_waiting() && lane_at_slot[0] == 1)) @(posedge core_clk);
    wait_core(600);
    start_limit_count(slot_rbs(1));
    start_slots(1, slot_count, delays);
  endtask

  task automatic stop_full_rate();
    while (slot_finished[slot_count - 1] < LANES) @(posedge core_clk);
    wait_core(4000);
    stop_limit_count(slot_rbs(1));
  endtask

  // Slot 2 carries 23 blocks and slot 3 a full symbol at once behind it. The
  // window falls as slot 2's 17-block set closes, so that set is still held
  // when slot 3's first message opens and fills.
  localparam int CUT_SLOT = 2;
  localparam int CUT_WINDOW_BLOCK = 16;

  task automatic run_cut_symbol();
    name_missing = 1;
    start_full_rate();
    window_gap(CUT_SLOT, CUT_WINDOW_BLOCK);
    stop_full_rate();
  endtask

  // CONTROL is cleared as block 5 of slot 2 goes by and set a block time later.
  // The window falls as the symbol's last set fills, so that set is still held
  // when slot 3 opens its first message.
  localparam int GAP_SLOT = 2;
  localparam int GAP_CLEAR_BLOCK = 5;
  localparam int GAP_SET_BLOCK = 6;
  localparam int GAP_WINDOW_BLOCK = 261;

  task automatic run_control_gap();
    name_missing = 1;
    start_full_rate();
    wait_lane_word(0, GAP_SLOT, 12 * CARRIERS * GAP_CLEAR_BLOCK);
    early_write_start[GAP_SLOT] = $realtime;
    send_group(1);
    wait_lane_word(0, GAP_SLOT, 12 * CARRIERS * GAP_SET_BLOCK);
    send_group(2);
    early_write_end[GAP_SLOT] = $realtime;
    window_gap(GAP_SLOT, GAP_WINDOW_BLOCK);
    stop_full_rate();
  endtask

  // CONTROL is cleared as block 14 of slot 2 goes by and set a block time
  // later. The window falls as the message of blocks 257 to 272 fills, so
  // that it closes at the end of the symbol and the 2-block symbol of slot 3
  // closes 2 blocks later, both held when slot 4 opens its first message.
  localparam int SHORT_CLEAR_BLOCK = 14;
  localparam int SHORT_SET_BLOCK = 15;
  localparam int SHORT_WINDOW_BLOCK = 270;

  task automatic run_control_short();
    name_missing = 1;
    start_full_rate();
    wait_lane_word(0, GAP_SLOT, 12 * CARRIERS * SHORT_CLEAR_BLOCK);
    early_write_start[GAP_SLOT] = $realtime;
    send_group(1);
    wait_lane_word(0, GAP_SLOT, 12 * CARRIERS * SHORT_SET_BLOCK);
    send_group(2);
    early_write_end[GAP_SLOT] = $realtime;
    window_gap(GAP_SLOT, SHORT_WINDOW_BLOCK);
    stop_full_rate();
  endtask

  // The clearing write must discard the block that it lands on alone.
  task automatic check_gap_split(int clear_block);
    bit cleared [STREAMS];
    int others [STREAMS];
    int exact;
    foreach (cleared[s]) begin
      cleared[s] = 0;
      others[s] = 0;
    end
    for (int f = 0; f < tx_count; f++) begin
      if (tx_slot(f) != GAP_SLOT || received.exists(expected_key(f) | (longint'(GAP_SLOT & 255) << 56))) continue;
      if (frame_start_block[f] == clear_block) cleared[tx_stream(f)] = 1;
      else others[tx_stream(f)]++;
    end
    exact = 0;
    foreach (cleared[s])
      if (cleared[s] && others[s] == 0) exact++;
    $display("slot %0d: block %0d alone discarded on %0d of %0d streams", GAP_SLOT, clear_block, exact, STREAMS);
    if (exact != STREAMS)
      report_error($sformatf("stimulus: CONTROL at 0 did not discard block %0d alone on every stream", clear_block));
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
    judge_drops();
    if (test_name == "control") check_control_blocks();
    if (test_name == "short_symbol") check_tail_drops();
    if (test_name == "early_close") check_early_blocks(EARLY_CLEAR_BLOCK, EARLY_SET_BLOCK);
    if (test_name == "control_gap") check_early_blocks(GAP_CLEAR_BLOCK, GAP_SET_BLOCK);
    if (test_name == "control_short") check_early_blocks(SHORT_CLEAR_BLOCK, SHORT_SET_BLOCK);
    if (test_name == "cut_symbol" || test_name == "control_gap" || test_name == "control_short") report_window_gap();
    if (test_name == "control_gap") check_gap_split(GAP_CLEAR_BLOCK);
    if (test_name == "control_short") check_gap_split(SHORT_CLEAR_BLOCK);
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
      block_order[s] = 0;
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
      "section_id": run_section_id();
      "control": run_control();
      "reset_edges": begin gaps_allowed = 1; run_reset_edges(); end
      "header_state": run_header_state();
      "tx_overhead": run_tx_overhead();
      "short_symbol": run_short_symbol();
      "early_close": run_early_close();
      "cut_symbol": run_cut_symbol();
      "control_gap": run_control_gap();
      "control_short": run_control_short();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    drain_and_finish();
  end

endmodule
