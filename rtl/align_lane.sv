module align_lane #(
  parameter int BEAMS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lock_lost,
  input  logic                  lock_enable_next,
  input  logic [BEAMS*32-1:0]   lane_data,
  input  logic                  lane_valid,
  input  logic                  lane_first,
  input  logic                  lane_last,
  input  logic                  lane_slot,
  input  logic                  read_issue,
  input  logic [8:0]            read_entry,
  output logic                  word_ready,
  output logic                  slot_marker,
  output logic                  lead_over,
  output logic [2:0]            read_markers,
  output logic [BEAMS*32-1:0]   read_word,
  output logic                  locked
);

  localparam int WIDTH = BEAMS * 32;

  // entry registers
  logic [WIDTH-1:0] entry_data;
  logic [2:0]       entry_markers;
  logic             entry_valid;

  always_ff @(posedge clk) begin
    entry_data <= lane_data;
    entry_markers <= {lane_slot, lane_last, lane_first};
  end

  // local copy of the control's lock enable, to keep its wire out of the read path
  logic lock_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      lock_enable <= 1'b0;
    end else begin
      entry_valid <= lane_valid;
      lock_enable <= lock_enable_next;
    end
  end

  // lock and unread count
  logic       counted;
  logic [9:0] unread;
  logic [9:0] unread_next;
  logic       unread_zero;
  logic       total_zero;
  logic       total_one;
  logic [8:0] write_entry;

  assign slot_marker = entry_valid & entry_markers[2];
  assign counted = entry_valid & (locked | (entry_markers[2] & lock_enable));
  assign word_ready = counted | !unread_zero;
  assign unread_next = unread + {9'd0, counted} - {9'd0, read_issue};

  assign total_zero = unread_zero & !counted;
  assign total_one = (unread_zero & counted) | ((unread == 10'd1) & !counted);

  always_ff @(posedge clk) begin
    if (!rst_n || lock_lost) begin
      locked <= 1'b0;
      unread <= 10'd0;
      unread_zero <= 1'b1;
      write_entry <= 9'd0;
    end else begin
      if (counted) begin
        locked <= 1'b1;
      end
      unread <= unread_next;
      unread_zero <= read_issue ? total_one : total_zero;
      write_entry <= write_entry + {8'd0, counted};
    end
  end

  // leads the slowest lane by more than 512
  assign lead_over = unread[9] & (|unread[8:0]);

  // hold register
  logic [WIDTH-1:0] hold_data;
  logic [8:0]       hold_entry;
  logic             write_due;

  always_ff @(posedge clk) begin
    if (counted) begin
      hold_data <= entry_data;
      hold_entry <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else begin
      write_due <= counted;
    end
  end

  // macro port schedule
  logic       read_from_hold;
  logic       read_macro;
  logic [1:0] read_request;
  logic [1:0] write_request;

  assign read_from_hold = unread_zero;
  assign read_macro = read_issue & !read_from_hold;
  assign read_request[0] = read_macro & !read_entry[0];
  assign read_request[1] = read_macro & read_entry[0];
  assign write_request[0] = write_due & !hold_entry[0];
  assign write_request[1] = write_due & hold_entry[0];

  // lanes deliver in step and at most once in three cycles, so reads are only
  // issued in arrival cycles and each held word is written in the cycle after
  // its arrival, after any read of the entry that it replaces
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(counted && write_due));
      assert (!(read_issue && write_due));
    end
  end

  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [7:0] macro_addr [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 2'b00;
      macro_we <= 2'b00;
    end else begin
      macro_ce <= read_request | write_request;
      macro_we <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      macro_addr[bank] <= read_request[bank] ? read_entry[8:1] : hold_entry[8:1];
    end
  end

  // buffer macros, even entries in bank 0
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata [2];

  if (WIDTH < 128) begin : g_pad
    logic unused_rdata;
    assign macro_wdata = {{(128 - WIDTH){1'b0}}, hold_data};
    assign unused_rdata = ^{macro_rdata[0][127:WIDTH], macro_rdata[1][127:WIDTH]};
  end else begin : g_full
    assign macro_wdata = hold_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x128 u_buffer (
      .clk  (clk),
      .ce   (macro_ce[bank]),
      .we   (macro_we[bank]),
      .addr (macro_addr[bank]),
      .wdata(macro_wdata),
      .rdata(macro_rdata[bank])
    );
  end

  // read capture, loaded in every cycle since the tree takes it only
  // behind a read
  logic hold_a;
  logic hold_b;
  logic bank_a;
  logic bank_b;

  always_ff @(posedge clk) begin
    hold_a <= read_from_hold;
    hold_b <= hold_a;
    bank_a <= read_entry[0];
    bank_b <= bank_a;
  end

  always_ff @(posedge clk) begin
    if (hold_b) begin
      read_word <= hold_data;
    end else if (bank_b) begin
      read_word <= macro_rdata[1][WIDTH-1:0];
    end else begin
      read_word <= macro_rdata[0][WIDTH-1:0];
    end
  end

  // marker records, one per kind
  logic [2:0] record_valid;
  logic [8:0] record_entry [3];
  logic [2:0] record_hit;
  logic       consumed_now;

  assign consumed_now = read_issue & unread_zero;

  for (genvar kind = 0; kind < 3; kind++) begin : g_record
    assign record_hit[kind] = record_valid[kind] & (record_entry[kind] == read_entry);

    always_ff @(posedge clk) begin
      if (!rst_n || lock_lost) begin
        record_valid[kind] <= 1'b0;
      end else if (counted && entry_markers[kind] && !consumed_now) begin
        record_valid[kind] <= 1'b1;
      end else if (read_issue && record_hit[kind]) begin
        record_valid[kind] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (counted && entry_markers[kind]) begin
        record_entry[kind] <= write_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_markers <= unread_zero ? entry_markers : record_hit;
  end

endmodule
