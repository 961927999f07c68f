// Register file

module ddc_regs
  import ddc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                bus_request,
  input  logic                                bus_write,
  input  logic                                bus_read_end,
  input  logic [15:0]                         bus_address,
  input  logic [31:0]                         bus_write_data,
  output logic                                bus_done,
  output logic [31:0]                         bus_read_data,

  input  logic [15:0]                         block,
  input  logic [31:0]                         pps_time,
  input  logic                                pps_edge,
  input  logic                                running,

  input  logic                                dump_valid,
  input  logic                                dump_dropped,
  input  logic [8:0]                          fifo_level,
  output logic [7:0]                          sequence_number,

  input  logic [CHANNELS_PER_LANE*LANES-1:0]  lock_indicator,
  output logic [3:0]                          delay_shift,
  output logic [3:0]                          rate_shift,

  output host_request_t [LANES-1:0]           host_request,
  input  host_response_t [LANES-1:0]          host_response,
  input  lane_status_t [LANES-1:0]            status,

  output logic                                capture_reset,
  output logic                                results_reset,
  output logic [LANES-1:0]                    lane_reset_bits,
  output logic                                irq,
  output logic                                lock
);

  localparam int CHANNELS = LANES * CHANNELS_PER_LANE;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL = 16'h0001;
  localparam logic [15:0] ADDRESS_LOOP = 16'h0002;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_BLOCK = 16'h0005;
  localparam logic [15:0] ADDRESS_PPS_TIME = 16'h0006;
  localparam logic [15:0] ADDRESS_CH_ENABLED = 16'h0007;
  localparam logic [15:0] ADDRESS_CH_PENDING = 16'h0008;
  localparam logic [15:0] ADDRESS_CH_BANK = 16'h0009;
  localparam logic [15:0] ADDRESS_CH_LOCK = 16'h000A;
  localparam logic [15:0] ADDRESS_COMMIT = 16'h000B;
  localparam logic [15:0] ADDRESS_DUMPS = 16'h000C;
  localparam logic [15:0] ADDRESS_DROPS = 16'h000D;
  localparam logic [15:0] ADDRESS_REFUSED = 16'h000E;
  localparam logic [15:0] ADDRESS_FIFO_LEVEL = 16'h000F;
  localparam logic [15:0] ADDRESS_BUSY_MAX = 16'h0010;
  localparam logic [15:0] ADDRESS_SWITCH_IDLE_MAX = 16'h0011;
  localparam logic [15:0] ADDRESS_UPDATE_MAX = 16'h0012;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0013;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0014;

  localparam logic [31:0] CHIP_ID = 32'h0DDC_0001 | (32'(LANES) << 8);

  localparam logic [1:0] MAX_FIFO = 2'd0;
  localparam logic [1:0] MAX_BUSY = 2'd1;
  localparam logic [1:0] MAX_SWITCH = 2'd2;
  localparam logic [1:0] MAX_UPDATE = 2'd3;

  logic                 ctrl_capture;
  logic                 ctrl_results;
  logic [LANES-1:0]     ctrl_lanes;
  logic [7:0]           loop_config;
  logic [31:0]          scratch;
  logic [31:0]          dumps;
  logic [31:0]          drops;
  logic [15:0]          refused_commits;
  logic [15:0]          refused_writes;
  logic [3:0]           irq_status;
  logic [3:0]           irq_enable;
  logic                 irq_pin;
  logic                 lock_pin;
  logic                 bus_clk;
  logic                 dumps_clk;
  logic                 drops_clk;
  logic                 scratch_clk;

  logic [CHANNELS-1:0]  enabled;
  logic [CHANNELS-1:0]  pending;
  logic [CHANNELS-1:0]  bank;
  logic [4:0]           ctrl_lane_field;

  logic                 write_cycle;
  logic                 read_cycle;
  logic                 end_cycle;
  logic [4:0]           model_channel;
  logic [4:0]           commit_channel;
  logic [2:0]           state_lane;
  logic                 model_access;
  logic                 commit_access;
  logic                 state_access;
  logic [4:0]           target_channel;
  logic [2:0]           target_lane;
  logic [2:0]           target_within;
  logic                 target_in_reset;
  logic [15:0]          target_block;
  logic [15:0]          block_distance;
  logic                 commit_allowed;
  logic                 issue;
  logic [LANES-1:0]     host_valid;
  logic                 waiting;
  host_response_t       response;
  logic                 lane_done;
  logic                 model_refused;
  logic                 commit_refused;
  logic [3:0]           irq_events;
  logic [31:0]          local_read_data;

  logic [11:0]          busy_sample;
  logic [7:0]           switch_sample;
  logic [5:0]           update_sample;
  logic [11:0]          busy_candidate;
  logic [7:0]           switch_candidate;
  logic [5:0]           update_candidate;
  logic [LANES-1:0]     busy_pulses;
  logic [LANES-1:0]     switch_pulses;
  logic [LANES-1:0]     update_pulses;
  logic [8:0]           fifo_max;
  logic [11:0]          busy_max;
  logic [7:0]           switch_max;
  logic [5:0]           update_max;
  logic                 max_read;
  logic [1:0]           max_index;
  logic                 max_pending;
  logic [1:0]           max_select;
  logic [11:0]          max_shadow;
  logic [11:0]          max_shadow_next;
  logic [11:0]          selected_sample;
  logic [11:0]          fetched_sample;
  logic                 max_apply;

  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [11:0] max_sample(input logic [1:0] index, input logic [8:0] fifo, input logic [11:0] busy, input logic [7:0] switch_idle, input logic [5:0] update);
    case (index)
      MAX_FIFO: return 12'(fifo);
      MAX_BUSY: return busy;
      MAX_SWITCH: return 12'(switch_idle);
      default: return 12'(update);
    endcase
  endfunction

  // Gather the channel bits of every lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      enabled[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].enabled;
      pending[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].pending;
      bank[CHANNELS_PER_LANE*k +: CHANNELS_PER_LANE] = status[k].bank;
    end
  end

  // Decode the held request
  assign write_cycle = bus_request & bus_write;
  assign read_cycle = bus_request & ~bus_write & ~bus_read_end;
  assign end_cycle = bus_request & bus_read_end;

  assign model_channel = bus_address[7:3];
  assign commit_channel = bus_write_data[28:24];
  assign state_lane = bus_address[10:8];
  assign model_access = bus_address[15:8] == 8'h10 && bus_address[2:1] != 2'd3 && model_channel < 5'(CHANNELS);
  assign commit_access = bus_address == ADDRESS_COMMIT && commit_channel < 5'(CHANNELS);
  assign state_access = bus_address[15:11] == 5'b00100 && !bus_address[7] && state_lane < 3'(LANES);

  assign target_channel = commit_access ? commit_channel : model_channel;
  assign target_lane = state_access ? state_lane : 3'(target_channel / 5'd6);
  assign target_within = 3'(target_channel % 5'd6);

  always_comb begin
    target_in_reset = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (target_lane == 3'(k)) begin
        target_in_reset = ctrl_lanes[k];
      end
    end
  end

  // Check the commit target against the current block
  assign target_block = bus_write_data[15:0];
  assign block_distance = target_block - block;
  assign commit_allowed = target_block[1:0] == 2'd0 && block_distance >= 16'd2 && !block_distance[15] && !target_in_reset;

  // Send lane accesses and hold them until the lane is done
  assign issue = (write_cycle & model_access & ~target_in_reset) | (write_cycle & commit_access & commit_allowed) | (read_cycle & state_access & ~target_in_reset);
  assign waiting = |host_valid;

  always_comb begin
    response = '0;
    for (int k = 0; k < LANES; k++) begin
      if (host_valid[k]) begin
        response = host_response[k];
      end
    end
  end
  assign lane_done = waiting & response.done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (issue && target_lane == 3'(k)) begin
          host_valid[k] <= 1'b1;
        end else if (lane_done) begin
          host_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      host_request[k].valid = host_valid[k];
      if (commit_access) begin
        host_request[k].op = HOST_COMMIT;
      end else if (state_access) begin
        host_request[k].op = HOST_STATE_READ;
      end else begin
        host_request[k].op = HOST_MODEL_WRITE;
      end
      host_request[k].channel = target_within;
      host_request[k].word = bus_address[2:1];
      host_request[k].half = bus_address[0];
      host_request[k].addr = bus_address[6:1];
      host_request[k].data = bus_write_data;
    end
  end

  // Answer the bus
  assign bus_done = (bus_request & ~issue) | lane_done;
  assign bus_read_data = waiting ? response.data : local_read_data;

  // Count refusals
  assign model_refused = (write_cycle & model_access & target_in_reset) | (lane_done & response.refused & model_access);
  assign commit_refused = (write_cycle & commit_access & ~commit_allowed) | (lane_done & response.refused & commit_access);

  // The refusal terms run through the commit check's block arithmetic and the lane response,
  // too deep for a gate's enable. Gate on any bus cycle instead and add each refusal as a carry.
  ddc_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_request || waiting),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_commits <= '0;
      refused_writes <= '0;
    end else begin
      refused_commits <= refused_commits + 16'(commit_refused && refused_commits != 16'hFFFF);
      refused_writes <= refused_writes + 16'(model_refused && refused_writes != 16'hFFFF);
    end
  end

  // Count dumps and drops
  ddc_clock_gate u_dumps_gate (
    .clk         (clk),
    .enable      (dump_valid),
    .test_enable (scan_en),
    .gated_clk   (dumps_clk)
  );

  ddc_clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (dump_dropped),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge dumps_clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps <= '0;
    end else begin
      dumps <= dumps + 32'd1;
    end
  end

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops + 32'd1;
    end
  end

  assign sequence_number = dumps[7:0];

  // Write the local registers
  assign irq_events = {pps_edge, commit_refused, model_refused, dump_dropped};

  ddc_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_cycle && bus_address == ADDRESS_SCRATCH),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= bus_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_capture <= 1'b0;
      ctrl_results <= 1'b0;
      ctrl_lanes <= '0;
      loop_config <= 8'h62;
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write_cycle && bus_address == ADDRESS_CTRL) begin
        ctrl_capture <= bus_write_data[0];
        ctrl_results <= bus_write_data[1];
        ctrl_lanes <= bus_write_data[8 +: LANES];
      end
      if (write_cycle && bus_address == ADDRESS_LOOP) begin
        loop_config <= bus_write_data[7:0];
      end
      if (write_cycle && bus_address == ADDRESS_IRQ_STATUS) begin
        irq_status <= (irq_status & ~bus_write_data[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      if (write_cycle && bus_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= bus_write_data[3:0];
      end
    end
  end

  assign capture_reset = ctrl_capture;
  assign results_reset = ctrl_results;
  assign lane_reset_bits = ctrl_lanes;
  assign delay_shift = loop_config[3:0];
  assign rate_shift = loop_config[7:4];

  // Drive the irq and lock pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_pin <= 1'b0;
      lock_pin <= 1'b0;
    end else begin
      irq_pin <= |(irq_status & irq_enable);
      lock_pin <= (|enabled) & ~|(enabled & ~lock_indicator);
    end
  end

  assign irq = irq_pin;
  assign lock = lock_pin;

  // Merge the status pulses of all lanes. The stagger of the rounds never lets two lanes pulse in one cycle, which the assertions below check, so the values can be ORed.
  always_comb begin
    busy_candidate = '0;
    switch_candidate = '0;
    update_candidate = '0;
    for (int k = 0; k < LANES; k++) begin
      busy_candidate = busy_candidate | (status[k].busy_valid ? status[k].busy_cycles : '0);
      switch_candidate = switch_candidate | (status[k].switch_valid ? status[k].switch_idle_cycles : '0);
      update_candidate = update_candidate | (status[k].update_valid ? status[k].update_cycles : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_sample <= '0;
      switch_sample <= '0;
      update_sample <= '0;
    end else begin
      busy_sample <= busy_candidate;
      switch_sample <= switch_candidate;
      update_sample <= update_candidate;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      busy_pulses[k] = status[k].busy_valid;
      switch_pulses[k] = status[k].switch_valid;
      update_pulses[k] = status[k].update_valid;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (busy_pulses & (busy_pulses - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (switch_pulses & (switch_pulses - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (update_pulses & (update_pulses - 1'b1)) == '0);

  // A read of a maximum returns the value at the fetch and restarts it from there, but only once the frame completes. A shadow tracks the maximum since the fetch until then.
  assign max_read = read_cycle && bus_address >= ADDRESS_FIFO_LEVEL && bus_address <= ADDRESS_UPDATE_MAX;
  assign max_index = bus_address[1:0] + 2'd1;
  assign max_apply = end_cycle & max_pending;

  assign selected_sample = max_sample(max_select, fifo_level, busy_sample, switch_sample, update_sample);
  assign fetched_sample = max_sample(max_index, fifo_level, busy_sample, switch_sample, update_sample);

  assign max_shadow_next = larger(max_shadow, selected_sample);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_pending <= 1'b0;
      max_select <= MAX_FIFO;
      max_shadow <= '0;
    end else begin
      if (bus_request) begin
        max_pending <= max_read;
      end
      if (max_read) begin
        max_select <= max_index;
        max_shadow <= fetched_sample;
      end else begin
        max_shadow <= max_shadow_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_max <= '0;
      busy_max <= '0;
      switch_max <= '0;
      update_max <= '0;
    end else begin
      if (max_apply && max_select == MAX_FIFO) begin
        fifo_max <= 9'(max_shadow_next);
      end else begin
        fifo_max <= 9'(larger(12'(fifo_max), 12'(fifo_level)));
      end
      if (max_apply && max_select == MAX_BUSY) begin
        busy_max <= max_shadow_next;
      end else begin
        busy_max <= larger(busy_max, busy_sample);
      end
      if (max_apply && max_select == MAX_SWITCH) begin
        switch_max <= 8'(max_shadow_next);
      end else begin
        switch_max <= 8'(larger(12'(switch_max), 12'(switch_sample)));
      end
      if (max_apply && max_select == MAX_UPDATE) begin
        update_max <= 6'(max_shadow_next);
      end else begin
        update_max <= 6'(larger(12'(update_max), 12'(update_sample)));
      end
    end
  end

  // Read the local registers
  assign ctrl_lane_field = 5'(ctrl_lanes);

  always_comb begin
    case (bus_address)
      ADDRESS_ID: local_read_data = CHIP_ID;
      ADDRESS_CTRL: local_read_data = {19'd0, ctrl_lane_field, 6'd0, ctrl_results, ctrl_capture};
      ADDRESS_LOOP: local_read_data = {24'd0, loop_config};
      ADDRESS_SCRATCH: local_read_data = scratch;
      ADDRESS_STATUS: local_read_data = {29'd0, irq_pin, running, lock_pin};
      ADDRESS_BLOCK: local_read_data = {16'd0, block};
      ADDRESS_PPS_TIME: local_read_data = pps_time;
      ADDRESS_CH_ENABLED: local_read_data = 32'(enabled);
      ADDRESS_CH_PENDING: local_read_data = 32'(pending);
      ADDRESS_CH_BANK: local_read_data = 32'(bank);
      ADDRESS_CH_LOCK: local_read_data = 32'(lock_indicator);
      ADDRESS_DUMPS: local_read_data = dumps;
      ADDRESS_DROPS: local_read_data = drops;
      ADDRESS_REFUSED: local_read_data = {refused_commits, refused_writes};
      ADDRESS_FIFO_LEVEL: local_read_data = {7'd0, fifo_max, 7'd0, fifo_level};
      ADDRESS_BUSY_MAX: local_read_data = {20'd0, busy_max};
      ADDRESS_SWITCH_IDLE_MAX: local_read_data = {24'd0, switch_max};
      ADDRESS_UPDATE_MAX: local_read_data = {26'd0, update_max};
      ADDRESS_IRQ_STATUS: local_read_data = {28'd0, irq_status};
      ADDRESS_IRQ_ENABLE: local_read_data = {28'd0, irq_enable};
      default: local_read_data = '0;
    endcase
  end

endmodule
