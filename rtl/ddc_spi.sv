// SPI register port

module ddc_spi (
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        spi_frame_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        bus_request,
  output logic        bus_write,
  output logic        bus_read_end,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data
);

  logic [6:0]  bit_count;
  logic [7:0]  command;
  logic        is_write;
  logic        is_read;
  logic [31:0] shift;
  logic [15:0] address_hold;
  logic        request_now;
  logic        request_toggle;
  logic        request_write;
  logic        request_end;
  logic        response_sync;
  logic        read_ready;

  logic        request_sync;
  logic        request_seen;
  logic        new_request;
  logic        response_toggle;
  logic [31:0] read_hold;
  logic        take_read;
  logic        request_clk;
  logic        read_clk;

  // Count the bits of the frame and stop after the longest one
  assign command = {shift[6:0], spi_mosi};

  always_ff @(posedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      bit_count <= 7'd0;
      is_write <= 1'b0;
      is_read <= 1'b0;
    end else begin
      if (bit_count != 7'd64) begin
        bit_count <= bit_count + 7'd1;
      end
      if (bit_count == 7'd7) begin
        is_write <= command == 8'h02;
        is_read <= command == 8'h03;
      end
    end
  end

  // Shift the frame in, then the read data out
  assign read_ready = response_sync == request_toggle;

  always_ff @(posedge spi_clk) begin
    if (is_read && bit_count == 7'd31) begin
      shift <= read_ready ? read_hold : 32'd0;
    end else if (is_read || bit_count < 7'd56) begin
      shift <= {shift[30:0], spi_mosi};
    end
  end

  always_ff @(posedge spi_clk) begin
    if (bit_count == 7'd23) begin
      address_hold <= {shift[14:0], spi_mosi};
    end
  end

  // Hand requests to the core: a read after the address, a write after the data, and the end of a read after its last bit
  assign request_now = (is_read && (bit_count == 7'd23 || bit_count == 7'd63)) || (is_write && bit_count == 7'd55);

  always_ff @(posedge spi_clk or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_end <= 1'b0;
    end else if (request_now) begin
      request_toggle <= ~request_toggle;
      request_write <= is_write;
      request_end <= bit_count == 7'd63;
    end
  end

  ddc_sync u_sync_response (
    .clk   (spi_clk),
    .rst_n (spi_rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // Drive read data after each falling edge
  always_ff @(negedge spi_clk or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= is_read & (bit_count[6:5] == 2'b01) & shift[31];
    end
  end

  // Take each request into the core
  ddc_sync u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign new_request = request_sync ^ request_seen;

  ddc_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bus_address <= address_hold;
    bus_write_data <= shift;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_read_end <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_request <= new_request;
      if (new_request) begin
        bus_write <= request_write;
        bus_read_end <= request_end;
      end
      if (bus_done) begin
        response_toggle <= request_seen;
      end
    end
  end

  // Hold the read data for the frame
  assign take_read = bus_done & ~bus_write & ~bus_read_end;

  ddc_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (take_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= bus_read_data;
  end

endmodule
