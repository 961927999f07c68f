diff -ruN a/tb/ddc_regs_range_tb.sv b/tb/ddc_regs_range_tb.sv
--- /dev/null
+++ b/tb/ddc_regs_range_tb.sv
@@ -0,0 +1,249 @@
+// Register file range flag testbench
+
+`timescale 1ns/1ps
+
+module ddc_regs_range_tb #(
+  parameter int LANES = 4
+);
+  import ddc_tb_pkg::*;
+
+  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;
+  localparam logic [15:0] REG_CH_RANGE = 16'h0015;
+  localparam logic [31:0] RANGE_IRQ_BIT = 32'h10;
+  localparam int TRACE_CYCLES = 8;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic bus_request = 1'b0;
+  logic bus_write = 1'b0;
+  logic [15:0] bus_address = '0;
+  logic [31:0] bus_write_data = '0;
+  logic bus_done;
+  logic [31:0] bus_read_data;
+  ddc_pkg::lane_status_t [LANES-1:0] status = '0;
+  ddc_pkg::host_request_t [LANES-1:0] host_request;
+  logic irq;
+
+  ddc_regs #(.LANES(LANES)) dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .bus_request     (bus_request),
+    .bus_write       (bus_write),
+    .bus_read_end    (1'b0),
+    .bus_address     (bus_address),
+    .bus_write_data  (bus_write_data),
+    .bus_done        (bus_done),
+    .bus_read_data   (bus_read_data),
+    .block           (16'd0),
+    .pps_time        (32'd0),
+    .pps_edge        (1'b0),
+    .running         (1'b1),
+    .dump_valid      (1'b0),
+    .dump_dropped    (1'b0),
+    .fifo_level      (9'd0),
+    .sequence_number (),
+    .lock_indicator  ('0),
+    .delay_shift     (),
+    .rate_shift      (),
+    .host_request    (host_request),
+    .host_response   ('0),
+    .status          (status),
+    .capture_reset   (),
+    .results_reset   (),
+    .lane_reset_bits (),
+    .irq             (irq),
+    .lock            ()
+  );
+
+  always #5.0 clk = ~clk;
+
+  // Visit script
+  //
+  // Cycle 0 is the visit's first sample. The lane's flag register holds the pulse in
+  // cycle 1, so the flag is driven here in cycle 1 alone. Inputs change 1 ns after the
+  // edge that opens a cycle, and outputs are sampled at its falling edge.
+
+  typedef struct {
+    int cycle;
+    bit write;
+    logic [15:0] address;
+    logic [31:0] data;
+  } access_t;
+
+  access_t accesses [$];
+  logic [31:0] fetched [TRACE_CYCLES];
+  logic irq_trace [TRACE_CYCLES];
+
+  function automatic void plan_read(int cycle, logic [15:0] address);
+    accesses.push_back('{cycle, 1'b0, address, 32'h0});
+  endfunction
+
+  function automatic void plan_write(int cycle, logic [15:0] address, logic [31:0] data);
+    accesses.push_back('{cycle, 1'b1, address, data});
+  endfunction
+
+  task automatic run_visit(int channel);
+    for (int cycle = -2; cycle < TRACE_CYCLES; cycle++) begin
+      @(posedge clk);
+      #1.0;
+      status = '0;
+      if (cycle == 1 && channel >= 0)
+        status[channel / CHANNELS_PER_LANE].range_flags = 6'(1) << (channel % CHANNELS_PER_LANE);
+      bus_request = 1'b0;
+      bus_write = 1'b0;
+      foreach (accesses[i])
+        if (accesses[i].cycle == cycle) begin
+          bus_request = 1'b1;
+          bus_write = accesses[i].write;
+          bus_address = accesses[i].address;
+          bus_write_data = accesses[i].data;
+        end
+      @(negedge clk);
+      if (cycle >= 0) begin
+        fetched[cycle] = (bus_request && !bus_write) ? bus_read_data : 'x;
+        irq_trace[cycle] = irq;
+      end
+    end
+    @(posedge clk);
+    #1.0;
+    status = '0;
+    bus_request = 1'b0;
+    accesses.delete();
+  endtask
+
+  // Single bus accesses outside a visit
+  task automatic write(logic [15:0] address, logic [31:0] data);
+    plan_write(0, address, data);
+    run_visit(-1);
+  endtask
+
+  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
+    plan_read(0, address);
+    run_visit(-1);
+    expect_equal(what, fetched[0], expected);
+  endtask
+
+  // Bring both bits to a known state before a visit
+  task automatic preset_bits(int channel, bit set);
+    write(REG_CH_RANGE, '1);
+    write(REG_IRQ_STATUS, '1);
+    if (set) run_visit(channel);
+  endtask
+
+  function automatic int irq_rise_cycle();
+    for (int cycle = 1; cycle < TRACE_CYCLES; cycle++)
+      if (irq_trace[cycle] === 1'b1 && irq_trace[cycle - 1] !== 1'b1) return cycle;
+    return -1;
+  endfunction
+
+  function automatic bit irq_stayed_high();
+    foreach (irq_trace[cycle]) if (irq_trace[cycle] !== 1'b1) return 0;
+    return 1;
+  endfunction
+
+  function automatic logic [31:0] bit_of(logic [15:0] address, int channel);
+    return (address == REG_CH_RANGE) ? 32'h1 << channel : RANGE_IRQ_BIT;
+  endfunction
+
+  logic [15:0] flag_registers [2] = '{REG_CH_RANGE, REG_IRQ_STATUS};
+
+  initial begin
+    int channel;
+    int first_visible;
+    int irq_rise;
+    logic [31:0] flag;
+
+    channel = CHANNELS - 1;
+    #22.0;
+    rst_n = 1'b1;
+    note($sformatf("register file with %0d lanes, range flag of channel %0d", LANES, channel));
+    expect_read(REG_ID, {16'h0DDC, 8'(LANES), 8'h02}, "ID");
+    expect_read(REG_CH_RANGE, 32'h0, "CH_RANGE after reset");
+    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
+    write(REG_IRQ_ENABLE, RANGE_IRQ_BIT);
+
+    // Fetch each register in cycles 0 to 3, one visit each, from both bits clear
+    first_visible = -1;
+    foreach (flag_registers[r]) begin
+      flag = bit_of(flag_registers[r], channel);
+      for (int cycle = 0; cycle < 4; cycle++) begin
+        preset_bits(channel, 0);
+        plan_read(cycle, flag_registers[r]);
+        run_visit(channel);
+        expect_equal($sformatf("register %04h fetched in cycle %0d", flag_registers[r], cycle),
+                     fetched[cycle], (cycle >= 2) ? flag : 32'h0);
+        if (r == 0 && first_visible < 0 && fetched[cycle] === flag) first_visible = cycle;
+        if (r == 0 && cycle == 0) irq_rise = irq_rise_cycle();
+      end
+    end
+    $display("FIGURE range_bit_visible_from_cycle %0d", first_visible);
+
+    note("irq rises at the end of cycle 2");
+    if (irq_rise != 3)
+      fail($sformatf("irq rose at the end of cycle %0d, expected 2", irq_rise - 1));
+    $display("FIGURE range_irq_rise_end_of_cycle %0d", (irq_rise < 0) ? -1 : irq_rise - 1);
+
+    // Clear meeting the set: a write of 1 in cycle 0 clears the bit before the set, in
+    // cycle 1 the set wins, and in cycle 2 the clear follows the set
+    foreach (flag_registers[r]) begin
+      flag = bit_of(flag_registers[r], channel);
+      note($sformatf("writes of 1 to %04h in cycles 0, 1 and 2 of a visit", flag_registers[r]));
+
+      preset_bits(channel, 1);
+      plan_write(0, flag_registers[r], flag);
+      plan_read(1, flag_registers[r]);
+      plan_read(2, flag_registers[r]);
+      run_visit(channel);
+      expect_equal($sformatf("register %04h after a clear in cycle 0", flag_registers[r]), fetched[1], 32'h0);
+      expect_equal($sformatf("register %04h set again in cycle 2", flag_registers[r]), fetched[2], flag);
+      if (r == 1 && irq_rise_cycle() != 3)
+        fail($sformatf("irq rose in cycle %0d after a clear in cycle 0, expected 3", irq_rise_cycle()));
+
+      for (int preset = 0; preset < 2; preset++) begin
+        preset_bits(channel, preset);
+        plan_write(1, flag_registers[r], flag);
+        plan_read(2, flag_registers[r]);
+        plan_read(3, flag_registers[r]);
+        run_visit(channel);
+        expect_equal($sformatf("register %04h after a clear in cycle 1, bit %0s before",
+                               flag_registers[r], preset ? "set" : "clear"), fetched[3], flag);
+        if (r == 1 && preset == 1 && !irq_stayed_high())
+          fail("irq fell after a clear of IRQ_STATUS bit 4 in the cycle of the set");
+      end
+
+      preset_bits(channel, 1);
+      plan_write(2, flag_registers[r], flag);
+      plan_read(3, flag_registers[r]);
+      run_visit(channel);
+      expect_equal($sformatf("register %04h after a clear in cycle 2", flag_registers[r]), fetched[3], 32'h0);
+    end
+
+    // Every channel sets its own bit and the interrupt bit
+    note("each channel's flag sets its own CH_RANGE bit");
+    for (int c = 0; c < CHANNELS; c++) begin
+      preset_bits(c, 1);
+      expect_read(REG_CH_RANGE, 32'h1 << c, $sformatf("CH_RANGE after a flag of channel %0d", c));
+      expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT, $sformatf("IRQ_STATUS after a flag of channel %0d", c));
+    end
+
+    // The interrupt bit is still taken with its enable clear, but irq stays low
+    note("no irq with IRQ_ENABLE bit 4 clear");
+    write(REG_IRQ_ENABLE, 32'h0F);
+    preset_bits(channel, 1);
+    if (irq_rise_cycle() >= 0 || irq !== 1'b0) fail("irq rose with IRQ_ENABLE bit 4 clear");
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT, "IRQ_STATUS with its enable clear");
+
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  initial begin
+    #1.0e6;
+    fail("watchdog");
+    $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+endmodule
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
@@ -0,0 +1,189 @@
+// Delay range checks
+
+  localparam logic [15:0] REG_CH_RANGE = 16'h0015;
+  localparam int IRQ_RANGE = 4;
+  localparam logic [31:0] RANGE_IRQ_BIT = 32'h1 << IRQ_RANGE;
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
+  // Visit timing from the pins
+  //
+  // No pin shows the visit's first sample. The run takes the time from a block's first
+  // sample edge to the irq rise of the first flagged visit and places later frames by it,
+  // well clear of the visits, because the cycle-exact relations are checked by the
+  // register file bench and the lane's assertion.
+
+  real range_offset = -1.0;
+  real irq_rise_time = -1.0;
+  real irq_fall_time = -1.0;
+
+  always @(posedge irq) irq_rise_time = $realtime;
+  always @(negedge irq) irq_fall_time = $realtime;
+
+  function automatic real block_edge(int block);
+    return samples.edge_time(block * SAMPLES_PER_BLOCK);
+  endfunction
+
+  // Wait until 20 cycles after the next visit of the timed channel, as timed from the
+  // first sample of the block in which it falls
+  task automatic after_range_visit(output int block);
+    block = bench_block();
+    if ($realtime > block_edge(block) + range_offset - 20.0 * core_period) block++;
+    wait_block(block);
+    #(block_edge(block) + range_offset + 20.0 * core_period - $realtime);
+  endtask
+
+  task automatic expect_irq(logic level, string what);
+    wait_cycles(4);
+    if (irq !== level) fail($sformatf("%s: irq %b, expected %b", what, irq, level));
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
+    real rise;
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
+    note("revision, and no range bit before the first visit");
+    expect_read(REG_ID, id_value());
+    write(REG_IRQ_ENABLE, RANGE_IRQ_BIT);
+    expect_read(REG_CH_RANGE, 32'h0);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    if (irq !== 1'b0) fail("irq high before the first visit");
+
+    // The round of block B starts after its last sample, so the visit falls in block B + 1
+    note($sformatf("block %0d: fresh start out of range raises irq", target));
+    irq_rise_time = -1.0;
+    wait_block(target + 2);
+    if (irq_rise_time < block_edge(target + 1)) begin
+      fail($sformatf("no irq in the round of block %0d after the fresh start out of range", target));
+      range_offset = 0.5 * SAMPLES_PER_BLOCK * samples.PERIOD;
+    end else begin
+      range_offset = irq_rise_time - block_edge(target + 1);
+    end
+    note($sformatf("irq rose %0.1f ns after the first sample of the next block", range_offset));
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+
+    // One write and its read back after each visit, all done before the next
+    note("writes of 0 and of the other bits keep the bits");
+    after_range_visit(block);
+    write(REG_CH_RANGE, ~RANGE_BIT);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    after_range_visit(block);
+    write(REG_CH_RANGE, 32'h0);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+    after_range_visit(block);
+    write(REG_IRQ_STATUS, ~RANGE_IRQ_BIT);
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+    expect_irq(1'b1, "after a write of the other IRQ_STATUS bits");
+
+    note("a write of 1 clears CH_RANGE between visits, and the next visit sets it again");
+    after_range_visit(block);
+    write(REG_CH_RANGE, RANGE_BIT);
+    expect_read(REG_CH_RANGE, 32'h0);
+    after_range_visit(block);
+    expect_read(REG_CH_RANGE, RANGE_BIT);
+
+    note("a write of 1 clears IRQ_STATUS bit 4, and the next visit raises irq again");
+    after_range_visit(block);
+    write(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+    expect_irq(1'b0, "after a write of 1 to IRQ_STATUS bit 4");
+    expect_read(REG_IRQ_STATUS, 32'h0, RANGE_IRQ_BIT);
+    after_range_visit(block);
+    rise = irq_rise_time - block_edge(block);
+    if (irq !== 1'b1 || irq_rise_time < block_edge(block))
+      fail($sformatf("no irq at the visit in sample block %0d", block));
+    else if (rise < range_offset - 2.0 * core_period || rise > range_offset + 2.0 * core_period)
+      fail($sformatf("irq rose %0.1f ns after the first sample of block %0d, %0.1f ns after block %0d",
+                     rise, block, range_offset, target));
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+
+    note("no irq with IRQ_ENABLE bit 4 clear");
+    after_range_visit(block);
+    write(REG_IRQ_ENABLE, 32'h0F);
+    write(REG_IRQ_STATUS, 32'h1F);
+    expect_irq(1'b0, "after IRQ_ENABLE bit 4 and IRQ_STATUS were cleared");
+    irq_rise_time = -1.0;
+    after_range_visit(block);
+    if (irq !== 1'b0 || irq_rise_time >= 0.0) fail("irq rose with IRQ_ENABLE bit 4 clear");
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+    write(REG_IRQ_ENABLE, RANGE_IRQ_BIT);
+    expect_irq(1'b1, "with IRQ_STATUS bit 4 and IRQ_ENABLE bit 4 set");
+    read(REG_CH_RANGE, data);
+    expect_equal("CH_RANGE before the resets", data, RANGE_BIT);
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
@@ -84,5 +84,30 @@
   fi
 done
 
+# Register file bench at the same lane count, with the full set of runs only
+if [ $# -eq 0 ]; then
+  unit=$build/regs_range
+  log="$unit.log"
+  echo "building and running the register file bench with LANES=$lanes in $unit"
+  start=$(date +%s.%N)
+  if verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+       -GLANES="$lanes" --top-module ddc_regs_range_tb -Mdir "$unit" -o ddc_regs_range_tb \
+       $models rtl/ddc_pkg.sv rtl/ddc_clock_gate.sv rtl/ddc_regs.sv tb/ddc_tb_pkg.sv tb/ddc_regs_range_tb.sv \
+       > "$unit.build.log" 2>&1; then
+    "$unit/ddc_regs_range_tb" > "$log" 2>&1
+  else
+    echo "build failed, see $unit.build.log" > "$log"
+  fi
+  seconds=$(echo "$(date +%s.%N) - $start" | bc)
+  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
+    passed=$((passed + 1))
+    printf 'PASS  %-28s %6.2f s\n' "regs_range" "$seconds"
+  else
+    failed=$((failed + 1))
+    printf 'FAIL  %-28s %6.2f s  %s\n' "regs_range" "$seconds" "$log"
+    grep -m 5 -E '^ERROR|%Error|build failed' "$log" | sed 's/^/      /'
+  fi
+fi
+
 echo "$passed passed, $failed failed"
 [ $failed -eq 0 ]
