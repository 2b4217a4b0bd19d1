--- a/rtl/sme_fabric_cdc.sv
+++ b/rtl/sme_fabric_cdc.sv
@@ -47,8 +47,30 @@
 
   assign core_reset_seen = ~core_running;
 
+  // FABRIC RESET LEVEL
+  // Only a reset of both domains empties the FIFO, so the core side needs the fabric reset as a level as well
+  logic fabric_running;
+  logic fabric_running_seen;
+
+  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
+    if (!fab_rst_n) begin
+      fabric_running <= 1'b0;
+    end else begin
+      fabric_running <= 1'b1;
+    end
+  end
+
+  sme_sync #(.WIDTH(1)) u_fabric_reset_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (fabric_running),
+    .q     (fabric_running_seen)
+  );
+
   // FIFO WRITE SIDE
-  // The fabric reset leaves the pointer and the storage alone, so queued writes survive it. The pointer is kept
+  // A reset of one domain alone leaves the pointers and the storage alone, so every write answered OKAY reaches
+  // the memory, including one taken before the fabric side has seen the core reset. Each pointer is reset only
+  // while both resets are seen, which the reset rules make a long overlap of the two. The pointer is kept
   // in Gray code only, so a push cut by the asynchronous fabric reset can leave it only at its old or its new
   // value. The free slot at the pointer is written on every edge for the same reason, and the core reads a slot
   // only after the pointer has passed it.
@@ -58,6 +80,7 @@
   logic [3:0]             write_pointer_next;
   logic [3:0]             read_pointer_seen;
   logic [3:0]             read_pointer_gray;
+  logic                   write_pointer_reset_n;
 
   assign write_pointer[3] = write_pointer_gray[3];
   assign write_pointer[2] = write_pointer[3] ^ write_pointer_gray[2];
@@ -65,8 +88,10 @@
   assign write_pointer[0] = write_pointer[1] ^ write_pointer_gray[0];
   assign write_pointer_next = write_pointer + 4'd1;
 
-  always_ff @(posedge fab_clk) begin
-    if (core_reset_seen) begin
+  assign write_pointer_reset_n = fab_rst_n | core_running;
+
+  always_ff @(posedge fab_clk or negedge write_pointer_reset_n) begin
+    if (!write_pointer_reset_n) begin
       write_pointer_gray <= '0;
     end else if (write_push) begin
       write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
@@ -90,25 +115,31 @@
   assign write_empty = write_pointer_gray == read_pointer_seen;
 
   // FIFO READ SIDE
+  // The read pointer is kept in Gray code only, because the core reset can cut a pop.
   logic [3:0] read_pointer;
   logic [3:0] write_pointer_seen;
   logic [3:0] read_pointer_next;
+  logic       read_pointer_reset_n;
 
   sme_sync #(.WIDTH(4)) u_write_pointer_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (write_pointer_gray),
     .q     (write_pointer_seen)
   );
 
+  assign read_pointer[3] = read_pointer_gray[3];
+  assign read_pointer[2] = read_pointer[3] ^ read_pointer_gray[2];
+  assign read_pointer[1] = read_pointer[2] ^ read_pointer_gray[1];
+  assign read_pointer[0] = read_pointer[1] ^ read_pointer_gray[0];
   assign read_pointer_next = read_pointer + 4'd1;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      read_pointer      <= '0;
+  assign read_pointer_reset_n = rst_n | fabric_running_seen;
+
+  always_ff @(posedge clk or negedge read_pointer_reset_n) begin
+    if (!read_pointer_reset_n) begin
       read_pointer_gray <= '0;
     end else if (entry_pop) begin
-      read_pointer      <= read_pointer_next;
       read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
     end
   end
