// Lane sequencers for the spine proof

module sequencer_lane0 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        tick,
  input  logic [15:0] tick_block,
  input  logic        next_enabled,
  input  logic        next_fresh,
  input  logic        next_bank,
  input  logic        visit_enabled,
  output logic [49:0] out
);
  ddc_lane_sequencer #(.LANE(0), .LANES(4)) u_sequencer (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset), .tick(tick), .tick_block(tick_block),
    .next_enabled(next_enabled), .next_fresh(next_fresh), .next_bank(next_bank),
    .visit_enabled(visit_enabled), .scan_en(1'b0),
    .running(out[0]), .busy(out[1]), .sample_slot(out[2]), .host_slot(out[3]),
    .update_slot(out[4]), .visit(out[7:5]), .block(out[23:8]), .select(out[24]),
    .advance(out[25]), .has_next(out[26]), .next_channel(out[29:27]),
    .lane_access(out[30]), .lane_write(out[31]), .lane_channel(out[34:32]),
    .lane_word(out[38:35]), .load_model0(out[39]), .load_model1(out[40]),
    .load_model2(out[41]), .load_track(out[42]), .load_phases(out[43]),
    .load_word8(out[44]), .load_word9(out[45]), .samples_done(out[46]),
    .prefetch_start(out[47]), .visit_start(out[48]), .dump_strobe(out[49])
  );
endmodule

module sequencer_lane1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        tick,
  input  logic [15:0] tick_block,
  input  logic        next_enabled,
  input  logic        next_fresh,
  input  logic        next_bank,
  input  logic        visit_enabled,
  output logic [49:0] out
);
  ddc_lane_sequencer #(.LANE(1), .LANES(4)) u_sequencer (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset), .tick(tick), .tick_block(tick_block),
    .next_enabled(next_enabled), .next_fresh(next_fresh), .next_bank(next_bank),
    .visit_enabled(visit_enabled), .scan_en(1'b0),
    .running(out[0]), .busy(out[1]), .sample_slot(out[2]), .host_slot(out[3]),
    .update_slot(out[4]), .visit(out[7:5]), .block(out[23:8]), .select(out[24]),
    .advance(out[25]), .has_next(out[26]), .next_channel(out[29:27]),
    .lane_access(out[30]), .lane_write(out[31]), .lane_channel(out[34:32]),
    .lane_word(out[38:35]), .load_model0(out[39]), .load_model1(out[40]),
    .load_model2(out[41]), .load_track(out[42]), .load_phases(out[43]),
    .load_word8(out[44]), .load_word9(out[45]), .samples_done(out[46]),
    .prefetch_start(out[47]), .visit_start(out[48]), .dump_strobe(out[49])
  );
endmodule

module sequencer_lane2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        tick,
  input  logic [15:0] tick_block,
  input  logic        next_enabled,
  input  logic        next_fresh,
  input  logic        next_bank,
  input  logic        visit_enabled,
  output logic [49:0] out
);
  ddc_lane_sequencer #(.LANE(2), .LANES(4)) u_sequencer (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset), .tick(tick), .tick_block(tick_block),
    .next_enabled(next_enabled), .next_fresh(next_fresh), .next_bank(next_bank),
    .visit_enabled(visit_enabled), .scan_en(1'b0),
    .running(out[0]), .busy(out[1]), .sample_slot(out[2]), .host_slot(out[3]),
    .update_slot(out[4]), .visit(out[7:5]), .block(out[23:8]), .select(out[24]),
    .advance(out[25]), .has_next(out[26]), .next_channel(out[29:27]),
    .lane_access(out[30]), .lane_write(out[31]), .lane_channel(out[34:32]),
    .lane_word(out[38:35]), .load_model0(out[39]), .load_model1(out[40]),
    .load_model2(out[41]), .load_track(out[42]), .load_phases(out[43]),
    .load_word8(out[44]), .load_word9(out[45]), .samples_done(out[46]),
    .prefetch_start(out[47]), .visit_start(out[48]), .dump_strobe(out[49])
  );
endmodule

module sequencer_lane3 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_reset,
  input  logic        tick,
  input  logic [15:0] tick_block,
  input  logic        next_enabled,
  input  logic        next_fresh,
  input  logic        next_bank,
  input  logic        visit_enabled,
  output logic [49:0] out
);
  ddc_lane_sequencer #(.LANE(3), .LANES(4)) u_sequencer (
    .clk(clk), .rst_n(rst_n), .lane_reset(lane_reset), .tick(tick), .tick_block(tick_block),
    .next_enabled(next_enabled), .next_fresh(next_fresh), .next_bank(next_bank),
    .visit_enabled(visit_enabled), .scan_en(1'b0),
    .running(out[0]), .busy(out[1]), .sample_slot(out[2]), .host_slot(out[3]),
    .update_slot(out[4]), .visit(out[7:5]), .block(out[23:8]), .select(out[24]),
    .advance(out[25]), .has_next(out[26]), .next_channel(out[29:27]),
    .lane_access(out[30]), .lane_write(out[31]), .lane_channel(out[34:32]),
    .lane_word(out[38:35]), .load_model0(out[39]), .load_model1(out[40]),
    .load_model2(out[41]), .load_track(out[42]), .load_phases(out[43]),
    .load_word8(out[44]), .load_word9(out[45]), .samples_done(out[46]),
    .prefetch_start(out[47]), .visit_start(out[48]), .dump_strobe(out[49])
  );
endmodule

