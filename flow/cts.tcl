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

# Settings may be overridden from the environment for a trial run
foreach name {cts_buffer_distance cts_cluster_size cts_cluster_diameter cts_max_skew cts_balance_rounds cts_balance_window cts_balance_pad_min cts_trunk_min_length cts_trunk_layers cts_trunk_ndr} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
    step "trial: $name $::env([string toupper $name])"
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $flow_dir/clock_balance.tcl

# Every object of the tree is found by query: the clock gates by their
# master, the clock muxes as the mux cells whose test input hangs on the
# core_clk pad's net, and the pads by name.
proc pin_point {iterm} {
  global units
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc clock_muxes {root_net} {
  set found {}
  foreach iterm [load_iterms $root_net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      lappend found $inst
    }
  }
  return $found
}

proc place_at {inst point} {
  global units
  lassign $point x y
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  $inst setLocation [expr {round($x * $units - $w / 2.0)}] [expr {round($y * $units - $h / 2.0)}]
  $inst setPlacementStatus PLACED
}

# The clock root: the core side of the core_clk pad, where its core pin
# meets the core
source $frozen_outline
lassign [dict get $plan origin] core_x core_y
set root_net [pad_core_net core_clk]
set pad_iterm {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set pad_iterm $iterm
  }
}
lassign [pin_point $pad_iterm] pad_x pad_y
set root_point [list $pad_x [expr {$core_y + 2.0 * $row_height}]]
step [format "clock root at %.1f %.1f um, beside pad %s" {*}$root_point [[$pad_iterm getInst] getName]]

# Each clock gate to the middle of its sinks' clock pins, an SRAM's gate to
# its SRAM's clock pin. The placer leaves a gate near the logic of its enable,
# up to the far end of its lane's band from its registers.
step "clock gates to their sinks"
set gates [clock_gates]
foreach inst $gates {
  set out [output_iterm $inst]
  if {$out eq "NULL"} {
    continue
  }
  set points [lmap iterm [load_iterms [$out getNet]] {pin_point $iterm}]
  if {[llength $points] > 0} {
    place_at $inst [centroid $points]
  }
}

# The clock muxes beside the root, so that in shift mode the scan clock
# enters every domain's tree at the root, as the core clock's tree does.
set muxes [clock_muxes $root_net]
set offset [expr {-5.0 * ([llength $muxes] - 1) / 2.0}]
foreach inst $muxes {
  place_at $inst [list [expr {[lindex $root_point 0] + $offset}] [expr {[lindex $root_point 1] + $row_height}]]
  set offset [expr {$offset + 5.0}]
}
detailed_placement
step "[llength $gates] clock gates at their sinks, [llength $muxes] clock muxes at the root"

# The builder makes one tree for core_clk that takes in the domains behind
# the muxes (their test inputs hang on the core_clk pad's net), and buffers
# each functional clock's way from its pad to its mux. Leaf clusters stay
# inside the fanout limit of 8, the buffer distance and cluster diameter
# are derived in doc/plan.rst, and -no_timing keeps it from spending skew on
# timing: the balance below and the skew target want an even tree.
step "clock tree"
if {$cts_trunk_ndr ne {}} {
  create_ndr -name $cts_trunk_ndr -width $cts_trunk_width -spacing $cts_trunk_spacing
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew -apply_ndr none -no_timing

# The trunk: every clock net above the leaf buffers on the top two signal
# layers, which have a third to a quarter of the resistance of Metal2 and
# Metal3. Where settings name a rule, the nets of cts_trunk_min_length or
# more also take it; the derivation in doc/plan.rst keeps single width.
set trunk_nets 0
set upper_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set leaf 0
  foreach iterm [load_iterms $net] {
    if {![regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  set points [lmap iterm [$net getITerms] {pin_point $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$leaf} {
    continue
  }
  set_net_routing -layers $cts_trunk_layers [get_nets [$net getName]]
  incr upper_nets
  if {$cts_trunk_ndr ne {} && $length >= $cts_trunk_min_length} {
    assign_ndr -ndr $cts_trunk_ndr -net [$net getName]
    incr trunk_nets
  }
}
step "$upper_nets clock nets above the leaves on $cts_trunk_layers, $trunk_nets of them of $cts_trunk_min_length um or more with rule $cts_trunk_ndr"

step "clock tree balance"
set_test_mode 1
set middle [median [measure_tree $root_net]]
hang_sram_gates $root_net $middle $cts_sram_early $cts_sram_late $cts_sram_reach $cts_cluster_size
set_test_mode 0
balance_tree $root_net $cts_balance_rounds $cts_balance_window $cts_balance_cell $cts_balance_pad_min $cts_sram_early $cts_sram_late $cts_mux_bias
detailed_placement

# Keep the balanced tree: timing repair would size its cells again
set kept_cells 0
foreach name [array names node_children] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [is_clock_cell [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [get_full_name [get_cells -quiet $name]]]
    incr kept_cells
  }
}
step "$kept_cells clock tree cells kept from timing repair"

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

set_test_mode 1
step "after repair, shift topology: [spread_text [sink_arrivals [tree_sinks $root_net]]]"
set_test_mode 0
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
step "clock tree written"
