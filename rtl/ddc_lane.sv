// Tarija-DDC lane

module ddc_lane
  import ddc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           lane_reset,
  input  logic           scan_en,
  input  window_bus_t    window_in,
  input  round_start_t   round_in,
  output dump_bus_t      dump_out,
  input  update_bus_t    update_in,
  input  host_request_t  host_request,
  output host_response_t host_response,
  output lane_status_t   status
);

  logic                         window_entry_valid;
  logic [7:0]                   window_entry_addr;
  logic [63:0]                  window_entry_data;
  logic                         window_clk;
  logic                         datapath_clk;
  logic                         model_clk;
  logic                         staging_clk;
  logic                         rate_clk;
  logic                         visit_clk;
  logic                         done_clk;
  logic                         model2_clk;
  logic                         position_clk;

  logic                         running;
  logic                         busy;
  logic                         sample_slot;
  logic                         host_slot;
  logic                         update_slot;
  logic [2:0]                   visit;
  logic [15:0]                  block;
  logic                         select;
  logic                         advance;
  logic                         has_next;
  logic [2:0]                   next_channel;
  logic                         lane_access;
  logic                         lane_write;
  logic [2:0]                   lane_channel;
  logic [3:0]                   lane_word;
  logic                         load_model0;
  logic                         load_model1;
  logic                         load_model2;
  logic                         load_track;
  logic                         load_phases;
  logic                         load_word8;
  logic                         load_word9;
  logic                         samples_done;
  logic                         prefetch_start;
  logic                         visit_start;
  logic                         dump_strobe;

  logic [CHANNELS_PER_LANE-1:0] enabled;
  logic [CHANNELS_PER_LANE-1:0] pending;
  logic [CHANNELS_PER_LANE-1:0] bank;
  logic [CHANNELS_PER_LANE-1:0] fresh;
  logic                         next_enabled;
  logic                         next_fresh;
  logic                         next_bank;
  logic                         visit_enabled;

  logic                         host_access;
  logic                         host_write;
  logic [5:0]                   host_address;
  logic                         host_half;
  logic [31:0]                  host_data;
  logic                         commit_request;
  logic                         commit_valid;
  logic [2:0]                   commit_channel;
  logic                         commit_enable;
  logic [15:0]                  commit_target;

  logic                         update_present;
  logic [2:0]                   update_channel;
  logic                         state_enable;
  logic                         state_write;
  logic [5:0]                   state_address;
  logic [63:0]                  state_write_data;
  logic [63:0]                  state_mask;
  logic [63:0]                  state_data;

  logic                         window_write;
  logic                         window_enable;
  logic [7:0]                   window_address;
  logic [63:0]                  window_data;
  logic                         read_request;
  logic [7:0]                   read_address;

  logic [31:0]                  delay_next;
  logic                         tap_valid;
  logic [7:0]                   taps_i;
  logic [7:0]                   taps_q;
  logic [7:0]                   mu;
  logic                         mix_valid;
  logic                         y_valid;
  logic signed [8:0]            y_i;
  logic signed [8:0]            y_q;
  logic [31:0]                  carrier_phase;
  logic                         u_valid;
  logic signed [7:0]            u_i;
  logic signed [7:0]            u_q;
  logic [31:0]                  code_rate;
  logic [31:0]                  code_phase;
  logic [9:0]                   g1;
  logic [9:0]                   g2;
  logic                         early;
  logic                         prompt;
  logic                         late;
  logic signed [17:0]           early_i;
  logic signed [17:0]           early_q;
  logic signed [17:0]           prompt_i;
  logic signed [17:0]           prompt_q;
  logic signed [17:0]           late_i;
  logic signed [17:0]           late_q;

  logic                         update_expected;
  logic                         dump_valid;
  logic                         dump_first;
  logic                         bank_visit;
  logic                         fresh_visit;

  // Window bus entry stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_entry_valid <= 1'b0;
    end else begin
      window_entry_valid <= window_in.valid;
    end
  end

  // Take the address and data only with valid. The SRAM reads them only in a write cycle,
  // which is the cycle after a valid word on the bus.
  ddc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_in.valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_entry_addr <= '0;
      window_entry_data <= '0;
    end else begin
      window_entry_addr <= window_in.addr;
      window_entry_data <= window_in.data;
    end
  end

  // Datapath clock, on from the lead-in to the update slot after the round
  ddc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Load clocks of the wide start, position and write-back registers. Each load comes only
  // while the round runs, so these gates take the ungated clock beside the datapath gate.
  ddc_clock_gate u_model_gate (
    .clk         (clk),
    .enable      (load_model0),
    .test_enable (scan_en),
    .gated_clk   (model_clk)
  );

  ddc_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (load_model2 || load_phases),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  ddc_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_model1 || load_track),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  ddc_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (visit_start),
    .test_enable (scan_en),
    .gated_clk   (visit_clk)
  );

  ddc_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (samples_done),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  ddc_clock_gate u_model2_gate (
    .clk         (clk),
    .enable      (load_model2),
    .test_enable (scan_en),
    .gated_clk   (model2_clk)
  );

  ddc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (load_model1 || load_track || (sample_slot && visit_enabled)),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  // Round timer and slot table
  ddc_lane_sequencer #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_reset     (lane_reset),
    .tick           (round_in.tick),
    .tick_block     (round_in.block),
    .next_enabled   (next_enabled),
    .next_fresh     (next_fresh),
    .next_bank      (next_bank),
    .visit_enabled  (visit_enabled),
    .running        (running),
    .busy           (busy),
    .sample_slot    (sample_slot),
    .host_slot      (host_slot),
    .update_slot    (update_slot),
    .visit          (visit),
    .block          (block),
    .select         (select),
    .advance        (advance),
    .has_next       (has_next),
    .next_channel   (next_channel),
    .lane_access    (lane_access),
    .lane_write     (lane_write),
    .lane_channel   (lane_channel),
    .lane_word      (lane_word),
    .load_model0    (load_model0),
    .load_model1    (load_model1),
    .load_model2    (load_model2),
    .load_track     (load_track),
    .load_phases    (load_phases),
    .load_word8     (load_word8),
    .load_word9     (load_word9),
    .samples_done   (samples_done),
    .prefetch_start (prefetch_start),
    .visit_start    (visit_start),
    .dump_strobe    (dump_strobe)
  );

  // Enables, banks, pending commits and fresh starts
  ddc_lane_channels u_channels (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_reset     (lane_reset),
    .select         (select),
    .advance        (advance),
    .has_next       (has_next),
    .next_channel   (next_channel),
    .block          (block),
    .dump_strobe    (dump_strobe),
    .dump_channel   (visit),
    .commit_request (commit_request),
    .commit_valid   (commit_valid),
    .commit_channel (commit_channel),
    .commit_enable  (commit_enable),
    .commit_target  (commit_target),
    .enabled        (enabled),
    .pending        (pending),
    .bank           (bank),
    .fresh          (fresh),
    .next_enabled   (next_enabled),
    .next_fresh     (next_fresh),
    .next_bank      (next_bank),
    .visit_enabled  (visit_enabled)
  );

  // Host port, kept off the update's slot
  ddc_lane_host u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .host_request   (host_request),
    .host_slot      (host_slot && !update_present),
    .pending        (pending),
    .bank           (bank),
    .read_data      (state_data),
    .access         (host_access),
    .write          (host_write),
    .address        (host_address),
    .half           (host_half),
    .data           (host_data),
    .commit_request (commit_request),
    .commit_valid   (commit_valid),
    .commit_channel (commit_channel),
    .commit_enable  (commit_enable),
    .commit_target  (commit_target),
    .host_response  (host_response)
  );

  // State SRAM and its port
  ddc_lane_state_port #(
    .LANE (LANE)
  ) u_state_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .update_in      (update_in),
    .lane_access    (lane_access),
    .lane_write     (lane_write),
    .lane_channel   (lane_channel),
    .lane_word      (lane_word),
    .track_word     ({code_rate, delay_next}),
    .phases_word    ({carrier_phase, code_phase}),
    .sums_word8     ({g1, prompt_i, early_q, early_i}),
    .sums_word9     ({g2, late_q, late_i, prompt_q}),
    .host_access    (host_access),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_half      (host_half),
    .host_data      (host_data),
    .update_present (update_present),
    .update_channel (update_channel),
    .sram_enable    (state_enable),
    .sram_write     (state_write),
    .sram_address   (state_address),
    .sram_data      (state_write_data),
    .sram_mask      (state_mask)
  );

  ddc_sram_state u_state_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .write_mask (state_mask),
    .read_data  (state_data)
  );

  // Window SRAM, a window write goes before the lane's read
  assign window_write = window_entry_valid;
  assign window_enable = window_write || read_request;
  assign window_address = window_write ? window_entry_addr : read_address;

  ddc_sram_window u_window_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (window_enable),
    .write      (window_write),
    .address    (window_address),
    .write_data (window_entry_data),
    .read_data  (window_data)
  );

  // Sample pipeline on the datapath clock
  ddc_lane_window_reader u_window_reader (
    .clk             (datapath_clk),
    .model_clk       (model_clk),
    .model2_clk      (model2_clk),
    .position_clk    (position_clk),
    .done_clk        (done_clk),
    .rst_n           (rst_n),
    .block_phase     (block[1:0]),
    .stored_word     (state_data[31:0]),
    .model_front_end (state_data[61:60]),
    .load_model0     (load_model0),
    .load_delay      (load_model1 || load_track),
    .samples_done    (samples_done),
    .prefetch_start  (prefetch_start),
    .sample_valid    (sample_slot && visit_enabled),
    .active          (running),
    .read_stall      (window_write),
    .window_data     (window_data),
    .read_request    (read_request),
    .read_address    (read_address),
    .delay_next      (delay_next),
    .tap_valid       (tap_valid),
    .taps_i          (taps_i),
    .taps_q          (taps_q),
    .mu              (mu)
  );

  ddc_lane_farrow u_farrow (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .tap_valid (tap_valid),
    .taps_i    (taps_i),
    .taps_q    (taps_q),
    .mu        (mu),
    .mix_valid (mix_valid),
    .y_valid   (y_valid),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  ddc_lane_carrier u_carrier (
    .clk             (datapath_clk),
    .model_clk       (model_clk),
    .staging_clk     (staging_clk),
    .rst_n           (rst_n),
    .model_frequency (state_data[63:32]),
    .model_phase     (state_data[15:0]),
    .stored_phase    (state_data[63:32]),
    .load_model2     (load_model2),
    .visit_start     (visit_start),
    .mix_valid       (mix_valid),
    .y_valid         (y_valid),
    .y_i             (y_i),
    .y_q             (y_q),
    .phase           (carrier_phase),
    .u_valid         (u_valid),
    .u_i             (u_i),
    .u_q             (u_q)
  );

  ddc_lane_code u_code (
    .clk          (datapath_clk),
    .rate_clk     (rate_clk),
    .model2_clk   (model2_clk),
    .staging_clk  (staging_clk),
    .visit_clk    (visit_clk),
    .rst_n        (rst_n),
    .stored_rate  (state_data[63:32]),
    .stored_phase (state_data[31:0]),
    .stored_state (state_data[63:54]),
    .model_taps   (state_data[59:52]),
    .model_state  (state_data[51:32]),
    .model_phase  (state_data[31:16]),
    .load_model2  (load_model2),
    .load_word8   (load_word8),
    .load_word9   (load_word9),
    .visit_start  (visit_start),
    .code_valid   (y_valid),
    .code_rate    (code_rate),
    .code_phase   (code_phase),
    .g1           (g1),
    .g2           (g2),
    .early        (early),
    .prompt       (prompt),
    .late         (late)
  );

  ddc_lane_correlator u_correlator (
    .clk         (datapath_clk),
    .rst_n       (rst_n),
    .u_valid     (u_valid),
    .u_i         (u_i),
    .u_q         (u_q),
    .early       (early),
    .prompt      (prompt),
    .late        (late),
    .visit_start (visit_start),
    .keep_sums   (block[1:0] != 2'd0),
    .load_word8  (load_word8),
    .load_word9  (load_word9),
    .stored_sums (state_data[53:0]),
    .early_i     (early_i),
    .early_q     (early_q),
    .prompt_i    (prompt_i),
    .prompt_q    (prompt_q),
    .late_i      (late_i),
    .late_q      (late_q)
  );

  // Register valid and first at cycle 268. The other fields hold in their own registers
  // through cycle 269, so they pass to the bus only with valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_first <= 1'b0;
    end else begin
      dump_valid <= dump_strobe && !lane_reset;
      dump_first <= dump_strobe && fresh_visit;
    end
  end

  always_comb begin
    bank_visit = 1'b0;
    fresh_visit = 1'b0;
    for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
      if (visit == 3'(ch)) begin
        bank_visit = bank[ch];
        fresh_visit = fresh[ch];
      end
    end
  end

  always_comb begin
    dump_out = '0;
    if (dump_valid) begin
      dump_out.valid = 1'b1;
      dump_out.channel = 5'(LANE * CHANNELS_PER_LANE) + 5'(visit);
      dump_out.bank = bank_visit;
      dump_out.first = dump_first;
      dump_out.block = block;
      dump_out.delay = delay_next;
      dump_out.code_rate = code_rate;
      dump_out.early_i = early_i[17:2];
      dump_out.early_q = early_q[17:2];
      dump_out.prompt_i = prompt_i[17:2];
      dump_out.prompt_q = prompt_q[17:2];
      dump_out.late_i = late_i[17:2];
      dump_out.late_q = late_q[17:2];
    end
  end

  // Status monitors
  ddc_lane_monitor u_monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_reset         (lane_reset),
    .busy               (busy),
    .sample_slot        (sample_slot),
    .dump_strobe        (dump_strobe),
    .update_written     (update_present),
    .update_expected    (update_expected),
    .busy_valid         (status.busy_valid),
    .busy_cycles        (status.busy_cycles),
    .switch_valid       (status.switch_valid),
    .switch_idle_cycles (status.switch_idle_cycles),
    .update_valid       (status.update_valid),
    .update_cycles      (status.update_cycles)
  );

  assign status.enabled = enabled;
  assign status.pending = pending;
  assign status.bank = bank;
  assign status.fresh = fresh;

  // Every update lands in the reserved slot, for the channel just dumped
  assert property (@(posedge clk) disable iff (!rst_n || lane_reset) update_present |-> update_slot);
  assert property (@(posedge clk) disable iff (!rst_n || lane_reset)
    update_present |-> update_expected && update_channel == visit - 3'd1);

endmodule
