# Timing ECO on the routed design, scan shift mode

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
read_views $corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILES)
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

# Hold between scan flip-flops is repaired only here, because the
# functional constraints leave the scan data pins' hold to this mode
step "extraction of the routed design in shift mode"
extract shift
report_corners $corners
set hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack $corner min}]]
if {$hold < $shift_hold_target} {
  step [format "shift hold %.3f ns, repaired to a margin of %.3f ns" $hold $shift_hold_margin]
  set before [placement_of_instances]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -skip_pin_swap -hold_margin $shift_hold_margin
  detailed_placement
  route_changes $before shift
  extract shift
  report_corners $corners
} else {
  step [format "shift hold %.3f ns, no repair needed" $hold]
}

# checks of the final routing and placement
check_placement -verbose -report_file_name $report_dir/final_check.rpt
check_supplies
step "antenna check"
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
step "$antennas antenna violations"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/final_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/final_shift_hold.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
step "final design written"
