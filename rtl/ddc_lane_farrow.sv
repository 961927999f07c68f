// Lane cubic Farrow interpolator

module ddc_lane_farrow (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tap_valid,
  input  logic [7:0]        taps_i,
  input  logic [7:0]        taps_q,
  input  logic [7:0]        mu,
  output logic              mix_valid,
  output logic              y_valid,
  output logic signed [8:0] y_i,
  output logic signed [8:0] y_q
);

  logic        valid_h2;
  logic [7:0]  mu_h2;
  logic [7:0]  mu_h1;
  logic [15:0] mu_square;

  // Sample x = 2a + 1, with a from -2 to 1: bit 1 sign, bit 0 magnitude
  function automatic logic signed [1:0] sample_half(input logic [1:0] code);
    sample_half = {code[1], code[1] ^ code[0]};
  endfunction

  // Fraction pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_h2 <= 1'b0;
      mix_valid <= 1'b0;
      y_valid <= 1'b0;
      mu_h2 <= '0;
      mu_h1 <= '0;
      mu_square <= '0;
    end else begin
      valid_h2 <= tap_valid;
      mix_valid <= valid_h2;
      y_valid <= mix_valid;
      mu_h2 <= mu;
      mu_h1 <= mu_h2;
      mu_square <= mu * mu;
    end
  end

  // With x = 2a + 1: c3 = 2 e3, c2 = 6 e2, c1 = 2 e1 and c0 = 12 a0 + 6
  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [7:0]         taps;
    logic signed [6:0]  a_m1;
    logic signed [6:0]  a_0;
    logic signed [6:0]  a_1;
    logic signed [6:0]  a_2;
    logic signed [6:0]  e3_wide;
    logic signed [4:0]  e3;
    logic signed [6:0]  e2;
    logic signed [6:0]  e1;
    logic signed [4:0]  e3_h2;
    logic signed [3:0]  e2_h2;
    logic signed [5:0]  e1_h2;
    logic [1:0]         a0_h2;
    logic signed [21:0] e3_square;
    logic signed [12:0] e2_mu;
    logic signed [14:0] e2_scaled;
    logic [14:0]        h1_sum;
    logic signed [14:0] h1;
    logic [1:0]         a0_h1;
    logic signed [22:0] h1_mu;
    logic [8:0]         offset;
    logic [8:0]         y_sum;
    logic signed [8:0]  y;

    assign taps = (c == 0) ? taps_i : taps_q;
    assign a_m1 = 7'(sample_half(taps[1:0]));
    assign a_0 = 7'(sample_half(taps[3:2]));
    assign a_1 = 7'(sample_half(taps[5:4]));
    assign a_2 = 7'(sample_half(taps[7:6]));
    assign e3_wide = 7'sd3 * a_0 - 7'sd3 * a_1 + a_2 - a_m1;
    assign e3 = e3_wide[4:0];
    assign e2 = a_m1 - 7'sd2 * a_0 + a_1;
    assign e1 = 7'sd6 * a_1 - 7'sd2 * a_m1 - 7'sd3 * a_0 - a_2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        e3_h2 <= '0;
        e2_h2 <= '0;
        e1_h2 <= '0;
        a0_h2 <= '0;
      end else begin
        e3_h2 <= e3;
        e2_h2 <= e2[3:0];
        e1_h2 <= e1[5:0];
        a0_h2 <= a_0[1:0];
      end
    end

    // h1 = ((h2 mu) >> 8) + 256 c1 = ((e3 mu^2) >> 7) + 6 e2 mu + 512 e1
    assign e3_square = e3_h2 * $signed({1'b0, mu_square});
    assign e2_mu = e2_h2 * $signed({1'b0, mu_h2});
    assign e2_scaled = e2_mu * 15'sd6;
    assign h1_sum = e3_square[21:7] + e2_scaled + {e1_h2, 9'd0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        h1 <= '0;
        a0_h1 <= '0;
      end else begin
        h1 <= h1_sum;
        a0_h1 <= a0_h2;
      end
    end

    // y = (((h1 mu) >> 8) + 256 c0) >> 5 = ((h1 mu) >> 13) + 96 a0 + 48
    assign h1_mu = h1 * $signed({1'b0, mu_h1});
    assign offset = {a0_h1[1], a0_h1, 6'd0} + {a0_h1[1], a0_h1[1], a0_h1, 5'd0} + 9'd48;
    assign y_sum = h1_mu[21:13] + offset;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y <= '0;
      end else begin
        y <= y_sum;
      end
    end
  end

  assign y_i = g_component[0].y;
  assign y_q = g_component[1].y;

endmodule
