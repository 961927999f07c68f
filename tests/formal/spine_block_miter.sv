// Spine block register miter

module miter (
  input        clk,
  input        rst_n,
  input        tick_in,
  input [15:0] block_in,
  input [3:0]  lane_reset,
  input [3:0]  next_enabled,
  input [3:0]  next_fresh,
  input [3:0]  next_bank,
  input [3:0]  visit_enabled
);
  reg        tick_reference;
  reg [15:0] block_reference;
  reg        tick_mutant;
  reg [15:0] block_mutant;

  // Spine stage as the RTL has it, the block loaded only with a tick
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tick_reference <= 1'b0;
      block_reference <= 16'd0;
    end else begin
      tick_reference <= tick_in;
      if (tick_in) block_reference <= block_in;
    end

  // Spine stage with the block's reset lost. The bad input drops the
  // tick's reset as well, which the proof must reject.
`ifdef BROKEN
  always @(posedge clk) tick_mutant <= tick_in;
`else
  always @(posedge clk or negedge rst_n)
    if (!rst_n) tick_mutant <= 1'b0;
    else tick_mutant <= tick_in;
`endif

  always @(posedge clk) if (tick_in) block_mutant <= block_in;

  wire [49:0] reference [0:3];
  wire [49:0] mutant [0:3];

  sequencer_lane0 u_reference0 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[0]), .tick(tick_reference), .tick_block(block_reference),
    .next_enabled(next_enabled[0]), .next_fresh(next_fresh[0]), .next_bank(next_bank[0]),
    .visit_enabled(visit_enabled[0]), .out(reference[0])
  );

  sequencer_lane0 u_mutant0 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[0]), .tick(tick_mutant), .tick_block(block_mutant),
    .next_enabled(next_enabled[0]), .next_fresh(next_fresh[0]), .next_bank(next_bank[0]),
    .visit_enabled(visit_enabled[0]), .out(mutant[0])
  );

  sequencer_lane1 u_reference1 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[1]), .tick(tick_reference), .tick_block(block_reference),
    .next_enabled(next_enabled[1]), .next_fresh(next_fresh[1]), .next_bank(next_bank[1]),
    .visit_enabled(visit_enabled[1]), .out(reference[1])
  );

  sequencer_lane1 u_mutant1 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[1]), .tick(tick_mutant), .tick_block(block_mutant),
    .next_enabled(next_enabled[1]), .next_fresh(next_fresh[1]), .next_bank(next_bank[1]),
    .visit_enabled(visit_enabled[1]), .out(mutant[1])
  );

  sequencer_lane2 u_reference2 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[2]), .tick(tick_reference), .tick_block(block_reference),
    .next_enabled(next_enabled[2]), .next_fresh(next_fresh[2]), .next_bank(next_bank[2]),
    .visit_enabled(visit_enabled[2]), .out(reference[2])
  );

  sequencer_lane2 u_mutant2 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[2]), .tick(tick_mutant), .tick_block(block_mutant),
    .next_enabled(next_enabled[2]), .next_fresh(next_fresh[2]), .next_bank(next_bank[2]),
    .visit_enabled(visit_enabled[2]), .out(mutant[2])
  );

  sequencer_lane3 u_reference3 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[3]), .tick(tick_reference), .tick_block(block_reference),
    .next_enabled(next_enabled[3]), .next_fresh(next_fresh[3]), .next_bank(next_bank[3]),
    .visit_enabled(visit_enabled[3]), .out(reference[3])
  );

  sequencer_lane3 u_mutant3 (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset[3]), .tick(tick_mutant), .tick_block(block_mutant),
    .next_enabled(next_enabled[3]), .next_fresh(next_fresh[3]), .next_bank(next_bank[3]),
    .visit_enabled(visit_enabled[3]), .out(mutant[3])
  );

  // Compare every output of every lane, from a start in reset
  always @* begin
    if ($initstate) assume (!rst_n);
    else begin
      assert (reference[0] == mutant[0]);
      assert (reference[1] == mutant[1]);
      assert (reference[2] == mutant[2]);
      assert (reference[3] == mutant[3]);
    end
  end
endmodule
