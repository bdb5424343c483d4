module beam_combine_tb;

  parameter int BEAMS = 4;

  localparam int WIDTH = BEAMS * 32;
  localparam int VALUES = 2 * BEAMS;
  localparam int START_CYCLE = 30;
  localparam int RING = 64;
  localparam int LATENCY_LIMIT = 9;
  localparam int FIRST = 0;
  localparam int LAST = 1;
  localparam int SLOT = 2;
  localparam int NONE = -1;
  localparam int JUNK = -2;

  // slot_sync order at the combiner's inputs, the interface's order moved by
  // the input register and the partitions' 10 cycles
  localparam int SYNC_LEAD = 11;
  localparam int SYNC_GAP = 54;

  // clock and ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  slot_sync = 1'b0;
  logic [8*WIDTH-1:0]    lane_data = '0;
  logic [7:0]            lane_valid = '0;
  logic [7:0]            lane_first = '0;
  logic [7:0]            lane_last = '0;
  logic [7:0]            lane_slot = '0;
  logic                  rb_valid;
  logic [1:0]            rb_carrier;
  logic [BEAMS*224-1:0]  rb_data;
  logic                  sym_start;
  logic                  sym_slot;
  logic                  sym_end;
  logic                  stream_abort;
  logic [7:0]            lane_locked;

  beam_combine #(
    .BEAMS(BEAMS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_sync   (slot_sync),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_slot   (lane_slot),
    .rb_valid    (rb_valid),
    .rb_carrier  (rb_carrier),
    .rb_data     (rb_data),
    .sym_start   (sym_start),
    .sym_slot    (sym_slot),
    .sym_end     (sym_end),
    .stream_abort(stream_abort),
    .lane_locked (lane_locked)
  );

  real half_period = 339.084;

  always begin
    #(half_period * 1ps);
    clk = ~clk;
  end

  // scenario
  string test_name = "skew0";
  int    rb_per_symbol = 12;
  int    symbols_per_slot = 3;
  int    symbol_words = 48 * 12;
  int    slot_words = 3 * 48 * 12;
  int    insert_lane = -1;
  int    insert_word = 0;
  int    insert_count = 0;
  int    inserted = 0;
  int    sync_skip = -1;
  bit    sync_at [int];
  int    seed = 1;
  int    slots = 4;
  int    gap_rate = 0;
  int    delay_base [8];
  int    change_word [8];
  int    delay_extra [8];
  int    fault_lane [$];
  int    fault_word [$];
  int    fault_kind [$];
  int    fault_value [$];
  int    reset_from [$];
  int    reset_to [$];
  int    reset_lock_word [$];
  int    aborts_min = 0;
  int    aborts_max = 0;
  int    blocks_expected = -1;
  int    words = 0;
  int    base_time [];

  // checking state
  int errors = 0;
  int edges = 0;
  int pointer [8];
  int arrival [8];
  bit armed [8];
  int held [8][$];
  bit lock_enable_model = 1'b0;
  bit sync_fresh_model = 1'b0;
  int reads = 0;
  int abort_at = -1;
  int aborts_predicted = 0;
  int aborts_seen = 0;
  int position_next = 0;
  bit in_symbol = 1'b0;
  int read_total = 0;
  int history [RING][VALUES];
  int blocks_seen = 0;
  int blocks_common_last = 0;
  bit epoch_common = 1'b0;
  int latency_min = 1000;
  int latency_max = 0;
  int read_first_cycle = -1;
  int read_last_cycle = -1;
  int read_epoch_count = 0;
  int slot_start_cycle [$];
  int slot_start_word [$];

  bit                   expect_rb [RING];
  bit [1:0]             expect_carrier [RING];
  logic [BEAMS*224-1:0] expect_data [RING];
  bit                   expect_start [RING];
  bit                   expect_slot [RING];
  bit                   expect_end [RING];
  bit                   expect_abort [RING];
  bit                   expect_foreign [RING];
  int                   expect_port [RING];
  int                   expect_word [RING];
  bit [7:0]             expect_locked [RING];

  // hashing
  function automatic int unsigned mix(input int unsigned x);
    int unsigned y;
    y = x;
    y = y ^ (y >> 16);
    y = y * 32'h7feb352d;
    y = y ^ (y >> 15);
    y = y * 32'h846ca68b;
    y = y ^ (y >> 16);
    return y;
  endfunction

  function automatic int unsigned hash(input int a, input int b, input int c, input int d);
    return mix(mix(mix(mix(seed ^ a) ^ b) ^ c) ^ d);
  endfunction

  function automatic int signed16(input int unsigned r);
    int x;
    x = int'(r & 32'hffff);
    if (x >= 32768) begin
      x = x - 65536;
    end
    return x;
  endfunction

  // directed sums for compression cases
  function automatic int target(input int pattern, input int sc, input int value, input int unsigned r);
    int t;
    case (pattern)
      0: begin
        t = int'(r % 512) - 256;
        if (sc == 0 && value == 0) t = -256;
        if (sc == 1 && value == 1) t = 255;
      end
      1: begin
        t = int'(r % 41) - 20;
        if (sc == 5 && value == 0) t = 511;
        if (sc == 6 && value == 1) t = 3;
        if (sc == 7 && value == 1) t = -3;
        if (sc == 8 && value == 0) t = -257;
      end
      2: begin
        t = int'(r % 524281) - 262144;
        if (sc == 0 && value == 0) t = -262144;
        if (sc == 1 && value == 0) t = 262136;
      end
      3: begin
        t = -int'(r % 70000) - 1;
      end
      default: begin
        t = int'(r % 512) - 256;
        if (sc == 3 && value == 0) t = 256;
      end
    endcase
    return t;
  endfunction

  // split a sum over the eight lanes, each within 16 bits
  function automatic int split(input int t, input int lane);
    int base;
    int rest;
    base = (t >= 0) ? t / 8 : -((-t + 7) / 8);
    rest = t - 8 * base;
    return base + ((lane < rest) ? 1 : 0);
  endfunction

  function automatic int sample(input int lane, input int word, input int value);
    int symbol;
    int place;
    int rb;
    int carrier;
    int sc;
    int mode;
    int unsigned block_hash;
    int unsigned r;
    symbol = word / symbol_words;
    place = word % symbol_words;
    rb = place / 48;
    carrier = place % 4;
    sc = (place % 48) / 4;
    block_hash = hash(symbol, rb * 4 + carrier, 17, 1);
    mode = int'(block_hash % 8);
    r = hash(lane, word, value, 2);
    if (mode < 3) begin
      return signed16(r);
    end
    if (mode < 6) begin
      return signed16(r) >>> (15 - int'((block_hash >> 8) % 16));
    end
    return split(target(int'((block_hash >> 12) % 5), sc, value, hash(word, value, 5, 3)), lane);
  endfunction

  function automatic bit marker(input int lane, input int word, input int kind);
    int place;
    bit value;
    place = word % symbol_words;
    case (kind)
      FIRST: value = (place == 0);
      LAST: value = (place == symbol_words - 1);
      default: value = (place == 0) && ((word / symbol_words) % symbols_per_slot == 0);
    endcase
    foreach (fault_lane[index]) begin
      if (fault_lane[index] == lane && fault_word[index] == word && fault_kind[index] == kind) begin
        value = fault_value[index][0];
      end
    end
    return value;
  endfunction

  function automatic int port_cycle(input int lane, input int word);
    int delay;
    delay = delay_base[lane];
    if (word >= change_word[lane]) begin
      delay = delay + delay_extra[lane];
    end
    return START_CYCLE + 3 * (base_time[word] + delay);
  endfunction

  function automatic bit reset_released(input int cycle);
    foreach (reset_from[index]) begin
      if (cycle >= reset_from[index] && cycle < reset_to[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // reference compression of one beam's 24 values
  function automatic logic [223:0] reference_block(input int values [24]);
    logic [223:0] block;
    int exponent;
    int round;
    int mantissa [24];
    bit found;
    found = 1'b0;
    exponent = 10;
    for (int e = 0; e <= 10; e++) begin
      bit fits;
      fits = 1'b1;
      for (int index = 0; index < 24; index++) begin
        if ((values[index] >>> e) < -256 || (values[index] >>> e) > 255) begin
          fits = 1'b0;
        end
      end
      if (fits && !found) begin
        found = 1'b1;
        exponent = e;
      end
    end
    round = (exponent == 0) ? 0 : (1 << (exponent - 1));
    for (int index = 0; index < 24; index++) begin
      mantissa[index] = (values[index] + round) >>> exponent;
      if (mantissa[index] > 255) mantissa[index] = 255;
      if (mantissa[index] < -256) mantissa[index] = -256;
    end
    block = '0;
    block[7:0] = 8'(exponent);
    for (int position = 0; position < 216; position++) begin
      block[8 * (1 + position / 8) + 7 - position % 8] = mantissa[position / 9][8 - position % 9];
    end
    return block;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", edges, message);
    end
  endtask

  task automatic check_reference(input int values [24], input int exponent, input int index, input int mantissa);
    logic [223:0] block;
    int found;
    block = reference_block(values);
    found = 0;
    for (int position = 0; position < 9; position++) begin
      found = (found << 1) | int'(block[8 * (1 + (9 * index + position) / 8) + 7 - (9 * index + position) % 8]);
    end
    if (found >= 256) found = found - 512;
    if (int'(block[7:0]) != exponent || found != mantissa) begin
      fail($sformatf("reference: exponent %0d mantissa %0d, expected %0d and %0d", block[7:0], found, exponent, mantissa));
    end
  endtask

  // hand-worked compression cases
  task automatic reference_cases();
    int values [24];
    logic [223:0] block;
    values = '{default: 0};
    values[10] = 511;
    values[13] = 3;
    values[15] = -3;
    check_reference(values, 1, 10, 255);
    check_reference(values, 1, 13, 2);
    check_reference(values, 1, 15, -1);
    values = '{default: 0};
    values[0] = -262144;
    values[1] = 262136;
    values[2] = 1023;
    values[3] = -513;
    check_reference(values, 10, 0, -256);
    check_reference(values, 10, 1, 255);
    check_reference(values, 10, 2, 1);
    check_reference(values, 10, 3, -1);
    values = '{default: 0};
    values[0] = -256;
    values[1] = 255;
    values[2] = -1;
    check_reference(values, 0, 0, -256);
    check_reference(values, 0, 1, 255);
    check_reference(values, 0, 2, -1);
    values = '{default: 0};
    values[0] = -257;
    values[1] = 256;
    check_reference(values, 1, 0, -128);
    check_reference(values, 1, 1, 128);
    values = '{default: 0};
    values[5] = 1000;
    check_reference(values, 2, 5, 250);
    values = '{default: 0};
    values[0] = -256;
    values[1] = 1;
    values[23] = 255;
    block = reference_block(values);
    if (block[15:8] != 8'h80 || block[23:16] != 8'h00 || block[31:24] != 8'h40 || block[223:216] != 8'hff || block[215:208] != 8'h00) begin
      fail("reference: byte packing");
    end
  endtask

  // scenarios
  task automatic configure();
    int leader;
    int lagger;
    int skew;
    for (int lane = 0; lane < 8; lane++) begin
      delay_base[lane] = 0;
      change_word[lane] = 1 << 30;
      delay_extra[lane] = 0;
    end
    reset_from.push_back(0);
    reset_to.push_back(8);
    leader = int'(hash(7, 7, 7, 7) % 8);
    lagger = (leader + 1 + int'(hash(8, 8, 8, 8) % 7)) % 8;
    case (test_name)
      "skew0": begin
        slots = 3;
        gap_rate = 40;
        blocks_expected = slots * symbols_per_slot * rb_per_symbol * 4;
      end
      "skew510", "skew511", "skew512": begin
        skew = test_name.substr(4, 6).atoi();
        slots = 3;
        for (int lane = 0; lane < 8; lane++) begin
          delay_base[lane] = int'(hash(lane, 9, 9, 9) % (skew + 1));
        end
        delay_base[leader] = 0;
        delay_base[lagger] = skew;
        blocks_expected = slots * symbols_per_slot * rb_per_symbol * 4;
      end
      "skew513": begin
        slots = 4;
        for (int lane = 0; lane < 8; lane++) begin
          delay_base[lane] = 100 + int'(hash(lane, 10, 10, 10) % 401);
        end
        delay_base[leader] = 0;
        delay_base[lagger] = 513;
        change_word[leader] = 2 * slot_words;
        delay_extra[leader] = 413;
        aborts_min = 1;
        aborts_max = 8;
      end
      "markers": begin
        slots = 8;
        gap_rate = 20;
        for (int lane = 0; lane < 8; lane++) begin
          delay_base[lane] = int'(hash(lane, 11, 11, 11) % 201);
        end
        add_fault(1, 4 * symbol_words, FIRST, 0);
        add_fault(4, 7 * symbol_words + 1, SLOT, 1);
        add_fault(6, 10 * symbol_words, SLOT, 1);
        add_fault(3, 12 * symbol_words, SLOT, 0);
        add_fault(5, 16 * symbol_words - 1, LAST, 0);
        for (int lane = 0; lane < 8; lane++) begin
          add_fault(lane, 19 * symbol_words, FIRST, 0);
        end
        aborts_min = 5;
        aborts_max = 5;
      end
      "drift": begin
        slots = 3;
        for (int lane = 0; lane < 8; lane++) begin
          delay_base[lane] = int'(hash(lane, 16, 16, 16) % 300);
          change_word[lane] = slot_words + 50;
          delay_extra[lane] = 400;
        end
        delay_base[leader] = 300;
        delay_extra[leader] = 0;
        blocks_expected = slots * symbols_per_slot * rb_per_symbol * 4;
      end
      "reset300": begin
        configure_resets(300, '{-60, -12, -11, -10, -4, -1, 0, 1, 2, 3, 451, 897, 898, 899, 900, 901, 902, 906});
      end
      "reset_short": begin
        set_geometry(8, 1);
        configure_resets(150, '{-60, -11, -10, 0, 1, 2, 150, 449, 450, 451});
      end
      "late_marker", "late_nosync": begin
        set_geometry(8, 1);
        slots = 8;
        gap_rate = 20;
        for (int lane = 0; lane < 8; lane++) begin
          delay_base[lane] = int'(hash(lane, 17, 17, 17) % 41);
        end
        delay_base[lagger] = 60;
        insert_lane = lagger;
        insert_word = 3 * slot_words;
        insert_count = 4;
        change_word[lagger] = insert_word;
        delay_extra[lagger] = insert_count;
        aborts_min = 1;
        aborts_max = 1;
        // slot 3 is lost with the last block of slot 2, which is in flight at the loss
        blocks_expected = (slots - 1) * symbols_per_slot * rb_per_symbol * 4 - 1;
        if (test_name == "late_nosync") begin
          sync_skip = 4;
          blocks_expected = blocks_expected - symbols_per_slot * rb_per_symbol * 4;
        end
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    words = slots * slot_words;
    base_time = new[words];
    for (int word = 0; word < words; word++) begin
      base_time[word] = (word == 0) ? 0 : base_time[word - 1] + 1;
      if (gap_rate > 0 && int'(hash(word, 12, 12, 12) % 1000) < gap_rate) begin
        base_time[word] = base_time[word] + 1 + int'(hash(word, 13, 13, 13) % 4);
      end
    end
    plan_sync();
  endtask

  task automatic set_geometry(input int blocks, input int symbols);
    rb_per_symbol = blocks;
    symbols_per_slot = symbols;
    symbol_words = 48 * blocks;
    slot_words = symbols * symbol_words;
  endtask

  // one slot_sync pulse a slot, as late as the order allows
  task automatic plan_sync();
    int first_port;
    int last_port;
    int previous_last;
    previous_last = -(1 << 30);
    for (int slot = 0; slot < slots; slot++) begin
      first_port = 1 << 30;
      last_port = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (port_cycle(lane, slot * slot_words) < first_port) first_port = port_cycle(lane, slot * slot_words);
        if (port_cycle(lane, slot * slot_words) > last_port) last_port = port_cycle(lane, slot * slot_words);
      end
      if (first_port - SYNC_LEAD < previous_last + SYNC_GAP) begin
        fail($sformatf("no room for the slot_sync of slot %0d", slot));
      end
      if (slot != sync_skip) begin
        sync_at[first_port - SYNC_LEAD] = 1'b1;
      end
      previous_last = last_port;
    end
  endtask

  function automatic bit sync_pulse(input int cycle);
    return sync_at.exists(cycle) && reset_released(cycle);
  endfunction

  task automatic add_fault(input int lane, input int word, input int kind, input int value);
    fault_lane.push_back(lane);
    fault_word.push_back(word);
    fault_kind.push_back(kind);
    fault_value.push_back(value);
  endtask

  // reset released at points between the leading and the lagging slot markers
  // The leading lanes' slot_sync falls inside the reset unless the reset ends
  // before it, and every lane then locks at the next slot.
  task automatic configure_resets(input int skew, input int given [$]);
    int offsets [$];
    int stride;
    int slot_port;
    stride = 0;
    offsets = given;
    void'($value$plusargs("stride=%d", stride));
    if (stride > 0) begin
      offsets.delete();
      for (int offset = -SYNC_LEAD - 3; offset <= 3 * skew + 3; offset += stride) begin
        offsets.push_back(offset);
      end
    end
    slots = 2 * offsets.size() + 2;
    for (int lane = 0; lane < 8; lane++) begin
      delay_base[lane] = (lane % 2 == 0) ? 0 : skew;
    end
    foreach (offsets[index]) begin
      slot_port = START_CYCLE + 3 * (2 * index + 1) * slot_words;
      reset_from.push_back(slot_port - 100);
      reset_to.push_back(slot_port + offsets[index]);
      if (offsets[index] <= -SYNC_LEAD) begin
        reset_lock_word.push_back((2 * index + 1) * slot_words);
      end else begin
        reset_lock_word.push_back((2 * index + 2) * slot_words);
      end
    end
  endtask

  // expected outputs
  task automatic kill_from(input int cycle, input int last_cycle);
    for (int later = cycle; later <= last_cycle; later++) begin
      expect_rb[later % RING] = 1'b0;
      expect_start[later % RING] = 1'b0;
      expect_slot[later % RING] = 1'b0;
      expect_end[later % RING] = 1'b0;
      expect_abort[later % RING] = 1'b0;
      expect_foreign[later % RING] = 1'b0;
    end
  endtask

  task automatic clear_lock();
    for (int lane = 0; lane < 8; lane++) begin
      armed[lane] = 1'b0;
      held[lane].delete();
    end
    reads = 0;
  endtask

  // lanes lock only at slot markers behind a slot_sync pulse with no slot
  // marker of any lane between them and the loss of lock
  task automatic relock_step(input int cycle, input bit lost);
    bit pulse;
    bit seen;
    pulse = sync_pulse(cycle - 1);
    seen = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (arrival[lane] != NONE && reset_released(cycle - 1) && marker(lane, arrival[lane], SLOT)) seen = 1'b1;
    end
    if (pulse) begin
      lock_enable_model = 1'b1;
    end else if (lost) begin
      lock_enable_model = sync_fresh_model & !seen;
    end
    if (pulse) begin
      sync_fresh_model = 1'b1;
    end else if (seen) begin
      sync_fresh_model = 1'b0;
    end
  endtask

  task automatic compress_word(input int cycle, input int word_index [8], input bit common);
    int position;
    bit word_in_symbol;
    bit first;
    bit last;
    bit slot;
    int out;
    int latest;
    first = marker(0, word_index[0], FIRST);
    last = marker(0, word_index[0], LAST);
    slot = marker(0, word_index[0], SLOT);
    latest = 0;
    for (int value = 0; value < VALUES; value++) begin
      history[read_total % RING][value] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      for (int value = 0; value < VALUES; value++) begin
        history[read_total % RING][value] += sample(lane, word_index[lane], value);
      end
      if (port_cycle(lane, word_index[lane]) > latest) latest = port_cycle(lane, word_index[lane]);
    end
    position = first ? 0 : position_next;
    word_in_symbol = first | in_symbol;
    out = (cycle + 8) % RING;
    if (first) begin
      expect_start[out] = 1'b1;
      expect_slot[out] = slot;
      expect_word[out] = word_index[0];
      expect_foreign[out] = !common;
    end
    if (word_in_symbol && position / 4 == 11) begin
      expect_rb[out] = 1'b1;
      expect_carrier[out] = 2'(position % 4);
      expect_port[out] = latest;
      expect_foreign[out] = !common;
      for (int beam = 0; beam < BEAMS; beam++) begin
        int values [24];
        for (int sc = 0; sc < 12; sc++) begin
          values[2 * sc] = history[(read_total - 44 + 4 * sc) % RING][2 * beam];
          values[2 * sc + 1] = history[(read_total - 44 + 4 * sc) % RING][2 * beam + 1];
        end
        expect_data[out][224 * beam +: 224] = reference_block(values);
      end
    end
    if (last && word_in_symbol) begin
      expect_end[out] = 1'b1;
    end
    position_next = (position == 47) ? 0 : position + 1;
    in_symbol = word_in_symbol & !last;
    read_total++;
  endtask

  // the lock rules, one entry cycle at a time
  task automatic model_step(input int cycle);
    bit lose;
    bit ready;
    bit common;
    bit disagree;
    bit junk;
    int word_index [8];
    bit [7:0] locked_now;
    if (!reset_released(cycle)) begin
      clear_lock();
      lock_enable_model = 1'b0;
      sync_fresh_model = 1'b0;
      position_next = 0;
      in_symbol = 1'b0;
      abort_at = -1;
      kill_from(cycle + 1, cycle + 9);
      expect_locked[(cycle + 1) % RING] = 8'd0;
      return;
    end
    if (abort_at >= 0 && cycle == abort_at - 1) begin
      clear_lock();
      relock_step(cycle, 1'b1);
      abort_at = -1;
      expect_locked[(cycle + 1) % RING] = 8'd0;
      return;
    end
    lose = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (arrival[lane] != NONE && reset_released(cycle - 1)) begin
        if (armed[lane] || (lock_enable_model && marker(lane, arrival[lane], SLOT))) begin
          armed[lane] = 1'b1;
          held[lane].push_back(arrival[lane]);
        end
      end
    end
    relock_step(cycle, 1'b0);
    ready = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      if (held[lane].size() <= reads) ready = 1'b0;
    end
    if (ready) begin
      common = 1'b1;
      disagree = 1'b0;
      junk = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        word_index[lane] = held[lane][reads];
        if (word_index[lane] == JUNK) junk = 1'b1;
        if (word_index[lane] != word_index[0]) common = 1'b0;
        for (int kind = 0; kind < 3; kind++) begin
          if (marker(lane, word_index[lane], kind) != marker(0, word_index[0], kind)) disagree = 1'b1;
        end
      end
      if (disagree) begin
        lose = 1'b1;
      end else if (junk) begin
        fail("an inserted word is read without a loss of lock");
      end else if (abort_at < 0) begin
        compress_word(cycle, word_index, common);
        if (reads == 0) begin
          epoch_common = common;
          read_epoch_count = 0;
          read_first_cycle = cycle;
        end
        read_epoch_count++;
        read_last_cycle = cycle;
      end
      reads++;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (held[lane].size() - reads > 512) lose = 1'b1;
    end
    if (lose && abort_at < 0) begin
      abort_at = cycle + 3;
      aborts_predicted++;
      kill_from(cycle + 3, cycle + 9);
      expect_abort[abort_at % RING] = 1'b1;
    end
    for (int lane = 0; lane < 8; lane++) begin
      locked_now[lane] = armed[lane];
    end
    expect_locked[(cycle + 1) % RING] = locked_now;
  endtask

  // compare one cycle of outputs
  task automatic compare(input int cycle);
    int slot_index;
    slot_index = cycle % RING;
    if (stream_abort !== expect_abort[slot_index]) fail($sformatf("stream_abort %b", stream_abort));
    if (stream_abort === 1'b1) aborts_seen++;
    if (lane_locked !== expect_locked[slot_index]) fail($sformatf("lane_locked %b, expected %b", lane_locked, expect_locked[slot_index]));
    if (sym_start !== expect_start[slot_index]) fail($sformatf("sym_start %b", sym_start));
    if (sym_slot !== (expect_start[slot_index] & expect_slot[slot_index])) fail($sformatf("sym_slot %b", sym_slot));
    if (sym_end !== expect_end[slot_index]) fail($sformatf("sym_end %b", sym_end));
    if (rb_valid !== expect_rb[slot_index]) fail($sformatf("rb_valid %b", rb_valid));
    if ((sym_start === 1'b1 || rb_valid === 1'b1) && expect_foreign[slot_index]) fail("output from lanes locked at different slots");
    if (sym_start === 1'b1 && sym_slot === 1'b1) begin
      slot_start_cycle.push_back(cycle);
      slot_start_word.push_back(expect_word[slot_index]);
    end
    if (rb_valid === 1'b1 && expect_rb[slot_index]) begin
      blocks_seen++;
      if (rb_carrier !== expect_carrier[slot_index]) fail($sformatf("rb_carrier %0d, expected %0d", rb_carrier, expect_carrier[slot_index]));
      if (rb_data !== expect_data[slot_index]) fail($sformatf("rb_data of carrier %0d", expect_carrier[slot_index]));
      if (cycle - expect_port[slot_index] < latency_min) latency_min = cycle - expect_port[slot_index];
      if (cycle - expect_port[slot_index] > latency_max) latency_max = cycle - expect_port[slot_index];
    end
    expect_rb[slot_index] = 1'b0;
    expect_start[slot_index] = 1'b0;
    expect_slot[slot_index] = 1'b0;
    expect_end[slot_index] = 1'b0;
    expect_abort[slot_index] = 1'b0;
    expect_foreign[slot_index] = 1'b0;
  endtask

  // drive the lanes for one port cycle
  task automatic drive(input int cycle);
    logic [8*WIDTH-1:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      int word;
      word = pointer[lane];
      arrival[lane] = NONE;
      if (lane == insert_lane && word == insert_word && inserted < insert_count && insert_cycle() == cycle) begin
        for (int value = 0; value < VALUES; value++) begin
          data[lane * WIDTH + 16 * value +: 16] = 16'(hash(lane, cycle, value, 18));
        end
        lane_valid[lane] <= 1'b1;
        lane_first[lane] <= 1'b0;
        lane_last[lane] <= 1'b0;
        lane_slot[lane] <= 1'b0;
        arrival[lane] = JUNK;
        inserted++;
      end else if (word < words && port_cycle(lane, word) == cycle) begin
        for (int value = 0; value < VALUES; value++) begin
          data[lane * WIDTH + 16 * value +: 16] = 16'(sample(lane, word, value));
        end
        lane_valid[lane] <= 1'b1;
        lane_first[lane] <= marker(lane, word, FIRST);
        lane_last[lane] <= marker(lane, word, LAST);
        lane_slot[lane] <= marker(lane, word, SLOT);
        arrival[lane] = word;
        pointer[lane] = word + 1;
      end else begin
        for (int value = 0; value < VALUES; value++) begin
          data[lane * WIDTH + 16 * value +: 16] = 16'(hash(lane, cycle, value, 14));
        end
        lane_valid[lane] <= 1'b0;
        lane_first[lane] <= hash(lane, cycle, 0, 15) % 2 == 1;
        lane_last[lane] <= hash(lane, cycle, 1, 15) % 2 == 1;
        lane_slot[lane] <= hash(lane, cycle, 2, 15) % 2 == 1;
      end
    end
    lane_data <= data;
    rst_n <= reset_released(cycle);
    slot_sync <= sync_at.exists(cycle);
  endtask

  // inserted words take the places of the first shifted words
  function automatic int insert_cycle();
    return START_CYCLE + 3 * (base_time[insert_word] + delay_base[insert_lane] + inserted);
  endfunction

  function automatic bit delivered();
    for (int lane = 0; lane < 8; lane++) begin
      if (pointer[lane] < words) return 1'b0;
    end
    return 1'b1;
  endfunction

  int drain = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges >= 2) begin
      compare(edges);
    end
    drive(edges + 1);
    model_step(edges + 2);
    if (delivered()) begin
      drain <= drain + 1;
    end
    if (drain == 40) begin
      finish_test();
    end
    if (edges > 3 * (base_time[words - 1] + 2000) + 1000) begin
      fail("watchdog");
      finish_test();
    end
  end

  task automatic finish_test();
    int lock_index;
    if (aborts_seen < aborts_min || aborts_seen > aborts_max) begin
      fail($sformatf("%0d lock losses, expected %0d to %0d", aborts_seen, aborts_min, aborts_max));
    end
    if (aborts_seen != aborts_predicted) begin
      fail($sformatf("%0d lock losses seen, %0d predicted", aborts_seen, aborts_predicted));
    end
    if (blocks_expected >= 0 && blocks_seen != blocks_expected) begin
      fail($sformatf("%0d blocks, expected %0d", blocks_seen, blocks_expected));
    end
    if (!epoch_common || read_epoch_count < symbol_words) begin
      fail("no common lock at the end");
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles", latency_max));
    end
    // first slot seen after each reset
    foreach (reset_lock_word[index]) begin
      lock_index = -1;
      foreach (slot_start_cycle[seen]) begin
        if (lock_index < 0 && slot_start_cycle[seen] > reset_to[index + 1]) begin
          lock_index = seen;
        end
      end
      if (lock_index < 0) begin
        fail($sformatf("no slot after reset %0d", index));
      end else if (slot_start_word[lock_index] != reset_lock_word[index]) begin
        fail($sformatf("reset %0d locked at word %0d, expected %0d", index, slot_start_word[lock_index], reset_lock_word[index]));
      end
    end
    $display("blocks %0d, lock losses %0d, errors %0d", blocks_seen, aborts_seen, errors);
    $display("FIGURE rb_latency_cycles %0d", latency_max);
    $display("FIGURE rb_latency_min_cycles %0d", latency_min);
    if (read_epoch_count > 1) begin
      $display("FIGURE cycles_per_subcarrier %0.2f", real'(read_last_cycle - read_first_cycle) / real'(read_epoch_count - 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns * 500.0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    for (int lane = 0; lane < 8; lane++) begin
      pointer[lane] = 0;
      arrival[lane] = NONE;
      armed[lane] = 1'b0;
    end
    for (int index = 0; index < RING; index++) begin
      expect_locked[index] = 8'd0;
    end
    kill_from(0, RING - 1);
    reference_cases();
    configure();
    $display("test %s, seed %0d, BEAMS %0d, %0d words a lane", test_name, seed, BEAMS, words);
  end

endmodule
