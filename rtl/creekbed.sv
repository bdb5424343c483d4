module creekbed #(
  parameter int BEAMS = 4
) (
  input  logic         core_clk,
  input  logic         eth_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         eth_rst_n,
  output logic         fe_lane_clk,
  input  logic [63:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_first,
  input  logic         lane0_last,
  input  logic         lane0_slot,
  input  logic [63:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_first,
  input  logic         lane1_last,
  input  logic         lane1_slot,
  input  logic [63:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_first,
  input  logic         lane2_last,
  input  logic         lane2_slot,
  input  logic [63:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_first,
  input  logic         lane3_last,
  input  logic         lane3_slot,
  input  logic [63:0]  lane4_data,
  input  logic         lane4_valid,
  input  logic         lane4_first,
  input  logic         lane4_last,
  input  logic         lane4_slot,
  input  logic [63:0]  lane5_data,
  input  logic         lane5_valid,
  input  logic         lane5_first,
  input  logic         lane5_last,
  input  logic         lane5_slot,
  input  logic [63:0]  lane6_data,
  input  logic         lane6_valid,
  input  logic         lane6_first,
  input  logic         lane6_last,
  input  logic         lane6_slot,
  input  logic [63:0]  lane7_data,
  input  logic         lane7_valid,
  input  logic         lane7_first,
  input  logic         lane7_last,
  input  logic         lane7_slot,
  output logic [511:0] eth_tx_tdata,
  output logic [63:0]  eth_tx_tkeep,
  output logic         eth_tx_tlast,
  output logic         eth_tx_tvalid,
  input  logic         eth_tx_tready,
  input  logic [63:0]  eth_rx_tdata,
  input  logic [7:0]   eth_rx_tkeep,
  input  logic         eth_rx_tlast,
  input  logic         eth_rx_tvalid,
  input  logic         eth_rx_tuser,
  input  logic         slot_sync,
  input  logic [7:0]   slot_frame_id,
  input  logic [3:0]   slot_subframe_id,
  input  logic [5:0]   slot_slot_id,
  input  logic         slot_tx_window,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANE_WIDTH = BEAMS * 32;

  logic core_root;
  logic lane_root;
  logic eth_root;
  // the synchronized resets act synchronously everywhere except in the lane
  // clock divider and in synchronizers
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n_sync;
  logic eth_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */

  logic       slot_sync_q;
  logic [7:0] slot_frame_id_q;
  logic [3:0] slot_subframe_id_q;
  logic [5:0] slot_slot_id_q;
  logic       slot_tx_window_q;

  logic [8*LANE_WIDTH-1:0] beam_data;
  logic [7:0]              beam_valid;
  logic [7:0]              beam_first;
  logic [7:0]              beam_last;
  logic [7:0]              beam_slot;
  // Each partition's four chains run in series at the head of one top chain, as the layout
  // stitches them, so that the synthesized netlist drives the partitions' scan inputs as the
  // layout does.
  logic [31:0]             lane_scan_out;

  logic [7:0]  wgt_valid;
  logic [4:0]  wgt_addr;
  logic [23:0] wgt_data;
  logic        wgt_commit;

  logic        fifo_write_valid;
  logic [65:0] fifo_write_entry;
  logic        fifo_message_accept;
  logic        fifo_message_drop;
  logic        fifo_write_ready;
  logic [5:0]  fifo_free_entries;
  logic        fifo_read_valid;
  logic [32:0] fifo_read_entry;

  logic                   cfg_enable;
  logic                   cfg_vlan_enable;
  logic [15:0]            cfg_vlan_tci;
  logic [47:0]            cfg_dst_mac;
  logic [47:0]            cfg_src_mac;
  logic [35:0]            cfg_rb_count;
  logic [4*BEAMS*16-1:0]  cfg_eaxc_id;
  logic [4*BEAMS*12-1:0]  cfg_section_id;

  logic                   rb_valid;
  logic [1:0]             rb_carrier;
  logic [BEAMS*224-1:0]   rb_data;
  logic                   sym_start;
  logic                   sym_slot;
  logic                   sym_end;
  logic                   stream_abort;
  logic [7:0]             lane_locked;

  assign scan_out = 8'd0;

  // clocks and resets
  clock_root u_clock_root (
    .core_clk        (core_clk),
    .eth_clk         (eth_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n_sync (core_rst_n_sync),
    .core_root       (core_root),
    .lane_root       (lane_root),
    .eth_root        (eth_root)
  );

  assign fe_lane_clk = lane_root;

  reset_sync u_core_reset_sync (
    .clk        (core_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_sync u_eth_reset_sync (
    .clk        (eth_root),
    .rst_n      (eth_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (eth_rst_n_sync)
  );

  // slot timing
  slot_inputs u_slot_inputs (
    .clk                 (core_root),
    .rst_n               (core_rst_n_sync),
    .slot_sync_in        (slot_sync),
    .slot_frame_id_in    (slot_frame_id),
    .slot_subframe_id_in (slot_subframe_id),
    .slot_slot_id_in     (slot_slot_id),
    .slot_tx_window_in   (slot_tx_window),
    .slot_sync           (slot_sync_q),
    .slot_frame_id       (slot_frame_id_q),
    .slot_subframe_id    (slot_subframe_id_q),
    .slot_slot_id        (slot_slot_id_q),
    .slot_tx_window      (slot_tx_window_q)
  );

  // lane partitions
  // each partition synchronizes the raw core reset for both of its domains
  lane u_lane0 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane0_data),
    .lane_valid (lane0_valid),
    .lane_first (lane0_first),
    .lane_last  (lane0_last),
    .lane_slot  (lane0_slot),
    .beam_data  (beam_data[0*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[0]),
    .beam_first (beam_first[0]),
    .beam_last  (beam_last[0]),
    .beam_slot  (beam_slot[0]),
    .wgt_valid  (wgt_valid[0]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[2:0], scan_in[0]}),
    .scan_out   (lane_scan_out[3:0])
  );

  lane u_lane1 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane1_data),
    .lane_valid (lane1_valid),
    .lane_first (lane1_first),
    .lane_last  (lane1_last),
    .lane_slot  (lane1_slot),
    .beam_data  (beam_data[1*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[1]),
    .beam_first (beam_first[1]),
    .beam_last  (beam_last[1]),
    .beam_slot  (beam_slot[1]),
    .wgt_valid  (wgt_valid[1]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[6:4], scan_in[1]}),
    .scan_out   (lane_scan_out[7:4])
  );

  lane u_lane2 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane2_data),
    .lane_valid (lane2_valid),
    .lane_first (lane2_first),
    .lane_last  (lane2_last),
    .lane_slot  (lane2_slot),
    .beam_data  (beam_data[2*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[2]),
    .beam_first (beam_first[2]),
    .beam_last  (beam_last[2]),
    .beam_slot  (beam_slot[2]),
    .wgt_valid  (wgt_valid[2]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[10:8], scan_in[2]}),
    .scan_out   (lane_scan_out[11:8])
  );

  lane u_lane3 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane3_data),
    .lane_valid (lane3_valid),
    .lane_first (lane3_first),
    .lane_last  (lane3_last),
    .lane_slot  (lane3_slot),
    .beam_data  (beam_data[3*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[3]),
    .beam_first (beam_first[3]),
    .beam_last  (beam_last[3]),
    .beam_slot  (beam_slot[3]),
    .wgt_valid  (wgt_valid[3]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[14:12], scan_in[3]}),
    .scan_out   (lane_scan_out[15:12])
  );

  lane u_lane4 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane4_data),
    .lane_valid (lane4_valid),
    .lane_first (lane4_first),
    .lane_last  (lane4_last),
    .lane_slot  (lane4_slot),
    .beam_data  (beam_data[4*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[4]),
    .beam_first (beam_first[4]),
    .beam_last  (beam_last[4]),
    .beam_slot  (beam_slot[4]),
    .wgt_valid  (wgt_valid[4]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[18:16], scan_in[4]}),
    .scan_out   (lane_scan_out[19:16])
  );

  lane u_lane5 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane5_data),
    .lane_valid (lane5_valid),
    .lane_first (lane5_first),
    .lane_last  (lane5_last),
    .lane_slot  (lane5_slot),
    .beam_data  (beam_data[5*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[5]),
    .beam_first (beam_first[5]),
    .beam_last  (beam_last[5]),
    .beam_slot  (beam_slot[5]),
    .wgt_valid  (wgt_valid[5]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[22:20], scan_in[5]}),
    .scan_out   (lane_scan_out[23:20])
  );

  lane u_lane6 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane6_data),
    .lane_valid (lane6_valid),
    .lane_first (lane6_first),
    .lane_last  (lane6_last),
    .lane_slot  (lane6_slot),
    .beam_data  (beam_data[6*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[6]),
    .beam_first (beam_first[6]),
    .beam_last  (beam_last[6]),
    .beam_slot  (beam_slot[6]),
    .wgt_valid  (wgt_valid[6]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[26:24], scan_in[6]}),
    .scan_out   (lane_scan_out[27:24])
  );

  lane u_lane7 (
    .core_clk   (core_root),
    .lane_clk   (lane_root),
    .core_rst_n (core_rst_n),
    .lane_rst_n (core_rst_n),
    .lane_data  (lane7_data),
    .lane_valid (lane7_valid),
    .lane_first (lane7_first),
    .lane_last  (lane7_last),
    .lane_slot  (lane7_slot),
    .beam_data  (beam_data[7*LANE_WIDTH +: LANE_WIDTH]),
    .beam_valid (beam_valid[7]),
    .beam_first (beam_first[7]),
    .beam_last  (beam_last[7]),
    .beam_slot  (beam_slot[7]),
    .wgt_valid  (wgt_valid[7]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .wgt_commit (wgt_commit),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    ({lane_scan_out[30:28], scan_in[7]}),
    .scan_out   (lane_scan_out[31:28])
  );

  // combiner
  beam_combine #(
    .BEAMS (BEAMS)
  ) u_beam_combine (
    .clk          (core_root),
    .rst_n        (core_rst_n_sync),
    .slot_sync    (slot_sync_q),
    .lane_data    (beam_data),
    .lane_valid   (beam_valid),
    .lane_first   (beam_first),
    .lane_last    (beam_last),
    .lane_slot    (beam_slot),
    .rb_valid     (rb_valid),
    .rb_carrier   (rb_carrier),
    .rb_data      (rb_data),
    .sym_start    (sym_start),
    .sym_slot     (sym_slot),
    .sym_end      (sym_end),
    .stream_abort (stream_abort),
    .lane_locked  (lane_locked)
  );

  // messages
  message_path #(
    .BEAMS (BEAMS)
  ) u_message_path (
    .core_clk         (core_root),
    .core_rst_n       (core_rst_n_sync),
    .eth_clk          (eth_root),
    .eth_rst_n        (eth_rst_n_sync),
    .rb_valid         (rb_valid),
    .rb_carrier       (rb_carrier),
    .rb_data          (rb_data),
    .sym_start        (sym_start),
    .sym_slot         (sym_slot),
    .sym_end          (sym_end),
    .stream_abort     (stream_abort),
    .slot_sync        (slot_sync_q),
    .slot_frame_id    (slot_frame_id_q),
    .slot_subframe_id (slot_subframe_id_q),
    .slot_slot_id     (slot_slot_id_q),
    .slot_tx_window   (slot_tx_window_q),
    .cfg_enable       (cfg_enable),
    .cfg_vlan_enable  (cfg_vlan_enable),
    .cfg_vlan_tci     (cfg_vlan_tci),
    .cfg_dst_mac      (cfg_dst_mac),
    .cfg_src_mac      (cfg_src_mac),
    .cfg_rb_count     (cfg_rb_count),
    .cfg_eaxc_id      (cfg_eaxc_id),
    .cfg_section_id   (cfg_section_id),
    .eth_tx_tdata     (eth_tx_tdata),
    .eth_tx_tkeep     (eth_tx_tkeep),
    .eth_tx_tlast     (eth_tx_tlast),
    .eth_tx_tvalid    (eth_tx_tvalid),
    .eth_tx_tready    (eth_tx_tready)
  );

  // configuration
  rma_parser u_rma_parser (
    .clk                (eth_root),
    .rst_n              (eth_rst_n_sync),
    .rx_tdata           (eth_rx_tdata),
    .rx_tkeep           (eth_rx_tkeep),
    .rx_tlast           (eth_rx_tlast),
    .rx_tvalid          (eth_rx_tvalid),
    .rx_tuser           (eth_rx_tuser),
    .fifo_ready         (fifo_write_ready),
    .fifo_free          (fifo_free_entries),
    .write_valid        (fifo_write_valid),
    .write_entry        (fifo_write_entry),
    .message_accept     (fifo_message_accept),
    .message_drop       (fifo_message_drop)
  );

  config_fifo u_config_fifo (
    .wr_clk             (eth_root),
    .wr_rst_n           (eth_rst_n_sync),
    .write_valid        (fifo_write_valid),
    .write_entry        (fifo_write_entry),
    .message_accept     (fifo_message_accept),
    .message_drop       (fifo_message_drop),
    .write_ready        (fifo_write_ready),
    .free_entries       (fifo_free_entries),
    .rd_clk             (core_root),
    .rd_rst_n           (core_rst_n_sync),
    .read_valid         (fifo_read_valid),
    .read_entry         (fifo_read_entry)
  );

  config_regs #(
    .BEAMS (BEAMS)
  ) u_config_regs (
    .clk             (core_root),
    .rst_n           (core_rst_n_sync),
    .entry_valid     (fifo_read_valid),
    .entry           (fifo_read_entry),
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
    .cfg_section_id  (cfg_section_id),
    .wgt_valid       (wgt_valid),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data),
    .wgt_commit      (wgt_commit)
  );

endmodule
