// Front-end sample source

`timescale 1ns/1ps

module ddc_tb_samples (
  output logic       smp_clk,
  output logic [7:0] smp_i,
  output logic [7:0] smp_q
);
  import ddc_tb_pkg::*;

  localparam real PERIOD = 61.094;
  localparam int CAPACITY = 1 << 16;

  // Samples {smp_q, smp_i} by sample time
  logic [15:0] stream [0:CAPACITY-1];
  int length = 0;

  // Edges that the capture's reset synchronizer takes after a release
  int lead = 2;

  // Sample time of the last rising edge
  int sample_time = -1;
  real last_edge = 0.0;
  bit running = 0;
  bit stopping = 0;
  event tick;

  initial begin
    smp_clk = 1'b0;
    smp_i = '0;
    smp_q = '0;
    if ($value$plusargs("sample_lead=%d", lead)) note($sformatf("sample lead set to %0d edges", lead));
  end

  function automatic logic [15:0] value_at(int time_index);
    if (time_index >= 0 && time_index < length) return stream[time_index];
    return 16'($urandom);
  endfunction

  // Fill the stream with random samples
  task automatic fill_random(int count);
    for (int t = 0; t < count && t < CAPACITY; t++) stream[t] = 16'($urandom);
    length = (count < CAPACITY) ? count : CAPACITY;
  endtask

  // Start smp_clk; from_zero restarts the sample count, so that the first
  // edge after the lead edges carries sample time 0
  task automatic start(bit from_zero);
    if (running) return;
    if (from_zero) sample_time = -lead - 1;
    stopping = 0;
    running = 1;
    {smp_q, smp_i} = value_at(sample_time + 1);
    fork
      clock_loop();
    join_none
  endtask

  task automatic clock_loop();
    real skew;
    while (!stopping) begin
      #(PERIOD / 2.0);
      smp_clk = 1'b1;
      sample_time++;
      last_edge = $realtime;
      -> tick;
      skew = 3.0 + real'($urandom_range(240)) / 10.0;
      #(skew);
      {smp_q, smp_i} = value_at(sample_time + 1);
      #(PERIOD / 2.0 - skew);
      smp_clk = 1'b0;
    end
    running = 0;
  endtask

  // Stop smp_clk low after the current period
  task automatic stop();
    if (!running) return;
    stopping = 1;
    wait (running == 0);
  endtask

  // Time of a coming edge while the clock runs
  function automatic real edge_time(int time_index);
    return last_edge + real'(time_index - sample_time) * PERIOD;
  endfunction

  task automatic wait_sample(int time_index);
    while (sample_time < time_index) @(tick);
  endtask

endmodule
