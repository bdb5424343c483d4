`timescale 1ns / 1ps

module config_regs_tb;

  localparam real CORE_PERIOD = 0.678168;

  typedef struct {
    bit          valid;
    logic [32:0] value;
    logic [7:0]  beam_valid;
    logic [7:0]  beam_slot;
    logic [7:0]  lane_locked;
    bit          reset;
  } step_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         entry_valid = 1'b0;
  logic [32:0]  entry = '0;
  logic [7:0]   beam_valid = '0;
  logic [7:0]   beam_slot = '0;
  logic [7:0]   lane_locked = '0;

  logic         cfg_enable;
  logic         cfg_vlan_enable;
  logic [15:0]  cfg_vlan_tci;
  logic [47:0]  cfg_dst_mac;
  logic [47:0]  cfg_src_mac;
  logic [35:0]  cfg_rb_count;
  logic [255:0] cfg_eaxc_id;
  logic [7:0]   wgt_valid;
  logic [4:0]   wgt_addr;
  logic [23:0]  wgt_data;
  logic         wgt_commit;

  logic         narrow_enable;
  logic         narrow_vlan_enable;
  logic [15:0]  narrow_vlan_tci;
  logic [47:0]  narrow_dst_mac;
  logic [47:0]  narrow_src_mac;
  logic [35:0]  narrow_rb_count;
  logic [127:0] narrow_eaxc_id;
  logic [7:0]   narrow_wgt_valid;
  logic [4:0]   narrow_wgt_addr;
  logic [23:0]  narrow_wgt_data;
  logic         narrow_wgt_commit;

  step_t schedule [$];
  int    errors = 0;
  int    commits = 0;
  int    weight_writes = 0;
  int    bus_writes = 0;
  int    bus_commits = 0;

  initial begin
    #($urandom_range(678) * 1ps);
    forever begin
      #(CORE_PERIOD / 2.0) clk = ~clk;
    end
  end

  config_regs #(
    .BEAMS (4)
  ) u_config_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .beam_valid      (beam_valid),
    .beam_slot       (beam_slot),
    .lane_locked     (lane_locked),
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

  config_regs #(
    .BEAMS (2)
  ) u_config_regs_narrow (
    .clk             (clk),
    .rst_n           (rst_n),
    .entry_valid     (entry_valid),
    .entry           (entry),
    .beam_valid      (beam_valid),
    .beam_slot       (beam_slot),
    .lane_locked     (lane_locked),
    .cfg_enable      (narrow_enable),
    .cfg_vlan_enable (narrow_vlan_enable),
    .cfg_vlan_tci    (narrow_vlan_tci),
    .cfg_dst_mac     (narrow_dst_mac),
    .cfg_src_mac     (narrow_src_mac),
    .cfg_rb_count    (narrow_rb_count),
    .cfg_eaxc_id     (narrow_eaxc_id),
    .wgt_valid       (narrow_wgt_valid),
    .wgt_addr        (narrow_wgt_addr),
    .wgt_data        (narrow_wgt_data),
    .wgt_commit      (narrow_wgt_commit)
  );

  task automatic fail(input string text);
    errors++;
    $display("ERROR step %0d %s", schedule.size(), text);
  endtask

  // schedule building
  function automatic step_t quiet_step();
    step_t step;
    step.valid = 1'b0;
    step.value = {1'b0, 32'($urandom())};
    step.beam_valid = 8'($urandom());
    step.beam_slot = 8'($urandom()) & ~step.beam_valid;
    step.lane_locked = ($urandom_range(31) == 0) ? 8'($urandom()) : 8'hFF;
    step.reset = 1'b0;
    return step;
  endfunction

  // one round: lane n presents its slot word at offsets[n]; entries[t] is
  // placed at step t of the round
  function automatic void add_round(input int offsets [8], input step_t entries [$]);
    int last;
    last = 0;
    foreach (offsets[n]) begin
      last = (offsets[n] > last) ? offsets[n] : last;
    end
    for (int t = 0; t <= last || t < entries.size(); t++) begin
      step_t step;
      step = quiet_step();
      if (t < entries.size()) begin
        step.valid = entries[t].valid;
        step.value = entries[t].value;
      end
      foreach (offsets[n]) begin
        if (offsets[n] == t) begin
          step.beam_valid[n] = 1'b1;
          step.beam_slot[n] = 1'b1;
        end else if (offsets[n] < t && t < last && $urandom_range(7) == 0) begin
          step.beam_valid[n] = 1'b1;
          step.beam_slot[n] = 1'b1;
        end
      end
      schedule.push_back(step);
    end
  endfunction

  function automatic step_t entry_step(input logic [32:0] value);
    step_t step;
    step = quiet_step();
    step.valid = 1'b1;
    step.value = value;
    return step;
  endfunction

  // weight writes in runs, with a commit write placed at commit_at
  function automatic void round_entries(input int length, input int commit_at, input bit commit_bit, output step_t entries [$]);
    entries.delete();
    while (entries.size() < length + 4) begin
      if (entries.size() + 1 == commit_at) begin
        entries.push_back(entry_step({1'b1, 16'd0, 16'h0004}));
        entries.push_back(entry_step({1'b0, 31'($urandom()), commit_bit}));
      end else if ($urandom_range(2) == 0) begin
        entries.push_back(quiet_step());
      end else begin
        entries.push_back(entry_step({1'b1, 16'd0, 16'h1000 + 16'(256 * $urandom_range(7)) + 16'(4 * $urandom_range(31))}));
        if (entries.size() + 1 != commit_at) begin
          entries.push_back(entry_step({1'b0, 32'($urandom())}));
        end
      end
    end
  endfunction

  // reference model, run step by step
  bit        model_armed;
  bit        model_aligned;
  bit        model_aligned_before;
  bit [7:0]  model_seen;
  bit [16:0] model_address;

  function automatic void model_reset();
    model_armed = 1'b0;
    model_aligned = 1'b0;
    model_aligned_before = 1'b0;
    model_seen = '0;
    model_address = '0;
  endfunction

  // checks the registered outputs after the edge that took the step
  task automatic check_step(input step_t step);
    bit       data;
    bit [7:0] lanes_now;
    bit       expect_commit;
    bit [7:0] expect_valid;
    bit [7:0] expect_narrow;
    data = step.valid && !step.value[32];
    expect_valid = '0;
    expect_narrow = '0;
    if (data && !model_armed && model_address >= 17'h1000 && model_address < 17'h1800 && model_address[7] == 1'b0) begin
      expect_valid[model_address[10:8]] = 1'b1;
      if (model_address[4:3] < 2) begin
        expect_narrow[model_address[10:8]] = 1'b1;
      end
    end
    if (data && model_address == 17'h0004 && step.value[0]) begin
      model_armed = 1'b1;
    end
    lanes_now = step.beam_valid & step.beam_slot;
    expect_commit = 1'b0;
    if (!model_aligned) begin
      model_seen = '0;
    end else if (!model_aligned_before) begin
      expect_commit = model_armed;
      model_armed = 1'b0;
      model_seen = '0;
    end else begin
      model_seen = model_seen | lanes_now;
      if (model_seen == 8'hFF) begin
        expect_commit = model_armed;
        model_armed = 1'b0;
        model_seen = '0;
      end
    end
    model_aligned_before = model_aligned;
    model_aligned = &step.lane_locked;
    if (wgt_valid !== expect_valid) begin
      fail($sformatf("wgt_valid %b, expected %b", wgt_valid, expect_valid));
    end
    if (expect_valid != 0 && (wgt_addr !== model_address[6:2] || wgt_data !== step.value[23:0])) begin
      fail($sformatf("weight bus %0d %h", wgt_addr, wgt_data));
    end
    if (narrow_wgt_valid !== expect_narrow) begin
      fail($sformatf("narrow wgt_valid %b, expected %b", narrow_wgt_valid, expect_narrow));
    end
    if (wgt_commit !== expect_commit || narrow_wgt_commit !== expect_commit) begin
      fail($sformatf("wgt_commit %b, expected %b", wgt_commit, expect_commit));
    end
    commits += int'(expect_commit);
    bus_writes += $countones(wgt_valid);
    bus_commits += int'(wgt_commit === 1'b1);
    weight_writes += $countones(expect_valid);
    if (step.valid && step.value[32]) begin
      model_address = {1'b0, step.value[15:0]};
    end else if (data) begin
      model_address = model_address + 17'd4;
    end
  endtask

  task automatic run_schedule();
    foreach (schedule[k]) begin
      entry_valid = schedule[k].valid;
      entry = schedule[k].value;
      beam_valid = schedule[k].beam_valid;
      beam_slot = schedule[k].beam_slot;
      lane_locked = schedule[k].lane_locked;
      rst_n = !schedule[k].reset;
      @(posedge clk);
      #(CORE_PERIOD / 4.0);
      if (schedule[k].reset) begin
        model_reset();
      end else begin
        check_step(schedule[k]);
      end
    end
    schedule.delete();
  endtask

  // register decode for both widths
  task automatic decode_case();
    int   value [16];
    step_t step;
    schedule.push_back(entry_step({1'b1, 16'd0, 16'h0040}));
    for (int s = 0; s < 16; s++) begin
      value[s] = $urandom();
      schedule.push_back(entry_step({1'b0, 32'(value[s])}));
    end
    schedule.push_back(entry_step({1'b1, 16'd0, 16'h0020}));
    schedule.push_back(entry_step({1'b0, 32'h0000_0000}));
    schedule.push_back(entry_step({1'b0, 32'h0000_0112}));
    schedule.push_back(entry_step({1'b0, 32'hFFFF_FE11}));
    schedule.push_back(entry_step({1'b0, 32'h0000_0111}));
    step = quiet_step();
    schedule.push_back(step);
    run_schedule();
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        if (cfg_eaxc_id[16 * (4 * c + b) +: 16] !== value[4 * c + b][15:0]) begin
          fail($sformatf("cfg_eaxc_id stream %0d", 4 * c + b));
        end
        if (b < 2 && narrow_eaxc_id[16 * (2 * c + b) +: 16] !== value[4 * c + b][15:0]) begin
          fail($sformatf("narrow cfg_eaxc_id stream %0d", 2 * c + b));
        end
      end
    end
    if (cfg_rb_count !== {9'd273, 9'd17, 9'd273, 9'd1} || narrow_rb_count !== cfg_rb_count) begin
      fail($sformatf("cfg_rb_count %h", cfg_rb_count));
    end
  endtask

  task automatic reset_values_case();
    step_t step;
    step = quiet_step();
    step.reset = 1'b1;
    repeat (3) schedule.push_back(step);
    run_schedule();
    for (int s = 0; s < 16; s++) begin
      if (cfg_eaxc_id[16 * s +: 16] !== 16'(s)) begin
        fail($sformatf("cfg_eaxc_id[%0d] after reset", s));
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (narrow_eaxc_id[16 * (2 * c + b) +: 16] !== 16'(4 * c + b)) begin
          fail($sformatf("narrow cfg_eaxc_id carrier %0d beam %0d after reset", c, b));
        end
      end
    end
    if (cfg_rb_count !== {4{9'd273}} || cfg_enable !== 1'b0 || cfg_vlan_enable !== 1'b0 || cfg_dst_mac !== '0 || cfg_src_mac !== '0 || cfg_vlan_tci !== '0) begin
      fail("reset values");
    end
  endtask

  // weight writes around one commit: before the COMMIT write, while it is
  // armed, in the cycle that ends the round, and in the cycle of wgt_commit
  task automatic armed_case();
    step_t step;
    int    writes_before;
    int    commits_before;
    int    first;
    first = schedule.size();
    step = quiet_step();
    step.lane_locked = 8'hFF;
    step.beam_valid = 8'd0;
    repeat (4) schedule.push_back(step);
    schedule.push_back(entry_step({1'b1, 16'd0, 16'h1000}));
    schedule.push_back(entry_step({1'b0, 32'h00AA_0001}));
    schedule.push_back(entry_step({1'b1, 16'd0, 16'h0004}));
    schedule.push_back(entry_step({1'b0, 32'h0000_0001}));
    schedule.push_back(entry_step({1'b1, 16'd0, 16'h1104}));
    for (int i = 0; i < 3; i++) begin
      schedule.push_back(entry_step({1'b0, 32'h00BB_0000 + 32'(i)}));
    end
    for (int n = 0; n < 7; n++) begin
      step = entry_step({1'b0, 32'h00CC_0000 + 32'(n)});
      step.lane_locked = 8'hFF;
      step.beam_valid = 8'd1 << n;
      step.beam_slot = 8'd1 << n;
      schedule.push_back(step);
    end
    step = entry_step({1'b0, 32'h00DD_0000});
    step.lane_locked = 8'hFF;
    step.beam_valid = 8'h80;
    step.beam_slot = 8'h80;
    schedule.push_back(step);
    step = entry_step({1'b0, 32'h00EE_0000});
    step.lane_locked = 8'hFF;
    step.beam_valid = 8'd0;
    schedule.push_back(step);
    step.value = {1'b0, 32'h00EE_0001};
    schedule.push_back(step);
    step = quiet_step();
    step.lane_locked = 8'hFF;
    step.beam_valid = 8'd0;
    schedule.push_back(step);
    for (int k = first; k < schedule.size(); k++) begin
      schedule[k].lane_locked = 8'hFF;
    end
    writes_before = bus_writes;
    commits_before = bus_commits;
    run_schedule();
    if (bus_writes - writes_before != 3 || bus_commits - commits_before != 1) begin
      fail($sformatf("armed case: %0d weight writes and %0d commits, expected 3 and 1", bus_writes - writes_before, bus_commits - commits_before));
    end
  endtask

  initial begin
    int seed;
    int offsets [8];
    step_t entries [$];
    step_t step;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    model_reset();
    repeat (4) @(posedge clk);
    reset_values_case();
    decode_case();
    armed_case();

    // rounds with skewed lanes and a commit write at every place in them
    for (int r = 0; r < 300; r++) begin
      int spread;
      int commit_at;
      spread = (r % 3 == 0) ? 2 : 40;
      foreach (offsets[n]) begin
        offsets[n] = $urandom_range(spread);
      end
      commit_at = (r % 5 == 4) ? -1 : $urandom_range(spread + 4);
      round_entries(spread, commit_at, ($urandom_range(7) != 0), entries);
      add_round(offsets, entries);
      for (int i = $urandom_range(3); i > 0; i--) begin
        step = quiet_step();
        schedule.push_back(step);
      end
      if (r % 50 == 49) begin
        step = quiet_step();
        step.reset = 1'b1;
        repeat (3) schedule.push_back(step);
      end
    end
    run_schedule();
    reset_values_case();

    $display("commits %0d, weight writes %0d", commits, weight_writes);
    if (commits < 100 || weight_writes < 1000) begin
      fail("too few commits or weight writes");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
