# Timing ECO on the routed design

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
lassign [split $signal_layers -] bottom_layer top_layer

# Extract the routed wires and read them back into the timer
proc extract {name} {
  global build_dir rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef
}

# Nets whose pins moved or changed since the last route
proc touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key [$inst getName]
    set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $key] || [dict get $before $key] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc placement_of_instances {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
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
  set nets [touched_nets $before]
  step "[llength $nets] nets to route again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $route_fillers
  global_connect
  detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  extract eco
  report_corners $corners
}

# checks of the final routing and placement
check_placement -verbose -report_file_name $report_dir/final_check.rpt
check_supplies
step "antenna check"
set antennas [check_antennas -report_file $report_dir/final_antenna.rpt]
step "$antennas antenna violations"

# reports on extracted wires
report_corners $corners
foreach check {max min} {
  report_tns -$check -digits 3
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt

write_db $build_dir/final.odb
write_def $build_dir/final.def
step "final design written"
