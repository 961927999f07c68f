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
set_dont_use $place_dont_use
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

step "extraction of the routed design"
extract route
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
