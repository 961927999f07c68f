// SPI host

`timescale 1ns/1ps

module ddc_tb_spi (
  input  logic check_enable,
  input  logic reset_n,
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  import ddc_tb_pkg::*;

  real half_period = 50.0;
  localparam real CS_HIGH = 200.0;
  localparam real MISO_VALID = 35.0;

  bit busy = 0;
  int frames = 0;
  real last_fall = -1.0e9;

  // Rising edge of the last bit of the frame in progress or just ended
  real last_bit_time = 0.0;
  event last_bit;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // Shift a frame of count bits MSB first, cut short after cut bits.
  // The host changes cs_n and mosi between 5 and 45 ns after a falling edge.
  task automatic shift(input logic [71:0] bits, input int count, input int cut,
                       output logic [71:0] received);
    real skew;
    if (busy) fail("two SPI frames overlap in the testbench");
    busy = 1;
    skew = 5.0 + real'($urandom_range(400)) / 10.0;
    received = '0;
    #(skew);
    cs_n = 1'b0;
    mosi = bits[count - 1];
    for (int i = 0; i < cut; i++) begin
      #(half_period - skew);
      sclk = 1'b1;
      received = {received[70:0], miso};
      if (i == count - 1 || i == cut - 1) begin
        last_bit_time = $realtime;
        -> last_bit;
      end
      #(half_period);
      sclk = 1'b0;
      last_fall = $realtime;
      #(skew);
      mosi = (i + 1 < count) ? bits[count - 2 - i] : 1'b0;
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    frames++;
    #(CS_HIGH);
    busy = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [71:0] received;
    shift({16'h0000, 8'h02, address, data}, 56, 56, received);
    if (check_enable && received[55:0] !== '0)
      fail($sformatf("spi_miso not 0 during the write frame to 0x%04h", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [71:0] received;
    shift({8'h00, 8'h03, address, 8'h00, 32'h0000_0000}, 64, 64, received);
    data = received[31:0];
    if (check_enable && received[63:32] !== '0)
      fail($sformatf("spi_miso not 0 before the read data of 0x%04h", address));
    if (check_enable && $isunknown(data))
      fail($sformatf("read of 0x%04h returned unknown bits %b", address, data));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, data, expected, mask));
  endtask

  // spi_miso is 0 outside frames and changes only just after a falling edge
  always @(miso) begin
    if (check_enable) begin
      if (reset_n !== 1'b1) begin
        if (miso !== 1'b0) fail($sformatf("spi_miso is %b in reset", miso));
      end else if (cs_n !== 1'b0) begin
        if (miso !== 1'b0) fail($sformatf("spi_miso is %b outside a frame", miso));
      end else if (sclk !== 1'b0 || $realtime - last_fall > MISO_VALID) begin
        fail($sformatf("spi_miso changed %0.1f ns after the falling edge of spi_sclk",
                       $realtime - last_fall));
      end
    end
  end

  always @(posedge cs_n) begin
    #(MISO_VALID);
    if (check_enable && cs_n === 1'b1 && miso !== 1'b0)
      fail($sformatf("spi_miso is %b after the end of a frame", miso));
  end

endmodule
