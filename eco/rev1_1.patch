diff -ruN a/rtl/csum.sv b/rtl/csum.sv
--- a/rtl/csum.sv	2026-12-27 09:34:40.524298761 +0000
+++ b/rtl/csum.sv	2026-12-27 09:34:54.009368424 +0000
@@ -50,6 +50,7 @@
   logic core_rst;
   logic core_port_rst;
   cfg_t cfg;
+  logic udp6_zero_ok;
   logic count_valid;
   result_t count_result;
   logic dropping;
@@ -82,6 +83,7 @@
     .core_rst(core_rst),
     .core_port_rst(core_port_rst),
     .cfg(cfg),
+    .udp6_zero_ok(udp6_zero_ok),
     .count_valid(count_valid),
     .count_result(count_result),
     .dropping(dropping),
@@ -108,6 +110,7 @@
     .s_axis_tlast(s_axis_tlast),
     .s_axis_tready(s_axis_tready),
     .cfg(cfg),
+    .udp6_zero_ok(udp6_zero_ok),
     .buffer_level(buffer_level),
     .bist_hold(bist_hold),
     .bist_active(bist_op.active),
diff -ruN a/rtl/csum_apb_regs.sv b/rtl/csum_apb_regs.sv
--- a/rtl/csum_apb_regs.sv	2026-12-27 09:34:40.524463717 +0000
+++ b/rtl/csum_apb_regs.sv	2026-12-27 09:34:54.008252534 +0000
@@ -22,6 +22,7 @@
   input  logic                core_rst,
   input  logic                scan_en,
   output csum_pkg::cfg_t      cfg,
+  output logic                udp6_zero_ok,
   input  logic                count_valid,
   input  csum_pkg::result_t   count_result,
   input  logic                bist_active,
@@ -32,7 +33,7 @@
 
   import csum_pkg::*;
 
-  localparam logic [31:0] ID_VALUE = 32'h43530100;
+  localparam logic [31:0] ID_VALUE = 32'h43530101;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SCRATCH = 12'h004;
@@ -296,7 +297,7 @@
 
   always_comb begin
     case (request_index)
