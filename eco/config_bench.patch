--- a/tb/saluda_sme_tb.sv
+++ b/tb/saluda_sme_tb.sv
@@ -21,7 +21,11 @@
   localparam logic [15:0] REG_SHOTS     = 16'hF01C;
   localparam logic [15:0] REG_RECORDS   = 16'hF020;
   localparam logic [15:0] REG_FRAMING   = 16'hF024;
+  localparam logic [15:0] REG_CONFIG    = 16'hF028;
   localparam logic [31:0] ID_VALUE      = 32'h534D4501;
+  localparam int          CONFIG_DEPTH  = 33;     // TABLE_DEPTH
+  localparam int          CONFIG_METAL  = 1;      // METAL_REVISION
+  localparam logic [31:0] CONFIG_VALUE  = {20'b0, 4'(CONFIG_METAL), 1'b0, 7'(CONFIG_DEPTH)};
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
@@ -297,11 +301,19 @@
   spec_item_t   spec_expected[$];
   record_item_t record_expected[$];           // a shot's words for a table that keeps every spike, until word 0
 
-  // The depth is set at synthesis and no port shows it, so the first shot that fills the table gives it, and
-  // every later shot is held to it
+  // The depth is set at synthesis and CONFIG gives it from the first shot on. Where CONFIG gave nothing, the first
+  // shot that fills the table gives it. Every later shot is held to it.
   int depth_low  = DEPTH_MIN;
   int depth_high = DEPTH_MAX;
   int depth_shot = -1;
+  bit depth_from_config = 1'b0;
+  int full_tables = 0;
+
+  // CONFIG reads
+  int    config_okay = 0;
+  int    config_error = 0;
+  int    config_first_id = 0;      // CONFIG read on the first edge after a release
+  string config_first_after = "";
 
   // figures
   localparam int WORKLOAD_SHOTS = 8;
@@ -613,6 +625,17 @@
   endfunction
 
   function automatic int table_depth(int found, int kept, int shot);
+    if (depth_from_config) begin
+      if (found > depth_low) begin
+        full_tables++;
+        if (depth_shot < 0)
+          depth_shot = shot;
+        if (kept != depth_low)
+          fail($sformatf("record shot %0d: KEPT %0d with FOUND %0d, CONFIG gives TABLE_DEPTH %0d",
+                         shot, kept, found, depth_low));
+      end
+      return depth_low;
+    end
     if (depth_low == depth_high || found <= depth_low)
       return depth_low;
     if (kept < found && kept >= depth_low && kept <= depth_high) begin
