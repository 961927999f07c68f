# Functional ECO on the routed database of the frozen release

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/clock_balance.tcl
set corners {slow fast}
read_views $corners
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set frozen_cells [llength [$block getInsts]]
set before [placement_of_instances]
set edited_nets {}
set new_insts {}
set new_registers {}
set clock_loads {}
set removed 0

source $flow_dir/eco_commands.tcl

# Take the fill out so that new cells find free sites, and open the
# incremental route before the netlist changes
remove_fillers
global_route -start_incremental

step "applying the change list $::env(ECO_CHANGES)"
source $::env(ECO_CHANGES)
foreach net [dict values $edited_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset edited_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
step "[llength $new_insts] cells added, of which [llength $new_registers] registers, $removed removed"

# Place each new cell at the middle of the cells that it connects to, the
# new ones by rounds from those that are placed
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set estimate {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $estimate $other]} {
        lassign [dict get $estimate $other] x y
      } elseif {[$other isPlaced]} {
        lassign [$other getLocation] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set estimate $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $estimate $inst]} {
    fail "no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}[dict get $estimate $inst]
  $inst setPlacementStatus PLACED
}

# Hold every cell of the frozen layout while the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {[llength [moved_frozen $before]] > 0} {
  fail "the legalization moved frozen cells: [lrange [moved_frozen $before] 0 4]"
}
set moved 0
foreach inst $new_insts {
  lassign [dict get $estimate $inst] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
step [format "new cells legalized, at most %.1f um from their estimate" [expr {$moved / 1000.0}]]

# Nets of a buffer tree of the frozen layout. New buffers are left out, or a
# new cell could be hung on its own output.
proc buffer_tree {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $::new_insts $inst] >= 0} {
      continue
    }
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set found [concat $found [buffer_tree [$out getNet]]]
      }
    }
  }
  return $found
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_point [$iterm getInst]]
    }
  }
  return {}
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# The net of a tree whose driver lies nearest to an instance, among those
# with fewer loads than the limit
proc nearest_net {nets inst limit} {
  lassign [inst_point $inst] x y
  set best {}
  set best_distance {}
  foreach net $nets {
    set point [driver_point $net]
    if {$point eq {} || [load_count $net] >= $limit} {
      continue
    }
    lassign $point net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Hang the new cells' loads on buffered nets at the nearest buffer of the
# tree, on one with fewer loads than a leaf of the clock tree may have
set eco_load_limit 12
set rehung 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $new_insts [$driver getInst]] >= 0} {
      continue
    }
    set tree [buffer_tree $net]
    if {[llength $tree] < 2} {
      continue
    }
    set target [nearest_net $tree $inst $eco_load_limit]
    if {$target ne {} && $target ne $net} {
      $iterm disconnect
      $iterm connect $target
      note_net $target
      incr rehung
    }
  }
}
step "$rehung loads moved to the nearest buffer of their tree"

# Clock each new register from the nearest leaf of the ungated tree. The
# tree is built of inverters, so a leaf must lie behind an even count. The
# test-mode muxes of the other domains are not followed, since core_clk
# reaches them only as the scan clock.
proc clock_leaves {net {inversions 0}} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+)$} $master]} {
      set out [output_iterm [$iterm getInst]]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        set parity [expr {$inversions + [string match sg13g2_inv_* $master]}]
        set leaves [concat $leaves [clock_leaves [$out getNet] $parity]]
      }
    } elseif {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0 && $inversions % 2 == 0} {
    lappend leaves $net
  }
  return $leaves
}

# Spread the new flip-flops over the leaves: a leaf takes at most two and
# keeps at most six loads, so that no leaf's delay grows much
set eco_leaf_added_max 2
set eco_leaf_loads_max 6
set leaf_cache {}
set leaf_added {}
foreach entry $clock_loads {
  lassign $entry iterm root
  if {![dict exists $leaf_cache [$root getName]]} {
    dict set leaf_cache [$root getName] [clock_leaves $root]
  }
  set leaves [dict get $leaf_cache [$root getName]]
  set open_leaves {}
  foreach net $leaves {
    if {![dict exists $leaf_added [$net getName]] || [dict get $leaf_added [$net getName]] < $eco_leaf_added_max} {
      lappend open_leaves $net
    }
  }
  set leaf [nearest_net $open_leaves [$iterm getInst] $eco_leaf_loads_max]
  if {$leaf eq {}} {
    fail "no leaf of [$root getName] with room for [[$iterm getInst] getName]"
  }
  $iterm connect $leaf
  dict incr leaf_added [$leaf getName]
  note_net $leaf
}
step "[llength $clock_loads] clock pins hung on [llength [dict get $leaf_cache [$root getName]]] leaves of the ungated tree"

