diff -ruN a/tb/potoroo_dnr_tb.sv b/tb/potoroo_dnr_tb.sv
--- a/tb/potoroo_dnr_tb.sv
+++ b/tb/potoroo_dnr_tb.sv
@@ -39,6 +39,8 @@
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_WIDTH = 8'h04;
   localparam logic [15:0] FRAMING_BITS = 16'h001C;  // eol_early, eol_missing, sof_mid
+  localparam logic [15:0] ACCESS_ERROR = 16'h0020;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // DUT
   logic        core_clk = 1'b0;
@@ -106,6 +108,7 @@
   int     taps = 0;                 // from the ID register, 0 until read
   bit     stall_mode = 1'b0;
   bit     skid_mode = 1'b0;
+  bit     access_after = 1'b0;
   longint watchdog_cycles = 3_000_000;
 
   // ERRORS
@@ -153,6 +156,16 @@
     return 16'h0000;
   endfunction
 
+  function automatic logic [15:0] id_value();
+    return 16'hD500 | 16'(METAL_REVISION) << 4 | 16'(taps);
+  endfunction
+
+  // Addresses that a read request or a write may use without setting access_error (ID: read only)
+  function automatic bit address_mapped(int addr);
+    return addr <= 'h02 || (addr >= 'h04 && addr <= 'h0A) || (addr >= 'h10 && addr < 'h20 + taps) ||
+           (addr >= 'h40 && addr <= 'h5F);
+  endfunction
+
   function automatic logic [15:0] reset_value(int addr);
     int tap;
     if (addr == 4) return 16'd511;
@@ -1080,7 +1093,12 @@
   bit     forward_any = 1'b0;
   logic [7:0] forward_addr = '0;
   int     ring_resp_count = 0;
-  logic [15:0] ring_resp_data = '0;
+  logic [15:0] ring_resp_data = '0;   // STATUS without bit 5, which the monitor has checked
+  logic [15:0] ring_resp_raw = '0;
+  bit     access_mirror = 1'b0;       // access_error by the rule, after the last packet for the node
+  bit     forward_access = 1'b0;
+  longint access_sets = 0;
+  longint access_clears = 0;
   longint ring_flits_sampled = 0;
   event   ring_sampled;
   longint ring_forwarded = 0;
@@ -1088,7 +1106,7 @@
   realtime ring_edge_ns = 0;       // last rising edge of ring_clk
 
   function automatic logic [15:0] read_value(logic [7:0] addr);
-    if (addr == ADDR_ID) return 16'hD500 + 16'(taps);
+    if (addr == ADDR_ID) return id_value();
     if (field_mask(addr) != 0) return shadow_mirror[addr];
     return 16'h0000;
   endfunction
@@ -1114,6 +1132,7 @@
     ring_quiet = (!ring_rst_n && ring_low_edges >= 5) ||
                  (ring_rst_n && ring_last_low >= 4 && ring_high_edges <= 2);
     if (ring_quiet) ring_reset_acted = 1'b1;
+    if (ring_quiet) access_mirror = 1'b0;
     in_reset = !ring_rst_n || (ring_last_low >= 3 && ring_high_edges <= 3);
 
     if (ring_quiet && ring_out_valid) fail("ring_out_valid high while the ring node is in reset");
@@ -1128,9 +1147,12 @@
                        forward_response ? $sformatf(" (read response, address %h)", forward_addr) : ""));
       if (forward_valid) ring_forwarded++;
       if (forward_response) begin
-        if (forward_addr == ADDR_STATUS && ring_out_data[15:5] != 0)
-          fail($sformatf("STATUS reads %h, bits above 4 set", ring_out_data));
-        ring_resp_data = ring_out_data;
+        if (forward_addr == ADDR_STATUS && ring_out_data[15:6] != 0)
+          fail($sformatf("STATUS reads %h, bits above 5 set", ring_out_data));
+        if (forward_addr == ADDR_STATUS && ring_out_data[5] !== forward_access)
+          fail($sformatf("STATUS reads %h, access_error should read %0d", ring_out_data, forward_access));
+        ring_resp_raw = ring_out_data;
+        ring_resp_data = (forward_addr == ADDR_STATUS) ? ring_out_data & ~ACCESS_ERROR : ring_out_data;
         ring_resp_count++;
         -> ring_sampled;
       end
