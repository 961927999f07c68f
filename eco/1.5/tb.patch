diff -ruN a/tb/ddc_regs_irq_tb.sv b/tb/ddc_regs_irq_tb.sv
--- a/tb/ddc_regs_irq_tb.sv	2026-12-26 00:38:46.098123315 +0000
+++ b/tb/ddc_regs_irq_tb.sv	2026-12-26 00:39:16.120729391 +0000
@@ -203,6 +203,16 @@
     #1.0;
   endtask
 
+  function automatic cycle_t with_event(cycle_t c, int source);
+    case (source)
+      0: c.drop = 1;
+      3: c.pps = 1;
+      4: c.range_channel = CHANNELS - 1;
+      default: fail($sformatf("IRQ_STATUS bit %0d has no event apart from a bus request", source));
+    endcase
+    return c;
+  endfunction
+
   task automatic idle_cycles(int count);
     repeat (count) run_cycle(idle());
   endtask
@@ -265,6 +275,8 @@
   int polarity_pending = 0;
   int polarity_idle = 0;
   int resets = 0;
+  int meetings_kept = 0;
+  int meeting_sources [3] = '{0, 3, 4};
   cycle_t c;
 
   initial begin
@@ -374,6 +386,50 @@
     end
     $display("FIGURE irq_same_cycle_event_changes %0d", same_cycle_changes);
 
