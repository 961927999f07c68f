// Lane sequencer

module ddc_lane_sequencer
  import ddc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_reset,
  input  logic        tick,
  input  logic [15:0] tick_block,
  input  logic        next_enabled,
  input  logic        next_fresh,
  input  logic        next_bank,
  input  logic        visit_enabled,
  output logic        running,
  output logic        busy,
  output logic        sample_slot,
  output logic        host_slot,
  output logic        update_slot,
  output logic [2:0]  visit,
  output logic [15:0] block,
  output logic        select,
  output logic        advance,
  output logic        has_next,
  output logic [2:0]  next_channel,
  output logic        lane_access,
  output logic        lane_write,
  output logic [2:0]  lane_channel,
  output logic [3:0]  lane_word,
  output logic        load_model0,
  output logic        load_model1,
  output logic        load_model2,
  output logic        load_track,
  output logic        load_phases,
  output logic        load_word8,
  output logic        load_word9,
  output logic        samples_done,
  output logic        prefetch_start,
  output logic        visit_start,
  output logic        dump_strobe
);

  localparam int STAGGER = LANE * (VISIT_CYCLES / LANES);
  localparam int WAIT_BITS = (STAGGER > 1) ? $clog2(STAGGER) : 1;
  localparam logic [2:0] LAST_VISIT = 3'd5;
  localparam logic [2:0] AFTER_ROUND = 3'd6;
  localparam logic [2:0] LEAD_IN = 3'd7;
  localparam logic [8:0] FIRST_SWITCH_SLOT = 9'(SAMPLES_PER_VISIT);
  localparam logic [8:0] LAST_SLOT = 9'(SAMPLES_PER_VISIT + SWITCH_CYCLES - 1);
  localparam logic [3:0] TRACK_WORD = 4'd6;
  localparam logic [3:0] PHASES_WORD = 4'd7;
  localparam logic [3:0] WORD8 = 4'd8;
  localparam logic [3:0] WORD9 = 4'd9;

  logic [8:0]           slot;
  logic                 tick_seen;
  logic                 waiting;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 idle;
  logic                 start;
  logic                 round_end;
  logic                 lead_in;
  logic                 after_round;
  logic                 switching;
  logic                 read_window;
  logic                 write_window;
  logic                 loading;
  logic [3:0]           bank_base;
  logic                 block_clk;

  // Round start after the stagger
  assign idle = !running && !waiting;
  assign start = (STAGGER == 0) ? (idle && tick_seen) : (waiting && wait_count == '0);
  assign round_end = running && visit == AFTER_ROUND && slot == 9'd1;

  // Round timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      wait_count <= '0;
      visit <= LEAD_IN;
      slot <= '0;
    end else if (lane_reset) begin
      tick_seen <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      visit <= LEAD_IN;
    end else begin
      // Round tick entry
      tick_seen <= tick && idle;

      if (idle && tick_seen && STAGGER != 0) begin
        waiting <= 1'b1;
        wait_count <= WAIT_BITS'(STAGGER - 1);
      end else if (waiting) begin
        wait_count <= wait_count - WAIT_BITS'(1);
      end

      if (start) begin
        waiting <= 1'b0;
        running <= 1'b1;
        visit <= LEAD_IN;
        slot <= FIRST_SWITCH_SLOT;
      end else if (round_end) begin
        running <= 1'b0;
        visit <= LEAD_IN;
      end else if (running && slot == LAST_SLOT) begin
        visit <= visit + 3'd1;
        slot <= '0;
      end else if (running) begin
        slot <= slot + 9'd1;
      end
    end
  end

  // Take the block of an accepted tick, as the tick's data stage
  ddc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (tick && idle && !lane_reset),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else begin
      block <= tick_block;
    end
  end

  // Visit phases
  assign lead_in = running && visit == LEAD_IN;
  assign after_round = running && visit == AFTER_ROUND;
  assign busy = running && visit <= LAST_VISIT;
  assign switching = slot[8];
  assign sample_slot = busy && !switching;
  assign has_next = lead_in || (busy && visit != LAST_VISIT);
  assign next_channel = visit + 3'd1;

  // Port slots
  assign host_slot = !running || (after_round ? slot == '0 : (slot[0] && slot >= 9'd3));
  assign update_slot = (busy || after_round) && slot == 9'd1;

  // Switch strobes
  assign select = has_next && slot == FIRST_SWITCH_SLOT;
  assign advance = (lead_in || busy) && slot == LAST_SLOT;
  assign samples_done = busy && slot == FIRST_SWITCH_SLOT;
  assign prefetch_start = has_next && next_enabled && slot == 9'd263;
  assign visit_start = has_next && next_enabled && slot == 9'd271;
  assign dump_strobe = busy && visit_enabled && slot == 9'd268 && block[1:0] == 2'd3;

  // Slot table of the state port
  assign read_window = has_next && next_enabled && switching;
  assign write_window = busy && visit_enabled && switching;
  assign bank_base = next_bank ? 4'd3 : 4'd0;

  always_comb begin
    lane_access = 1'b0;
    lane_write = 1'b0;
    lane_channel = next_channel;
    lane_word = bank_base;
    case (slot)
      9'd256: begin
        lane_access = read_window;
      end
      9'd258: begin
        lane_access = read_window;
        lane_word = next_fresh ? bank_base + 4'd1 : bank_base + 4'd2;
      end
      9'd260: begin
        lane_access = read_window;
        lane_word = next_fresh ? bank_base + 4'd2 : TRACK_WORD;
      end
      9'd262: begin
        lane_access = read_window && !next_fresh;
        lane_word = PHASES_WORD;
      end
      9'd264: begin
        lane_access = write_window;
        lane_write = 1'b1;
        lane_channel = visit;
        lane_word = TRACK_WORD;
      end
      9'd266: begin
        lane_access = write_window;
        lane_write = 1'b1;
        lane_channel = visit;
        lane_word = PHASES_WORD;
      end
      9'd268: begin
        lane_access = write_window;
        lane_write = 1'b1;
        lane_channel = visit;
        lane_word = WORD8;
      end
      9'd270: begin
        lane_access = write_window;
        lane_write = 1'b1;
        lane_channel = visit;
        lane_word = WORD9;
      end
      9'd272: begin
        lane_access = read_window && !next_fresh;
        lane_word = WORD8;
      end
      9'd274: begin
        lane_access = read_window && !next_fresh;
        lane_word = WORD9;
      end
      default: begin
        lane_access = 1'b0;
      end
    endcase
  end

  // Read data in the output register two cycles after each read
  assign loading = has_next && next_enabled;
  assign load_model0 = loading && slot == 9'd258;
  assign load_model1 = loading && next_fresh && slot == 9'd260;
  assign load_model2 = loading && (next_fresh ? slot == 9'd262 : slot == 9'd260);
  assign load_track = loading && !next_fresh && slot == 9'd262;
  assign load_phases = loading && !next_fresh && slot == 9'd264;
  assign load_word8 = loading && !next_fresh && slot == 9'd274;
  assign load_word9 = loading && !next_fresh && slot == 9'd276;

  // Ticks arrive only between rounds
  assert property (@(posedge clk) disable iff (!rst_n || lane_reset) tick |-> idle);

endmodule
