`timescale 1ps / 1ps

module lane_tb;

  parameter int BEAMS = 4;
  parameter int WORDS = 6000;

  localparam int LATENCY = 10;
  localparam int CORE_HALF = 339;
  localparam int SUBCARRIERS = 12;
  localparam int SYMBOLS = 2;

  logic                core_clk = 1'b0;
  logic                lane_clk = 1'b0;
  logic                core_rst_n = 1'b1;
  logic                lane_rst_n = 1'b1;
  logic [63:0]         lane_data = '0;
  logic                lane_valid = 1'b0;
  logic                lane_first = 1'b0;
  logic                lane_last = 1'b0;
  logic                lane_slot = 1'b0;
  logic [BEAMS*32-1:0] beam_data;
  logic                beam_valid;
  logic                beam_first;
  logic                beam_last;
  logic                beam_slot;
  logic                wgt_valid = 1'b0;
  logic [4:0]          wgt_addr = '0;
  logic [23:0]         wgt_data = '0;
  logic                wgt_commit = 1'b0;
  logic [3:0]          scan_out;

  lane #(
    .BEAMS (BEAMS)
  ) dut (
    .core_clk   (core_clk),
    .lane_clk   (lane_clk),
    .core_rst_n (core_rst_n),
    .lane_rst_n (lane_rst_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .lane_first (lane_first),
    .lane_last  (lane_last),
    .lane_slot  (lane_slot),
    .beam_data  (beam_data),
    .beam_valid (beam_valid),
    .beam_first (beam_first),
    .beam_last  (beam_last),
    .beam_slot  (beam_slot),
    .wgt_valid  (wgt_valid),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // lane_clk rises with every third core_clk edge while it runs
  bit lane_run = 1'b0;
  bit lane_edge = 1'b0;
  int phase = 0;

  initial begin
    forever begin
      #CORE_HALF;
      lane_edge = lane_run && phase == 0;
      core_clk = 1'b1;
      if (lane_edge) begin
        lane_clk = 1'b1;
      end
      phase = (phase + 1) % 3;
      #CORE_HALF;
      core_clk = 1'b0;
      if (phase == 2) begin
        lane_clk = 1'b0;
      end
    end
  end

  // reference model state
  typedef struct {
    int          capture;
    logic [63:0] data;
    logic [2:0]  marks;
    logic [BEAMS*32-1:0] beams;
  } word_t;

  typedef logic [23:0] set_t [32];

  word_t flight [$];
  set_t  shadow;
  set_t  pending;
  set_t  active;
  logic        write_q = 1'b0;
  logic        commit_q = 1'b0;
  logic [4:0]  addr_q;
  logic [23:0] data_q;
  logic [1:0]  core_sync = '0;
  logic [1:0]  lane_sync = '0;
  logic [1:0]  carrier = '0;
  int edge_count = 0;
  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int ties = 0;
  int write_and_commit = 0;
  int commit_at_slot = 0;
  int first_after_reset = 0;
  bit lane_was_reset = 1'b0;
  bit toggle = 1'b0;
  bit [1:0] toggle_seen;
  bit slot_captured = 1'b0;

  always @(negedge core_rst_n) core_sync = '0;
  always @(negedge lane_rst_n) lane_sync = '0;

  function automatic logic [15:0] saturate(longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] beam_model(logic [63:0] x, logic [23:0] w0, logic [23:0] w1);
    longint x0_re = longint'($signed(x[15:0]));
    longint x0_im = longint'($signed(x[31:16]));
    longint x1_re = longint'($signed(x[47:32]));
    longint x1_im = longint'($signed(x[63:48]));
    longint w0_re = longint'($signed(w0[11:0]));
    longint w0_im = longint'($signed(w0[23:12]));
    longint w1_re = longint'($signed(w1[11:0]));
    longint w1_im = longint'($signed(w1[23:12]));
    longint sum_re = x0_re * w0_re - x0_im * w0_im + x1_re * w1_re - x1_im * w1_im;
    longint sum_im = x0_re * w0_im + x0_im * w0_re + x1_re * w1_im + x1_im * w1_re;
    if ((sum_re & 1023) == 512 || (sum_im & 1023) == 512) begin
      ties++;
    end
    if ((sum_re + 512) >>> 10 != longint'($signed(saturate((sum_re + 512) >>> 10)))) begin
      saturated++;
    end
    return {saturate((sum_im + 512) >>> 10), saturate((sum_re + 512) >>> 10)};
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR edge %0d: %s", edge_count, what);
    end
  endtask

  always @(posedge core_clk) begin
    logic core_ok;
    logic load;
    set_t next_shadow;
    set_t next_pending;
    set_t next_active;
    edge_count++;
    core_ok = core_sync[1];

    // outputs against the model, one edge after the output register
    if ($isunknown({beam_valid, beam_first, beam_last, beam_slot, scan_out}) && core_ok) begin
      fail("control output unknown");
    end
    if (flight.size() > 0 && flight[0].capture + LATENCY + 1 == edge_count) begin
      checked++;
      if (beam_valid !== 1'b1) begin
        fail($sformatf("beam_valid missing for the word of edge %0d", flight[0].capture));
      end else if ({beam_slot, beam_last, beam_first} !== flight[0].marks) begin
        fail($sformatf("markers %b, expected %b", {beam_slot, beam_last, beam_first}, flight[0].marks));
      end else if (beam_data !== flight[0].beams) begin
        fail($sformatf("beam_data %h, expected %h", beam_data, flight[0].beams));
      end
      void'(flight.pop_front());
    end else if (beam_valid !== 1'b0 && core_ok) begin
      fail("beam_valid without a word");
    end

    // core reset flushes every word past the transfer
    if (!core_ok) begin
      while (flight.size() > 0 && flight[0].capture + 2 <= edge_count) begin
        void'(flight.pop_front());
      end
    end

    // a lane reset before the transfer loses the word
    if (flight.size() > 0 && flight[flight.size() - 1].capture + 1 == edge_count && !lane_sync[1]) begin
      void'(flight.pop_back());
    end

    // weight sets and the word stage
    load = 1'b0;
    for (int i = 0; i < flight.size(); i++) begin
      if (flight[i].capture + 2 == edge_count) begin
        load = flight[i].marks[2];
      end
    end
    next_shadow = shadow;
    next_pending = commit_q ? shadow : pending;
    next_active = load ? pending : active;
    if (write_q && int'(addr_q[2:1]) < BEAMS) begin
      next_shadow[addr_q] = data_q;
    end
    if (write_q && commit_q && next_shadow != shadow) begin
      write_and_commit++;
    end
    if (load && commit_q && next_pending != pending) begin
      commit_at_slot++;
    end
    if (!core_ok) begin
      foreach (next_shadow[i]) begin
        next_shadow[i] = '0;
        next_pending[i] = '0;
        next_active[i] = '0;
      end
      carrier = '0;
    end
    shadow = next_shadow;
    pending = next_pending;
    active = next_active;
    write_q = core_ok && wgt_valid;
    commit_q = core_ok && wgt_commit;
    addr_q = wgt_addr;
    data_q = wgt_data;

    foreach (flight[i]) begin
      if (flight[i].capture + 2 == edge_count) begin
        logic [1:0] c;
        c = flight[i].marks[0] ? 2'd0 : carrier;
        carrier = c + 2'd1;
        for (int b = 0; b < BEAMS; b++) begin
          flight[i].beams[32 * b +: 32] = beam_model(flight[i].data, active[8 * c + 2 * b], active[8 * c + 2 * b + 1]);
        end
      end
    end
    if (core_rst_n) begin
      core_sync = {core_sync[0], 1'b1};
    end

    // lane capture
    if (lane_edge) begin
      slot_captured = 1'b0;
      if (lane_sync[1] && lane_valid) begin
        word_t word;
        word.capture = edge_count;
        word.data = lane_data;
        word.marks = {lane_slot, lane_last, lane_first};
        word.beams = '0;
        flight.push_back(word);
        if (lane_was_reset) begin
          first_after_reset++;
        end
        toggle = !toggle;
        slot_captured = lane_slot;
      end
      lane_was_reset = !lane_sync[1];
      if (!lane_sync[1]) begin
        toggle = 1'b0;
      end
      if (lane_rst_n) begin
        lane_sync = {lane_sync[0], 1'b1};
      end
    end
  end

  // stimulus
  int symbol = 0;
  int word_in_symbol = 0;
  int valid_percent = 90;
  int write_percent = 20;
  int commit_percent = 3;

  function automatic logic [15:0] random_sample();
    case ($urandom_range(7))
      0: return 16'h8000;
      1: return 16'h7fff;
      2, 3: return 16'($signed($urandom_range(2047)) - 1024);
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] random_weight();
    case ($urandom_range(7))
      0: return 12'h800;
      1: return 12'h7ff;
      2: return 12'd1024;
      default: return 12'($urandom);
    endcase
  endfunction

  always @(negedge core_clk) begin
    wgt_valid <= $urandom_range(99) < write_percent;
    wgt_addr <= 5'($urandom);
    wgt_data <= {random_weight(), random_weight()};
    wgt_commit <= $urandom_range(99) < commit_percent;
    if (slot_captured && phase == 1 && commit_percent > 0 && $urandom_range(1) == 1) begin
      wgt_commit <= 1'b1;
    end
    if (lane_run && phase == 0) begin
      lane_valid <= $urandom_range(99) < valid_percent;
      lane_data <= {random_sample(), random_sample(), random_sample(), random_sample()};
      lane_first <= word_in_symbol == 0;
      lane_last <= word_in_symbol == 4 * SUBCARRIERS - 1;
      lane_slot <= word_in_symbol == 0 && symbol == 0;
    end
  end

  always @(posedge lane_clk) begin
    if (lane_valid) begin
      word_in_symbol = (word_in_symbol + 1) % (4 * SUBCARRIERS);
      if (word_in_symbol == 0) begin
        symbol = (symbol + 1) % SYMBOLS;
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    #1;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    core_cycles(20);
    #150;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_cycles(3);
    valid_percent = 100;
    lane_run = 1'b1;
    core_cycles(30);
    valid_percent = 90;
    core_cycles(3 * WORDS / 4);

    // both resets as at the top, lane clock stopped meanwhile
    #100;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    lane_run = 1'b0;
    core_cycles(80);
    #150;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
    core_cycles($urandom_range(1, 4));
    valid_percent = 100;
    lane_run = 1'b1;

    // weights left from before the reset must not return
    write_percent = 0;
    commit_percent = 0;
    core_cycles(400);
    commit_percent = 3;
    core_cycles(400);
    write_percent = 20;
    core_cycles(3 * WORDS / 4 - 800);

    // core reset alone, ended with the lane toggle at 0 and at 1
    valid_percent = 90;
    toggle_seen = '0;
    for (int k = 0; k < 12 && toggle_seen != 2'b11; k++) begin
      #200;
      valid_percent = 0;
      core_rst_n = 1'b0;
      core_cycles(80);
      toggle_seen[toggle] = 1'b1;
      #150;
      core_rst_n = 1'b1;
      valid_percent = 90;
      core_cycles(3 * WORDS / 48 + $urandom_range(3));
    end
    core_cycles(3 * WORDS / 4);

    // lane reset alone
    #300;
    lane_rst_n = 1'b0;
    valid_percent = 100;
    core_cycles(80);
    #150;
    lane_rst_n = 1'b1;
    core_cycles(30);
    valid_percent = 90;
    core_cycles(3 * WORDS / 4);
    core_cycles(20);

    $display("words checked %0d, saturated %0d, ties %0d, write with commit %0d, commit at slot %0d, first word after reset %0d, toggle at core reset %b",
             checked, saturated, ties, write_and_commit, commit_at_slot, first_after_reset, toggle_seen);
    if (checked < WORDS / 2 || saturated == 0 || ties == 0 || write_and_commit == 0 || commit_at_slot == 0 || first_after_reset < 3 || toggle_seen != 2'b11) begin
      fail("stimulus missed a case");
    end
    if (errors == 0) begin
      $display("PASS lane_tb BEAMS=%0d latency %0d core cycles", BEAMS, LATENCY);
    end else begin
      $error("FAIL lane_tb BEAMS=%0d with %0d errors", BEAMS, errors);
    end
    $finish;
  end

endmodule
