// Lane early, prompt and late correlators

module ddc_lane_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               u_valid,
  input  logic signed [7:0]  u_i,
  input  logic signed [7:0]  u_q,
  input  logic               early,
  input  logic               prompt,
  input  logic               late,
  input  logic               visit_start,
  input  logic               keep_sums,
  input  logic               load_word8,
  input  logic               load_word9,
  input  logic [53:0]        stored_sums,
  output logic signed [17:0] early_i,
  output logic signed [17:0] early_q,
  output logic signed [17:0] prompt_i,
  output logic signed [17:0] prompt_q,
  output logic signed [17:0] late_i,
  output logic signed [17:0] late_q
);

  // Add or subtract one rotated sample, a chip of 1 counts as -1
  function automatic logic signed [17:0] correlate(input logic signed [17:0] sum,
                                                   input logic signed [7:0] value,
                                                   input logic chip);
    correlate = chip ? sum - 18'(value) : sum + 18'(value);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i <= '0;
      late_q <= '0;
    end else if (visit_start) begin
      early_i <= '0;
      early_q <= '0;
      prompt_i <= '0;
      prompt_q <= '0;
      late_i <= '0;
      late_q <= '0;
    end else if (load_word8) begin
      if (keep_sums) begin
        prompt_i <= stored_sums[53:36];
        early_q <= stored_sums[35:18];
        early_i <= stored_sums[17:0];
      end
    end else if (load_word9) begin
      if (keep_sums) begin
        late_q <= stored_sums[53:36];
        late_i <= stored_sums[35:18];
        prompt_q <= stored_sums[17:0];
      end
    end else if (u_valid) begin
      early_i <= correlate(early_i, u_i, early);
      early_q <= correlate(early_q, u_q, early);
      prompt_i <= correlate(prompt_i, u_i, prompt);
      prompt_q <= correlate(prompt_q, u_q, prompt);
      late_i <= correlate(late_i, u_i, late);
      late_q <= correlate(late_q, u_q, late);
    end
  end

endmodule