@@ -868,7 +891,7 @@
       return RESPONSE_OKAY;
     if (address < 16'h9000)
       return (command.kind == AHB_WRITE) ? RESPONSE_ERROR : RESPONSE_OKAY;
-    if (address >= 16'hF000 && address <= 16'hF027) begin
+    if (address >= 16'hF000 && address <= 16'hF02B) begin
       if (command.kind == AHB_READ)
         return RESPONSE_OKAY;
       return (offset >= 8'h04 && offset <= 8'h18) ? RESPONSE_OKAY : RESPONSE_ERROR;
@@ -935,6 +958,10 @@
       if (response === 1'b0) first_access_okay++;
       else first_access_error++;
     end
+    if (command.kind == AHB_READ && (command.address & 16'hFFFC) == REG_CONFIG) begin
+      if (response === 1'b0) config_okay++;
+      else config_error++;
+    end
     if (response !== 1'b0)
       return;
 
@@ -1036,6 +1063,7 @@
       8'h10:   return {28'b0, reg_avg_shift};
       8'h14:   return {6'b0, reg_a_last, 6'b0, reg_a_first};
       8'h18:   return {6'b0, reg_b_last, 6'b0, reg_b_first};
+      8'h28:   return CONFIG_VALUE;
       default: return '0;
     endcase
   endfunction
@@ -1056,6 +1084,13 @@
     reg_uncertain = 1'b0;
   endfunction
 
+  // A read of any size returns the whole word
+  function automatic void check_config(logic [15:0] address, logic [31:0] rdata);
+    if (rdata !== CONFIG_VALUE)
+      fail($sformatf("CONFIG read at %h: got %h (TABLE_DEPTH %0d, METAL_REVISION %0d, other bits %h), expected %h",
+                     address, rdata, rdata[6:0], rdata[11:8], rdata & 32'hFFFF_F080, CONFIG_VALUE));
+  endfunction
+
   function automatic void check_register_read(logic [15:0] address, logic [31:0] rdata, logic [31:0] lanes,
                                               longint from, longint to);
     logic [31:0] expected = register_value(address);
@@ -1093,6 +1128,10 @@
                          count_until(dropped_events, from - 24), count_until(dropped_events, to),
                          count_until(truncated_events, from - 24), count_until(truncated_events, to)));
       end
+      8'h28: begin
+        exact = 1'b0;
+        check_config(address, rdata);
+      end
       default: begin
         exact = 1'b0;
         fail($sformatf("bench: read of unmapped register %h answered OKAY", address));
@@ -1313,15 +1352,15 @@
 
   task automatic read_all_registers();
     logic [15:0] addresses[$] = '{REG_ID, REG_CONTROL, REG_PIXEL, REG_SPIKE, REG_SHIFT, REG_WINDOW_A, REG_WINDOW_B,
-                                  REG_SHOTS, REG_RECORDS, REG_FRAMING};
+                                  REG_SHOTS, REG_RECORDS, REG_FRAMING, REG_CONFIG};
     check_reads(addresses);
   endtask
 
   // ERROR responses, each followed by a good access, and narrow register reads
   task automatic error_sweep();
     logic [15:0] writes[$] = '{REG_ID, REG_SHOTS, REG_RECORDS, REG_FRAMING, 16'h8000, 16'h8FFC, 16'h9000,
-                               16'hEFFC, 16'hF028, 16'hF0FC, 16'hF100, 16'hFFFC};
-    logic [15:0] reads[$]  = '{16'h9000, 16'hA5A4, 16'hEFFC, 16'hF028, 16'hF0FC, 16'hF100, 16'hFFFC};
+                               16'hEFFC, 16'hF028, 16'hF02C, 16'hF0FC, 16'hF100, 16'hFFFC};
+    logic [15:0] reads[$]  = '{16'h9000, 16'hA5A4, 16'hEFFC, 16'hF02C, 16'hF0FC, 16'hF100, 16'hFFFC};
     foreach (writes[i]) begin
       void'(ahb_post(AHB_WRITE, writes[i], next_random(rng_stimulus), 3'(random_between(rng_stimulus, 0, 2))));
       void'(ahb_post(AHB_READ, REG_ID, '0, 3'd2));
@@ -1338,6 +1377,30 @@
     ahb_idle();
   endtask
 
+  // Writes to CONFIG and accesses from offset 0x2C up, each followed by a narrow CONFIG read, which returns the
+  // whole word
+  task automatic config_sweep();
+    logic [31:0] values[$] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0122, next_random(rng_stimulus)};
+    logic [15:0] writes[$] = '{16'hF02C, 16'hF02D, 16'hF030, 16'hF068, 16'hF0A8};
+    logic [2:0]  write_sizes[$] = '{3'd2, 3'd0, 3'd2, 3'd2, 3'd2};
+    logic [15:0] reads[$] = '{16'hF02C, 16'hF02E, 16'hF02F, 16'hF030, 16'hF038, 16'hF068, 16'hF0A8, 16'hF0E8};
+    logic [2:0]  read_sizes[$] = '{3'd2, 3'd1, 3'd0, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
+    foreach (values[i]) begin
+      void'(ahb_post(AHB_WRITE, REG_CONFIG, values[i], 3'(2 - i % 3)));
+      void'(ahb_post(AHB_READ, REG_CONFIG, '0, 3'd2));
+    end
+    foreach (writes[i]) begin
+      void'(ahb_post(AHB_WRITE, writes[i], next_random(rng_stimulus), write_sizes[i]));
+      void'(ahb_post(AHB_READ, REG_CONFIG + 16'(i % 4), '0, 3'd0));
+    end
+    foreach (reads[i]) begin
+      void'(ahb_post(AHB_READ, reads[i], '0, read_sizes[i]));
+      void'(ahb_post(AHB_READ, REG_CONFIG + 16'(2 * (i % 2)), '0, 3'd1));
+    end
+    ahb_idle();
+    read_all_registers();
+  endtask
+
   task automatic write_window(logic [15:0] address, int first, int last);
     ahb_write(address, {6'(next_random(rng_junk)), 10'(last), 6'(next_random(rng_junk)), 10'(first)});
   endtask
@@ -1490,18 +1553,26 @@
   // ======================================================================
 
   // A register write, a calibration write and a read of each, ahead of every queued access. The lead picks which
