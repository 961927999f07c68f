// Lane status monitors

module ddc_lane_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        busy,
  input  logic        sample_slot,
  input  logic        dump_strobe,
  input  logic        update_written,
  output logic        update_expected,
  output logic        busy_valid,
  output logic [11:0] busy_cycles,
  output logic        switch_valid,
  output logic [7:0]  switch_idle_cycles,
  output logic        update_valid,
  output logic [5:0]  update_cycles
);

  logic busy_last;
  logic sample_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_last <= 1'b0;
      sample_last <= 1'b0;
      busy_cycles <= '0;
      switch_idle_cycles <= '0;
      update_expected <= 1'b0;
      update_cycles <= '0;
      busy_valid <= 1'b0;
      switch_valid <= 1'b0;
      update_valid <= 1'b0;
    end else if (lane_reset) begin
      busy_last <= 1'b0;
      sample_last <= 1'b0;
      busy_cycles <= '0;
      switch_idle_cycles <= '0;
      update_expected <= 1'b0;
      update_cycles <= '0;
      busy_valid <= 1'b0;
      switch_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      busy_last <= busy;
      sample_last <= sample_slot;

      // Busy span of the round, reported in the cycle after it ends
      if (busy && !busy_last) begin
        busy_cycles <= 12'd1;
      end else if (busy && busy_cycles != '1) begin
        busy_cycles <= busy_cycles + 12'd1;
      end
      busy_valid <= busy_last && !busy;

      // Idle cycles between the samples of two visits, held over the first sample
      if (sample_slot && sample_last) begin
        switch_idle_cycles <= '0;
      end else if (busy && !sample_slot && switch_idle_cycles != '1) begin
        switch_idle_cycles <= switch_idle_cycles + 8'd1;
      end
      switch_valid <= sample_slot && !sample_last && busy_last;

      // Dump to update, both cycles counted
      if (dump_strobe) begin
        update_expected <= 1'b1;
        update_cycles <= 6'd1;
      end else if (update_expected && update_cycles != '1) begin
        update_cycles <= update_cycles + 6'd1;
      end
      if (update_written) begin
        update_expected <= 1'b0;
      end
      update_valid <= update_written && update_expected;
    end
  end

endmodule
