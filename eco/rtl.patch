diff -ru a/rtl/dnr_config.sv b/rtl/dnr_config.sv
--- a/rtl/dnr_config.sv
+++ b/rtl/dnr_config.sv
@@ -31,7 +31,8 @@
 );
 
   // FIXED AND RESET VALUES
-  localparam logic [15:0]      ID_VALUE        = 16'hD500 | 16'(TAPS);
+  localparam logic [3:0]       METAL_REVISION  = 4'd1;
+  localparam logic [15:0]      ID_VALUE        = 16'hD500 | 16'(METAL_REVISION) << 4 | 16'(TAPS);
   localparam logic [8:0]       WIDTH_RESET     = 9'd511;
   localparam logic [9:0]       HEIGHT_RESET    = 10'd959;
   localparam logic [1:0]       BORDERS_RESET   = 2'b11;
diff -ru a/rtl/dnr_ring_node.sv b/rtl/dnr_ring_node.sv
--- a/rtl/dnr_ring_node.sv
+++ b/rtl/dnr_ring_node.sv
@@ -1,6 +1,7 @@
 // Configuration ring node with one register stage between ring input and output.
 module dnr_ring_node #(
-  parameter logic [3:0] NODE_ID = 4'hD
+  parameter logic [3:0] NODE_ID = 4'hD,
+  parameter int         TAPS    = 9
 ) (
   input  logic        ring_clk,
   input  logic        ring_reset,
@@ -44,6 +45,7 @@
 
   // OUTGOING FLIT
   logic [15:0] next_data;
+  logic        access_error;
 
   always_comb begin
     next_data = ring_in_data;
@@ -51,7 +53,8 @@
       next_data[11:10] = OP_RESPONSE;
     end
     if (data_valid && read_packet) begin
-      next_data = reg_read_data;
+      next_data    = reg_read_data;
+      next_data[5] = reg_read_data[5] | (reg_address == 8'h02 && access_error);
     end
   end
 
@@ -88,4 +91,32 @@
     end
   end
 
+  // ACCESS ERROR
+  // The terms are taken in the cycle after a data flit, from the node's own
+  // registers. The flop is on the ungated ring_clk with its reset in data,
+  // because the metal revision builds it from a spare scan flip-flop.
+  logic packet_done;
+  logic address_mapped;
+  logic access_set;
+  logic access_clear;
+
+  assign packet_done    = ring_out_valid & ~expect_data;
+  assign address_mapped = reg_address <= 8'h02
+                        || (reg_address >= 8'h04 && reg_address <= 8'h0A)
+                        || (reg_address >= 8'h10 && reg_address < 8'(8'h20 + TAPS))
+                        || (reg_address >= 8'h40 && reg_address <= 8'h5F);
+  assign access_set     = packet_done && (((read_packet || write_packet) && !address_mapped)
+                                          || (write_packet && reg_address == 8'h00));
+  assign access_clear   = packet_done && write_packet && reg_address == 8'h02 && ring_out_data[5];
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      access_error <= 1'b0;
+    end else if (access_set) begin
+      access_error <= 1'b1;
+    end else if (access_clear) begin
+      access_error <= 1'b0;
+    end
+  end
+
 endmodule
diff -ru a/rtl/potoroo_dnr.sv b/rtl/potoroo_dnr.sv
--- a/rtl/potoroo_dnr.sv
+++ b/rtl/potoroo_dnr.sv
@@ -69,7 +69,9 @@
   logic [TAPS-1:0][5:0] spatial;
   logic [31:0][3:0]     unwrap_table;
 
-  dnr_ring_node u_ring_node (
+  dnr_ring_node #(
+    .TAPS (TAPS)
+  ) u_ring_node (
     .ring_clk       (ring_clk),
     .ring_reset     (ring_reset),
     .scan_en        (scan_en),
