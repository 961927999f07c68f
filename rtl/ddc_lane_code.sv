// Lane code NCO and C/A generator

module ddc_lane_code (
  input  logic        clk,
  input  logic        rate_clk,
  input  logic        model2_clk,
  input  logic        staging_clk,
  input  logic        visit_clk,
  input  logic        rst_n,
  input  logic [31:0] stored_rate,
  input  logic [31:0] stored_phase,
  input  logic [9:0]  stored_state,
  input  logic [7:0]  model_taps,
  input  logic [19:0] model_state,
  input  logic [15:0] model_phase,
  input  logic        load_model2,
  input  logic        load_word8,
  input  logic        load_word9,
  input  logic        visit_start,
  input  logic        code_valid,
  output logic [31:0] code_rate,
  output logic [31:0] code_phase,
  output logic [9:0]  g1,
  output logic [9:0]  g2,
  output logic        early,
  output logic        prompt,
  output logic        late
);

  logic [31:0] rate_staged;
  logic [31:0] phase_staged;
  logic [19:0] state_staged;
  logic [3:0]  tap_a;
  logic [3:0]  tap_b;
  logic [32:0] phase_sum;
  logic [19:0] state_0;
  logic [19:0] state_1;
  logic [19:0] state_2;
  logic        chip_0;
  logic        chip_1;
  logic        chip_2;

  // One step of G1 and G2, packed as {G2, G1}
  function automatic logic [19:0] code_step(input logic [19:0] state);
    logic [9:0] g1_state;
    logic [9:0] g2_state;
    g1_state = state[9:0];
    g2_state = state[19:10];
    code_step[9:0] = {g1_state[8:0], g1_state[2] ^ g1_state[9]};
    code_step[19:10] = {g2_state[8:0], ^{g2_state[1], g2_state[2], g2_state[5], g2_state[7], g2_state[8], g2_state[9]}};
  endfunction

  // Chip of a state with the channel's G2 taps
  function automatic logic code_chip(input logic g1_last, input logic [9:0] g2_state, input logic [3:0] a, input logic [3:0] b);
    logic [15:0] g2_padded;
    g2_padded = {6'd0, g2_state};
    code_chip = g1_last ^ g2_padded[a] ^ g2_padded[b];
  endfunction

  // Next visit's start values, the rate and phase on their gated clocks
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_staged <= '0;
    end else begin
      rate_staged <= stored_rate;
    end
  end

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_staged <= '0;
    end else if (load_model2) begin
      phase_staged <= {model_phase, 16'd0};
    end else begin
      phase_staged <= stored_phase;
    end
  end

  always_ff @(posedge model2_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_staged <= '0;
      tap_a <= '0;
      tap_b <= '0;
    end else begin
      tap_a <= model_taps[7:4];
      tap_b <= model_taps[3:0];
      state_staged <= model_state;
    end
  end

  // Code phase, its carry steps the generator
  assign phase_sum = {1'b0, code_phase} + {1'b0, code_rate};
  assign state_0 = {g2, g1};
  assign state_1 = code_step(state_0);
  assign state_2 = code_step(state_1);

  // Take the code rate for the whole visit on its gated clock
  always_ff @(posedge visit_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rate <= '0;
    end else begin
      code_rate <= rate_staged;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= '0;
      g1 <= '0;
      g2 <= '0;
    end else begin
      if (visit_start) begin
        code_phase <= phase_staged;
      end else if (code_valid) begin
        code_phase <= phase_sum[31:0];
      end

      if (visit_start) begin
        g1 <= state_staged[9:0];
        g2 <= state_staged[19:10];
      end else if (load_word8) begin
        g1 <= stored_state;
      end else if (load_word9) begin
        g2 <= stored_state;
      end else if (code_valid && phase_sum[32]) begin
        g1 <= state_1[9:0];
        g2 <= state_1[19:10];
      end
    end
  end

  // Early, prompt and late replicas, half a chip apart
  assign chip_0 = code_chip(state_0[9], state_0[19:10], tap_a, tap_b);
  assign chip_1 = code_chip(state_1[9], state_1[19:10], tap_a, tap_b);
  assign chip_2 = code_chip(state_2[9], state_2[19:10], tap_a, tap_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= 1'b0;
      prompt <= 1'b0;
      late <= 1'b0;
    end else begin
      early <= code_phase[31] ? chip_2 : chip_1;
      prompt <= chip_1;
      late <= code_phase[31] ? chip_1 : chip_0;
    end
  end

endmodule