@@ -1167,6 +1189,18 @@
           if (ring_node == NODE && ring_op == 2'd1 && field_mask(ring_addr) != 0)
             shadow_mirror[ring_addr] = ring_in_data & field_mask(ring_addr);
           if (ring_node == NODE && ring_op == 2'd1 && ring_addr == ADDR_STATUS) status_write_ns = $realtime;
+
+          // access_error is set or cleared one ring cycle after this edge, before any later data flit
+          if (ring_node == NODE && ring_op <= 2'd1) begin
+            forward_access = access_mirror;
+            if (!address_mapped(ring_addr) || (ring_op == 2'd1 && ring_addr == ADDR_ID)) begin
+              access_mirror = 1'b1;
+              access_sets++;
+            end else if (ring_op == 2'd1 && ring_addr == ADDR_STATUS && ring_in_data[5] && access_mirror) begin
+              access_mirror = 1'b0;
+              access_clears++;
+            end
+          end
         end
       end
     end
@@ -1174,7 +1208,7 @@
 
   // RING AGENT
   // One process owns ring_in and carries out the accesses one at a time.
-  typedef enum logic [2:0] {RING_PACKET, RING_READ, RING_POLL, RING_COMMIT, RING_CONFIG, RING_SET} ring_kind_t;
+  typedef enum logic [2:0] {RING_PACKET, RING_READ, RING_POLL, RING_COMMIT, RING_CONFIG, RING_SET, RING_RAW} ring_kind_t;
   typedef struct packed {
     ring_kind_t  kind;
     logic [15:0] head;
@@ -1192,15 +1226,26 @@
   event          ring_finished;
   logic [15:0]   ring_result = '0;
 
+  // Data driven while ring_in_valid is low, in gap flits and once the queue is empty. IDLE_HOLD keeps
+  // release 1.2's drive, which holds the last flit and sends gap flits as 0000.
+  typedef enum logic [1:0] {IDLE_HOLD, IDLE_ONES, IDLE_RANDOM} idle_fill_t;
+  idle_fill_t  ring_idle = IDLE_HOLD;
+  logic [31:0] idle_state = 32'h2545_F491;   // separate generator, so that rng_state's sequence is unchanged
+
+  function automatic logic [15:0] idle_data();
+    if (ring_idle == IDLE_ONES) return 16'hFFFF;
+    idle_state ^= idle_state << 13;
+    idle_state ^= idle_state >> 17;
+    idle_state ^= idle_state << 5;
+    return idle_state[23:8];
+  endfunction
+
   always @(negedge ring_clk) begin
     logic [16:0] flit;
-    if (ring_queue.size() > 0) begin
-      flit = ring_queue.pop_front();
-      ring_in_valid <= flit[16];
-      ring_in_data <= flit[15:0];
-    end else begin
-      ring_in_valid <= 1'b0;
-    end
+    flit = (ring_queue.size() > 0) ? ring_queue.pop_front() : {1'b0, ring_in_data};
+    if (!flit[16] && ring_idle != IDLE_HOLD) flit[15:0] = idle_data();
+    ring_in_valid <= flit[16];
+    ring_in_data <= flit[15:0];
   end
 
   function automatic logic [15:0] header(logic [3:0] node, logic [1:0] op, logic [7:0] addr);
@@ -1224,13 +1269,14 @@
     longint target;
     if (!ring_clk) @(posedge ring_clk);
     while (ring_queue.size() != 0) @(posedge ring_clk);
-    start = ring_resp_count;
     target = ring_flits_sampled + 2;
     ring_queue.push_back({1'b1, head});
     repeat (gap) ring_queue.push_back({1'b0, 16'h0000});
     ring_queue.push_back({1'b1, data});
     -> ring_pushed;
     while (ring_flits_sampled < target && ring_rst_n) @(ring_sampled or negedge ring_rst_n);
+    // counted from here, since a read request sent without waiting answers while this header passes
+    start = ring_resp_count;
     response = '0;
     if (read) begin
       repeat (4) if (ring_resp_count == start) @(ring_sampled or posedge ring_clk);
@@ -1252,6 +1298,10 @@
       case (command.kind)
         RING_PACKET: agent_packet(command.head, command.data, int'(command.gap), 1'b0, unused);
         RING_READ:   agent_packet(command.head, 16'h0000, 0, 1'b1, status);
+        RING_RAW:    begin
+          agent_packet(command.head, 16'h0000, 0, 1'b1, unused);
+          status = ring_resp_raw;
+        end
         RING_CONFIG: begin
           b = int'(command.arg);
           for (int c = 0; c < blk_cfg_count[b]; c++)
@@ -1337,6 +1387,7 @@
     logic [15:0] unused;
     ring_call(RING_CONFIG, 16'h0000, 16'h0000, 1, b, "", unused);
     if (blk_commit[b]) ring_call(RING_COMMIT, 16'h0000, 16'h0000, 0, 0, block_name(b), unused);
+    settle_access_error({block_name(b), ", configuration"});
   endtask
 
   // STREAM AGENT
@@ -1629,13 +1680,14 @@
     ring_call(RING_PACKET, header(NODE, 2'd3, ADDR_WIDTH), 16'h0077, 2, 0, "", unused);
     expect_register(ADDR_WIDTH, width, "after packets for another node, a response and op 3");
     ring_write(ADDR_ID, 16'h0000);
-    expect_register(ADDR_ID, 16'hD500 + 16'(taps), "after a write to ID");
+    expect_register(ADDR_ID, id_value(), "after a write to ID");
     ring_write(8'h0C, 16'hFFFF, 1);
     foreach (unmapped[i]) expect_register(unmapped[i], 16'h0000, "unmapped or write-only address");
     ring_write(ADDR_WIDTH, 16'hFE00 | width, 2);
     expect_register(ADDR_WIDTH, width, "bits above the field");
     for (int a = 0; a < IMAGE_SIZE; a++)
       if (field_mask(a) != 0) ring_read(8'(a), value);
+    settle_access_error("ring extras");
   endtask
 
   // FRAMING BITS IN CONFIG RUNS
@@ -1710,6 +1762,7 @@
     end else begin
       send_pixels(b, 0, blk_pix_count[b]);
     end
+    settle_access_error({block_name(next), ", configuration"});
   endtask
 
   // The commit of block b lands a few cycles before or after its start of frame, so either
@@ -1777,6 +1830,7 @@
         check_framing({block_name(b), ", before its configuration"});
         configure_block(b);
         for (int c = 0; c < blk_cfg_count[b]; c++) ring_read(cfg_addr[blk_cfg_first[b] + c], status);
+        settle_access_error({block_name(b), ", read back"});
       end
       expect_block(b, -1);
       send_with_hook(b, next, mode[next]);
@@ -1797,7 +1851,8 @@
   task automatic check_reset_map(string why);
     for (int a = 0; a < IMAGE_SIZE; a++)
       if (a <= 'h0A || (a >= 'h10 && a <= 'h28) || (a >= 'h40 && a <= 'h5F))
-        expect_register(8'(a), a == 0 ? 16'hD500 + 16'(taps) : reset_value(a), why);
+        expect_register(8'(a), a == 0 ? id_value() : reset_value(a), why);
+    settle_access_error(why);
   endtask
 
   // A value for each shadow register that differs from its reset value and, where the field is wide
@@ -2368,16 +2423,242 @@
   endfunction
 
 
+  // ACCESS ERROR
+  // STATUS read in the next packet, bit 5 compared
+  task automatic expect_access_error(bit expected, string why);
+    logic [15:0] status;
+    ring_call(RING_RAW, header(NODE, 2'd0, ADDR_STATUS), 16'h0000, 0, 0, why, status);
+    if (status[5] !== expected)
+      fail($sformatf("%s: STATUS %h, access_error %0d expected", why, status, expected));
+  endtask
+
+  // The vector sequences read and write outside the map on purpose. Where one leaves the bit set, it
+  // is checked and cleared, so that the vectors' STATUS values hold as in release 1.2.
+  task automatic settle_access_error(string why);
+    if (!access_mirror) return;
+    expect_access_error(1'b1, why);
+    ring_write(ADDR_STATUS, ACCESS_ERROR);
+  endtask
+
+  // A packet that the node takes as a read request or a write, with nothing sent after it
+  task automatic ring_access(bit write, logic [7:0] addr, logic [15:0] data = 16'h0000);
+    logic [15:0] unused;
+    ring_call(RING_PACKET, header(NODE, write ? 2'd1 : 2'd0, addr), data, 0, 0, "", unused);
+  endtask
+
+  function automatic string access_text(bit write, logic [7:0] addr);
+    if (write) return $sformatf("write of %h", addr);
+    return $sformatf("read of %h", addr);
+  endfunction
+
+  // Every range outside the map at both ends, and some addresses between
+  function automatic void outside_addresses(ref logic [7:0] list[$]);
+    logic [7:0] spare = (taps == 5) ? 8'h25 : 8'h29;
+    list = '{8'h03, 8'h0B, 8'h0C, 8'h0D, 8'h0F, spare, spare + 8'd1, 8'h30, 8'h3E, 8'h3F,
+             8'h60, 8'h61, 8'h7F, 8'h80, 8'hA5, 8'hC0, 8'hDF, 8'hFE, 8'hFF};
+    if (taps == 5) list = {list, 8'h27, 8'h28};
+  endfunction
+
+  function automatic bit listed_in_map(int addr);
+    return addr <= 'h02 || (addr >= 'h04 && addr <= 'h0A) || (addr >= 'h10 && addr <= 'h1F) ||
+           (addr >= 'h20 && addr <= (taps == 5 ? 'h24 : 'h28)) || (addr >= 'h40 && addr <= 'h5F);
+  endfunction
+
+  task automatic check_map_values(string why);
+    for (int a = 0; a < 256; a++)
+      if (listed_in_map(a)) expect_register(8'(a), read_value(8'(a)), why);
+  endtask
+
+  // Smallest whole stripe of two rows or more that starts at its start of frame
+  function automatic int access_block();
+    int pick = -1;
+    for (int b = 0; b < blk_number.size(); b++)
+      if (blk_plain[b] && blk_sof[b] == 0 && blk_height[b] >= 2 && blk_width[b] >= 8 &&
+          (pick < 0 || blk_pix_count[b] < blk_pix_count[pick]))
+        pick = b;
+    return pick;
+  endfunction
+
+  // Ring pin low for four ring periods while the stripe streams. A write outside the map and the
+  // header of a read outside the map are sampled inside the reset, so the node's packet registers
+  // hold an unmapped read when the reset ends.
+  task automatic access_ring_reset(string why);
+    while (ring_queue.size() != 0) @(posedge ring_clk);
+    @(negedge ring_clk);
+    #1ns;
+    ring_rst_n = 1'b0;
+    fork
+      begin
+        #(8 * ring_half_ns * 1ns);
+        ring_rst_n = 1'b1;
+      end
+      begin
+        repeat (2) @(negedge ring_clk);
+        #1ns;
+        ring_queue.push_back({1'b1, header(NODE, 2'd1, 8'hFF)});
+        ring_queue.push_back({1'b1, 16'hFFFF});
+        ring_queue.push_back({1'b1, header(NODE, 2'd0, 8'h60)});
+      end
+    join
+    mirror_reset();
+    repeat (3) @(posedge ring_clk);
+    expect_access_error(1'b0, why);
+  endtask
+
+  task automatic run_access();
+    logic [7:0] outside[$];
+    logic [7:0] stray[4] = '{8'h00, 8'h03, 8'h60, 8'hFF};
+    logic [15:0] value, status;
+    logic [15:0] id_expected = (taps == 5) ? 16'hD515 : 16'hD519;
+    int b = access_block();
+    int in_map = 0;
+    string why;
+    if (b < 0) begin
+      fail("access: no whole stripe of two rows or more to stream");
+      return;
+    end
+    ring_idle = IDLE_RANDOM;
+    wait_not_pending("access: start", status);
+    if (status !== 16'h0000) fail($sformatf("access: STATUS %h at the start", status));
+    settle_access_error("access: start");
+
+    // ID
+    expect_register(ADDR_ID, id_expected, "access: ID, metal revision 1");
+    expect_access_error(1'b0, "access: after reading ID");
+
+    // every address in the map, the bit left clear
+    for (int a = 0; a < 256; a++) begin
+      if (listed_in_map(a) != address_mapped(a)) fail($sformatf("access: the bench's map disagrees at %h", a));
+      if (!listed_in_map(a)) continue;
+      in_map++;
+      ring_access(1'b0, 8'(a));
+      expect_access_error(1'b0, {"access: ", access_text(1'b0, 8'(a))});
+      if (a == ADDR_ID) continue;
+      // same value, so the write is harmless; CONTROL without commit, STATUS clearing nothing
+      value = (a == ADDR_STATUS) ? 16'h0000 : (a == ADDR_CONTROL) ? 16'hFFFE : shadow_mirror[a] | ~field_mask(a);
+      ring_access(1'b1, 8'(a), value);
+      expect_access_error(1'b0, {"access: ", access_text(1'b1, 8'(a))});
+    end
+
+    // outside the map, by read and by write, each cleared by writing 1
+    outside_addresses(outside);
+    foreach (outside[i])
+      for (int write = 0; write < 2; write++) begin
+        why = {"access: ", access_text(write, outside[i])};
+        ring_access(write, outside[i], 16'hFFFF);
+        expect_access_error(1'b1, why);
+        ring_write(ADDR_STATUS, ACCESS_ERROR);
+        expect_access_error(1'b0, {why, ", then writing 1 to bit 5"});
+      end
+    foreach (outside[i]) expect_register(outside[i], 16'h0000, "access: outside the map after writes");
+    check_map_values("access: register map after writes outside the map");
+    settle_access_error("access: reads outside the map");
+
+    // ID written with 0 and with its own value
+    ring_access(1'b1, ADDR_ID, 16'h0000);
+    expect_access_error(1'b1, "access: write of 0000 to ID");
+    expect_register(ADDR_ID, id_expected, "access: ID after a write");
+    ring_write(ADDR_STATUS, ACCESS_ERROR);
+    ring_access(1'b1, ADDR_ID, id_expected);
+    expect_access_error(1'b1, "access: write of its own value to ID");
+
+    // writes of 0 to bit 5, and other accesses with bit 5 set, leave it
+    ring_write(ADDR_STATUS, 16'hFFDF);
+    expect_access_error(1'b1, "access: STATUS written with FFDF");
+    ring_write(ADDR_STATUS, 16'h0000);
+    expect_access_error(1'b1, "access: STATUS written with 0000");
+    ring_write(ADDR_CONTROL, ACCESS_ERROR);
+    ring_write(ADDR_WIDTH, shadow_mirror[ADDR_WIDTH] | ACCESS_ERROR);
+    ring_write(8'h10, shadow_mirror['h10] | ACCESS_ERROR);
+    ring_write(8'h5F, shadow_mirror['h5F] | ACCESS_ERROR);
+    ring_call(RING_PACKET, header(NODE, 2'd2, ADDR_STATUS), ACCESS_ERROR, 0, 0, "", value);
+    ring_call(RING_PACKET, header(4'hC, 2'd1, ADDR_STATUS), ACCESS_ERROR, 0, 0, "", value);
+    expect_access_error(1'b1, "access: writes with bit 5 set to other registers, a response and another node");
+    check_map_values("access: register map with the bit set");
+    expect_access_error(1'b1, "access: after reading the map");
+    ring_write(ADDR_STATUS, 16'hFFFF);
+    expect_access_error(1'b0, "access: STATUS written with FFFF");
+
+    // bit 5 set in idle and gap flits only
+    // The node keeps its packet registers until the next header and loads ring_out_data from the
+    // flit after the data flit, valid or not. A clear that does not wait for the end of the packet
+    // would take bit 5 from there.
+    ring_idle = IDLE_ONES;
+    ring_access(1'b0, 8'h03);
+    ring_write(ADDR_STATUS, 16'h0002);
+    repeat (4) @(posedge ring_clk);
+    expect_access_error(1'b1, "access: STATUS written with 0002, then idle flits of FFFF");
+    ring_write(ADDR_STATUS, 16'hFFDF, 1);
+    repeat (4) @(posedge ring_clk);
+    expect_access_error(1'b1, "access: STATUS written with FFDF after a gap flit of FFFF");
+    ring_write(ADDR_STATUS, ACCESS_ERROR, 2);
+    expect_access_error(1'b0, "access: STATUS written with 0020 after gap flits of FFFF");
+    ring_idle = IDLE_RANDOM;
+
+    // packets that are not read requests or writes for this node
+    foreach (stray[i]) begin
+      ring_call(RING_PACKET, header(NODE, 2'd2, stray[i]), 16'hFFFF, 0, 0, "", value);
+      ring_call(RING_PACKET, header(NODE, 2'd3, stray[i]), 16'hFFFF, 1, 0, "", value);
+      ring_call(RING_PACKET, header(4'hC, 2'd0, stray[i]), 16'hFFFF, 0, 0, "", value);
+      ring_call(RING_PACKET, header(4'hF, 2'd1, stray[i]), 16'hFFFF, 0, 0, "", value);
+      ring_call(RING_PACKET, header(4'h5, 2'd1, stray[i]), 16'hFFFF, 0, 0, "", value);
+      ring_call(RING_PACKET, header(4'h9, 2'd0, stray[i]), 16'hFFFF, 0, 0, "", value);
+    end
+    expect_access_error(1'b0, "access: responses, op 3 and packets for other nodes");
+
+    // ring reset alone in mid-stripe, with the bit set
+    apply_image(b, "access: ring reset stripe");
+    ring_access(1'b0, 8'hFF);
+    expect_access_error(1'b1, "access: before the ring reset");
+    expect_block(b, -1);
+    fork
+      send_pixels(b, 0, blk_pix_count[b]);
+      begin
+        while (pix_cycle[blk_pix_first[b] + cut_point(b)] < 0) @(posedge core_clk);
+        access_ring_reset("access: ring reset in mid-stripe");
+      end
+    join
+    wait_results("access: ring reset in mid-stripe");
+    expect_access_error(1'b0, "access: after the stripe");
+
+    // core reset alone in mid-stripe, with the bit set
+    apply_image(b, "access: core reset stripe");
+    ring_access(1'b1, 8'h0B, 16'h0001);
+    expect_access_error(1'b1, "access: before the core reset");
+    expect_block(b, -1);
+    fork
+      send_pixels(b, 0, blk_pix_count[b]);
+      begin
+        while (pix_cycle[blk_pix_first[b] + cut_point(b)] < 0) @(posedge core_clk);
+        core_reset_pulse(4, -1, 2, -1, 1'b1);
+      end
+    join
+    repeat (50) @(posedge core_clk);
+    wait_not_pending("access: after the core reset", status);
+    if (status !== 16'h0000) fail($sformatf("access: STATUS %h after the core reset, bits 4 to 0 expected clear", status));
+    expect_access_error(1'b1, "access: after a core reset in mid-stripe");
+    ring_write(ADDR_STATUS, ACCESS_ERROR);
+    expect_access_error(1'b0, "access: cleared after the core reset");
+    run_plain(b, "access: stripe after the resets");
+
+    $display("access: ID %h, %0d addresses in the map read and written, %0d outside by read and by write, bit set %0d times and cleared %0d times",
+             id_expected, in_map, outside.size(), access_sets, access_clears);
+    ring_idle = IDLE_HOLD;
+  endtask
+
   // TAPS
   // The first ring access reads ID, whose TAPS picks the vector set. Register checks and the mirror wait for it.
+  // Revision 0 is taken too, so that the bench runs on and reports every difference on release 1.2.
   task automatic read_taps();
     logic [15:0] id;
     ring_read(ADDR_ID, id);
-    if (id !== 16'hD505 && id !== 16'hD509) begin
-      $display("BENCH FAIL: ID reads %h, expected D505 or D509, so no vector set can be chosen", id);
+    if (id[15:8] !== 8'hD5 || !(id[7:4] inside {4'd0, METAL_REVISION}) || !(id[3:0] inside {4'd5, 4'd9})) begin
+      $display("BENCH FAIL: ID reads %h, expected D515 or D519, so no vector set can be chosen", id);
       $finish;
       return;
     end
+    if (id[7:4] !== METAL_REVISION)
+      fail($sformatf("ID reads %h, metal revision %0d, expected %0d", id, id[7:4], METAL_REVISION));
     taps = int'(id[3:0]);
 `ifdef DNR_TAPS
     if (taps != `DNR_TAPS) fail($sformatf("ID gives TAPS = %0d, but the bench was built for %0d", taps, `DNR_TAPS));
@@ -2432,6 +2713,14 @@
     end
   end
 
+  initial begin
+    while (!test_go) @(posedge core_clk);
+    if (test_name == "access") begin
+      run_access();
+      test_finished = 1'b1;
+    end
+  end
+
   // MAIN
   initial begin
     string names[$];
@@ -2439,6 +2728,7 @@
     void'($value$plusargs("cases=%s", cases_root));
     void'($value$plusargs("vec=%s", vec_name));
     void'($value$plusargs("seed=%d", seed));
+    access_after = $test$plusargs("access") && test_name != "access";
     void'($value$plusargs("period_ns=%f", period_ns));
     core_half_ns = period_ns / 2.0;
     rng_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
@@ -2472,6 +2762,7 @@
       "workload", "widths", "backtoback", "config", "reset", "fullsize": names = '{test_name};
       "stalls", "skid": names = '{"widths"};
       "framing": names = '{"framing", "seams", "status"};
+      "access":  names = '{"widths"};
       default:   fail($sformatf("unknown test '%s'", test_name));
     endcase
     if (vec_name != "") names = '{vec_name};
@@ -2483,11 +2774,14 @@
     if (blk_number.size() > 0) begin
       test_go = 1'b1;
       while (!test_finished) @(posedge core_clk);
+      // +access runs the access-error test after the run's own
+      if (access_after) run_access();
     end
 
     wait_results("end of run");
     repeat (50) @(posedge core_clk);
     if (exp_res.size() != 0) fail("results still expected at the end");
+    settle_access_error("end of run");
     expect_register(ADDR_STATUS, 16'h0000, "STATUS at the end");
 
     $display("%s: %0d stripe blocks, %0d pixels accepted, %0d results checked, %0d ring flits forwarded",
