// Visit start proof obligations

module visit_start_check (
  input        clk,
  input        rst_n,
  input        lane_reset,
  input        tick,
  input [15:0] tick_block,
  input        commit_request,
  input        commit_valid,
  input [2:0]  commit_channel,
  input        commit_enable,
  input [15:0] commit_target,
  input [63:0] state_data,
  input        read_stall,
  input [63:0] window_data,
  input [8:0]  sample_i,
  input [8:0]  sample_q
);
  wire        written_equal;
  wire        dump_equal;
  wire [12:0] invariants;
  wire        rotation_congruent;

  visit_start_miter u_miter (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset), .tick(tick), .tick_block(tick_block),
    .commit_request(commit_request), .commit_valid(commit_valid), .commit_channel(commit_channel),
    .commit_enable(commit_enable), .commit_target(commit_target), .state_data(state_data),
    .read_stall(read_stall), .window_data(window_data), .sample_i(sample_i), .sample_q(sample_q),
    .written_equal(written_equal), .dump_equal(dump_equal), .invariants(invariants),
    .rotation_congruent(rotation_congruent)
  );

  // Start in reset, then hold the outputs equal in every step. The bad input
  // keeps only the outputs, so that its failure is a real difference.
  always @* begin
    assume (rotation_congruent);
    if ($initstate) begin
      assume (!rst_n);
    end else begin
      assert (written_equal);
      assert (dump_equal);
`ifndef BROKEN
      assert (invariants == 13'h1fff);
`endif
    end
  end
endmodule
