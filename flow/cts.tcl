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

# spine and band ends
source $::env(OUTLINE)
set plan [plan_floorplan $core_height $lane_areas]
lassign [dict get $plan origin] core_x core_y
set sram_width [lindex [dict get $sram_size $window_master] 0]
set spine_x0 [expr {$core_x + $sram_width}]
set spine_x1 [expr {$core_x + [lindex [dict get [dict get $plan sram] "window 3"] 0]}]
set spine_mid [expr {($spine_x0 + $spine_x1) / 2.0}]
set south_top [expr {$core_y + $south_band + $sram_halo}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc band_end {lane} {
  global plan core_y spine_x0 spine_x1 lanes
  lassign [dict get $plan band $lane] x0 y0 x1 y1
  set x [expr {$lane < min($lanes, 3) ? $spine_x0 + 10.0 : $spine_x1 - 10.0}]
  return [list $x [expr {$core_y + ($y0 + $y1) / 2.0}]]
}

proc location_of {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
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

proc stage_point {from to share} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
}

# Put a buffer in front of pins of one net and return its input pin
proc buffer_pins {pins cell location name} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location -buffer_name $name -net_name ${name}_net
  set buffer [[[[[ord::get_db_block] findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return "[$buffer getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Move each clock gate with more than one sink to the middle of its sinks.
# The placer leaves the lane gates at the band's spine end, up to 880 um
# from their farthest register, and the tree behind such a weak driver
# then takes six levels.
step "clock gates to their sinks"
set root_net [pad_core_net core_clk]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {lgcp} [[$inst getMaster] getName]]} {
    continue
  }
  set points {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [location_of [$iterm getInst]]
    }
  }
  if {[llength $points] > 1} {
    lassign [centroid $points] x y
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    incr moved
  }
}
detailed_placement
step "$moved clock gates moved"

# Sort the loads of the core clock pad by region, gates apart from the rest
set gate_pins {}
set flop_pins {}
set points {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set lane [lane_of [$inst getName]]
  if {$lane >= 0} {
    set region "lane $lane"
  } elseif {[[$inst getBBox] yMin] < $south_top * $units} {
    set region south
  } else {
    set region spine
  }
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[regexp {lgcp} [[$inst getMaster] getName]]} {
    dict lappend gate_pins $region [list $pin [location_of $inst]]
  } else {
    dict lappend flop_pins $region $pin
  }
  dict lappend points $region [location_of $inst]
}

# Build the trunk. The pad feeds a root in the south band, which feeds the
# south region and climbs the spine to a hub beside lane 1's band. The hub
# feeds the spine region, and each lane over a repeater at its band's spine
# end, so that every lane sees the same stages. Each region ends in the
# middle of its sinks, where end buffers drive the clock gates and one tap
# for the ungated sinks.
step "clock trunk"
set hub [list $spine_mid [lindex [band_end 1] 1]]
set tap_nets {}
set flop_taps {}
set hub_loads {}
set root_loads {}
dict for {region region_points} $points {
  set middle [centroid $region_points]
  set tag [string map {" " _} $region]
  set loads {}
  if {[dict exists $flop_pins $region]} {
    set pins [dict get $flop_pins $region]
    set tap [buffer_pins $pins $cts_tap_cell $middle clk_tap_$tag]
    lappend loads $tap
    lappend flop_taps $tap
    lappend tap_nets [[[$block findITerm [lindex $pins 0]] getNet] getName]
  }
  if {[dict exists $gate_pins $region]} {
    set gates [lsort -real -index 0 [lmap entry [dict get $gate_pins $region] {
      concat [lindex $entry 1] [list [lindex $entry 0]]
    }]]
    set loads [concat $loads [lmap entry $gates {lindex $entry 2}]]
  }
  set ends {}
  for {set first 0} {$first < [llength $loads]} {incr first $cts_cluster_size} {
    set group [lrange $loads $first [expr {$first + $cts_cluster_size - 1}]]
    lappend ends [buffer_pins $group $cts_trunk_cell $middle clk_end_$tag]
  }
  if {[string match "lane *" $region]} {
    set ends [list [buffer_pins $ends $cts_trunk_cell [band_end [lindex $region 1]] clk_branch_$tag]]
  }
  if {$region eq "south"} {
    set root_loads [concat $root_loads $ends]
  } else {
    set hub_loads [concat $hub_loads $ends]
  }
}
set input [buffer_pins $hub_loads $cts_trunk_cell $hub clk_hub]
set root [list $spine_mid [expr {$core_y + 10.0}]]
set trunk_length [expr {abs([lindex $hub 1] - [lindex $root 1]) + abs([lindex $hub 0] - [lindex $root 0])}]
set repeaters [expr {int(ceil($trunk_length / $cts_buffer_distance)) - 1}]
for {set stage $repeaters} {$stage >= 1} {incr stage -1} {
  set share [expr {double($stage) / ($repeaters + 1)}]
  set input [buffer_pins [list $input] $cts_trunk_cell [stage_point $root $hub $share] clk_trunk_$stage]
}
lappend root_loads $input
buffer_pins $root_loads $cts_trunk_cell $root clk_root
detailed_placement
step "[llength $tap_nets] register taps, $repeaters repeaters up the spine"

