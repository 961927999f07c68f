// Lane carrier NCO and rotator

module ddc_lane_carrier (
  input  logic              clk,
  input  logic              model_clk,
  input  logic              staging_clk,
  input  logic              rst_n,
  input  logic [31:0]       model_frequency,
  input  logic [15:0]       model_phase,
  input  logic [31:0]       stored_phase,
  input  logic              load_model2,
  input  logic              visit_start,
  input  logic              mix_valid,
  input  logic              y_valid,
  input  logic signed [8:0] y_i,
  input  logic signed [8:0] y_q,
  output logic [31:0]       phase,
  output logic              u_valid,
  output logic signed [7:0] u_i,
  output logic signed [7:0] u_q
);

  logic [31:0]        frequency;
  logic [31:0]        phase_staged;
  logic signed [4:0]  first_cosine;
  logic signed [4:0]  first_sine;
  logic signed [4:0]  table_cosine;
  logic signed [4:0]  table_sine;
  logic signed [4:0]  cosine;
  logic signed [4:0]  sine;
  logic signed [13:0] i_cosine;
  logic signed [13:0] q_sine;
  logic signed [13:0] q_cosine;
  logic signed [13:0] i_sine;
  logic [13:0]        rotated_i;
  logic [13:0]        rotated_q;

  // Load the frequency and the next start phase on their gated clocks
  always_ff @(posedge model_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= model_frequency;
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

  // Carrier phase, one step per sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (visit_start) begin
      phase <= phase_staged;
    end else if (mix_valid) begin
      phase <= phase + frequency;
    end
  end

  // Cosine and sine table, 15 cos and 15 sin of 2 pi k / 32
  always_comb begin
    case (phase[29:27])
      3'd0: begin
        first_cosine = 5'sd15;
        first_sine = 5'sd0;
      end
      3'd1: begin
        first_cosine = 5'sd15;
        first_sine = 5'sd3;
      end
      3'd2: begin
        first_cosine = 5'sd14;
        first_sine = 5'sd6;
      end
      3'd3: begin
        first_cosine = 5'sd12;
        first_sine = 5'sd8;
      end
      3'd4: begin
        first_cosine = 5'sd11;
        first_sine = 5'sd11;
      end
      3'd5: begin
        first_cosine = 5'sd8;
        first_sine = 5'sd12;
      end
      3'd6: begin
        first_cosine = 5'sd6;
        first_sine = 5'sd14;
      end
      default: begin
        first_cosine = 5'sd3;
        first_sine = 5'sd15;
      end
    endcase

    case (phase[31:30])
      2'd0: begin
        table_cosine = first_cosine;
        table_sine = first_sine;
      end
      2'd1: begin
        table_cosine = -first_sine;
        table_sine = first_cosine;
      end
      2'd2: begin
        table_cosine = -first_cosine;
        table_sine = -first_sine;
      end
      default: begin
        table_cosine = first_sine;
        table_sine = -first_cosine;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= table_cosine;
      sine <= table_sine;
    end
  end

  // Rotation, (y_I C + y_Q S) >> 6 and (y_Q C - y_I S) >> 6
  assign i_cosine = y_i * cosine;
  assign q_sine = y_q * sine;
  assign q_cosine = y_q * cosine;
  assign i_sine = y_i * sine;
  assign rotated_i = i_cosine + q_sine;
  assign rotated_q = q_cosine - i_sine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
      u_i <= '0;
      u_q <= '0;
    end else begin
      u_valid <= y_valid;
      u_i <= rotated_i[13:6];
      u_q <= rotated_q[13:6];
    end
  end

endmodule