-      INDEX_CTRL: read_value = {30'd0, cfg.l4_check_en, cfg.l3_check_en};
+      INDEX_CTRL: read_value = {29'd0, udp6_zero_ok, cfg.l4_check_en, cfg.l3_check_en};
       INDEX_TUNNEL_PORTS: read_value = {cfg.geneve_port, cfg.vxlan_port};
       INDEX_DIGEST: read_value = {16'd0, cfg.digest_offset, 4'd0, cfg.digest_layer, cfg.digest_en};
       INDEX_CORE_STATUS: read_value = {28'd0, dropping, bist_pass, bist_done, bist_active};
@@ -337,11 +338,13 @@
   always_ff @(posedge config_clk) begin
     if (core_rst) begin
       cfg <= CFG_RESET;
+      udp6_zero_ok <= 1'b1;
     end else begin
       case (request_index)
         INDEX_CTRL: begin
           cfg.l3_check_en <= request_wdata[0];
           cfg.l4_check_en <= request_wdata[1];
+          udp6_zero_ok <= request_wdata[2];
         end
         INDEX_TUNNEL_PORTS: begin
           cfg.vxlan_port <= request_wdata[15:0];
diff -ruN a/rtl/csum_control.sv b/rtl/csum_control.sv
--- a/rtl/csum_control.sv	2026-12-27 09:34:40.524658597 +0000
+++ b/rtl/csum_control.sv	2026-12-27 09:34:54.008723946 +0000
@@ -22,6 +22,7 @@
   output logic                core_rst,
   output logic                core_port_rst,
   output csum_pkg::cfg_t      cfg,
+  output logic                udp6_zero_ok,
   input  logic                count_valid,
   input  csum_pkg::result_t   count_result,
   input  logic                dropping,
@@ -73,6 +74,7 @@
     .core_rst(core_rst),
     .scan_en(scan_en),
     .cfg(cfg),
+    .udp6_zero_ok(udp6_zero_ok),
     .count_valid(count_valid),
     .count_result(count_result),
     .bist_active(bist_op.active),
diff -ruN a/rtl/csum_ingress.sv b/rtl/csum_ingress.sv
--- a/rtl/csum_ingress.sv	2026-12-27 09:34:40.524965354 +0000
+++ b/rtl/csum_ingress.sv	2026-12-27 09:34:54.011324036 +0000
@@ -19,6 +19,7 @@
   output logic s_axis_tready,
 
   input  cfg_t cfg,
+  input  logic udp6_zero_ok,
   input  logic [7:0] buffer_level,
   input  logic bist_hold,
   input  logic bist_active,
@@ -71,6 +72,7 @@
   logic [INDEX_W-1:0] beat_index;
   logic [6:0] beat_bytes;
   cfg_t beat_cfg;
+  logic beat_udp6_zero_ok;
   logic [DATA_W-1:0] beat_data;
 
   csum_clock_gate u_beat_gate (
@@ -89,6 +91,7 @@
     beat_data <= masked_data;
     if (!in_packet) begin
       beat_cfg <= cfg;
+      beat_udp6_zero_ok <= udp6_zero_ok;
     end
   end
 
@@ -107,6 +110,7 @@
   assign beat.index = beat_index;
   assign beat.bytes = beat_bytes;
   assign beat.cfg = beat_cfg;
+  assign beat.udp6_zero_ok = beat_udp6_zero_ok;
   assign beat.data = beat_data;
 
   // packet state
diff -ruN a/rtl/csum_parser.sv b/rtl/csum_parser.sv
--- a/rtl/csum_parser.sv	2026-12-27 09:34:40.525358769 +0000
+++ b/rtl/csum_parser.sv	2026-12-27 09:34:54.012365025 +0000
@@ -111,6 +111,7 @@
   // beat pipeline
   info_t [8:2] info;
   cfg_t [6:2] cfg;
+  logic [6:2] udp6_zero_ok;
   logic [7:2][511:0] data;
   logic [7:2][8*TAIL_BYTES-1:0] tail;
   logic [7:2][WINDOW_WORDS*16-1:0] window;
@@ -136,11 +137,15 @@
 
   // configuration of the packet, taken from its first beat
   always_ff @(posedge clk) begin
-    if (beat.valid && beat.first)
+    if (beat.valid && beat.first) begin
       cfg[2] <= beat.cfg;
+      udp6_zero_ok[2] <= beat.udp6_zero_ok;
+    end
     for (int k = 3; k <= 6; k++)
-      if (info[k-1].valid)
+      if (info[k-1].valid) begin
         cfg[k] <= cfg[k-1];
+        udp6_zero_ok[k] <= udp6_zero_ok[k-1];
+      end
   end
 
   // The beat copies move every cycle, since a stage without a beat ignores its data, and the
@@ -723,7 +728,7 @@
       else if (unchecked_inside || l4_start >= 14'd256 || !l4_readable[j] || l3_failed[j] || overlong)
         l4_code[j] = PRE_UNCHECKED;
       else if (final_l4[j].kind == L4_UDP && final_l4[j].checksum_zero)
-        l4_code[j] = (!final_eth[j].ipv6 || final_l4[j].tunnel_port) ? PRE_UNCHECKED : PRE_BAD;
+        l4_code[j] = (!final_eth[j].ipv6 || (final_l4[j].tunnel_port && udp6_zero_ok[6])) ? PRE_UNCHECKED : PRE_BAD;
       else
         l4_code[j] = PRE_SUM;
 
diff -ruN a/rtl/csum_pkg.sv b/rtl/csum_pkg.sv
--- a/rtl/csum_pkg.sv	2026-12-27 09:34:40.525418087 +0000
+++ b/rtl/csum_pkg.sv	2026-12-27 09:34:54.006484022 +0000
@@ -54,7 +54,10 @@
   localparam cfg_t CFG_RESET = {1'b1, 1'b1, 16'd4789, 16'd6081, 1'b0, 3'd0, 8'd0};
 
   // ingress beat bus, one stage after acceptance
+  // udp6_zero_ok came with revision 1.1. It leads the struct, and stays out of
+  // cfg_t, so that every 1.0 register keeps its bit positions.
   typedef struct packed {
+    logic udp6_zero_ok;
     logic valid;
     logic first;
     logic last;
diff -ruN a/rtl/csum_tap.sv b/rtl/csum_tap.sv
--- a/rtl/csum_tap.sv	2026-12-27 09:34:40.525821248 +0000
+++ b/rtl/csum_tap.sv	2026-12-27 09:34:54.012553676 +0000
@@ -39,7 +39,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h1C5D0001;
+  localparam logic [31:0] IDCODE = 32'h2C5D0001;
 
   tap_state_t state;
   tap_state_t next_state;