-  // of the four is sampled on the first edge after the release.
+  // of the four is sampled on the first edge after the release, and LEAD_CONFIG puts a CONFIG read there instead.
+  localparam int LEAD_CONFIG = 4;
+
   function automatic void queue_first_accesses(int lead, bit after_fabric, bit after_core);
     ahb_command_t accesses[4];
-    int w = random_between(rng_stimulus, 0, CAL_WORDS - 1);
-    void'(ahb_post(AHB_WRITE, REG_SPIKE, 32'(random_between(rng_stimulus, 200, 450)), 3'd2));
-    void'(ahb_post(AHB_WRITE, 16'(4 * w), new_calibration(w), 3'd2));
-    void'(ahb_post(AHB_READ, REG_SPIKE, '0, 3'd2));
-    void'(ahb_post(AHB_READ, 16'(4 * w), '0, 3'd2));
-    for (int i = 3; i >= 0; i--)
-      accesses[i] = ahb_queue.pop_back();
-    for (int i = 3; i >= 0; i--)
-      ahb_queue.push_front(accesses[(i + lead) % 4]);
+    if (lead == LEAD_CONFIG) begin
+      config_first_id = ahb_post(AHB_READ, REG_CONFIG, '0, 3'd2);
+      ahb_queue.push_front(ahb_queue.pop_back());
+      config_first_after = !after_fabric ? "core reset" : after_core ? "reset of both domains" : "fabric reset";
+    end else begin
+      int w = random_between(rng_stimulus, 0, CAL_WORDS - 1);
+      void'(ahb_post(AHB_WRITE, REG_SPIKE, 32'(random_between(rng_stimulus, 200, 450)), 3'd2));
+      void'(ahb_post(AHB_WRITE, 16'(4 * w), new_calibration(w), 3'd2));
+      void'(ahb_post(AHB_READ, REG_SPIKE, '0, 3'd2));
+      void'(ahb_post(AHB_READ, 16'(4 * w), '0, 3'd2));
+      for (int i = 3; i >= 0; i--)
+        accesses[i] = ahb_queue.pop_back();
+      for (int i = 3; i >= 0; i--)
+        ahb_queue.push_front(accesses[(i + lead) % 4]);
+    end
     if (first_access_id != 0)
       fail("bench: the first access after the last release was never sampled");
     first_access_id    = ahb_queue[0].id;
