diff -ruN a/rtl/csum.sv c/rtl/csum.sv
--- a/rtl/csum.sv
+++ c/rtl/csum.sv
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
diff -ruN a/rtl/csum_apb_regs.sv c/rtl/csum_apb_regs.sv
--- a/rtl/csum_apb_regs.sv
+++ c/rtl/csum_apb_regs.sv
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
diff -ruN a/rtl/csum_control.sv c/rtl/csum_control.sv
--- a/rtl/csum_control.sv
+++ c/rtl/csum_control.sv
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
diff -ruN a/rtl/csum_ingress.sv c/rtl/csum_ingress.sv
--- a/rtl/csum_ingress.sv
+++ c/rtl/csum_ingress.sv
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
diff -ruN a/rtl/csum_parser.sv c/rtl/csum_parser.sv
--- a/rtl/csum_parser.sv
+++ c/rtl/csum_parser.sv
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
 
diff -ruN a/rtl/csum_pkg.sv c/rtl/csum_pkg.sv
--- a/rtl/csum_pkg.sv
+++ c/rtl/csum_pkg.sv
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
diff -ruN a/rtl/csum_tap.sv c/rtl/csum_tap.sv
--- a/rtl/csum_tap.sv
+++ c/rtl/csum_tap.sv
@@ -39,7 +39,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE = 32'h1C5D0001;
+  localparam logic [31:0] IDCODE = 32'h2C5D0001;
 
   tap_state_t state;
   tap_state_t next_state;
diff -ruN a/tb/csum_mbist_tap_tb.sv c/tb/csum_mbist_tap_tb.sv
--- a/tb/csum_mbist_tap_tb.sv
+++ c/tb/csum_mbist_tap_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C5D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C5D0001;
   localparam int MBIST_BITS = 11;
   localparam logic [11:0] REG_CORE_STATUS = 12'h10C;
 
diff -ruN a/tb/csum_model_pkg.sv c/tb/csum_model_pkg.sv
--- a/tb/csum_model_pkg.sv
+++ c/tb/csum_model_pkg.sv
@@ -6,6 +6,7 @@
   typedef struct {
     bit l3_check_en;
     bit l4_check_en;
+    bit udp6_zero_ok;
     bit [15:0] vxlan_port;
     bit [15:0] geneve_port;
     bit digest_en;
@@ -40,6 +41,7 @@
     model_cfg_t cfg;
     cfg.l3_check_en = 1'b1;
     cfg.l4_check_en = 1'b1;
+    cfg.udp6_zero_ok = 1'b1;
     cfg.vxlan_port = 16'd4789;
     cfg.geneve_port = 16'd6081;
     cfg.digest_en = 1'b0;
@@ -53,6 +55,7 @@
     model_cfg_t cfg;
     cfg.l3_check_en = ctrl[0];
     cfg.l4_check_en = ctrl[1];
+    cfg.udp6_zero_ok = ctrl[2];
     cfg.vxlan_port = tunnel_ports[15:0];
     cfg.geneve_port = tunnel_ports[31:16];
     cfg.digest_en = digest[0];
@@ -324,7 +327,7 @@
       slot.status = UNCHECKED;
     else if (!tcp && field16(frame, start + 6) == 16'h0000) begin
       destination = field16(frame, start + 2);
-      if (!l3.type_bit || destination == cfg.vxlan_port || destination == cfg.geneve_port)
+      if (!l3.type_bit || (cfg.udp6_zero_ok && (destination == cfg.vxlan_port || destination == cfg.geneve_port)))
         slot.status = UNCHECKED;
       else
         slot.status = BAD;
diff -ruN a/tb/csum_tb.sv c/tb/csum_tb.sv
--- a/tb/csum_tb.sv
+++ c/tb/csum_tb.sv
@@ -30,7 +30,8 @@
   localparam logic [11:0] REG_DIGEST_ERRORS = 12'h128;
   localparam logic [11:0] REG_L3_ERRORS = 12'h12C;
   localparam logic [11:0] REG_L4_ERRORS = 12'h130;
-  localparam logic [31:0] ID_VALUE = 32'h43530100;
+  localparam logic [31:0] ID_VALUE = 32'h43530101;
+  localparam logic [31:0] CTRL_MASK = 32'h00000007;
   localparam logic [31:0] DIGEST_MASK = 32'h0000FF0F;
 
   // TAP
@@ -38,7 +39,7 @@
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1C5D0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2C5D0001;
   localparam int MBIST_BITS = 11;
 
   // No new packet may start once the BIST start has reached the core. The start
@@ -95,7 +96,7 @@
     logic [31:0] digest;
   } config_regs_t;
 
-  localparam config_regs_t CONFIG_RESET = '{ctrl: 32'h3, tunnel: 32'h17C112B5, digest: 32'h0};
+  localparam config_regs_t CONFIG_RESET = '{ctrl: 32'h7, tunnel: 32'h17C112B5, digest: 32'h0};
 
   // run options
   string test_name;
