module message_path #(
  parameter int BEAMS = 4
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  eth_clk,
  input  logic                  eth_rst_n,
  input  logic                  rb_valid,
  input  logic [1:0]            rb_carrier,
  input  logic [BEAMS*224-1:0]  rb_data,
  input  logic                  sym_start,
  input  logic                  sym_slot,
  input  logic                  sym_end,
  input  logic                  stream_abort,
  input  logic                  slot_sync,
  input  logic [7:0]            slot_frame_id,
  input  logic [3:0]            slot_subframe_id,
  input  logic [5:0]            slot_slot_id,
  input  logic                  slot_tx_window,
  input  logic                  cfg_enable,
  input  logic                  cfg_vlan_enable,
  input  logic [15:0]           cfg_vlan_tci,
  input  logic [47:0]           cfg_dst_mac,
  input  logic [47:0]           cfg_src_mac,
  input  logic [4*9-1:0]        cfg_rb_count,
  input  logic [4*BEAMS*16-1:0] cfg_eaxc_id,
  input  logic [4*BEAMS*12-1:0] cfg_section_id,
  output logic [511:0]          eth_tx_tdata,
  output logic [63:0]           eth_tx_tkeep,
  output logic                  eth_tx_tlast,
  output logic                  eth_tx_tvalid,
  input  logic                  eth_tx_tready
);

  localparam int BANKS = (BEAMS + 1) / 2;
  localparam int STREAMS = 4 * BEAMS;
  // At most six released messages wait unsent. Six cover the round trip of
  // both pointers for one-beat frames, and the store keeps one of its eight
  // entries free for the next release.
  localparam int RELEASE_LIMIT = 6;

  logic                   accept_enable;
  logic [STREAMS-1:0]     spare_valid;
  logic [7*STREAMS-1:0]   spare_row;
  logic [STREAMS-1:0]     spare_take;
  logic [BEAMS-1:0]       link_write;
  logic [7*BEAMS-1:0]     link_from;
  logic [7*BEAMS-1:0]     link_to;
  logic [STREAMS-1:0]     abandon;
  logic [4*4-1:0]         abandon_rows;
  logic [STREAMS-1:0]     filling;
  logic [7*STREAMS-1:0]   first_row;
  logic [7*STREAMS-1:0]   current_row;
  logic [STREAMS-1:0]     message_freed;
  logic                   free_ready;
  logic [1:0]             free_carrier;
  logic [1:0]             free_beam;
  logic [6:0]             free_row;
  logic [3:0]             free_rows;
  logic                   free_take;
  logic [BANKS*128*7-1:0] link_table;
  logic                   block_valid;
  logic [BEAMS-1:0]       block_write;
  logic [7*BEAMS-1:0]     block_row;
  logic [7*BEAMS-1:0]     block_next_row;
  logic [3:0]             block_offset;
  logic [BEAMS-1:0]       open_write;
  logic [7*BEAMS-1:0]     open_row;
  logic [1:0]             open_carrier;
  logic                   open_vlan;
  logic [7:0]             open_sequence;
  logic [9:0]             open_start;
  logic [7:0]             open_frame_id;
  logic [3:0]             open_subframe_id;
  logic [5:0]             open_slot_id;
  logic [5:0]             open_symbol_id;
  logic [BEAMS-1:0]       close_write;
  logic [7*BEAMS-1:0]     close_row;
  logic [1:0]             close_carrier;
  logic                   close_vlan;
  logic [4:0]             close_count;
  logic [7:0]             close_start;
  logic [3:0]             close_rows;
  logic [BANKS*8-1:0]     write_enable;
  logic [BANKS*8*7-1:0]   write_address;
  logic [BANKS*8*64-1:0]  write_data;
  logic [BANKS*8*64-1:0]  write_mask;
  logic [BANKS-1:0]       read_enable;
  logic [6:0]             read_address;
  logic [BANKS*8*64-1:0]  read_data;
  logic [8*9-1:0]         descriptor;
  logic [2:0]             release_pointer;
  logic                   link_request;
  logic [2:0]             return_pointer;
  logic                   eth_alive;
  logic                   eth_ack;

  segmenter #(.BEAMS(BEAMS)) u_segmenter (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rb_valid        (rb_valid),
    .rb_carrier      (rb_carrier),
    .sym_start       (sym_start),
    .sym_slot        (sym_slot),
    .sym_end         (sym_end),
    .stream_abort    (stream_abort),
    .slot_sync       (slot_sync),
    .slot_frame_id   (slot_frame_id),
    .slot_subframe_id(slot_subframe_id),
    .slot_slot_id    (slot_slot_id),
    .cfg_enable      (cfg_enable),
    .cfg_vlan_enable (cfg_vlan_enable),
    .cfg_rb_count    (cfg_rb_count),
    .accept_enable   (accept_enable),
    .slot_tx_window  (slot_tx_window),
    .spare_valid     (spare_valid),
    .spare_row       (spare_row),
    .spare_take      (spare_take),
    .link_write      (link_write),
    .link_from       (link_from),
    .link_to         (link_to),
    .abandon         (abandon),
    .abandon_rows    (abandon_rows),
    .filling_now     (filling),
    .first_rows      (first_row),
    .current_rows    (current_row),
    .message_freed   (message_freed),
    .block_valid     (block_valid),
    .block_write     (block_write),
    .block_row       (block_row),
    .block_next_row  (block_next_row),
    .block_offset    (block_offset),
    .open_write      (open_write),
    .open_row        (open_row),
    .open_carrier    (open_carrier),
    .open_vlan       (open_vlan),
    .open_sequence   (open_sequence),
    .open_start      (open_start),
    .open_frame_id   (open_frame_id),
    .open_subframe_id(open_subframe_id),
    .open_slot_id    (open_slot_id),
    .open_symbol_id  (open_symbol_id),
    .close_write     (close_write),
    .close_row       (close_row),
    .close_carrier   (close_carrier),
    .close_vlan      (close_vlan),
    .close_count     (close_count),
    .close_start     (close_start),
    .close_rows      (close_rows)
  );

  row_pool #(.BEAMS(BEAMS)) u_pool (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .spare_valid  (spare_valid),
    .spare_row    (spare_row),
    .spare_take   (spare_take),
    .link_write   (link_write),
    .link_from    (link_from),
    .link_to      (link_to),
    .abandon      (abandon),
    .first_row    (first_row),
    .abandon_rows (abandon_rows),
    .free_ready   (free_ready),
    .free_carrier (free_carrier),
    .free_beam    (free_beam),
    .free_row     (free_row),
    .free_rows    (free_rows),
    .free_take    (free_take),
    .message_freed(message_freed),
    .link_table   (link_table),
    .filling      (filling),
    .current_row  (current_row)
  );

  packet_buffer_write #(.BEAMS(BEAMS)) u_write (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rb_data         (rb_data),
    .block_valid     (block_valid),
    .block_write     (block_write),
    .block_row       (block_row),
    .block_next_row  (block_next_row),
    .block_offset    (block_offset),
    .open_write      (open_write),
    .open_row        (open_row),
    .open_carrier    (open_carrier),
    .open_vlan       (open_vlan),
    .open_sequence   (open_sequence),
    .open_start      (open_start),
    .open_frame_id   (open_frame_id),
    .open_subframe_id(open_subframe_id),
    .open_slot_id    (open_slot_id),
    .open_symbol_id  (open_symbol_id),
    .close_write     (close_write),
    .close_row       (close_row),
    .close_vlan      (close_vlan),
    .close_count     (close_count),
    .close_start     (close_start),
    .cfg_dst_mac     (cfg_dst_mac),
    .cfg_src_mac     (cfg_src_mac),
    .cfg_vlan_tci    (cfg_vlan_tci),
    .cfg_eaxc_id     (cfg_eaxc_id),
    .cfg_section_id  (cfg_section_id),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_mask      (write_mask)
  );

  packet_buffer #(.BEAMS(BEAMS)) u_buffer (
    .core_clk     (core_clk),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .eth_clk      (eth_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  release_queue #(.BEAMS(BEAMS), .RELEASE_LIMIT(RELEASE_LIMIT)) u_release (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .slot_tx_window (slot_tx_window),
    .finish_write   (close_write),
    .finish_row     (close_row),
    .finish_carrier (close_carrier),
    .finish_rows    (close_rows),
    .accept_enable  (accept_enable),
    .free_ready     (free_ready),
    .free_carrier   (free_carrier),
    .free_beam      (free_beam),
    .free_row       (free_row),
    .free_rows      (free_rows),
    .free_take      (free_take),
    .descriptor     (descriptor),
    .release_pointer(release_pointer),
    .link_request   (link_request),
    .return_pointer (return_pointer),
    .eth_alive      (eth_alive),
    .eth_ack        (eth_ack)
  );

  eth_tx #(.BEAMS(BEAMS), .RELEASE_LIMIT(RELEASE_LIMIT)) u_eth_tx (
    .eth_clk        (eth_clk),
    .eth_rst_n      (eth_rst_n),
    .descriptor     (descriptor),
    .release_pointer(release_pointer),
    .link_request   (link_request),
    .link_table     (link_table),
    .return_pointer (return_pointer),
    .eth_alive      (eth_alive),
    .eth_ack        (eth_ack),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .eth_tx_tdata   (eth_tx_tdata),
    .eth_tx_tkeep   (eth_tx_tkeep),
    .eth_tx_tlast   (eth_tx_tlast),
    .eth_tx_tvalid  (eth_tx_tvalid),
    .eth_tx_tready  (eth_tx_tready)
  );

  // checks start once both sides have been reset, not from a random start
  /* verilator lint_off PROCASSINIT */
  bit core_reset_seen = 1'b0;
  bit eth_reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge eth_clk) begin
    if (!eth_rst_n) begin
      eth_reset_seen <= 1'b1;
    end
  end

  // The crossing pointers move one bit an edge, checked through a reset of
  // either side and off only while both sides are in reset.
  release_step : assert property (@(posedge core_clk) disable iff ((!core_rst_n && !eth_rst_n) || !core_reset_seen || !eth_reset_seen)
    $countones(release_pointer ^ $past(release_pointer)) <= 1);

  return_step : assert property (@(posedge eth_clk) disable iff ((!core_rst_n && !eth_rst_n) || !core_reset_seen || !eth_reset_seen)
    $countones(return_pointer ^ $past(return_pointer)) <= 1);

endmodule
