diff -ruN a/tb/grimsby_ifu_tb.sv b/tb/grimsby_ifu_tb.sv
--- a/tb/grimsby_ifu_tb.sv
+++ b/tb/grimsby_ifu_tb.sv
@@ -146,10 +146,12 @@
   ifu_program code;
   ifu_model model;
   ifu_csr_model csr;
+  ifu_refusal_model refusals;
 
   // the design's sizing parameter, read from INFO
   int queue_depth;
   string test_name;
+  string probe_cases [$];
   longint cycle;
   longint cycle_limit;
   int errors;
@@ -341,6 +343,14 @@
   int axi_low;
   longint core_release;
 
+  // the core reset as its synchronizer passes it, and the edge that first sampled the pin high
+  logic reset_sync [2];
+  logic reset_sampled;
+  longint release_edge;
+
+  // waves whose single bundle the refusal model follows into R4
+  bit probe_wave [32];
+
   function automatic void agents_init();
     for (int q = 0; q < 6; q++) begin
       drain_stalls[q] = 0;
@@ -365,6 +375,7 @@
       first_fill_addr[w] = 0;
       last_request[w] = 0;
       outstanding_lines[w] = 0;
+      probe_wave[w] = 0;
     end
     for (int p = 0; p < 2; p++) begin
       lit_todo[p] = new();
@@ -522,6 +533,13 @@
       first_valid[w] = cycle;
     if (e.first)
       bundles_seen[w]++;
+    if (!e.bundle.counted && !probe_wave[w])
+      refusals.bundle_seen(port);
+    e.bundle.counted = 1;
+    // a probe's salu slot enters an empty salu queue, so its head shows the accept cycle
+    if (probe_wave[w] && q == SALU && refusals.accepted_at[port] != cycle - 2)
+      error($sformatf("wave %0d: probe bundle accepted in cycle %0d, the refusal model accepts it in cycle %0d", w,
+                      cycle - 2, refusals.accepted_at[port]));
     if (e.first && !e.fault && in_window())
       for (int i = 0; i < e.bundle.slots; i++)
         window_offered[e.bundle.queue[i]][port]++;
