# Metal-only dry run: a spare buffer into an existing net

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(DRY_RUN_BASE_DB)
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set before [placement_of_instances]

# Find the register's data pin and the nearest spare buffer
set sink [$block findInst $::env(DRY_RUN_SINK)]
if {$sink eq "NULL"} {
  fail "no instance $::env(DRY_RUN_SINK)"
}
set sink_pin [$sink findITerm D]
set net [$sink_pin getNet]
set sink_box [$sink getBBox]
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_i[0-9]+_buf_[0-9]+$} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set distance [expr {abs([$box xMin] - [$sink_box xMin]) + abs([$box yMin] - [$sink_box yMin])}]
  if {$best eq {} || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set spare $best
step [format "spare %s, %.1f um from %s, for net %s" [$spare getName] [expr {$best_distance / 1000.0}] \
  [$sink getName] [$net getName]]

# Rewire: the spare's input leaves its tie for the net, and its output
# takes over the register's data pin. The stage holds every spare with
# dont_touch, which the database keeps, so the spare in use is released.
global_route -start_incremental
$spare setDoNotTouch 0
set spare_in [$spare findITerm A]
set tie_net [$spare_in getNet]
$spare_in disconnect
$spare_in connect $net
$sink_pin disconnect
set buffered [odb::dbNet_create $block spare_dry_run_net]
[$spare findITerm X] connect $buffered
$sink_pin connect $buffered

# Route the three nets again on the signal layers; no cell moves
foreach touched [list $net $tie_net $buffered] {
  if {[$touched getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched getWire]
  }
}
global_route -end_incremental -allow_congestion
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/spare_dry_run_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[llength [touched_nets $before]] > 0} {
  fail "the dry run moved or changed a cell"
}

check_placement -verbose -report_file_name $report_dir/spare_dry_run_check.rpt
set antennas [check_antennas -report_file $report_dir/spare_dry_run_antenna.rpt]
step "$antennas antenna violations"
write_db $build_dir/final.odb
write_def $build_dir/final.def
step "dry run written"
