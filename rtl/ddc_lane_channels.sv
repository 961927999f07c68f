// Lane channel control

module ddc_lane_channels
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         lane_reset,
  input  logic                         select,
  input  logic                         advance,
  input  logic                         has_next,
  input  logic [2:0]                   next_channel,
  input  logic [15:0]                  block,
  input  logic                         dump_strobe,
  input  logic [2:0]                   dump_channel,
  input  logic                         commit_request,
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

  logic [15:0]                  targets [CHANNELS_PER_LANE];
  logic [CHANNELS_PER_LANE-1:0] target_enables;
  logic                         due;
  logic                         due_now;
  logic                         activate;
  logic                         selected_enabled;
  logic                         selected_bank;
  logic                         held_enabled;
  logic                         held_fresh;
  logic                         held_bank;
  logic                         state_clk;

  // Look up the incoming channel
  always_comb begin
    due_now = 1'b0;
    selected_enabled = 1'b0;
    selected_bank = 1'b0;
    for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
      if (next_channel == 3'(ch)) begin
        due_now = pending[ch] && targets[ch] == block;
        selected_enabled = due ? target_enables[ch] : enabled[ch];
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

  // Clock the channel state only in cycles that can change it. A commit request covers
  // every served commit and stays shallower than commit_valid.
  ddc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (lane_reset || select || dump_strobe || commit_request),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // Channel state
  always_ff @(posedge state_clk or negedge rst_n) begin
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
          enabled[ch] <= target_enables[ch];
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

  // Commit targets, one clock gate per channel
  for (genvar ch = 0; ch < CHANNELS_PER_LANE; ch++) begin : g_channel
    logic        target_clk;
    logic [15:0] target;
    logic        target_enable;

    // Load the target while a commit for the channel waits and none is pending, to keep the
    // enable a few gates from flip-flops. The target is read only while pending is set, and
    // the commit that sets pending is served from the same request.
    ddc_clock_gate u_target_gate (
      .clk         (clk),
      .enable      (commit_request && commit_channel == 3'(ch) && !pending[ch]),
      .test_enable (scan_en),
      .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk or negedge rst_n) begin
      if (!rst_n) begin
        target <= '0;
        target_enable <= 1'b0;
      end else begin
        target <= commit_target;
        target_enable <= commit_enable;
      end
    end

    assign targets[ch] = target;
    assign target_enables[ch] = target_enable;
  end

  // A served commit finds its channel's target gate open
  assert property (@(posedge clk) disable iff (!rst_n)
    commit_valid |-> commit_request && !pending[commit_channel]);

  // The registered match agrees with the registers at the select slot
  assert property (@(posedge clk) disable iff (!rst_n || lane_reset) select |-> due == due_now);

endmodule
