// Tarija-DDC top-level testbench

`timescale 1ns/1ps

module ddc_tb #(
  parameter int LANES = 4
);
  import ddc_tb_pkg::*;

  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;
  localparam real RES_PERIOD = 20.0;
  localparam int WINDOW_CYCLES = 40000;
  localparam int HOST_CAPACITY = 3 * 4096;
  localparam int RECORD_CAPACITY = 5 * 8192;

  // Channel states of the directed runs
  localparam int IDLE = 0;
  localparam int RUNNING = 1;

  real core_period = 7.2727;
  int sweep_steps = 16;
  int word_step = 1;
  int seed = 1;
  string test_name = "workload";
  string case_root = "tests/cases";
  bit done = 0;
  int core_cycles = 0;
  real watchdog_limit = 1.0e6;

  // Pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic pps = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic res_clk = 1'b0;
  wire irq;
  wire lock;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire smp_clk;
  wire [7:0] smp_i;
  wire [7:0] smp_q;
  wire [7:0] res_data;
  wire res_valid;
  wire res_start;
  wire res_ready;

  // Output checks
  logic checks_on = 1'b0;
  logic results_window = 1'b0;
  logic cut_window = 1'b0;
  wire results_idle = checks_on && (!rst_n || results_window);

  ddc_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .pps       (pps),
    .irq       (irq),
    .lock      (lock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .smp_clk   (smp_clk),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .res_clk   (res_clk),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_start (res_start),
    .res_ready (res_ready)
  );

  ddc_tb_spi spi (
    .check_enable (checks_on),
    .reset_n      (rst_n),
    .sclk         (spi_sclk),
    .cs_n         (spi_cs_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso)
  );

  ddc_tb_samples samples (
    .smp_clk (smp_clk),
    .smp_i   (smp_i),
    .smp_q   (smp_q)
  );

  ddc_tb_results results (
    .res_clk       (res_clk),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_start     (res_start),
    .res_ready     (res_ready),
    .check_enable  (checks_on),
    .idle_expected (results_idle),
    .cut_allowed   (cut_window || !rst_n)
  );

  // Clocks, watchdog and pin monitors

  task automatic run_clocks();
    fork
      begin
        #(real'($urandom_range(999)) * core_period / 1000.0);
        while (!done) begin
          #(core_period / 2.0);
          core_clk = ~core_clk;
        end
      end
      begin
        #(real'($urandom_range(999)) * RES_PERIOD / 1000.0);
        while (!done) begin
          #(RES_PERIOD / 2.0);
          res_clk = ~res_clk;
        end
      end
      begin
        while (!done && $realtime < watchdog_limit) #(1000.0);
        if (!done) begin
          fail($sformatf("watchdog: test %s still running at %0.1f us", test_name,
                         watchdog_limit / 1000.0));
          $display("BENCH FAIL (%0d errors)", errors);
          $finish;
        end
      end
    join_none
  endtask

  always @(posedge core_clk) begin
    core_cycles++;
    if (checks_on) begin
      if ($isunknown({irq, lock}))
        fail($sformatf("irq %b lock %b unknown", irq, lock));
      else if (!rst_n && (irq !== 1'b0 || lock !== 1'b0))
        fail($sformatf("irq %b lock %b in reset", irq, lock));
    end
  end

  // Hold scan_en low outside test mode. The functional constraints leave
  // the scan data pins' hold unchecked, which is sound only while it is.
  always @(posedge core_clk) begin
    if (!test_mode && scan_en !== 1'b0)
      fail($sformatf("scan_en %b in functional mode", scan_en));
  end

  // Common steps

  function automatic int bench_block();
    return (samples.sample_time < 0) ? 0 : samples.sample_time / SAMPLES_PER_BLOCK;
  endfunction

  task automatic wait_block(int block);
    samples.wait_sample(block * SAMPLES_PER_BLOCK);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    spi.expect_read(address, expected, mask);
  endtask

  function automatic logic [31:0] ctrl_all();
    return CTRL_CAPTURE | CTRL_RESULTS | (((32'd1 << LANES) - 32'd1) << 8);
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h0DDC, 8'(LANES), 8'h01};
  endfunction

  // Chip reset with smp_clk stopped, so that sample time 0 is well defined.
  // Outputs are judged from halfway through the reset, once the reset
  // synchronizers have seen a clock edge.
  task automatic power_on(real low_time = 200.0);
    samples.stop();
    rst_n = 1'b0;
    #(low_time / 2.0);
    checks_on = 1'b1;
    #(low_time / 2.0);
    rst_n = 1'b1;
    reset_bookkeeping();
    #(1000.0);
  endtask

  // Case files

  logic [31:0] case_meta [0:7];
  logic [31:0] case_host [0:HOST_CAPACITY-1];
  logic [31:0] case_records [0:RECORD_CAPACITY-1];
  int case_samples = 0;
  int case_operations = 0;
  int case_count = 0;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic load_case(string name, output bit ok);
    string directory;
    string files [4];
    directory = {case_root, "/", name};
    files = '{"meta.hex", "samples.hex", "host.hex", "records.hex"};
    ok = 0;
    foreach (files[i]) begin
      if (!file_exists({directory, "/", files[i]})) begin
        fail($sformatf("case %s has no %s, so the run cannot check anything", name, files[i]));
        return;
      end
    end
    foreach (case_meta[i]) case_meta[i] = 'x;
    $readmemh({directory, "/meta.hex"}, case_meta);
    if ($isunknown(case_meta[6])) begin
      fail($sformatf("case %s: meta.hex holds fewer than 8 values", name));
      return;
    end
    case_samples = int'(case_meta[0]);
    case_operations = int'(case_meta[1]);
    case_count = int'(case_meta[2]);
    if (int'(case_meta[3]) != LANES) begin
      fail($sformatf("case %s is for %0d lanes, the chip has %0d", name, case_meta[3], LANES));
      return;
    end
    if (case_samples > samples.CAPACITY || 3 * case_operations > HOST_CAPACITY ||
        5 * case_count > RECORD_CAPACITY) begin
      fail($sformatf("case %s is larger than the testbench holds", name));
      return;
    end
    $readmemh({directory, "/samples.hex"}, samples.stream);
    samples.length = case_samples;
    if (case_operations > 0) $readmemh({directory, "/host.hex"}, case_host);
    if (case_count > 0) $readmemh({directory, "/records.hex"}, case_records);
    if (case_samples > 0 && $isunknown(samples.stream[case_samples - 1]))
      fail($sformatf("case %s: samples.hex is shorter than %0d", name, case_samples));
    if (case_count > 0 && $isunknown(case_records[5 * case_count - 1]))
      fail($sformatf("case %s: records.hex is shorter than %0d records", name, case_count));
    note($sformatf("case %s: %0d samples, %0d host operations, %0d records", name,
                   case_samples, case_operations, case_count));
    ok = 1;
  endtask

  // Scoreboard against the case's records

  int expected_next = 0;
  int case_matched = 0;
  int case_gaps = 0;
  int case_beyond = 0;
  int case_mismatches = 0;
  bit case_drops_allowed = 0;
  bit case_stream_ended = 0;
  real window_open_time = -1.0;
  real window_close_time = -1.0;
  int window_matched = 0;
  int case_lock_count [32];

  function automatic record_t expected_record(int index);
    record_t r;
    r.w0 = case_records[5 * index];
    r.w1 = case_records[5 * index + 1];
    r.w2 = case_records[5 * index + 2];
    r.w3 = case_records[5 * index + 3];
    r.w4 = case_records[5 * index + 4];
    return r;
  endfunction

  function automatic void check_case_record(record_t r, real arrival);
    int index;
    record_t expected;
    index = expected_next + ((record_sequence(r) - expected_next) & 255);
    if (index >= case_count) begin
      if (case_stream_ended) case_beyond++;
      else fail($sformatf("record beyond the case's %0d records: %s", case_count, describe(r)));
      return;
    end
    if (index > expected_next) begin
      if (!case_drops_allowed)
        fail($sformatf("records %0d to %0d of the case are missing", expected_next, index - 1));
      case_gaps += index - expected_next;
    end
    expected = expected_record(index);
    if (record_channel(expected) < 32) begin
      int channel;
      channel = record_channel(expected);
      if (expected.w0[25] === 1'b1) case_lock_count[channel] = lock_vote(expected) ? 1 : 0;
      else if (!lock_vote(expected)) case_lock_count[channel] = 0;
      else if (case_lock_count[channel] < 3) case_lock_count[channel]++;
    end
    if (r !== expected) begin
      case_mismatches++;
      fail($sformatf("record %0d differs from the model\n      seen     %s\n      expected %s",
                     index, describe(r), describe(expected)));
    end else begin
      case_matched++;
      if (window_open_time >= 0.0 && arrival >= window_open_time && arrival <= window_close_time)
        window_matched++;
    end
    expected_next = index + 1;
  endfunction

  // Scoreboard of the directed runs

  model_t channel_model [CHANNELS];
  longint channel_group [CHANNELS];
  int channel_state [CHANNELS];
  int channel_target [CHANNELS];
  int channel_target_epoch [CHANNELS];
  int channel_bank [CHANNELS];
  int channel_new_bank [CHANNELS];
  real channel_quiet_after [CHANNELS];
  record_t channel_last [CHANNELS];
  int channel_last_epoch [CHANNELS];
  bit channel_has_last [CHANNELS];
  int channel_lock_count [CHANNELS];
  bit channel_lock_known [CHANNELS];
  int channel_records [CHANNELS];
  bit channel_replay [CHANNELS];

  real valid_rise_time = -1.0;
  real valid_fall_time = -1.0;
  bit replay_recording = 1;

  always @(posedge res_valid) valid_rise_time = $realtime;
  always @(negedge res_valid) valid_fall_time = $realtime;

  record_t twin_reference [longint];
  record_t replay_reference [int];
  int replay_source = -1;
  int replay_epoch = -1;

  int epoch = 0;
  int next_sequence = 0;
  int sequence_gaps = 0;
  bit drops_allowed = 0;
  int last_order_key = -1;
  int last_order_block = -1;
  int last_order_epoch = -1;
  int loop_kp = 2;
  int directed_records = 0;
  int chain_checks = 0;
  int twin_checks = 0;
  int first_checks = 0;
  int replay_checks = 0;
  bit directed_mode = 0;

  function automatic void reset_bookkeeping();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_state[c] = IDLE;
      channel_target[c] = -1;
      channel_bank[c] = 0;
      channel_quiet_after[c] = $realtime;
      channel_has_last[c] = 0;
      channel_lock_count[c] = 0;
      channel_lock_known[c] = 1;
      channel_replay[c] = 0;
    end
    epoch++;
    next_sequence = 0;
    loop_kp = 2;
    last_order_block = -1;
  endfunction

  // Lane k resets its channels' enables, pending commits and banks
  function automatic void lane_reset_bookkeeping(int lane);
    for (int c = lane * CHANNELS_PER_LANE; c < (lane + 1) * CHANNELS_PER_LANE; c++) begin
      channel_state[c] = IDLE;
      channel_target[c] = -1;
      channel_bank[c] = 0;
      channel_quiet_after[c] = $realtime + 30000.0;
      channel_has_last[c] = 0;
    end
  endfunction

  function automatic logic [31:0] first_delay(model_t m);
    return m.word1[31:0] + (m.word0[31:0] << 10);
  endfunction

  function automatic void check_directed_record(record_t r);
    int channel;
    int block;
    int key;
    int gap;
    bit new_model;
    longint twin_key;
    channel = record_channel(r);
    block = record_block(r);
    directed_records++;

    // Sequence numbers count every dump
    gap = (record_sequence(r) - next_sequence) & 255;
    if (gap != 0) begin
      if (!drops_allowed)
        fail($sformatf("%0d records missing before %s", gap, describe(r)));
      sequence_gaps += gap;
    end
    next_sequence = (record_sequence(r) + 1) & 255;

    // Fields and schedule order
    if (channel >= CHANNELS) begin
      fail($sformatf("record of channel %0d, which does not exist: %s", channel, describe(r)));
      return;
    end
    if (r.w0[24] !== 1'b0) fail($sformatf("W0 bit 24 set: %s", describe(r)));
    if (block % 4 != 3) fail($sformatf("dump outside a block 3 mod 4: %s", describe(r)));
    key = (channel % CHANNELS_PER_LANE) * LANES + channel / CHANNELS_PER_LANE;
    if (block == last_order_block && epoch == last_order_epoch && key <= last_order_key)
      fail($sformatf("record out of visit order in block %0d: %s", block, describe(r)));
    last_order_block = block;
    last_order_epoch = epoch;
    last_order_key = key;
    channel_records[channel]++;

    // Which model produced it
    new_model = channel_target[channel] >= 0 && channel_target_epoch[channel] == epoch &&
                block >= channel_target[channel] + 3;
    if (new_model) begin
      channel_state[channel] = RUNNING;
      channel_bank[channel] = channel_new_bank[channel];
      if (block == channel_target[channel] + 3) begin
        first_checks++;
        if (r.w0[25] !== 1'b1) fail($sformatf("first flag missing: %s", describe(r)));
        if (r.w1 !== first_delay(channel_model[channel]))
          fail($sformatf("first record delay %08h, expected %08h from the model: %s", r.w1,
                         first_delay(channel_model[channel]), describe(r)));
      end else if (r.w0[25] !== 1'b0) begin
        fail($sformatf("first flag set late: %s", describe(r)));
      end
      channel_target[channel] = -1;
      channel_has_last[channel] = 0;
    end else if (channel_state[channel] == RUNNING) begin
      if (r.w0[25] !== 1'b0) fail($sformatf("first flag on a running model: %s", describe(r)));
    end else begin
      if ($realtime > channel_quiet_after[channel])
        fail($sformatf("record from a channel that is not enabled: %s", describe(r)));
      return;
    end
    if (r.w0[26] !== 1'(channel_bank[channel]))
      fail($sformatf("record bank %0d, expected %0d: %s", r.w0[26], channel_bank[channel],
                     describe(r)));

    // The loop's correction of the last dump is in this dump's delay
    if (channel_has_last[channel] && channel_last_epoch[channel] == epoch &&
        block == record_block(channel_last[channel]) + 4 && r.w0[25] === 1'b0) begin
      int value;
      logic [31:0] step;
      logic [31:0] expected;
      value = discriminator(channel_last[channel]);
      step = channel_model[channel].word0[31:0] << 10;
      expected = channel_last[channel].w1 + delay_correction(value, loop_kp) + step;
      chain_checks++;
      if (r.w1 !== expected)
        fail($sformatf("delay %08h does not carry the last correction, expected %08h (D %0d): %s",
                       r.w1, expected, value, describe(r)));
    end

    // Twins: channels with one model started at one block agree
    if (channel_group[channel] >= 0) begin
      twin_key = ((channel_group[channel] * 64 + longint'(epoch)) << 16) + longint'(block);
      if (twin_reference.exists(twin_key)) begin
        record_t other;
        other = twin_reference[twin_key];
        twin_checks++;
        if ({r.w4, r.w3, r.w2, r.w1, r.w0[25]} !== {other.w4, other.w3, other.w2, other.w1, other.w0[25]})
          fail($sformatf("twin records differ\n      %s\n      %s", describe(r), describe(other)));
      end else begin
        twin_reference[twin_key] = r;
      end
    end

    // Replays of the same samples from sample time 0 agree with the first pass
    if (channel == replay_source && epoch == replay_epoch && replay_recording) replay_reference[block] = r;
    if (channel_replay[channel] && replay_reference.exists(block)) begin
      record_t other;
      other = replay_reference[block];
      replay_checks++;
      if ({r.w4, r.w3, r.w2, r.w1, r.w0[25]} !== {other.w4, other.w3, other.w2, other.w1, other.w0[25]})
        fail($sformatf("replay after reset differs from the first pass\n      %s\n      %s",
                       describe(r), describe(other)));
    end

    // Lock indicator
    if (r.w0[25] === 1'b1) begin
      channel_lock_count[channel] = lock_vote(r) ? 1 : 0;
      channel_lock_known[channel] = 1;
    end else if (!lock_vote(r)) begin
      channel_lock_count[channel] = 0;
      channel_lock_known[channel] = 1;
    end else if (channel_has_last[channel] && channel_last_epoch[channel] == epoch &&
                 block == record_block(channel_last[channel]) + 4) begin
      if (channel_lock_count[channel] < 3) channel_lock_count[channel]++;
    end else begin
      channel_lock_known[channel] = 0;
    end

    channel_last[channel] = r;
    channel_last_epoch[channel] = epoch;
    channel_has_last[channel] = 1;
  endfunction

  // Consume records as they arrive
  task automatic scoreboard();
    fork
      forever begin
        @(results.record_event);
        while (results.received.size() > 0) begin
          record_t r;
          real arrival;
          r = results.received.pop_front();
          arrival = results.received_time.pop_front();
          if (directed_mode) check_directed_record(r);
          else check_case_record(r, arrival);
        end
      end
    join_none
  endtask

  // Directed traffic

  function automatic model_t random_model();
    model_t m;
    logic [31:0] carrier_frequency;
    logic [31:0] delay_rate;
    logic [31:0] code_rate;
    logic [31:0] delay;
    logic [3:0] tap_a;
    logic [3:0] tap_b;
    logic [9:0] g1;
    logic [9:0] g2;
    carrier_frequency = 32'($urandom_range(32'h0400_0000)) - 32'h0200_0000;
    delay_rate = 32'($urandom_range(2048)) - 32'd1024;
    code_rate = 32'h1000_0000 + 32'($urandom_range(65535)) - 32'd32768;
    delay = ((32'd150 + 32'($urandom_range(200))) << 22) | 32'($urandom_range(32'h3F_FFFF));
    tap_a = 4'($urandom_range(9));
    tap_b = 4'((int'(tap_a) + 1 + $urandom_range(8)) % 10);
    g1 = 10'($urandom_range(1022) + 1);
    g2 = 10'($urandom_range(1022) + 1);
    m.word0 = {carrier_frequency, delay_rate};
    m.word1 = {code_rate, delay};
    m.word2 = {2'b00, 2'($urandom_range(3)), tap_a, tap_b, g2, g1, 16'($urandom), 16'($urandom)};
    return m;
  endfunction

  function automatic logic [31:0] model_half(model_t m, int word, int half);
    logic [63:0] value;
    value = (word == 0) ? m.word0 : (word == 1) ? m.word1 : m.word2;
    return half ? value[63:32] : value[31:0];
  endfunction

  task automatic load_model(int channel, model_t m);
    for (int word = 0; word < 3; word++)
      for (int half = 0; half < 2; half++)
        write(model_address(channel, word, half), model_half(m, word, half));
    channel_model[channel] = m;
  endtask

  // A target that the commits about to be sent can still meet
  function automatic int next_target(int frames_ahead);
    int earliest;
    earliest = bench_block() + 3 + (frames_ahead * 2 + 4) / 5;
    return ((earliest + 3) / 4) * 4;
  endfunction

  // Commit that the testbench expects to be accepted
  task automatic commit_channel(int channel, int target, int model_id);
    write(REG_COMMIT, commit_word(channel, target, 1'b1));
    channel_target[channel] = target;
    channel_target_epoch[channel] = epoch;
    channel_new_bank[channel] = 1 - channel_bank[channel];
    channel_group[channel] = (longint'(model_id) << 24) + (longint'(epoch) << 16) + longint'(target);
  endtask

  function automatic logic [31:0] pending_mask();
    logic [31:0] mask;
    mask = '0;
    for (int c = 0; c < CHANNELS; c++) if (channel_target[c] >= 0) mask[c] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] running_mask();
    logic [31:0] mask;
    mask = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (channel_state[c] == RUNNING || channel_target[c] >= 0) mask[c] = 1'b1;
    return mask;
  endfunction

  function automatic logic [31:0] bank_mask();
    logic [31:0] mask;
    mask = '0;
    for (int c = 0; c < CHANNELS; c++) mask[c] = 1'(channel_bank[c]);
    return mask;
  endfunction

  // Wait until every commit has taken effect and its first record is in
  task automatic wait_started();
    int last;
    last = -1;
    for (int c = 0; c < CHANNELS; c++) if (channel_target[c] > last) last = channel_target[c];
    if (last >= 0) begin
      wait_block(last + 5);
      for (int c = 0; c < CHANNELS; c++)
        if (channel_target[c] >= 0) begin
          fail($sformatf("channel %0d: no record from its commit at block %0d", c,
                         channel_target[c]));
          channel_target[c] = -1;
        end
    end
  endtask

  // In blocks 2 mod 4 no dump is in flight, so the registers are steady
  task automatic wait_quiet();
    while (bench_block() % 4 != 2) @(samples.tick);
  endtask

  task automatic check_channel_registers(string when);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] known;
    wait_quiet();
    expect_read(REG_CH_ENABLED, running_mask());
    expect_read(REG_CH_BANK, bank_mask());
    read(REG_CH_LOCK, data);
    expected = '0;
    known = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (channel_state[c] == RUNNING && channel_lock_known[c]) begin
        known[c] = 1'b1;
        expected[c] = channel_lock_count[c] == 3;
      end
    if ((data & known) !== (expected & known))
      fail($sformatf("%s: CH_LOCK 0x%08h, expected 0x%08h on channels 0x%08h", when, data,
                     expected, known));
    if (known == (running_mask() & ~pending_mask()) && pending_mask() == 0) begin
      logic expected_lock;
      expected_lock = (running_mask() != 0) && ((expected & running_mask()) == running_mask());
      if (lock !== expected_lock)
        fail($sformatf("%s: lock pin %b, expected %b", when, lock, expected_lock));
    end
  endtask

  task automatic check_monitors(string when);
    logic [31:0] busy;
    logic [31:0] switch_idle;
    logic [31:0] update;
    read(REG_BUSY_MAX, busy);
    read(REG_SWITCH_IDLE_MAX, switch_idle);
    read(REG_UPDATE_MAX, update);
    note($sformatf("%s: BUSY_MAX %0d SWITCH_IDLE_MAX %0d UPDATE_MAX %0d", when, busy,
                   switch_idle, update));
    if (busy != BUSY_CYCLES) fail($sformatf("%s: BUSY_MAX %0d, a round is %0d cycles", when, busy, BUSY_CYCLES));
    if (switch_idle == 0 || switch_idle > SWITCH_IDLE_CYCLES)
      fail($sformatf("%s: SWITCH_IDLE_MAX %0d, the switch is %0d cycles", when, switch_idle,
                     SWITCH_IDLE_CYCLES));
    if (update != UPDATE_CYCLES)
      fail($sformatf("%s: UPDATE_MAX %0d, the update takes %0d cycles", when, update, UPDATE_CYCLES));
  endtask

  // Bring up with random samples from sample time 0 and start the scoreboard
  task automatic directed_start();
    directed_mode = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_group[c] = -1;
      channel_records[c] = 0;
    end
    epoch = 0;
    power_on();
    samples.fill_random(samples.CAPACITY);
    samples.start(1);
    scoreboard();
  endtask

  // Load one model into a list of channels and commit them all at one target
  task automatic start_twins(int channels [$], model_t m, int model_id);
    int target;
    foreach (channels[i]) load_model(channels[i], m);
    target = next_target(channels.size());
    foreach (channels[i]) commit_channel(channels[i], target, model_id);
  endtask

  task automatic finish_directed(string when);
    logic [31:0] dumps;
    logic [31:0] drops;
    wait_quiet();
    read(REG_DUMPS, dumps);
    read(REG_DROPS, drops);
    note($sformatf("%s: %0d records, %0d twin, %0d chain, %0d first, %0d replay checks; DUMPS %0d DROPS %0d",
                   when, directed_records, twin_checks, chain_checks, first_checks, replay_checks,
                   dumps, drops));
    if (((dumps - 1) & 255) != ((next_sequence - 1) & 255))
      fail($sformatf("%s: DUMPS %0d does not match the last sequence number %0d", when, dumps,
                     (next_sequence - 1) & 255));
    if (directed_records == 0) fail($sformatf("%s: no records were received", when));
  endtask

  // Case runs

  bit host_finished = 0;
  bit workload_mode = 0;
  bit window_done = 0;
  int extra_writes = 0;

  function automatic int operation_channel(int op);
    logic [15:0] address;
    address = case_host[3 * op + 1][15:0];
    if (address >= 16'h1000 && address < 16'h2000) return int'((address - 16'h1000) >> 3);
    if (address == REG_COMMIT) return int'(case_host[3 * op + 2][28:24]);
    return -1;
  endfunction

  // A channel that no later operation of the case touches, and whose last
  // commit has long taken effect, can take shadow writes without a trace
  function automatic int free_channel(int from_op, int salt);
    bit used [CHANNELS];
    bit control_later;
    for (int c = 0; c < CHANNELS; c++) used[c] = 0;
    control_later = 0;
    for (int op = 0; op < case_operations; op++) begin
      int channel;
      channel = operation_channel(op);
      if (op >= from_op && case_host[3 * op + 1][15:0] == REG_CTRL) control_later = 1;
      if (channel < 0 || channel >= CHANNELS) continue;
      if (op >= from_op) used[channel] = 1;
      if (case_host[3 * op + 1][15:0] == REG_COMMIT &&
          int'(case_host[3 * op + 2][15:0]) + 4 > bench_block()) used[channel] = 1;
    end
    if (control_later) return -1;
    for (int i = 0; i < CHANNELS; i++) begin
      int channel;
      channel = (i + salt) % CHANNELS;
      if (!used[channel]) return channel;
    end
    return -1;
  endfunction

  // Shadow write and its read back through STATE, while dumps go on
  task automatic shadow_write(int channel, logic [31:0] banks);
    int word;
    int half;
    int shadow;
    logic [31:0] data;
    logic [31:0] seen;
    word = $urandom_range(2);
    half = $urandom_range(1);
    shadow = banks[channel] ? 0 : 1;
    data = $urandom;
    write(model_address(channel, word, half), data);
    read(state_address(channel / CHANNELS_PER_LANE,
                       10 * (channel % CHANNELS_PER_LANE) + 3 * shadow + word, half), seen);
    if (seen !== data)
      fail($sformatf("shadow write to channel %0d word %0d half %0d: STATE reads %08h, written %08h",
                     channel, word, half, seen, data));
    extra_writes++;
  endtask

  task automatic read_window_figures();
    logic [31:0] busy;
    logic [31:0] switch_idle;
    logic [31:0] update;
    read(REG_BUSY_MAX, busy);
    read(REG_SWITCH_IDLE_MAX, switch_idle);
    read(REG_UPDATE_MAX, update);
    $display("FIGURE dumps_drained %0d", window_matched);
    $display("FIGURE busy_cycles %0d", busy);
    $display("FIGURE switch_idle_cycles %0d", switch_idle);
    $display("FIGURE update_cycles %0d", update);
    if (window_matched < 96) fail($sformatf("%0d records drained in the window, goal 96", window_matched));
    if (busy > BUSY_CYCLES) fail($sformatf("BUSY_MAX %0d over %0d", busy, BUSY_CYCLES));
    if (switch_idle > SWITCH_IDLE_CYCLES) fail($sformatf("SWITCH_IDLE_MAX %0d over %0d", switch_idle, SWITCH_IDLE_CYCLES));
    if (update > 16) fail($sformatf("UPDATE_MAX %0d over 16", update));
    if (busy != BUSY_CYCLES || update != UPDATE_CYCLES)
      fail($sformatf("BUSY_MAX %0d and UPDATE_MAX %0d, the schedule gives %0d and %0d", busy,
                     update, BUSY_CYCLES, UPDATE_CYCLES));
  endtask

  // Host operations in order, each at its sample time or after the last frame
  task automatic host_process();
    int op;
    logic [31:0] banks;
    bit banks_known;
    op = 0;
    banks_known = 0;
    while (op < case_operations || (workload_mode && !window_done)) begin
      if (op < case_operations && samples.sample_time >= int'(case_host[3 * op])) begin
        write(case_host[3 * op + 1][15:0], case_host[3 * op + 2]);
        op++;
        continue;
      end
      if (workload_mode && window_open_time >= 0.0 && !banks_known) begin
        read(REG_CH_BANK, banks);
        banks_known = 1;
        continue;
      end
      if (workload_mode && banks_known && !window_done) begin
        if ($realtime >= window_close_time) begin
          read_window_figures();
          window_done = 1;
          continue;
        end
        if (op >= case_operations ||
            int'(case_host[3 * op]) - samples.sample_time > 250) begin
          int channel;
          channel = free_channel(op, extra_writes);
          if (channel >= 0) begin
            shadow_write(channel, banks);
            continue;
          end
        end
      end
      if (samples.running) @(samples.tick);
      else begin
        fail("sample clock stopped before the host operations ended");
        break;
      end
    end
    host_finished = 1;
  endtask

  task automatic run_case(string name, bit workload, output bit ok);
    logic [31:0] data;
    load_case(name, ok);
    if (!ok) return;
    directed_mode = 0;
    workload_mode = workload;
    watchdog_limit = $realtime + (case_samples + 2000) * samples.PERIOD + 2.0e5;
    power_on();
    samples.start(1);
    scoreboard();
    fork
      host_process();
      if (workload) begin
        samples.wait_sample(int'(case_meta[7]));
        window_open_time = $realtime;
        window_close_time = $realtime + WINDOW_CYCLES * core_period;
        note($sformatf("measured window of %0d core cycles opens at sample time %0d",
                       WINDOW_CYCLES, samples.sample_time));
      end
    join_none

    // Run the case's samples, a few more to flush the last word, then stop
    samples.wait_sample(case_samples + 8);
    samples.stop();
    case_stream_ended = 1;
    wait (host_finished);
    note($sformatf("samples ended, %0d of %0d records matched so far", case_matched, case_count));

    // Drain the FIFO
    for (int i = 0; i < 400 && expected_next < case_count; i++) #(1000.0);
    wait_cycles(2000);

    // Final state
    if (expected_next < case_count)
      fail($sformatf("%0d records of the case never arrived", case_count - expected_next));
    read(REG_CH_ENABLED, data);
    expect_equal("CH_ENABLED at the end", data, case_meta[4]);
    read(REG_CH_BANK, data);
    expect_equal("CH_BANK at the end", data, case_meta[5]);
    read(REG_REFUSED, data);
    expect_equal("REFUSED at the end", data, case_meta[6]);
    read(REG_DROPS, data);
    expect_equal("DROPS against the gaps in sequence", data, case_gaps);
    begin
      logic [31:0] locked;
      logic expected_lock;
      locked = '0;
      for (int c = 0; c < CHANNELS; c++) locked[c] = case_lock_count[c] == 3;
      read(REG_CH_LOCK, data);
      if ((data & case_meta[4]) !== (locked & case_meta[4]))
        fail($sformatf("CH_LOCK 0x%08h at the end, the records give 0x%08h on channels 0x%08h",
                       data, locked, case_meta[4]));
      expected_lock = case_meta[4] != 0 && (locked & case_meta[4]) == case_meta[4];
      note($sformatf("CH_LOCK 0x%08h, lock pin %b", data, lock));
      if (lock !== expected_lock) fail($sformatf("lock pin %b at the end, expected %b", lock, expected_lock));
      expect_read(REG_STATUS, {30'h0, 1'b1, expected_lock}, 32'h3);
    end
    read(REG_DUMPS, data);
    if (case_count > 0 && data != case_count)
      fail($sformatf("DUMPS %0d, the case has %0d dumps", data, case_count));
    if (case_beyond > 0)
      note($sformatf("%0d records after the end of the case were not checked", case_beyond));
    note($sformatf("case %s: %0d matched, %0d mismatched, %0d dropped, %0d shadow writes",
                   name, case_matched, case_mismatches, case_gaps, extra_writes));
  endtask

  // Tests

  task automatic test_case(string name);
    bit ok;
    run_case(name, 0, ok);
  endtask

  task automatic test_workload();
    bit ok;
    run_case("workload", 1, ok);
    if (ok && !window_done) fail("the measured window did not close within the case");
  endtask

  logic [31:0] ctrl_bits [$];
  logic [7:0] bad_commands [$] = '{8'h00, 8'h01, 8'h04, 8'h82, 8'h83, 8'hFF};

  initial begin
    ctrl_bits = '{CTRL_CAPTURE, CTRL_RESULTS};
    for (int lane = 0; lane < LANES; lane++) ctrl_bits.push_back(32'h1 << (8 + lane));
  end

  // Registers and pins after reset, and every access type
  task automatic test_registers();
    real slow_half_periods [2] = '{53.0, 61.0};
    logic [31:0] data;
    logic [31:0] refused;
    logic [15:0] unused [$];
    logic [31:0] patterns [$];
    int refused_commits;
    int refused_writes;
    int pps_time;
    watchdog_limit = 3.0e6;
    power_on();

    note("reset values");
    if (lock !== 1'b0) fail("lock high after reset with no channel enabled");
    if (irq !== 1'b0) fail("irq high after reset");
    expect_read(REG_ID, id_value());
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_LOOP, LOOP_RESET);
    expect_read(REG_SCRATCH, 32'h0);
    for (logic [15:0] address = REG_STATUS; address <= REG_IRQ_ENABLE; address++)
      if (address != REG_LOOP) expect_read(address, 32'h0);

    note("read-only registers ignore writes");
    for (logic [15:0] address = REG_STATUS; address <= REG_UPDATE_MAX; address++)
      if (address != REG_COMMIT) write(address, 32'hFFFF_FFFF);
    write(REG_ID, 32'h0);
    expect_read(REG_ID, id_value());
    for (logic [15:0] address = REG_STATUS; address <= REG_UPDATE_MAX; address++)
      expect_read(address, 32'h0);

    // Read the maxima twice more at two slower SPI clocks. The frame then
    // lasts another count of core cycles, and no count may show in the
    // value that a read leaves behind.
    note("the maxima stay 0 over reads at SPI half periods of 53 and 61 ns");
    foreach (slow_half_periods[i]) begin
      spi.half_period = slow_half_periods[i];
      for (int repeat_read = 0; repeat_read < 2; repeat_read++)
        for (logic [15:0] address = REG_FIFO_LEVEL; address <= REG_UPDATE_MAX; address++)
          expect_read(address, 32'h0);
    end
    spi.half_period = 50.0;

    note("read-write registers");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h8000_0001,
                 32'h0123_4567, 32'hFEDC_BA98};
    foreach (patterns[i]) begin
      write(REG_SCRATCH, patterns[i]);
      expect_read(REG_SCRATCH, patterns[i]);
    end
    write(REG_LOOP, 32'h0000_00A5);
    expect_read(REG_LOOP, 32'h0000_00A5, 32'h0000_00FF);
    write(REG_LOOP, 32'h0000_005A);
    expect_read(REG_LOOP, 32'h0000_005A, 32'h0000_00FF);
    write(REG_LOOP, LOOP_RESET);
    expect_read(REG_LOOP, LOOP_RESET);
    write(REG_IRQ_ENABLE, 32'h0000_000F);
    expect_read(REG_IRQ_ENABLE, 32'h0000_000F, 32'h0000_000F);
    write(REG_IRQ_ENABLE, 32'h0000_0005);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0005, 32'h0000_000F);
    write(REG_IRQ_ENABLE, 32'h0);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
    foreach (ctrl_bits[i]) begin
      write(REG_CTRL, ctrl_bits[i]);
      expect_read(REG_CTRL, ctrl_bits[i], ctrl_all());
    end
    write(REG_CTRL, ctrl_all());
    expect_read(REG_CTRL, ctrl_all(), ctrl_all());
    write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, ctrl_all());

    note("write-only registers read 0");
    write(model_address(0, 0, 0), 32'h1357_9BDF);
    expect_read(model_address(0, 0, 0), 32'h0);
    expect_read(REG_COMMIT, 32'h0);

    note("commit checks at block 0");
    refused_commits = 0;
    refused_writes = 0;
    write(REG_COMMIT, commit_word(0, 5, 1'b1));
    refused_commits++;
    expect_read(REG_REFUSED, {16'(refused_commits), 16'(refused_writes)});
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_COMMIT_REFUSED);
    write(REG_COMMIT, commit_word(1, 0, 1'b1));
    write(REG_COMMIT, commit_word(1, 32768, 1'b1));
    write(REG_COMMIT, commit_word(1, 65532, 1'b1));
    refused_commits += 3;
    expect_read(REG_CH_PENDING, 32'h0);
    write(REG_COMMIT, commit_word(2, 32764, 1'b1));
    expect_read(REG_CH_PENDING, 32'h1 << 2);
    write(REG_COMMIT, commit_word(2, 4, 1'b1));
    refused_commits++;
    expect_read(REG_CH_PENDING, 32'h1 << 2);
    write(model_address(2, 1, 0), 32'h2468_ACE0);
    refused_writes++;
    expect_read(REG_REFUSED, {16'(refused_commits), 16'(refused_writes)});
    expect_read(REG_IRQ_STATUS, (32'h1 << IRQ_COMMIT_REFUSED) | (32'h1 << IRQ_SHADOW_REFUSED));
    expect_read(REG_CH_ENABLED, 32'h0);
    expect_read(REG_CH_BANK, 32'h0);

    note("lane reset clears the pending commit and refuses host writes");
    write(REG_CTRL, 32'h1 << 8);
    expect_read(REG_CH_PENDING, 32'h0);
    write(REG_COMMIT, commit_word(3, 8, 1'b1));
    refused_commits++;
    write(model_address(3, 0, 1), 32'h0F0F_0F0F);
    refused_writes++;
    expect_read(state_address(0, 3, 1), 32'h0);
    expect_read(REG_REFUSED, {16'(refused_commits), 16'(refused_writes)});
    write(REG_CTRL, 32'h0);

    note("shadow writes read back through STATE");
    for (int lane = 0; lane < LANES; lane++) begin
      int channel;
      logic [31:0] value;
      channel = lane * CHANNELS_PER_LANE + (lane % CHANNELS_PER_LANE);
      value = $urandom;
      write(model_address(channel, lane % 3, lane % 2), value);
      expect_read(state_address(lane, 10 * (channel % CHANNELS_PER_LANE) + 3 + lane % 3, lane % 2), value);
      write(state_address(lane, 10 * (channel % CHANNELS_PER_LANE) + 3 + lane % 3, lane % 2), ~value);
      expect_read(state_address(lane, 10 * (channel % CHANNELS_PER_LANE) + 3 + lane % 3, lane % 2), value);
    end
    write(model_address(CHANNELS - 1, 2, 1), 32'h0ACE_0ACE);
    expect_read(state_address(LANES - 1, 10 * 5 + 3 + 2, 1), 32'h0ACE_0ACE);

    note("commit window edges at blocks 1 and 2");
    samples.fill_random(4 * SAMPLES_PER_BLOCK);
    samples.start(1);
    samples.wait_sample(300);
    #(20.0);
    pps = 1'b1;
    pps_time = samples.sample_time;
    samples.wait_sample(2 * SAMPLES_PER_BLOCK + 8);
    pps = 1'b0;
    samples.stop();
    expect_read(REG_BLOCK, 32'd1);
    write(REG_COMMIT, commit_word(12 % CHANNELS, 32768, 1'b1));
    write(REG_COMMIT, commit_word(13 % CHANNELS, 32772, 1'b1));
    refused_commits++;
    expect_read(REG_CH_PENDING, 32'h1 << (12 % CHANNELS));
    samples.start(0);
    samples.wait_sample(3 * SAMPLES_PER_BLOCK + 8);
    samples.stop();
    expect_read(REG_BLOCK, 32'd2);
    write(REG_COMMIT, commit_word(14 % CHANNELS, 4, 1'b1));
    write(REG_COMMIT, commit_word(15 % CHANNELS, 0, 1'b1));
    write(REG_COMMIT, commit_word(16 % CHANNELS, 3, 1'b1));
    refused_commits += 2;
    expect_read(REG_CH_PENDING, (32'h1 << (12 % CHANNELS)) | (32'h1 << (14 % CHANNELS)));
    expect_read(REG_REFUSED, {16'(refused_commits), 16'(refused_writes)});
    expect_read(REG_STATUS, 32'h0, 32'h3);
    if (lock !== 1'b0) fail("lock high with commits pending and no channel enabled");
    write(REG_CTRL, ctrl_all() & ~(CTRL_CAPTURE | CTRL_RESULTS));
    write(REG_CTRL, 32'h0);
    expect_read(REG_CH_PENDING, 32'h0);

    note("pps time stamp");
    read(REG_PPS_TIME, data);
    if (data[1:0] != 2'b00 || int'(data) > pps_time + 4 || int'(data) < pps_time - 8)
      fail($sformatf("PPS_TIME %0d for a pps edge at sample time %0d", data, pps_time));
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_PPS, 32'h1 << IRQ_PPS);

    note("interrupt enables, irq pin and STATUS bit 2");
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic expected;
      expected = bit_index != IRQ_DROP;
      write(REG_IRQ_ENABLE, 32'h1 << bit_index);
      #(100.0);
      if (irq !== expected) fail($sformatf("irq %b with only enable bit %0d", irq, bit_index));
      expect_read(REG_STATUS, {29'h0, expected, 2'b00}, 32'h4);
    end
    write(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'hE);
    write(REG_IRQ_STATUS, 32'h1 << IRQ_SHADOW_REFUSED);
    expect_read(REG_IRQ_STATUS, 32'hC);
    write(REG_IRQ_STATUS, 32'h1 << IRQ_PPS);
    #(100.0);
    if (irq !== 1'b0) fail("irq high with its only enabled status bit cleared");
    write(REG_IRQ_STATUS, 32'hF);
    expect_read(REG_IRQ_STATUS, 32'h0);
    write(REG_IRQ_ENABLE, 32'hF);
    #(100.0);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");

    note("unused addresses");
    unused = '{16'h0015, 16'h0016, 16'h00FF, 16'h0100, 16'h0FFF, 16'h1006, 16'h1007,
               16'(16'h1000 + 8 * CHANNELS), 16'h1FFF, 16'h2080, 16'h20FF,
               16'(16'h2000 + 256 * LANES), 16'h3000, 16'h8000, 16'hFFFF};
    write(REG_SCRATCH, 32'h600D_CAFE);
    foreach (unused[i]) write(unused[i], 32'hFFFF_FFFF);
    foreach (unused[i]) expect_read(unused[i], 32'h0);
    expect_read(REG_SCRATCH, 32'h600D_CAFE);
    expect_read(REG_LOOP, LOOP_RESET);
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_CH_PENDING, 32'h0);
    expect_read(REG_REFUSED, {16'(refused_commits), 16'(refused_writes)});

    note("other commands change nothing");
    foreach (bad_commands[i]) begin
      logic [71:0] received;
      spi.shift({8'h00, bad_commands[i], REG_SCRATCH, 32'h0BAD_0BAD, 8'h00}, 64, 64, received);
      if (received !== '0) fail($sformatf("spi_miso not 0 in a frame with command 0x%02h", bad_commands[i]));
    end
    expect_read(REG_SCRATCH, 32'h600D_CAFE);
    expect_read(REG_STATUS, 32'h0, 32'h1);
    if (lock !== 1'b0) fail("lock high with no channel enabled");
  endtask

  // Frames cut short, extra bits and chip resets inside frames
  task automatic test_spi_abort();
    logic [71:0] received;
    logic [31:0] data;
    int cuts [$];
    watchdog_limit = 1.5e6;
    power_on();
    write(REG_SCRATCH, 32'h1234_5678);

    note("write frames cut short, each followed by a read");
    cuts = '{1, 3, 8, 13, 24, 30, 47, 55};
    foreach (cuts[i]) begin
      spi.shift({16'h0000, 8'h02, REG_SCRATCH, 32'hDEAD_0000 | 32'(cuts[i])}, 56, cuts[i], received);
      expect_read(REG_SCRATCH, 32'h1234_5678);
    end

    note("a cut frame followed at once by a write");
    spi.shift({16'h0000, 8'h02, REG_SCRATCH, 32'hDEAD_BEEF}, 56, 37, received);
    write(REG_SCRATCH, 32'hCAFE_F00D);
    expect_read(REG_SCRATCH, 32'hCAFE_F00D);

    note("read frames cut short");
    spi.shift({8'h00, 8'h03, REG_ID, 8'h00, 32'h0}, 64, 20, received);
    spi.shift({8'h00, 8'h03, REG_ID, 8'h00, 32'h0}, 64, 45, received);
    expect_read(REG_ID, id_value());
    expect_read(REG_SCRATCH, 32'hCAFE_F00D);

    note("extra bits after complete frames");
    spi.shift({8'h02, REG_SCRATCH, 32'h7777_1111, 16'hFFFF}, 72, 72, received);
    expect_read(REG_SCRATCH, 32'h7777_1111);
    spi.shift({8'h03, REG_SCRATCH, 8'h00, 32'h0, 8'h00}, 72, 72, received);
    if (received[39:8] !== 32'h7777_1111)
      fail($sformatf("read with extra bits returned %08h", received[39:8]));

    note("chip reset falling and rising inside a write frame");
    fork
      spi.shift({16'h0000, 8'h02, REG_SCRATCH, 32'h0BAD_0001}, 56, 56, received);
      begin
        #(2000.0);
        rst_n = 1'b0;
        #(100.0);
        rst_n = 1'b1;
      end
    join
    reset_bookkeeping();
    expect_read(REG_SCRATCH, 32'h0);
    write(REG_SCRATCH, 32'h0000_00A1);
    expect_read(REG_SCRATCH, 32'h0000_00A1);

    note("chip reset rising inside a write frame");
    rst_n = 1'b0;
    fork
      spi.shift({16'h0000, 8'h02, REG_SCRATCH, 32'h0BAD_0002}, 56, 56, received);
      begin
        #(3000.0);
        rst_n = 1'b1;
      end
    join
    reset_bookkeeping();
    expect_read(REG_SCRATCH, 32'h0);

    note("chip reset rising inside a read frame");
    write(REG_SCRATCH, 32'h0000_00A2);
    rst_n = 1'b0;
    fork
      spi.shift({8'h00, 8'h03, REG_ID, 8'h00, 32'h0}, 64, 64, received);
      begin
        #(1500.0);
        rst_n = 1'b1;
      end
    join
    reset_bookkeeping();
    if (received !== '0) fail($sformatf("read frame in which reset ended returned %016h", received[63:0]));
    expect_read(REG_SCRATCH, 32'h0);

    note("first frame after a reset with spi_cs_n high");
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    reset_bookkeeping();
    write(REG_SCRATCH, 32'h0000_00A3);
    expect_read(REG_SCRATCH, 32'h0000_00A3);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    reset_bookkeeping();
    expect_read(REG_ID, id_value());
    expect_read(REG_SCRATCH, 32'h0);
  endtask

  // First block after the current one that holds dumps
  function automatic int next_dump_block(int margin);
    int block;
    block = bench_block() + margin;
    while (block % 4 != 3) block++;
    return block;
  endfunction

  function automatic logic [31:0] lane_mask(int lane);
    return 32'h3F << (lane * CHANNELS_PER_LANE);
  endfunction

  // Results reset at its minimum length: the clearing frame follows at once.
  // The port must be idle from the end of the first frame to the last bit
  // of the second.
  task automatic results_reset_pulse();
    cut_window = 1'b1;
    write(REG_CTRL, CTRL_RESULTS);
    results_window = 1'b1;
    fork
      begin
        @(spi.last_bit);
        results_window = 1'b0;
      end
    join_none
    write(REG_CTRL, 32'h0);
    #(1000.0);
    cut_window = 1'b0;
  endtask

  // Each reset alone in mid-traffic, with the first access after each
  task automatic test_reset_each();
    model_t model_a;
    model_t model_b;
    int group_a [$];
    int group_b [$];
    int block;
    int target;
    int records_mark;
    int refused_commits;
    int refused_writes;
    int gaps_before;
    logic [31:0] data;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] refused_before;
    watchdog_limit = 4.0e6;
    directed_start();
    model_a = random_model();
    model_b = random_model();

    note("channel 0 from block 8 is the reference for the replays");
    replay_source = 0;
    replay_epoch = epoch;
    load_model(0, model_a);
    commit_channel(0, 8, 1);
    for (int lane = 1; lane < LANES; lane++) group_a.push_back(lane * CHANNELS_PER_LANE);
    for (int lane = 0; lane < LANES; lane++) group_b.push_back(lane * CHANNELS_PER_LANE + 5);
    start_twins(group_a, model_a, 1);
    start_twins(group_b, model_b, 2);
    load_model(1, model_a);
    load_model(2, model_a);
    expect_read(REG_CH_PENDING, pending_mask());
    wait_started();
    wait_block(bench_block() + 8);
    check_channel_registers("before the resets");
    check_monitors("before the resets");

    note("results reset alone, across the channel 0 dumps of a round");
    drops_allowed = 1;
    read(REG_DROPS, drops_before);
    gaps_before = sequence_gaps;
    block = next_dump_block(2);
    samples.wait_sample((block + 1) * SAMPLES_PER_BLOCK - 76);
    results_reset_pulse();
    wait_block(block + 3);
    read(REG_DROPS, drops_after);
    drops_allowed = 0;
    if (drops_after - drops_before != sequence_gaps - gaps_before || drops_after == drops_before)
      fail($sformatf("results reset: DROPS rose by %0d, %0d records missing", drops_after - drops_before,
                     sequence_gaps - gaps_before));
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_DROP, 32'h1 << IRQ_DROP);
    note($sformatf("results reset dropped %0d dumps", drops_after - drops_before));

    note("each lane reset alone");
    read(REG_REFUSED, refused_before);
    refused_commits = 0;
    refused_writes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int channel;
      channel = lane * CHANNELS_PER_LANE;
      if (lane == 0) replay_recording = 0;
      write(REG_CTRL, 32'h1 << (8 + lane));
      lane_reset_bookkeeping(lane);
      write(model_address(channel + 3, 0, 0), 32'h1111_1111);
      refused_writes++;
      write(REG_COMMIT, commit_word(channel + 3, next_target(1), 1'b1));
      refused_commits++;
      expect_read(state_address(lane, 3, 0), 32'h0);
      read(REG_CH_ENABLED, data);
      if ((data & lane_mask(lane)) != 0) fail($sformatf("lane %0d in reset: CH_ENABLED 0x%08h", lane, data));
      read(REG_CH_BANK, data);
      if ((data & lane_mask(lane)) != 0) fail($sformatf("lane %0d in reset: CH_BANK 0x%08h", lane, data));
      read(REG_CH_PENDING, data);
      if ((data & lane_mask(lane)) != 0) fail($sformatf("lane %0d in reset: CH_PENDING 0x%08h", lane, data));
      write(REG_CTRL, 32'h0);
      write(model_address(channel, 0, 0), model_half(channel_model[channel], 0, 0));
      expect_read(state_address(lane, 3, 0), model_half(channel_model[channel], 0, 0));
    end
    expect_read(REG_REFUSED, refused_before + {16'(refused_commits), 16'(refused_writes)});
    expect_read(REG_IRQ_STATUS, 32'h6, 32'h6);

    note("channels restart from the models kept in their shadow banks");
    target = next_target(2 * LANES);
    for (int lane = 0; lane < LANES; lane++) begin
      commit_channel(lane * CHANNELS_PER_LANE, target, 3);
      commit_channel(lane * CHANNELS_PER_LANE + 5, target, 4);
    end
    expect_read(REG_CH_PENDING, pending_mask());

    note("shadow write to a lane 0 channel with its commit pending");
    read(REG_REFUSED, refused_before);
    write(model_address(0, 1, 1), 32'h2222_2222);
    expect_read(REG_REFUSED, refused_before + 32'd1);
    wait_started();
    wait_block(bench_block() + 4);
    check_channel_registers("after the lane resets");

    note("capture reset alone, then a replay from sample time 0");
    write(REG_CTRL, CTRL_CAPTURE);
    #(30000.0);
    records_mark = directed_records;
    expect_read(REG_BLOCK, 32'h0);
    #(10000.0);
    expect_read(REG_BLOCK, 32'h0);
    if (directed_records != records_mark) fail("records arrived with the capture in reset");
    samples.stop();
    write(REG_CTRL, 32'h0);
    #(1000.0);
    epoch++;
    for (int c = 0; c < CHANNELS; c++) channel_has_last[c] = 0;
    samples.start(1);
    commit_channel(1, 8, 1);
    channel_replay[1] = 1;
    expect_read(REG_CH_PENDING, pending_mask());
    wait_block(20);
    if (replay_checks == 0) fail("no replay record after the capture reset was compared");
    check_channel_registers("after the capture reset");

    note("monitors of lane 0 alone, then of lane 1 alone");
    for (int lane = 0; lane < 2; lane++) begin
      logic [31:0] others;
      others = ((32'h1 << LANES) - 32'h1) & ~(32'h1 << lane);
      write(REG_CTRL, others << 8);
      for (int other = 0; other < LANES; other++) begin
        if (other == lane) continue;
        if (other == 0) replay_recording = 0;
        lane_reset_bookkeeping(other);
      end
      read(REG_BUSY_MAX, data);
      read(REG_SWITCH_IDLE_MAX, data);
      read(REG_UPDATE_MAX, data);
      wait_block(next_dump_block(1) + 1);
      check_monitors($sformatf("lane %0d alone", lane));
      write(REG_CTRL, 32'h0);
      if (lane == 0) begin
        target = next_target(2);
        commit_channel(CHANNELS_PER_LANE, target, 3);
        commit_channel(CHANNELS_PER_LANE + 5, target, 4);
        wait_started();
      end
    end

    note("chip reset in mid-traffic");
    write(REG_IRQ_ENABLE, 32'hF);
    #(100.0);
    if (irq !== 1'b1) fail("irq low with enabled status bits set");
    records_mark = replay_checks;
    rst_n = 1'b0;
    write(REG_SCRATCH, 32'h0BAD_0BAD);
    samples.stop();
    #(100.0);
    rst_n = 1'b1;
    reset_bookkeeping();
    fork
      write(REG_SCRATCH, 32'h600D_F00D);
      begin
        #(1.0);
        samples.start(1);
      end
    join
    expect_read(REG_SCRATCH, 32'h600D_F00D);
    load_model(2, model_a);
    commit_channel(2, 8, 1);
    channel_replay[2] = 1;
    expect_read(REG_DUMPS, 32'h0);
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_LOOP, LOOP_RESET);
    expect_read(REG_CH_ENABLED, 32'h0);
    expect_read(REG_CH_BANK, 32'h0);
    expect_read(REG_CH_PENDING, pending_mask());
    expect_read(REG_DROPS, 32'h0);
    expect_read(REG_REFUSED, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_IRQ_ENABLE, 32'h0);
    if (irq !== 1'b0 || lock !== 1'b0) fail("irq or lock high after the chip reset");
    wait_block(20);
    if (replay_checks == records_mark) fail("no replay record after the chip reset was compared");
    finish_directed("reset_each");
  endtask

  // Records flow with res_ready in patterns, then the FIFO overflows
  task automatic test_backpressure();
    model_t models [3];
    int block;
    logic [31:0] data;
    logic [31:0] level_hold;
    logic [31:0] level_drained;
    logic [31:0] level_after;
    logic [31:0] drops;
    watchdog_limit = 4.0e6;
    directed_start();
    for (int slot = 0; slot < 3; slot++) begin
      int channels [$];
      models[slot] = random_model();
      for (int lane = 0; lane < LANES; lane++) channels.push_back(lane * CHANNELS_PER_LANE + slot);
      start_twins(channels, models[slot], slot + 1);
    end
    wait_started();

    note("res_ready in patterns");
    results.pattern_high = 1;
    results.pattern_low = 1;
    results.ready_mode = results.READY_PATTERN;
    wait_block(next_dump_block(1) + 2);
    results.pattern_high = 3;
    results.pattern_low = 5;
    wait_block(next_dump_block(1) + 2);
    results.random_percent = 30;
    results.ready_mode = results.READY_RANDOM;
    wait_block(next_dump_block(1) + 2);
    results.ready_mode = results.READY_HIGH;
    #(20000.0);
    if (sequence_gaps != 0) fail("records dropped with res_ready in patterns");

    note("res_ready held low until the FIFO overflows");
    read(REG_FIFO_LEVEL, data);
    drops_allowed = 1;
    results.valid_waiting = 0;
    results.ready_mode = results.READY_LOW;
    block = next_dump_block(1);
    wait_block(block + 5 * 4 - 1);
    if (results.valid_waiting == 0) fail("res_valid never rose while res_ready was low");
    read(REG_FIFO_LEVEL, level_hold);
    if (level_hold[8:0] < 250 || level_hold[24:16] < level_hold[8:0])
      fail($sformatf("FIFO_LEVEL 0x%08h with the FIFO full", level_hold));
    read(REG_DROPS, drops);
    if (drops == 0) fail("no record dropped with the FIFO full");
    expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_DROP, 32'h1 << IRQ_DROP);
    write(REG_IRQ_ENABLE, 32'h1 << IRQ_DROP);
    #(100.0);
    if (irq !== 1'b1) fail("irq low with a drop pending and enabled");

    note("res_ready high again");
    results.ready_mode = results.READY_HIGH;
    #(40000.0);
    wait_quiet();
    read(REG_FIFO_LEVEL, level_drained);
    read(REG_FIFO_LEVEL, level_after);
    if (level_drained[24:16] < 250 || level_drained[8:0] > 5)
      fail($sformatf("FIFO_LEVEL 0x%08h after draining a full FIFO", level_drained));
    if (level_after[24:16] > 5) fail($sformatf("FIFO_LEVEL 0x%08h: the read did not clear the maximum", level_after));
    write(REG_IRQ_STATUS, 32'h1 << IRQ_DROP);
    #(100.0);
    if (irq !== 1'b0) fail("irq high after the drop was cleared");
    read(REG_DROPS, drops);
    if (drops != sequence_gaps)
      fail($sformatf("DROPS %0d, but %0d records are missing from the sequence", drops, sequence_gaps));
    note($sformatf("%0d records dropped and counted", drops));
    drops_allowed = 0;
    wait_block(next_dump_block(1) + 2);
    if (int'(drops) != sequence_gaps) fail("records dropped after the FIFO drained");
    check_channel_registers("after the overflow");
    finish_directed("backpressure");
  endtask

  // Wait for a record to start, at most timeout ns
  task automatic wait_record_start(real timeout);
    real since;
    since = $realtime;
    valid_rise_time = -1.0;
    while (valid_rise_time < since && $realtime < since + timeout) @(posedge res_clk);
    if (valid_rise_time < since) fail($sformatf("no record started within %0.1f us", timeout / 1000.0));
  endtask

  // Chip reset at its minimum length, placed by the caller
  task automatic reset_pulse();
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    reset_bookkeeping();
  endtask

  // All resets at their minimum length from a random start, swept across
  // the clock crossings
  task automatic test_reset_all();
    model_t model_a;
    logic [31:0] data;
    logic [71:0] received;
    real tick_time;
    real calibration;
    real latency;
    int block;
    int sweep_records;
    int release_sample;
    watchdog_limit = 6.0e6;
    directed_mode = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_group[c] = -1;
      channel_records[c] = 0;
    end
    epoch = 0;

    note("random start: pins toggle in the first reset, then random settings");
    rst_n = 1'b0;
    results.ready_mode = results.READY_RANDOM;
    samples.fill_random(samples.CAPACITY);
    samples.start(0);
    #(50.0);
    checks_on = 1'b1;
    for (int i = 0; i < 2; i++)
      spi.shift({8'h00, 8'($urandom), 16'($urandom), 32'($urandom), 8'h00}, 64, 40 + $urandom_range(24), received);
    samples.stop();
    rst_n = 1'b1;
    reset_bookkeeping();
    write(REG_SCRATCH, $urandom);
    write(REG_LOOP, $urandom);
    write(REG_IRQ_ENABLE, $urandom);
    for (int i = 0; i < 4; i++) begin
      int channel;
      channel = $urandom_range(CHANNELS - 1);
      write(model_address(channel, $urandom_range(2), $urandom_range(1)), $urandom);
      write(REG_COMMIT, commit_word(channel, $urandom_range(65535), $urandom_range(1)));
    end
    write(REG_CTRL, $urandom & ctrl_all());

    note("all resets together from that state");
    write(REG_CTRL, ctrl_all());
    #(1000.0);
    reset_pulse();
    results.ready_mode = results.READY_HIGH;
    samples.start(1);
    scoreboard();
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_SCRATCH, 32'h0);
    expect_read(REG_CH_ENABLED, 32'h0);
    expect_read(REG_DUMPS, 32'h0);

    note("FIFO pointer transfer: results reset swept across the first record of a round");
    model_a = random_model();
    replay_source = 0;
    replay_epoch = epoch;
    load_model(0, model_a);
    commit_channel(0, 8, 1);
    for (int lane = 1; lane < LANES; lane++) begin
      int channels [$];
      channels.push_back(lane * CHANNELS_PER_LANE);
      start_twins(channels, model_a, 2);
    end
    wait_started();

    // Arrival of the round's first record against the last sample of its block
    block = next_dump_block(1);
    samples.wait_sample((block + 1) * SAMPLES_PER_BLOCK - 1);
    tick_time = $realtime;
    wait_record_start(20000.0);
    calibration = valid_rise_time - tick_time;
    note($sformatf("first record of a round rises %0.1f ns after its block's last sample", calibration));

    // Latency from the last bit of a CTRL write to the results reset, seen
    // as res_valid falling inside that record
    block = next_dump_block(1);
    samples.wait_sample((block + 1) * SAMPLES_PER_BLOCK - 160);
    tick_time = samples.edge_time((block + 1) * SAMPLES_PER_BLOCK - 1);
    drops_allowed = 1;
    cut_window = 1'b1;
    #(tick_time + calibration + 200.0 - 5550.0 - $realtime);
    fork
      write(REG_CTRL, CTRL_RESULTS);
      begin
        @(spi.last_bit);
        latency = $realtime;
      end
    join
    results_window = 1'b1;
    latency = valid_fall_time - latency;
    fork
      begin
        @(spi.last_bit);
        results_window = 1'b0;
      end
    join_none
    write(REG_CTRL, 32'h0);
    #(1000.0);
    cut_window = 1'b0;
    if (latency <= 0.0 || latency > 500.0) begin
      fail($sformatf("no res_valid fall seen after a results reset (%0.1f ns)", latency));
      latency = 40.0;
    end
    note($sformatf("results reset takes %0.1f ns from the last bit", latency));

    for (int j = 0; j < sweep_steps; j++) begin
      real assert_time;
      block = next_dump_block(1);
      samples.wait_sample((block + 1) * SAMPLES_PER_BLOCK - 160);
      tick_time = samples.edge_time((block + 1) * SAMPLES_PER_BLOCK - 1);
      assert_time = tick_time + calibration - 100.0 + j * core_period;
      cut_window = 1'b1;
      #(assert_time - latency - 5550.0 - $realtime);
      results_reset_pulse();
    end
    wait_block(next_dump_block(1) + 2);
    drops_allowed = 0;
    sweep_records = directed_records;
    wait_block(next_dump_block(1) + 2);
    if (directed_records - sweep_records < LANES)
      fail("records did not resume after the results resets");

    note("capture word transfer: rst_n swept across a word");
    release_sample = 0;
    for (int j = 0; j < 34; j += word_step) begin
      write(REG_SCRATCH, $urandom | 32'h1);
      write(REG_CTRL, ctrl_all());
      #(1000.0);
      do @(samples.tick); while (samples.sample_time % 4 != 3);
      #(j * core_period + real'($urandom_range(99)) * core_period / 100.0);
      reset_pulse();
      release_sample = samples.sample_time;
      expect_read(REG_SCRATCH, 32'h0);
      if (j % 4 == 0) expect_read(REG_CTRL, 32'h0);
    end
    expect_read(REG_CH_ENABLED, 32'h0);
    samples.wait_sample(release_sample + 3 * SAMPLES_PER_BLOCK + 128);
    expect_read(REG_BLOCK, 32'd2, 32'hFFFF);

    note("SPI request: rst_n swept across the end of a write frame");
    for (int j = -4; j < 12; j++) begin
      write(REG_SCRATCH, 32'h5555_0000 | 32'(j + 4));
      write(REG_CTRL, ctrl_all());
      fork
        write(REG_SCRATCH, 32'hAAAA_0000 | 32'(j + 4));
        begin
          #(5550.0 + j * core_period + real'($urandom_range(99)) * core_period / 100.0);
          reset_pulse();
        end
      join
      expect_read(REG_SCRATCH, 32'h0);
    end

    note("SPI read data: rst_n swept across the dummy byte");
    for (int j = 0; j < 8; j++) begin
      fork
        spi.shift({8'h00, 8'h03, REG_ID, 8'h00, 32'h0}, 64, 64, received);
        begin
          #(50.0 + 100.0 * (24 + j) + real'($urandom_range(99)));
          reset_pulse();
        end
      join
      expect_read(REG_ID, id_value());
    end

    note("all resets during a record, then a replay from sample time 0");
    samples.stop();
    reset_pulse();
    samples.start(1);
    load_model(0, model_a);
    for (int lane = 1; lane < LANES; lane++) begin
      int channels [$];
      channels.push_back(lane * CHANNELS_PER_LANE);
      start_twins(channels, model_a, 5);
    end
    commit_channel(0, next_target(0), 5);
    wait_started();
    wait_record_start(70000.0);
    #(200.0);
    samples.stop();
    reset_pulse();
    samples.start(1);
    load_model(0, model_a);
    commit_channel(0, 8, 1);
    channel_replay[0] = 1;
    sweep_records = replay_checks;
    expect_read(REG_CTRL, 32'h0);
    expect_read(REG_DUMPS, 32'h0);
    expect_read(REG_DROPS, 32'h0);
    expect_read(REG_IRQ_STATUS, 32'h0);
    expect_read(REG_CH_PENDING, 32'h1);
    wait_block(16);
    if (replay_checks == sweep_records) fail("no replay record after the final reset was compared");
    finish_directed("reset_all");
  endtask


  // Test mode: every domain on core_clk and resets straight from rst_n
  logic [7:0] forced_sample = '0;
  localparam int SCAN_WINDOW = 64;
  localparam int SCAN_CYCLES = 3000 + SCAN_WINDOW;
  logic scan_sent [4][SCAN_CYCLES];
  logic scan_seen [4][SCAN_CYCLES];
  int scan_delay [4];
  int scan_found;
  logic forced_mosi = 1'b0;

  task automatic test_test_mode();
    logic [55:0] frame;
    logic [7:0] pattern;
    watchdog_limit = 2.0e5;
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    wait_cycles(8);

    // The RTL wires each scan input to its scan output, and the netlist puts
    // a chain between them, so accept any fixed delay up to 3,000 cycles.
    // Shift only until every delay is found, because the RTL's lanes would
    // start after about 1,100 cycles on the test clock.
    note("each scan output repeats its scan input after a fixed delay in shift");
    rst_n = 1'b1;
    scan_en = 1'b1;
    force smp_i = forced_sample;
    for (int chain = 0; chain < 4; chain++)
      scan_delay[chain] = -1;
    scan_found = 0;
    for (int cycle = 0; cycle < SCAN_CYCLES && scan_found < 4; cycle++) begin
      @(posedge core_clk);
      #(1.0);
      pattern = 8'($urandom);
      forced_sample = pattern;
      for (int chain = 0; chain < 4; chain++)
        scan_sent[chain][cycle] = pattern[2 * chain];
      @(negedge core_clk);
      for (int chain = 0; chain < 4; chain++) begin
        automatic int delay = cycle - SCAN_WINDOW + 1;
        automatic bit match = delay >= 0;
        scan_seen[chain][cycle] = res_data[chain];
        for (int i = 0; i < SCAN_WINDOW && match && scan_delay[chain] < 0; i++)
          if (scan_seen[chain][delay + i] !== scan_sent[chain][i])
            match = 1'b0;
        if (match && scan_delay[chain] < 0) begin
          scan_delay[chain] = delay;
          scan_found++;
        end
      end
    end
    release smp_i;
    scan_en = 1'b0;
    for (int chain = 0; chain < 4; chain++) begin
      if (scan_delay[chain] < 0)
        fail($sformatf("test mode: scan output %0d never repeats scan input %0d", chain, chain));
      else
        note($sformatf("scan output %0d repeats its input after %0d cycles", chain, scan_delay[chain]));
    end
    rst_n = 1'b0;
    wait_cycles(8);

    // Change each bit just after a rising edge of core_clk, and release rst_n
    // just after a falling edge with the first bit already on spi_mosi. Only
    // frame logic clocked on the rising edge then takes the frame as sent.
    note("a write frame shifted on core_clk enables the pps interrupt");
    frame = {8'h02, REG_IRQ_ENABLE, 32'h0000_0008};
    @(negedge core_clk);
    #(0.5);
    forced_mosi = frame[55];
    force spi_mosi = forced_mosi;
    rst_n = 1'b1;
    for (int i = 54; i >= 0; i--) begin
      @(posedge core_clk);
      #(0.5);
      forced_mosi = frame[i];
    end
    @(posedge core_clk);
    #(0.5);
    forced_mosi = 1'b0;
    wait_cycles(16);
    if (irq !== 1'b0) fail("test mode: irq high before the pps edge");
    pps = 1'b1;
    wait_cycles(8);
    pps = 1'b0;
    wait_cycles(8);
    if (irq !== 1'b1) fail("test mode: irq low after a pps edge with IRQ_ENABLE bit 3 written");
    if (lock !== 1'b0) fail("test mode: lock high with no channel enabled");
    release spi_mosi;
    rst_n = 1'b0;
    wait_cycles(4);
    test_mode = 1'b0;
  endtask

  // Commit channel 0 of every lane to block 4 while smp_clk is stopped, so
  // that the first round after a chip reset opens with an enabled channel.
  // Block 4 is the earliest target that the commit check accepts.
  task automatic test_first_round();
    model_t model_a;
    int channels [$];

    // Set up the directed checks without starting the samples
    watchdog_limit = 2.0e6;
    directed_mode = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_group[c] = -1;
      channel_records[c] = 0;
    end
    epoch = 0;
    samples.fill_random(samples.CAPACITY);
    scoreboard();
    for (int lane = 0; lane < LANES; lane++) channels.push_back(lane * CHANNELS_PER_LANE);

    for (int pass = 0; pass < 2; pass++) begin
      // Load and commit after a chip reset, before sample time 0
      power_on();
      model_a = random_model();
      note($sformatf("pass %0d: channel 0 of every lane committed to block 4 with smp_clk stopped",
                     pass));
      foreach (channels[i]) load_model(channels[i], model_a);
      foreach (channels[i]) commit_channel(channels[i], 4, pass + 1);
      expect_read(REG_CH_PENDING, pending_mask());

      // Start the samples and take the first records at block 7
      samples.start(1);
      wait_started();
      check_channel_registers($sformatf("pass %0d", pass));
    end
    finish_directed("first_round");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, core period %0.4f ns, %0d lanes", test_name, seed,
                   core_period, LANES));
    run_clocks();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "backpressure": test_backpressure();
      "spi_abort": test_spi_abort();
      "test_mode": test_test_mode();
      "first_round": test_first_round();
      default: test_case(test_name);
    endcase
    samples.stop();
    $display("FIGURE cycles %0d", core_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    done = 1;
  end

endmodule