@@ -1613,6 +1684,43 @@
     release_fabric(fall_time, length_ns, 1'b1, lead);
   endtask
 
+  // A CONFIG read and write once the fabric domain sees the core in reset, both answered ERROR
+  task automatic config_in_core_reset();
+    int read_id;
+    int write_id;
+    while (rst_n || core_fall_edges < 4)
+      wait_fab(1);
+    read_id  = ahb_post(AHB_READ, REG_CONFIG, '0, 3'd2);
+    write_id = ahb_post(AHB_WRITE, REG_CONFIG, 32'h0000_0122, 3'd2);
+    ahb_wait(read_id);
+    ahb_wait(write_id);
+    if (rst_n)
+      fail("bench: the core reset ended before the CONFIG accesses inside it");
+    $display("CONFIG in a core reset: read %s, write %s", response_of[read_id] ? "ERROR" : "OKAY",
+             response_of[write_id] ? "ERROR" : "OKAY");
+  endtask
+
+  // The CONFIG read on the first edge after a release, then reads until one is answered OKAY. ERROR is allowed
+  // only while the fabric domain still sees the core in reset or empties the write FIFO.
+  task automatic config_after_release();
+    int id = config_first_id;
+    int reads = 1;
+    ahb_wait(id);
+    while (response_of[id] !== 1'b0 && reads < 8) begin
+      id = ahb_post(AHB_READ, REG_CONFIG, '0, 3'd2);
+      ahb_wait(id);
+      reads++;
+    end
+    if (response_of[id] !== 1'b0)
+      fail($sformatf("CONFIG read after the %s: ERROR on all %0d reads", config_first_after, reads));
+    else if (reads == 1)
+      $display("CONFIG read after the %s: OKAY %h on the first fab_clk edge", config_first_after, ahb_rdata_of[id]);
+    else
+      $display("CONFIG read after the %s: ERROR on the first fab_clk edge, as the reset allows, then OKAY %h on read %0d",
+               config_first_after, ahb_rdata_of[id], reads);
+    config_first_id = 0;
+  endtask
+
   // Settings back to what the model believes, after a reset left them uncertain
   task automatic restore_registers();
     ahb_write(REG_PIXEL, {16'b0, reg_pixel_threshold});
@@ -1627,6 +1735,23 @@
   // RUN START AND END
   // ======================================================================
 
+  // TABLE_DEPTH for the spike table of every shot
+  task automatic take_config();
+    int id = ahb_post(AHB_READ, REG_CONFIG, '0, 3'd2);
+    ahb_wait(id);
+    if (response_of[id] !== 1'b0) begin
+      fail("CONFIG read at the start answered ERROR, so the first full table gives the spike table depth");
+      return;
+    end
+    if (ahb_rdata_of[id][6:0] >= DEPTH_MIN && ahb_rdata_of[id][6:0] <= DEPTH_MAX) begin
+      depth_low  = ahb_rdata_of[id][6:0];
+      depth_high = depth_low;
+      depth_from_config = 1'b1;
+    end
+    $display("CONFIG read at the start: %h, spike table depth %s", ahb_rdata_of[id],
+             depth_from_config ? $sformatf("%0d", depth_low) : "out of range, learned from the first full table");
+  endtask
+
   // Both resets from time 0 for the minimum length, with both clocks running
   task automatic power_up();
     rst_n = 1'b0;
@@ -1649,13 +1774,17 @@
       fail("bench: in_first never high while in_valid was low");
     if (first_access_id != 0)
       fail("bench: the first access after the last release was never sampled");
-    if (depth_low == depth_high)
+    if (depth_from_config)
+      $display("spike table depth %0d from CONFIG, full tables %0d%s", depth_low, full_tables,
+               (full_tables != 0) ? $sformatf(" from shot %0d on, each with KEPT %0d", depth_shot, depth_low) : "");
+    else if (depth_low == depth_high)
       $display("spike table depth %0d, first filled by shot %0d", depth_low, depth_shot);
     else
       $display("spike table depth %0d to %0d, no shot filled the table", depth_low, depth_high);
     if (first_access_count != 0)
       $display("first accesses after a release: %0d, each sampled on the first fab_clk edge, %0d OKAY, %0d ERROR",
                first_access_count, first_access_okay, first_access_error);
+    $display("CONFIG reads: %0d OKAY, %0d ERROR", config_okay, config_error);
     $write("run %s: %0d shots, %0d core cycles, %0d fabric cycles, ", test_name, shot_index, core_cycle, fab_cycle);
     $display("latency %0d to %0d, %0d held edges, %0d back-pressure edges",
              latency_best, latency_worst, held_edges, backpressure_edges);
@@ -1728,6 +1857,7 @@
   endtask
 
   task automatic run_workload();
+    logic [31:0] data;
     load_calibration(CAL_NORMAL);
     noise_amplitude = 6;
     write_shot_settings(0);
@@ -1742,6 +1872,9 @@
       wait_headers(s);
       wait_column(100);
       write_shot_settings(s);
+      ahb_read(REG_CONFIG, data);
+      if (!frame_in_shot)
+        fail("bench: a CONFIG read of the workload ended between shots");
     end
     wait_quiet();
     stream_watched = 1'b0;
@@ -1867,6 +2000,7 @@
     read_average(16);
 
     error_sweep();
+    config_sweep();
 
     // writing 0 to CONTROL requests nothing, and spike threshold 0 acts as 1
     ahb_write(REG_CONTROL, 32'h0);
@@ -2215,6 +2349,26 @@
     queue_shot(32'h2E5E_0008, 16'h8000);
     wait_quiet();
     read_average(16);
+
+    // CONFIG inside a core reset, and on the first edge after the release of each reset alone and of both
+    fork
+      core_reset_pulse(600.0, LEAD_CONFIG);
+      config_in_core_reset();
+    join
+    config_after_release();
+    wait_fab(16);
+    read_all_registers();
+    fabric_reset_pulse(RESET_MIN_NS, LEAD_CONFIG);
+    config_after_release();
+    wait_fab(16);
+    read_all_registers();
+    both_reset_pulse(RESET_MIN_NS, LEAD_CONFIG);
+    config_after_release();
+    wait_fab(16);
+    read_all_registers();
+    spectrum_target(15, 400, 4000);
+    queue_shot(32'h2E5E_0009, 16'h8000);
+    wait_quiet();
   endtask
 
   // Scan capture state across a core reset: test_mode high with scan_en low bypasses the synchronizer, so the core
@@ -2946,6 +3100,7 @@
       end
     join_none
     power_up();
+    take_config();
     case (test_name)
       "workload":     run_workload();
       "backpressure": run_backpressure();
