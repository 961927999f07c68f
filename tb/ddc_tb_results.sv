// Results port receiver

`timescale 1ns/1ps

module ddc_tb_results (
  input  logic       res_clk,
  input  logic [7:0] res_data,
  input  logic       res_valid,
  input  logic       res_start,
  output logic       res_ready,
  input  logic       check_enable,
  input  logic       idle_expected,
  input  logic       cut_allowed
);
  import ddc_tb_pkg::*;

  // The outputs are read 15 ns after the edge that launched them, which is
  // past their 12 ns valid time and before the edge that takes them
  localparam real STROBE = 15.0;

  // Ready policies
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_RANDOM = 3;

  int ready_mode = READY_HIGH;
  int pattern_high = 1;
  int pattern_low = 1;
  int random_percent = 50;
  int pattern_count = 0;

  record_t received[$];
  real received_time[$];
  event record_event;

  int records = 0;
  int records_cut = 0;
  int bytes = 0;
  int stall_strobes = 0;
  int valid_waiting = 0;

  logic [7:0] record_bytes [RECORD_BYTES];
  int byte_count = 0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic last_start = 1'b0;
  logic [7:0] last_data = '0;

  initial res_ready = 1'b0;

  function automatic logic next_ready();
    case (ready_mode)
      READY_LOW: return 1'b0;
      READY_HIGH: return 1'b1;
      READY_PATTERN: begin
        pattern_count = (pattern_count + 1) % (pattern_high + pattern_low);
        return pattern_count < pattern_high;
      end
      default: return ($urandom_range(99) < random_percent);
    endcase
  endfunction

  // Drive res_ready 1 to 9 ns after the rising edge
  always @(posedge res_clk) begin
    #(1.0 + real'($urandom_range(80)) / 10.0);
    res_ready = next_ready();
  end

  function automatic void take_byte();
    record_t record;
    if (byte_count == 0 && res_start !== 1'b1)
      fail($sformatf("byte 0x%02h taken without res_start outside a record", res_data));
    if (byte_count > 0 && res_start !== 1'b0) begin
      if (cut_allowed) begin
        records_cut++;
        byte_count = 0;
      end else begin
        fail($sformatf("res_start high with byte %0d of a record", byte_count));
        byte_count = 0;
      end
    end
    record_bytes[byte_count] = res_data;
    byte_count++;
    bytes++;
    if (byte_count == RECORD_BYTES) begin
      for (int w = 0; w < 5; w++) begin
        logic [31:0] word;
        word = {record_bytes[4 * w + 3], record_bytes[4 * w + 2],
                record_bytes[4 * w + 1], record_bytes[4 * w]};
        case (w)
          0: record.w0 = word;
          1: record.w1 = word;
          2: record.w2 = word;
          3: record.w3 = word;
          default: record.w4 = word;
        endcase
      end
      byte_count = 0;
      records++;
      received.push_back(record);
      received_time.push_back($realtime);
      -> record_event;
    end
  endfunction

  always @(posedge res_clk) begin
    #(STROBE);
    if (!check_enable) begin
      byte_count = 0;
    end else if (idle_expected) begin
      if (res_valid !== 1'b0 || res_start !== 1'b0 || res_data !== 8'h00)
        fail($sformatf("results port not idle in reset: valid %b start %b data %h",
                       res_valid, res_start, res_data));
      if (byte_count > 0) records_cut++;
      byte_count = 0;
    end else begin
      if ($isunknown(res_valid))
        fail($sformatf("res_valid is %b", res_valid));
      else if (res_valid && $isunknown({res_start, res_data}))
        fail($sformatf("res_start %b res_data %b while valid", res_start, res_data));

      // Offered byte holds until taken
      if (!cut_allowed && last_valid === 1'b1 && last_ready === 1'b0) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell before its byte was taken");
        else if (res_data !== last_data || res_start !== last_start)
          fail($sformatf("offered byte changed from %h/%b to %h/%b before it was taken",
                         last_data, last_start, res_data, res_start));
      end

      // Once begun, a record is sent without a gap in res_valid
      if (byte_count > 0 && res_valid !== 1'b1) begin
        if (cut_allowed) begin
          records_cut++;
          byte_count = 0;
        end else begin
          fail($sformatf("res_valid low after byte %0d of a record", byte_count));
          byte_count = 0;
        end
      end

      if (res_valid === 1'b1 && res_ready === 1'b0) valid_waiting++;
      if (res_ready === 1'b0) stall_strobes++;
      if (res_valid === 1'b1 && res_ready === 1'b1) take_byte();
    end
    last_valid = res_valid;
    last_ready = res_ready;
    last_start = res_start;
    last_data = res_data;
  end

endmodule
