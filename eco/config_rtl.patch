--- a/rtl/saluda_sme.sv
+++ b/rtl/saluda_sme.sv
@@ -740,7 +740,9 @@
     .command_rdata     (command_rdata)
   );
 
-  sme_regs u_regs (
+  sme_regs #(
+    .TABLE_DEPTH (SPIKE_DEPTH)
+  ) u_regs (
     .clk                 (clk),
     .rst_n               (core_rst_n),
     .scan_en             (scan_en),
--- a/rtl/sme_ahb.sv
+++ b/rtl/sme_ahb.sv
@@ -41,7 +41,7 @@
   assign access         = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign in_calibration = ~ahb_haddr[15];
   assign in_average     = ahb_haddr[15:12] == 4'h8;
-  assign in_registers   = ahb_haddr[15:8] == 8'hF0 && ahb_haddr[7:2] <= 6'h09;
+  assign in_registers   = ahb_haddr[15:8] == 8'hF0 && ahb_haddr[7:2] <= 6'h0A;
 
   // CONTROL, PIXEL_THRESHOLD, SPIKE_THRESHOLD, AVG_SHIFT, WINDOW_A, WINDOW_B
   assign register_writable = ahb_haddr[7:2] >= 6'h01 && ahb_haddr[7:2] <= 6'h06;
--- a/rtl/sme_regs.sv
+++ b/rtl/sme_regs.sv
@@ -1,5 +1,7 @@
 // Control and status registers and the core end of every fabric access.
-module sme_regs (
+module sme_regs #(
+  parameter int TABLE_DEPTH = 33
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
@@ -42,6 +44,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h534D_4501;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   typedef enum logic [1:0] {
     STATE_IDLE,
@@ -259,6 +262,7 @@
       4'h7:    register_rdata = shots;
       4'h8:    register_rdata = records;
       4'h9:    register_rdata = {truncated, dropped};
+      4'hA:    register_rdata = {20'd0, METAL_REVISION, 1'b0, 7'(TABLE_DEPTH)};
       default: register_rdata = 32'd0;
     endcase
   end
