diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -15,6 +15,7 @@
   output logic [47:0]             cfg_src_mac,
   output logic [35:0]             cfg_rb_count,
   output logic [4*BEAMS*16-1:0]   cfg_eaxc_id,
+  output logic [4*BEAMS*12-1:0]   cfg_section_id,
   output logic [7:0]              wgt_valid,
   output logic [4:0]              wgt_addr,
   output logic [23:0]             wgt_data,
@@ -28,6 +29,7 @@
   logic        data_entry;
   logic [31:0] data;
   logic        low_page;
+  logic        section_page;
   logic [5:0]  register_index;
   logic        weight_page;
   logic [2:0]  weight_lane;
@@ -62,6 +64,7 @@
   end
 
   assign low_page = (address[16:8] == 9'd0);
+  assign section_page = (address[16:8] == 9'd1);
   assign register_index = address[7:2];
   assign weight_page = (address[16:11] == 6'b000010) && !address[7];
   assign weight_lane = address[10:8];
@@ -114,6 +117,20 @@
         end
       end
     end
+  end
+
+  // section ids
+  // SECTION_ID[4c + b] at 0x0100 + 4(4c + b) feeds stream BEAMS * c + b
+  for (genvar c = 0; c < 4; c++) begin : g_section_carrier
+    for (genvar b = 0; b < BEAMS; b++) begin : g_section_beam
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          cfg_section_id[12 * (BEAMS * c + b) +: 12] <= 12'd0;
+        end else if (data_entry && section_page && (register_index == 6'(4 * c + b))) begin
+          cfg_section_id[12 * (BEAMS * c + b) +: 12] <= data[11:0];
+        end
+      end
+    end
   end
 
   // weight bus
diff -ruN a/rtl/creekbed.sv b/rtl/creekbed.sv
--- a/rtl/creekbed.sv
+++ b/rtl/creekbed.sv
@@ -117,6 +117,7 @@
   logic [47:0]            cfg_src_mac;
   logic [35:0]            cfg_rb_count;
   logic [4*BEAMS*16-1:0]  cfg_eaxc_id;
+  logic [4*BEAMS*12-1:0]  cfg_section_id;
 
   logic                   rb_valid;
   logic [1:0]             rb_carrier;
@@ -424,6 +425,7 @@
     .cfg_src_mac      (cfg_src_mac),
     .cfg_rb_count     (cfg_rb_count),
     .cfg_eaxc_id      (cfg_eaxc_id),
+    .cfg_section_id   (cfg_section_id),
     .eth_tx_tdata     (eth_tx_tdata),
     .eth_tx_tkeep     (eth_tx_tkeep),
     .eth_tx_tlast     (eth_tx_tlast),
@@ -480,6 +482,7 @@
     .cfg_src_mac     (cfg_src_mac),
     .cfg_rb_count    (cfg_rb_count),
     .cfg_eaxc_id     (cfg_eaxc_id),
+    .cfg_section_id  (cfg_section_id),
     .wgt_valid       (wgt_valid),
     .wgt_addr        (wgt_addr),
     .wgt_data        (wgt_data),
diff -ruN a/rtl/message_path.sv b/rtl/message_path.sv
--- a/rtl/message_path.sv
+++ b/rtl/message_path.sv
@@ -24,6 +24,7 @@
   input  logic [47:0]           cfg_src_mac,
   input  logic [4*9-1:0]        cfg_rb_count,
   input  logic [4*BEAMS*16-1:0] cfg_eaxc_id,
+  input  logic [4*BEAMS*12-1:0] cfg_section_id,
   output logic [511:0]          eth_tx_tdata,
   output logic [63:0]           eth_tx_tkeep,
   output logic                  eth_tx_tlast,
@@ -140,6 +141,7 @@
     .cfg_src_mac     (cfg_src_mac),
     .cfg_vlan_tci    (cfg_vlan_tci),
     .cfg_eaxc_id     (cfg_eaxc_id),
+    .cfg_section_id  (cfg_section_id),
     .write_enable    (write_enable),
     .write_address   (write_address),
     .write_data      (write_data),
diff -ruN a/rtl/packet_buffer_write.sv b/rtl/packet_buffer_write.sv
--- a/rtl/packet_buffer_write.sv
+++ b/rtl/packet_buffer_write.sv
@@ -30,6 +30,7 @@
   input  logic [47:0]             cfg_src_mac,
   input  logic [15:0]             cfg_vlan_tci,
   input  logic [4*BEAMS*16-1:0]   cfg_eaxc_id,
+  input  logic [4*BEAMS*12-1:0]   cfg_section_id,
   output logic [BANKS*8-1:0]      write_enable,
   output logic [BANKS*8*7-1:0]    write_address,
   output logic [BANKS*8*64-1:0]   write_data,
@@ -40,10 +41,12 @@
   logic [7:0] open_byte [BEAMS][32];
   logic [31:0] open_keep;
   logic [15:0] eaxc_id [BEAMS];
+  logic [11:0] section_id [BEAMS];
 
   always_comb begin
     for (int b = 0; b < BEAMS; b++) begin
       eaxc_id[b] = cfg_eaxc_id[16*(BEAMS*open_carrier + b) +: 16];
+      section_id[b] = cfg_section_id[12*(BEAMS*open_carrier + b) +: 12];
       for (int k = 0; k < 6; k++) begin
         open_byte[b][k] = cfg_dst_mac[8*(5-k) +: 8];
         open_byte[b][6+k] = cfg_src_mac[8*(5-k) +: 8];
@@ -67,8 +70,8 @@
         open_byte[b][27] = open_frame_id;
         open_byte[b][28] = {open_subframe_id, open_slot_id[5:2]};
         open_byte[b][29] = {open_slot_id[1:0], open_symbol_id};
-        open_byte[b][30] = 8'h00;
-        open_byte[b][31] = {6'd0, open_start[9:8]};
+        open_byte[b][30] = section_id[b][11:4];
+        open_byte[b][31] = {section_id[b][3:0], 2'd0, open_start[9:8]};
       end else begin
         open_byte[b][12] = 8'hae;
         open_byte[b][13] = 8'hfe;
@@ -84,8 +87,8 @@
         open_byte[b][23] = open_frame_id;
         open_byte[b][24] = {open_subframe_id, open_slot_id[5:2]};
         open_byte[b][25] = {open_slot_id[1:0], open_symbol_id};
-        open_byte[b][26] = 8'h00;
-        open_byte[b][27] = {6'd0, open_start[9:8]};
+        open_byte[b][26] = section_id[b][11:4];
+        open_byte[b][27] = {section_id[b][3:0], 2'd0, open_start[9:8]};
         open_byte[b][28] = open_start[7:0];
         open_byte[b][29] = 8'h00;
         open_byte[b][30] = 8'h91;
