# Tarija-DDC functional mode

set core_period 7.2727
set sample_period 61.094
set results_period 20.0
set spi_period 100.0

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
# Hold test mode off, so that every clock mux in u_clkrst passes its
# functional clock, the reset synchronizers drive their domains and the pads
# carry the results. The timer carries no constant through an input pad
# cell, so the core side of the pad is held too.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [named get_pins u_pads.u_pad_test_mode/p2c]

# Hold scan shift off, so that scan data paths are not timed and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [named get_pins u_pads.u_pad_scan_en/p2c]

# Scan flip-flops check their scan data against the clock whatever the scan
# enable, because the Liberty gives the check no condition, and the chains
# pass between clock branches through lockup latches. The scan data is not
# used in this mode, so bound those paths like a crossing, below, and
# leave their hold to the shift mode. The testbench fails any run in
# which scan_en is high outside test mode. These pins exist only after scan
# is inserted, so the synthesized netlist has none.
set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq*"]
set lockup_cells [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_dllrq_1"]
set scan_data [concat [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SCD"] [get_pins -quiet -of_objects $lockup_cells -filter "lib_pin_name == D"]]
if {[llength $scan_data] > 0} {
  set_false_path -hold -to $scan_data
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name smp_clk -period $sample_period [get_ports smp_clk]
create_clock -name res_clk -period $results_period [get_ports res_clk]
create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]

# spi_cs_n opens the SPI frame latch while it is high, at least 200 ns
# between frames. Model that enable as a clock on the latch, so that the latch
# is timed and its output can be bounded as a crossing.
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

# sample port, smp_clk
set sample_inputs [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 27.0 $sample_inputs
set_input_delay -clock smp_clk -min 3.0 $sample_inputs

# The chain heads scan_in[k] share the smp_i[2k] pins, so their scan-data
# paths count from the sample input delay. Bound every scan-data path one
# core period past that delay. The bound names only the ends, because an
# exception from the sample pins would make them asynchronous inputs.
if {[llength $scan_data] > 0} {
  set_max_delay -ignore_clock_latency [expr {27.0 + $core_period}] -to $scan_data
}

# results port, res_clk
set_input_delay -clock res_clk -max 10.0 [get_ports res_ready]
set_input_delay -clock res_clk -min 0.0 [get_ports res_ready]

# The FPGA needs the outputs within 12 ns and held 2 ns. At the fast corner
# the 16 mA pad into 10 pF leaves the hold about 0.3 ns short, and hold repair
# adds that delay, so keep the true budget here.
set result_outputs [get_ports {res_data[*] res_valid res_start}]
set_output_delay -clock res_clk -max [expr {$results_period - 12.0}] $result_outputs
set_output_delay -clock res_clk -min -2.0 $result_outputs

# SPI port, spi_sclk
# The host changes spi_cs_n and spi_mosi up to 45 ns after the falling edge,
# never the rising one. Against the rising edge the path would gain a false
# half period. The release of the frame reset by spi_cs_n is timed here as
# recovery against the next rising edge.
set_input_delay -clock spi_sclk -clock_fall -max 45.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]

# spi_miso leaves on the falling edge and is valid 35 ns later, 15 ns before
# the rising edge that samples it.
set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# The frame latch sets only while spi_cs_n is high, when spi_sclk is idle and
# spi_cs_n itself holds the frame logic in reset, so its output never releases
# a register near a clock edge. Bound the path to one spi_sclk period.
set_max_delay -ignore_clock_latency $spi_period -from [named get_cells u_clkrst.u_frame_latch] -to [get_clocks spi_sclk]
set_false_path -hold -from [named get_cells u_clkrst.u_frame_latch] -to [get_clocks spi_sclk]

# system pins
# rst_n asserts every domain asynchronously and each domain's synchronizer
# times the release. Bound it to 50 ns, half its least low time, so that every
# register is reset well before rst_n may rise again.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# pps goes through a two-stage synchronizer on core_clk. Bound it to one
# core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports pps]
set_false_path -hold -from [get_ports pps]

# irq and lock are levels that no board clock samples. Bound them at 20 ns
# from the core clock pin, which holds the pad's slow-corner delay into 10 pF
# with room to spare.
set_max_delay 20.0 -to [get_ports {irq lock}]

# crossings, smp_clk and core_clk
# The word toggle enters a two-stage synchronizer. Bound it to one core
# period.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_capture.word_toggle*] -to [named get_cells u_capture.u_sync_word.stage1*]
set_false_path -hold -from [named get_cells u_capture.word_toggle*] -to [named get_cells u_capture.u_sync_word.stage1*]

# The held word stays for four sample periods and is taken two core cycles
# after its toggle. Bound it to one core period, so that it settles before
# the toggle has passed the synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_capture.held_word*] -to [named get_cells u_capture.window_data*]
set_false_path -hold -from [named get_cells u_capture.held_word*] -to [named get_cells u_capture.window_data*]

# CTRL bit 0 asserts the sample domain's reset synchronizer asynchronously,
# which times its release. Bound it to one core period.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_regs.ctrl_capture*] -to [named get_cells u_clkrst.u_sync_capture_sample.*]
set_false_path -hold -from [named get_cells u_regs.ctrl_capture*] -to [named get_cells u_clkrst.u_sync_capture_sample.*]

# crossings, core_clk and res_clk
# The FIFO pointers cross as Gray codes into two-stage synchronizers, and the
# SRAM words are read only behind them. Bound each pointer bit to one core
# period, which keeps the skew between bits below one period of either clock.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_results.write_gray*] -to [named get_cells u_results.gen_pointer_sync*u_sync_write.stage1*]
set_false_path -hold -from [named get_cells u_results.write_gray*] -to [named get_cells u_results.gen_pointer_sync*u_sync_write.stage1*]
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_results.read_gray*] -to [named get_cells u_results.gen_pointer_sync*u_sync_read.stage1*]
set_false_path -hold -from [named get_cells u_results.read_gray*] -to [named get_cells u_results.gen_pointer_sync*u_sync_read.stage1*]

# CTRL bit 1 asserts the results domain's reset synchronizer asynchronously,
# which times its release. Bound it to one core period.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_regs.ctrl_results*] -to [named get_cells u_clkrst.u_sync_results_res.*]
set_false_path -hold -from [named get_cells u_regs.ctrl_results*] -to [named get_cells u_clkrst.u_sync_results_res.*]

# crossings, spi_sclk and core_clk
# Each request and response toggle enters a two-stage synchronizer. Bound it
# to one core period.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_spi.request_toggle*] -to [named get_cells u_spi.u_sync_request.stage1*]
set_false_path -hold -from [named get_cells u_spi.request_toggle*] -to [named get_cells u_spi.u_sync_request.stage1*]
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_spi.response_toggle*] -to [named get_cells u_spi.u_sync_response.stage1*]
set_false_path -hold -from [named get_cells u_spi.response_toggle*] -to [named get_cells u_spi.u_sync_response.stage1*]

# The request registers hold still until the core has seen the synchronized
# request toggle. Bound them to one core period, so that they settle before
# the toggle has passed the synchronizer.
set spi_request [named get_cells {u_spi.address_hold* u_spi.shift* u_spi.request_write* u_spi.request_end*}]
set core_request [named get_cells {u_spi.bus_address* u_spi.bus_write_data* u_spi.bus_write* u_spi.bus_read_end*}]
set_max_delay -ignore_clock_latency $core_period -from $spi_request -to $core_request
set_false_path -hold -from $spi_request -to $core_request

# The read data holds still until the SPI side has seen the synchronized
# response toggle. Bound it to one core period.
set_max_delay -ignore_clock_latency $core_period -from [named get_cells u_spi.read_hold*] -to [named get_cells u_spi.shift*]
set_false_path -hold -from [named get_cells u_spi.read_hold*] -to [named get_cells u_spi.shift*]
