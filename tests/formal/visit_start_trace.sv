// Directed trace of the visit start miter

module visit_start_trace;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lane_reset = 1'b0;
  logic        tick = 1'b0;
  logic [15:0] tick_block = '0;
  logic        commit_request = 1'b0;
  logic        commit_valid = 1'b0;
  logic        commit_enable = 1'b0;
  logic [2:0]  commit_channel = '0;
  logic [15:0] commit_target = '0;
  logic [63:0] state_data = '0;
  logic [63:0] window_data = '0;
  logic        read_stall = 1'b0;
  logic [8:0]  sample_i = '0;
  logic [8:0]  sample_q = '0;
  logic        written_equal;
  logic        dump_equal;
  logic        rotation_congruent;
  logic [12:0] invariants;

  int cycle = 0;
  int writes = 0;
  int dumps = 0;
  int unequal = 0;
  int first_unequal = -1;
  int broken_invariants = 0;

  visit_start_miter u_miter (.*);

  always #5 clk = ~clk;

  // Commit one channel, enabled from its target block
  task automatic commit(input int channel, input int target);
    @(negedge clk);
    commit_request = 1'b1;
    commit_valid = 1'b1;
    commit_channel = 3'(channel);
    commit_enable = 1'b1;
    commit_target = 16'(target);
    @(negedge clk);
    commit_request = 1'b0;
    commit_valid = 1'b0;
  endtask

  // Drive random SRAM data, samples and window stalls
  always @(negedge clk) begin
    state_data = {$urandom, $urandom};
    window_data = {$urandom, $urandom};
    sample_i = 9'($urandom);
    sample_q = 9'($urandom);
    read_stall = $urandom_range(0, 7) == 0;
  end

  // Count writes, dumps and differences
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (u_miter.lane_access && u_miter.lane_write) writes++;
      if (u_miter.dump_valid) dumps++;
      if (!written_equal || !dump_equal) begin
        unequal++;
        if (first_unequal < 0) first_unequal = cycle;
      end
      if (invariants != '1) broken_invariants++;
    end
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Enable channels 0, 2 and 5 from block 4
    commit(0, 4);
    commit(2, 4);
    commit(5, 4);

    // Run 12 rounds, one more channel from block 8, a lane reset in round 5
    // and channel 3 from block 12
    for (int round = 0; round < 12; round++) begin
      @(negedge clk);
      tick = 1'b1;
      tick_block = 16'(4 + round);
      @(negedge clk);
      tick = 1'b0;
      repeat (1900) @(negedge clk);
      if (round == 3) commit(1, 8);
      if (round == 5) begin
        repeat (700) @(negedge clk);
        lane_reset = 1'b1;
        repeat (20) @(negedge clk);
        lane_reset = 1'b0;
        commit(3, 12);
      end
      $display("round %0d: %0d writes, %0d dumps, %0d unequal", round, writes, dumps, unequal);
    end

    // Report the verdict
    $display("%0d cycles, %0d writes, %0d dumps, %0d unequal (first at cycle %0d), %0d with an invariant broken",
             cycle, writes, dumps, unequal, first_unequal, broken_invariants);
`ifdef BROKEN
    if (unequal == 0) $fatal(1, "TRACE FAIL: the bad input shows no difference");
`else
    if (unequal != 0 || broken_invariants != 0 || writes == 0 || dumps == 0)
      $fatal(1, "TRACE FAIL");
`endif
    $display("TRACE PASS");
    $finish;
  end
endmodule
