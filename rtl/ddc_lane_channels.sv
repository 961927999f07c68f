// Lane channel control

module ddc_lane_channels
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         lane_reset,
  input  logic                         select,
  input  logic                         advance,
  input  logic                         has_next,
  input  logic [2:0]                   next_channel,
  input  logic [15:0]                  block,
  input  logic                         dump_strobe,
  input  logic [2:0]                   dump_channel,
  input  logic                         commit_valid,
  input  logic [2:0]                   commit_channel,
  input  logic                         commit_enable,
  input  logic [15:0]                  commit_target,
  output logic [CHANNELS_PER_LANE-1:0] enabled,
  output logic [CHANNELS_PER_LANE-1:0] pending,
  output logic [CHANNELS_PER_LANE-1:0] bank,
  output logic [CHANNELS_PER_LANE-1:0] fresh,
  output logic                         next_enabled,
  output logic                         next_fresh,
  output logic                         next_bank,
  output logic                         visit_enabled
);

  logic [15:0]                  target [CHANNELS_PER_LANE];
  logic [CHANNELS_PER_LANE-1:0] target_enable;
  logic                         due;
  logic                         due_now;
  logic                         activate;
  logic                         selected_enabled;
  logic                         selected_bank;
  logic                         held_enabled;
  logic                         held_fresh;
  logic                         held_bank;

  // Look up the incoming channel
  always_comb begin
    due_now = 1'b0;
    selected_enabled = 1'b0;
    selected_bank = 1'b0;
    for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
      if (next_channel == 3'(ch)) begin
        due_now = pending[ch] && target[ch] == block;
        selected_enabled = due ? target_enable[ch] : enabled[ch];
        selected_bank = bank[ch] ^ due;
      end
    end
  end

  // Register the target match a cycle ahead of the select slot to keep it off the SRAM
  // inputs. A commit served in that cycle is for a later block, so it cannot match.
  assign activate = select && due;

  // Decision for the incoming visit, held through the switch
  assign next_enabled = select ? selected_enabled : held_enabled;
  assign next_fresh = select ? due : held_fresh;
  assign next_bank = select ? selected_bank : held_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due <= 1'b0;
      held_enabled <= 1'b0;
      held_fresh <= 1'b0;
      held_bank <= 1'b0;
      visit_enabled <= 1'b0;
    end else if (lane_reset) begin
      due <= 1'b0;
      held_enabled <= 1'b0;
      held_fresh <= 1'b0;
      held_bank <= 1'b0;
      visit_enabled <= 1'b0;
    end else begin
      due <= due_now;

      if (select) begin
        held_enabled <= selected_enabled;
        held_fresh <= due;
        held_bank <= selected_bank;
      end

      if (advance) begin
        visit_enabled <= has_next && next_enabled;
      end
    end
  end

  // Channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
      pending <= '0;
      bank <= '0;
      fresh <= '0;
    end else if (lane_reset) begin
      enabled <= '0;
      pending <= '0;
      bank <= '0;
      fresh <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
        if (activate && next_channel == 3'(ch)) begin
          enabled[ch] <= target_enable[ch];
          pending[ch] <= 1'b0;
          bank[ch] <= ~bank[ch];
          fresh[ch] <= 1'b1;
        end

        if (dump_strobe && dump_channel == 3'(ch)) begin
          fresh[ch] <= 1'b0;
        end

        if (commit_valid && commit_channel == 3'(ch)) begin
          pending[ch] <= 1'b1;
        end
      end
    end
  end

  // Commit targets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
        target[ch] <= '0;
      end
      target_enable <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
        if (commit_valid && commit_channel == 3'(ch)) begin
          target[ch] <= commit_target;
          target_enable[ch] <= commit_enable;
        end
      end
    end
  end

  // The registered match agrees with the registers at the select slot
  assert property (@(posedge clk) disable iff (!rst_n || lane_reset) select |-> due == due_now);

endmodule
