# Detailed route

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
read_views $corners
read_db $build_dir/grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers

# Fill the rows before routing. Decap cells are left out, because their
# Metal1 breaks the kit's rule M1.b.
step "filler cells"
filler_placement $route_fillers
check_placement -verbose -report_file_name $report_dir/route_check.rpt
check_supplies

# global routes again for the guides, which the database does not keep
step "global route"
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook net_routing
global_route -allow_congestion -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_corners $corners

# route, with a fixed seed so that a run repeats
step "detailed route"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# antennas left after the router's own cure
step "antenna check"
check_antennas -report_file $report_dir/route_antenna.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
step "detailed route written"
