// Pad ring

module ddc_pads (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pps,
  output logic       irq,
  output logic       lock,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       smp_clk,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       res_clk,
  output logic [7:0] res_data,
  output logic       res_valid,
  output logic       res_start,
  input  logic       res_ready,

  output logic       core_clk_core,
  output logic       rst_n_core,
  output logic       pps_core,
  input  logic       irq_core,
  input  logic       lock_core,
  output logic       test_mode_core,
  output logic       scan_en_core,
  output logic       spi_sclk_core,
  output logic       spi_cs_n_core,
  output logic       spi_mosi_core,
  input  logic       spi_miso_core,
  output logic       smp_clk_core,
  output logic [7:0] smp_i_core,
  output logic [7:0] smp_q_core,
  output logic       res_clk_core,
  input  logic [7:0] res_data_core,
  input  logic       res_valid_core,
  input  logic       res_start_core,
  output logic       res_ready_core,

  output logic [3:0] scan_in,
  input  logic [3:0] scan_out
);

  logic [7:0] res_data_drive;

  // Take the scan inputs from the even sample bits
  assign scan_in = {smp_i_core[6], smp_i_core[4], smp_i_core[2], smp_i_core[0]};

  // Share the low result bits with the scan outputs in test mode
  assign res_data_drive[3:0] = test_mode_core ? scan_out : res_data_core[3:0];
  assign res_data_drive[7:4] = res_data_core[7:4];

  // System pads, south
  sg13g2_IOPadIn      u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn      u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn      u_pad_pps (.pad(pps), .p2c(pps_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut16mA u_pad_lock (.pad(lock), .c2p(lock_core));
  sg13g2_IOPadIn      u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn      u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  // SPI pads, south
  sg13g2_IOPadIn      u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // Sample pads, west and north
  sg13g2_IOPadIn      u_pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_core));
  sg13g2_IOPadIn      u_pad_smp_i0 (.pad(smp_i[0]), .p2c(smp_i_core[0]));
  sg13g2_IOPadIn      u_pad_smp_i1 (.pad(smp_i[1]), .p2c(smp_i_core[1]));
  sg13g2_IOPadIn      u_pad_smp_i2 (.pad(smp_i[2]), .p2c(smp_i_core[2]));
  sg13g2_IOPadIn      u_pad_smp_i3 (.pad(smp_i[3]), .p2c(smp_i_core[3]));
  sg13g2_IOPadIn      u_pad_smp_i4 (.pad(smp_i[4]), .p2c(smp_i_core[4]));
  sg13g2_IOPadIn      u_pad_smp_i5 (.pad(smp_i[5]), .p2c(smp_i_core[5]));
  sg13g2_IOPadIn      u_pad_smp_i6 (.pad(smp_i[6]), .p2c(smp_i_core[6]));
  sg13g2_IOPadIn      u_pad_smp_i7 (.pad(smp_i[7]), .p2c(smp_i_core[7]));
  sg13g2_IOPadIn      u_pad_smp_q0 (.pad(smp_q[0]), .p2c(smp_q_core[0]));
  sg13g2_IOPadIn      u_pad_smp_q1 (.pad(smp_q[1]), .p2c(smp_q_core[1]));
  sg13g2_IOPadIn      u_pad_smp_q2 (.pad(smp_q[2]), .p2c(smp_q_core[2]));
  sg13g2_IOPadIn      u_pad_smp_q3 (.pad(smp_q[3]), .p2c(smp_q_core[3]));
  sg13g2_IOPadIn      u_pad_smp_q4 (.pad(smp_q[4]), .p2c(smp_q_core[4]));
  sg13g2_IOPadIn      u_pad_smp_q5 (.pad(smp_q[5]), .p2c(smp_q_core[5]));
  sg13g2_IOPadIn      u_pad_smp_q6 (.pad(smp_q[6]), .p2c(smp_q_core[6]));
  sg13g2_IOPadIn      u_pad_smp_q7 (.pad(smp_q[7]), .p2c(smp_q_core[7]));

  // Results pads, east
  sg13g2_IOPadIn      u_pad_res_clk (.pad(res_clk), .p2c(res_clk_core));
  sg13g2_IOPadOut16mA u_pad_res_data0 (.pad(res_data[0]), .c2p(res_data_drive[0]));
  sg13g2_IOPadOut16mA u_pad_res_data1 (.pad(res_data[1]), .c2p(res_data_drive[1]));
  sg13g2_IOPadOut16mA u_pad_res_data2 (.pad(res_data[2]), .c2p(res_data_drive[2]));
  sg13g2_IOPadOut16mA u_pad_res_data3 (.pad(res_data[3]), .c2p(res_data_drive[3]));
  sg13g2_IOPadOut16mA u_pad_res_data4 (.pad(res_data[4]), .c2p(res_data_drive[4]));
  sg13g2_IOPadOut16mA u_pad_res_data5 (.pad(res_data[5]), .c2p(res_data_drive[5]));
  sg13g2_IOPadOut16mA u_pad_res_data6 (.pad(res_data[6]), .c2p(res_data_drive[6]));
  sg13g2_IOPadOut16mA u_pad_res_data7 (.pad(res_data[7]), .c2p(res_data_drive[7]));
  sg13g2_IOPadOut16mA u_pad_res_valid (.pad(res_valid), .c2p(res_valid_core));
  sg13g2_IOPadOut16mA u_pad_res_start (.pad(res_start), .c2p(res_start_core));
  sg13g2_IOPadIn      u_pad_res_ready (.pad(res_ready), .p2c(res_ready_core));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n3 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

endmodule
