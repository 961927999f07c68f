# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
read_views $corners
read_db $build_dir/place.odb
read_constraints $::env(SDC_FILES)
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use
estimate_parasitics -placement

# Build the tree with leaf clusters inside the fanout limit of 8. Bound the
# skew, since the builder otherwise clocks the SRAMs up to 0.8 ns ahead of
# the registers that take their read data.
step "clock tree"
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew
report_cts -out_file $report_dir/cts_tree.rpt

# time through the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sram_clock_report $report_dir/cts_sram_clock_pre.rpt

# setup first, then hold with a margin for the SRAM inputs
step "setup repair"
repair_timing -setup -skip_pin_swap
step "hold repair"
repair_timing -hold -skip_pin_swap -hold_margin $cts_hold_margin
trim_hold_cells $corners $cts_hold_trim
step "setup repair after hold"
repair_timing -setup -skip_pin_swap

# legal rows
step "detailed placement"
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.rpt

# reports at both corners
check_supplies
check_constrained
estimate_parasitics -placement
report_corners $corners
foreach check {max min} {
  report_tns -$check -digits 3
}
report_clock_latency -digits 3 {*}$::report_scene
report_clock_skew -digits 3 {*}$::report_scene
report_clock_skew -hold -digits 3 {*}$::report_scene
sram_clock_report $report_dir/cts_sram_clock.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
step "clock tree written"
