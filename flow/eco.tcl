# Timing ECO on the routed design, functional mode

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
read_views $corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers

# layer bounds of single nets, which the database does not keep, for the
# nets that this stage routes again
run_hook net_routing
set_dont_use $place_dont_use
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

step "extraction of the routed design"
extract route
report_corners $corners

# Settings may be overridden from the environment for a trial run
foreach name {eco_balance_rounds eco_balance_steps eco_balance_window eco_balance_skew} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
    step "trial: $name $::env([string toupper $name])"
  }
}

# Balance the clock tree again on the extracted wires, which spread the
# arrivals unevenly, before timing repair sees the clock. The muxed domains
# get no bias here, since they were aimed later only for the estimate's error.
source $flow_dir/clock_balance.tcl
set clock_wires extracted
set root_net [pad_core_net core_clk]

# Note the tree's cells that are held from timing repair
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [is_clock_cell [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
  }
}

# Find the SRAM clock pins, which every step is judged on too
set sram_pins {}
foreach sink [tree_sinks $root_net] {
  if {[sram_pin [lindex $sink 0]]} {
    lappend sram_pins [lindex $sink 0]
  }
}

# Measure in the shift topology, and stop once skew and SRAM pins are in
for {set round 1} {$round <= $eco_balance_rounds + 1} {incr round} {
  set_test_mode 1
  set arrivals [sink_arrivals [tree_sinks $root_net]]
  set values [lsort -real [lmap entry $arrivals {lindex $entry 2}]]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  set middle [median $values]
  step "clock balance round $round: [spread_text $arrivals]"
  set sram_outside 0
  foreach pin $sram_pins {
    set offset [expr {[rising_arrival [get_pins $pin]] - $middle}]
    if {$offset < -$cts_sram_early || $offset > $cts_sram_late} {
      incr sram_outside
      step [format "SRAM clock pin %s at %+.3f ns from the middle, outside its bound" $pin $offset]
    }
  }
  if {($skew <= $eco_balance_skew && $sram_outside == 0) || $round > $eco_balance_rounds} {
    set_test_mode 0
    break
  }
  set before [placement_of_instances]
  remove_fillers
  global_route -start_incremental

  # Lift the hold on the tree's cells only for the balance itself, so that
  # timing repair below still leaves the tree alone
  foreach inst $clock_cells {
    $inst setDoNotTouch 0
  }

  # Hang again the SRAM gates whose pins lie outside their bound. Destroy the
  # wires of the nets whose pins changed, since route_changes finds only
  # cells that moved or changed.
  set rewired [hang_sram_gates $root_net $middle $cts_sram_early $cts_sram_late $cts_sram_reach $cts_cluster_size 1]
  set_test_mode 0
  foreach net $rewired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Resize and pad on the timer, then hold the tree again and route
  balance_tree $root_net $eco_balance_steps $eco_balance_window $cts_balance_cell $cts_balance_pad_min \
    $cts_sram_early $cts_sram_late 0.0 $sram_pins
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_balance* [$inst getName]]} {
      lappend clock_cells $inst
    }
  }
  foreach inst $clock_cells {
    $inst setDoNotTouch 1
  }
  detailed_placement
  route_changes $before clock_balance
  extract clock_balance
}
report_corners $corners

# Repair on extracted wires, then route again only the nets whose cells
# moved or changed. The first round always runs, for slew and load with a
# margin, because sign-off extracts the slow corner with more capacitance.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack $corner min}]]
  set setup [worst_slack [lindex $corners 0] max]
  if {$round > 1 && $hold >= $eco_hold_target && $setup >= $eco_setup_target} {
    step [format "round %d not needed: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    break
  }
  step [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  set before [placement_of_instances]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -skip_pin_swap -hold_margin $eco_hold_margin
  trim_hold_cells $corners $eco_hold_target
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_target
  detailed_placement
  route_changes $before eco
  extract eco
  report_corners $corners
}

# checks of the final routing and placement
check_placement -verbose -report_file_name $report_dir/eco_check.rpt
check_supplies
step "antenna check"
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
step "$antennas antenna violations"

# reports on extracted wires
report_corners $corners
foreach check {max min} {
  report_tns -$check -digits 3
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_limits.rpt

write_db $build_dir/eco.odb
step "functional ECO written"