# Build the trees below the register taps, the clock gates and the clock
# muxes, and on the other clocks' pad nets. Given nets, the builder leaves
# the trunk alone.
set clock_nets $tap_nets
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {lgcp} $master]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    lappend gates $inst
  } elseif {[regexp {mux2} $master] && [string match u_clkrst.u_mux_* [$inst getName]]} {
    lappend clock_nets [[[$inst findITerm X] getNet] getName]
  }
}
foreach pad {smp_clk res_clk spi_sclk} {
  lappend clock_nets [[pad_core_net $pad] getName]
}
step "clock tree on [llength $clock_nets] nets"
clock_tree_synthesis -clk_nets $clock_nets -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Latest rising arrival at the slow corner, averaged over the registers
# below a net, down through buffers and inverters
proc branch_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set pins [concat $pins [branch_sinks [$output getNet]]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    sta::redirect_string_begin
    report_arrival -digits 4 -scene $corner $pin
    set text [sta::redirect_string_end]
    if {[regexp {\(core_clk \^\) r \S+:([-0-9.]+)} $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$count == 0 ? {} : $sum / $count}]
}

# Balance the branches. The builder does not balance trees that it builds
# on given nets against each other, so pad every branch whose registers
# are early, at its gate or register tap, to the latest branch's mean.
step "branch balancing"
set branches {}
foreach tap $flop_taps {
  set inst [$block findInst [file dirname $tap]]
  dict set branches $tap [branch_sinks [[$inst findITerm X] getNet]]
}
foreach inst $gates {
  set clock_pin "[$inst getName]/CLK"
  if {[llength [get_pins $clock_pin]] > 0 && [lsearch -exact [lmap clock [get_property [get_pins $clock_pin] clocks] {get_full_name $clock}] core_clk] >= 0} {
    dict set branches $clock_pin [branch_sinks [[$inst findITerm GCLK] getNet]]
  }
}
# Pad by an assumed buffer delay first, then by the delay that each
# branch's own buffers were seen to add, against the first round's latest
# mean. Whole buffers leave each branch within half a buffer's delay.
set padding 0
set first {}
set added {}
for {set round 1} {$round <= $cts_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {pin sinks} $branches {
    set mean [mean_arrival $sinks slow]
    if {$mean ne {}} {
      dict set means $pin $mean
    }
  }
  if {$round == 1} {
    set first $means
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set low [tcl::mathfunc::min {*}[dict values $means]]
  set high [tcl::mathfunc::max {*}[dict values $means]]
  step [format "round %d: branch means %.3f to %.3f ns, target %.3f ns" $round $low $high $target]
  set inserted 0
  dict for {pin mean} $means {
    set deficit [expr {$target - $mean}]
    if {$deficit <= $cts_balance_tolerance} {
      continue
    }
    if {[dict exists $added $pin]} {
      set gain [expr {($mean - [dict get $first $pin]) / [dict get $added $pin]}]
    } else {
      set gain $cts_pad_delay
    }
    set count [expr {$gain > 0.01 ? int($deficit / $gain + 0.5) : 1}]
    set location [location_of [$block findInst [file dirname $pin]]]
    for {set index 0} {$index < $count} {incr index} {
      buffer_pins [list $pin] $cts_pad_cell $location clk_pad
      dict incr added $pin
      incr padding
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
}
detailed_placement
step "$padding buffers balance the branches"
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
