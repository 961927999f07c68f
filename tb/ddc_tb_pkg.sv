// Tarija-DDC testbench package

`timescale 1ns/1ps

package ddc_tb_pkg;

  // Register numbers
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CTRL            = 16'h0001;
  localparam logic [15:0] REG_LOOP            = 16'h0002;
  localparam logic [15:0] REG_SCRATCH         = 16'h0003;
  localparam logic [15:0] REG_STATUS          = 16'h0004;
  localparam logic [15:0] REG_BLOCK           = 16'h0005;
  localparam logic [15:0] REG_PPS_TIME        = 16'h0006;
  localparam logic [15:0] REG_CH_ENABLED      = 16'h0007;
  localparam logic [15:0] REG_CH_PENDING      = 16'h0008;
  localparam logic [15:0] REG_CH_BANK         = 16'h0009;
  localparam logic [15:0] REG_CH_LOCK         = 16'h000A;
  localparam logic [15:0] REG_COMMIT          = 16'h000B;
  localparam logic [15:0] REG_DUMPS           = 16'h000C;
  localparam logic [15:0] REG_DROPS           = 16'h000D;
  localparam logic [15:0] REG_REFUSED         = 16'h000E;
  localparam logic [15:0] REG_FIFO_LEVEL      = 16'h000F;
  localparam logic [15:0] REG_BUSY_MAX        = 16'h0010;
  localparam logic [15:0] REG_SWITCH_IDLE_MAX = 16'h0011;
  localparam logic [15:0] REG_UPDATE_MAX      = 16'h0012;
  localparam logic [15:0] REG_IRQ_STATUS      = 16'h0013;
  localparam logic [15:0] REG_IRQ_ENABLE      = 16'h0014;

  localparam logic [31:0] LOOP_RESET = 32'h0000_0062;

  // CTRL bits
  localparam logic [31:0] CTRL_CAPTURE = 32'h0000_0001;
  localparam logic [31:0] CTRL_RESULTS = 32'h0000_0002;

  // IRQ_STATUS bits
  localparam int IRQ_DROP = 0;
  localparam int IRQ_SHADOW_REFUSED = 1;
  localparam int IRQ_COMMIT_REFUSED = 2;
  localparam int IRQ_PPS = 3;

  localparam int CHANNELS_PER_LANE = 6;
  localparam int RECORD_BYTES = 20;
  localparam int SAMPLES_PER_BLOCK = 256;

  // Schedule figures that the status monitors must report
  localparam int BUSY_CYCLES = 1680;
  localparam int SWITCH_IDLE_CYCLES = 24;
  localparam int UPDATE_CYCLES = 14;

  typedef struct packed {
    logic [31:0] w4;
    logic [31:0] w3;
    logic [31:0] w2;
    logic [31:0] w1;
    logic [31:0] w0;
  } record_t;

  // One channel model, three 64-bit words
  typedef struct packed {
    logic [63:0] word2;
    logic [63:0] word1;
    logic [63:0] word0;
  } model_t;

  int errors = 0;

  function automatic string now();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR at %s: %s", now(), text);
    if (errors == 40) $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now(), text);
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, seen));
  endfunction

  function automatic logic [15:0] model_address(int channel, int word, int half);
    return 16'h1000 + 16'(8 * channel + 2 * word + half);
  endfunction

  function automatic logic [15:0] state_address(int lane, int word, int half);
    return 16'h2000 + 16'(256 * lane + 2 * word + half);
  endfunction

  function automatic logic [31:0] commit_word(int channel, int target, bit enable);
    return {enable, 2'b00, 5'(channel), 8'h00, 16'(target)};
  endfunction

  // Record fields
  function automatic int record_channel(record_t r);
    return int'(r.w0[31:27]);
  endfunction

  function automatic int record_sequence(record_t r);
    return int'(r.w0[23:16]);
  endfunction

  function automatic int record_block(record_t r);
    return int'(r.w0[15:0]);
  endfunction

  function automatic string describe(record_t r);
    return $sformatf("ch %0d bank %0d first %0d seq %0d block %0d W1 %08h W2 %08h W3 %08h W4 %08h",
                     r.w0[31:27], r.w0[26], r.w0[25], r.w0[23:16], r.w0[15:0],
                     r.w1, r.w2, r.w3, r.w4);
  endfunction

  // Power of one correlation word, {Q, I}
  function automatic longint power(logic [31:0] word);
    longint i;
    longint q;
    i = longint'(signed'(word[15:0]));
    q = longint'(signed'(word[31:16]));
    return i * i + q * q;
  endfunction

  // Early-minus-late discriminator of the loop unit; a quotient of 128
  // stays -128 and becomes 127
  function automatic int discriminator(record_t r);
    longint early;
    longint late;
    longint quotient;
    early = power(r.w2);
    late = power(r.w4);
    if (early + late == 0) return 0;
    if (early >= late) begin
      quotient = (128 * (early - late)) / (early + late);
      return (quotient > 127) ? 127 : int'(quotient);
    end
    quotient = (128 * (late - early)) / (early + late);
    return -int'(quotient);
  endfunction

  function automatic logic [31:0] delay_correction(int discriminator_value, int kp);
    logic signed [31:0] scaled;
    scaled = 32'(discriminator_value) <<< 18;
    return 32'(scaled >>> kp);
  endfunction

  // Lock indicator input of one dump
  function automatic bit lock_vote(record_t r);
    return power(r.w3) > power(r.w2) + power(r.w4);
  endfunction

  // Ten-bit C/A shift registers, bit i is stage i + 1
  function automatic logic [9:0] g1_step(logic [9:0] g1);
    return {g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic [9:0] g2_step(logic [9:0] g2);
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  endfunction

endpackage
