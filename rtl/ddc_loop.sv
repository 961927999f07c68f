// Loop unit

module ddc_loop
  import ddc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  dump_bus_t                            dump_in,
  input  logic [3:0]                           delay_shift,
  input  logic [3:0]                           rate_shift,
  input  logic [CHANNELS_PER_LANE*LANES-1:0]   fresh,
  output update_bus_t                          update_out,
  output logic [CHANNELS_PER_LANE*LANES-1:0]   lock_indicator
);

  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;
  localparam int SPACING = VISIT_CYCLES / LANES;

  logic [15:0]        square_i;
  logic [15:0]        square_q;
  logic [7:0]         step;
  logic               pipeline_clk;
  logic               sum_clk;
  logic               update_clk;

  logic [31:0]        pair_sum;
  logic [31:0]        pair_power;
  logic               pair_zero;
  logic [32:0]        early_minus_late;
  logic [31:0]        late_minus_early;
  logic [32:0]        power_sum;
  logic               saturated;
  logic               late_wins;
  logic [33:0]        partial;
  logic               power_zero;
  logic               prompt_wins;
  logic [5:0]         quotient;

  logic [33:0]        single_partial;
  logic               single_bit;
  logic [33:0]        double_partial;
  logic               double_bit;
  logic [6:0]         magnitude;
  logic signed [7:0]  signed_magnitude;
  logic signed [7:0]  discriminator;
  logic signed [31:0] delay_step;
  logic signed [31:0] rate_step;
  logic signed [31:0] delay_correction;
  logic signed [31:0] rate_correction;

  logic               update_valid;
  logic [4:0]         update_channel;
  logic [31:0]        update_delay;
  logic [31:0]        update_rate;

  logic [1:0]         lock_count [CHANNELS];
  logic [6:0]         dump_gap;

  function automatic logic [30:0] square(input logic signed [15:0] value);
    return 31'(value * value);
  endfunction

  // One restoring step: the quotient bit, then the partial remainder shifted for the next bit
  function automatic logic [34:0] divide_step(input logic [33:0] remainder, input logic [32:0] divisor);
    logic [34:0] trial;
    trial = {1'b0, remainder} - {2'b00, divisor};
    if (trial[34]) begin
      return {1'b0, remainder[32:0], 1'b0};
    end
    return {1'b1, trial[32:0], 1'b0};
  endfunction


  // Run the steps of a dump. The spine register holds the dump's fields until the next
  // dump, at least 56 cycles on, so each step reads them from the bus.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:0], dump_in.valid};
    end
  end

  // Clock the pipeline from the dump to step 6, the sums in step 2 and the update in step 7.
  // The stages still load in every step of that span, so each is read in the step after it.
  ddc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (dump_in.valid || step[6:0] != '0),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  ddc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step[2]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  ddc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (step[7]),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Square early, late and prompt in turn on one pair of squarers and register the sum of each pair
  always_ff @(posedge pipeline_clk) begin
    if (dump_in.valid) begin
      square_i <= dump_in.early_i;
      square_q <= dump_in.early_q;
    end else if (step[0]) begin
      square_i <= dump_in.late_i;
      square_q <= dump_in.late_q;
    end else begin
      square_i <= dump_in.prompt_i;
      square_q <= dump_in.prompt_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    pair_sum <= {1'b0, square(square_i)} + {1'b0, square(square_q)};
  end

  // Hold each pair sum for one cycle: early power in step 2, prompt power in step 4
  always_ff @(posedge pipeline_clk) begin
    pair_power <= pair_sum;
    pair_zero <= pair_sum == '0;
  end

  // Form the divisor and the doubled magnitude of the difference from early power and the
  // late pair sum. The quotient is 128 or more only when early or late power is zero, and
  // then it is limited to 127 anyway, so division starts at quotient bit 6.
  assign early_minus_late = {1'b0, pair_power} - {1'b0, pair_sum};
  assign late_minus_early = pair_sum - pair_power;

  always_ff @(posedge sum_clk) begin
    power_sum <= {1'b0, pair_power} + {1'b0, pair_sum};
    saturated <= pair_zero || pair_sum == '0;
    late_wins <= early_minus_late[32];
  end

  // Divide by two restoring steps a cycle in steps 3 to 5, and the last bit in step 6
  assign {single_bit, single_partial} = divide_step(partial, power_sum);
  assign {double_bit, double_partial} = divide_step(single_partial, power_sum);

  always_ff @(posedge pipeline_clk) begin
    if (step[2]) begin
      if (early_minus_late[32]) begin
        partial <= {1'b0, late_minus_early, 1'b0};
      end else begin
        partial <= {1'b0, early_minus_late[31:0], 1'b0};
      end
    end else begin
      partial <= double_partial;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    quotient <= {quotient[3:0], single_bit, double_bit};
  end

  // Compare prompt power for the lock indicator
  always_ff @(posedge clk) begin
    if (step[3]) begin
      power_zero <= power_sum == '0;
    end
    prompt_wins <= {1'b0, pair_power} > power_sum;
  end

  // Limit and sign the discriminator
  assign magnitude = saturated ? 7'd127 : {quotient, single_bit};
  assign signed_magnitude = {1'b0, magnitude};

  always_ff @(posedge pipeline_clk) begin
    if (power_zero) begin
      discriminator <= '0;
    end else if (late_wins) begin
      discriminator <= -signed_magnitude;
    end else begin
      discriminator <= signed_magnitude;
    end
  end

  // Scale the corrections and apply them to the dumped track word
  assign delay_step = {{6{discriminator[7]}}, discriminator, 18'd0};
  assign rate_step = {{14{discriminator[7]}}, discriminator, 10'd0};
  assign delay_correction = delay_step >>> delay_shift;
  assign rate_correction = rate_step >>> rate_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= step[7];
    end
  end

  // The lanes read the update fields only with valid
  always_ff @(posedge update_clk) begin
    update_channel <= dump_in.channel;
    update_delay <= dump_in.delay + delay_correction;
    update_rate <= dump_in.code_rate + rate_correction;
  end

  assign update_out.valid = update_valid;
  assign update_out.channel = update_channel;
  assign update_out.delay = update_delay;
  assign update_out.code_rate = update_rate;

  // Count dumps with prompt power above early plus late, cleared while the model is fresh
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_lock
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_count[c] <= 2'd0;
      end else if (fresh[c]) begin
        lock_count[c] <= 2'd0;
      end else if (step[5] && dump_in.channel == 5'(c)) begin
        if (!prompt_wins) begin
          lock_count[c] <= 2'd0;
        end else if (dump_in.first) begin
          lock_count[c] <= 2'd1;
        end else if (lock_count[c] != 2'd3) begin
          lock_count[c] <= lock_count[c] + 2'd1;
        end
      end
    end

    assign lock_indicator[c] = (lock_count[c] == 2'd3) & ~fresh[c];
  end

  // Check the dump spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_gap <= 7'(SPACING);
    end else if (dump_in.valid) begin
      dump_gap <= 7'd1;
    end else if (dump_gap < 7'(SPACING)) begin
      dump_gap <= dump_gap + 7'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) dump_in.valid |-> dump_gap >= 7'(SPACING));

endmodule
