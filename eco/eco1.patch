diff --git a/design.json b/design.json
index 0865327..7169553 100644
--- a/design.json
+++ b/design.json
@@ -63,11 +63,11 @@
   "seconds": 40,
   "plusargs": [
    "+test=workload",
-   "+test=backpressure +seed=1",
    "+test=backpressure +seed=2",
    "+test=gaps",
    "+test=resets_alone",
    "+test=reset_length +seed=3",
+   "+test=reset_entry +seed=5",
    "+test=collisions",
    "+test=settings",
    "+test=spikes",
diff --git a/rtl/sme_fabric_cdc.sv b/rtl/sme_fabric_cdc.sv
index 9e97889..6543474 100644
--- a/rtl/sme_fabric_cdc.sv
+++ b/rtl/sme_fabric_cdc.sv
@@ -47,8 +47,30 @@ module sme_fabric_cdc (
 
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
@@ -58,6 +80,7 @@ module sme_fabric_cdc (
   logic [3:0]             write_pointer_next;
   logic [3:0]             read_pointer_seen;
   logic [3:0]             read_pointer_gray;
+  logic                   write_pointer_reset_n;
 
   assign write_pointer[3] = write_pointer_gray[3];
   assign write_pointer[2] = write_pointer[3] ^ write_pointer_gray[2];
@@ -65,8 +88,10 @@ module sme_fabric_cdc (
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
@@ -90,25 +115,31 @@ module sme_fabric_cdc (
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
diff --git a/tb/saluda_sme_tb.sv b/tb/saluda_sme_tb.sv
index 0af0a6b..d7ff9e0 100644
--- a/tb/saluda_sme_tb.sv
+++ b/tb/saluda_sme_tb.sv
@@ -132,6 +132,7 @@ module saluda_sme_tb;
 
   // ERRORS
   int     error_count = 0;
+  int     error_limit = 20;
   longint core_cycle = 0;
   longint fab_cycle = 0;
 
@@ -140,7 +141,7 @@ module saluda_sme_tb;
       $display("BENCH FAIL");
     error_count++;
     $error("%0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
-    if (error_count >= 20)
+    if (error_count >= error_limit)
       $finish;
   endfunction
 
@@ -196,6 +197,7 @@ module saluda_sme_tb;
   bit           fence_in_flight = 1'b0;
   bit           master_in_reset = 1'b1;   // the bench's bus master shares fab_rst_n with the slave
   bit           issue_held = 1'b0;        // no new address phase, so that the bus can go idle before a release
+  bit           fence_held = 1'b0;        // no fence read, so that a run can place its own address phases
   int           first_access_id = 0;      // access that must be sampled on the first edge after a release
   bit           first_after_fabric = 1'b0;
   bit           first_after_core = 1'b0;
@@ -206,6 +208,25 @@ module saluda_sme_tb;
   int           default_wait_limit = 1500;
   int           cancel_percent = 30;
   int           other_percent = 0;
+  bit           checked_by_caller[int];   // reads whose data the run checks itself
+
+  // core resets placed on a chosen fab_clk edge, and the transfers around them
+  typedef struct {
+    bit     queued;       // writes queued behind a shot
+    real    fab_phase;    // rst_n falls this long after a fab_clk edge
+    real    clk_phase;    // and this long after a clk edge
+    longint fall_edge;    // fab_cycle of the last fab_clk edge before the fall, edge 0 of the trial
+  } trial_t;
+
+  trial_t       trials[$];
+  int           trial_of[int];
+  logic         response_of[int];
+  longint       address_edge_of[int];
+  int           word_of[int];
+
+  // reset pins' last rise, for the spacing rule
+  real          core_rise_ns = -1.0e9;
+  real          fabric_rise_ns = -1.0e9;
 
   // ======================================================================
   // REFERENCE STATE
@@ -485,7 +506,6 @@ module saluda_sme_tb;
     set_register_defaults();
     reg_uncertain    = 1'b0;
     engine.core_reset();
-    calibration_drop_pending();
   endfunction
 
   // ======================================================================
@@ -845,11 +865,13 @@ module saluda_sme_tb;
     if ($isunknown(response))
       fail($sformatf("AHB %s %h: undefined hresp", command.kind == AHB_WRITE ? "write" : "read", command.address));
     else if (expected == RESPONSE_OKAY && response)
-      fail($sformatf("AHB %s %h size %0d: ERROR, expected OKAY",
-                     command.kind == AHB_WRITE ? "write" : "read", command.address, command.size));
+      fail($sformatf("AHB %s %h size %0d: ERROR, expected OKAY%s",
+                     command.kind == AHB_WRITE ? "write" : "read", command.address, command.size,
+                     trial_note(command.id, command.start_fab)));
     else if (expected == RESPONSE_ERROR && !response)
-      fail($sformatf("AHB %s %h size %0d: OKAY, expected ERROR",
-                     command.kind == AHB_WRITE ? "write" : "read", command.address, command.size));
+      fail($sformatf("AHB %s %h size %0d: OKAY, expected ERROR%s",
+                     command.kind == AHB_WRITE ? "write" : "read", command.address, command.size,
+                     trial_note(command.id, command.start_fab)));
     if (verbose > 2 && command.address < 16'hF000)
       $display("[%0d f%0d] AHB %s %h data %h: %s", core_cycle, fab_cycle, command.kind == AHB_WRITE ? "write" : "read",
                command.address, command.kind == AHB_WRITE ? command.data : rdata, response ? "ERROR" : "OKAY");
@@ -858,6 +880,10 @@ module saluda_sme_tb;
                command.address, command.kind == AHB_WRITE ? command.data : rdata, response ? "ERROR" : "OKAY");
     ahb_done[command.id]     = 1'b1;
     ahb_rdata_of[command.id] = rdata;
+    if (trial_of.exists(command.id)) begin
+      response_of[command.id]     = response;
+      address_edge_of[command.id] = command.start_fab;
+    end
     if (first_access_sampled.exists(command.id)) begin
       if (response === 1'b0) first_access_okay++;
       else first_access_error++;
@@ -865,24 +891,21 @@ module saluda_sme_tb;
     if (response !== 1'b0)
       return;
 
+    // A calibration write answered OKAY lands even when a core reset follows, and a calibration read answered OKAY
+    // was served after every earlier write, so neither depends on a reset. Registers are reset with the core.
     reset_since_start = !rst_n || core_reset_fall_fab >= command.start_fab - 4;
     if (command.kind == AHB_WRITE) begin
-      logic [31:0] mask = lane_mask(command.address, command.size);
       if (command.address < 16'h8000) begin
-        int w = command.address[14:2];
-        if (reset_since_start)
-          calibration_forget(w);
-        else
-          calibration_written(w, command.data, mask, command.id);
+        calibration_written(command.address[14:2], command.data, lane_mask(command.address, command.size),
+                            command.id);
       end else if (!reset_since_start) begin
         register_written(command.address, command.data);
         calibration_fence(command.id);
       end
-    end else begin
-      if (!reset_since_start) begin
+    end else if (command.address < 16'h8000 || !reset_since_start) begin
+      if (!checked_by_caller.exists(command.id))
         check_read(command, rdata);
-        calibration_fence(command.id);
-      end
+      calibration_fence(command.id);
     end
   endfunction
 
@@ -909,8 +932,9 @@ module saluda_sme_tb;
       logic [31:0] known = {{8{cal_known_after[w][3]}}, {8{cal_known_after[w][2]}},
                             {8{cal_known_after[w][1]}}, {8{cal_known_after[w][0]}}};
       if (((rdata ^ cal_after[w]) & lanes & known) !== 0)
-        fail($sformatf("calibration read %h (column %0d row %0d): got %h, expected %h",
-                       address, w / 8, w % 8, rdata & lanes, cal_after[w] & lanes));
+        fail($sformatf("calibration read %h (column %0d row %0d): got %h, expected %h%s",
+                       address, w / 8, w % 8, rdata & lanes, cal_after[w] & lanes,
+                       trial_note(command.id, command.start_fab)));
     end else if (address < 16'h9000) begin
       check_average_read(address[11:2], rdata, lanes, command.start_core, core_cycle);
     end else if ($isunknown(rdata & lanes)) begin
@@ -1066,7 +1090,7 @@ module saluda_sme_tb;
       address_active = 1'b1;
       if (is_register_write(address_command))
         register_writes_in_flight++;
-    end else if (ahb_queue.size() == 0 && cal_pending.size() != 0 && !fence_in_flight && rst_n) begin
+    end else if (ahb_queue.size() == 0 && cal_pending.size() != 0 && !fence_in_flight && rst_n && !fence_held) begin
       address_command = '{id: ahb_next_id++, kind: AHB_READ, address: REG_ID, size: 3'd2, data: '0,
                           sequential: 1'b0, other_waits: 0, wait_limit: default_wait_limit,
                           start_core: 0, start_fab: 0, core_edges: 0, fall_edges: 0, fence: 1'b1};
@@ -1445,9 +1469,12 @@ module saluda_sme_tb;
     do @(posedge fab_clk);
     while ($realtime + delay < fall_time + length_ns);
     #(delay);
-    if (with_core)
+    if (with_core) begin
       rst_n = 1'b1;
+      core_rise_ns = $realtime;
+    end
     fab_rst_n = 1'b1;
+    fabric_rise_ns = $realtime;
     master_in_reset = 1'b0;
     if (lead >= 0)
       queue_first_accesses(lead, 1'b1, with_core);
@@ -1472,12 +1499,25 @@ module saluda_sme_tb;
     end
     #(delay);
     rst_n = 1'b1;
+    core_rise_ns = $realtime;
   endtask
 
+  // The two resets either overlap by eight fab_clk cycles or lie eight apart, so that both domains agree whether
+  // the write FIFO is emptied
+  function automatic void check_reset_spacing(bit core, bit fabric);
+    if ((core && !fabric && !fab_rst_n) || (fabric && !core && !rst_n))
+      fail("bench: one reset falls while the other is low");
+    if (core && $realtime - fabric_rise_ns < RESET_MIN_NS)
+      fail($sformatf("bench: rst_n falls %0.1f ns after fab_rst_n rose", $realtime - fabric_rise_ns));
+    if (fabric && $realtime - core_rise_ns < RESET_MIN_NS)
+      fail($sformatf("bench: fab_rst_n falls %0.1f ns after rst_n rose", $realtime - core_rise_ns));
+  endfunction
+
   // A lead of 0 to 3 puts a write or a read on the bus for the first fab_clk edge after the release
   task automatic core_reset_pulse(real length_ns, int lead = -1);
     real fall_time;
     wait_core(0);
+    check_reset_spacing(1'b1, 1'b0);
     rst_n = 1'b0;
     fall_time = $realtime;
     core_reset_fall_fab = fab_cycle;
@@ -1490,6 +1530,7 @@ module saluda_sme_tb;
     wait_fab(0);
     if (verbose > 2)
       $display("[%0d f%0d] fabric reset, data phase %0d %h", core_cycle, fab_cycle, data_active, data_command.address);
+    check_reset_spacing(1'b0, 1'b1);
     fab_rst_n = 1'b0;
     master_in_reset = 1'b1;
     fall_time = $realtime;
@@ -1498,10 +1539,12 @@ module saluda_sme_tb;
     release_fabric(fall_time, length_ns, 1'b0, lead);
   endtask
 
-  // The core reset drops whatever the fabric reset cut, so its model goes last
+  // The core reset drops whatever the fabric reset cut, so its model goes last. Only both resets together empty
+  // the write FIFO, and a queued write may then be lost.
   task automatic both_reset_pulse(real length_ns, int lead = -1);
     real fall_time;
     wait_fab(0);
+    check_reset_spacing(1'b1, 1'b1);
     rst_n = 1'b0;
     fab_rst_n = 1'b0;
     master_in_reset = 1'b1;
@@ -1509,6 +1552,7 @@ module saluda_sme_tb;
     core_reset_fall_fab = fab_cycle;
     fabric_reset_model();
     core_reset_model();
+    calibration_drop_pending();
     drive_bus();
     release_fabric(fall_time, length_ns, 1'b1, lead);
   endtask
@@ -2161,6 +2205,343 @@ module saluda_sme_tb;
     read_average(16);
   endtask
 
+  // RUN: RESET ENTRY
+  localparam int ENTRY_PHASES  = 6;      // rst_n phases for each edge and probe kind
+  localparam int QUEUED_TRIALS = 8;
+  localparam int KIND_CAL_WRITE = 0, KIND_READ = 1, KIND_REGISTER = 2, KIND_AFTER = 3;
+
+  int  entry_word = 0;
+  int  kind_of[int];
+  int  lost_by_edge[int];
+  int  queued_lost = 0;
+  real clk_edge_ns = 0.0;
+
+  always @(posedge clk)
+    clk_edge_ns = $realtime;
+
+  function automatic string edge_name(longint offset);
+    return (offset > 0) ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
+  endfunction
+
+  function automatic string trial_note(int id, longint address_edge);
+    trial_t trial;
+    if (!trial_of.exists(id) || kind_of[id] == KIND_AFTER)
+      return "";
+    trial = trials[trial_of[id]];
+    return $sformatf(", %s %0d, address phase on edge %s of the rst_n fall, rst_n %0.2f ns after a fab_clk edge and %0.2f ns after a clk edge",
+                     trial.queued ? "queued trial" : "trial", trial_of[id], edge_name(address_edge - trial.fall_edge),
+                     trial.fab_phase, trial.clk_phase);
+  endfunction
+
+  // Steps through every word, so that each trial writes words of its own
+  function automatic int fresh_word();
+    entry_word = (entry_word + 1031) % CAL_WORDS;
+    return entry_word;
+  endfunction
+
+  function automatic int trial_post(int trial, int kind, ahb_kind_t direction, logic [15:0] address, logic [31:0] data,
+                                    logic [2:0] size = 3'd2);
+    int id = ahb_post(direction, address, data, size);
+    trial_of[id] = trial;
+    kind_of[id]  = kind;
+    return id;
+  endfunction
+
+  // rst_n falls at fall_time, whatever the bus is doing, and rises on a random phase of fab_clk
+  task automatic entry_core_reset(int trial, real fall_time, real length_ns);
+    #(fall_time - $realtime);
+    check_reset_spacing(1'b1, 1'b0);
+    rst_n = 1'b0;
+    trials[trial].clk_phase = $realtime - clk_edge_ns;
+    core_reset_fall_fab = fab_cycle;
+    core_reset_model();
+    release_core(fall_time, length_ns, -1);
+  endtask
+
+  // Accesses just after a core reset may still get ERROR, which changes nothing, so they are repeated
+  task automatic access_until_okay(int trial, ahb_kind_t direction, logic [15:0] address, logic [31:0] data,
+                                   bit own_check, output logic [31:0] rdata);
+    int id;
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      id = trial_post(trial, KIND_AFTER, direction, address, data);
+      if (own_check)
+        checked_by_caller[id] = 1'b1;
+      ahb_wait(id);
+      if (response_of.exists(id) && response_of[id] === 1'b0) begin
+        rdata = ahb_rdata_of[id];
+        return;
+      end
+    end
+    fail($sformatf("AHB access %h still answered ERROR after 20 attempts after a core reset", address));
+    rdata = 'x;
+  endtask
+
+  // Every word written by the trial against the shadow, which holds exactly the writes answered OKAY in bus order.
+  // A word that reads otherwise is written back, so that later shots see what the shadow holds.
+  task automatic entry_read_back(int trial, int write_ids[$], int words[$], logic [31:0] earlier[$]);
+    int wrong[$];
+    foreach (words[i]) begin
+      int          w = words[i];
+      logic [31:0] rdata;
+      logic [31:0] expected;
+      string       writes = "";
+      longint      last_edge = 0;          // of the last write answered OKAY, else of the last write
+      bit          okay_seen = 1'b0;
+      access_until_okay(trial, AHB_READ, 16'(4 * w), '0, 1'b1, rdata);
+      expected = cal_after[w];
+      if (rdata === expected)
+        continue;
+      foreach (write_ids[j]) begin
+        int id = write_ids[j];
+        if (!address_edge_of.exists(id) || word_of[id] != w)
+          continue;
+        if (!response_of[id] || !okay_seen)
+          last_edge = address_edge_of[id] - trials[trial].fall_edge;
+        okay_seen |= !response_of[id];
+        writes = {writes, $sformatf(" write on edge %s %s,", edge_name(address_edge_of[id] - trials[trial].fall_edge),
+                                    response_of[id] ? "ERROR" : "OKAY")};
+      end
+      fail($sformatf("reset entry: %s %0d, calibration %h reads %h, expected %h (%h before the trial);%s rst_n %0.2f ns after a fab_clk edge and %0.2f ns after a clk edge: %s",
+                     trials[trial].queued ? "queued trial" : "trial", trial, 16'(4 * w), rdata, expected, earlier[i],
+                     writes,
+                     trials[trial].fab_phase, trials[trial].clk_phase,
+                     (rdata === earlier[i]) ? "a write answered OKAY was lost" :
+                     (expected === earlier[i]) ? "a write answered ERROR took effect" : "wrong value"));
+      if (trials[trial].queued)
+        queued_lost++;
+      else
+        lost_by_edge[last_edge] = lost_by_edge.exists(last_edge) ? lost_by_edge[last_edge] + 1 : 1;
+      wrong.push_back(w);
+    end
+    foreach (wrong[i])
+      ahb_write(16'(4 * wrong[i]), cal_after[wrong[i]]);
+  endtask
+
+  // A calibration write through the trial, remembered with the word's value before the trial
+  function automatic int trial_write(int trial, int w, logic [15:0] address, logic [31:0] data, logic [2:0] size,
+                                     ref int write_ids[$], ref int words[$], ref logic [31:0] earlier[$]);
+    int id = trial_post(trial, KIND_CAL_WRITE, AHB_WRITE, address, data, size);
+    bit seen = 1'b0;
+    word_of[id] = w;
+    write_ids.push_back(id);
+    foreach (words[i])
+      seen |= words[i] == w;
+    if (!seen) begin
+      words.push_back(w);
+      earlier.push_back(cal_after[w]);
+    end
+    return id;
+  endfunction
+
+  // Writes before the probe run back to back up to the probe, or up to edge +1 when the probe comes later, so that
+  // no ERROR holds the probe off its edge. Writes after it fall into the reset.
+  task automatic entry_trial(int position, bit write_probe, int read_kind, real fab_phase);
+    int          trial = trials.size();
+    int          pre_count = random_between(rng_stimulus, 0, 3);
+    int          post_count = random_between(rng_stimulus, 1, 3);
+    int          last_pre = (position - 1 < 1) ? position - 1 : 1;
+    int          write_ids[$];
+    int          words[$];
+    logic [31:0] earlier[$];
+    logic [15:0] probe_register = '0;
+    longint      fall_edge;
+    real         fall_time;
+    logic [31:0] rdata;
+
+    ahb_idle();
+    fence_held = 1'b1;
+    wait_fab(1);
+    fall_edge = fab_cycle + 8;
+    fall_time = $realtime - FAB_DRIVE_NS - 0.1 + 8 * FAB_PERIOD_NS + fab_phase;
+    trials.push_back('{queued: 1'b0, fab_phase: fab_phase, clk_phase: 0.0, fall_edge: fall_edge});
+
+    fork
+      entry_core_reset(trial, fall_time, RESET_MIN_NS + real'(random_between(rng_reset, 0, 1000)) / 10.0);
+      begin
+        wait_fab_until(fall_edge + last_pre - pre_count - 1);
+        for (int i = 0; i < pre_count; i++) begin
+          int w = fresh_word();
+          void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
+        end
+        wait_fab_until(fall_edge + position - 2);
+        if (write_probe) begin
+          if (pre_count != 0 && random_chance(rng_stimulus, 30)) begin
+            int          w = words[words.size() - 1];
+            logic [2:0]  size = 3'(random_between(rng_stimulus, 0, 1));
+            logic [15:0] address = 16'(4 * w) + ((size == 3'd0) ? 16'(random_between(rng_stimulus, 0, 3))
+                                                                 : 16'(2 * random_between(rng_stimulus, 0, 1)));
+            void'(trial_write(trial, w, address, next_random(rng_stimulus), size, write_ids, words, earlier));
+          end else begin
+            int w = fresh_word();
+            void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
+          end
+        end else begin
+          case (read_kind)
+            0: void'(trial_post(trial, KIND_READ, AHB_READ,
+                                16'(4 * ((pre_count != 0) ? words[words.size() - 1] : fresh_word())), '0));
+            1: begin
+              logic [15:0] registers[4] = '{REG_ID, REG_PIXEL, REG_SPIKE, REG_WINDOW_A};
+              probe_register = registers[random_between(rng_stimulus, 0, 3)];
+              void'(trial_post(trial, KIND_REGISTER, AHB_READ, probe_register, '0));
+            end
+            default: begin
+              logic [15:0] registers[3] = '{REG_PIXEL, REG_SPIKE, REG_SHIFT};
+              probe_register = registers[random_between(rng_stimulus, 0, 2)];
+              void'(trial_post(trial, KIND_REGISTER, AHB_WRITE, probe_register,
+                               32'(random_between(rng_stimulus, 2, 15))));
+            end
+          endcase
+        end
+        for (int i = 0; i < post_count; i++) begin
+          int w = fresh_word();
+          void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
+        end
+      end
+    join
+
+    // the first access after the release already sees the queued writes
+    entry_read_back(trial, write_ids, words, earlier);
+    if (probe_register != '0)
+      access_until_okay(trial, AHB_READ, probe_register, '0, 1'b0, rdata);
+    fence_held = 1'b0;
+    ahb_idle();
+  endtask
+
+  // A burst of writes queues behind a running shot, which holds the calibration memory, and rst_n falls during or
+  // just after it. After the release one queued word is written again before all of them are read back.
+  task automatic queued_trial(int count, bit read_after);
+    int          trial = trials.size();
+    int          headers = header_cycles.size();
+    int          write_ids[$];
+    int          words[$];
+    logic [31:0] earlier[$];
+    longint      fall_edge;
+    real         fall_time;
+    real         fab_phase = real'(random_between(rng_reset, 5, 1995)) / 100.0;
+    logic [31:0] rdata;
+
+    spectrum_target(15, 400, 4000);
+    queue_shot(32'hE7E4_0000 + 32'(trial), 16'h8000);
+    wait_headers(headers + 1);
+    wait_column(random_between(rng_stimulus, 200, 600));
+    fence_held = 1'b1;
+    wait_fab(1);
+    fall_edge = fab_cycle + random_between(rng_stimulus, 3, count + 4);
+    fall_time = $realtime - FAB_DRIVE_NS - 0.1 + real'(fall_edge - fab_cycle) * FAB_PERIOD_NS + fab_phase;
+    trials.push_back('{queued: 1'b1, fab_phase: fab_phase, clk_phase: 0.0, fall_edge: fall_edge});
+
+    fork
+      entry_core_reset(trial, fall_time, RESET_MIN_NS + real'(random_between(rng_reset, 0, 1000)) / 10.0);
+      begin
+        int behind = (frame_column - 16) * ROWS;
+        for (int i = 0; i < count; i++) begin
+          int w;
+          bit taken;
+          do begin
+            w = random_between(rng_stimulus, 0, behind - 1);
+            taken = 1'b0;
+            foreach (words[j])
+              taken |= words[j] == w;
+          end while (taken);
+          void'(trial_write(trial, w, 16'(4 * w), new_calibration(w), 3'd2, write_ids, words, earlier));
+        end
+        if (read_after)
+          void'(trial_post(trial, KIND_READ, AHB_READ, 16'(4 * words[0]), '0));
+      end
+    join
+
+    begin
+      int w = words[random_between(rng_stimulus, 0, words.size() - 1)];
+      access_until_okay(trial, AHB_WRITE, 16'(4 * w), new_calibration(w), 1'b0, rdata);
+    end
+    entry_read_back(trial, write_ids, words, earlier);
+    fence_held = 1'b0;
+    wait_ingress_empty();
+    wait_quiet();
+  endtask
+
+  task automatic wait_fab_until(longint target);
+    while (fab_cycle < target)
+      wait_fab(1);
+  endtask
+
+  // Transfers of the trials by the edge of their address phase, and a check that every edge got its share
+  task automatic entry_summary();
+    int writes[int], reads[int], okay[int], error[int];
+    int queued_writes = 0, queued_okay = 0, queued_error = 0;
+    longint offsets[$];
+    real fab_low = FAB_PERIOD_NS, fab_high = 0.0, clk_low = FAB_PERIOD_NS, clk_high = 0.0;
+    foreach (trial_of[id]) begin
+      trial_t trial = trials[trial_of[id]];
+      longint offset;
+      if (kind_of[id] == KIND_AFTER || !response_of.exists(id))
+        continue;
+      if (trial.queued) begin
+        if (kind_of[id] == KIND_CAL_WRITE) begin
+          queued_writes++;
+          if (response_of[id]) queued_error++;
+          else queued_okay++;
+        end
+        continue;
+      end
+      offset = address_edge_of[id] - trial.fall_edge;
+      if (!writes.exists(offset)) begin
+        writes[offset] = 0; reads[offset] = 0; okay[offset] = 0; error[offset] = 0;
+      end
+      if (kind_of[id] == KIND_CAL_WRITE) writes[offset]++;
+      else reads[offset]++;
+      if (response_of[id]) error[offset]++;
+      else okay[offset]++;
+    end
+    foreach (trials[i]) begin
+      if (trials[i].fab_phase < fab_low) fab_low = trials[i].fab_phase;
+      if (trials[i].fab_phase > fab_high) fab_high = trials[i].fab_phase;
+      if (trials[i].clk_phase < clk_low) clk_low = trials[i].clk_phase;
+      if (trials[i].clk_phase > clk_high) clk_high = trials[i].clk_phase;
+    end
+    foreach (writes[offset])
+      offsets.push_back(offset);
+    offsets.sort();
+    foreach (offsets[i]) begin
+      longint offset = offsets[i];
+      $display("reset entry: edge %s, %0d calibration writes and %0d reads or register accesses, %0d OKAY, %0d ERROR, %0d words wrong",
+               edge_name(offset), writes[offset], reads[offset], okay[offset], error[offset],
+               lost_by_edge.exists(offset) ? lost_by_edge[offset] : 0);
+    end
+    $display("reset entry: %0d trials with writes queued behind a shot, %0d writes, %0d OKAY, %0d ERROR, %0d words wrong",
+             QUEUED_TRIALS, queued_writes, queued_okay, queued_error, queued_lost);
+    $display("reset entry: %0d trials, rst_n fell %0.2f to %0.2f ns after a fab_clk edge and %0.2f to %0.2f ns after a clk edge",
+             trials.size(), fab_low, fab_high, clk_low, clk_high);
+    for (int offset = -3; offset <= 3; offset++)
+      if (!writes.exists(offset) || writes[offset] < ENTRY_PHASES || reads[offset] < ENTRY_PHASES)
+        fail($sformatf("bench: edge %s of the rst_n fall got too few address phases", edge_name(offset)));
+    if (queued_okay < 2 * QUEUED_TRIALS)
+      fail("bench: too few writes queued behind a shot");
+  endtask
+
+  // Every violation is listed, so that the summary still prints
+  task automatic run_reset_entry();
+    error_limit = 400;
+    load_calibration(CAL_NORMAL);
+    noise_amplitude = 5;
+    ahb_write(REG_SPIKE, 32'd250);
+    entry_word = random_between(rng_stimulus, 0, CAL_WORDS - 1);
+
+    // every edge from three before the fall to three after, with the fall spread over the fab_clk cycle
+    for (int phase = 0; phase < ENTRY_PHASES; phase++)
+      for (int position = -3; position <= 3; position++)
+        for (int probe = 0; probe < 2; probe++) begin
+          real fab_phase = (real'(phase) + real'(random_between(rng_reset, 1, 99)) / 100.0) * FAB_PERIOD_NS
+                         / real'(ENTRY_PHASES);
+          entry_trial(position, probe == 0, (phase + position + 3) % 3, fab_phase);
+        end
+
+    // two to eleven writes queued, the last ones waiting for a full FIFO
+    for (int q = 0; q < QUEUED_TRIALS; q++)
+      queued_trial(2 + (q * 9) / (QUEUED_TRIALS - 1), q % 2);
+    entry_summary();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2203,6 +2584,7 @@ module saluda_sme_tb;
       "gaps":         run_gaps();
       "resets_alone": run_resets_alone();
       "reset_length": run_reset_length();
+      "reset_entry":  run_reset_entry();
       "collisions":   run_collisions();
       "settings":     run_settings();
       "spikes":       run_spikes();
