# Constraint check on a netlist

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set netlist $::env(CHECK_NETLIST)
set sdc_files $::env(CHECK_SDC)
set top ddc_chip
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# read the corner's views
puts "check: reading the $corner corner"
if {$corner eq "slow"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  set sram_corner slow_1p08V_125C
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  set sram_corner fast_1p32V_m55C
}
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}

# read the netlist, or a DEF with the LEF views
puts "check: reading $netlist"
if {[file extension $netlist] eq ".def"} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
  foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
  }
  read_def $netlist
} else {
  read_verilog $netlist
  link_design $top
}

# Record every query that finds nothing. Queries with -quiet are left out,
# because the constraints try a second spelling after them.
set queries {get_ports get_pins get_cells get_nets get_clocks}
set ::unmatched {}
foreach query $queries {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [strict_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
foreach file $sdc_files {
  puts "check: reading $file"
  read_sdc $file
}
foreach query $queries {
  rename $query {}
  rename strict_$query $query
}
puts "check: [llength $::unmatched] queries match nothing"
foreach query $::unmatched {
  puts "  $query"
}

# setup checks
puts "check: check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "check: input and output delays"
check_setup -verbose -no_input_delay -no_output_delay

# clocks and exceptions as read
report_clock_properties
report_disabled_edges

# worst paths of each group, the crossings and the ports
puts "check: worst paths"
report_checks -path_delay min_max -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 3
foreach clock [all_clocks] {
  foreach other [all_clocks] {
    if {$clock ne $other} {
      report_checks -from $clock -to $other -path_delay max -format end
    }
  }
}
report_tns
report_wns
puts "check: done"
