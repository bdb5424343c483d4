module packet_buffer_write #(
  parameter int BEAMS = 4,
  localparam int BANKS = (BEAMS + 1) / 2
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [BEAMS*224-1:0]    rb_data,
  input  logic                    block_valid,
  input  logic [BEAMS-1:0]        block_write,
  input  logic [7*BEAMS-1:0]      block_row,
  input  logic [7*BEAMS-1:0]      block_next_row,
  input  logic [3:0]              block_offset,
  input  logic [BEAMS-1:0]        open_write,
  input  logic [7*BEAMS-1:0]      open_row,
  input  logic [1:0]              open_carrier,
  input  logic                    open_vlan,
  input  logic [7:0]              open_sequence,
  input  logic [9:0]              open_start,
  input  logic [7:0]              open_frame_id,
  input  logic [3:0]              open_subframe_id,
  input  logic [5:0]              open_slot_id,
  input  logic [5:0]              open_symbol_id,
  input  logic [BEAMS-1:0]        close_write,
  input  logic [7*BEAMS-1:0]      close_row,
  input  logic                    close_vlan,
  input  logic [4:0]              close_count,
  input  logic [7:0]              close_start,
  input  logic [47:0]             cfg_dst_mac,
  input  logic [47:0]             cfg_src_mac,
  input  logic [15:0]             cfg_vlan_tci,
  input  logic [4*BEAMS*16-1:0]   cfg_eaxc_id,
  input  logic [4*BEAMS*12-1:0]   cfg_section_id,
  output logic [BANKS*8-1:0]      write_enable,
  output logic [BANKS*8*7-1:0]    write_address,
  output logic [BANKS*8*64-1:0]   write_data,
  output logic [BANKS*8*64-1:0]   write_mask
);

  // open header, bytes 0 to 31 of each beam
  logic [7:0] open_byte [BEAMS][32];
  logic [31:0] open_keep;
  logic [15:0] eaxc_id [BEAMS];
  logic [11:0] section_id [BEAMS];
  logic [15:0] vlan_tci;

  // The tag bit is taken in the opening cycle and the other fields a cycle
  // later. The TCI shares the VLAN register with the tag bit and is delayed
  // to match, so a header holds the state before a VLAN write that lands
  // between the two cycles, or the state after a write to any other register.
  always_ff @(posedge core_clk) begin
    vlan_tci <= cfg_vlan_tci;
  end

  always_comb begin
    for (int b = 0; b < BEAMS; b++) begin
      eaxc_id[b] = cfg_eaxc_id[16*(BEAMS*open_carrier + b) +: 16];
      section_id[b] = cfg_section_id[12*(BEAMS*open_carrier + b) +: 12];
      for (int k = 0; k < 6; k++) begin
        open_byte[b][k] = cfg_dst_mac[8*(5-k) +: 8];
        open_byte[b][6+k] = cfg_src_mac[8*(5-k) +: 8];
      end
      if (open_vlan) begin
        open_byte[b][12] = 8'h81;
        open_byte[b][13] = 8'h00;
        open_byte[b][14] = vlan_tci[15:8];
        open_byte[b][15] = vlan_tci[7:0];
        open_byte[b][16] = 8'hae;
        open_byte[b][17] = 8'hfe;
        open_byte[b][18] = 8'h10;
        open_byte[b][19] = 8'h00;
        open_byte[b][20] = 8'h00;
        open_byte[b][21] = 8'h00;
        open_byte[b][22] = eaxc_id[b][15:8];
        open_byte[b][23] = eaxc_id[b][7:0];
        open_byte[b][24] = open_sequence;
        open_byte[b][25] = 8'h80;
        open_byte[b][26] = 8'h10;
        open_byte[b][27] = open_frame_id;
        open_byte[b][28] = {open_subframe_id, open_slot_id[5:2]};
        open_byte[b][29] = {open_slot_id[1:0], open_symbol_id};
        open_byte[b][30] = section_id[b][11:4];
        open_byte[b][31] = {section_id[b][3:0], 2'd0, open_start[9:8]};
      end else begin
        open_byte[b][12] = 8'hae;
        open_byte[b][13] = 8'hfe;
        open_byte[b][14] = 8'h10;
        open_byte[b][15] = 8'h00;
        open_byte[b][16] = 8'h00;
        open_byte[b][17] = 8'h00;
        open_byte[b][18] = eaxc_id[b][15:8];
        open_byte[b][19] = eaxc_id[b][7:0];
        open_byte[b][20] = open_sequence;
        open_byte[b][21] = 8'h80;
        open_byte[b][22] = 8'h10;
        open_byte[b][23] = open_frame_id;
        open_byte[b][24] = {open_subframe_id, open_slot_id[5:2]};
        open_byte[b][25] = {open_slot_id[1:0], open_symbol_id};
        open_byte[b][26] = section_id[b][11:4];
        open_byte[b][27] = {section_id[b][3:0], 2'd0, open_start[9:8]};
        open_byte[b][28] = open_start[7:0];
        open_byte[b][29] = 8'h00;
        open_byte[b][30] = 8'h91;
        open_byte[b][31] = 8'h00;
      end
    end
  end

  // payload size and block count wait for the close
  assign open_keep = open_vlan ? 32'hffcf_ffff : 32'hdffc_ffff;

  // close header: word 2 and word 3, or word 2 and word 4 with the tag
  logic [15:0] payload_size;
  logic [63:0] close_word_size;
  logic [63:0] close_word_count;
  logic [7:0]  close_keep_size;
  logic [7:0]  close_keep_count;

  assign payload_size = 16'd14 + 16'(close_count) * 16'd28;
  assign close_word_size = close_vlan ? {16'd0, payload_size[7:0], payload_size[15:8], 32'd0} : {48'd0, payload_size[7:0], payload_size[15:8]};
  assign close_word_count = close_vlan ? {32'd0, 8'h00, 8'h91, 3'd0, close_count, close_start} : {16'd0, 3'd0, close_count, 40'd0};
  assign close_keep_size = close_vlan ? 8'h30 : 8'h03;
  assign close_keep_count = close_vlan ? 8'h0f : 8'h20;

  // block placement: each beam's 28 bytes as seven 4-byte units, the odd
  // beam of a bank eight units behind the even one, rotated to the offset
  logic [3:0] unit_shift;
  logic [2:0] first_column;

  assign unit_shift = block_offset;
  assign first_column = block_offset[3:1];

  logic                    any_block;
  logic                    any_open;
  logic [BANKS*8-1:0]      next_enable;
  logic [BANKS*8*7-1:0]    next_address;
  logic [BANKS*8*64-1:0]   next_data;
  logic [BANKS*8*8-1:0]    next_keep;

  assign any_block = block_valid;
  assign any_open = open_write != '0;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int EVEN = 2 * k;
    localparam int ODD = 2 * k + 1;
    localparam bit HAS_ODD = ODD < BEAMS;

    logic [31:0] unit [5][16];
    logic        unit_keep [5][16];
    logic [6:0]  base_row [2];
    logic [6:0]  base_next [2];

    assign base_row[0] = block_row[7*EVEN +: 7];
    assign base_row[1] = block_row[7*(HAS_ODD ? ODD : EVEN) +: 7];
    assign base_next[0] = block_next_row[7*EVEN +: 7];
    assign base_next[1] = block_next_row[7*(HAS_ODD ? ODD : EVEN) +: 7];

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        unit[0][i] = '0;
        unit_keep[0][i] = 1'b0;
      end
      for (int i = 0; i < 7; i++) begin
        unit[0][i] = rb_data[EVEN*224 + 32*i +: 32];
        unit_keep[0][i] = 1'b1;
        if (HAS_ODD) begin
          unit[0][8+i] = rb_data[(HAS_ODD ? ODD : EVEN)*224 + 32*i +: 32];
          unit_keep[0][8+i] = 1'b1;
        end
      end
      for (int level = 0; level < 4; level++) begin
        for (int i = 0; i < 16; i++) begin
          if (unit_shift[level]) begin
            unit[level+1][i] = unit[level][(i - (1 << level)) & 15];
            unit_keep[level+1][i] = unit_keep[level][(i - (1 << level)) & 15];
          end else begin
            unit[level+1][i] = unit[level][i];
            unit_keep[level+1][i] = unit_keep[level][i];
          end
        end
      end
    end

    for (genvar p = 0; p < 8; p++) begin : g_column
      localparam int M = 8 * k + p;

      logic       block_odd;
      logic [2:0] block_column;
      logic       block_wrap;
      logic [6:0] block_beam_row;
      logic       block_beam_write;
      logic       open_beam_write;
      logic [6:0] open_beam_row;
      logic [63:0] open_data;
      logic [7:0]  open_mask;
      logic        close_here;
      logic        close_odd;
      logic        close_beam_write;
      logic [6:0]  close_beam_row;
      logic [63:0] close_data;
      logic [7:0]  close_mask;

      // beam and row of the block word that lands in this column
      assign block_odd = HAS_ODD && (((4'(2*p + 1) - unit_shift) & 4'd8) != 4'd0);
      assign block_column = block_odd ? 3'(p + 4) : 3'(p);
      // a column left of the first one holds the next row
      assign block_wrap = 1'(({1'b0, block_column} - {1'b0, first_column}) >> 3);
      assign block_beam_row = block_wrap ? base_next[block_odd] : base_row[block_odd];
      assign block_beam_write = block_odd ? block_write[HAS_ODD ? ODD : EVEN] : block_write[EVEN];

      // open header: words 0 to 3 of the even beam, then of the odd beam
      if (p < 4) begin : g_open_even
        assign open_beam_write = open_write[EVEN];
        assign open_beam_row = open_row[7*EVEN +: 7];
        for (genvar j = 0; j < 8; j++) begin : g_byte
          assign open_data[8*j +: 8] = open_byte[EVEN][8*p + j];
        end
        assign open_mask = open_keep[8*p +: 8];
      end else if (HAS_ODD) begin : g_open_odd
        assign open_beam_write = open_write[HAS_ODD ? ODD : EVEN];
        assign open_beam_row = open_row[7*(HAS_ODD ? ODD : EVEN) +: 7];
        for (genvar j = 0; j < 8; j++) begin : g_byte
          assign open_data[8*j +: 8] = open_byte[HAS_ODD ? ODD : EVEN][8*(p-4) + j];
        end
        assign open_mask = open_keep[8*(p-4) +: 8];
      end else begin : g_open_none
        assign open_beam_write = 1'b0;
        assign open_beam_row = '0;
        assign open_data = '0;
        assign open_mask = '0;
      end

      // close header: the even beam in columns 2 and 3 or 4, the odd beam in 6 and 7 or 0
      if (p == 2 || p == 6) begin : g_close_size
        assign close_here = 1'b1;
        assign close_data = close_word_size;
        assign close_mask = close_keep_size;
      end else if (p == 3 || p == 7) begin : g_close_count
        assign close_here = !close_vlan;
        assign close_data = close_word_count;
        assign close_mask = close_keep_count;
      end else if (p == 4 || p == 0) begin : g_close_tagged
        assign close_here = close_vlan;
        assign close_data = close_word_count;
        assign close_mask = close_keep_count;
      end else begin : g_close_none
        assign close_here = 1'b0;
        assign close_data = '0;
        assign close_mask = '0;
      end

      assign close_odd = p >= 6 || p == 0;
      assign close_beam_write = close_here && (close_odd ? HAS_ODD && close_write[HAS_ODD ? ODD : EVEN] : close_write[EVEN]);
      assign close_beam_row = close_odd ? close_row[7*(HAS_ODD ? ODD : EVEN) +: 7] : close_row[7*EVEN +: 7];

      logic        column_enable;
      logic [6:0]  column_address;
      logic [63:0] column_data;
      logic [7:0]  column_keep;

      always_comb begin
        if (any_block) begin
          column_enable = block_beam_write;
          column_address = block_beam_row;
          column_data = {unit[4][2*p + 1], unit[4][2*p]};
          column_keep = {{4{unit_keep[4][2*p + 1]}}, {4{unit_keep[4][2*p]}}};
        end else if (any_open) begin
          column_enable = open_beam_write;
          column_address = open_beam_row;
          column_data = open_data;
          column_keep = open_mask;
        end else begin
          column_enable = close_beam_write;
          column_address = close_beam_row;
          column_data = close_data;
          column_keep = close_mask;
        end
      end

      assign next_enable[M] = column_enable;
      assign next_address[7*M +: 7] = column_address;
      assign next_data[64*M +: 64] = column_data;
      assign next_keep[8*M +: 8] = column_keep;
    end
  end

  // macro input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= next_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address <= next_address;
    write_data <= next_data;
    for (int m = 0; m < BANKS * 8; m++) begin
      for (int j = 0; j < 8; j++) begin
        write_mask[64*m + 8*j +: 8] <= {8{next_keep[8*m + j]}};
      end
    end
  end

endmodule
