// Lane window reader

module ddc_lane_window_reader (
  input  logic        clk,
  input  logic        model_clk,
  input  logic        model2_clk,
  input  logic        position_clk,
  input  logic        done_clk,
  input  logic        rst_n,
  input  logic [1:0]  block_phase,
  input  logic [31:0] stored_word,
  input  logic [1:0]  model_front_end,
  input  logic        load_model0,
  input  logic        load_delay,
  input  logic        samples_done,
  input  logic        prefetch_start,
  input  logic        sample_valid,
  input  logic        active,
  input  logic        read_stall,
  input  logic [63:0] window_data,
  output logic        read_request,
  output logic [7:0]  read_address,
  output logic [31:0] delay_next,
  output logic        tap_valid,
  output logic [7:0]  taps_i,
  output logic [7:0]  taps_q,
  output logic [7:0]  mu
);

  // Five words keep the alignment register fed at a step just under two samples, with
  // one window write in the way; the step must stay between 0 and 2 samples.
  localparam int QUEUE_DEPTH = 5;
  localparam logic [31:0] ONE_SAMPLE = 32'h0040_0000;

  logic [31:0] position;
  logic [31:0] step;
  logic [1:0]  front_end;
  logic        prefetching;
  logic [15:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [2:0]  queue_fill;
  logic [2:0]  push_index;
  logic        returning;
  logic        arriving;
  logic        issue;
  logic        pop;
  logic [31:0] adder_a;
  logic [31:0] adder_b;
  logic        adder_carry;
  logic [31:0] adder_sum;
  logic [31:0] start_base;
  logic [31:0] delay_base;
  logic [15:0] arrival;
  logic [31:0] pair;
  logic [1:0]  offset;
  logic [3:0]  tap [4];

  // Position of tap x(-1), p - 2^22, so bits 31:22 index the first tap
  assign start_base = {block_phase - 2'd1, 8'hFF, 22'd0};
  assign delay_base = {block_phase, 8'hFF, 22'd0};

  // One adder serves the sample step and the three loads of the switch
  always_comb begin
    adder_a = position;
    adder_b = step;
    adder_carry = 1'b0;
    if (load_model0) begin
      adder_a = ONE_SAMPLE;
      adder_b = ~stored_word;
      adder_carry = 1'b1;
    end else if (load_delay) begin
      adder_a = start_base;
      adder_b = ~stored_word;
      adder_carry = 1'b1;
    end else if (samples_done) begin
      adder_a = delay_base;
      adder_b = ~position;
      adder_carry = 1'b1;
    end
  end

  assign adder_sum = adder_a + adder_b + 32'(adder_carry);

  // Take the step and the delay of the next block, from p(256), on their gated clocks
  always_ff @(posedge model_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= adder_sum;
    end
  end

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_next <= '0;
    end else begin
      delay_next <= adder_sum;
    end
  end

  // Take the position and the front end on their gated clocks
  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= adder_sum;
    end
  end

  always_ff @(posedge model2_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end <= '0;
    end else begin
      front_end <= model_front_end;
    end
  end

  // Word crossing of the first tap moves the alignment register on
  assign pop = sample_valid && (adder_sum[24] ^ position[24]);

  // Prefetch of consecutive words
  assign queue_fill = queue_count + 3'(returning) + 3'(arriving);
  assign read_request = active && prefetching && queue_fill < 3'(QUEUE_DEPTH);
  assign issue = read_request && !read_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetching <= 1'b0;
      read_address <= '0;
      returning <= 1'b0;
      arriving <= 1'b0;
    end else begin
      if (prefetch_start) begin
        prefetching <= 1'b1;
        read_address <= position[31:24];
      end else if (samples_done) begin
        prefetching <= 1'b0;
      end else if (issue) begin
        read_address <= read_address + 8'd1;
      end

      returning <= issue;
      arriving <= returning;
    end
  end

  // Front end of the channel, as {Q, I} per sample
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      arrival[4*t +: 2] = window_data[16*t + 2*front_end +: 2];
      arrival[4*t + 2 +: 2] = window_data[16*t + 8 + 2*front_end +: 2];
    end
  end

  // Word queue, entries 0 and 1 form the alignment register
  assign push_index = queue_count - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (prefetch_start) begin
        queue_count <= '0;
      end else begin
        queue_count <= queue_count + 3'(arriving) - 3'(pop);
      end

      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (arriving && push_index == 3'(i)) begin
          queue[i] <= arrival;
        end else if (pop && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[i + 1];
        end
      end
    end
  end

  // Tap selection from eight samples
  assign pair = {queue[1], queue[0]};
  assign offset = position[23:22];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      tap[i] = pair[4*(int'(offset) + i) +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      taps_i <= '0;
      taps_q <= '0;
      mu <= '0;
    end else begin
      tap_valid <= sample_valid;
      taps_i <= {tap[3][1:0], tap[2][1:0], tap[1][1:0], tap[0][1:0]};
      taps_q <= {tap[3][3:2], tap[2][3:2], tap[1][3:2], tap[0][3:2]};
      mu <= position[21:14];
    end
  end

  // The alignment register never runs dry
  assert property (@(posedge clk) disable iff (!rst_n) sample_valid |-> queue_count >= 3'd2);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> queue_count >= 3'd3);

endmodule
