// Visit start miter of lane 0

module visit_start_miter
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        tick,
  input  logic [15:0] tick_block,
  input  logic        commit_request,
  input  logic        commit_valid,
  input  logic [2:0]  commit_channel,
  input  logic        commit_enable,
  input  logic [15:0] commit_target,
  input  logic [63:0] state_data,
  input  logic        read_stall,
  input  logic [63:0] window_data,
  input  logic [8:0]  sample_i,
  input  logic [8:0]  sample_q,
  output logic        written_equal,
  output logic        dump_equal,
  output logic [12:0] invariants,
  output logic        rotation_congruent
);

  logic        datapath_clk;
  logic        model_clk;
  logic        staging_clk;
  logic        rate_clk;
  logic        done_clk;
  logic        model2_clk;
  logic        position_clk;
  logic        reference_visit_clk;
  logic        mutant_visit_clk;

  logic        running;
  logic        busy;
  logic        sample_slot;
  logic        host_slot;
  logic        update_slot;
  logic [2:0]  visit;
  logic [15:0] block;
  logic        select;
  logic        advance;
  logic        has_next;
  logic [2:0]  next_channel;
  logic        lane_access;
  logic        lane_write;
  logic [2:0]  lane_channel;
  logic [3:0]  lane_word;
  logic        load_model0;
  logic        load_model1;
  logic        load_model2;
  logic        load_track;
  logic        load_phases;
  logic        load_word8;
  logic        load_word9;
  logic        samples_done;
  logic        prefetch_start;
  logic        visit_start;
  logic        dump_strobe;
  logic        mutant_start;

  logic [5:0]  enabled;
  logic [5:0]  pending;
  logic [5:0]  bank;
  logic [5:0]  fresh;
  logic        next_enabled;
  logic        next_fresh;
  logic        next_bank;
  logic        visit_enabled;

  logic        read_request;
  logic [7:0]  read_address;
  logic [31:0] delay_next;
  logic        tap_valid;
  logic [7:0]  taps_i;
  logic [7:0]  taps_q;
  logic [7:0]  mu;
  logic        mix_valid;
  logic        y_valid;
  logic signed [8:0] y_i;
  logic signed [8:0] y_q;
  logic        dump_valid;

  // Lane clock gates, wired as in the lane
  ddc_clock_gate u_clock_gate    (.clk(clk), .enable(running), .test_enable(1'b0), .gated_clk(datapath_clk));
  ddc_clock_gate u_model_gate    (.clk(clk), .enable(load_model0), .test_enable(1'b0), .gated_clk(model_clk));
  ddc_clock_gate u_staging_gate  (.clk(clk), .enable(load_model2 || load_phases), .test_enable(1'b0), .gated_clk(staging_clk));
  ddc_clock_gate u_rate_gate     (.clk(clk), .enable(load_model1 || load_track), .test_enable(1'b0), .gated_clk(rate_clk));
  ddc_clock_gate u_done_gate     (.clk(clk), .enable(samples_done), .test_enable(1'b0), .gated_clk(done_clk));
  ddc_clock_gate u_model2_gate   (.clk(clk), .enable(load_model2), .test_enable(1'b0), .gated_clk(model2_clk));
  ddc_clock_gate u_position_gate (.clk(clk), .enable(load_model1 || load_track || (sample_slot && visit_enabled)),
                                  .test_enable(1'b0), .gated_clk(position_clk));

  // Shared sequencer and channel table
  ddc_lane_sequencer #(.LANE(0), .LANES(4)) u_sequencer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_reset(lane_reset), .tick(tick), .tick_block(tick_block),
    .next_enabled(next_enabled), .next_fresh(next_fresh), .next_bank(next_bank), .visit_enabled(visit_enabled),
    .running(running), .busy(busy), .sample_slot(sample_slot), .host_slot(host_slot), .update_slot(update_slot),
    .visit(visit), .block(block), .select(select), .advance(advance), .has_next(has_next),
    .next_channel(next_channel), .lane_access(lane_access), .lane_write(lane_write),
    .lane_channel(lane_channel), .lane_word(lane_word), .load_model0(load_model0), .load_model1(load_model1),
    .load_model2(load_model2), .load_track(load_track), .load_phases(load_phases), .load_word8(load_word8),
    .load_word9(load_word9), .samples_done(samples_done), .prefetch_start(prefetch_start),
    .visit_start(visit_start), .dump_strobe(dump_strobe)
  );

  ddc_lane_channels u_channels (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lane_reset(lane_reset), .select(select), .advance(advance),
    .has_next(has_next), .next_channel(next_channel), .block(block), .dump_strobe(dump_strobe),
    .dump_channel(visit), .commit_request(commit_request), .commit_valid(commit_valid),
    .commit_channel(commit_channel), .commit_enable(commit_enable), .commit_target(commit_target),
    .enabled(enabled), .pending(pending), .bank(bank), .fresh(fresh), .next_enabled(next_enabled),
    .next_fresh(next_fresh), .next_bank(next_bank), .visit_enabled(visit_enabled)
  );

  // Mutant strobe, the tied term dropped. The bad input fires it at slot 263
  // instead, ahead of the write-back, which the proof must reject.
`ifdef BROKEN
  assign mutant_start = visit_start || u_sequencer.slot == 9'd263;
`else
  assign mutant_start = u_sequencer.slot == 9'd271;
`endif

  ddc_clock_gate u_reference_visit_gate (.clk(clk), .enable(visit_start), .test_enable(1'b0),
                                         .gated_clk(reference_visit_clk));
  ddc_clock_gate u_mutant_visit_gate (.clk(clk), .enable(mutant_start), .test_enable(1'b0),
                                      .gated_clk(mutant_visit_clk));

  // Shared window reader and interpolator, with the SRAM data free. Only the
  // interpolator's valid flags are used, and both copies take one free sample
  // in place of its output, since nothing the strobe drives reaches it.
  ddc_lane_window_reader u_window_reader (
    .clk(datapath_clk), .model_clk(model_clk), .model2_clk(model2_clk), .position_clk(position_clk),
    .done_clk(done_clk), .rst_n(rst_n), .block_phase(block[1:0]), .stored_word(state_data[31:0]),
    .model_front_end(state_data[61:60]), .load_model0(load_model0), .load_delay(load_model1 || load_track),
    .samples_done(samples_done), .prefetch_start(prefetch_start), .sample_valid(sample_slot && visit_enabled),
    .active(running), .read_stall(read_stall), .window_data(window_data), .read_request(read_request),
    .read_address(read_address), .delay_next(delay_next), .tap_valid(tap_valid), .taps_i(taps_i),
    .taps_q(taps_q), .mu(mu)
  );

  ddc_lane_farrow u_farrow (
    .clk(datapath_clk), .rst_n(rst_n), .tap_valid(tap_valid), .taps_i(taps_i), .taps_q(taps_q), .mu(mu),
    .mix_valid(mix_valid), .y_valid(y_valid), .y_i(y_i), .y_q(y_q)
  );

  // Dump valid, registered as in the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dump_valid <= 1'b0;
    else dump_valid <= dump_strobe && !lane_reset;
  end

  // Units fed by the visit start, once with each strobe
  visit_start_units u_reference (
    .clk(datapath_clk), .model_clk(model_clk), .staging_clk(staging_clk), .rate_clk(rate_clk),
    .model2_clk(model2_clk), .visit_clk(reference_visit_clk), .rst_n(rst_n), .state_data(state_data),
    .load_model2(load_model2), .load_word8(load_word8), .load_word9(load_word9), .visit_start(visit_start),
    .keep_sums(block[1:0] != 2'd0), .mix_valid(mix_valid), .y_valid(y_valid), .y_i(sample_i), .y_q(sample_q)
  );

  visit_start_units u_mutant (
    .clk(datapath_clk), .model_clk(model_clk), .staging_clk(staging_clk), .rate_clk(rate_clk),
    .model2_clk(model2_clk), .visit_clk(mutant_visit_clk), .rst_n(rst_n), .state_data(state_data),
    .load_model2(load_model2), .load_word8(load_word8), .load_word9(load_word9), .visit_start(mutant_start),
    .keep_sums(block[1:0] != 2'd0), .mix_valid(mix_valid), .y_valid(y_valid), .y_i(sample_i), .y_q(sample_q)
  );

  // Words that leave the units: the write-back word at its slot, and the dump fields
  function automatic logic [63:0] written(input logic [3:0] word, input logic [63:0] track,
                                          input logic [63:0] phases, input logic [63:0] word8,
                                          input logic [63:0] word9);
    case (word)
      4'd6: written = track;
      4'd7: written = phases;
      4'd8: written = word8;
      default: written = word9;
    endcase
  endfunction

  logic [63:0] reference_written;
  logic [63:0] mutant_written;
  logic [127:0] reference_dump;
  logic [127:0] mutant_dump;

  assign reference_written = written(lane_word, {u_reference.code_rate, delay_next}, u_reference.phases_word,
                                     u_reference.word8, u_reference.word9);
  assign mutant_written = written(lane_word, {u_mutant.code_rate, delay_next}, u_mutant.phases_word,
                                  u_mutant.word8, u_mutant.word9);
  assign reference_dump = {u_reference.code_rate, u_reference.dump_sums};
  assign mutant_dump = {u_mutant.code_rate, u_mutant.dump_sums};

  // Lane 0's datapath belongs to an enabled visit: from its start strobe to the end of its write-back
  logic armed;
  assign armed = running && ((busy && visit_enabled && u_sequencer.slot <= 9'd271)
                             || (has_next && next_enabled && u_sequencer.slot >= 9'd272));

  // Compare what is written to the state SRAM and what goes onto the dump bus
  assign written_equal = !(lane_access && lane_write) || reference_written == mutant_written;
  assign dump_equal = !dump_valid || reference_dump == mutant_dump;

  // Keep the round timer in its range
  assign invariants[0] = !running || u_sequencer.slot <= 9'd279;
  assign invariants[1] = !(running && visit == 3'd6) || u_sequencer.slot <= 9'd1;
  assign invariants[2] = !(running && visit == 3'd7) || u_sequencer.slot >= 9'd256;
  assign invariants[3] = !dump_valid || (running && busy && visit_enabled && u_sequencer.slot == 9'd269);

  // Tie the sample pipeline to the sample slots, or to the start of a lead-in after a lane reset
  assign invariants[4] = !(running && tap_valid)
    || (busy && visit_enabled && u_sequencer.slot >= 9'd1 && u_sequencer.slot <= 9'd256)
    || (visit == 3'd7 && u_sequencer.slot <= 9'd256);
  assign invariants[5] = !(running && u_farrow.valid_h2)
    || (busy && visit_enabled && u_sequencer.slot >= 9'd2 && u_sequencer.slot <= 9'd257)
    || (visit == 3'd7 && u_sequencer.slot <= 9'd257);
  assign invariants[6] = !(running && mix_valid)
    || (busy && visit_enabled && u_sequencer.slot >= 9'd3 && u_sequencer.slot <= 9'd258)
    || (visit == 3'd7 && u_sequencer.slot <= 9'd258);
  assign invariants[7] = !(running && y_valid)
    || (busy && visit_enabled && u_sequencer.slot >= 9'd4 && u_sequencer.slot <= 9'd259)
    || (visit == 3'd7 && u_sequencer.slot <= 9'd259);
  assign invariants[8] = !(running && u_reference.u_valid)
    || (busy && visit_enabled && u_sequencer.slot >= 9'd5 && u_sequencer.slot <= 9'd260)
    || (visit == 3'd7 && u_sequencer.slot <= 9'd260);

  // Equal table entries rotate a sample alike. The solver cannot find this
  // through two copies of the rotation's multipliers, so the check assumes it,
  // and the script checks that the rotation reads only the shared sample and
  // its own cosine and sine registers.
  assign rotation_congruent = !(u_reference.u_carrier.cosine == u_mutant.u_carrier.cosine
                                && u_reference.u_carrier.sine == u_mutant.u_carrier.sine)
    || (u_reference.u_carrier.rotated_i == u_mutant.u_carrier.rotated_i
        && u_reference.u_carrier.rotated_q == u_mutant.u_carrier.rotated_q);

  // Keep the start values equal, and the visit's own registers while armed
  assign invariants[9] = u_reference.staged == u_mutant.staged;
  assign invariants[10] = !armed || u_reference.visit_state == u_mutant.visit_state;
  assign invariants[11] = !(armed && u_sequencer.slot != 9'd272) || u_reference.replicas == u_mutant.replicas;
  assign invariants[12] = !(armed && u_sequencer.slot != 9'd272 && u_sequencer.slot != 9'd273)
    || u_reference.rotated == u_mutant.rotated;

endmodule

// Carrier, code and correlators as the lane wires them
module visit_start_units
  import ddc_pkg::*;
(
  input  logic              clk,
  input  logic              model_clk,
  input  logic              staging_clk,
  input  logic              rate_clk,
  input  logic              model2_clk,
  input  logic              visit_clk,
  input  logic              rst_n,
  input  logic [63:0]       state_data,
  input  logic              load_model2,
  input  logic              load_word8,
  input  logic              load_word9,
  input  logic              visit_start,
  input  logic              keep_sums,
  input  logic              mix_valid,
  input  logic              y_valid,
  input  logic signed [8:0] y_i,
  input  logic signed [8:0] y_q
);

  logic [31:0]        carrier_phase;
  logic               u_valid;
  logic signed [7:0]  u_i;
  logic signed [7:0]  u_q;
  logic [31:0]        code_rate;
  logic [31:0]        code_phase;
  logic [9:0]         g1;
  logic [9:0]         g2;
  logic               early;
  logic               prompt;
  logic               late;
  logic signed [17:0] early_i;
  logic signed [17:0] early_q;
  logic signed [17:0] prompt_i;
  logic signed [17:0] prompt_q;
  logic signed [17:0] late_i;
  logic signed [17:0] late_q;

  ddc_lane_carrier u_carrier (
    .clk(clk), .model_clk(model_clk), .staging_clk(staging_clk), .rst_n(rst_n),
    .model_frequency(state_data[63:32]), .model_phase(state_data[15:0]), .stored_phase(state_data[63:32]),
    .load_model2(load_model2), .visit_start(visit_start), .mix_valid(mix_valid), .y_valid(y_valid),
    .y_i(y_i), .y_q(y_q), .phase(carrier_phase), .u_valid(u_valid), .u_i(u_i), .u_q(u_q)
  );

  ddc_lane_code u_code (
    .clk(clk), .rate_clk(rate_clk), .model2_clk(model2_clk), .staging_clk(staging_clk), .visit_clk(visit_clk),
    .rst_n(rst_n), .stored_rate(state_data[63:32]), .stored_phase(state_data[31:0]),
    .stored_state(state_data[63:54]), .model_taps(state_data[59:52]), .model_state(state_data[51:32]),
    .model_phase(state_data[31:16]), .load_model2(load_model2), .load_word8(load_word8),
    .load_word9(load_word9), .visit_start(visit_start), .code_valid(y_valid), .code_rate(code_rate),
    .code_phase(code_phase), .g1(g1), .g2(g2), .early(early), .prompt(prompt), .late(late)
  );

  ddc_lane_correlator u_correlator (
    .clk(clk), .rst_n(rst_n), .u_valid(u_valid), .u_i(u_i), .u_q(u_q), .early(early), .prompt(prompt),
    .late(late), .visit_start(visit_start), .keep_sums(keep_sums), .load_word8(load_word8),
    .load_word9(load_word9), .stored_sums(state_data[53:0]), .early_i(early_i), .early_q(early_q),
    .prompt_i(prompt_i), .prompt_q(prompt_q), .late_i(late_i), .late_q(late_q)
  );

  // Words as the lane writes them back and dumps them
  logic [63:0]  phases_word;
  logic [63:0]  word8;
  logic [63:0]  word9;
  logic [95:0]  dump_sums;

  assign phases_word = {carrier_phase, code_phase};
  assign word8 = {g1, prompt_i, early_q, early_i};
  assign word9 = {g2, late_q, late_i, prompt_q};
  assign dump_sums = {early_i[17:2], early_q[17:2], prompt_i[17:2], prompt_q[17:2], late_i[17:2], late_q[17:2]};

  // Register groups for the invariants
  logic [156:0] staged;
  logic [223:0] visit_state;
  logic [12:0]  replicas;
  logic [15:0]  rotated;

  assign staged = {u_carrier.frequency, u_carrier.phase_staged, u_code.rate_staged, u_code.phase_staged,
                   u_code.state_staged, u_code.tap_a, u_code.tap_b, u_valid};
  assign visit_state = {carrier_phase, code_rate, code_phase, g1, g2,
                        early_i, early_q, prompt_i, prompt_q, late_i, late_q};
  assign replicas = {u_carrier.cosine, u_carrier.sine, early, prompt, late};
  assign rotated = {u_i, u_q};

endmodule
