diff -ruN a/tb/ddc_regs_range_tb.sv b/tb/ddc_regs_range_tb.sv
--- a/tb/ddc_regs_range_tb.sv
+++ b/tb/ddc_regs_range_tb.sv
@@ -16,12 +16,14 @@
   logic rst_n = 1'b0;
   logic bus_request = 1'b0;
   logic bus_write = 1'b0;
+  logic bus_read_end = 1'b0;
   logic [15:0] bus_address = '0;
   logic [31:0] bus_write_data = '0;
   logic bus_done;
   logic [31:0] bus_read_data;
   ddc_pkg::lane_status_t [LANES-1:0] status = '0;
   ddc_pkg::host_request_t [LANES-1:0] host_request;
+  logic [8:0] fifo_level = '0;
   logic irq;
 
   ddc_regs #(.LANES(LANES)) dut (
@@ -30,7 +32,7 @@
     .scan_en         (1'b0),
     .bus_request     (bus_request),
     .bus_write       (bus_write),
-    .bus_read_end    (1'b0),
+    .bus_read_end    (bus_read_end),
     .bus_address     (bus_address),
     .bus_write_data  (bus_write_data),
     .bus_done        (bus_done),
@@ -41,7 +43,7 @@
     .running         (1'b1),
     .dump_valid      (1'b0),
     .dump_dropped    (1'b0),
-    .fifo_level      (9'd0),
+    .fifo_level      (fifo_level),
     .sequence_number (),
     .lock_indicator  ('0),
     .delay_shift     (),
@@ -148,6 +150,55 @@
 
   logic [15:0] flag_registers [2] = '{REG_CH_RANGE, REG_IRQ_STATUS};
 
+  // FIFO level script
+  //
+  // levels gives fifo_level in each cycle. A read of FIFO_LEVEL is a fetch and, three cycles
+  // later, the end of its frame, as the SPI port sends them. Each fetch must return the level
+  // now in bits 8:0 and in bits 24:16 the largest level since the previous fetch, the level at
+  // that fetch and the level now included.
+
+  int largest_since = 0;
+  int rise_fetches = 0;
+
+  task automatic run_levels(string what, int levels [$], int fetches [$]);
+    int previous;
+    previous = int'(fifo_level);
+    foreach (levels[cycle]) begin
+      bit fetch;
+      bit frame_end;
+      int expected_largest;
+      fetch = 0;
+      frame_end = 0;
+      foreach (fetches[i]) begin
+        if (fetches[i] == cycle) fetch = 1;
+        if (fetches[i] + 3 == cycle) frame_end = 1;
+      end
+      @(posedge clk);
+      #1.0;
+      fifo_level = 9'(levels[cycle]);
+      bus_request = fetch || frame_end;
+      bus_write = 1'b0;
+      bus_read_end = frame_end;
+      bus_address = REG_FIFO_LEVEL;
+      @(negedge clk);
+      expected_largest = (levels[cycle] > largest_since) ? levels[cycle] : largest_since;
+      if (fetch) begin
+        if (levels[cycle] > previous) rise_fetches++;
+        expect_equal($sformatf("%s: FIFO_LEVEL fetched in cycle %0d at level %0d after %0d", what, cycle,
+                               levels[cycle], previous), bus_read_data,
+                     {7'd0, 9'(expected_largest), 7'd0, 9'(levels[cycle])});
+        largest_since = levels[cycle];
+      end else begin
+        largest_since = expected_largest;
+      end
+      previous = levels[cycle];
+    end
+    @(posedge clk);
+    #1.0;
+    bus_request = 1'b0;
+    bus_read_end = 1'b0;
+  endtask
+
   initial begin
     int channel;
     int first_visible;
@@ -234,6 +285,30 @@
     if (irq_rise_cycle() >= 0 || irq !== 1'b0) fail("irq rose with IRQ_ENABLE bit 4 clear");
     expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT, "IRQ_STATUS with its enable clear");
 
+    // A record's five words raise the level in five consecutive cycles. A fetch in each of
+    // them, and in the cycles around them, after a read that restarts the maximum at 20.
+    note("FIFO_LEVEL fetched before, in and after each cycle of a record's five words");
+    for (int offset = -1; offset <= 5; offset++) begin
+      run_levels("restart at 20", '{20, 20, 20, 20, 20, 20}, '{0});
+      run_levels($sformatf("fetch %0d cycles after the first word", offset),
+                 '{20, 20, 21, 22, 23, 24, 25, 25, 25, 25, 25, 25, 25}, '{2 + offset});
+      run_levels("drop to 10 after that fetch", '{10, 10, 10, 10, 10, 10}, '{2});
+    end
+
+    // The read restarts the maximum from the level at its fetch, which the register has not
+    // taken when the level rose in that cycle
+    note("FIFO_LEVEL restarted from a level seen in the fetch cycle alone");
+    run_levels("level 9 in the fetch cycle alone", '{4, 4, 4, 4, 4, 9, 3, 3, 3, 3, 3, 3, 3, 3, 3}, '{0, 5, 11});
+    run_levels("after the restart from 3", '{3, 3, 3, 3, 3, 3}, '{1});
+
+    note("FIFO_LEVEL rising between the fetch and the end of the frame, and in the end cycle");
+    run_levels("level 12 in the end cycle alone", '{6, 6, 6, 6, 12, 6, 6, 6, 6, 6, 6, 6}, '{1, 7});
+    run_levels("level 14 between fetch and end", '{6, 6, 14, 6, 6, 6, 6, 6, 6, 6}, '{1, 6});
+    run_levels("fetch in the cycle after an end, as the level rises", '{6, 6, 6, 6, 6, 8, 8, 8, 8, 8}, '{1, 5});
+    run_levels("level falling in the fetch cycle", '{30, 30, 30, 30, 30, 12, 12, 12, 12}, '{0, 5});
+    run_levels("the FIFO full", '{255, 256, 256, 256, 256, 256, 256, 256, 256, 0, 0, 0, 0, 0}, '{1, 5, 10});
+    $display("FIGURE fifo_rise_fetches %0d", rise_fetches);
+
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
diff -ruN a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -863,6 +863,7 @@
         break;
       end
     end
+    if (floor_probe) floor_probe_reads();
     host_finished = 1;
   endtask
 
@@ -1911,6 +1912,8 @@
 
 `include "ddc_tb_range.svh"
 `include "ddc_tb_irq.svh"
+`include "ddc_tb_floor.svh"
+`include "ddc_tb_fifo.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1932,6 +1935,8 @@
       "first_round": test_first_round();
       "range_timing": test_range_timing();
       "irq_polarity": test_irq_polarity();
+      "loop_floor": test_loop_floor();
+      "fifo_level": test_fifo_level();
       default: test_case(test_name);
     endcase
     samples.stop();
diff -ruN a/tb/ddc_tb_fifo.svh b/tb/ddc_tb_fifo.svh
--- a/tb/ddc_tb_fifo.svh
+++ b/tb/ddc_tb_fifo.svh
@@ -0,0 +1,234 @@
+// FIFO level maxima
+
+  // A record's five words raise the level in five consecutive cycles, one dump spacing
+  // (280 / LANES cycles) apart. Two reads in each round are aimed into the dumps: their
+  // fetches lie half a spacing apart and step 3 cycles a round, so over the rounds they cover
+  // every phase of the spacing and some fetch falls in a record's words whatever the phase.
+  // The level of that read tells which word it met, so from then on both reads aim at the
+  // middle word, and the run ends two rounds later.
+  localparam real FIFO_SPACING = 280.0 / LANES;
+  localparam int FIFO_ROUNDS = int'($ceil(FIFO_SPACING / 6.0)) + 1;
+  localparam real FIFO_AIM_CYCLES = 500.0;
+  localparam real FIFO_STEP_CYCLES = 3.0;
+  localparam real FIFO_MARGIN = 200.0;
+  localparam real FIFO_SKEW = 20.0;
+  localparam int FIFO_PEAK = 5 * CHANNELS - 2;
+
+  // Read stretches
+  localparam int STRETCH_OTHER = 0;
+  localparam int STRETCH_HOLD = 1;
+  localparam int STRETCH_DRAIN = 2;
+
+  typedef struct {
+    real fetch;
+    int level;
+    int largest;
+    int stretch;
+    int round;
+  } level_read_t;
+
+  int fifo_first_block;
+  int fifo_last_round = FIFO_ROUNDS - 1;
+  real fifo_aim = -1.0;
+  int fifo_reads = 0;
+  int fifo_in_words = 0;
+  int fifo_exact = 0;
+  int fifo_peaks = 0;
+  int fifo_largest = 0;
+  bit fifo_have_previous = 0;
+  level_read_t fifo_previous;
+
+  // Time from the start of a read frame to the rising edge of its bit 23. The register file
+  // fetches about three core cycles later, behind the request synchronizer.
+  function automatic real fetch_lead();
+    return spi.half_period * 47.0;
+  endfunction
+
+  function automatic real read_length();
+    return FIFO_SKEW + spi.half_period * 128.0 + 200.0;
+  endfunction
+
+  function automatic real hold_start(int round);
+    return block_edge(fifo_first_block + 4 * round);
+  endfunction
+
+  function automatic real hold_end(int round);
+    return block_edge(fifo_first_block + 4 * round + 2);
+  endfunction
+
+  function automatic real dump_block_edge(int round);
+    return block_edge(fifo_first_block + 4 * round + 1);
+  endfunction
+
+  // Cycles from a round's first dump to the dump that lies at least 950 cycles, one read,
+  // after it: each slot of a lane takes 280 cycles, and lane k dumps k * floor(280 / LANES)
+  // cycles after lane 0
+  function automatic real later_dump_cycles();
+    int dumps;
+    dumps = int'($ceil(950.0 / FIFO_SPACING));
+    return real'(280 * (dumps / LANES) + (280 / LANES) * (dumps % LANES));
+  endfunction
+
+  // Frame start that puts a fetch the given number of core cycles after the first sample of
+  // the round's dump block
+  function automatic real aimed_start(int round, int index);
+    real cycles;
+    if (fifo_aim >= 0.0) begin
+      cycles = fifo_aim + index * later_dump_cycles();
+    end else begin
+      cycles = FIFO_AIM_CYCLES + round * FIFO_STEP_CYCLES;
+      if (index > 0) cycles += ($ceil(950.0 / FIFO_SPACING) + 0.5) * FIFO_SPACING;
+    end
+    return dump_block_edge(round) + cycles * core_period - fetch_lead();
+  endfunction
+
+  // Aim at the third word of the record that a read met. Its level is 5n - 2 + w in word w
+  // of record n, the two words of the first record sent ahead being gone. The aim is moved by
+  // whole slots to 400 to 680 cycles, so that the second read still falls in the dumps.
+  function automatic void aim_at(level_read_t r);
+    int word;
+    word = (r.level + 2) % 5;
+    fifo_aim = (r.fetch - dump_block_edge(r.round)) / core_period - 3.0 + real'(3 - word);
+    while (fifo_aim >= 680.0) fifo_aim -= 280.0;
+    while (fifo_aim < 400.0) fifo_aim += 280.0;
+    if (r.round + 2 < fifo_last_round) fifo_last_round = r.round + 2;
+    note($sformatf("aiming at %0.1f cycles after the first sample of each dump block, %0d rounds in all", fifo_aim,
+                   fifo_last_round + 1));
+  endfunction
+
+  function automatic void classify(ref level_read_t r);
+    r.stretch = STRETCH_OTHER;
+    r.round = -1;
+    for (int round = 0; round < FIFO_ROUNDS; round++) begin
+      if (r.fetch >= hold_start(round) + FIFO_MARGIN && r.fetch <= hold_end(round) - FIFO_MARGIN) begin
+        r.stretch = STRETCH_HOLD;
+        r.round = round;
+      end else if (r.fetch >= hold_end(round) + FIFO_MARGIN && r.fetch <= hold_start(round + 1) - FIFO_MARGIN) begin
+        r.stretch = STRETCH_DRAIN;
+        r.round = round;
+      end
+    end
+  endfunction
+
+  // Read FIFO_LEVEL and check it against the previous read
+  task automatic read_fifo_level();
+    level_read_t r;
+    logic [31:0] data;
+    string seen;
+    r.fetch = $realtime + fetch_lead() + 3.0 * core_period;
+    read(REG_FIFO_LEVEL, data);
+    r.level = int'(data[8:0]);
+    r.largest = int'(data[24:16]);
+    classify(r);
+    fifo_reads++;
+    if (r.largest > fifo_largest) fifo_largest = r.largest;
+    seen = $sformatf("FIFO_LEVEL 0x%08h fetched at %0.3f us", data, r.fetch / 1000.0);
+    if (data[15:9] != 0 || data[31:25] != 0) fail($sformatf("%s: unused bits set", seen));
+
+    // The largest level since the last read includes the level now, and the FIFO never holds
+    // more than one round
+    if (r.largest < r.level) fail($sformatf("%s: largest level below the level now", seen));
+    if (r.largest > FIFO_PEAK) fail($sformatf("%s: largest level above the round's %0d", seen, FIFO_PEAK));
+
+    // A read restarts the maximum from the level at its fetch
+    if (fifo_have_previous) begin
+      if (r.largest < fifo_previous.level)
+        fail($sformatf("%s: largest level below %0d, the level at the previous fetch", seen, fifo_previous.level));
+
+      // The level only rises while res_ready is low, once the first record's two words have left
+      if (r.stretch == STRETCH_HOLD && fifo_previous.stretch == STRETCH_HOLD && r.round == fifo_previous.round &&
+          fifo_previous.level > 5) begin
+        fifo_exact++;
+        if (r.largest != r.level || r.level < fifo_previous.level)
+          fail($sformatf("%s after %0d with res_ready low: the largest level must be the level now", seen,
+                         fifo_previous.level));
+      end
+
+      // The level only falls while the FIFO drains, and no dump comes
+      if (r.stretch == STRETCH_DRAIN && fifo_previous.stretch == STRETCH_DRAIN && r.round == fifo_previous.round) begin
+        fifo_exact++;
+        if (r.largest != fifo_previous.level || r.level > fifo_previous.level)
+          fail($sformatf("%s after %0d while draining: the largest level must be the level at the previous fetch",
+                         seen, fifo_previous.level));
+      end
+
+      // Across the release the largest level is the whole round less the two words sent ahead
+      if (r.stretch == STRETCH_DRAIN && fifo_previous.stretch == STRETCH_HOLD && r.round == fifo_previous.round) begin
+        fifo_peaks++;
+        if (r.largest != FIFO_PEAK)
+          fail($sformatf("%s after the release: largest level %0d, the round's %0d records give %0d", seen, r.largest,
+                         CHANNELS, FIFO_PEAK));
+      end
+    end
+
+    // A read fetched while a record's words are written sees a level off the whole records
+    if (r.stretch == STRETCH_HOLD && r.level > 5 && r.level % 5 != 3) begin
+      fifo_in_words++;
+      note($sformatf("%s in round %0d, while a record is written", seen, r.round));
+      if (fifo_aim < 0.0 && r.fetch > dump_block_edge(r.round)) aim_at(r);
+    end
+    fifo_previous = r;
+    fifo_have_previous = 1;
+  endtask
+
+  // Hold res_ready low from the first sample of each block 3 mod 4 to that of the block
+  // 1 mod 4 after it, so a round's records collect while they are dumped and drain in blocks
+  // 1 and 2
+  task automatic fifo_ready_control();
+    int records_before;
+    records_before = directed_records;
+    for (int round = 0; round <= fifo_last_round + 1; round++) begin
+      wait_block(fifo_first_block + 4 * round);
+      if (round > 0 && directed_records - records_before != CHANNELS)
+        fail($sformatf("round %0d drained %0d records, every channel dumps once", round - 1,
+                       directed_records - records_before));
+      records_before = directed_records;
+      if (round > fifo_last_round) break;
+      results.ready_mode = results.READY_LOW;
+      wait_block(fifo_first_block + 4 * round + 2);
+      results.ready_mode = results.READY_HIGH;
+    end
+  endtask
+
+  task automatic test_fifo_level();
+    real finish;
+    watchdog_limit = 6.0e6;
+    spi.fixed_skew = FIFO_SKEW;
+    directed_start();
+
+    note($sformatf("every channel started, at most %0d rounds held over their dumps", FIFO_ROUNDS));
+    for (int slot = 0; slot < CHANNELS_PER_LANE; slot++) begin
+      int channels [$];
+      for (int lane = 0; lane < LANES; lane++) channels.push_back(lane * CHANNELS_PER_LANE + slot);
+      start_twins(channels, random_model(), slot + 1);
+    end
+    wait_started();
+    fifo_first_block = next_dump_block(1);
+    fork
+      fifo_ready_control();
+    join_none
+
+    // Read back to back, but for the two aimed reads of each round
+    wait_block(fifo_first_block);
+    for (int round = 0; round <= fifo_last_round; round++) begin
+      for (int index = 0; index < 2; index++) begin
+        while ($realtime + read_length() < aimed_start(round, index)) read_fifo_level();
+        if (aimed_start(round, index) > $realtime) #(aimed_start(round, index) - $realtime);
+        read_fifo_level();
+      end
+    end
+    finish = hold_start(fifo_last_round + 1) - FIFO_MARGIN;
+    while ($realtime + read_length() < finish) read_fifo_level();
+    wait_block(fifo_first_block + 4 * (fifo_last_round + 1) + 1);
+
+    $display("FIGURE fifo_level_reads %0d", fifo_reads);
+    $display("FIGURE fifo_level_reads_in_record_words %0d", fifo_in_words);
+    $display("FIGURE fifo_level_largest %0d", fifo_largest);
+    note($sformatf("%0d reads, %0d of them exact and %0d across a release", fifo_reads, fifo_exact, fifo_peaks));
+    if (fifo_in_words == 0)
+      fail("no read was fetched while a record's words were written, so a level rising in the fetch cycle went unchecked");
+    if (fifo_peaks == 0) fail("no pair of reads fell on both sides of a release");
+    if (fifo_largest != FIFO_PEAK) fail($sformatf("largest level %0d at most, the rounds give %0d", fifo_largest, FIFO_PEAK));
+    check_channel_registers("after the rounds");
+    finish_directed("fifo_level");
+  endtask
diff -ruN a/tb/ddc_tb_floor.svh b/tb/ddc_tb_floor.svh
--- a/tb/ddc_tb_floor.svh
+++ b/tb/ddc_tb_floor.svh
@@ -0,0 +1,91 @@
+// Discriminator floor
+
+  // The loop_floor case's first dump has early power zero and late power above it, so its
+  // update must fold D = -128 into channel 0's track word. The run reads lane 0's STATE
+  // word 6 (code rate and delay of slot 0) in the block before that dump's round and in the
+  // block after it, where no other update can land.
+  localparam logic [31:0] FLOOR_DELAY_STEP = 32'hFF80_0000;
+  localparam logic [31:0] FLOOR_RATE_STEP = 32'hFFFF_F800;
+
+  bit floor_probe = 0;
+  int floor_checks = 0;
+
+  function automatic logic [31:0] rate_correction(int discriminator_value, int ki);
+    logic signed [31:0] scaled;
+    scaled = 32'(discriminator_value) <<< 10;
+    return 32'(scaled >>> ki);
+  endfunction
+
+  // First record of channel 0 with early power zero and late power not
+  function automatic int floor_record();
+    for (int i = 0; i < case_count; i++) begin
+      record_t r;
+      r = expected_record(i);
+      if (record_channel(r) == 0 && power(r.w2) == 0 && power(r.w4) > 0) return i;
+    end
+    return -1;
+  endfunction
+
+  // Called by host_process after the case's last write
+  task automatic floor_probe_reads();
+    record_t floor;
+    int index;
+    int block;
+    int value;
+    int kp;
+    int ki;
+    logic [31:0] loop_word;
+    logic [31:0] delay_before;
+    logic [31:0] rate_before;
+    logic [31:0] delay_after;
+    logic [31:0] rate_after;
+
+    index = floor_record();
+    if (index < 0) begin
+      fail("the case has no record of channel 0 with early power alone zero");
+      return;
+    end
+    floor = expected_record(index);
+    block = record_block(floor);
+    value = discriminator(floor);
+    read(REG_LOOP, loop_word);
+    kp = int'(loop_word[3:0]);
+    ki = int'(loop_word[7:4]);
+    note($sformatf("floor record %0d of block %0d: E %0d, L %0d, D %0d, LOOP 0x%02h", index, block,
+                   power(floor.w2), power(floor.w4), value, loop_word[7:0]));
+    if (value != -128) fail($sformatf("D %0d for the floor record, expected -128", value));
+    if (loop_word[7:0] != 8'h62) fail($sformatf("LOOP 0x%02h, the case writes 0x62", loop_word[7:0]));
+
+    // Track word before the dump's round and after it
+    if (bench_block() >= block) begin
+      fail($sformatf("the case's writes end in block %0d, after the floor dump's block", bench_block()));
+      return;
+    end
+    wait_block(block);
+    read(state_address(0, 6, 0), delay_before);
+    read(state_address(0, 6, 1), rate_before);
+    wait_block(block + 2);
+    read(state_address(0, 6, 0), delay_after);
+    read(state_address(0, 6, 1), rate_after);
+    note($sformatf("track word of channel 0: delay %08h to %08h, code rate %08h to %08h", delay_before,
+                   delay_after, rate_before, rate_after));
+
+    floor_checks++;
+    if (delay_before !== floor.w1)
+      fail($sformatf("STATE delay %08h before the floor dump, its record gives %08h", delay_before, floor.w1));
+    if (delay_correction(value, kp) !== FLOOR_DELAY_STEP || rate_correction(value, ki) !== FLOOR_RATE_STEP)
+      fail($sformatf("corrections %08h and %08h for D %0d at kp %0d and ki %0d", delay_correction(value, kp),
+                     rate_correction(value, ki), value, kp, ki));
+    if (delay_after - delay_before !== FLOOR_DELAY_STEP)
+      fail($sformatf("the floor dump moved the delay by %08h, expected %08h", delay_after - delay_before,
+                     FLOOR_DELAY_STEP));
+    if (rate_after - rate_before !== FLOOR_RATE_STEP)
+      fail($sformatf("the floor dump moved the code rate by %08h, expected %08h", rate_after - rate_before,
+                     FLOOR_RATE_STEP));
+  endtask
+
+  task automatic test_loop_floor();
+    floor_probe = 1;
+    test_case("loop_floor");
+    if (floor_checks != 1) fail("the track word around the floor dump was not read");
+  endtask
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -53,13 +53,15 @@
   runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
         "+test=commit_phases" "+test=backpressure" "+test=disabled_load" "+test=spi_abort"
         "+test=test_mode" "+test=first_round" "+test=range_limits" "+test=range_timing"
-        "+test=irq_polarity")
+        "+test=irq_polarity" "+test=loop_floor" "+test=fifo_level")
 elif [ "$lanes" = 5 ]; then
   runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
         "+test=commit_phases" "+test=backpressure" "+test=spi_abort" "+test=test_mode"
-        "+test=first_round" "+test=lanes5" "+test=range_limits" "+test=range_timing" "+test=irq_polarity")
+        "+test=first_round" "+test=lanes5" "+test=range_limits" "+test=range_timing" "+test=irq_polarity"
+        "+test=loop_floor" "+test=fifo_level")
 else
-  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each" "+test=range_timing" "+test=irq_polarity")
+  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each" "+test=range_timing" "+test=irq_polarity"
+        "+test=loop_floor" "+test=fifo_level")
 fi
 
 # Build once
