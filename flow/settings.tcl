# Flow settings by stage

# design
set design_top ddc_chip
set lanes 4

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
foreach master $sram_masters {
  lappend cell_lefs $kit_dir/sg13g2_sram/lef/$master.lef
}

# Corners, standard cells first so that they set the units. The standard
# cells' views are the flow platform's, which sign-off times with; the kit's
# later revision has other pin capacitances.
dict set corner_libs slow [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
dict set corner_libs fast [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  dict lappend corner_libs slow $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  dict lappend corner_libs fast $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Extracted capacitance at each corner's RC extreme, as sign-off scales it
dict set rc_corner_scale slow 1.12
dict set rc_corner_scale fast 0.88

# Synthesis maps with the kit's own revision of the cell views, with which
# the frozen RTL's netlist and outline were derived
set synth_libs [lreplace [dict get $corner_libs slow] 0 0 $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set synth_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dll* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
set synth_clock_gate_cells {sg13g2_lgcp_* sg13g2_slgcp_*}
set synth_keep_modules {ddc_lane ddc_capture ddc_loop ddc_results ddc_spi ddc_regs ddc_clkrst}

# pad ring
set io_bondpad bondpad_70x70
set io_bondpad_size 70.0
set io_sealring_offset 70.0
set io_pad_depth 180.0
set io_pad_width 80.0
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set core_to_pads 45.0

# pad order, west and east bottom to top, north and south left to right
set pads_west {
  vss_w0 vdd_w0
  smp_i0 smp_q0 smp_i1 smp_q1 iovss_w0
  smp_i2 smp_q2 smp_i3 smp_q3 iovdd_w0
  smp_i4 smp_q4 smp_i5 smp_q5
}
set pads_north_core {
  vdd_n0 vss_n0 smp_i6 smp_q6 smp_clk smp_i7 smp_q7 vss_n1 vdd_n1
}
set pads_north_notch {
  iovdd_n0 iovss_n0 iovss_n1 iovdd_n1 iovss_n2 iovdd_n2 iovss_n3
}
set pads_east {
  res_data0 res_data1 res_data2 res_data3 res_data4 res_data5 res_clk
  res_data6 res_data7 res_valid res_start res_ready
  iovss_e0 iovdd_e0 vss_e0 vdd_e0
}
set pads_south {
  spi_sclk spi_cs_n spi_mosi spi_miso vdd_s0 vss_s0 test_mode scan_en
  core_clk rst_n pps vss_s1 vdd_s1 irq lock iovdd_s0
}

# floorplan, in um from the core's lower left corner
set site_width 0.48
set row_height 3.78
set sram_halo 20.0
set sram_stack_gap 40.0
set south_band 80.0
set spine_width 400.0
set spine_lane_share 0.4
set fifo_column east
set fifo_channel 80.0
set region_fill_max 0.70
set utilization_target 0.53
set utilization_tolerance 0.02
# Cell area grows from the scan netlist by placement repair, and then by the
# clock trees, hold padding and antenna diodes up to the routed design. Both
# factors were measured on the first routed chip (820,775 um2 with scan,
# 867,127 placed, 913,182 routed). The outline sizes the core for the routed
# area, so that the utilization target holds at sign-off.
set placement_growth 1.057
set routing_growth 1.053
set window_master RM_IHPSG13_1P_256x64_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set region_units {south {u_clkrst u_spi u_regs}}

# power grid
set grid_ring_width 10.0
set grid_ring_spacing 5.0
set grid_ring_offset 4.0
set grid_rail_width 0.44
set grid_tm1_width 4.0
set grid_tm2_width 4.0
set grid_pitch 75.6
set grid_offset 13.6
set grid_stack_columns 2
set grid_sram_strap_width 2.6
set grid_sram_strap_pitch 20.0

# placement
set signal_layers Metal2-Metal5
set spare_islands 0
set revision_ties 0
set sram_ties_shared 0
set sram_tie_span 40.0
set sram_tie_loads 16
set place_density 0.62
set scan_chains 4
set scan_balance 0.05
set lockup_master sg13g2_dllrq_1
set scan_swaps {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set place_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dll* sg13g2_sdf* sg13g2_antennanp}

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_buffer_distance 1000.0
set cts_max_skew 0.15
set cts_gate_pattern sg13g2_*lgcp_*
set cts_trunk_ndr {}
set cts_trunk_width *2
set cts_trunk_spacing *2
set cts_trunk_layers Metal4-Metal5
set cts_trunk_min_length 300.0
set cts_balance_rounds 12
set cts_balance_window 0.06
set cts_balance_cell sg13g2_buf_2
set cts_balance_pad_min 0.15
set cts_sram_early 0.08
set cts_sram_late -0.02
set cts_sram_reach 300.0
set cts_mux_bias 0.05
set cts_hold_margin 0.1
set cts_hold_trim 0.05

# global route
set grt_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set grt_hold_margin 0.05
set grt_hold_trim 0.03
set grt_slew_margin 15
set grt_cap_margin 10
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 1

# timing ECO on the routed design
# Repair setup to 0.3 ns. With the gated clocks the register file's read
# path into the SPI read register closed at 0.17 ns, and sign-off's
# extraction moves clock arrivals by up to 0.08 ns against the flow's.
set eco_rounds 3
set eco_setup_target 0.3
set eco_hold_target 0.03
set eco_hold_margin 0.05
set eco_slew_margin 15
set eco_cap_margin 10

# Clock balance on the extracted wires, ahead of the timing ECO. It routes
# up to eco_balance_rounds times, each after eco_balance_steps rounds of
# steps, and stops once the shift topology's skew is eco_balance_skew or
# less. The flow's extraction read each sink 0.006 ns earlier to 0.024 ns
# later than sign-off's on the routed tree before the balance, so this stop
# keeps 0.03 ns in hand under 0.22 ns.
set eco_balance_rounds 3
set eco_balance_steps 6
set eco_balance_window 0.08
set eco_balance_skew 0.19

# Shift-mode hold on the routed design. Sign-off read 21 ps less hold at
# the fast corner than this extraction on the first routed chip of the
# frozen RTL, so the target keeps more in hand than the functional one.
set shift_hold_target 0.05
set shift_hold_margin 0.06
