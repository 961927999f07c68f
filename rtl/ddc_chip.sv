// Tarija-DDC chip

module ddc_chip
  import ddc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pps,
  output logic       irq,
  output logic       lock,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       smp_clk,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       res_clk,
  output logic [7:0] res_data,
  output logic       res_valid,
  output logic       res_start,
  input  logic       res_ready
);

  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;

  logic                       core_clk_core;
  logic                       rst_n_core;
  logic                       pps_core;
  logic                       irq_core;
  logic                       lock_core;
  logic                       test_mode_core;
  logic                       scan_en_core;
  logic                       spi_sclk_core;
  logic                       spi_cs_n_core;
  logic                       spi_mosi_core;
  logic                       spi_miso_core;
  logic                       smp_clk_core;
  logic [7:0]                 smp_i_core;
  logic [7:0]                 smp_q_core;
  logic                       res_clk_core;
  logic [7:0]                 res_data_core;
  logic                       res_valid_core;
  logic                       res_start_core;
  logic                       res_ready_core;
  logic [3:0]                 scan_in;

  logic                       sample_clk;
  logic                       results_clk;
  logic                       spi_clk;
  logic                       core_rst_n;
  logic                       capture_core_rst_n;
  logic                       capture_sample_rst_n;
  logic                       results_core_rst_n;
  logic                       results_res_rst_n;
  logic                       spi_rst_n;
  logic                       spi_frame_rst_n;
  logic [LANES-1:0]           lane_reset;
  logic                       capture_reset;
  logic                       results_reset;
  logic [LANES-1:0]           lane_reset_bits;

  window_bus_t                window_capture;
  window_bus_t                window_spine;
  logic                       window_clk;
  logic                       window_valid_spine;
  logic [$bits(window_bus_t)-2:0] window_fields_spine;
  round_start_t               round_capture;
  round_start_t               round_spine;
  logic                       round_clk;
  logic                       round_tick_spine;
  logic [15:0]                round_block_spine;
  dump_bus_t [LANES-1:0]      dump_lane;
  dump_bus_t                  dump_any;
  dump_bus_t                  dump_spine;
  logic                       dump_clk;
  logic                       dump_valid_spine;
  logic [$bits(dump_bus_t)-2:0] dump_fields_spine;
  update_bus_t                update_loop;
  update_bus_t                update_spine;
  logic                       update_clk;
  logic                       update_valid_spine;
  logic [$bits(update_bus_t)-2:0] update_fields_spine;
  host_request_t [LANES-1:0]  host_request;
  host_response_t [LANES-1:0] host_response;
  lane_status_t [LANES-1:0]   lane_status;
  logic [CHANNELS-1:0]        fresh;
  logic [CHANNELS-1:0]        lock_indicator;

  logic [31:0]                pps_time;
  logic                       pps_edge;
  logic                       running;
  logic                       dump_dropped;
  logic [8:0]                 fifo_level;
  logic [7:0]                 sequence_number;
  logic [3:0]                 delay_shift;
  logic [3:0]                 rate_shift;

  logic                       bus_request;
  logic                       bus_write;
  logic                       bus_read_end;
  logic [15:0]                bus_address;
  logic [31:0]                bus_write_data;
  logic                       bus_done;
  logic [31:0]                bus_read_data;

  // Pads
  ddc_pads u_pads (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .pps            (pps),
    .irq            (irq),
    .lock           (lock),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .smp_clk        (smp_clk),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .res_clk        (res_clk),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_start      (res_start),
    .res_ready      (res_ready),
    .core_clk_core  (core_clk_core),
    .rst_n_core     (rst_n_core),
    .pps_core       (pps_core),
    .irq_core       (irq_core),
    .lock_core      (lock_core),
    .test_mode_core (test_mode_core),
    .scan_en_core   (scan_en_core),
    .spi_sclk_core  (spi_sclk_core),
    .spi_cs_n_core  (spi_cs_n_core),
    .spi_mosi_core  (spi_mosi_core),
    .spi_miso_core  (spi_miso_core),
    .smp_clk_core   (smp_clk_core),
    .smp_i_core     (smp_i_core),
    .smp_q_core     (smp_q_core),
    .res_clk_core   (res_clk_core),
    .res_data_core  (res_data_core),
    .res_valid_core (res_valid_core),
    .res_start_core (res_start_core),
    .res_ready_core (res_ready_core),
    .scan_in        (scan_in),
    .scan_out       (scan_in)
  );

  // Clocks and resets
  ddc_clkrst #(
    .LANES (LANES)
  ) u_clkrst (
    .core_clk             (core_clk_core),
    .smp_clk              (smp_clk_core),
    .res_clk              (res_clk_core),
    .spi_sclk             (spi_sclk_core),
    .rst_n                (rst_n_core),
    .spi_cs_n             (spi_cs_n_core),
    .test_mode            (test_mode_core),
    .capture_reset        (capture_reset),
    .results_reset        (results_reset),
    .lane_reset_bits      (lane_reset_bits),
    .sample_clk           (sample_clk),
    .results_clk          (results_clk),
    .spi_clk              (spi_clk),
    .core_rst_n           (core_rst_n),
    .capture_core_rst_n   (capture_core_rst_n),
    .capture_sample_rst_n (capture_sample_rst_n),
    .results_core_rst_n   (results_core_rst_n),
    .results_res_rst_n    (results_res_rst_n),
    .spi_rst_n            (spi_rst_n),
    .spi_frame_rst_n      (spi_frame_rst_n),
    .lane_reset           (lane_reset)
  );

  // Capture
  ddc_capture u_capture (
    .sample_clk    (sample_clk),
    .sample_rst_n  (capture_sample_rst_n),
    .smp_i         (smp_i_core),
    .smp_q         (smp_q_core),
    .core_clk      (core_clk_core),
    .core_rst_n    (core_rst_n),
    .capture_rst_n (capture_core_rst_n),
    .pps           (pps_core),
    .scan_en       (scan_en_core),
    .window_out    (window_capture),
    .round_out     (round_capture),
    .pps_time      (pps_time),
    .pps_edge      (pps_edge),
    .running       (running)
  );

  // Register the window and round buses at the spine. Their fields load on clocks gated by
  // the bus's valid or tick, because every lane reads them only in that cycle.
  ddc_clock_gate u_window_gate (
    .clk         (core_clk_core),
    .enable      (window_capture.valid),
    .test_enable (scan_en_core),
    .gated_clk   (window_clk)
  );

  ddc_clock_gate u_round_gate (
    .clk         (core_clk_core),
    .enable      (round_capture.tick),
    .test_enable (scan_en_core),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge core_clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_valid_spine <= 1'b0;
      round_tick_spine <= 1'b0;
    end else begin
      window_valid_spine <= window_capture.valid;
      round_tick_spine <= round_capture.tick;
    end
  end

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_fields_spine <= '0;
    end else begin
      window_fields_spine <= window_capture[$bits(window_bus_t)-2:0];
    end
  end

  always_ff @(posedge round_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      round_block_spine <= '0;
    end else begin
      round_block_spine <= round_capture.block;
    end
  end

  assign window_spine = {window_valid_spine, window_fields_spine};
  assign round_spine = {round_tick_spine, round_block_spine};

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    ddc_lane #(
      .LANE  (k),
      .LANES (LANES)
    ) u_lane (
      .clk           (core_clk_core),
      .rst_n         (core_rst_n),
      .lane_reset    (lane_reset[k]),
      .scan_en       (scan_en_core),
      .window_in     (window_spine),
      .round_in      (round_spine),
      .dump_out      (dump_lane[k]),
      .update_in     (update_spine),
      .host_request  (host_request[k]),
      .host_response (host_response[k]),
      .status        (lane_status[k])
    );

    assign fresh[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = lane_status[k].fresh;
  end

  // Merge the dump outputs, which are zero outside a dump
  always_comb begin
    dump_any = '0;
    for (int k = 0; k < LANES; k++) begin
      dump_any = dump_any | dump_lane[k];
    end
  end

  // Register the dump bus at the spine and hold its payload until the next dump, on a
  // clock gated by the dump's valid
  ddc_clock_gate u_dump_gate (
    .clk         (core_clk_core),
    .enable      (dump_any.valid),
    .test_enable (scan_en_core),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge core_clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_valid_spine <= 1'b0;
    end else begin
      dump_valid_spine <= dump_any.valid;
    end
  end

  always_ff @(posedge dump_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_fields_spine <= '0;
    end else begin
      dump_fields_spine <= dump_any[$bits(dump_bus_t)-2:0];
    end
  end

  assign dump_spine = {dump_valid_spine, dump_fields_spine};

  // Loop unit
  ddc_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk            (core_clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en_core),
    .dump_in        (dump_spine),
    .delay_shift    (delay_shift),
    .rate_shift     (rate_shift),
    .fresh          (fresh),
    .update_out     (update_loop),
    .lock_indicator (lock_indicator)
  );

  // Register the update bus at the spine, its fields on a clock gated by its valid. Every
  // lane's state port writes the fields back only with valid.
  ddc_clock_gate u_update_gate (
    .clk         (core_clk_core),
    .enable      (update_loop.valid),
    .test_enable (scan_en_core),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge core_clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_valid_spine <= 1'b0;
    end else begin
      update_valid_spine <= update_loop.valid;
    end
  end

  always_ff @(posedge update_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_fields_spine <= '0;
    end else begin
      update_fields_spine <= update_loop[$bits(update_bus_t)-2:0];
    end
  end

  assign update_spine = {update_valid_spine, update_fields_spine};

  // Results path
  ddc_results u_results (
    .core_clk           (core_clk_core),
    .results_core_rst_n (results_core_rst_n),
    .res_clk            (results_clk),
    .results_res_rst_n  (results_res_rst_n),
    .scan_en            (scan_en_core),
    .dump_in            (dump_spine),
    .sequence_number    (sequence_number),
    .dump_dropped       (dump_dropped),
    .fifo_level         (fifo_level),
    .res_data           (res_data_core),
    .res_valid          (res_valid_core),
    .res_start          (res_start_core),
    .res_ready          (res_ready_core)
  );

  // SPI port
  ddc_spi u_spi (
    .spi_clk         (spi_clk),
    .spi_rst_n       (spi_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .core_clk        (core_clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en_core),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_read_end    (bus_read_end),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data)
  );

  // Register file
  ddc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (core_clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_core),
    .bus_request     (bus_request),
    .bus_write       (bus_write),
    .bus_read_end    (bus_read_end),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .bus_done        (bus_done),
    .bus_read_data   (bus_read_data),
    .block           (round_capture.block),
    .pps_time        (pps_time),
    .pps_edge        (pps_edge),
    .running         (running),
    .dump_valid      (dump_spine.valid),
    .dump_dropped    (dump_dropped),
    .fifo_level      (fifo_level),
    .sequence_number (sequence_number),
    .lock_indicator  (lock_indicator),
    .delay_shift     (delay_shift),
    .rate_shift      (rate_shift),
    .host_request    (host_request),
    .host_response   (host_response),
    .status          (lane_status),
    .capture_reset   (capture_reset),
    .results_reset   (results_reset),
    .lane_reset_bits (lane_reset_bits),
    .irq             (irq_core),
    .lock            (lock_core)
  );

endmodule
