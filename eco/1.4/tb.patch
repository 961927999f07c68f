diff -ruN a/tb/ddc_regs_irq_tb.sv b/tb/ddc_regs_irq_tb.sv
--- /dev/null
+++ b/tb/ddc_regs_irq_tb.sv
@@ -0,0 +1,478 @@
+// Register file interrupt pin testbench
+
+`timescale 1ns/1ps
+
+module ddc_regs_irq_tb #(
+  parameter int LANES = 4
+);
+  import ddc_tb_pkg::*;
+
+  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;
+  localparam logic [31:0] ACTIVE_LOW = 32'h80;
+  localparam logic [31:0] ENABLE_READ = 32'h9F;
+  localparam int RANDOM_CYCLES = 60000;
+  localparam real EDGE_TOLERANCE = 0.01;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic bus_request = 1'b0;
+  logic bus_write = 1'b0;
+  logic [15:0] bus_address = '0;
+  logic [31:0] bus_write_data = '0;
+  logic bus_done;
+  logic [31:0] bus_read_data;
+  logic pps_edge = 1'b0;
+  logic dump_dropped = 1'b0;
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
+    .pps_edge        (pps_edge),
+    .running         (1'b1),
+    .dump_valid      (1'b0),
+    .dump_dropped    (dump_dropped),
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
+  // Cycle script
+  //
+  // Inputs change 1 ns after the edge that opens a cycle and rst_n 3 ns after it. Outputs
+  // are sampled at the falling edge. A bus write or an event in cycle c shows in the
+  // registers from cycle c + 1, and the pin in cycle c + 1 takes the level that IRQ_STATUS,
+  // IRQ_ENABLE and bit 7 had in cycle c. The lanes never answer, so MODEL writes go only to
+  // lanes in reset and commits only with a target off a multiple of 4, which the register
+  // file refuses without a lane.
+
+  typedef struct {
+    bit request;
+    bit write;
+    logic [15:0] address;
+    logic [31:0] data;
+    bit drop;
+    bit pps;
+    int range_channel;
+    bit reset_fall;
+    bit reset_rise;
+  } cycle_t;
+
+  // Register state that the interface gives, held for the current cycle
+  logic [4:0] expected_status = '0;
+  logic [7:0] expected_enable = '0;
+  logic [LANES-1:0] lanes_in_reset = '0;
+  logic expected_pin = 1'b0;
+  int cycle_count = 0;
+
+  logic pin_trace [$];
+  logic [31:0] fetched;
+
+  function automatic logic level_of(logic [4:0] status_bits, logic [7:0] enable);
+    return (|(status_bits & enable[4:0])) ^ enable[7];
+  endfunction
+
+  function automatic logic [31:0] chip_id();
+    case (LANES)
+      3: return 32'h0DDC_0303;
+      4: return 32'h0DDC_0403;
+      5: return 32'h0DDC_0503;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  function automatic cycle_t idle();
+    cycle_t c;
+    c.request = 0;
+    c.write = 0;
+    c.address = '0;
+    c.data = '0;
+    c.drop = 0;
+    c.pps = 0;
+    c.range_channel = -1;
+    c.reset_fall = 0;
+    c.reset_rise = 0;
+    return c;
+  endfunction
+
+  function automatic cycle_t access(bit is_write, logic [15:0] address, logic [31:0] data = '0);
+    cycle_t c;
+    c = idle();
+    c.request = 1;
+    c.write = is_write;
+    c.address = address;
+    c.data = data;
+    return c;
+  endfunction
+
+  function automatic bit model_refused(cycle_t c);
+    int channel;
+    if (!(c.request && c.write && c.address[15:8] == 8'h10 && c.address[2:1] != 2'd3)) return 0;
+    channel = int'(c.address[7:3]);
+    return channel < CHANNELS && lanes_in_reset[channel / CHANNELS_PER_LANE];
+  endfunction
+
+  function automatic bit commit_refused(cycle_t c);
+    return c.request && c.write && c.address == REG_COMMIT && int'(c.data[28:24]) < CHANNELS;
+  endfunction
+
+  function automatic logic [31:0] expected_read(logic [15:0] address);
+    case (address)
+      REG_ID: return chip_id();
+      REG_STATUS: return {29'd0, expected_pin, 2'b00};
+      REG_IRQ_STATUS: return {27'd0, expected_status};
+      REG_IRQ_ENABLE: return {24'd0, expected_enable};
+      default: return 'x;
+    endcase
+  endfunction
+
+  // Run one cycle, check the pin and any fetch against the state, and step the state
+  task automatic run_cycle(cycle_t c);
+    logic [4:0] events;
+    logic [4:0] cleared;
+    status = '0;
+    if (c.range_channel >= 0)
+      status[c.range_channel / CHANNELS_PER_LANE].range_flags = 6'(1) << (c.range_channel % CHANNELS_PER_LANE);
+    dump_dropped = c.drop;
+    pps_edge = c.pps;
+    bus_request = c.request;
+    bus_write = c.write;
+    bus_address = c.address;
+    bus_write_data = c.data;
+    if (c.reset_fall || c.reset_rise) begin
+      #2.0;
+      rst_n = c.reset_rise;
+      if (c.reset_fall) begin
+        expected_status = '0;
+        expected_enable = '0;
+        lanes_in_reset = '0;
+        expected_pin = 1'b0;
+      end
+    end
+
+    @(negedge clk);
+    pin_trace.push_back(irq);
+    if (irq !== expected_pin)
+      fail($sformatf("cycle %0d: irq %b, expected %b (IRQ_STATUS %02h IRQ_ENABLE %02h before)", cycle_count,
+                     irq, expected_pin, expected_status, expected_enable));
+    fetched = (c.request && !c.write) ? bus_read_data : 'x;
+    if (c.request && !c.write && !$isunknown(expected_read(c.address))) begin
+      if (c.address == REG_STATUS) begin
+        if (fetched[2] !== expected_pin)
+          fail($sformatf("cycle %0d: STATUS bit 2 reads %b, irq is %b", cycle_count, fetched[2], irq));
+      end else begin
+        expect_equal($sformatf("cycle %0d: register %04h", cycle_count, c.address), fetched,
+                     expected_read(c.address));
+      end
+    end
+
+    @(posedge clk);
+    if (rst_n) begin
+      events = {c.range_channel >= 0, c.pps, commit_refused(c), model_refused(c), c.drop};
+      cleared = (c.request && c.write && c.address == REG_IRQ_STATUS) ? c.data[4:0] : 5'd0;
+      expected_pin = level_of(expected_status, expected_enable);
+      expected_status = (expected_status & ~cleared) | events;
+      if (c.request && c.write && c.address == REG_IRQ_ENABLE) expected_enable = c.data[7:0] & ENABLE_READ[7:0];
+      if (c.request && c.write && c.address == REG_CTRL) lanes_in_reset = c.data[8 +: LANES];
+    end
+    cycle_count++;
+    #1.0;
+  endtask
+
+  task automatic idle_cycles(int count);
+    repeat (count) run_cycle(idle());
+  endtask
+
+  task automatic write(logic [15:0] address, logic [31:0] data);
+    run_cycle(access(1, address, data));
+  endtask
+
+  task automatic read(logic [15:0] address);
+    run_cycle(access(0, address));
+  endtask
+
+  // Set IRQ_STATUS to exactly the given bits through its sources
+  task automatic set_status(logic [4:0] bits);
+    cycle_t c;
+    write(REG_IRQ_STATUS, 32'h1F);
+    if (bits[1]) write(model_address(0, 0, 0), 32'h1234_5678);
+    c = bits[2] ? access(1, REG_COMMIT, commit_word(1, 5, 1'b1)) : idle();
+    c.drop = bits[0];
+    c.pps = bits[3];
+    c.range_channel = bits[4] ? CHANNELS - 1 : -1;
+    run_cycle(c);
+  endtask
+
+  // Pin changes: only at a rising edge of clk or at the fall of rst_n, and once a time step
+
+  real clock_rise_time = -1.0;
+  real reset_fall_time = -1.0;
+  real change_time = -1.0;
+  int pin_changes = 0;
+  bit monitoring = 0;
+
+  always @(posedge clk) clock_rise_time = $realtime;
+  always @(negedge rst_n) reset_fall_time = $realtime;
+
+  always @(irq) begin
+    if (monitoring) begin
+      if ($realtime == change_time) fail($sformatf("irq changed twice at %0.3f ns", $realtime));
+      else if ($realtime - clock_rise_time > EDGE_TOLERANCE && $realtime - reset_fall_time > EDGE_TOLERANCE)
+        fail($sformatf("irq changed %0.3f ns after a rising edge of clk", $realtime - clock_rise_time));
+      pin_changes++;
+      change_time = $realtime;
+    end
+  end
+
+  always @(negedge rst_n) begin
+    #(EDGE_TOLERANCE);
+    if (monitoring && irq !== 1'b0) fail($sformatf("irq %b just after rst_n fell", irq));
+  end
+
+  // Model tables, written from the model in tests/cases/irq_polarity
+
+  logic [39:0] model_levels [0:255];
+  logic [31:0] model_ids [0:2];
+
+  logic [15:0] readable [4] = '{REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE};
+  int changes_before;
+  int pin_from_cycle = -1;
+  int same_cycle_changes = 0;
+  int polarity_pending = 0;
+  int polarity_idle = 0;
+  int resets = 0;
+  cycle_t c;
+
+  initial begin
+    foreach (model_levels[i]) model_levels[i] = 'x;
+    foreach (model_ids[i]) model_ids[i] = 'x;
+    $readmemh("tests/cases/irq_polarity/levels.hex", model_levels);
+    $readmemh("tests/cases/irq_polarity/id.hex", model_ids);
+    if ($isunknown(model_levels[255]) || $isunknown(model_ids[2]))
+      fail("tests/cases/irq_polarity holds no complete model tables, so the model cannot be compared");
+
+    #22.0;
+    rst_n = 1'b1;
+    monitoring = 1;
+    @(posedge clk);
+    #1.0;
+    note($sformatf("register file with %0d lanes, interrupt pin", LANES));
+
+    note("reset values and ID");
+    read(REG_ID);
+    if (model_ids[LANES - 3] !== chip_id())
+      fail($sformatf("the model gives ID 0x%08h, the interface 0x%08h", model_ids[LANES - 3], chip_id()));
+    read(REG_IRQ_ENABLE);
+    read(REG_IRQ_STATUS);
+    read(REG_STATUS);
+
+    // Every low byte of IRQ_ENABLE, with the upper bits random, against every IRQ_STATUS
+    note("IRQ_ENABLE read back and the pin for every status and enable value");
+    write(REG_CTRL, 32'h1 << 8);
+    for (int status_bits = 0; status_bits < 32; status_bits++) begin
+      set_status(5'(status_bits));
+      for (int written = 0; written < 256; written++) begin
+        write(REG_IRQ_ENABLE, {24'($urandom), 8'(written)});
+        read(REG_IRQ_ENABLE);
+        read(REG_STATUS);
+        if (model_levels[written][39:32] !== 8'(written & ENABLE_READ))
+          fail($sformatf("the model reads IRQ_ENABLE 0x%02h back as 0x%02h", written, model_levels[written][39:32]));
+        if (model_levels[written][status_bits] !== expected_pin)
+          fail($sformatf("the model gives irq %b for IRQ_STATUS %02h and IRQ_ENABLE %02h, the interface %b",
+                         model_levels[written][status_bits], status_bits, written, expected_pin));
+      end
+      read(REG_IRQ_STATUS);
+    end
+    write(REG_CTRL, 32'h0);
+    write(REG_IRQ_STATUS, 32'h1F);
+    write(REG_IRQ_ENABLE, 32'h0);
+    idle_cycles(2);
+
+    // A write of bit 7 in cycle 0 reads back from cycle 1 and inverts the pin from cycle 2
+    note("bit 7 written in cycle 0, with and without an interrupt pending");
+    for (int pending = 0; pending < 2; pending++) begin
+      for (int polarity = 0; polarity < 2; polarity++) begin
+        logic [31:0] enable_word;
+        logic level_before;
+        set_status(pending ? 5'h08 : 5'h00);
+        write(REG_IRQ_ENABLE, (polarity ? ACTIVE_LOW : 32'h0) | 32'h08);
+        idle_cycles(2);
+        level_before = irq;
+        enable_word = (polarity ? 32'h0 : ACTIVE_LOW) | 32'h08;
+        pin_trace.delete();
+        changes_before = pin_changes;
+        write(REG_IRQ_ENABLE, enable_word);
+        c = access(0, REG_IRQ_ENABLE);
+        run_cycle(c);
+        expect_equal("IRQ_ENABLE fetched in cycle 1", fetched, enable_word);
+        idle_cycles(4);
+        if (pin_trace[0] !== level_before || pin_trace[1] !== level_before || pin_trace[2] !== !level_before)
+          fail($sformatf("bit 7 %0d to %0d, %0s pending: irq %b %b %b in cycles 0 to 2", polarity, !polarity,
+                         pending ? "one" : "none", pin_trace[0], pin_trace[1], pin_trace[2]));
+        if (pin_changes - changes_before != 1)
+          fail($sformatf("irq changed %0d times after one write of bit 7", pin_changes - changes_before));
+        foreach (pin_trace[cycle])
+          if (pin_trace[cycle] !== level_before) begin
+            if (cycle > pin_from_cycle) pin_from_cycle = cycle;
+            break;
+          end
+      end
+    end
+    $display("FIGURE irq_polarity_pin_from_cycle %0d", pin_from_cycle);
+
+    // An event in the cycle of the write is seen one cycle later at the new polarity, so the
+    // pin goes from the old idle level to the new asserted one, which is the same level
+    note("an event in the cycle of a bit 7 write, and one cycle before and after it");
+    for (int offset = -2; offset <= 2; offset++) begin
+      for (int polarity = 0; polarity < 2; polarity++) begin
+        logic old_idle;
+        set_status(5'h00);
+        write(REG_IRQ_ENABLE, (polarity ? ACTIVE_LOW : 32'h0) | 32'h01);
+        idle_cycles(3);
+        old_idle = polarity;
+        pin_trace.delete();
+        changes_before = pin_changes;
+        for (int cycle = -2; cycle <= 6; cycle++) begin
+          c = (cycle == 0) ? access(1, REG_IRQ_ENABLE, (polarity ? 32'h0 : ACTIVE_LOW) | 32'h01) : idle();
+          c.drop = (cycle == offset);
+          run_cycle(c);
+        end
+        if (offset == 0) same_cycle_changes += pin_changes - changes_before;
+        if (offset == 0 && pin_changes != changes_before)
+          fail($sformatf("irq changed %0d times for a drop in the cycle of the bit 7 write, from %0s",
+                         pin_changes - changes_before, polarity ? "active low" : "active high"));
+        if (offset != 0 && pin_changes - changes_before != 2)
+          fail($sformatf("irq changed %0d times for a drop %0d cycles from the bit 7 write, expected 2",
+                         pin_changes - changes_before, offset));
+        if (pin_trace[pin_trace.size() - 1] !== old_idle)
+          fail("irq not at the asserted level of the new polarity after the drop");
+      end
+    end
+    $display("FIGURE irq_same_cycle_event_changes %0d", same_cycle_changes);
+
+    // rst_n falls mid-cycle with bit 7 set: irq falls at once and stays low until a write
+    // of bit 7, which the register file takes in the cycle in which rst_n rises
+    note("rst_n with bit 7 set, then bit 7 written in the cycle of the release");
+    for (int pending = 0; pending < 2; pending++) begin
+      set_status(pending ? 5'h10 : 5'h00);
+      write(REG_IRQ_ENABLE, ACTIVE_LOW | 32'h10);
+      idle_cycles(2);
+      changes_before = pin_changes;
+      c = idle();
+      c.reset_fall = 1;
+      run_cycle(c);
+      if (!pending && (pin_changes - changes_before != 1 || change_time != reset_fall_time))
+        fail("irq did not fall with rst_n");
+      idle_cycles(3);
+      read(REG_IRQ_ENABLE);
+      c = access(1, REG_IRQ_ENABLE, ACTIVE_LOW);
+      c.reset_rise = 1;
+      pin_trace.delete();
+      run_cycle(c);
+      idle_cycles(3);
+      if (pin_trace[0] !== 1'b0 || pin_trace[1] !== 1'b0 || pin_trace[2] !== 1'b1)
+        fail($sformatf("irq %b %b %b in the cycles from the release, expected 0 0 1", pin_trace[0], pin_trace[1],
+                       pin_trace[2]));
+      read(REG_IRQ_ENABLE);
+    end
+
+    note("CTRL writes keep bit 7 and the pin");
+    for (int pending = 0; pending < 2; pending++) begin
+      set_status(pending ? 5'h04 : 5'h00);
+      write(REG_IRQ_ENABLE, ACTIVE_LOW | 32'h04);
+      idle_cycles(2);
+      changes_before = pin_changes;
+      for (int i = 0; i < 32; i++) write(REG_CTRL, 32'h1 << i);
+      write(REG_CTRL, 32'hFFFF_FFFF);
+      write(REG_CTRL, 32'h0);
+      idle_cycles(2);
+      read(REG_IRQ_ENABLE);
+      if (pin_changes != changes_before) fail($sformatf("irq changed %0d times over CTRL writes", pin_changes - changes_before));
+    end
+
+    // Random traffic, cycle by cycle against the state
+    note($sformatf("%0d cycles of random traffic", RANDOM_CYCLES));
+    write(REG_IRQ_STATUS, 32'h1F);
+    write(REG_CTRL, 32'h0);
+    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
+      int pick;
+      pick = $urandom_range(99);
+      if (pick < 30) c = idle();
+      else if (pick < 50) c = access(0, readable[$urandom_range(3)]);
+      else if (pick < 68) begin
+        c = access(1, REG_IRQ_ENABLE, $urandom);
+        if (c.data[7] != expected_enable[7]) begin
+          if (|(expected_status & expected_enable[4:0])) polarity_pending++;
+          else polarity_idle++;
+        end
+      end else if (pick < 80) c = access(1, REG_IRQ_STATUS, $urandom);
+      else if (pick < 86) c = access(1, REG_CTRL, $urandom);
+      else if (pick < 92) c = access(1, REG_COMMIT, commit_word($urandom_range(CHANNELS - 1), 5, 1'b1));
+      else begin
+        int lane;
+        lane = $urandom_range(LANES - 1);
+        c = lanes_in_reset[lane] ? access(1, model_address(lane * CHANNELS_PER_LANE + $urandom_range(5),
+                                                           $urandom_range(2), $urandom_range(1)), $urandom)
+                                 : idle();
+      end
+
+      // Events, but none on bits 0 to 3 in the cycle of a clear, where the interface names
+      // a winner for bit 4 alone
+      if (!(c.write && c.address == REG_IRQ_STATUS)) begin
+        c.drop = $urandom_range(99) < 4;
+        c.pps = $urandom_range(99) < 4;
+      end
+      if ($urandom_range(99) < 4) c.range_channel = $urandom_range(CHANNELS - 1);
+      if ($urandom_range(999) == 0) begin
+        resets++;
+        c.reset_fall = 1;
+        run_cycle(c);
+        idle_cycles($urandom_range(3));
+        c = $urandom_range(1) ? access(1, REG_IRQ_ENABLE, $urandom) : idle();
+        c.reset_rise = 1;
+      end
+      run_cycle(c);
+    end
+    $display("FIGURE irq_random_polarity_changes_pending %0d", polarity_pending);
+    $display("FIGURE irq_random_polarity_changes_idle %0d", polarity_idle);
+    $display("FIGURE irq_random_resets %0d", resets);
+    if (polarity_pending < 100 || polarity_idle < 100 || resets < 10)
+      fail("random traffic gave too few polarity changes or resets");
+
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+  initial begin
+    #1.0e7;
+    fail("watchdog");
+    $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/ddc_regs_range_tb.sv b/tb/ddc_regs_range_tb.sv
--- a/tb/ddc_regs_range_tb.sv
+++ b/tb/ddc_regs_range_tb.sv
@@ -158,7 +158,7 @@
     #22.0;
     rst_n = 1'b1;
     note($sformatf("register file with %0d lanes, range flag of channel %0d", LANES, channel));
-    expect_read(REG_ID, {16'h0DDC, 8'(LANES), 8'h02}, "ID");
+    expect_read(REG_ID, {16'h0DDC, 8'(LANES), 8'h03}, "ID");
     expect_read(REG_CH_RANGE, 32'h0, "CH_RANGE after reset");
     expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
     write(REG_IRQ_ENABLE, RANGE_IRQ_BIT);
diff -ruN a/tb/ddc_tb.sv b/tb/ddc_tb.sv
--- a/tb/ddc_tb.sv
+++ b/tb/ddc_tb.sv
@@ -181,7 +181,7 @@
   endfunction
 
   function automatic logic [31:0] id_value();
-    return {16'h0DDC, 8'(LANES), 8'h02};
+    return {16'h0DDC, 8'(LANES), 8'h03};
   endfunction
 
   // Chip reset with smp_clk stopped, so that sample time 0 is well defined.
@@ -1128,6 +1128,27 @@
     expect_read(REG_SCRATCH, 32'h600D_CAFE);
     expect_read(REG_STATUS, 32'h0, 32'h1);
     if (lock !== 1'b0) fail("lock high with no channel enabled");
+
+    note("IRQ_ENABLE bit 7 inverts irq, and rst_n clears it");
+    write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_read(REG_IRQ_ENABLE, 32'h0000_009F);
+    if (irq !== 1'b1) fail("irq low at the low polarity with IRQ_STATUS clear");
+    expect_read(REG_STATUS, 32'h4, 32'h4);
+    write(REG_COMMIT, commit_word(0, 5, 1'b1));
+    if (irq !== 1'b0) fail("irq high at the low polarity with a refused commit enabled");
+    expect_read(REG_STATUS, 32'h0, 32'h4);
+    write(REG_IRQ_STATUS, 32'h1F);
+    if (irq !== 1'b1) fail("irq low at the low polarity after IRQ_STATUS was cleared");
+    rst_n = 1'b0;
+    #(1.0);
+    if (irq !== 1'b0) fail("irq high just after rst_n fell");
+    #(99.0);
+    rst_n = 1'b1;
+    reset_bookkeeping();
+    #(1000.0);
+    if (irq !== 1'b0) fail("irq high after rst_n with bit 7 set before it");
+    expect_read(REG_IRQ_ENABLE, 32'h0);
+    expect_read(REG_STATUS, 32'h0, 32'h4);
   endtask
 
   // Frames cut short, extra bits and chip resets inside frames
@@ -1855,6 +1876,7 @@
   endtask
 
 `include "ddc_tb_range.svh"