@@ -719,6 +737,8 @@
     if (redir_presenting) begin
       if (redir_ready === 1'b1) begin
         model.redirect(int'(redir_current.wave), redir_current.kind, redir_current.pc);
+        if (redir_current.kind != KIND_STOP && !probe_wave[redir_current.wave])
+          refusals.unknown();
         redir_cycle = cycle;
         redirects_sent++;
         redir_presenting = 0;
@@ -856,6 +876,24 @@
     end
   end
 
+  // refusal model, stepped at every edge, with the two flops of the core reset synchronizer
+  always @(posedge core_clk) begin
+    bit [5:0] pop;
+    string why;
+    if (!finished && refusals != null) begin
+      for (int q = 0; q < 6; q++)
+        pop[q] = q_valid[q] === 1'b1 && q_ready[q] === 1'b1;
+      why = refusals.advance(cycle, reset_sync[1] !== 1'b0, pop);
+      if (why != "")
+        error(why);
+    end
+    if (core_rst_n === 1'b1 && reset_sampled !== 1'b1)
+      release_edge = cycle;
+    reset_sampled <= core_rst_n;
+    reset_sync[0] <= core_rst_n !== 1'b1;
+    reset_sync[1] <= reset_sync[0];
+  end
+
   // sequencer tasks
 
   task automatic step(int n = 1);
@@ -1094,8 +1132,23 @@
         fatal($sformatf("drain did not complete in %0d cycles (redirects waiting %0d)", limit, redir_todo.size()));
       end
     end
+    refusal_settle();
   endtask
 
+  // with every wave idle or parked and the queues drained, no bundle is left in R4
+  function automatic void refusal_settle();
+    string why;
+    bit parked;
+    for (int w = 0; w < 32; w++) begin
+      parked = model.track[w].parked();
+      if (!model.track[w].idle && !parked)
+        return;
+    end
+    why = refusals.settle();
+    if (why != "")
+      error(why);
+  endfunction
+
   task automatic final_checks();
     string why;
     hammer_on = 0;
@@ -1168,6 +1221,9 @@
   task automatic burst_experiment(int offset, output longint slots, output longint cycles_value);
     longint parked_slots;
     longint parked_cycles;
+    longint from;
+    longint to;
+    longint placed;
 
     // identical start for both experiments
     core_reset_begin();
@@ -1186,6 +1242,7 @@
     axi_sync();
     release_deferred();
     step(offset);
+    from = cycle;
     axi_write_request(REG_SNAPSHOT, 32'h1, 4'hf);
     stop_loops();
     s_axi_bready = 1;
@@ -1193,7 +1250,9 @@
       axi_sync();
     axi_sync();
     s_axi_bready = 0;
+    to = cycle;
     snapshot_sum(slots, cycles_value, 0);
+    refusal_check(from, to, placed);
     slots -= parked_slots;
     cycles_value -= parked_cycles;
     $display("burst snapshot %0d cycles after the release: %0d slots in %0d cycles since the parked snapshot", offset, slots,
@@ -1307,6 +1366,7 @@
     $display("ride-out: sfu and tex stalled for %0d cycles, no queue ran empty", queue_depth / 2);
     stop_loops();
     final_checks();
+    snapshot();
     wait_responder_idle();
 
     // sustained rate, both ports naming every queue with equal shares
@@ -1316,6 +1376,7 @@
     $display("FIGURE slots_per_kcycle %.1f", mixed);
     stop_loops();
     final_checks();
+    snapshot();
     wait_responder_idle();
 
     // the same equal shares, with each wave's queue sets drawn at random
@@ -1325,6 +1386,7 @@
     $display("FIGURE shuffled_slots_per_kcycle %.1f", shuffled);
     stop_loops();
     final_checks();
+    snapshot();
 
     // burst from two identical starts that differ only in the snapshot time; eight slots
     // in and six out fill the queues in about three times their depth, so the window
@@ -1393,13 +1455,65 @@
   endtask
 
   task automatic snapshot();
+    longint placed;
+    snapshot_placed(placed);
+  endtask
+
+  task automatic snapshot_placed(output longint placed);
+    longint from = cycle;
     reg_write(REG_SNAPSHOT, 32'h0);
+    refusal_check(from, cycle, placed);
+  endtask
+
+  // The refusal reads run in a process of their own, because Verilator inlines every call
+  // of a task and each snapshot would otherwise carry them
+  bit refusal_check_due;
+  longint refusal_check_from;
+  longint refusal_check_to;
+  longint refusal_check_edge;
+
+  initial begin
+    refusal_check_due = 0;
+    forever begin
+      wait (refusal_check_due);
+      check_refusals(refusal_check_from, refusal_check_to, refusal_check_edge);
+      refusal_check_due = 0;
+    end
+  end
+
+  task automatic refusal_check(longint from, longint to, output longint placed);
+    refusal_check_from = from;
+    refusal_check_to = to;
+    refusal_check_due = 1;
+    wait (!refusal_check_due);
+    placed = refusal_check_edge;
+  endtask
+
+  // SNAP_CYCLES places the snapshot edge, which must fall inside its write
+  task automatic check_refusals(longint from, longint to, output longint edge_found);
+    bit [31:0] count;
+    bit [31:0] value [2];
+    string why;
+    string text;
+    reg_read(REG_SNAP_CYCLES, count);
+    edge_found = longint'(count) + release_edge + 2;
+    if (edge_found < from || edge_found > to)
+      error($sformatf("SNAP_CYCLES %08h puts the snapshot at edge %0d, outside its write from %0d to %0d", count,
+                      edge_found, from, to));
+    reg_read(REG_SNAP_REFUSED, value[0]);
+    reg_read(REG_SNAP_REFUSED + 12'h4, value[1]);
+    why = refusals.check_snapshot(edge_found, value, text);
+    $display("refusal snapshot at edge %0d:%s", edge_found, text);
+    if (why != "")
+      error($sformatf("snapshot at edge %0d:%s", edge_found, why));
   endtask
 
   task automatic expect_snapshot_clear(string when);
     for (int q = 0; q < 6; q++)
       reg_expect(REG_SNAP_SLOTS + 12'(4 * q), 0, $sformatf(" (SNAP_SLOTS%0d %s)", q, when));
     reg_expect(REG_SNAP_CYCLES, 0, $sformatf(" (SNAP_CYCLES %s)", when));
+    for (int p = 0; p < 2; p++)
+      reg_expect(REG_SNAP_REFUSED + 12'(4 * p), 0, $sformatf(" (SNAP_REFUSED%0d %s)", p, when));
   endtask
 
   task automatic run_regs();
@@ -1407,11 +1521,11 @@
     bit [31:0] status;
     bit [1:0] response;
     bit [11:0] unmapped [12] = '{12'h004, 12'h008, 12'h00c, 12'h038, 12'h03c, 12'h04c, 12'h054, 12'h05c,
-                                 12'h07c, 12'h080, 12'h400, 12'hffc};
-    bit [11:0] misaligned [6] = '{12'h001, 12'h012, 12'h023, 12'h046, 12'h051, 12'h07b};
+                                 12'h07c, 12'h088, 12'h400, 12'hffc};
+    bit [11:0] misaligned [8] = '{12'h001, 12'h012, 12'h023, 12'h046, 12'h051, 12'h07b, 12'h082, 12'h087};
     int clamp_values [11] = '{0, 1, 2, 3, 7, 12, 23, 24, 25, 30, 31};
-    bit [11:0] read_only [9] = '{REG_INFO, REG_STATUS, REG_DROPPED, REG_SNAP_SLOTS, 12'h064, 12'h068, 12'h06c,
-                                 12'h074, REG_SNAP_CYCLES};
+    bit [11:0] read_only [11] = '{REG_INFO, REG_STATUS, REG_DROPPED, REG_SNAP_SLOTS, 12'h064, 12'h068, 12'h06c,
+                                  12'h074, REG_SNAP_CYCLES, REG_SNAP_REFUSED, 12'h084};
     bit [44:0] pc;
     bit [44:0] other;
     longint a;
@@ -1419,6 +1533,7 @@
     bit [31:0] cycles_a;
     bit [31:0] cycles_b;
     int faulting [4] = '{0, 3, 17, 31};
+    bit held;
     cycle_limit = 40000;
     faults_allowed = 1;
 
@@ -1485,6 +1600,8 @@
     reg_expect(REG_DROPPED, 0);
     reg_expect(REG_SNAP_SLOTS, 0);
     reg_expect(REG_SNAP_CYCLES, 0);
+    reg_expect(REG_SNAP_REFUSED, 0);
+    reg_expect(REG_SNAP_REFUSED + 12'h4, 0);
 
     // channel orders and late ready
     axi_write(REG_WEIGHT + 12'h8, 32'h3141_5926, 4'hf, response, 3, 0, 2);
@@ -1586,6 +1703,18 @@
     reg_read(REG_SNAP_CYCLES, cycles_b);
     if (cycles_b - cycles_a != 32'(b - a))
       error($sformatf("SNAP_CYCLES advanced %0d over %0d cycles", cycles_b - cycles_a, b - a));
+
+    // the refusal snapshots ignore writes once they hold counts
+    for (int p = 0; p < 2; p++) begin
+      axi_write(REG_SNAP_REFUSED + 12'(4 * p), 32'hffff_ffff, 4'hf, response);
+      if (response !== RESP_OKAY)
+        error($sformatf("write to SNAP_REFUSED%0d answered %0d", p, response));
+      reg_read(REG_SNAP_REFUSED + 12'(4 * p), data);
+      held = refusals.copy_holds(p, data);
+      if (!held)
+        error($sformatf("SNAP_REFUSED%0d reads %08h after a write, the model holds %08h", p, data,
+                        32'(refusals.copy_low[p])));
+    end
     final_checks();
   endtask
 
@@ -1877,6 +2006,122 @@
     final_checks();
   endtask
 
+  // A refusal probe is one bundle that parks its wave on a stop. Launched on an idle port,
+  // with the two prefetched lines held back past the selection, it is selected three cycles
+  // after the fill of its line and stands in R4 four cycles later.
+  localparam int PROBE_QUEUE = 3;
+  localparam int PROBE_STREAK = 100;
+  localparam int PROBE_GAP = 12;
+  localparam bit [44:0] PROBE_OFFSET = 45'h3c0;
+
+  task automatic probe_launch(int w, bit [15:0] t);
+    bit [44:0] pc = region(w) + PROBE_OFFSET;
+    void'(code.emit(pc, t, ACT_STOP));
+    line_delay[pc[44:2] + 43'd1] = 8;
+    line_delay[pc[44:2] + 43'd2] = 8;
+    fill_cycle.delete(pc[44:2]);
+    probe_wave[w] = 1;
+    launch(w, pc);
+  endtask
+
+  task automatic probe_arrival(int w);
+    bit [44:0] pc = region(w) + PROBE_OFFSET;
+    for (int n = 0; !fill_cycle.exists(pc[44:2]); n++) begin
+      step();
+      if (n > 200)
+        fatal($sformatf("probe wave %0d: line %0h was not filled", w, pc[44:2]));
+    end
+    refusals.arrive(w / 16, fill_cycle[pc[44:2]] + 7, ifu_decoder::decode(image, pc));
+  endtask
+
+  task automatic probe_idle(int w);
+    for (int n = 0; !model.track[w].idle || redir_presenting || redir_todo.size() != 0; n++) begin
+      step();
+      if (n > 400)
+        fatal($sformatf("probe wave %0d did not stop", w));
+    end
+    step(8);
+  endtask
+
+  // Two tex entries fill the queue at threshold 2 while tex is stalled. Then one bundle on
+  // each port waits for tex, port 1's a few cycles later so that the two counts differ.
+  // The middle case is a snapshot, an AXI reset or a core reset halfway through.
+  task automatic refusal_probes(string middle);
+    longint placed;
+    bit both;
+    bit refused;
+    int filler = 2;
+    int probes [2] = '{3, 19};
+    if (!refusals.exact)
+      fatal("refusal probes need a drained bench");
+    quiet_traffic();
+    reg_write(REG_THRESH + 12'(4 * PROBE_QUEUE), 32'd2);
+    step(4);
+    force_stall[PROBE_QUEUE] = 1;
+    probe_launch(filler, code.tpl(TEX, TEX, SCALAR, 0, 0));
+    probe_arrival(filler);
+    probe_idle(filler);
+
+    foreach (probes[k]) begin
+      probe_launch(probes[k], code.tpl(TEX, SCALAR, 0, 0, 0));
+      probe_arrival(probes[k]);
+      step(PROBE_GAP);
+    end
+    step(PROBE_STREAK / 2);
+    case (middle)
+      "snapshot": begin
+        snapshot_placed(placed);
+        both = 1;
+        for (int p = 0; p < 2; p++)
+          for (longint c = placed - 1; c <= placed; c++) begin
+            refused = refusals.refused_in(p, c);
+            both &= refused;
+          end
+        if (!both)
+          error($sformatf("the snapshot at edge %0d missed the cycles that refuse both ports", placed));
+      end
+      "axi_reset": begin
+        axi_sync();
+        axi_rst_n = 0;
+        axi_idle();
+        step(8);
+        axi_sync();
+        axi_rst_n = 1;
+        step(2);
+        snapshot();
+      end
+      "core_reset": begin
+        core_reset_begin();
+        step(12);
+        core_reset_effects();
+        force_stall[PROBE_QUEUE] = 0;
+        axi_sync();
+        core_rst_n = 1;
+        step(12);
+        probe_wave = '{default: 0};
+        expect_snapshot_clear("after a core reset in mid-count");
+        snapshot();
+        return;
+      end
+      default: fatal($sformatf("unknown probe case %s", middle));
+    endcase
+    step(PROBE_STREAK / 2);
+    force_stall[PROBE_QUEUE] = 0;
+    wait_drain();
+    snapshot();
+    reg_write(REG_THRESH + 12'(4 * PROBE_QUEUE), queue_depth);
+    probe_wave = '{default: 0};
+  endtask
+
+  // counter deposit for the wrap check, which runs outside the bench
+  function automatic void refusal_deposit(bit [31:0] value);
+    string why = refusals.deposit(value);
+    if (why != "")
+      error(why);
+    else
+      $display("refusal counters set to %08h in cycle %0d", value, cycle);
+  endfunction
+
   task automatic run_stalls();
     bit [44:0] start [32];
     cycle_limit = 60000;
@@ -1906,6 +2151,7 @@
     end
     stop_loops();
     final_checks();
+    snapshot();
     $display("stalls: %0d slots, %0d redirects, %0d fills", pops_all, redirects_sent, fills);
   endtask
 
@@ -3229,6 +3475,7 @@
     model = new(image);
     queue_depth = 24;
     csr = new(queue_depth);
+    refusals = new(csr, queue_depth);
     literals = new();
     agents_init();
     if (!$value$plusargs("test=%s", test_name))
@@ -3242,7 +3489,19 @@
       if (queue_depth < 8 || queue_depth > 30)
         fatal($sformatf("INFO gives a queue depth of %0d", queue_depth));
       csr = new(queue_depth);
+      refusals.csr = csr;
+      refusals.depth = queue_depth;
     end
+
+    // the refusal probes open three runs, from one call because Verilator inlines each call
+    case (test_name)
+      "core_reset": probe_cases = '{"core_reset", "snapshot"};
+      "axi_reset": probe_cases = '{"axi_reset"};
+      "stalls": probe_cases = '{"snapshot"};
+      default: probe_cases = {};
+    endcase
+    foreach (probe_cases[k])
+      refusal_probes(probe_cases[k]);
     case (test_name)
       "workload": run_workload();
       "latency": run_latency();
diff -ruN a/tb/ifu_ref_model.sv b/tb/ifu_ref_model.sv
--- a/tb/ifu_ref_model.sv
+++ b/tb/ifu_ref_model.sv
@@ -77,6 +77,7 @@
     int literal_index [4];
     bit [31:0] literal [4];
     int pointer_seen [4];
+    bit counted;
 
     function bit fault();
       return malformed || error;
@@ -856,6 +857,8 @@
   localparam bit [11:0] REG_SNAPSHOT = 12'h050;
   localparam bit [11:0] REG_SNAP_SLOTS = 12'h060;
   localparam bit [11:0] REG_SNAP_CYCLES = 12'h078;
+  localparam bit [11:0] REG_SNAP_REFUSED = 12'h080;
+  localparam bit [7:0] REVISION = 8'd1;
 
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -885,7 +888,8 @@
       return address == REG_INFO || (address >= REG_WEIGHT && address <= 12'h01C) ||
              (address >= REG_THRESH && address <= 12'h034) || address == REG_STATUS ||
              address == REG_FAULT || address == REG_DROPPED || address == REG_SNAPSHOT ||
-             (address >= REG_SNAP_SLOTS && address <= REG_SNAP_CYCLES);
+             (address >= REG_SNAP_SLOTS && address <= REG_SNAP_CYCLES) ||
+             (address >= REG_SNAP_REFUSED && address <= 12'h084);
     endfunction
 
     function bit readable(bit [11:0] address);
@@ -893,7 +897,7 @@
     endfunction
 
     function bit [31:0] info();
-      return {8'd0, 8'd6, 8'd32, 8'(depth)};
+      return {REVISION, 8'd6, 8'd32, 8'(depth)};
     endfunction
 
     function int clamp(int value);
@@ -951,6 +955,345 @@
     endfunction
   endclass
 
+  // The refusal counts are exact while the bench knows every bundle that reaches R4. That
+  // holds from a core reset or a full drain until a redirect starts a wave, and for the probe
+  // bundles that the bench places itself. In other stretches any cycle may be a refusal, so
+  // the count is kept as a range, and each bundle accepted in the stretch lowers its top.
+  localparam int HISTORY = 8192;
+
+  class ifu_refusal_model;
+    int depth;
+    ifu_csr_model csr;
+
+    // steering state, valid while exact
+    bit exact;
+    int priority_port;
+    int thresh [QUEUES];
+    int occupancy [QUEUES];
+    bit free1 [QUEUES];
+    bit free2 [QUEUES];
+    bit r4_valid [2];
+    int r4_demand [2][QUEUES];
+    longint arrival [2];
+    int arrival_demand [2][QUEUES];
+    longint accepted_at [2];
+
+    // counter ranges, not wrapped, and the registered R4 enables (-1 when unknown)
+    longint low [2];
+    longint high [2];
+    int lag [2];
+    longint seen [2];
+    longint stretch_seen [2];
+
+    // snapshot copies, as ranges like the counts
+    longint copy_low [2];
+    longint copy_high [2];
+
+    // history by edge, because a snapshot is placed only when SNAP_CYCLES is read
+    longint last_edge;
+    longint slot_cycle [HISTORY];
+    bit was_reset [HISTORY];
+    bit refused_at [2][HISTORY];
+    longint low_at [2][HISTORY];
+    longint high_at [2][HISTORY];
+    longint seen_at [2][HISTORY];
+    longint stretch_at [2][HISTORY];
+
+    function new(ifu_csr_model csr, int depth);
+      this.csr = csr;
+      this.depth = depth;
+      for (int e = 0; e < HISTORY; e++)
+        slot_cycle[e] = -1;
+      last_edge = -1;
+      for (int p = 0; p < 2; p++)
+        seen[p] = 0;
+      clear();
+    endfunction
+
+    // state at every edge at which the core logic resets
+    function void clear();
+      exact = 1;
+      priority_port = 0;
+      for (int q = 0; q < QUEUES; q++) begin
+        thresh[q] = depth;
+        occupancy[q] = 0;
+        free1[q] = 1;
+        free2[q] = 1;
+      end
+      for (int p = 0; p < 2; p++) begin
+        r4_valid[p] = 0;
+        for (int q = 0; q < QUEUES; q++)
+          r4_demand[p][q] = 0;
+        arrival[p] = -1;
+        accepted_at[p] = -1;
+        low[p] = 0;
+        high[p] = 0;
+        lag[p] = 1;
+        stretch_seen[p] = -1;
+        copy_low[p] = 0;
+        copy_high[p] = 0;
+      end
+    endfunction
+
+    // accept of one cycle with port a holding priority, giving the port that holds it next
+    function int decide(int a, output bit [1:0] accept);
+      int b = 1 - a;
+      bit fit_a = 1;
+      bit fit_b = 1;
+      int demand_a;
+      int demand_b;
+      int room;
+      for (int q = 0; q < QUEUES; q++) begin
+        room = free2[q] ? 2 : free1[q] ? 1 : 0;
+        demand_a = r4_valid[a] ? r4_demand[a][q] : 0;
+        demand_b = r4_valid[b] ? r4_demand[b][q] : 0;
+        if (demand_a > room)
+          fit_a = 0;
+        if (demand_b > 0 && demand_a + demand_b > room)
+          fit_b = 0;
+      end
+      accept = 0;
+      accept[a] = r4_valid[a] && fit_a;
+      accept[b] = r4_valid[b] && fit_b;
+      return accept[a] && r4_valid[b] && !accept[b] ? b : a;
+    endfunction
+
+    // a wave that the bench does not follow cycle by cycle may have bundles in R4 from now on
+    function void unknown();
+      if (!exact)
+        return;
+      exact = 0;
+      for (int p = 0; p < 2; p++) begin
+        stretch_seen[p] = seen[p];
+        r4_valid[p] = 0;
+        arrival[p] = -1;
+      end
+    endfunction
+
+    // pipes and queues empty, and every bundle of the stretch seen
+    function string settle();
+      string why = "";
+      for (int p = 0; p < 2; p++) begin
+        if (exact && (r4_valid[p] || arrival[p] >= 0))
+          why = $sformatf("port %0d: the model still holds a bundle in R4 after the drain", p);
+        if (stretch_seen[p] >= 0)
+          high[p] -= seen[p] - stretch_seen[p];
+        stretch_seen[p] = -1;
+        r4_valid[p] = 0;
+        arrival[p] = -1;
+        lag[p] = 1;
+      end
+      for (int q = 0; q < QUEUES; q++) begin
+        if (exact && occupancy[q] != 0)
+          why = $sformatf("%s: the model holds %0d slots after the drain", queue_name(q), occupancy[q]);
+        occupancy[q] = 0;
+        thresh[q] = csr.thresh[q];
+        free1[q] = 1;
+        free2[q] = 1;
+      end
+      exact = 1;
+      return why;
+    endfunction
+
+    // a bundle of a port enters R4 in the given cycle
+    function void arrive(int port, longint cycle, ifu_bundle b);
+      arrival[port] = cycle;
+      for (int q = 0; q < QUEUES; q++)
+        arrival_demand[port][q] = 0;
+      if (b.fault())
+        arrival_demand[port][SALU] = 1;
+      else
+        for (int i = 0; i < b.slots; i++)
+          arrival_demand[port][b.queue[i]]++;
+    endfunction
+
+    // the first slot of a bundle outside the probes reached a queue head
+    function void bundle_seen(int port);
+      seen[port]++;
+    endfunction
+
+    // the edge that ends cycle c
+    function string advance(longint c, bit reset, bit [QUEUES-1:0] pop);
+      string why = "";
+      bit [1:0] refused = 0;
+      bit [1:0] accept [2];
+      int following [2];
+      bit changed;
+      if (reset) begin
+        clear();
+        record(c, 1, 0);
+        return "";
+      end
+
+      // A threshold change that moves a flag of a busy queue has no cycle the bench can
+      // name, so it ends the exact count.
+      for (int q = 0; q < QUEUES; q++)
+        if (csr.thresh[q] != thresh[q]) begin
+          changed = (occupancy[q] <= thresh[q] - 1) != (occupancy[q] <= csr.thresh[q] - 1) ||
+                    (occupancy[q] <= thresh[q] - 2) != (occupancy[q] <= csr.thresh[q] - 2);
+          if (exact && changed)
+            unknown();
+          thresh[q] = csr.thresh[q];
+        end
+
+      // known bundles enter R4
+      for (int p = 0; p < 2; p++)
+        if (arrival[p] >= 0 && arrival[p] <= c) begin
+          if (arrival[p] < c)
+            why = $sformatf("port %0d: the model missed the arrival of a bundle in cycle %0d", p, arrival[p]);
+          else if (exact && r4_valid[p]) begin
+            why = $sformatf("port %0d: a probe bundle reaches R4 in cycle %0d while another is held", p, c);
+            unknown();
+          end else if (exact) begin
+            r4_valid[p] = 1;
+            for (int q = 0; q < QUEUES; q++)
+              r4_demand[p][q] = arrival_demand[p][q];
+          end
+          arrival[p] = -1;
+        end
+
+      // accept, under both priorities when the priority port is not known
+      if (exact) begin
+        following[0] = decide(priority_port < 0 ? 0 : priority_port, accept[0]);
+        following[1] = decide(priority_port < 0 ? 1 : priority_port, accept[1]);
+        if (accept[0] != accept[1])
+          unknown();
+        else begin
+          priority_port = following[0] == following[1] ? following[0] : -1;
+          for (int p = 0; p < 2; p++) begin
+            refused[p] = r4_valid[p] && !accept[0][p];
+            if (accept[0][p]) begin
+              for (int q = 0; q < QUEUES; q++)
+                occupancy[q] += r4_demand[p][q];
+              r4_valid[p] = 0;
+              accepted_at[p] = c;
+            end
+          end
+        end
+      end
+
+      // a refusal of the cycle before is added now
+      for (int p = 0; p < 2; p++) begin
+        if (lag[p] < 0)
+          high[p]++;
+        else if (lag[p] == 0) begin
+          low[p]++;
+          high[p]++;
+        end
+        lag[p] = exact ? !refused[p] : -1;
+      end
+
+      // pops and the registered free flags
+      if (exact)
+        for (int q = 0; q < QUEUES; q++) begin
+          occupancy[q] -= pop[q];
+          if (occupancy[q] < 0) begin
+            why = $sformatf("%s popped a slot in cycle %0d that no accepted bundle put there", queue_name(q), c);
+            occupancy[q] = 0;
+          end
+          free1[q] = occupancy[q] <= thresh[q] - 1;
+          free2[q] = occupancy[q] <= thresh[q] - 2;
+        end
+      record(c, 0, refused);
+      return why;
+    endfunction
+
+    function void record(longint c, bit reset, bit [1:0] refused);
+      int e = int'(c % HISTORY);
+      slot_cycle[e] = c;
+      was_reset[e] = reset;
+      for (int p = 0; p < 2; p++) begin
+        refused_at[p][e] = refused[p];
+        low_at[p][e] = low[p];
+        high_at[p][e] = high[p];
+        seen_at[p][e] = seen[p];
+        stretch_at[p][e] = stretch_seen[p];
+      end
+      last_edge = c;
+    endfunction
+
+    function bit refused_in(int port, longint c);
+      int e = int'(c % HISTORY);
+      return c >= 0 && slot_cycle[e] == c && refused_at[port][e];
+    endfunction
+
+    // Range of the count after edge c. Bundles seen at a queue head by edge c+1 were accepted
+    // in cycles up to c-1, and each took a cycle that was not a refusal.
+    function void range_after(int port, longint c, output longint lowest, output longint highest);
+      int e = int'(c % HISTORY);
+      int n = int'((c + 1) % HISTORY);
+      lowest = low_at[port][e];
+      highest = high_at[port][e];
+      if (stretch_at[port][e] >= 0)
+        highest -= seen_at[port][n] - stretch_at[port][e];
+    endfunction
+
+    // SNAP_REFUSED of a snapshot at edge s holds the count after edge s-1. A value inside a
+    // range taken after a drain becomes the model's count from there on.
+    function string check_snapshot(longint s, bit [31:0] value [2], output string text);
+      string why = "";
+      longint lowest;
+      longint highest;
+      longint offset;
+      bit [31:0] distance;
+      text = "";
+      if (s < 1 || slot_cycle[int'((s - 1) % HISTORY)] != s - 1 || slot_cycle[int'(s % HISTORY)] != s)
+        return $sformatf("snapshot at edge %0d lies outside the refusal model's history", s);
+      for (int p = 0; p < 2; p++) begin
+        range_after(p, s - 1, lowest, highest);
+        distance = value[p] - 32'(lowest);
+        offset = distance;
+        text = {text, lowest == highest ? $sformatf(" port %0d %08h", p, 32'(lowest)) :
+                $sformatf(" port %0d %08h in %08h to %08h", p, value[p], 32'(lowest), 32'(highest))};
+        if (offset > highest - lowest) begin
+          if (lowest == highest)
+            why = {why, $sformatf(" SNAP_REFUSED%0d reads %08h, expected %08h;", p, value[p], 32'(lowest))};
+          else
+            why = {why, $sformatf(" SNAP_REFUSED%0d reads %08h, outside %08h to %08h;", p, value[p], 32'(lowest),
+                                  32'(highest))};
+        end else if (lowest != highest && stretch_at[p][int'((s - 1) % HISTORY)] < 0) begin
+          narrow(p, s - 1, lowest + offset);
+          lowest += offset;
+          highest = lowest;
+        end
+        copy_low[p] = lowest;
+        copy_high[p] = highest;
+      end
+      return why;
+    endfunction
+
+    function bit copy_holds(int port, bit [31:0] value);
+      bit [31:0] distance = value - 32'(copy_low[port]);
+      return longint'(distance) <= copy_high[port] - copy_low[port];
+    endfunction
+
+    function void narrow(int port, longint from, longint value);
+      int e = int'(from % HISTORY);
+      longint raise = value - low_at[port][e];
+      longint lower = high_at[port][e] - value;
+      for (longint c = from; c <= last_edge; c++) begin
+        e = int'(c % HISTORY);
+        if (slot_cycle[e] != c || (c > from && was_reset[e]))
+          return;
+        low_at[port][e] += raise;
+        high_at[port][e] -= lower;
+      end
+      low[port] += raise;
+      high[port] -= lower;
+    endfunction
+
+    // a value written into both counters between two edges
+    function string deposit(bit [31:0] value);
+      if (!exact)
+        return "a counter deposit needs an exact count";
+      for (int p = 0; p < 2; p++) begin
+        low[p] = value;
+        high[p] = value;
+      end
+      return "";
+    endfunction
+  endclass
+
   // issue arbiter of one port: credits, the last selection and the registered reload and charge
   class ifu_arbiter_model;
     bit [3:0] weight [16];
