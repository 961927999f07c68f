// Output states after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real SMP_PERIOD = 61.094;
  localparam real RES_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real RESET_SETTLE = 10.0;
  localparam real SAMPLE_DELAY = 10.0;
  localparam real READY_DELAY = 5.0;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic res_clk = 1'b0;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic pps = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic res_ready = 1'b0;
  wire irq;
  wire lock;
  wire spi_miso;
  wire [7:0] res_data;
  wire res_valid;
  wire res_start;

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

  wire [12:0] outputs = {irq, lock, res_valid, res_start, spi_miso, res_data};
  string names [13] = '{"irq", "lock", "res_valid", "res_start", "spi_miso",
                        "res_data[7]", "res_data[6]", "res_data[5]", "res_data[4]",
                        "res_data[3]", "res_data[2]", "res_data[1]", "res_data[0]"};

  int seed = 1;
  real lead_ns = 1.0;
  real run_ns = 100000.0;
  real release_time = 0.0;
  bit in_reset = 1'b0;
  bit after_release = 1'b0;
  int reset_faults = 0;
  int unknown_faults = 0;
  int reported = 0;
  logic [12:0] faulty = '0;

  // Clocks at their functional periods, each from its own phase
  task automatic run_clock(ref logic clk, input real period);
    #($urandom_range(999) * period / 1000.0);
    forever begin
      #(period / 2.0);
      clk = ~clk;
    end
  endtask

  // Change the sample pins and res_ready after their clock edges
  always @(posedge smp_clk) begin
    #(SAMPLE_DELAY);
    smp_i = 8'($urandom);
    smp_q = 8'($urandom);
  end

  always @(posedge res_clk) begin
    #(READY_DELAY);
    res_ready = 1'($urandom);
  end

  // Check the outputs at every change and at the edges of the windows
  function automatic void check(string when);
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      logic value = outputs[12 - bit_index];
      bit bad = 1'b0;
      if (after_release && $isunknown(value)) begin
        unknown_faults++;
        bad = 1'b1;
      end else if (in_reset && value !== 1'b0) begin
        reset_faults++;
        bad = 1'b1;
      end
      if (bad) begin
        faulty[12 - bit_index] = 1'b1;
        if (reported < 20) begin
          reported++;
          if (after_release)
            $display("reset x: %s is %b at %.3f ns (%s, %.3f ns after the release)",
                     names[bit_index], value, $realtime, when, $realtime - release_time);
          else
            $display("reset x: %s is %b at %.3f ns (%s)", names[bit_index], value, $realtime, when);
        end
      end
    end
  endfunction

  // Check each change 1 ps later, so that a change within one time step is
  // judged by the value it settles to
  always @(outputs) begin
    if (in_reset || after_release) begin
      fork
        begin
          #(0.001);
          check("change");
        end
      join_none
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lead_ns=%f", lead_ns));
    void'($value$plusargs("run_ns=%f", run_ns));
    void'($urandom(seed));
    fork
      run_clock(core_clk, CORE_PERIOD);
      run_clock(smp_clk, SMP_PERIOD);
      run_clock(res_clk, RES_PERIOD);
    join_none
    $display("reset x: rst_n unknown for %.1f ns, low for %.1f ns, then %.1f ns of run, seed %0d",
             lead_ns, RESET_LENGTH, run_ns, seed);

    // Assert the reset from an unknown state. Keep rst_n unknown only ahead
    // of the first clock edge, because the design's assertions are disabled
    // by rst_n low and not by an unknown rst_n.
    #(lead_ns);
    rst_n = 1'b0;
    #(RESET_SETTLE);
    in_reset = 1'b1;
    check("in reset");
    #(RESET_LENGTH - RESET_SETTLE);

    // Release it and check every output from the release on
    in_reset = 1'b0;
    rst_n = 1'b1;
    release_time = $realtime;
    after_release = 1'b1;
    $display("reset x: rst_n released at %.3f ns", release_time);
    check("release");
    for (int part = 0; part < 10; part++) begin
      #(run_ns / 10.0);
      check("strobe");
      $display("reset x: %.0f ns after the release, %0d unknown output values so far",
               $realtime - release_time, unknown_faults);
    end
    check("end");

    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      automatic string label = names[bit_index];
      while (label.len() < 12)
        label = {label, " "};
      $display("reset x: %s %s", label, faulty[12 - bit_index] ? "FAIL" : "ok");
    end
    if (reset_faults == 0 && unknown_faults == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL: values other than 0 in reset %0d, unknown values after the release %0d",
             reset_faults, unknown_faults);
    end
    $finish;
  end

endmodule