@@ -320,6 +321,7 @@
     cfg = reference::default_cfg();
     cfg.l3_check_en = regs.ctrl[0];
     cfg.l4_check_en = regs.ctrl[1];
+    cfg.udp6_zero_ok = regs.ctrl[2];
     cfg.vxlan_port = regs.tunnel[15:0];
     cfg.geneve_port = regs.tunnel[31:16];
     cfg.digest_en = regs.digest[0];
@@ -330,7 +332,7 @@
 
   function automatic config_regs_t from_model(model_cfg_t cfg);
     config_regs_t regs;
-    regs.ctrl = {30'd0, cfg.l4_check_en, cfg.l3_check_en};
+    regs.ctrl = {29'd0, cfg.udp6_zero_ok, cfg.l4_check_en, cfg.l3_check_en};
     regs.tunnel = {cfg.geneve_port, cfg.vxlan_port};
     regs.digest = {16'd0, cfg.digest_offset, 4'd0, cfg.digest_layer, cfg.digest_en};
     return regs;
@@ -342,7 +344,7 @@
 
   function automatic config_regs_t with_write(config_regs_t regs, logic [11:0] address, logic [31:0] value);
     case (address)
-      REG_CTRL: regs.ctrl = value & 32'h3;
+      REG_CTRL: regs.ctrl = value & CTRL_MASK;
       REG_TUNNEL_PORTS: regs.tunnel = value;
       REG_DIGEST: regs.digest = value & DIGEST_MASK;
       default: ;
@@ -527,6 +529,9 @@
   longint bist_closing_from;
   int unsigned max_latency;
   int unsigned backpressured_packets;
+  logic [63:0] last_tuser;
+  bit log_results;
+  logic [63:0] result_log[$];
 
   // output hold rules
   bit output_waiting;
@@ -647,6 +652,10 @@
     if (expected.last) begin
       int unsigned latency;
       packets_sent++;
+      last_tuser = m_axis_tuser;
+      if (log_results) begin
+        result_log.push_back(m_axis_tuser);
+      end
       count_packet(m_axis_tuser);
       latency = edge_index - expected.accept_index;
       if (ready_low_index < expected.quiet_from) begin
@@ -1314,7 +1323,8 @@
   task automatic test_mixed();
     int unsigned held_beats;
     for (int round = 0; round < 4; round++) begin
-      // mixed sizes behind random backpressure
+      // mixed sizes behind random backpressure, udp6_zero_ok at 0 in odd rounds
+      apb_write(REG_CTRL, round % 2 ? 32'h3 : CONFIG_RESET.ctrl);
       ready_mode = round % 2 ? READY_RANDOM : READY_BURSTS;
       ready_low_percent = 30;
       ready_burst_max = 40;
@@ -1390,6 +1400,59 @@
     return spec;
   endfunction
 
+  // Outer UDP with checksum field 0, to the VXLAN or Geneve port of the given
+  // TUNNEL_PORTS value, or else to other_port
+  typedef enum int {TO_VXLAN, TO_GENEVE, TO_OTHER} udp_target_t;
+
+  function automatic frame_spec_t zero_udp_spec(bit ipv6, udp_target_t target, logic [31:0] tunnel,
+                                                bit [15:0] other_port, int unsigned payload);
+    frame_spec_t spec;
+    spec = plain_spec(payload);
+    spec.vxlan_port = tunnel[15:0];
+    spec.geneve_port = tunnel[31:16];
+    spec.level[0].vlan_tags = $urandom_range(0, 2);
+    spec.level[0].network = ipv6 ? NET_IPV6 : NET_IPV4;
+    spec.level[0].transport = TRANSPORT_UDP;
+    spec.level[0].udp_zero_checksum = 1;
+    spec.level[0].udp_port = other_port;
+    case (target)
+      TO_VXLAN: spec.level[0].encap = ENCAP_VXLAN;
+      TO_GENEVE: begin
+        spec.level[0].encap = ENCAP_GENEVE;
+        spec.level[0].geneve_option_words = $urandom_range(0, 3);
+      end
+      default: spec.level[0].encap = ENCAP_NONE;
+    endcase
+    return spec;
+  endfunction
+
+  // outer L4 status of such a frame, worked out from CTRL apart from the model
+  function automatic logic [1:0] zero_udp_status(bit ipv6, udp_target_t target, logic [31:0] ctrl);
+    if (!ctrl[1] || !ipv6 || (ctrl[2] && target != TO_OTHER)) begin
+      return 2'b01;
+    end
+    return 2'b11;
+  endfunction
+
+  localparam logic [63:0] PIN_OUTER_L4 = 64'hC;
+
+  // one such frame to each port over IPv4 and IPv6, at the reset tunnel ports
+  function automatic void queue_zero_udp_set(logic [31:0] ctrl, string what);
+    udp_target_t targets[3];
+    targets = '{TO_VXLAN, TO_GENEVE, TO_OTHER};
+    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
+      foreach (targets[k]) begin
+        frame_spec_t spec;
+        logic [63:0] value;
+        spec = zero_udp_spec(ipv6, targets[k], CONFIG_RESET.tunnel, 16'd5001, $urandom_range(0, 100));
+        value = '0;
+        value[3:2] = zero_udp_status(ipv6, targets[k], ctrl);
+        queue_pinned(reference::build_frame(spec), 0, 0, PIN_OUTER_L4, value,
+                     $sformatf("%s, UDP checksum 0 over %s to %s", what, ipv6 ? "IPv6" : "IPv4", targets[k].name()));
+      end
+    end
+  endfunction
+
   // The builder writes next header 0 ahead of a hop-by-hop header. We put in
   // another code and offset it in the zero padding of that header, so the
   // outer UDP checksums stay good, then append a new FCS.
@@ -1724,6 +1787,7 @@
     end
     write_config(CONFIG_RESET);
     test_unconfigured_geneve();
+    test_udp6_zero_ok();
   endtask
 
   // Geneve frames on a port that is configured for neither tunnel are plain
@@ -1762,6 +1826,57 @@
     write_config(CONFIG_RESET);
   endtask
 
+  // UDP with checksum field 0 over IPv4 and IPv6 under every CTRL value, at the
+  // reset tunnel ports, swapped ones and a random pair. The other ports are one
+  // bit away from each configured port, and a reset tunnel port once it is
+  // configured for neither tunnel.
+  task automatic test_udp6_zero_ok();
+    config_regs_t regs;
+    logic [31:0] tunnels[3];
+    udp_target_t targets[$];
+    bit [15:0] ports[$];
+    bit [15:0] vxlan;
+    bit [15:0] geneve;
+    ready_mode = READY_HIGH;
+
+    // the random pair is two bits apart at least, so a port one bit off either is neither
+    do begin
+      vxlan = $urandom_range(1024, 65535);
+      geneve = $urandom_range(1024, 65535);
+    end while ($countones(vxlan ^ geneve) < 2 || vxlan inside {16'd4789, 16'd6081}
+               || geneve inside {16'd4789, 16'd6081});
+    tunnels = '{CONFIG_RESET.tunnel, {CONFIG_RESET.tunnel[15:0], CONFIG_RESET.tunnel[31:16]}, {geneve, vxlan}};
+
+    foreach (tunnels[t]) begin
+      targets = '{TO_VXLAN, TO_GENEVE, TO_OTHER, TO_OTHER, TO_OTHER};
+      ports = '{tunnels[t][15:0], tunnels[t][31:16], tunnels[t][15:0] ^ (16'd1 << $urandom_range(0, 15)),
+                tunnels[t][31:16] ^ (16'd1 << $urandom_range(0, 15)), t == 2 ? 16'd4789 : 16'd5001};
+      regs = CONFIG_RESET;
+      regs.tunnel = tunnels[t];
+
+      // bit 2 rises at 3 to 4 and falls at 7 to 0
+      for (int ctrl = 0; ctrl < 8; ctrl++) begin
+        regs.ctrl = ctrl;
+        write_config(regs);
+        for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
+          foreach (targets[k]) begin
+            frame_spec_t spec;
+            logic [63:0] value;
+            spec = zero_udp_spec(ipv6, targets[k], tunnels[t], ports[k], $urandom_range(0, 150));
+            value = '0;
+            value[3:2] = zero_udp_status(ipv6, targets[k], regs.ctrl);
+            queue_pinned(reference::build_frame(spec), 0, 0, PIN_OUTER_L4, value,
+                         $sformatf("UDP checksum 0 over %s to %s (%h), CTRL %h, TUNNEL_PORTS %h",
+                                   ipv6 ? "IPv6" : "IPv4", targets[k].name(), ports[k], regs.ctrl, regs.tunnel));
+          end
+        end
+        wait_drained(4000);
+      end
+    end
+    write_config(CONFIG_RESET);
+    check_counters("counters after the UDP checksum 0 frames");
+  endtask
+
   // digest over an outer IPv4 and TCP frame, span from slot 0 plus offset
   function automatic frame_t digest_frame(int unsigned slot, int unsigned offset, int unsigned payload, bit wrong);
     frame_spec_t spec;
@@ -2032,7 +2147,7 @@
       apb_write(REG_SCRATCH, patterns[i]);
       apb_expect(REG_SCRATCH, patterns[i], "SCRATCH");
       apb_write(REG_CTRL, patterns[i]);
-      apb_expect(REG_CTRL, patterns[i] & 32'h3, "CTRL");
+      apb_expect(REG_CTRL, patterns[i] & CTRL_MASK, "CTRL");
       apb_write(REG_TUNNEL_PORTS, patterns[i]);
       apb_expect(REG_TUNNEL_PORTS, patterns[i], "TUNNEL_PORTS");
       apb_write(REG_DIGEST, patterns[i]);
@@ -2069,6 +2184,7 @@
     check_counters("counters after a clear");
 
     test_apb_write_in_packet();
+    test_ctrl_boundary();
     test_apb_clear_race();
   endtask
 
@@ -2083,7 +2199,7 @@
     end
     for (int i = 0; i < 6; i++) begin
       wait_cycles($urandom_range(60, 200));
-      regs.ctrl = $urandom_range(0, 3);
+      regs.ctrl = $urandom_range(0, 7);
       regs.digest[0] = $urandom_range(0, 1);
       regs.digest[15:8] = $urandom_range(0, 40);
       if (i % 2) begin
@@ -2097,6 +2213,135 @@
     write_config(CONFIG_RESET);
   endtask
 
+  // later beats of the frames queued from index first wait gap idle cycles each
+  function automatic void spread_beats(int unsigned first, int unsigned gap);
+    for (int unsigned i = first + 1; i < send_queue.size(); i++) begin
+      send_beat_t beat;
+      beat = send_queue[i];
+      beat.gap = gap;
+      send_queue[i] = beat;
+    end
+  endfunction
+
+  // CTRL written in mid-traffic. The scoreboard holds a packet whose first beat
+  // is accepted before the access starts to the old value, and one accepted
+  // after it completes to the new value. In between it takes either, so we sweep
+  // a first beat across the write one clk cycle at a time and require a single
+  // switch from old to new. The write that sets udp6_zero_ok also clears
+  // l3_check_en, which shows a packet that takes one bit from each value.
+  task automatic test_ctrl_boundary();
+    frame_spec_t spec;
+    logic [31:0] old_ctrl;
+    logic [31:0] new_ctrl;
+    logic [63:0] value;
+    udp_target_t target;
+    int first_new;
+    bit used_new;
+    int unsigned first;
+    ready_mode = READY_HIGH;
+
+    // sweep
+    for (int direction = 0; direction < 2; direction++) begin
+      old_ctrl = direction ? 32'h3 : 32'h7;
+      new_ctrl = direction ? 32'h6 : 32'h3;
+      first_new = -1;
+      for (int delay = 0; delay < 100; delay++) begin
+        apb_write(REG_CTRL, old_ctrl);
+        target = delay % 2 ? TO_GENEVE : TO_VXLAN;
+        spec = zero_udp_spec(1, target, CONFIG_RESET.tunnel, 16'd5001, $urandom_range(0, 60));
+        @(posedge apb_pclk);
+        fork
+          apb_write(REG_CTRL, new_ctrl);
+          begin
+            wait_cycles(delay);
+            queue_frame(reference::build_frame(spec), 0, 0);
+          end
+        join
+        wait_drained(400);
+        used_new = last_tuser[3:2] == zero_udp_status(1, target, new_ctrl);
+        if (direction == 1 && (last_tuser[1:0] == 2'b01) != used_new) begin
+          fail($sformatf("packet %0d cycles into a CTRL write took l3_check_en and udp6_zero_ok from different writes",
+                         delay));
+        end
+        if (used_new && first_new < 0) begin
+          first_new = delay;
+        end else if (!used_new && first_new >= 0) begin
+          fail($sformatf("CTRL %h to %h: a packet %0d cycles into the write kept the old udp6_zero_ok, %0d took the new",
+                         old_ctrl, new_ctrl, delay, first_new));
+        end
+      end
+      if (first_new <= 0) begin
+        fail($sformatf("CTRL %h to %h: the sweep did not cross the write, first new packet at %0d",
+                       old_ctrl, new_ctrl, first_new));
+      end
+      note($sformatf("CTRL %h to %h took effect for packets queued %0d clk cycles after the write was issued",
+                     old_ctrl, new_ctrl, first_new));
+    end
+
+    // the same write across a stream of packets of two and three beats without gaps
+    for (int direction = 0; direction < 2; direction++) begin
+      int switches;
+      bit was_new;
+      old_ctrl = direction ? 32'h3 : 32'h7;
+      new_ctrl = direction ? 32'h6 : 32'h3;
+      apb_write(REG_CTRL, old_ctrl);
+      result_log.delete();
+      log_results = 1;
+      for (int i = 0; i < 60; i++) begin
+        target = i % 2 ? TO_GENEVE : TO_VXLAN;
+        spec = zero_udp_spec(1, target, CONFIG_RESET.tunnel, 16'd5001, $urandom_range(0, 60));
+        queue_frame(reference::build_frame(spec), 0, 0);
+      end
+      wait_cycles($urandom_range(10, 40));
+      apb_write(REG_CTRL, new_ctrl);
+      wait_drained(2000);
+      log_results = 0;
+
+      // old results, then new ones
+      switches = 0;
+      was_new = 0;
+      foreach (result_log[i]) begin
+        used_new = result_log[i][3:2] == zero_udp_status(1, TO_VXLAN, new_ctrl);
+        if (used_new != was_new) begin
+          switches++;
+        end
+        was_new = used_new;
+      end
+      if (result_log.size() != 60 || switches != 1 || result_log[0][3:2] != zero_udp_status(1, TO_VXLAN, old_ctrl)) begin
+        fail($sformatf("CTRL %h to %h across a stream: %0d results, the first %s, with %0d changes of udp6_zero_ok",
+                       old_ctrl, new_ctrl, result_log.size(), reference::describe(result_log[0]), switches));
+      end
+    end
+
+    // Long packets with idle cycles between their beats, accepted from before
+    // the write starts until after it completes, keep the old value. The packet
+    // behind each takes the new one.
+    for (int round = 0; round < 4; round++) begin
+      old_ctrl = round % 2 ? 32'h3 : 32'h7;
+      new_ctrl = round % 2 ? 32'h7 : 32'h3;
+      target = round < 2 ? TO_VXLAN : TO_GENEVE;
+      apb_write(REG_CTRL, old_ctrl);
+      first = send_queue.size();
+      spec = zero_udp_spec(1, target, CONFIG_RESET.tunnel, 16'd5001, 500);
+      value = '0;
+      value[3:2] = zero_udp_status(1, target, old_ctrl);
+      queue_pinned(reference::build_frame(spec), 0, 0, PIN_OUTER_L4, value,
+                   $sformatf("packet across a CTRL write from %h to %h", old_ctrl, new_ctrl));
+      spread_beats(first, 20);
+      spec = zero_udp_spec(1, target, CONFIG_RESET.tunnel, 16'd5001, 40);
+      value[3:2] = zero_udp_status(1, target, new_ctrl);
+      queue_pinned(reference::build_frame(spec), 0, 0, PIN_OUTER_L4, value,
+                   $sformatf("packet after a CTRL write from %h to %h", old_ctrl, new_ctrl));
+      wait (in_packet);
+      apb_write(REG_CTRL, new_ctrl);
+      if (!in_packet) begin
+        fail("the long packet ended before the CTRL write completed");
+      end
+      wait_drained(2000);
+    end
+    write_config(CONFIG_RESET);
+  endtask
+
   // A counter clear that meets a counted packet in one cycle wins. The bench sees
   // neither cycle, so it sweeps the packet across the clear one clk cycle at a time
   // with the counter at 1 beforehand: the count must read 0 for early packets and
@@ -2187,6 +2432,7 @@
     logic [31:0] value;
     bit error;
     bit completed;
+    config_regs_t regs;
 
     traffic = TRAFFIC_MIXED;
     traffic_gap_percent = 15;
@@ -2199,7 +2445,9 @@
       ready_mode = i % 2 ? READY_BURSTS : READY_RANDOM;
       ready_burst_max = 60;
       if (i == 3) begin
-        write_config(from_model(reference::digest_cfg(1, 2)));
+        regs = from_model(reference::digest_cfg(1, 2));
+        regs.ctrl = 32'h3;
+        write_config(regs);
       end
       pulse_core_reset(CORE_RESET_NS);
 
@@ -2209,7 +2457,7 @@
         if (!completed) begin
           fail("CTRL write after a core reset did not complete");
         end
-        apb_expect(REG_CTRL, error ? 32'h3 : 32'h1, "CTRL after a write at the end of a core reset");
+        apb_expect(REG_CTRL, error ? CONFIG_RESET.ctrl : 32'h1, "CTRL after a write at the end of a core reset");
         apb_write(REG_CTRL, 32'h3);
       end else begin
         apb_access(0, REG_DIGEST, 0, value, error, completed);
@@ -2218,6 +2466,7 @@
         end
         wait_cycles(100);
         apb_expect(REG_DIGEST, 0, "DIGEST after a core reset");
+        apb_expect(REG_CTRL, CONFIG_RESET.ctrl, "CTRL after a core reset with udp6_zero_ok at 0");
       end
     end
 
@@ -2246,6 +2495,17 @@
     ready_mode = READY_HIGH;
     wait_drained(4000);
     check_counters("counters after core resets");
+
+    // udp6_zero_ok cleared, then set again by a core reset with the block idle
+    apb_write(REG_CTRL, 32'h3);
+    queue_zero_udp_set(32'h3, "CTRL 3 before a core reset");
+    wait_drained(4000);
+    pulse_core_reset(CORE_RESET_NS);
+    wait_cycles(20);
+    send_primer();
+    apb_expect(REG_CTRL, CONFIG_RESET.ctrl, "CTRL after a core reset from 3");
+    queue_zero_udp_set(CONFIG_RESET.ctrl, "after a core reset from CTRL 3");
+    wait_drained(4000);
   endtask
 
   task automatic test_reset_apb();
@@ -2264,7 +2524,7 @@
       apb_hold_in_reset = cycle % 2;
       apb_write(REG_SCRATCH, 32'hC0DE0000 + cycle);
       regs = config_now;
-      regs.ctrl = cycle % 4;
+      regs.ctrl = cycle % 8;
       fork
         apb_access(1, REG_CTRL, regs.ctrl, value, error, completed);
         begin
@@ -2415,6 +2675,7 @@
     logic [31:0] value;
     bit error;
     bit completed;
+    config_regs_t regs;
 
     traffic = TRAFFIC_MIXED;
     traffic_gap_percent = 10;
@@ -2425,7 +2686,9 @@
     for (int i = 0; i < 4; i++) begin
       wait_cycles($urandom_range(100, 500));
       apb_write(REG_SCRATCH, 32'hFFFF0000 + i);
-      write_config(from_model(reference::digest_cfg(3, 4)));
+      regs = from_model(reference::digest_cfg(3, 4));
+      regs.ctrl = 32'h3;
+      write_config(regs);
       fork
         apb_access(1, REG_DIGEST, 32'h0, value, error, completed);
         begin
@@ -2708,6 +2971,9 @@
     bist_closing_from = 0;
     max_latency = 0;
     backpressured_packets = 0;
+    last_tuser = '0;
+    log_results = 0;
+    result_log.delete();
     output_waiting = 0;
     foreach (counter_expect[i]) begin
       counter_expect[i] = 0;
diff -ruN a/tb/unit/check/check_tb.sv c/tb/unit/check/check_tb.sv
--- a/tb/unit/check/check_tb.sv
+++ c/tb/unit/check/check_tb.sv
@@ -165,6 +165,7 @@
       beat_next.index = (b > 255) ? 8'hFF : 8'(b);
       beat_next.bytes = 7'((b == beats - 1) ? frame.size() - 64 * b : 64);
       beat_next.cfg = to_cfg(cfg);
+      beat_next.udp6_zero_ok = cfg.udp6_zero_ok;
       for (int n = 0; n < 64; n++)
         beat_next.data[8*n +: 8] = (64 * b + n < frame.size()) ? frame[64*b+n] : 8'h00;
       if (b == beats - 1) begin
@@ -268,6 +269,34 @@
     spec.level[0].udp_zero_checksum = 1'b1;
     send(build_frame(spec), default_cfg(), "ipv6 udp zero");
 
+    // UDP checksum 0 to each tunnel port and another, outer and inner, both values of udp6_zero_ok
+    for (int level = 0; level < 2; level++) begin
+      for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
+        for (int target = 0; target < 3; target++) begin
+          for (int ok = 0; ok < 2; ok++) begin
+            model_cfg_t cfg;
+            encap_t encap;
+            encap = (target == 0) ? ENCAP_VXLAN : (target == 1) ? ENCAP_GENEVE : ENCAP_NONE;
+            spec = default_spec();
+            spec.level[0].transport = TRANSPORT_UDP;
+            spec.level[0].encap = (level == 1) ? ENCAP_VXLAN : encap;
+            spec.level[level].network = ipv6 ? NET_IPV6 : NET_IPV4;
+            spec.level[level].transport = TRANSPORT_UDP;
+            spec.level[level].udp_zero_checksum = 1'b1;
+            spec.level[level].encap = encap;
+            spec.vxlan_port = (target + ok) % 2 ? 16'd8472 : 16'd4789;
+            spec.geneve_port = (target + ok) % 2 ? 16'd6082 : 16'd6081;
+            cfg = default_cfg();
+            cfg.vxlan_port = spec.vxlan_port;
+            cfg.geneve_port = spec.geneve_port;
+            cfg.udp6_zero_ok = ok[0];
+            send(build_frame(spec), cfg, $sformatf("UDP checksum 0 at level %0d, %s, %s, udp6_zero_ok %0d", level,
+                                                   ipv6 ? "IPv6" : "IPv4", encap.name(), ok));
+          end
+        end
+      end
+    end
+
     spec = default_spec();
     spec.level[0].ip_length_excess = 30;
     send(build_frame(spec), default_cfg(), "length past data");
@@ -331,6 +360,8 @@
         cfg.l3_check_en = 1'b0;
       if ($urandom_range(99, 0) < 5)
         cfg.l4_check_en = 1'b0;
+      if ($urandom_range(99, 0) < 30)
+        cfg.udp6_zero_ok = 1'b0;
       send(build_frame(spec), cfg, $sformatf("random %0d seed %0d", i, spec.seed));
     end
   endtask
diff -ruN a/tb/unit/ctrl/ctrl_tb.sv c/tb/unit/ctrl/ctrl_tb.sv
--- a/tb/unit/ctrl/ctrl_tb.sv
+++ c/tb/unit/ctrl/ctrl_tb.sv
@@ -5,7 +5,7 @@
 
   import csum_pkg::*;
 
-  localparam logic [31:0] IDCODE = 32'h1C5D0001;
+  localparam logic [31:0] IDCODE = 32'h2C5D0001;
   localparam int MBIST_LIMIT = 50000;
 
   // clocks, asynchronous to each other
@@ -49,6 +49,7 @@
   logic core_rst;
   logic core_port_rst;
   cfg_t cfg;
+  logic udp6_zero_ok;
   logic count_valid = 1'b0;
   result_t count_result = '0;
   logic dropping = 1'b0;
@@ -81,6 +82,7 @@
     .core_rst(core_rst),
     .core_port_rst(core_port_rst),
     .cfg(cfg),
+    .udp6_zero_ok(udp6_zero_ok),
     .count_valid(count_valid),
     .count_result(count_result),
     .dropping(dropping),
diff -ruN a/tb/unit/ctrl/ctrl_tb_tests.svh c/tb/unit/ctrl/ctrl_tb_tests.svh
--- a/tb/unit/ctrl/ctrl_tb_tests.svh
+++ c/tb/unit/ctrl/ctrl_tb_tests.svh
@@ -8,7 +8,7 @@
 
     // pclk registers answer in the first access cycle
     apb_access(1'b0, 12'h000, '0, rdata, error, waits);
-    if (rdata !== 32'h43530100 || error !== 1'b0 || waits != 0) begin
+    if (rdata !== 32'h43530101 || error !== 1'b0 || waits != 0) begin
       fail($sformatf("ID read %h err %b waits %0d", rdata, error, waits));
     end
     apb_check_read(12'h004, 32'h0);
@@ -19,7 +19,7 @@
     apb_check_read(12'h004, 32'hA5A5_1234);
     apb_check_read(12'h008, 32'h0);
     apb_write(12'h000, 32'hFFFF_FFFF);
-    apb_check_read(12'h000, 32'h43530100);
+    apb_check_read(12'h000, 32'h43530101);
 
     // unlisted addresses
     apb_access(1'b0, 12'h00C, '0, rdata, error, waits);
@@ -34,7 +34,7 @@
 
     // core registers after reset
     apb_access(1'b0, 12'h100, '0, rdata, error, waits);
-    if (rdata !== 32'h3 || error !== 1'b0) begin
+    if (rdata !== 32'h7 || error !== 1'b0) begin
       fail($sformatf("CTRL reset value %h err %b", rdata, error));
     end
     $display("core register read took %0d wait cycles", waits);
@@ -47,16 +47,21 @@
     for (int k = 0; k < 5; k++) begin
       apb_check_read(12'h120 + 12'(4 * k), 32'h0);
     end
-    if (cfg !== CFG_RESET) begin
+    if (cfg !== CFG_RESET || udp6_zero_ok !== 1'b1) begin
       fail("cfg is not the reset configuration");
     end
 
     // writes reach cfg, reserved bits read zero
     apb_write(12'h100, 32'hFFFF_FFFE);
-    apb_check_read(12'h100, 32'h2);
-    if (cfg.l3_check_en !== 1'b0 || cfg.l4_check_en !== 1'b1) begin
+    apb_check_read(12'h100, 32'h6);
+    if (cfg.l3_check_en !== 1'b0 || cfg.l4_check_en !== 1'b1 || udp6_zero_ok !== 1'b1) begin
       fail("CTRL write not in cfg");
     end
+    apb_write(12'h100, 32'hFFFF_FFFB);
+    apb_check_read(12'h100, 32'h3);
+    if (cfg.l3_check_en !== 1'b1 || cfg.l4_check_en !== 1'b1 || udp6_zero_ok !== 1'b0) begin
+      fail("CTRL udp6_zero_ok write not seen");
+    end
     apb_write(12'h104, 32'h1234_5678);
     apb_check_read(12'h104, 32'h1234_5678);
     if (cfg.vxlan_port !== 16'h5678 || cfg.geneve_port !== 16'h1234) begin
@@ -195,6 +200,7 @@
 
     apb_write(12'h004, 32'h5555_AAAA);
     for (int phase = 0; phase < 60; phase += 3) begin
+      apb_write(12'h100, 32'h0000_0003);
       apb_write(12'h104, 32'h0000_0001);
       fork
         apb_access(1'b1, 12'h104, 32'h0000_0002, rdata, error, waits);
@@ -205,7 +211,7 @@
           rst_n = 1'b1;
         end
       join
-      if (cfg !== CFG_RESET) begin
+      if (cfg !== CFG_RESET || udp6_zero_ok !== 1'b1) begin
         fail($sformatf("phase %0d: cfg not reset", phase));
       end
 
@@ -232,7 +238,7 @@
     rst_n = 1'b1;
     repeat (6) @(posedge pclk);
     apb_check_read(12'h008, 32'h0);
-    apb_check_read(12'h100, 32'h3);
+    apb_check_read(12'h100, 32'h7);
 
     // reset chain: port reset one edge ahead of the logic reset, released together
     @(posedge clk);
@@ -294,11 +300,11 @@
     if (error !== 1'b1) begin
       fail("access across a core reset did not end with pslverr");
     end
-    if (cfg !== CFG_RESET) begin
+    if (cfg !== CFG_RESET || udp6_zero_ok !== 1'b1) begin
       fail("stale request was performed");
     end
     repeat (6) @(posedge pclk);
-    apb_check_read(12'h100, 32'h3);
+    apb_check_read(12'h100, 32'h7);
     apb_write(12'h100, 32'h1);
     apb_check_read(12'h100, 32'h1);
   endtask
@@ -332,7 +338,7 @@
     apb_write(12'h104, 32'hCAFE_0123);
     for (int phase = 0; phase < 70; phase += 7) begin
       apb_write(12'h004, 32'h1111_2222);
-      apb_write(12'h100, 32'h3);
+      apb_write(12'h100, 32'h7);
       @(posedge pclk);
       fork
         apb_write_until_reset(12'h100, 32'h0);
@@ -346,8 +352,8 @@
 
       // the first access after the reset is served
       @(posedge pclk);
-      ctrl_value = {30'd0, cfg.l4_check_en, cfg.l3_check_en};
-      if (ctrl_value != 32'h3 && ctrl_value != 32'h0) begin
+      ctrl_value = {29'd0, udp6_zero_ok, cfg.l4_check_en, cfg.l3_check_en};
+      if (ctrl_value != 32'h7 && ctrl_value != 32'h0) begin
         fail($sformatf("phase %0d: CTRL %h", phase, ctrl_value));
       end
       apb_check_read(12'h100, ctrl_value);
@@ -374,7 +380,7 @@
       @(negedge pclk);
       waits++;
     end
-    if (apb_pready !== 1'b1 || apb_prdata !== 32'h43530100) begin
+    if (apb_pready !== 1'b1 || apb_prdata !== 32'h43530101) begin
       fail("access phase not answered after APB reset");
     end
     $display("open access answered %0d pclk cycles after the APB reset ended", waits);
@@ -729,6 +735,7 @@
     logic [31:0] captured;
 
     apb_write(12'h004, 32'h7777_8888);
+    apb_write(12'h100, 32'h0000_0000);
     apb_write(12'h108, 32'h0000_1001);
     ir_scan(4'b1000, ir_captured);
     mbist_write(1'b1, status);
@@ -750,10 +757,11 @@
     if (bist_hold || bist_op.active || u_ctrl.u_tap.bist_start) begin
       fail("BIST still running after all resets");
     end
-    if (cfg !== CFG_RESET) begin
+    if (cfg !== CFG_RESET || udp6_zero_ok !== 1'b1) begin
       fail("cfg not reset");
     end
     apb_check_read(12'h004, 32'h0);
+    apb_check_read(12'h100, 32'h7);
     apb_check_read(12'h104, 32'h17C112B5);
     apb_check_read(12'h108, 32'h0);
     apb_check_read(12'h10C, 32'h0);
diff -ruN a/tb/unit/model/csum_model_test.sv c/tb/unit/model/csum_model_test.sv
--- a/tb/unit/model/csum_model_test.sv
+++ c/tb/unit/model/csum_model_test.sv
@@ -221,6 +221,32 @@
     spec.level[0].bad_l4_checksum = 1'b1;
     expect_slots("UDP 0 inside, bad outside", tuser_of(spec, cfg), '{2, 3, 2, 1, 2, 2});
 
+    // UDP checksum 0 with CTRL.udp6_zero_ok at 0
+    cfg.udp6_zero_ok = 1'b0;
+    spec = deep_spec();
+    spec.level[0].udp_zero_checksum = 1'b1;
+    expect_slots("UDP 0 over IPv6 to Geneve, udp6_zero_ok 0", tuser_of(spec, cfg), '{2, 3, 2, 2, 1, 1});
+    spec.level[0].network = NET_IPV4;
+    expect_slots("UDP 0 over IPv4 to Geneve, udp6_zero_ok 0", tuser_of(spec, cfg), '{2, 1, 2, 2, 1, 1});
+    spec = deep_spec();
+    spec.level[1].network = NET_IPV6;
+    spec.level[1].udp_zero_checksum = 1'b1;
+    expect_slots("UDP 0 over inner IPv6 to VXLAN, udp6_zero_ok 0", tuser_of(spec, cfg), '{2, 2, 2, 3, 1, 1});
+    cfg.l4_check_en = 1'b0;
+    expect_slots("UDP 0 over inner IPv6, udp6_zero_ok and L4 checks 0", tuser_of(spec, cfg), '{2, 1, 2, 1, 1, 1});
+    cfg = default_cfg();
+    expect_slots("UDP 0 over inner IPv6 to VXLAN", tuser_of(spec, cfg), '{2, 2, 2, 1, 1, 1});
+    cfg.vxlan_port = 16'd8472;
+    expect_slots("UDP 0 over inner IPv6 to a VXLAN port moved away", tuser_of(spec, cfg), '{2, 2, 2, 3, 0, 0});
+    spec.vxlan_port = 16'd8472;
+    expect_slots("UDP 0 over inner IPv6 to a moved VXLAN port", tuser_of(spec, cfg), '{2, 2, 2, 1, 1, 1});
+    cfg = cfg_from_registers(32'h3, 32'h17C1_2118, 32'h0);
+    expect_slots("UDP 0 over inner IPv6, CTRL 3", tuser_of(spec, cfg), '{2, 2, 2, 3, 1, 1});
+    cfg = cfg_from_registers(32'h7, 32'h17C1_12B5, 32'h0);
+    expect_equal("CTRL 7 sets udp6_zero_ok", cfg.udp6_zero_ok, 1);
+    cfg = default_cfg();
+    expect_equal("udp6_zero_ok resets to 1", cfg.udp6_zero_ok, 1);
+
     // fragments and extension headers
     spec = vxlan_spec();
     spec.level[0].ipv4_more_fragments = 1'b1;