+`include "ddc_tb_irq.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1875,6 +1897,7 @@
       "test_mode": test_test_mode();
       "first_round": test_first_round();
       "range_timing": test_range_timing();
+      "irq_polarity": test_irq_polarity();
       default: test_case(test_name);
     endcase
     samples.stop();
diff -ruN a/tb/ddc_tb_irq.svh b/tb/ddc_tb_irq.svh
--- /dev/null
+++ b/tb/ddc_tb_irq.svh
@@ -0,0 +1,433 @@
+// Interrupt pin polarity checks
+
+  localparam logic [31:0] IRQ_ACTIVE_LOW = 32'h80;
+  localparam logic [31:0] IRQ_ENABLE_READ = 32'h9F;
+  localparam logic [31:0] STATUS_IRQ = 32'h4;
+  localparam int PIN_TRACE_CYCLES = 24;
+  localparam real EDGE_TOLERANCE = 0.01;
+
+  // Pin monitor
+  //
+  // irq is driven by a register on core_clk and cleared by rst_n, so every change must fall
+  // on a rising edge of core_clk or on the fall of rst_n, and never twice in one time step.
+
+  real core_rise_time = -1.0;
+  real reset_fall_time = -1.0;
+  real irq_change_time = -1.0;
+  int irq_changes = 0;
+
+  always @(posedge core_clk) core_rise_time = $realtime;
+  always @(negedge rst_n) reset_fall_time = $realtime;
+
+  always @(irq) begin
+    if (checks_on) begin
+      if ($realtime == irq_change_time)
+        fail($sformatf("irq changed twice at %0.3f ns", $realtime));
+      else if ($realtime - core_rise_time > EDGE_TOLERANCE && $realtime - reset_fall_time > EDGE_TOLERANCE)
+        fail($sformatf("irq changed to %b %0.3f ns after a rising edge of core_clk", irq,
+                       $realtime - core_rise_time));
+      irq_changes++;
+      irq_change_time = $realtime;
+    end
+  end
+
+  always @(negedge rst_n) begin
+    if (checks_on) begin
+      #(EDGE_TOLERANCE);
+      if (irq !== 1'b0) fail($sformatf("irq %b just after rst_n fell", irq));
+    end
+  end
+
+  // Levels as the interface gives them
+
+  function automatic logic irq_level(logic [31:0] status, logic [31:0] enable);
+    return (|(status[4:0] & enable[4:0])) ^ enable[7];
+  endfunction
+
+  function automatic logic [31:0] revision_3_id();
+    case (LANES)
+      3: return 32'h0DDC_0303;
+      4: return 32'h0DDC_0403;
+      5: return 32'h0DDC_0503;
+      default: return 32'hFFFF_FFFF;
+    endcase
+  endfunction
+
+  // Model tables
+  //
+  // levels.hex has one line for each low byte written to IRQ_ENABLE: the read back in bits
+  // 39:32 and the pin's level for IRQ_STATUS s in bit s. id.hex holds ID at 3, 4 and 5 lanes.
+
+  logic [39:0] model_levels [0:255];
+  logic [31:0] model_ids [0:2];
+
+  task automatic check_model_tables();
+    string folder;
+    int mismatches;
+    folder = {case_root, "/irq_polarity"};
+    if (!file_exists({folder, "/levels.hex"}) || !file_exists({folder, "/id.hex"})) begin
+      fail($sformatf("%s lacks levels.hex or id.hex, so the model cannot be compared", folder));
+      return;
+    end
+    foreach (model_levels[i]) model_levels[i] = 'x;
+    foreach (model_ids[i]) model_ids[i] = 'x;
+    $readmemh({folder, "/levels.hex"}, model_levels);
+    $readmemh({folder, "/id.hex"}, model_ids);
+    mismatches = 0;
+    for (int written = 0; written < 256; written++) begin
+      if (model_levels[written][39:32] !== 8'(written & IRQ_ENABLE_READ)) mismatches++;
+      for (int status = 0; status < 32; status++)
+        if (model_levels[written][status] !== irq_level(status, written)) mismatches++;
+    end
+    if (mismatches > 0) fail($sformatf("the model's level table differs from the interface in %0d entries", mismatches));
+    if (model_ids[LANES - 3] !== revision_3_id())
+      fail($sformatf("the model gives ID 0x%08h at %0d lanes, the interface 0x%08h", model_ids[LANES - 3],
+                     LANES, revision_3_id()));
+    note($sformatf("model: ID 0x%08h, IRQ_ENABLE reads 0x%02h after a write of 0xFF", model_ids[LANES - 3],
+                   model_levels[255][39:32]));
+  endtask
+
+  // Pin steps
+
+  int irq_latencies [$];
+
+  // Write a register and sample irq at each falling edge of core_clk for 24 cycles from the
+  // frame's last bit. The level must reach the expected one with one change at most.
+  task automatic pin_write(string what, logic [15:0] address, logic [31:0] data, logic expected);
+    logic level_before;
+    logic trace [PIN_TRACE_CYCLES];
+    int changes;
+    int steps;
+    int latency;
+    changes = irq_changes;
+    level_before = irq;
+    fork
+      write(address, data);
+      begin
+        @(spi.last_bit);
+        level_before = irq;
+        for (int cycle = 0; cycle < PIN_TRACE_CYCLES; cycle++) begin
+          @(negedge core_clk);
+          trace[cycle] = irq;
+        end
+      end
+    join
+    steps = 0;
+    latency = -1;
+    for (int cycle = 0; cycle < PIN_TRACE_CYCLES; cycle++)
+      if (trace[cycle] !== ((cycle == 0) ? level_before : trace[cycle - 1])) begin
+        steps++;
+        if (latency < 0) latency = cycle + 1;
+      end
+    if (trace[PIN_TRACE_CYCLES - 1] !== expected || irq !== expected)
+      fail($sformatf("%s: irq %b after the write, expected %b", what, irq, expected));
+    if (steps != int'(level_before !== expected))
+      fail($sformatf("%s: irq took %0d steps in the cycles after the write, expected %0d", what, steps,
+                     int'(level_before !== expected)));
+    if (irq_changes - changes != steps)
+      fail($sformatf("%s: irq changed %0d times, its cycle samples show %0d", what, irq_changes - changes, steps));
+    if (latency > 0) irq_latencies.push_back(latency);
+  endtask
+
+  task automatic expect_pin_read(string what, logic expected);
+    logic [31:0] data;
+    read(REG_STATUS, data);
+    if (data[2] !== expected) fail($sformatf("%s: STATUS bit 2 reads %b, expected %b", what, data[2], expected));
+    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
+  endtask
+
+  // Interrupt sources
+
+  // Hold the results path in reset over the dumps of one round
+  task automatic drop_round();
+    int block;
+    block = next_dump_block(1);
+    samples.wait_sample((block + 1) * SAMPLES_PER_BLOCK - 200);
+    cut_window = 1'b1;
+    write(REG_CTRL, CTRL_RESULTS);
+    results_window = 1'b1;
+    wait_block(block + 2);
+    fork
+      begin
+        @(spi.last_bit);
+        results_window = 1'b0;
+      end
+    join_none
+    write(REG_CTRL, 32'h0);
+    #(1000.0);
+    cut_window = 1'b0;
+  endtask
+
+  task automatic pulse_pps();
+    pps = 1'b1;
+    samples.wait_sample(samples.sample_time + 8);
+    pps = 1'b0;
+  endtask
+
+  task automatic raise_source(int index);
+    case (index)
+      IRQ_DROP: drop_round();
+      IRQ_SHADOW_REFUSED: begin
+        write(REG_CTRL, 32'h1 << 8);
+        write(model_address(1, 0, 0), 32'h5A5A_5A5A);
+        write(REG_CTRL, 32'h0);
+      end
+      IRQ_COMMIT_REFUSED: write(REG_COMMIT, commit_word(1, 5, 1'b1));
+      IRQ_PPS: pulse_pps();
+      default: fail($sformatf("no source for IRQ_STATUS bit %0d", index));
+    endcase
+  endtask
+
+  // Raise a source and require one change of irq at most, to the expected level
+  task automatic raise_expect(int index, logic expected, string what);
+    int changes;
+    logic level_before;
+    changes = irq_changes;
+    level_before = irq;
+    raise_source(index);
+    wait_cycles(40);
+    if (irq !== expected) fail($sformatf("%s: irq %b, expected %b", what, irq, expected));
+    if (irq_changes - changes != int'(level_before !== expected))
+      fail($sformatf("%s: irq changed %0d times, expected %0d", what, irq_changes - changes,
+                     int'(level_before !== expected)));
+  endtask
+
+  // One source in both polarities: raised at the high one, inverted, cleared, raised at the
+  // low one, then masked by the other enables
+  task automatic source_both_polarities(int index);
+    logic [31:0] source;
+    logic [31:0] others;
+    string name;
+    source = 32'h1 << index;
+    others = 32'h1F & ~source;
+    name = $sformatf("IRQ_STATUS bit %0d", index);
+    note($sformatf("%s in both polarities", name));
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    pin_write({name, " enabled, active high"}, REG_IRQ_ENABLE, source, 1'b0);
+    raise_expect(index, 1'b1, {name, " raised, active high"});
+    expect_read(REG_IRQ_STATUS, source);
+    expect_pin_read({name, " asserted, active high"}, 1'b1);
+    pin_write({name, " asserted, bit 7 set"}, REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | source, 1'b0);
+    expect_pin_read({name, " asserted, active low"}, 1'b0);
+    pin_write({name, " cleared, active low"}, REG_IRQ_STATUS, source, 1'b1);
+    expect_pin_read({name, " clear, active low"}, 1'b1);
+    raise_expect(index, 1'b0, {name, " raised, active low"});
+    expect_read(REG_IRQ_STATUS, source);
+    expect_pin_read({name, " asserted, active low"}, 1'b0);
+    pin_write({name, " masked, active low"}, REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | others, 1'b1);
+    pin_write({name, " masked, active high"}, REG_IRQ_ENABLE, others, 1'b0);
+    pin_write({name, " cleared while masked"}, REG_IRQ_STATUS, source, 1'b0);
+    pin_write("enables off", REG_IRQ_ENABLE, 32'h0, 1'b0);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+  endtask
+
+  // The far channel of the range checks flags IRQ_STATUS bit 4 at every visit, so its
+  // steps are placed between visits
+  task automatic range_both_polarities();
+    model_t far_model;
+    int target;
+    int block;
+    int changes;
+    real fall;
+    note("IRQ_STATUS bit 4 in both polarities, from a channel far out of range");
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    pin_write("bit 4 enabled, active high", REG_IRQ_ENABLE, RANGE_IRQ_BIT, 1'b0);
+    far_model = random_model();
+    far_model.word0[31:0] = 32'h0;
+    far_model.word1[31:0] = OUTSIDE_DELAY;
+    channel_quiet_after[RANGE_CHANNEL] = 1.0e12;
+    load_model(RANGE_CHANNEL, far_model);
+    target = next_target(1);
+    changes = irq_changes;
+    write(REG_COMMIT, commit_word(RANGE_CHANNEL, target, 1'b1));
+    wait_block(target + 2);
+    if (irq !== 1'b1 || irq_changes - changes != 1 || irq_change_time < block_edge(target + 1)) begin
+      fail($sformatf("irq %b after %0d changes at the fresh start out of range in block %0d", irq,
+                     irq_changes - changes, target));
+      range_offset = 0.5 * SAMPLES_PER_BLOCK * samples.PERIOD;
+    end else begin
+      range_offset = irq_change_time - block_edge(target + 1);
+    end
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+    expect_pin_read("bit 4 asserted, active high", 1'b1);
+    pin_write("bit 4 asserted, bit 7 set", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | RANGE_IRQ_BIT, 1'b0);
+    expect_pin_read("bit 4 asserted, active low", 1'b0);
+
+    after_range_visit(block);
+    pin_write("bit 4 cleared between visits, active low", REG_IRQ_STATUS, RANGE_IRQ_BIT, 1'b1);
+    changes = irq_changes;
+    after_range_visit(block);
+    fall = irq_change_time - block_edge(block);
+    if (irq !== 1'b0 || irq_changes - changes != 1)
+      fail($sformatf("irq %b after %0d changes at the visit after the clear, expected one fall", irq,
+                     irq_changes - changes));
+    else if (fall < range_offset - 2.0 * core_period || fall > range_offset + 2.0 * core_period)
+      fail($sformatf("irq fell %0.1f ns after the first sample of block %0d, it rose %0.1f ns after it",
+                     fall, block, range_offset));
+    expect_read(REG_IRQ_STATUS, RANGE_IRQ_BIT);
+    pin_write("bit 4 masked, active low", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | 32'h0F, 1'b1);
+    pin_write("bit 4 masked, active high", REG_IRQ_ENABLE, 32'h0F, 1'b0);
+  endtask
+
+  // Run
+
+  task automatic test_irq_polarity();
+    model_t model_a;
+    int channels [$];
+    int changes;
+    int shortest;
+    int longest;
+    logic [31:0] patterns [$];
+    logic [31:0] data;
+    watchdog_limit = 5.0e6;
+    directed_mode = 1;
+    for (int c = 0; c < CHANNELS; c++) begin
+      channel_group[c] = -1;
+      channel_records[c] = 0;
+    end
+    epoch = 0;
+    samples.fill_random(samples.CAPACITY);
+    scoreboard();
+    check_model_tables();
+    power_on();
+
+    note("reset values and ID");
+    if (irq !== 1'b0) fail("irq high after reset");
+    expect_read(REG_ID, revision_3_id());
+    expect_read(REG_IRQ_ENABLE, 32'h0);
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    expect_pin_read("after reset", 1'b0);
+
+    note("IRQ_ENABLE keeps bits 4:0 and 7, and bit 7 alone sets the idle level");
+    patterns = '{32'hFFFF_FFFF, 32'h0000_0060, 32'h0000_0080, 32'hFFFF_FF7F, 32'h0000_00E0, 32'h8000_0000,
+                 32'hFFFF_FF95, 32'h0000_009F, 32'h0000_0000};
+    foreach (patterns[i]) begin
+      pin_write($sformatf("IRQ_ENABLE 0x%08h", patterns[i]), REG_IRQ_ENABLE, patterns[i],
+                irq_level(32'h0, patterns[i]));
+      expect_read(REG_IRQ_ENABLE, patterns[i] & IRQ_ENABLE_READ);
+      expect_pin_read($sformatf("IRQ_ENABLE 0x%08h", patterns[i]), irq_level(32'h0, patterns[i]));
+    end
+
+    note("CTRL resets keep bit 7 and the pin, idle and asserted");
+    for (int pending = 0; pending < 2; pending++) begin
+      logic [31:0] enable;
+      logic level;
+      enable = IRQ_ACTIVE_LOW | (pending ? (32'h1 << IRQ_COMMIT_REFUSED) : 32'h0);
+      if (pending) write(REG_COMMIT, commit_word(1, 5, 1'b1));
+      level = !pending;
+      pin_write("bit 7 set before the CTRL resets", REG_IRQ_ENABLE, enable, level);
+      changes = irq_changes;
+      foreach (ctrl_bits[i]) write(REG_CTRL, ctrl_bits[i]);
+      write(REG_CTRL, ctrl_all());
+      wait_cycles(200);
+      write(REG_CTRL, 32'h0);
+      wait_cycles(40);
+      if (irq_changes != changes) fail($sformatf("irq changed %0d times over the CTRL resets", irq_changes - changes));
+      expect_read(REG_IRQ_ENABLE, enable);
+      expect_pin_read("after the CTRL resets", level);
+    end
+    pin_write("refused commit cleared, active low", REG_IRQ_STATUS, 32'h1F, 1'b1);
+    pin_write("bit 7 cleared", REG_IRQ_ENABLE, 32'h0, 1'b0);
+
+    source_both_polarities(IRQ_SHADOW_REFUSED);
+    source_both_polarities(IRQ_COMMIT_REFUSED);
+
+    note("polarity changes with and without an interrupt pending, against enable changes");
+    irq_latencies.delete();
+    pin_write("polarity low, none pending", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW, 1'b1);
+    pin_write("polarity high, none pending", REG_IRQ_ENABLE, 32'h0, 1'b0);
+    raise_expect(IRQ_COMMIT_REFUSED, 1'b0, "refused commit with its enable clear");
+    pin_write("polarity low, pending but masked", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW, 1'b1);
+    pin_write("enable at the low polarity", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | 32'h4, 1'b0);
+    pin_write("polarity high, pending", REG_IRQ_ENABLE, 32'h4, 1'b1);
+    pin_write("polarity low, pending", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | 32'h4, 1'b0);
+    pin_write("polarity high, pending", REG_IRQ_ENABLE, 32'h4, 1'b1);
+    pin_write("enable off at the high polarity", REG_IRQ_ENABLE, 32'h0, 1'b0);
+    pin_write("polarity and enable together", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | 32'h4, 1'b0);
+    pin_write("clear at the low polarity", REG_IRQ_STATUS, 32'h4, 1'b1);
+    pin_write("enables off", REG_IRQ_ENABLE, 32'h0, 1'b0);
+    shortest = PIN_TRACE_CYCLES;
+    longest = 0;
+    foreach (irq_latencies[i]) begin
+      if (irq_latencies[i] < shortest) shortest = irq_latencies[i];
+      if (irq_latencies[i] > longest) longest = irq_latencies[i];
+    end
+    $display("FIGURE irq_write_to_pin_min_cycles %0d", shortest);
+    $display("FIGURE irq_write_to_pin_max_cycles %0d", longest);
+    if (irq_latencies.size() != 10 || longest - shortest > 1)
+      fail($sformatf("%0d pin changes after writes took %0d to %0d cycles from the last bit",
+                     irq_latencies.size(), shortest, longest));
+
+    note("samples and records start");
+    samples.start(1);
+    source_both_polarities(IRQ_PPS);
+    model_a = random_model();
+    for (int lane = 0; lane < LANES; lane++) channels.push_back(lane * CHANNELS_PER_LANE);
+    start_twins(channels, model_a, 1);
+    wait_started();
+    drops_allowed = 1;
+    source_both_polarities(IRQ_DROP);
+    wait_block(next_dump_block(1) + 2);
+    read(REG_DROPS, data);
+    expect_equal("DROPS against the gaps in sequence", data, sequence_gaps);
+    drops_allowed = 0;
+    range_both_polarities();
+
+    note("rst_n with bit 4 pending at the low polarity, then bit 7 in the first frame after it");
+    pin_write("bit 4 pending, active low", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | RANGE_IRQ_BIT, 1'b0);
+    wait_record_start(70000.0);
+    #(300.0);
+    changes = irq_changes;
+    rst_n = 1'b0;
+    fork
+      samples.stop();
+      #(100.0);
+    join
+    rst_n = 1'b1;
+    reset_bookkeeping();
+    fork
+      pin_write("bit 7 in the first frame after rst_n", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW, 1'b1);
+      begin
+        #(1.0);
+        samples.start(1);
+      end
+    join
+    if (irq_changes - changes != 1)
+      fail($sformatf("irq changed %0d times from the fall of rst_n to the write of bit 7", irq_changes - changes));
+    if (irq_change_time < spi.last_bit_time) fail("irq rose before the write of bit 7 ended");
+    expect_read(REG_ID, revision_3_id());
+    expect_read(REG_IRQ_STATUS, 32'h0);
+    expect_read(REG_IRQ_ENABLE, IRQ_ACTIVE_LOW);
+    expect_pin_read("after the write of bit 7", 1'b1);
+
+    note("records again, then rst_n inside a write of IRQ_ENABLE at the low polarity");
+    start_twins(channels, model_a, 2);
+    wait_started();
+    wait_record_start(70000.0);
+    changes = irq_changes;
+    fork
+      write(REG_IRQ_ENABLE, IRQ_ACTIVE_LOW);
+      begin
+        #(300.0);
+        rst_n = 1'b0;
+        #(EDGE_TOLERANCE);
+        if (irq_change_time != reset_fall_time || irq !== 1'b0) fail("irq did not fall with rst_n");
+        fork
+          samples.stop();
+          #(100.0 - EDGE_TOLERANCE);
+        join
+        rst_n = 1'b1;
+      end
+    join
+    reset_bookkeeping();
+    samples.start(1);
+    expect_read(REG_ID, revision_3_id());
+    expect_read(REG_IRQ_ENABLE, 32'h0);
+    expect_pin_read("after the reset that cut the write", 1'b0);
+    pin_write("IRQ_ENABLE without bit 7 after rst_n", REG_IRQ_ENABLE, 32'h1F, 1'b0);
+    if (irq_changes - changes != 1)
+      fail($sformatf("irq changed %0d times from the fall of rst_n to the write of bit 7", irq_changes - changes));
+    pin_write("bit 7 set again", REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | 32'h1F, 1'b1);
+    expect_read(REG_IRQ_ENABLE, IRQ_ACTIVE_LOW | 32'h1F);
+    finish_directed("irq_polarity");
+  endtask
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -45,9 +45,10 @@
 elif [ "$lanes" = 4 ]; then
   runs=("+test=workload" "+test=registers" "+test=reset_each" "+test=reset_all +seed=3"
         "+test=commit_phases" "+test=backpressure" "+test=disabled_load" "+test=spi_abort"
-        "+test=test_mode" "+test=first_round" "+test=range_limits" "+test=range_timing")
+        "+test=test_mode" "+test=first_round" "+test=range_limits" "+test=range_timing"
+        "+test=irq_polarity")
 else
-  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each" "+test=range_timing")
+  runs=("+test=lanes${lanes}" "+test=registers" "+test=reset_each" "+test=range_timing" "+test=irq_polarity")
 fi
 
 # Build once
@@ -84,30 +85,32 @@
   fi
 done
 
-# Register file bench at the same lane count, with the full set of runs only
+# Register file benches at the same lane count, with the full set of runs only
 if [ $# -eq 0 ]; then
-  unit=$build/regs_range
-  log="$unit.log"
-  echo "building and running the register file bench with LANES=$lanes in $unit"
-  start=$(date +%s.%N)
-  if verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
-       -GLANES="$lanes" --top-module ddc_regs_range_tb -Mdir "$unit" -o ddc_regs_range_tb \
-       $models rtl/ddc_pkg.sv rtl/ddc_clock_gate.sv rtl/ddc_revision_cell.sv rtl/ddc_regs.sv tb/ddc_tb_pkg.sv \
-       tb/ddc_regs_range_tb.sv \
-       > "$unit.build.log" 2>&1; then
-    "$unit/ddc_regs_range_tb" > "$log" 2>&1
-  else
-    echo "build failed, see $unit.build.log" > "$log"
-  fi
-  seconds=$(echo "$(date +%s.%N) - $start" | bc)
-  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
-    passed=$((passed + 1))
-    printf 'PASS  %-28s %6.2f s\n' "regs_range" "$seconds"
-  else
-    failed=$((failed + 1))
-    printf 'FAIL  %-28s %6.2f s  %s\n' "regs_range" "$seconds" "$log"
-    grep -m 5 -E '^ERROR|%Error|build failed' "$log" | sed 's/^/      /'
-  fi
+  for name in regs_range regs_irq; do
+    unit=$build/$name
+    log="$unit.log"
+    echo "building and running the register file bench ddc_${name}_tb with LANES=$lanes in $unit"
+    start=$(date +%s.%N)
+    if verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
+         -GLANES="$lanes" --top-module "ddc_${name}_tb" -Mdir "$unit" -o "ddc_${name}_tb" \
+         $models rtl/ddc_pkg.sv rtl/ddc_clock_gate.sv rtl/ddc_revision_cell.sv rtl/ddc_regs.sv tb/ddc_tb_pkg.sv \
+         "tb/ddc_${name}_tb.sv" \
+         > "$unit.build.log" 2>&1; then
+      "$unit/ddc_${name}_tb" > "$log" 2>&1
+    else
+      echo "build failed, see $unit.build.log" > "$log"
+    fi
+    seconds=$(echo "$(date +%s.%N) - $start" | bc)
+    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
+      passed=$((passed + 1))
+      printf 'PASS  %-28s %6.2f s\n' "$name" "$seconds"
+    else
+      failed=$((failed + 1))
+      printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "$log"
+      grep -m 5 -E '^ERROR|%Error|build failed' "$log" | sed 's/^/      /'
+    fi
+  done
 fi
 
 echo "$passed passed, $failed failed"