+    // A clear that takes effect in the cycle of its bit's event leaves the bit set. Bits 1
+    // and 2 are set only by a bus request of their own, so no clear can meet them here.
+    note("a clear of bits 0, 3 and 4 in the cycle of their event, and a cycle before and after it");
+    foreach (meeting_sources[i]) begin
+      int source;
+      source = meeting_sources[i];
+      for (int polarity = 0; polarity < 2; polarity++) begin
+        for (int set_before = 0; set_before < 2; set_before++) begin
+          for (int offset = -1; offset <= 1; offset++) begin
+            logic asserted;
+            set_status(set_before ? 5'(1 << source) : 5'h00);
+            write(REG_IRQ_ENABLE, (polarity ? ACTIVE_LOW : 32'h0) | (32'h1 << source));
+            idle_cycles(2);
+            asserted = !polarity;
+            pin_trace.delete();
+            changes_before = pin_changes;
+            for (int cycle = -1; cycle <= 3; cycle++) begin
+              c = (cycle == 0) ? access(1, REG_IRQ_STATUS, 32'h1 << source) : idle();
+              if (cycle == offset) c = with_event(c, source);
+              run_cycle(c);
+            end
+            read(REG_IRQ_STATUS);
+            if (offset == 0) begin
+              if (fetched[source] !== 1'b1 || irq !== asserted)
+                fail($sformatf("bit %0d cleared in the cycle of its event: IRQ_STATUS %02h, irq %b", source,
+                               fetched[4:0], irq));
+              else if (set_before && pin_changes != changes_before)
+                fail($sformatf("bit %0d cleared in the cycle of its event: irq changed %0d times", source,
+                               pin_changes - changes_before));
+              else meetings_kept++;
+            end
+            if (offset == -1 && fetched[source] !== 1'b0)
+              fail($sformatf("bit %0d set a cycle before its clear reads %b after it", source, fetched[source]));
+            if (offset == 1 && fetched[source] !== 1'b1)
+              fail($sformatf("bit %0d set a cycle after its clear reads %b", source, fetched[source]));
+          end
+        end
+      end
+    end
+    $display("FIGURE irq_clear_meets_event_kept %0d", meetings_kept);
+    if (meetings_kept != 12) fail($sformatf("%0d of 12 clears in the cycle of an event kept the bit", meetings_kept));
+    write(REG_IRQ_STATUS, 32'h1F);
+    write(REG_IRQ_ENABLE, 32'h0);
+
     // rst_n falls mid-cycle with bit 7 set: irq falls at once and stays low until a write
     // of bit 7, which the register file takes in the cycle in which rst_n rises
     note("rst_n with bit 7 set, then bit 7 written in the cycle of the release");
@@ -440,12 +496,9 @@
                                  : idle();
       end
 
-      // Events, but none on bits 0 to 3 in the cycle of a clear, where the interface names
-      // a winner for bit 4 alone
-      if (!(c.write && c.address == REG_IRQ_STATUS)) begin
-        c.drop = $urandom_range(99) < 4;
-        c.pps = $urandom_range(99) < 4;
-      end
+      // Events, in the cycle of a clear as well
+      c.drop = $urandom_range(99) < 4;
+      c.pps = $urandom_range(99) < 4;
       if ($urandom_range(99) < 4) c.range_channel = $urandom_range(CHANNELS - 1);
       if ($urandom_range(999) == 0) begin
         resets++;
diff -ruN a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv	2026-12-26 00:38:46.098008069 +0000
+++ b/tb/ddc_tb.sv	2026-12-26 01:14:04.808737444 +0000
@@ -215,6 +215,15 @@
     return 1;
   endfunction
 
+  // A case written for another lane count carries it in its name (workload_l5), and the
+  // run of the same name takes it at that count
+  function automatic string case_folder(string name);
+    string folder;
+    if (LANES == 4) return name;
+    folder = $sformatf("%s_l%0d", name, LANES);
+    return file_exists({case_root, "/", folder, "/meta.hex"}) ? folder : name;
+  endfunction
+
   task automatic load_case(string name, output bit ok);
     string directory;
     string files [4];
@@ -781,7 +790,8 @@
     $display("FIGURE busy_cycles %0d", busy);
     $display("FIGURE switch_idle_cycles %0d", switch_idle);
     $display("FIGURE update_cycles %0d", update);
-    if (window_matched < 96) fail($sformatf("%0d records drained in the window, goal 96", window_matched));
+    if (window_matched < 4 * CHANNELS)
+      fail($sformatf("%0d records drained in the window, goal %0d", window_matched, 4 * CHANNELS));
     if (busy > BUSY_CYCLES) fail($sformatf("BUSY_MAX %0d over %0d", busy, BUSY_CYCLES));
     if (switch_idle > SWITCH_IDLE_CYCLES) fail($sformatf("SWITCH_IDLE_MAX %0d over %0d", switch_idle, SWITCH_IDLE_CYCLES));
     if (update > 16) fail($sformatf("UPDATE_MAX %0d over 16", update));
@@ -790,12 +800,29 @@
                      update, BUSY_CYCLES, UPDATE_CYCLES));
   endtask
 
+  // Between rounds of dumps CH_LOCK follows the records received so far, and the
+  // workload commits every channel once, so no restart hides a count
+  int lock_checks = 0;
+
+  task automatic check_case_lock();
+    logic [31:0] data;
+    logic [31:0] locked;
+    locked = '0;
+    for (int c = 0; c < CHANNELS; c++) locked[c] = case_lock_count[c] == 3;
+    read(REG_CH_LOCK, data);
+    lock_checks++;
+    if (data !== locked)
+      fail($sformatf("CH_LOCK 0x%08h in block %0d, the records so far give 0x%08h", data, bench_block(), locked));
+  endtask
+
   // Host operations in order, each at its sample time or after the last frame
   task automatic host_process();
     int op;
+    int lock_block;
     logic [31:0] banks;
     bit banks_known;
     op = 0;
+    lock_block = -1;
     banks_known = 0;
     while (op < case_operations || (workload_mode && !window_done)) begin
       if (op < case_operations && samples.sample_time >= int'(case_host[3 * op])) begin
@@ -803,6 +830,12 @@
         op++;
         continue;
       end
+      if (workload_mode && bench_block() % 4 == 2 && bench_block() != lock_block &&
+          (op >= case_operations || int'(case_host[3 * op]) - samples.sample_time > 250)) begin
+        lock_block = bench_block();
+        check_case_lock();
+        continue;
+      end
       if (workload_mode && window_open_time >= 0.0 && !banks_known) begin
         read(REG_CH_BANK, banks);
         banks_known = 1;
@@ -835,6 +868,7 @@
 
   task automatic run_case(string name, bit workload, output bit ok);
     logic [31:0] data;
+    name = case_folder(name);
     load_case(name, ok);
     if (!ok) return;
     load_case_range(name);
@@ -897,8 +931,8 @@
     check_case_range();
     if (case_beyond > 0)
       note($sformatf("%0d records after the end of the case were not checked", case_beyond));
-    note($sformatf("case %s: %0d matched, %0d mismatched, %0d dropped, %0d shadow writes",
-                   name, case_matched, case_mismatches, case_gaps, extra_writes));
+    note($sformatf("case %s: %0d matched, %0d mismatched, %0d dropped, %0d shadow writes, %0d reads of CH_LOCK",
+                   name, case_matched, case_mismatches, case_gaps, extra_writes, lock_checks));
   endtask
 
   // Tests
diff -ruN a/tb/ddc_tb_irq.svh b/tb/ddc_tb_irq.svh
--- a/tb/ddc_tb_irq.svh	2026-12-26 00:38:46.098741392 +0000
+++ b/tb/ddc_tb_irq.svh	2026-12-26 01:55:23.750349951 +0000
@@ -15,6 +15,7 @@
   real reset_fall_time = -1.0;
   real irq_change_time = -1.0;
   int irq_changes = 0;
+  real irq_change_log [$];
 
   always @(posedge core_clk) core_rise_time = $realtime;
   always @(negedge rst_n) reset_fall_time = $realtime;
@@ -28,6 +29,7 @@
                        $realtime - core_rise_time));
       irq_changes++;
       irq_change_time = $realtime;
+      irq_change_log.push_back($realtime);
     end
   end
 
@@ -269,6 +271,123 @@
     pin_write("bit 4 masked, active high", REG_IRQ_ENABLE, 32'h0F, 1'b0);
   endtask
 
+  // Clear against a pps edge
+  //
+  // A write of 1 to IRQ_STATUS bit 3 starts at one phase of core_clk every time, and the pps
+  // edge that sets the bit is moved one core cycle a step across the cycle in which the write
+  // takes effect. An edge before that cycle is cleared and the pin falls for good, an edge in
+  // it wins and the pin stays asserted, and an edge n cycles after it lets the pin fall for n
+  // cycles. The steps thus find the meeting from the pins alone.
+
+  localparam int MEET_STEPS = 16;
+  localparam int MEET_TRACE_CYCLES = 40;
+  localparam int MEET_CLEARED = -1;
+  localparam int MEET_KEPT = 0;
+
+  function automatic string meet_text(int outcome);
+    if (outcome == MEET_CLEARED) return "cleared";
+    if (outcome == MEET_KEPT) return "kept";
+    if (outcome == 1) return "idle for 1 cycle";
+    return $sformatf("idle for %0d cycles", outcome);
+  endfunction
+
+  task automatic pps_meeting(int step, logic active_low, output int outcome);
+    logic asserted;
+    int lead;
+    int steps;
+    logic [31:0] data;
+    asserted = !active_low;
+    outcome = -2;
+
+    // Set bit 3 with an edge well ahead of the clear. The edge comes a quarter cycle
+    // after a rising edge of core_clk, clear of both clock edges.
+    wait_cycles(2);
+    #(core_period / 4.0);
+    pps = 1'b1;
+    wait_cycles(4);
+    pps = 1'b0;
+    wait_cycles(8);
+    if (irq !== asserted) begin
+      fail($sformatf("step %0d: irq %b with bit 3 set and enabled", step, irq));
+      return;
+    end
+
+    // Clear at a fixed phase, with the edge from 6 cycles before the frame's last bit on
+    lead = int'(111.0 * spi.half_period / core_period) - 6;
+    @(posedge core_clk);
+    #(1.0);
+    irq_change_log.delete();
+    spi.fixed_skew = 20.0;
+    fork
+      write(REG_IRQ_STATUS, 32'h1 << IRQ_PPS);
+      begin
+        repeat (lead + step) @(posedge core_clk);
+        #(core_period / 4.0);
+        pps = 1'b1;
+        wait_cycles(4);
+        pps = 1'b0;
+      end
+      begin
+        @(spi.last_bit);
+        wait_cycles(MEET_TRACE_CYCLES);
+      end
+    join
+    spi.fixed_skew = -1.0;
+
+    // Classify the pin's course by the times of its changes, which the monitor keeps on
+    // rising edges of core_clk
+    steps = irq_change_log.size();
+    if (steps == 0) outcome = MEET_KEPT;
+    else if (steps == 1 && irq !== asserted) outcome = MEET_CLEARED;
+    else if (steps == 2) outcome = $rtoi((irq_change_log[1] - irq_change_log[0]) / core_period + 0.5);
+    else fail($sformatf("step %0d: irq changed %0d times after the clear", step, steps));
+
+    // The bit and the pin afterwards
+    read(REG_IRQ_STATUS, data);
+    if (data[IRQ_PPS] !== (outcome != MEET_CLEARED) || irq !== (active_low ^ (outcome != MEET_CLEARED)))
+      fail($sformatf("step %0d, %s: IRQ_STATUS %02h and irq %b after the clear", step, meet_text(outcome),
+                     data[7:0], irq));
+  endtask
+
+  task automatic clear_meets_pps();
+    int outcomes [MEET_STEPS];
+    int meeting;
+    string course;
+    note("a clear of bit 3 against a pps edge, one core cycle a step");
+    pin_write("bit 3 enabled, active high", REG_IRQ_ENABLE, 32'h1 << IRQ_PPS, 1'b0);
+    meeting = -1;
+    course = "";
+    for (int step = 0; step < MEET_STEPS; step++) begin
+      pps_meeting(step, 1'b0, outcomes[step]);
+      course = {course, (step == 0) ? "" : ", ", meet_text(outcomes[step])};
+      if (outcomes[step] == MEET_KEPT) meeting = (meeting < 0) ? step : -2;
+    end
+    note($sformatf("pin after the clear, step by step: %s", course));
+    $display("FIGURE irq_clear_meets_pps_step %0d", meeting);
+    if (meeting < 1 || meeting >= MEET_STEPS - 1) begin
+      fail($sformatf("no single step in which the pps edge and the clear meet inside the sweep (%0d)", meeting));
+    end else begin
+      for (int step = 0; step < MEET_STEPS; step++)
+        if (outcomes[step] != ((step < meeting) ? MEET_CLEARED : step - meeting))
+          fail($sformatf("step %0d: pin %s after the clear, expected %s", step, meet_text(outcomes[step]),
+                         meet_text((step < meeting) ? MEET_CLEARED : step - meeting)));
+
+      // Repeat the three cycles around the meeting at the low polarity
+      pin_write("bit 3 enabled, active low", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | (32'h1 << IRQ_PPS), 1'b0);
+      for (int step = meeting - 1; step <= meeting + 1; step++) begin
+        int outcome;
+        pps_meeting(step, 1'b1, outcome);
+        if (outcome != ((step < meeting) ? MEET_CLEARED : step - meeting))
+          fail($sformatf("step %0d at the low polarity: pin %s after the clear", step, meet_text(outcome)));
+      end
+    end
+
+    // Leave the bits and the pin as they were
+    write(REG_IRQ_STATUS, 32'h1F);
+    write(REG_IRQ_ENABLE, 32'h0);
+    expect_pin_read("after the clear against a pps edge", 1'b0);
+  endtask
+
   // Run
 
   task automatic test_irq_polarity();
@@ -358,6 +477,8 @@
       fail($sformatf("%0d pin changes after writes took %0d to %0d cycles from the last bit",
                      irq_latencies.size(), shortest, longest));
 
+    clear_meets_pps();
+
     note("samples and records start");
     samples.start(1);
     source_both_polarities(IRQ_PPS);
diff -ruN a/tb/ddc_tb_range.svh b/tb/ddc_tb_range.svh
--- a/tb/ddc_tb_range.svh	2026-12-26 02:33:25.516753297 +0000
+++ b/tb/ddc_tb_range.svh	2026-12-26 02:33:25.527307081 +0000
@@ -7,6 +7,65 @@
   localparam logic [31:0] RANGE_BIT = 32'h1 << RANGE_CHANNEL;
   localparam logic [31:0] OUTSIDE_DELAY = 32'hC000_0000;
 
+  // Fast pair: one model in channel 0 of lanes 1 and 2, at a sample step of 1.97 (delay
+  // rate -0.97) from a delay of 500 samples. Both visits before the read start in range
+  // (500 and 251.7 samples) and read only samples that have arrived, so their sums must
+  // agree. The fourth visit would start out of range at -245 samples, so both lanes are
+  // reset before it.
+  localparam int FAST_LANES [2] = '{1, 2};
+  localparam logic [31:0] FAST_RATE = 32'hFFC1_EB85;
+  localparam logic [31:0] FAST_DELAY = 32'h7D00_0000;
+  localparam int FAST_READ_CYCLES = 600;
+
+  model_t fast_model;
+
+  function automatic bit fast_pair_used();
+    return LANES > 3;
+  endfunction
+
+  function automatic logic [31:0] fast_mask();
+    logic [31:0] mask;
+    mask = '0;
+    if (fast_pair_used())
+      foreach (FAST_LANES[i]) mask[FAST_LANES[i] * CHANNELS_PER_LANE] = 1'b1;
+    return mask;
+  endfunction
+
+  task automatic fast_pair_load();
+    if (!fast_pair_used()) return;
+    fast_model = random_model();
+    fast_model.word0[31:0] = FAST_RATE;
+    fast_model.word1[31:0] = FAST_DELAY;
+    foreach (FAST_LANES[i]) begin
+      channel_quiet_after[FAST_LANES[i] * CHANNELS_PER_LANE] = 1.0e12;
+      load_model(FAST_LANES[i] * CHANNELS_PER_LANE, fast_model);
+    end
+  endtask
+
+  task automatic fast_pair_commit(int target);
+    if (!fast_pair_used()) return;
+    foreach (FAST_LANES[i])
+      write(REG_COMMIT, commit_word(FAST_LANES[i] * CHANNELS_PER_LANE, target, 1'b1));
+  endtask
+
+  // Compare the early sums after the second visit, then reset both lanes before the
+  // fourth. Called at the first sample of block target + 2: the visits of block
+  // target + 1 write back about 400 cycles after it.
+  task automatic fast_pair_check();
+    logic [31:0] sums [2];
+    if (!fast_pair_used()) return;
+    wait_cycles(FAST_READ_CYCLES);
+    foreach (FAST_LANES[i]) read(state_address(FAST_LANES[i], 8, 0), sums[i]);
+    note($sformatf("fast pair: early sums %08h in lane %0d, %08h in lane %0d after two visits at step 1.97",
+                   sums[0], FAST_LANES[0], sums[1], FAST_LANES[1]));
+    if (sums[0] !== sums[1])
+      fail($sformatf("fast pair: lane %0d's early sums %08h differ from lane %0d's %08h", FAST_LANES[1],
+                     sums[1], FAST_LANES[0], sums[0]));
+    write(REG_CTRL, (32'd1 << (8 + FAST_LANES[0])) | (32'd1 << (8 + FAST_LANES[1])));
+    write(REG_CTRL, 32'h0);
+    foreach (FAST_LANES[i]) lane_reset_bookkeeping(FAST_LANES[i]);
+  endtask
+
   // Case expectations
 
   logic [31:0] case_range [0:255];
@@ -99,12 +158,14 @@
     far_model.word0[31:0] = 32'h0;
     far_model.word1[31:0] = OUTSIDE_DELAY;
     channel_quiet_after[RANGE_CHANNEL] = 1.0e12;
+    fast_pair_load();
     foreach (neighbours[i]) load_model(neighbours[i], near_model);
     load_model(RANGE_CHANNEL, far_model);
-    target = next_target(neighbours.size() + 1);
+    target = next_target(neighbours.size() + 1 + $countones(fast_mask()));
     foreach (neighbours[i]) commit_channel(neighbours[i], target, 1);
     write(REG_COMMIT, commit_word(RANGE_CHANNEL, target, 1'b1));
-    expect_read(REG_CH_PENDING, pending_mask() | RANGE_BIT);
+    fast_pair_commit(target);
+    expect_read(REG_CH_PENDING, pending_mask() | RANGE_BIT | fast_mask());
 
     note("revision, and no range bit before the first visit");
     expect_read(REG_ID, id_value());
@@ -117,6 +178,7 @@
     note($sformatf("block %0d: fresh start out of range raises irq", target));
     irq_rise_time = -1.0;
     wait_block(target + 2);
+    fast_pair_check();
     if (irq_rise_time < block_edge(target + 1)) begin
       fail($sformatf("no irq in the round of block %0d after the fresh start out of range", target));
       range_offset = 0.5 * SAMPLES_PER_BLOCK * samples.PERIOD;
diff -ruN a/tb/ddc_tb_spi.sv b/tb/ddc_tb_spi.sv
--- a/tb/ddc_tb_spi.sv	2026-12-26 00:38:46.098480243 +0000
+++ b/tb/ddc_tb_spi.sv	2026-12-26 00:39:41.162538711 +0000
@@ -13,6 +13,7 @@
   import ddc_tb_pkg::*;
 
   real half_period = 50.0;
+  real fixed_skew = -1.0;
   localparam real CS_HIGH = 200.0;
   localparam real MISO_VALID = 35.0;
 
@@ -37,7 +38,7 @@
     real skew;
     if (busy) fail("two SPI frames overlap in the testbench");
     busy = 1;
-    skew = 5.0 + real'($urandom_range(400)) / 10.0;
+    skew = (fixed_skew >= 0.0) ? fixed_skew : 5.0 + real'($urandom_range(400)) / 10.0;
     received = '0;
     #(skew);
     cs_n = 1'b0;
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh	2026-12-26 00:38:46.098863761 +0000
+++ b/tb/run_bench.sh	2026-12-26 01:14:04.809466238 +0000
@@ -4,8 +4,15 @@
 set -u
 cd "$(dirname "$0")/.."
 
-# Lane count, build cores, and runs as plusargs on the command line
-lanes=${LANES:-4}
+# Lane count (the top's own default unless LANES is given), build cores, and runs as
+# plusargs on the command line
+default_lanes=$(sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/ddc_chip.sv | head -n 1)
+if [ -z "$default_lanes" ]; then
+  echo "rtl/ddc_chip.sv gives no default for LANES"
+  echo "0 passed, 1 failed"
+  exit 1
+fi
+lanes=${LANES:-$default_lanes}
 jobs=${JOBS:-2}
 build=build/bench/verilator_lanes${lanes}
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
@@ -17,10 +24,10 @@
   rtl="rtl/ddc_pkg.sv $(ls rtl/*.sv | grep -v ddc_pkg.sv)"
 fi
 # The bench never overrides the design's parameters, so another lane count
-# builds a copy of the top with that default.
-if [ "$lanes" != 4 ]; then
+# builds a copy of the top with that default, whatever the default is.
+if [ "$lanes" != "$default_lanes" ]; then
   mkdir -p "$build"
-  sed "s/parameter int LANES = 4/parameter int LANES = $lanes/" rtl/ddc_chip.sv > "$build/ddc_chip.sv"
+  sed "s/parameter int LANES = $default_lanes/parameter int LANES = $lanes/" rtl/ddc_chip.sv > "$build/ddc_chip.sv"
   rtl=$(echo "$rtl" | sed "s#rtl/ddc_chip.sv#$build/ddc_chip.sv#")
 fi
 bench="tb/ddc_tb_pkg.sv tb/ddc_tb_spi.sv tb/ddc_tb_samples.sv tb/ddc_tb_results.sv tb/ddc_tb.sv"
@@ -47,6 +54,10 @@
         "+test=commit_phases" "+test=backpressure" "+test=disabled_load" "+test=spi_abort"
         "+test=test_mode" "+test=first_round" "+test=range_limits" "+test=range_timing"
         "+test=irq_polarity")
+elif [ "$lanes" = 5 ]; then
+  runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
+        "+test=commit_phases" "+test=backpressure" "+test=spi_abort" "+test=test_mode"
+        "+test=first_round" "+test=lanes5" "+test=range_limits" "+test=range_timing" "+test=irq_polarity")
 else
   runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each" "+test=range_timing" "+test=irq_polarity")
 fi
