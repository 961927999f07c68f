# Tarija-DDC scan shift and capture mode

set scan_period 40.0

# Synthesis keeps the main units as modules and names their cells u_unit/name,
# while the flat netlist of the layout names them u_unit.name. Try the flat
# name first, then the module path.
proc named {query patterns} {
  set found {}
  foreach pattern $patterns {
    set objects [$query -quiet $pattern]
    if {[llength $objects] == 0} {
      set objects [$query -quiet [regsub {\.} $pattern /]]
    }
    set found [concat $found $objects]
  }
  return $found
}

# mode
# Hold test mode on, so that every clock mux in u_clkrst passes the core
# clock pin, rst_n reaches every register past the bypassed synchronizers and
# the pads carry the scan outputs. The timer carries no constant through an
# input pad cell, so the core side of the pad is held too.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [named get_pins u_pads.u_pad_test_mode/p2c]

# clocks
# scan_en has no case analysis, so shift paths (scan_en high) and capture
# paths (scan_en low) are both timed. In capture, the paths between the
# functional domains are ordinary scan_clk paths.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]

# spi_cs_n opens the SPI frame latch while it is high. Model that enable as a
# clock on the latch, as in functional mode, so that the latch is timed.
create_clock -name spi_frame -period 400.0 -waveform {0.0 200.0} [named get_pins u_clkrst.u_frame_latch/GATE]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# tester, scan_clk
# The tester drives every input 5 to 10 ns after the rising edge of scan_clk
# at its pin, and strobes every output 10 ns before the next rising edge.
set tester_setup 10.0
set tester_hold 5.0
set tester_strobe 10.0

# scan chains, scan_in[k] on smp_i[2k] and scan_out[k] on res_data[k]
set scan_inputs [get_ports {smp_i[0] smp_i[2] smp_i[4] smp_i[6]}]
set scan_outputs [get_ports {res_data[0] res_data[1] res_data[2] res_data[3]}]
set_input_delay -clock scan_clk -max $tester_setup $scan_inputs
set_input_delay -clock scan_clk -min $tester_hold $scan_inputs
set_output_delay -clock scan_clk -max $tester_strobe $scan_outputs
set_output_delay -clock scan_clk -min 0.0 $scan_outputs

# scan enable
set_input_delay -clock scan_clk -max $tester_setup [get_ports scan_en]
set_input_delay -clock scan_clk -min $tester_hold [get_ports scan_en]

# functional pins in capture
set capture_inputs [get_ports {smp_i[1] smp_i[3] smp_i[5] smp_i[7] smp_q[*] res_ready spi_cs_n spi_mosi}]
set capture_outputs [get_ports {res_data[4] res_data[5] res_data[6] res_data[7] res_valid res_start spi_miso irq lock}]
set_input_delay -clock scan_clk -max $tester_setup $capture_inputs
set_input_delay -clock scan_clk -min $tester_hold $capture_inputs
set_output_delay -clock scan_clk -max $tester_strobe $capture_outputs
set_output_delay -clock scan_clk -min 0.0 $capture_outputs

# system pins
# In test mode rst_n resets every register directly. It stays asynchronous to
# the tester's clock, so bound it to 50 ns, half its least low time, as in
# functional mode.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# pps still goes through its two-stage synchronizer, now on scan_clk. Bound
# it to one scan period.
set_max_delay -ignore_clock_latency $scan_period -from [get_ports pps]
set_false_path -hold -from [get_ports pps]
