// Sample capture

module ddc_capture
  import ddc_pkg::*;
(
  input  logic         sample_clk,
  input  logic         sample_rst_n,
  input  logic [7:0]   smp_i,
  input  logic [7:0]   smp_q,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         capture_rst_n,
  input  logic         pps,
  input  logic         scan_en,

  output window_bus_t  window_out,
  output round_start_t round_out,
  output logic [31:0]  pps_time,
  output logic         pps_edge,
  output logic         running
);

  logic [47:0] assembly;
  logic        word_clk;
  logic        arrival_clk;
  logic [63:0] held_word;
  logic [1:0]  slot;
  logic        word_toggle;

  logic        word_toggle_sync;
  logic        word_toggle_seen;
  logic        word_arrived;
  logic        block_end;
  logic        window_filled;
  logic [29:0] word_count;
  logic        window_valid;
  logic [63:0] window_data;
  logic        round_tick;
  logic [15:0] round_block;
  logic        window_ready;
  logic        count_clk;
  logic        block_clk;

  logic        pps_sync;
  logic        pps_last;
  logic [29:0] pps_words;
  logic        pps_clk;

  // Register the sample pins into the word
  // The pins go straight into the word registers, so the first edge out of
  // reset carries sample time 0 and no sample taken in reset is kept.
  always_ff @(posedge sample_clk) begin
    assembly <= {smp_q, smp_i, assembly[47:16]};
  end

  // Hold every fourth sample time as a word, on a clock gated to that sample time
  ddc_clock_gate u_word_gate (
    .clk         (sample_clk),
    .enable      (slot == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_word <= {smp_q, smp_i, assembly};
  end

  // Count sample times and flip the toggle with each word
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      slot <= 2'd0;
      word_toggle <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        word_toggle <= ~word_toggle;
      end
    end
  end

  // Bring the toggle into the core domain
  ddc_sync u_sync_word (
    .clk   (core_clk),
    .rst_n (capture_rst_n),
    .d     (word_toggle),
    .q     (word_toggle_sync)
  );

  assign word_arrived = word_toggle_sync ^ word_toggle_seen;
  assign block_end = word_count[5:0] == 6'd63;
  assign window_filled = word_count[8:0] == 9'd319;

  // Take the held word while the toggle says it is stable, on a clock gated by its arrival
  ddc_clock_gate u_arrival_gate (
    .clk         (core_clk),
    .enable      (word_arrived),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    window_data <= held_word;
  end

  // Count words and blocks
  ddc_clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  ddc_clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (word_arrived & block_end),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge core_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      word_toggle_seen <= 1'b0;
      window_valid <= 1'b0;
      round_tick <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      word_toggle_seen <= word_toggle_sync;
      window_valid <= word_arrived;
      round_tick <= word_arrived & block_end & (window_ready | window_filled);
      if (word_arrived & window_filled) begin
        window_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge count_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 30'd1;
    end
  end

  always_ff @(posedge block_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      round_block <= '0;
    end else begin
      round_block <= word_count[21:6];
    end
  end

  assign window_out.valid = window_valid;
  assign window_out.addr = word_count[7:0];
  assign window_out.data = window_data;
  assign round_out.tick = round_tick;
  assign round_out.block = round_block;
  assign running = window_ready;

  // Time-stamp the rising edge of pps
  ddc_sync u_sync_pps (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pps_last <= 1'b0;
    end else begin
      pps_last <= pps_sync;
    end
  end

  assign pps_edge = pps_sync & ~pps_last;

  ddc_clock_gate u_pps_gate (
    .clk         (core_clk),
    .enable      (pps_edge),
    .test_enable (scan_en),
    .gated_clk   (pps_clk)
  );

  always_ff @(posedge pps_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      pps_words <= '0;
    end else begin
      pps_words <= word_count;
    end
  end

  assign pps_time = {pps_words, 2'b00};

endmodule
