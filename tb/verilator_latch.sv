// Reset latch cell for Verilator

// The kit model drives its delayed reset net from a $recrem check, which
// this simulator drops, so its output would stay at 0. tb/run_bench.sh builds
// with this model of sg13g2_dlhrq_1 in its place. Other simulators read the
// kit's own.
module sg13g2_dlhrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE,
  input  logic RESET_B
);

  always_latch begin
    if (!RESET_B) Q = 1'b0;
    else if (GATE) Q = D;
  end

endmodule
