// Clocks and resets

module ddc_clkrst #(
  parameter int LANES = 4
) (
  input  logic             core_clk,
  input  logic             smp_clk,
  input  logic             res_clk,
  input  logic             spi_sclk,
  input  logic             rst_n,
  input  logic             spi_cs_n,
  input  logic             test_mode,

  input  logic             capture_reset,
  input  logic             results_reset,
  input  logic [LANES-1:0] lane_reset_bits,

  output logic             sample_clk,
  output logic             results_clk,
  output logic             spi_clk,

  output logic             core_rst_n,
  output logic             capture_core_rst_n,
  output logic             capture_sample_rst_n,
  output logic             results_core_rst_n,
  output logic             results_res_rst_n,
  output logic             spi_rst_n,
  output logic             spi_frame_rst_n,
  output logic [LANES-1:0] lane_reset
);

  logic capture_source_n;
  logic results_source_n;
  logic core_sync_n;
  logic capture_core_sync_n;
  logic capture_sample_sync_n;
  logic results_core_sync_n;
  logic results_res_sync_n;
  logic frame_latch;
  logic frame_open;

  // Give every domain the core clock pin in test mode
  ddc_clock_mux u_mux_smp (
    .functional_clk (smp_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (sample_clk)
  );

  ddc_clock_mux u_mux_res (
    .functional_clk (res_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (results_clk)
  );

  ddc_clock_mux u_mux_spi (
    .functional_clk (spi_sclk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (spi_clk)
  );

  // Combine the chip reset with the register reset bits
  // The reset bits are scan flip-flops too, so test mode holds them off.
  // Otherwise a shifted one clears the synchronizers on the chains.
  assign capture_source_n = rst_n & ~(capture_reset & ~test_mode);
  assign results_source_n = rst_n & ~(results_reset & ~test_mode);

  // Synchronize the release in each domain
  ddc_sync u_sync_core (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  ddc_sync u_sync_capture_core (
    .clk   (core_clk),
    .rst_n (capture_source_n),
    .d     (1'b1),
    .q     (capture_core_sync_n)
  );

  ddc_sync u_sync_capture_sample (
    .clk   (sample_clk),
    .rst_n (capture_source_n),
    .d     (1'b1),
    .q     (capture_sample_sync_n)
  );

  ddc_sync u_sync_results_core (
    .clk   (core_clk),
    .rst_n (results_source_n),
    .d     (1'b1),
    .q     (results_core_sync_n)
  );

  ddc_sync u_sync_results_res (
    .clk   (results_clk),
    .rst_n (results_source_n),
    .d     (1'b1),
    .q     (results_res_sync_n)
  );

  // The SPI latch is cleared by the chip reset and set while chip select is high. It is a kit cell so that simulation of the RTL and the netlist agree.
  sg13g2_dlhrq_1 u_frame_latch (
    .D       (1'b1),
    .GATE    (spi_cs_n),
    .RESET_B (rst_n),
    .Q       (frame_latch)
  );

  // Bypass the synchronizers in test mode
  // Kit mux cells keep each bypass a plain mux. Synthesized from logic, the
  // bypass gains a redundant rst_n term that reaches the registers directly.
  assign frame_open = frame_latch & ~spi_cs_n;

  sg13g2_mux2_1 u_bypass_core (
    .A0 (core_sync_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (core_rst_n)
  );

  sg13g2_mux2_1 u_bypass_capture_core (
    .A0 (capture_core_sync_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (capture_core_rst_n)
  );

  sg13g2_mux2_1 u_bypass_capture_sample (
    .A0 (capture_sample_sync_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (capture_sample_rst_n)
  );

  sg13g2_mux2_1 u_bypass_results_core (
    .A0 (results_core_sync_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (results_core_rst_n)
  );

  sg13g2_mux2_1 u_bypass_results_res (
    .A0 (results_res_sync_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (results_res_rst_n)
  );

  sg13g2_mux2_1 u_bypass_spi (
    .A0 (frame_latch),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (spi_rst_n)
  );

  sg13g2_mux2_1 u_bypass_spi_frame (
    .A0 (frame_open),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (spi_frame_rst_n)
  );

  // Hold the lane reset bits off in test mode
  assign lane_reset = test_mode ? '0 : lane_reset_bits;

endmodule
