`timescale 1ns/1ps

package rb_latency;

  localparam int CARRIERS = 4;
  localparam int MAX_BLOCKS = 4096;
  localparam int LIMIT = 18;
  localparam int BLOCK_WORDS = 16;

  bit  enabled = 0;
  bit  armed = 0;
  bit  reported = 0;
  int  lanes = 0;
  real period = 1.0;

  // start events, the n-th block of each carrier since reset
  int  arrived [CARRIERS][MAX_BLOCKS];
  real last_entry [CARRIERS][MAX_BLOCKS];
  int  started [CARRIERS];
  int  written [CARRIERS];

  // packet buffer writes of the current core edge
  real write_time;
  int  write_words;
  int  write_carrier;
  bit  write_header;

  int  latency;
  int  measured;
  int  failures;

  function automatic void clear();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int n = 0; n < MAX_BLOCKS; n++) begin
        arrived[c][n] = 0;
        last_entry[c][n] = 0.0;
      end
      started[c] = 0;
      written[c] = 0;
    end
    write_words = 0;
    latency = -1;
    measured = 0;
    failures = 0;
    armed = 0;
  endfunction

  function automatic void fail(string message);
    failures++;
    $error("rb latency: %s", message);
  endfunction

  // entry register load of a block's final subcarrier in one lane
  function automatic void block_entry(int carrier, int index, real at);
    if (!armed || index >= MAX_BLOCKS) return;
    arrived[carrier][index]++;
    if (at > last_entry[carrier][index]) last_entry[carrier][index] = at;
    if (arrived[carrier][index] == lanes) started[carrier]++;
  endfunction

  function automatic void column_write(real at, logic [6:0] address, logic [63:0] mask);
    if (!armed) return;
    if (write_words > 0 && at != write_time) close_edge();
    if (write_words == 0) begin
      write_time = at;
      write_header = 0;
    end
    write_words++;
    // a header write always holds a word whose byte mask splits a 4-byte unit
    if (!(mask[31:0] inside {32'h0, '1}) || !(mask[63:32] inside {32'h0, '1})) write_header = 1;
  endfunction

  // Blocks complete in the order of their final subcarriers, one carrier after another, and take
  // a fixed latency, so a block write belongs to the oldest complete block not yet written. The
  // write address is not read, so the rows may be placed in any way.
  function automatic int oldest_carrier();
    int carrier;
    carrier = -1;
    for (int c = 0; c < CARRIERS; c++)
      if (written[c] < started[c] && written[c] < MAX_BLOCKS)
        if (carrier < 0 || last_entry[c][written[c]] < last_entry[carrier][written[carrier]]) carrier = c;
    return carrier;
  endfunction

  // every column of a block is written at one edge, its end event
  function automatic void close_edge();
    int index;
    int cycles;
    if (write_words == 0) return;
    if (!write_header) begin
      write_carrier = oldest_carrier();
      if (write_carrier < 0) begin
        fail($sformatf("block write at %0.3f ns before any waiting block's last lane entry", write_time));
        write_words = 0;
        return;
      end
      index = written[write_carrier]++;
      if (index >= MAX_BLOCKS || arrived[write_carrier][index] != lanes)
        fail($sformatf("carrier %0d block %0d written at %0.3f ns before its last lane's entry",
                       write_carrier, index, write_time));
      else if (write_words != BLOCK_WORDS)
        fail($sformatf("carrier %0d block %0d wrote %0d words at one edge, not %0d",
                       write_carrier, index, write_words, BLOCK_WORDS));
      else begin
        cycles = int'((write_time - last_entry[write_carrier][index]) / period);
        measured++;
        if (latency < 0) latency = cycles;
        if (cycles != latency)
          fail($sformatf("carrier %0d block %0d took %0d cycles, earlier blocks %0d",
                         write_carrier, index, cycles, latency));
        if (cycles > LIMIT)
          fail($sformatf("carrier %0d block %0d took %0d cycles, over %0d",
                         write_carrier, index, cycles, LIMIT));
      end
    end
    write_words = 0;
  endfunction

  // blocks of a carrier complete in order, so the oldest unwritten one is due first
  function automatic void check_due(real now);
    int index;
    if (!armed) return;
    for (int c = 0; c < CARRIERS; c++) begin
      index = written[c];
      if (index < started[c] && index < MAX_BLOCKS && (now - last_entry[c][index]) / period > real'(LIMIT) + 0.5) begin
        fail($sformatf("carrier %0d block %0d not written %0d core cycles after its last lane's entry", c, index, LIMIT));
        written[c]++;
      end
    end
  endfunction

  function automatic void report();
    int pending;
    if (!enabled || reported) return;
    reported = 1;
    close_edge();
    pending = 0;
    for (int c = 0; c < CARRIERS; c++) pending += started[c] - written[c];
    if (measured == 0)
      fail("no resource block measured");
    else if (pending != 0)
      fail($sformatf("%0d resource blocks entered and were never written", pending));
    // an error here no longer changes the exit status, so the figure is left out instead
    if (failures == 0) begin
      $display("rb latency: %0d blocks of %0d lanes, each written %0d core cycles after its last lane's entry",
               measured, lanes, latency);
      $display("FIGURE rb_latency_cycles %0d", latency);
    end
  endfunction

endpackage

module rb_latency_lane_probe (
  input logic core_clk,
  input logic core_rst_n,
  input logic beam_valid,
  input logic beam_first,
  input logic beam_slot
);

  string test;
  bit    counting;
  bit    reset_seen;
  int    position;
  int    blocks [rb_latency::CARRIERS];
  real   last_edge;

  initial begin
    test = "";
    void'($value$plusargs("test=%s", test));
    reset_seen = 0;
    counting = 0;
    last_edge = 0.0;
    if (test == "workload") begin
      rb_latency::enabled = 1;
      rb_latency::lanes++;
    end
  end

  always @(posedge core_clk) begin
    if (rb_latency::enabled) begin
      if (last_edge > 0.0) rb_latency::period = $realtime - last_edge;
      last_edge = $realtime;

      // counting starts at the lock, on the first slot word after reset
      if (!core_rst_n) begin
        reset_seen = 1;
        counting = 0;
        rb_latency::clear();
      end else if (reset_seen) begin
        rb_latency::armed = 1;
        rb_latency::check_due($realtime);
        if (beam_valid && beam_slot && !counting) begin
          counting = 1;
          position = 0;
          foreach (blocks[c]) blocks[c] = 0;
        end
        if (beam_valid && counting) begin
          if (beam_first) position = 0;
          if (position % 48 >= 44) begin
            rb_latency::block_entry(position % 4, blocks[position % 4], $realtime);
            blocks[position % 4]++;
          end
          position++;
        end
      end
    end
  end

  final rb_latency::report();

endmodule

module rb_latency_write_probe (
  input logic        wclk,
  input logic        wen_in,
  input logic [6:0]  waddr_in,
  input logic [63:0] wmask_in
);

  always @(posedge wclk) begin
    if (rb_latency::enabled && wen_in === 1'b1)
      rb_latency::column_write($realtime, waddr_in, wmask_in);
  end

  always @(negedge wclk) begin
    if (rb_latency::enabled) rb_latency::close_edge();
  end

endmodule

bind lane rb_latency_lane_probe u_latency_lane (.*);
bind fakeregfile_128x64 rb_latency_write_probe u_latency_write (.*);
