module config_regs #(
  parameter int BEAMS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    entry_valid,
  input  logic [32:0]             entry,
  input  logic [7:0]              beam_valid,
  input  logic [7:0]              beam_slot,
  input  logic [7:0]              lane_locked,
  output logic                    cfg_enable,
  output logic                    cfg_vlan_enable,
  output logic [15:0]             cfg_vlan_tci,
  output logic [47:0]             cfg_dst_mac,
  output logic [47:0]             cfg_src_mac,
  output logic [35:0]             cfg_rb_count,
  output logic [4*BEAMS*16-1:0]   cfg_eaxc_id,
  output logic [4*BEAMS*12-1:0]   cfg_section_id,
  output logic [7:0]              wgt_valid,
  output logic [4:0]              wgt_addr,
  output logic [23:0]             wgt_data,
  output logic                    wgt_commit
);

  localparam logic [8:0] RB_MAX = 9'd273;

  logic [16:0] address;
  logic        address_entry;
  logic        data_entry;
  logic [31:0] data;
  logic        low_page;
  logic        section_page;
  logic [5:0]  register_index;
  logic        weight_page;
  logic [2:0]  weight_lane;
  logic [4:0]  weight_index;
  logic        weight_write;
  logic [8:0]  rb_clamped;
  logic        commit_write;
  logic        armed;
  logic        armed_next;
  logic [7:0]  lanes_seen;
  logic [7:0]  lanes_seen_next;
  logic        round_done;
  logic        aligned;
  logic        aligned_before;
  logic        lock_taken;

  // entry decode
  // the address counter has a 17th bit, so that a message running past
  // 0xFFFC does not wrap onto the low registers
  assign address_entry = entry_valid && entry[32];
  assign data_entry = entry_valid && !entry[32];
  assign data = entry[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= 17'd0;
    end else if (address_entry) begin
      address <= {1'b0, entry[15:0]};
    end else if (data_entry) begin
      address <= address + 17'd4;
    end
  end

  assign low_page = (address[16:8] == 9'd0);
  assign section_page = (address[16:8] == 9'd1);
  assign register_index = address[7:2];
  assign weight_page = (address[16:11] == 6'b000010) && !address[7];
  assign weight_lane = address[10:8];
  assign weight_index = address[6:2];

  // Weight writes are dropped from a COMMIT write until wgt_commit, so the
  // pending set holds exactly the writes made before the COMMIT write.
  assign weight_write = data_entry && weight_page && (int'(weight_index[2:1]) < BEAMS) && !armed;

  assign rb_clamped = (data[8:0] == 9'd0) ? 9'd1 : ((data[8:0] > RB_MAX) ? RB_MAX : data[8:0]);

  // message registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_vlan_enable <= 1'b0;
      cfg_vlan_tci <= 16'd0;
      cfg_dst_mac <= 48'd0;
      cfg_src_mac <= 48'd0;
      cfg_rb_count <= {4{RB_MAX}};
    end else if (data_entry && low_page) begin
      case (register_index)
        6'd0: cfg_enable <= data[0];
        6'd2: begin
          cfg_vlan_enable <= data[16];
          cfg_vlan_tci <= data[15:0];
        end
        6'd4: cfg_dst_mac[31:0] <= data;
        6'd5: cfg_dst_mac[47:32] <= data[15:0];
        6'd6: cfg_src_mac[31:0] <= data;
        6'd7: cfg_src_mac[47:32] <= data[15:0];
        6'd8: cfg_rb_count[8:0] <= rb_clamped;
        6'd9: cfg_rb_count[17:9] <= rb_clamped;
        6'd10: cfg_rb_count[26:18] <= rb_clamped;
        6'd11: cfg_rb_count[35:27] <= rb_clamped;
        default: ;
      endcase
    end
  end

  // eaxc ids
  // EAXC_ID[4c + b] feeds stream BEAMS * c + b
  for (genvar c = 0; c < 4; c++) begin : g_carrier
    for (genvar b = 0; b < BEAMS; b++) begin : g_beam
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cfg_eaxc_id[16 * (BEAMS * c + b) +: 16] <= 16'(4 * c + b);
        end else if (data_entry && low_page && (register_index == 6'(16 + 4 * c + b))) begin
          cfg_eaxc_id[16 * (BEAMS * c + b) +: 16] <= data[15:0];
        end
      end
    end
  end

  // section ids
  // SECTION_ID[4c + b] at 0x0100 + 4(4c + b) feeds stream BEAMS * c + b
  for (genvar c = 0; c < 4; c++) begin : g_section_carrier
    for (genvar b = 0; b < BEAMS; b++) begin : g_section_beam
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          cfg_section_id[12 * (BEAMS * c + b) +: 12] <= 12'd0;
        end else if (data_entry && section_page && (register_index == 6'(4 * c + b))) begin
          cfg_section_id[12 * (BEAMS * c + b) +: 12] <= data[11:0];
        end
      end
    end
  end

  // weight bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_valid <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        wgt_valid[n] <= weight_write && (weight_lane == 3'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wgt_addr <= 5'd0;
      wgt_data <= 24'd0;
    end else if (weight_write) begin
      wgt_addr <= weight_index;
      wgt_data <= data[23:0];
    end
  end

  // commit
  // A round of slot markers ends when the alignment buffers take a common
  // lock, since every lane has then presented the marker of that slot, and
  // after that when all eight lanes have presented their next marker. Lanes
  // are not counted without a lock, because after a reset the first markers
  // seen can belong to two different slots.
  assign commit_write = data_entry && low_page && (register_index == 6'd1) && data[0];
  assign armed_next = armed || commit_write;
  assign lanes_seen_next = lanes_seen | (beam_valid & beam_slot);
  assign lock_taken = aligned && !aligned_before;
  assign round_done = lock_taken || (aligned && (&lanes_seen_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      aligned_before <= 1'b0;
    end else begin
      aligned <= &lane_locked;
      aligned_before <= aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      lanes_seen <= 8'd0;
      wgt_commit <= 1'b0;
    end else begin
      armed <= armed_next && !round_done;
      lanes_seen <= (round_done || !aligned) ? 8'd0 : lanes_seen_next;
      wgt_commit <= armed_next && round_done;
    end
  end

endmodule
