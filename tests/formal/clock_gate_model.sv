// Clock gate for the proofs

module ddc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  // Take the enable while the clock is low, as the kit's gate does
  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end

  assign gated_clk = clk && open;

endmodule