# Stitch each new register into the chain after the nearest register on the
# ungated tree, so that no lockup latch is needed, and share that register's
# scan enable
set leaf_nets {}
foreach leaves [dict values $leaf_cache] {
  foreach net $leaves {
    dict set leaf_nets [$net getName] 1
  }
}
set anchors {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbp* $master]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $leaf_nets [$clock getName]]} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    continue
  }
  set next {}
  foreach load [$q_net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      lappend next $load
    }
  }
  if {[llength $next] == 1} {
    lappend anchors [list $inst [lindex $next 0]]
  }
}

set chains {}
foreach inst $new_registers {
  lassign [inst_point $inst] x y
  set best {}
  set best_distance {}
  foreach anchor $anchors {
    lassign [inst_point [lindex $anchor 0]] anchor_x anchor_y
    set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $anchor
      set best_distance $distance
    }
  }
  dict lappend chains [[lindex $best 0] getName] [list $inst $best_distance]
}

foreach anchor_name [dict keys $chains] {
  set anchor [$block findInst $anchor_name]
  set q_net [[$anchor findITerm Q] getNet]
  set next {}
  foreach load [$q_net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      set next $load
    }
  }
  set previous $q_net
  foreach entry [lsort -real -index 1 [dict get $chains $anchor_name]] {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $previous
    note_net $previous
    set enable [[$anchor findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable
    note_net $enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }
  $next disconnect
  $next connect $previous
  note_net $previous
  step "[llength [dict get $chains $anchor_name]] registers stitched after $anchor_name"
}

# Count each chain again from its scan input pad, through lockup latches,
# buffers and inverters, and log it as the stitch step does. The falling-edge
# flip-flops at a chain's head are those of the frozen layout's stitch.
proc scan_successor {net} {
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdfrbp* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate[a-z0-9]*)_[0-9]+$} $master]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend stack [$out getNet]
        }
      }
    }
  }
  return {}
}

set falling_count {}
foreach line [split [read [open $::env(ECO_STITCH_LOG)]] "\n"] {
  if {[regexp {chain ([0-9]+): [0-9]+ registers from \S+ to res_data[0-9]+, ([0-9]+) on the falling edge} $line -> index falling]} {
    dict set falling_count $index $falling
  }
}
if {[dict size $falling_count] != $scan_chains} {
  fail "the stitch log $::env(ECO_STITCH_LOG) gives [dict size $falling_count] chains, not $scan_chains"
}
set chain_lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set scan_in [pad_core_net smp_i[expr {2 * $index}]]
  set net $scan_in
  set count 0
  while {[set inst [scan_successor $net]] ne {}} {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[$inst findITerm Q] getNet]
    if {$count > 10000 || $net eq "NULL"} {
      fail "chain $index does not end"
    }
  }
  lappend chain_lengths $count
  step "chain $index: $count registers from [$scan_in getName] to res_data$index, [dict get $falling_count $index] on the falling edge"
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
step [format "chains of %d to %d registers, %.1f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]

# Power pins, then route the new and rewired nets
global_connect
set nets [dict values [dict merge $edited_nets [dict create {*}[concat {*}[lmap net [touched_nets $before] {list [$net getName] $net}]]]]]
step "[llength $nets] nets to route again"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
filler_placement $route_fillers
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_function_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair on extracted wires, holding the frozen cells
extract eco_function
report_corners $corners
set frozen [dict keys $before]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack $corner min}]]
  set setup [worst_slack [lindex $corners 0] max]
  if {$round > 1 && $hold >= $eco_hold_target && $setup >= $eco_setup_target} {
    step [format "round %d not needed: setup %.3f ns, hold %.3f ns" $round $setup $hold]
    break
  }
  step [format "round %d: setup %.3f ns, hold %.3f ns" $round $setup $hold]
  set round_start [placement_of_instances]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -skip_pin_swap -hold_margin $eco_hold_margin
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_target
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # Put back any frozen cell that the repair moved, and legalize the new
  # cells around it once more. Hold repair moved a locked flip-flop by one
  # site in a trial.
  set moved [moved_frozen $before]
  if {[llength $moved] > 0} {
    step "round $round moved [llength $moved] frozen cells, put back: [lrange $moved 0 4]"
    foreach name $moved {
      set inst [$block findInst $name]
      lassign [dict get $before $name] master x y orient
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
  }
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  set moved [moved_frozen $before]
  if {[llength $moved] > 0} {
    fail "round $round left [llength $moved] frozen cells moved: [lrange $moved 0 4]"
  }
  route_changes $round_start eco_function
  extract eco_function
  report_corners $corners
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

check_placement -verbose -report_file_name $report_dir/eco_function_check.rpt
check_supplies
set antennas [check_antennas -report_file $report_dir/eco_function_antenna.rpt]
step "$antennas antenna violations"
report_corners $corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_function_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_function_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_function_limits.rpt

write_db $build_dir/eco.odb
step "functional ECO written: [expr {[llength [$block getInsts]] - $frozen_cells}] cells more than the frozen layout"
