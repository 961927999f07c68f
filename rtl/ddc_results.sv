// Results path

module ddc_results
  import ddc_pkg::*;
(
  input  logic        core_clk,
  input  logic        results_core_rst_n,
  input  logic        res_clk,
  input  logic        results_res_rst_n,
  input  logic        scan_en,

  input  dump_bus_t   dump_in,
  input  logic [7:0]  sequence_number,
  output logic        dump_dropped,
  output logic [8:0]  fifo_level,

  output logic [7:0]  res_data,
  output logic        res_valid,
  output logic        res_start,
  input  logic        res_ready
);

  logic        accepting;
  logic        record_start;
  logic        writing;
  logic [2:0]  word_index;
  logic        fifo_write;
  logic [31:0] fifo_data;
  logic        data_clk;
  logic [31:0] record_word;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_pointer_seen;
  logic [8:0]  level;

  logic [8:0]  write_gray_sync;
  logic [8:0]  write_pointer_seen;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  read_gray;
  logic [8:0]  visible;
  logic        record_ready;
  logic [2:0]  words_to_fetch;
  logic        fetch;
  logic        fetched;
  logic        fetched_first;
  logic        staged;
  logic        staged_first;
  logic [31:0] read_data;
  logic [31:0] fifo_read_data;
  logic [23:0] byte_shift;
  logic [1:0]  byte_index;
  logic        take;
  logic        output_free;
  logic        load;

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Accept a dump only out of reset and with room for a whole record
  assign record_start = dump_in.valid & accepting & (level <= 9'd251);
  assign dump_dropped = dump_in.valid & ~record_start;

  // Select the record word
  always_comb begin
    case (word_index)
      3'd1: record_word = dump_in.delay;
      3'd2: record_word = {dump_in.early_q, dump_in.early_i};
      3'd3: record_word = {dump_in.prompt_q, dump_in.prompt_i};
      default: record_word = {dump_in.late_q, dump_in.late_i};
    endcase
  end

  // Write the five words in consecutive cycles, loading the data on a clock gated to the record
  ddc_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (record_start | writing),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (record_start) begin
      fifo_data <= {dump_in.channel, dump_in.bank, dump_in.first, 1'b0, sequence_number, dump_in.block};
    end else begin
      fifo_data <= record_word;
    end
  end

  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge core_clk or negedge results_core_rst_n) begin
    if (!results_core_rst_n) begin
      accepting <= 1'b0;
      writing <= 1'b0;
      word_index <= 3'd0;
      fifo_write <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
      level <= '0;
    end else begin
      accepting <= 1'b1;
      fifo_write <= record_start | writing;
      if (record_start) begin
        writing <= 1'b1;
        word_index <= 3'd1;
      end else if (writing) begin
        writing <= word_index != 3'd4;
        word_index <= word_index + 3'd1;
      end
      if (fifo_write) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      level <= write_pointer - read_pointer_seen;
    end
  end

  assign fifo_level = level;

  // Carry each Gray pointer into the other domain
  for (genvar i = 0; i < 9; i++) begin : gen_pointer_sync
    ddc_sync u_sync_read (
      .clk   (core_clk),
      .rst_n (results_core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );

    ddc_sync u_sync_write (
      .clk   (res_clk),
      .rst_n (results_res_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  assign read_pointer_seen = gray_to_binary(read_gray_sync);
  assign write_pointer_seen = gray_to_binary(write_gray_sync);

  ddc_sram_fifo u_fifo (
    .write_clk     (core_clk),
    .write_enable  (fifo_write),
    .write_address (write_pointer[7:0]),
    .write_data    (fifo_data),
    .read_clk      (res_clk),
    .read_enable   (fetch),
    .read_address  (read_pointer[7:0]),
    .read_data     (fifo_read_data),
    .scan_en       (scan_en)
  );

  // Fetch a word whenever the staging register is free, starting a record only when all five words are visible
  assign visible = write_pointer_seen - read_pointer;
  assign record_ready = visible >= 9'd5;
  assign fetch = ~fetched & ~staged & ((words_to_fetch != 3'd0) | record_ready);
  assign read_pointer_next = read_pointer + 9'd1;

  always_ff @(posedge res_clk or negedge results_res_rst_n) begin
    if (!results_res_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      words_to_fetch <= 3'd0;
      fetched <= 1'b0;
      fetched_first <= 1'b0;
    end else begin
      fetched <= fetch;
      fetched_first <= fetch & (words_to_fetch == 3'd0);
      if (fetch) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        if (words_to_fetch == 3'd0) begin
          words_to_fetch <= 3'd4;
        end else begin
          words_to_fetch <= words_to_fetch - 3'd1;
        end
      end
    end
  end

  // Register the memory output at the macro
  always_ff @(posedge res_clk) begin
    read_data <= fifo_read_data;
  end

  // Send one byte a cycle, least significant first
  assign take = res_valid & res_ready;
  assign output_free = ~res_valid | (take & (byte_index == 2'd3));
  assign load = staged & output_free;

  always_ff @(posedge res_clk) begin
    if (load) begin
      byte_shift <= read_data[31:8];
    end else if (take) begin
      byte_shift <= {8'd0, byte_shift[23:8]};
    end
  end

  always_ff @(posedge res_clk or negedge results_res_rst_n) begin
    if (!results_res_rst_n) begin
      staged <= 1'b0;
      staged_first <= 1'b0;
      byte_index <= 2'd0;
      res_valid <= 1'b0;
      res_start <= 1'b0;
      res_data <= 8'd0;
    end else begin
      staged <= fetched | (staged & ~load);
      if (fetched) begin
        staged_first <= fetched_first;
      end
      if (load) begin
        byte_index <= 2'd0;
        res_valid <= 1'b1;
        res_start <= staged_first;
        res_data <= read_data[7:0];
      end else if (take & (byte_index != 2'd3)) begin
        byte_index <= byte_index + 2'd1;
        res_start <= 1'b0;
        res_data <= byte_shift[7:0];
      end else if (take) begin
        res_valid <= 1'b0;
        res_start <= 1'b0;
        res_data <= 8'd0;
      end
    end
  end

endmodule
