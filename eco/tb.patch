diff -ruN a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -181,7 +181,7 @@
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {16'h0DDC, 8'(LANES), 8'h01};
+    return {16'h0DDC, 8'(LANES), 8'h02};
   endfunction
 
   // Chip reset with smp_clk stopped, so that sample time 0 is well defined.
@@ -304,7 +304,7 @@
       else if (!lock_vote(expected)) case_lock_count[channel] = 0;
       else if (case_lock_count[channel] < 3) case_lock_count[channel]++;
     end
-    if (r !== expected) begin
+    if (!case_record_agrees(r, expected, index)) begin
       case_mismatches++;
       fail($sformatf("record %0d differs from the model\n      seen     %s\n      expected %s",
                      index, describe(r), describe(expected)));
@@ -837,6 +837,7 @@
     logic [31:0] data;
     load_case(name, ok);
     if (!ok) return;
+    load_case_range(name);
     directed_mode = 0;
     workload_mode = workload;
     watchdog_limit = $realtime + (case_samples + 2000) * samples.PERIOD + 2.0e5;
@@ -893,6 +894,7 @@
     read(REG_DUMPS, data);
     if (case_count > 0 && data != case_count)
       fail($sformatf("DUMPS %0d, the case has %0d dumps", data, case_count));
+    check_case_range();
     if (case_beyond > 0)
       note($sformatf("%0d records after the end of the case were not checked", case_beyond));
     note($sformatf("case %s: %0d matched, %0d mismatched, %0d dropped, %0d shadow writes",
@@ -1852,6 +1854,8 @@
     finish_directed("first_round");
   endtask
 
+`include "ddc_tb_range.svh"
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", core_period));
@@ -1870,6 +1874,7 @@
       "spi_abort": test_spi_abort();
       "test_mode": test_test_mode();
       "first_round": test_first_round();
+      "range_timing": test_range_timing();
       default: test_case(test_name);
     endcase
     samples.stop();
diff -ruN a/tb/ddc_tb_range.svh b/tb/ddc_tb_range.svh
--- /dev/null
+++ b/tb/ddc_tb_range.svh
@@ -0,0 +1,284 @@
+// Delay range checks
+
+  localparam logic [15:0] REG_CH_RANGE = 16'h0015;
+  localparam int IRQ_RANGE = 4;
+  localparam logic [31:0] RANGE_IRQ_BIT = 32'h1 << IRQ_RANGE;
+  localparam int RANGE_LANE = LANES - 1;
+  localparam int RANGE_VISIT = CHANNELS_PER_LANE - 1;
+  localparam int RANGE_CHANNEL = CHANNELS - 1;
+  localparam logic [31:0] RANGE_BIT = 32'h1 << RANGE_CHANNEL;
+  localparam logic [31:0] OUTSIDE_DELAY = 32'hC000_0000;
+
+  // Case expectations
+
+  logic [31:0] case_range [0:255];
+  bit case_range_listed = 0;
+  bit case_open_record [int];
+
+  // range.hex holds CH_RANGE and IRQ_STATUS at the end, the count of records whose words
+  // past W0 are not specified, and their indices. A case without it must end with no
+  // range bit set.
+  task automatic load_case_range(string name);
+    string path;
+    path = {case_root, "/", name, "/range.hex"};
+    case_open_record.delete();
+    case_range_listed = file_exists(path);
+    if (!case_range_listed) return;
+    foreach (case_range[i]) case_range[i] = '0;
+    $readmemh(path, case_range);
+    for (int i = 0; i < int'(case_range[2]) && i < 253; i++) case_open_record[int'(case_range[3 + i])] = 1;
+    note($sformatf("case %s: CH_RANGE %08h and IRQ_STATUS %08h expected, %0d records checked by W0 only",
+                   name, case_range[0], case_range[1], case_open_record.num()));
+  endtask
+
+  function automatic bit case_record_agrees(record_t r, record_t expected, int index);
+    if (case_open_record.exists(index)) return r.w0 === expected.w0;
+    return r === expected;
+  endfunction
+
+  task automatic check_case_range();
+    logic [31:0] data;
+    read(REG_CH_RANGE, data);
+    note($sformatf("CH_RANGE %08h at the end", data));
+    if (case_range_listed) begin
+      expect_equal("CH_RANGE at the end", data, case_range[0]);
+      expect_read(REG_IRQ_STATUS, case_range[1]);
+    end else begin
+      expect_equal("CH_RANGE at the end of a case in range", data, 32'h0);
+      expect_read(REG_IRQ_STATUS, 32'h0, RANGE_IRQ_BIT);
+    end
+  endtask
+
+  // Visit and bus probe
+  //
+  // The timing run places SPI frames on given cycles of a visit, counted from its first
+  // sample, which no pin shows. This probe therefore reads the round of the last lane and
+  // the register bus cycles of release 1.1 inside the chip. It samples at the falling edge,
+  // and every edge time it keeps is the rising edge that opens the cycle.
+
+  real probe_period = 0.0;
+  real probe_edge = 0.0;
+  real round_zero = -1.0;
+  int round_block = -1;
+  real visit_zero = -1.0;
+  real fetch_edge = -1.0;
+  logic [15:0] fetch_address = '0;
+  real write_edge = -1.0;
+  logic [15:0] write_address = '0;
+  real irq_rise_edge = -1.0;
+  real irq_fall_edge = -1.0;
+  logic irq_last = 1'b0;
+  event round_seen;
+
+  always @(posedge core_clk) begin
+    if (probe_edge > 0.0) probe_period = $realtime - probe_edge;
+    probe_edge = $realtime;
+  end
+
+  always @(negedge core_clk) begin
+    if (dut.gen_lane[RANGE_LANE].u_lane.u_sequencer.busy &&
+        dut.gen_lane[RANGE_LANE].u_lane.u_sequencer.slot == 9'd0) begin
+      if (dut.gen_lane[RANGE_LANE].u_lane.u_sequencer.visit == 3'd0) begin
+        round_zero = probe_edge;
+        round_block = int'(dut.gen_lane[RANGE_LANE].u_lane.u_sequencer.block);
+        -> round_seen;
+      end
+      if (dut.gen_lane[RANGE_LANE].u_lane.u_sequencer.visit == 3'(RANGE_VISIT)) visit_zero = probe_edge;
+    end
+    if (dut.u_regs.read_cycle) begin
+      fetch_edge = probe_edge;
+      fetch_address = dut.u_regs.bus_address;
+    end
+    if (dut.u_regs.write_cycle) begin
+      write_edge = probe_edge;
+      write_address = dut.u_regs.bus_address;
+    end
+    if (irq === 1'b1 && irq_last !== 1'b1) irq_rise_edge = probe_edge;
+    if (irq === 1'b0 && irq_last === 1'b1) irq_fall_edge = probe_edge;
+    irq_last = irq;
+  end
+
+  function automatic int cycle_of(real opened, real zero);
+    return int'((opened - zero) / probe_period);
+  endfunction
+
+  // Timed frames
+
+  real read_latency = -1.0;
+  real write_latency = -1.0;
+  real range_zero = -1.0;
+
+  // Measure from the call to the bus cycle, once for each frame type. The SPI clock's edges
+  // are fixed to the call, so a frame started the same time before a core clock edge lands
+  // in the same cycle.
+  task automatic calibrate_frames();
+    real start;
+    logic [31:0] data;
+    fetch_edge = -1.0;
+    start = $realtime;
+    read(REG_ID, data);
+    expect_equal("ID", data, id_value());
+    read_latency = fetch_edge - start;
+    write_edge = -1.0;
+    start = $realtime;
+    write(REG_IRQ_ENABLE, RANGE_IRQ_BIT);
+    write_latency = write_edge - start;
+    note($sformatf("read frames fetch %0.1f ns and write frames write %0.1f ns after their start",
+                   read_latency, write_latency));
+    if (fetch_edge < 0.0 || write_edge < 0.0) fail("no bus cycle seen for the calibration frames");
+  endtask
+
+  // Wait for the next round of the last lane and predict cycle 0 of its visit of the
+  // timed channel, 1,400 cycles after cycle 0 of its first visit
+  task automatic next_range_visit(output int block);
+    @(round_seen);
+    block = round_block;
+    range_zero = round_zero + 280.0 * RANGE_VISIT * probe_period;
+  endtask
+
+  task automatic start_at(real start, string what);
+    if (start < $realtime) fail($sformatf("%s: frame start %0.1f ns already passed", what, start));
+    else #(start - $realtime);
+  endtask
+
+  task automatic check_visit_prediction(string what);
+    if (visit_zero < range_zero - 1.0 || visit_zero > range_zero + 1.0)
+      fail($sformatf("%s: visit started at %0.1f ns, predicted %0.1f ns", what, visit_zero, range_zero));
+  endtask
+
+  task automatic timed_read(logic [15:0] address, int cycle, output logic [31:0] data, input string what);
+    start_at(range_zero + cycle * probe_period - read_latency, what);
+    read(address, data);
+    check_visit_prediction(what);
+    if (fetch_address != address || cycle_of(fetch_edge, range_zero) != cycle)
+      fail($sformatf("%s: fetch of %04h in cycle %0d, aimed at %0d", what, fetch_address,
+                     cycle_of(fetch_edge, range_zero), cycle));
+  endtask
+
+  task automatic timed_write(logic [15:0] address, logic [31:0] data, int cycle, string what);
+    start_at(range_zero + cycle * probe_period - write_latency, what);
+    write(address, data);
+    check_visit_prediction(what);
+    if (write_address != address || cycle_of(write_edge, range_zero) != cycle)
+      fail($sformatf("%s: write of %04h in cycle %0d, aimed at %0d", what, write_address,
+                     cycle_of(write_edge, range_zero), cycle));
+  endtask
+
+  // Timing run: channel CHANNELS - 1 starts far out of range and stays there, since its
+  // delay rate is 0 and one update moves it by 2 samples at most. Two channels in range,
+  // one of them visited just before it in the same lane, must never flag.
+  task automatic test_range_timing();
+    model_t far_model;
+    model_t near_model;
+    int target;
+    int block;
+    int neighbours [$];
+    int first_visible;
+    logic [31:0] data;
+
+    watchdog_limit = 3.0e6;
+    directed_start();
+    neighbours = '{0, RANGE_CHANNEL - 1};
+    near_model = random_model();
+    far_model = random_model();
+    far_model.word0[31:0] = 32'h0;
+    far_model.word1[31:0] = OUTSIDE_DELAY;
+    channel_quiet_after[RANGE_CHANNEL] = 1.0e12;
+    foreach (neighbours[i]) load_model(neighbours[i], near_model);
+    load_model(RANGE_CHANNEL, far_model);
+    target = next_target(neighbours.size() + 1);
+    foreach (neighbours[i]) commit_channel(neighbours[i], target, 1);
+    write(REG_COMMIT, commit_word(RANGE_CHANNEL, target, 1'b1));
+    expect_read(REG_CH_PENDING, pending_mask() | RANGE_BIT);
+
+    note("revision, bus calibration, and no range bit before the first visit");
+    calibrate_frames();
+    expect_read(REG_CH_RANGE, 32'h0);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    block = -1;
+    while (block != target) next_range_visit(block);
+
+    note($sformatf("block %0d, fresh start out of range: fetch in cycle 1, irq from cycle 3", block));
+    timed_read(REG_CH_RANGE, 1, data, "fetch in cycle 1");
+    expect_equal("CH_RANGE fetched in cycle 1", data, 32'h0);
+    first_visible = data[RANGE_CHANNEL] ? 1 : -1;
+    if (irq_rise_edge < range_zero) fail("irq did not rise after the visit");
+    else if (cycle_of(irq_rise_edge, range_zero) != 3)
+      fail($sformatf("irq rose at the end of cycle %0d, expected 2", cycle_of(irq_rise_edge, range_zero) - 1));
+    $display("FIGURE range_irq_rise_end_of_cycle %0d",
+             (irq_rise_edge < range_zero) ? -1 : cycle_of(irq_rise_edge, range_zero) - 1);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+
+    next_range_visit(block);
+    note($sformatf("block %0d: cleared early, fetch in cycle 2", block));
+    write(REG_CH_RANGE, RANGE_BIT);
+    timed_read(REG_CH_RANGE, 2, data, "fetch in cycle 2");
+    expect_equal("CH_RANGE fetched in cycle 2", data, RANGE_BIT);
+    if (first_visible < 0 && data[RANGE_CHANNEL]) first_visible = 2;
+    $display("FIGURE range_bit_visible_from_cycle %0d", first_visible);
+
+    next_range_visit(block);
+    note($sformatf("block %0d: CH_RANGE cleared in cycle 1, the set wins", block));
+    timed_write(REG_CH_RANGE, RANGE_BIT, 1, "CH_RANGE clear in cycle 1");
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+
+    next_range_visit(block);
+    note($sformatf("block %0d: IRQ_STATUS bit 4 cleared in cycle 1, the set wins", block));
+    irq_fall_edge = -1.0;
+    timed_write(REG_IRQ_STATUS, RANGE_IRQ_BIT, 1, "IRQ_STATUS clear in cycle 1");
+    wait_cycles(4);
+    if (irq !== 1'b1 || irq_fall_edge >= 0.0)
+      fail($sformatf("irq fell in cycle %0d after a clear that met the set", cycle_of(irq_fall_edge, range_zero)));
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+
+    next_range_visit(block);
+    note($sformatf("block %0d: CH_RANGE cleared in cycle 0, the set takes it again", block));
+    timed_write(REG_CH_RANGE, RANGE_BIT, 0, "CH_RANGE clear in cycle 0");
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+
+    next_range_visit(block);
+    note($sformatf("block %0d: CH_RANGE cleared in cycle 2, after the set", block));
+    timed_write(REG_CH_RANGE, RANGE_BIT, 2, "CH_RANGE clear in cycle 2");
+    expect_read(REG_CH_RANGE, 32'h0);
+
+    // Write and read back between two visits, one write a round, so that no visit sets
+    // the bit again in between
+    note("writes of 0 and of the other bits keep the bit");
+    next_range_visit(block);
+    wait_cycles(1500);
+    write(REG_CH_RANGE, ~RANGE_BIT);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    next_range_visit(block);
+    wait_cycles(1500);
+    write(REG_CH_RANGE, 32'h0);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    next_range_visit(block);
+    wait_cycles(1500);
+    write(REG_IRQ_STATUS, ~RANGE_IRQ_BIT);
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+
+    note("no irq with IRQ_ENABLE bit 4 clear");
+    write(REG_IRQ_ENABLE, 32'h0F);
+    write(REG_IRQ_STATUS, 32'h1F);
+    irq_rise_edge = -1.0;
+    next_range_visit(block);
+    wait_cycles(1500);
+    if (irq !== 1'b0 || irq_rise_edge >= 0.0) fail("irq rose with IRQ_ENABLE bit 4 clear");
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+    write(REG_IRQ_ENABLE, RANGE_IRQ_BIT);
+    #(100.0);
+    if (irq !== 1'b1) fail("irq low with IRQ_STATUS bit 4 and IRQ_ENABLE bit 4 set");
+    finish_directed("range_timing");
+
+    note("lane, capture and results resets keep the bits, rst_n clears them");
+    write(REG_CTRL, ctrl_all());
+    wait_cycles(200);
+    write(REG_CTRL, 32'h0);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT, RANGE_IRQ_BIT);
+    power_on();
+    expect_read(REG_CH_RANGE, 32'h0);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    if (irq !== 1'b0) fail("irq high after reset");
+  endtask
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -45,14 +45,14 @@
 elif [ "$lanes" = 4 ]; then
   runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
         "+test=commit_phases" "+test=backpressure" "+test=disabled_load" "+test=spi_abort"
-        "+test=test_mode" "+test=first_round")
+        "+test=test_mode" "+test=first_round" "+test=range_limits" "+test=range_timing")
 else
-  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each")
+  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each" "+test=range_timing")
 fi
 
 # Build once
 echo "building the testbench with LANES=$lanes in $build"
-if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -DFUNCTIONAL \
+if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -DFUNCTIONAL -Itb \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
        -GLANES="$lanes" --top-module ddc_tb -Mdir "$build" -o ddc_tb \
        $models $rtl $bench > "$build/build.log" 2>&1; then
