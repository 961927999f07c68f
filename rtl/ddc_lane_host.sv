// Lane host port

module ddc_lane_host
  import ddc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  host_request_t                host_request,
  input  logic                         host_slot,
  input  logic [CHANNELS_PER_LANE-1:0] pending,
  input  logic [CHANNELS_PER_LANE-1:0] bank,
  input  logic [63:0]                  read_data,
  output logic                         access,
  output logic                         write,
  output logic [5:0]                   address,
  output logic                         half,
  output logic [31:0]                  data,
  output logic                         commit_request,
  output logic                         commit_valid,
  output logic [2:0]                   commit_channel,
  output logic                         commit_enable,
  output logic [15:0]                  commit_target,
  output host_response_t               host_response
);

  logic          request_valid;
  host_op_t      request_op;
  logic [2:0]    request_channel;
  logic [1:0]    request_word;
  logic          request_half;
  logic [5:0]    request_addr;
  logic [31:0]   request_data;
  logic          request_clk;
  logic          answered;
  logic          serve;
  logic          model_write;
  logic          commit;
  logic          state_read;
  logic          channel_valid;
  logic          channel_pending;
  logic          channel_bank;
  logic          refuse;
  logic [5:0]    shadow_address;
  logic          read_returning;
  logic          read_arriving;
  logic          answer_done;
  logic          answer_refused;

  // Request entry stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= host_request.valid;
    end
  end

  // Take the fields only with valid. Each use of them is qualified by request_valid, also
  // the read answer, because the register file holds the request until it sees done.
  ddc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (host_request.valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_op <= HOST_MODEL_WRITE;
      request_channel <= '0;
      request_word <= '0;
      request_half <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_op <= host_request.op;
      request_channel <= host_request.channel;
      request_word <= host_request.word;
      request_half <= host_request.half;
      request_addr <= host_request.addr;
      request_data <= host_request.data;
    end
  end

  // Look up the addressed channel
  always_comb begin
    channel_valid = 1'b0;
    channel_pending = 1'b0;
    channel_bank = 1'b0;
    for (int ch = 0; ch < CHANNELS_PER_LANE; ch++) begin
      if (request_channel == 3'(ch)) begin
        channel_valid = 1'b1;
        channel_pending = pending[ch];
        channel_bank = bank[ch];
      end
    end
  end

  // Decode and check
  assign serve = host_slot && request_valid && !answered;
  assign model_write = request_op == HOST_MODEL_WRITE;
  assign commit = request_op == HOST_COMMIT;
  assign state_read = request_op == HOST_STATE_READ;
  assign refuse = (model_write && (!channel_valid || channel_pending || request_word == 2'd3))
               || (commit && (!channel_valid || channel_pending))
               || (!model_write && !commit && !state_read);

  // Shadow bank word of the channel
  assign shadow_address = 6'(request_channel) * 6'd10 + (channel_bank ? 6'd0 : 6'd3) + 6'(request_word);

  // State port request
  assign access = serve && (state_read || (model_write && !refuse));
  assign write = model_write;
  assign address = state_read ? request_addr : shadow_address;
  assign half = request_half;
  assign data = request_data;

  // Commit to channel control
  assign commit_request = request_valid && commit;
  assign commit_valid = serve && commit && !refuse;
  assign commit_channel = request_channel;
  assign commit_enable = request_data[31];
  assign commit_target = request_data[15:0];

  // Serve a held request once, until the register file drops it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= 1'b0;
      read_returning <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      answered <= serve || (answered && request_valid);
      read_returning <= serve && state_read;
      read_arriving <= read_returning;
    end
  end

  // Response, read data straight from the output register of the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_done <= 1'b0;
      answer_refused <= 1'b0;
    end else begin
      answer_done <= serve && !state_read;
      answer_refused <= serve && refuse;
    end
  end

  assign host_response.done = answer_done || read_arriving;
  assign host_response.refused = answer_refused;
  assign host_response.data = !read_arriving ? 32'd0 : request_half ? read_data[63:32] : read_data[31:0];

endmodule
