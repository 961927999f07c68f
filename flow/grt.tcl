# Global route

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
read_views $corners
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Accept overflow, so that a crowded result can still be judged here.
step "global route"
global_route -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt

# congestion inside the spine between the SRAM columns
source $frozen_outline
lassign [dict get $plan origin] core_x core_y
set spine_x0 [expr {$core_x + [lindex [dict get $sram_size $window_master] 0]}]
set spine_x1 [expr {$core_x + [lindex [dict get [dict get $plan sram] "window 3"] 0]}]
set edges 0
set spine_edges 0
set spine_overflow 0
set worst 0.0
set lines {}
if {[file exists $report_dir/grt_congestion.rpt]} {
  set report [open $report_dir/grt_congestion.rpt]
  set lines [split [read $report] \n]
  close $report
}
foreach line $lines {
  if {[regexp {capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)} $line -> capacity usage overflow]} {
    incr edges
  } elseif {[regexp {bbox = \(([-0-9.]+), [-0-9.]+\) - \(([-0-9.]+), [-0-9.]+\)} $line -> x0 x1]} {
    if {$x0 >= $spine_x0 && $x1 <= $spine_x1} {
      incr spine_edges
      incr spine_overflow $overflow
      if {$capacity > 0} {
        set worst [expr {max($worst, double($usage) / $capacity)}]
      }
    }
  }
}
step [format "%d congested gcells, %d in the spine (x %.0f to %.0f um) with %d tracks of overflow, worst %.0f %% of capacity" \
  $edges $spine_edges $spine_x0 $spine_x1 $spine_overflow [expr {100.0 * $worst}]]

# timing on the global routes before repair
estimate_parasitics -global_routing
report_corners $corners

# repair slew and load, then setup and hold on the global-route wires, at
# both corners; each round is legalized and its nets routed again
set_dont_use $place_dont_use
step "design repair"
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
step "setup repair"
repair_timing -setup -skip_pin_swap
step "hold repair"
repair_timing -hold -skip_pin_swap -hold_margin $grt_hold_margin
trim_hold_cells $corners $grt_hold_trim
step "setup repair after hold"
repair_timing -setup -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# antenna diodes on the global routes, before the fillers take the gaps
step "antenna repair"
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose -report_file_name $report_dir/grt_check.rpt

# reports on the repaired routes
check_supplies
estimate_parasitics -global_routing
report_corners $corners
foreach check {max min} {
  report_tns -$check -digits 3
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/grt_hold.rpt

write_db $build_dir/grt.odb
step "global route written"
