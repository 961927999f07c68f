// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;
  localparam real DRIVE_DELAY = 7.5;
  localparam real STROBE_DELAY = 30.0;
  localparam int WALK_BITS = 64;
  localparam int PAIR_BITS = 64;
  localparam int RANDOM_BITS = 128;
  localparam int PATTERN_BITS = WALK_BITS + PAIR_BITS + RANDOM_BITS;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic pps = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic smp_clk = 1'b0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;
  logic res_clk = 1'b0;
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

  int length [CHAINS];
  int cycles;
  int seed = 1;
  int failed_chains = 0;
  logic scan_in [CHAINS][];
  logic scan_out [CHAINS][];

  // Scan clock on the core_clk pin
  initial begin
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Build each chain's pattern: walking one and zero, 0011, then random
  task automatic build_pattern(int chain);
    scan_in[chain] = new[cycles + 1];
    for (int i = 0; i <= cycles; i++) begin
      if (i < WALK_BITS / 2)
        scan_in[chain][i] = (i % 8) == chain;
      else if (i < WALK_BITS)
        scan_in[chain][i] = (i % 8) != chain;
      else if (i < WALK_BITS + PAIR_BITS)
        scan_in[chain][i] = ((i + chain) % 4) >= 2;
      else
        scan_in[chain][i] = 1'($urandom);
    end
  endtask

  // Smallest shift at which the output repeats the input, or -1
  function automatic int seen_at(int chain, bit inverted);
    for (int shift = 1; shift + PATTERN_BITS <= cycles + 1; shift++) begin
      automatic bit match = 1'b1;
      for (int i = 0; i < PATTERN_BITS && match; i++) begin
        if (scan_out[chain][shift + i] !== (scan_in[chain][i] ^ inverted))
          match = 1'b0;
      end
      if (match)
        return shift;
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;

    // Read the chain lengths
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no +length%0d for chain %0d", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain);
      scan_out[chain] = new[cycles + 1];
    end
    $display("scan flush: lengths %0d %0d %0d %0d, %0d shift cycles of %.0f ns, seed %0d",
             length[0], length[1], length[2], length[3], cycles, PERIOD, seed);

    // Shift, with scan_in changed after each rising edge and scan_out read
    // ahead of the next one. The first bit also waits for a rising edge, so
    // that a falling-edge flip-flop at a chain's head sees it.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        smp_i[2 * chain] = scan_in[chain][cycle];
      #(STROBE_DELAY - DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_out[chain][cycle] = res_data[chain];
      if (cycle % 500 == 0)
        $display("scan flush: cycle %0d of %0d at %.0f ns", cycle, cycles, $realtime);
    end

    // Compare each chain's output with its input, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = 0;
      automatic int unknown = 0;
      automatic int first_known = -1;
      automatic int direct;
      automatic int inverted;
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(scan_out[chain][cycle]))
          first_known = cycle;
        if (cycle >= length[chain]) begin
          if ($isunknown(scan_out[chain][cycle]))
            unknown++;
          else if (scan_out[chain][cycle] !== scan_in[chain][cycle - length[chain]])
            errors++;
        end
      end
      direct = seen_at(chain, 1'b0);
      inverted = seen_at(chain, 1'b1);
      $display("scan flush: chain %0d, %0d bits compared, %0d wrong, %0d unknown, first known output at cycle %0d",
               chain, cycles - length[chain] + 1, errors, unknown, first_known);
      if (direct >= 0)
        $display("scan flush: chain %0d, pattern comes out after %0d cycles", chain, direct);
      else if (inverted >= 0)
        $display("scan flush: chain %0d, pattern comes out inverted after %0d cycles", chain, inverted);
      else
        $display("scan flush: chain %0d, pattern never comes out", chain);
      if (errors == 0 && unknown == 0 && direct == length[chain]) begin
        $display("PASS chain %0d: %0d cycles", chain, length[chain]);
      end else begin
        failed_chains++;
        $display("FAIL chain %0d: expected the pattern after %0d cycles", chain, length[chain]);
      end
    end

    if (failed_chains == 0)
      $display("SCAN FLUSH PASS");
    else
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
