// Lane state port

module ddc_lane_state_port
  import ddc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  update_bus_t update_in,
  input  logic        lane_access,
  input  logic        lane_write,
  input  logic [2:0]  lane_channel,
  input  logic [3:0]  lane_word,
  input  logic [63:0] track_word,
  input  logic [63:0] phases_word,
  input  logic [63:0] sums_word8,
  input  logic [63:0] sums_word9,
  input  logic        host_access,
  input  logic        host_write,
  input  logic [5:0]  host_address,
  input  logic        host_half,
  input  logic [31:0] host_data,
  output logic        update_present,
  output logic [2:0]  update_channel,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [5:0]  sram_address,
  output logic [63:0] sram_data,
  output logic [63:0] sram_mask
);

  localparam logic [4:0] FIRST_CHANNEL = 5'(LANE * CHANNELS_PER_LANE);
  localparam logic [3:0] TRACK_WORD = 4'd6;

  logic        update_entry_valid;
  logic [4:0]  update_entry_channel;
  logic [31:0] update_entry_delay;
  logic [31:0] update_entry_rate;
  logic        update_clk;
  logic [4:0]  channel_offset;
  logic [63:0] lane_data;

  // Update entry stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_entry_valid <= 1'b0;
    end else begin
      update_entry_valid <= update_in.valid;
    end
  end

  // Take the channel, delay and rate only with valid. Each of them is read only through
  // update_present, which requires the registered valid.
  ddc_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_in.valid),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_entry_channel <= '0;
      update_entry_delay <= '0;
      update_entry_rate <= '0;
    end else begin
      update_entry_channel <= update_in.channel;
      update_entry_delay <= update_in.delay;
      update_entry_rate <= update_in.code_rate;
    end
  end

  // Keep only this lane's channels
  assign channel_offset = update_entry_channel - FIRST_CHANNEL;
  assign update_present = update_entry_valid && channel_offset < 5'(CHANNELS_PER_LANE);
  assign update_channel = channel_offset[2:0];

  // Write-back word of the outgoing channel
  always_comb begin
    case (lane_word)
      4'd6: lane_data = track_word;
      4'd7: lane_data = phases_word;
      4'd8: lane_data = sums_word8;
      default: lane_data = sums_word9;
    endcase
  end

  // Update first, then the slot table, then the host
  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_address = host_address;
    sram_data = {host_data, host_data};
    sram_mask = host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    if (update_present) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_address = 6'(update_channel) * 6'd10 + 6'(TRACK_WORD);
      sram_data = {update_entry_rate, update_entry_delay};
      sram_mask = '1;
    end else if (lane_access) begin
      sram_enable = 1'b1;
      sram_write = lane_write;
      sram_address = 6'(lane_channel) * 6'd10 + 6'(lane_word);
      sram_data = lane_data;
      sram_mask = '1;
    end else if (host_access) begin
      sram_enable = 1'b1;
      sram_write = host_write;
    end
  end

  // Range decode matches channel / 6
  assert property (@(posedge clk) disable iff (!rst_n)
    update_present == (update_entry_valid && int'(update_entry_channel) / CHANNELS_PER_LANE == LANE));

  // At most one user of the port in a cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(update_present && lane_access));
  assert property (@(posedge clk) disable iff (!rst_n) !(lane_access && host_access));

endmodule
