# Spare cells and revision cells on the routed database of release 1.2

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spare_settings.tcl
source $flow_dir/clock_balance.tcl
set corners {slow fast}
read_views $corners
read_db $::env(SPARES_BASE_DB)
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
set dbu [$block getDefUnits]
set frozen_cells [llength [$block getInsts]]
set before [placement_of_instances]
set before_nets {}
foreach net [$block getNets] {
  dict set before_nets [$net getName] 1
}
set edited_nets {}
set new_insts {}
set new_registers {}
set clock_loads {}
set removed 0

source $flow_dir/eco_commands.tcl

# Apply the revision change list
global_route -start_incremental
step "applying the change list $::env(SPARES_CHANGES)"
source $::env(SPARES_CHANGES)
foreach net [dict values $edited_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset edited_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
if {[llength $new_registers] > 0 || [llength $clock_loads] > 0} {
  fail "the revision change list adds registers or clock pins"
}
step "[llength $new_insts] cells added by the change list, $removed removed"

# Give the new gates on each net of release 1.2 a tap buffer of their own,
# so that the repair below buffers new nets only and no cell of release 1.2
# changes its connections
set taps 0
foreach net [dict values $edited_nets] {
  if {![dict exists $before_nets [$net getName]] || [$net isSpecial]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_insts [$iterm getInst]] >= 0 && ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  incr taps
  set tap [odb::dbInst_create $block [$db findMaster $spare_tap_master] revision_tap_$taps]
  lappend new_insts $tap
  [$tap findITerm A] connect $net
  set tapped [odb::dbNet_create $block revision_tap_net_$taps]
  [$tap findITerm X] connect $tapped
  dict set edited_nets [$tapped getName] $tapped
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tapped
  }
}
step "$taps nets of release 1.2 tapped for the new gates"

# Free sites by row. Filler counts as free: it is taken out here and put
# back where no new cell lies.
set site [expr {round($site_width * $dbu)}]
set row_height 0
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_height [[$row getSite] getHeight]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site}] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

proc cell_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_filler {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

set occupied {}
set saved_fillers {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[is_filler $inst]} {
    lappend saved_fillers [list [$inst getName] [[$inst getMaster] getName] $x0 [$box yMin] $x1 [$inst getOrient]]
    continue
  }
  foreach y $row_ys {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}

set free {}
foreach y $row_ys {
  set taken {}
  if {[dict exists $occupied $y]} {
    set taken [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set spans {}
  foreach segment [dict get $rows $y] {
    lassign $segment start end orient
    set cursor $start
    foreach interval $taken {
      lassign $interval a b
      if {$b <= $cursor || $a >= $end} {
        continue
      }
      if {$a > $cursor} {
        lappend spans [list $cursor $a $orient $start]
      }
      set cursor [expr {max($cursor, $b)}]
    }
    if {$cursor < $end} {
      lappend spans [list $cursor $end $orient $start]
    }
  }
  dict set free $y $spans
}

# Place a cell at the free site nearest a point, and take the site
proc place_near {inst target_x target_y} {
  global free row_ys row_height site
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$best ne {} && $dy >= $best_distance} {
      continue
    }
    set index 0
    foreach span [dict get $free $y] {
      lassign $span a b orient origin
      if {$b - $a >= $width} {
        set x [expr {round(($target_x - $width / 2.0 - $origin) / $site) * $site + $origin}]
        set x [expr {min(max($x, $a), $b - $width)}]
        set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $y $index $x]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    fail "no free site for [$inst getName]"
  }
  lassign $best y index x
  set spans [dict get $free $y]
  lassign [lindex $spans $index] a b orient origin
  set width [[$inst getMaster] getWidth]
  set pieces {}
  if {$x > $a} {
    lappend pieces [list $a $x $orient $origin]
  }
  if {$x + $width < $b} {
    lappend pieces [list [expr {$x + $width}] $b $orient $origin]
  }
  dict set free $y [lreplace $spans $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_distance
}

# Place cells side by side from the free span nearest a point
proc place_span {insts width target_x target_y} {
  global free row_ys row_height site
  set best {}
  set best_distance {}
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$best ne {} && $dy >= $best_distance} {
      continue
    }
    set index 0
    foreach span [dict get $free $y] {
      lassign $span a b orient origin
      if {$b - $a >= $width} {
        set x [expr {round(($target_x - $width / 2.0 - $origin) / $site) * $site + $origin}]
        set x [expr {min(max($x, $a), $b - $width)}]
        set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $y $index $x]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    fail "no free span of $width for [[lindex $insts 0] getName]"
  }
  lassign $best y index x
  set spans [dict get $free $y]
  lassign [lindex $spans $index] a b orient origin
  set pieces {}
  if {$x > $a} {
    lappend pieces [list $a $x $orient $origin]
  }
  if {$x + $width < $b} {
    lappend pieces [list [expr {$x + $width}] $b $orient $origin]
  }
  dict set free $y [lreplace $spans $index $index {*}$pieces]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  return $best_distance
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [cell_point $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set revision_pairs {}
set revision_cells {}
foreach inst $new_insts {
  if {[regexp {^(.*u_revision)\.u_(high|low)$} [$inst getName] -> cell side]} {
    dict set revision_pairs $cell $side $inst
    lappend revision_cells $inst
  }
}

# Place the read path's new gates at the middle of what they connect to,
# the new ones by rounds from those that are placed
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

set gates {}
foreach inst $new_insts {
  if {[lsearch -exact $revision_cells $inst] < 0} {
    lappend gates $inst
  }
}
set estimate {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $gates {
    set points {}
    foreach other [neighbours $inst] {
      if {[dict exists $estimate $other]} {
        lappend points [dict get $estimate $other]
      } elseif {[$other isPlaced]} {
        lappend points [cell_point $other]
      }
    }
    if {[llength $points] > 0} {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set estimate $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
}
set gate_moved 0
set gate_farthest {}
foreach inst $gates {
  if {![dict exists $estimate $inst]} {
    fail "no placed neighbour for [$inst getName]"
  }
  set distance [place_near $inst {*}[dict get $estimate $inst]]
  if {$distance > $gate_moved} {
    set gate_moved $distance
    set gate_farthest "[$inst getName] at [dict get $estimate $inst]"
  }
}
step [format "%d read path gates placed, at most %.1f um from their estimate (%s)" [llength $gates] \
  [expr {$gate_moved / double($dbu)}] $gate_farthest]

# Place each revision cell's two ties side by side at the loads of the one
# in use
dict for {cell pair} $revision_pairs {
  set high [dict get $pair high]
  set low [dict get $pair low]
  set loads {}
  foreach {tie pin} [list $high L_HI $low L_LO] {
    set net [[$tie findITerm $pin] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie && [[$iterm getInst] isPlaced]} {
          lappend loads [$iterm getInst]
        }
      }
    }
  }
  if {[llength $loads] == 0} {
    fail "revision cell $cell drives nothing"
  }
  lassign [centre_of $loads] x y
  place_span [list $high $low] [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}] $x $y
  foreach tie [list $high $low] {
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
  }
}
step "[dict size $revision_pairs] revision cells placed, each tie pair side by side"

# Standard cells that the islands must reach
set standard {}
foreach inst [$block getInsts] {
  if {[is_filler $inst] || ![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  lappend standard $inst
}
set points {}
foreach inst $standard {
  lappend points [cell_point $inst]
}
step "[llength $standard] standard cells to cover"
set snap_max [expr {$spare_snap_max * $dbu}]
set distance_max [expr {$spare_distance_max * $dbu}]

proc by_width {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# Build one island: its cells from the centre outwards, then its ties
set islands {}
# Centre of an island near a point: the free span nearest to it that takes
# the flip-flop, the widest spare, since dense logic leaves few such gaps
proc island_centre {target_x target_y width} {
  global free row_ys row_height
  set best {}
  set best_distance {}
  foreach y $row_ys {
    set middle [expr {$y + $row_height / 2}]
    set dy [expr {abs($middle - $target_y)}]
    if {$best ne {} && $dy >= $best_distance} {
      continue
    }
    foreach span [dict get $free $y] {
      lassign $span a b
      if {$b - $a < $width} {
        continue
      }
      set x [expr {min(max($target_x, $a + $width / 2), $b - $width / 2)}]
      set distance [expr {abs($x - $target_x) + $dy}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $middle]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc build_island {target_x target_y} {
  global block db spare_island spare_high_pins spare_tie_loads islands
  global snap_max
  set flop_width [[$db findMaster [lindex [dict get $spare_island dff] 0]] getWidth]
  lassign [free_point $target_x $target_y] centre_x centre_y
  lassign [island_centre $centre_x $centre_y $flop_width] flop_x flop_y
  set flop_first 0
  if {$flop_x ne {} && abs($flop_x - $centre_x) + abs($flop_y - $centre_y) <= $snap_max} {
    lassign [list $flop_x $flop_y] centre_x centre_y
    set flop_first 1
  }
  set index [dict size $islands]
  set prefix [format "spare_i%03d" $index]
  set cells {}
  dict for {type entry} $spare_island {
    lassign $entry master count
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${type}_$copy]
    }
  }

  # Place the gates widest first, so that the island stays compact, and the
  # flip-flop after them and the ties
  set gates {}
  set flops {}
  foreach inst $cells {
    if {[string match *_dff_* [$inst getName]]} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }
  if {$flop_first} {
    foreach inst $flops {
      place_near $inst $centre_x $centre_y
    }
  }
  # Aim the gates once more against the side that they strayed to, so that
  # their middle, which the distance bound reads, lands on the site
  global free
  set saved $free
  foreach inst [lsort -command by_width $gates] {
    place_near $inst $centre_x $centre_y
  }
  lassign [centre_of $gates] middle_x middle_y
  if {abs($middle_x - $centre_x) + abs($middle_y - $centre_y) > 3000} {
    set free $saved
    foreach inst [lsort -command by_width $gates] {
      place_near $inst [expr {2 * $centre_x - $middle_x}] [expr {2 * $centre_y - $middle_y}]
    }
  }

  # Tie every input: low, but the reset high
  set low_pins {}
  set high_pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
        continue
      }
      if {[lsearch -exact $spare_high_pins [$mterm getName]] >= 0} {
        lappend high_pins $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set ties {}
  foreach {kind master pin pins} [list low sg13g2_tielo L_LO $low_pins high sg13g2_tiehi L_HI $high_pins] {
    set groups [expr {([llength $pins] + $spare_tie_loads - 1) / $spare_tie_loads}]
    for {set group 0} {$group < $groups} {incr group} {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_${kind}_$group]
      place_near $tie $centre_x $centre_y
      set net [odb::dbNet_create $block ${prefix}_${kind}_$group]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$group * $spare_tie_loads}] [expr {($group + 1) * $spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
  }
  if {!$flop_first} {
    foreach inst $flops {
      place_near $inst $centre_x $centre_y
    }
  }
  foreach inst [concat $cells $ties] {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  dict set islands $index [list $prefix $cells $ties [centre_of $gates]]
  return $index
}

# Distance from a point to an island's centre, the middle of its gates.
# The flip-flop goes to the nearest gap that takes it.
proc island_reach {centre x y} {
  lassign $centre centre_x centre_y
  return [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
}

proc nearest_island {x y} {
  global islands
  set best {}
  dict for {index island} $islands {
    set reach [island_reach [lindex $island 3] $x $y]
    if {$best eq {} || $reach < $best} {
      set best $reach
    }
  }
  return $best
}

# Nearest free point to a point, on a row's middle line
proc free_point {target_x target_y} {
  global free row_ys row_height
  set best {}
  set best_distance {}
  foreach y $row_ys {
    set middle [expr {$y + $row_height / 2}]
    set dy [expr {abs($middle - $target_y)}]
    if {$best ne {} && $dy >= $best_distance} {
      continue
    }
    foreach span [dict get $free $y] {
      lassign $span a b
      set x [expr {min(max($target_x, $a), $b)}]
      set distance [expr {abs($x - $target_x) + $dy}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $x $middle]
        set best_distance $distance
      }
    }
  }
  return [list {*}$best $best_distance]
}

# Islands at the sites chosen from the layout of release 1.2
set site_file [open $::env(SPARES_SITES)]
set units {}
set backups {}
foreach line [split [read $site_file] "\n"] {
  if {[regexp {^unit (\S+) (\S+)$} $line -> unit prefixes]} {
    dict set units $unit [split $prefixes ,]
  } elseif {[regexp {^([0-9.]+) ([0-9.]+) backup:(\S+)$} $line -> x y unit]} {
    dict lappend backups $unit [list [expr {$x * $dbu}] [expr {$y * $dbu}]]
  } elseif {[regexp {^([0-9.]+) ([0-9.]+) (\S+)$} $line -> x y reason]} {
    build_island [expr {$x * $dbu}] [expr {$y * $dbu}]
  }
}
close $site_file
step "[dict size $islands] islands at their sites"

# Islands among each unit's cells: one counts where three of them lie
# within 25 um of its centre. A unit short of two takes a spare site.
proc unit_count {points} {
  global islands dbu
  set count 0
  dict for {index island} $islands {
    lassign [lindex $island 3] x y
    set near 0
    foreach point $points {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) <= 25 * $dbu} {
        incr near
      }
    }
    if {$near >= 3} {
      incr count
    }
  }
  return $count
}

dict for {unit prefixes} $units {
  set unit_points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend unit_points [cell_point $inst]
        break
      }
    }
  }
  set spare_sites [expr {[dict exists $backups $unit] ? [dict get $backups $unit] : {}}]
  while {[unit_count $unit_points] < 2} {
    if {[llength $spare_sites] == 0} {
      fail "fewer than two islands among the cells of $unit"
    }
    build_island {*}[lindex $spare_sites 0]
    set spare_sites [lrange $spare_sites 1 end]
    step "island [expr {[dict size $islands] - 1}] added among the cells of $unit"
  }
}

# More islands wherever a cell is still out of reach
set reaches [lmap point $points {nearest_island {*}$point}]
set added 0
while 1 {
  set worst {}
  set worst_reach 0
  foreach point $points reach $reaches {
    if {$reach > $worst_reach} {
      set worst $point
      set worst_reach $reach
    }
  }
  if {$worst_reach <= $distance_max} {
    break
  }
  if {$added >= $spare_added_max} {
    break
  }

  # Of points around the farthest cell, take the free one that brings the
  # most cells back within reach
  set beyond {}
  foreach point $points reach $reaches {
    if {$reach > $distance_max} {
      lappend beyond $point
    }
  }
  set best {}
  set best_count -1
  lassign $worst worst_x worst_y
  foreach dx {0 -50 50 -100 100} {
    foreach dy {0 -50 50 -100 100} {
      lassign [free_point [expr {$worst_x + $dx * $dbu}] [expr {$worst_y + $dy * $dbu}]] x y
      set count 0
      foreach point $beyond {
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) <= $distance_max - 10 * $dbu} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best [list $x $y]
        set best_count $count
      }
    }
  }
  set index [build_island {*}$best]
  set centre [lindex [dict get $islands $index] 3]
  set reaches [lmap point $points reach $reaches {expr {min($reach, [island_reach $centre {*}$point])}}]
  incr added
}
set spares 0
set tie_count 0
dict for {index island} $islands {
  incr spares [llength [lindex $island 1]]
  incr tie_count [llength [lindex $island 2]]
}
step [format "%d islands (%d added for reach), %d spare cells, %d ties, farthest cell %.1f um from an island's centre" \
  [dict size $islands] $added $spares $tie_count [expr {$worst_reach / double($dbu)}]]

# Put back the filler of release 1.2 wherever no new cell lies on it
proc restore_fillers {} {
  global saved_fillers route_fillers
  set block [ord::get_db_block]
  remove_fillers
  set starts {}
  set ends {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
      dict lappend cells $y [list [$box xMin] [$box xMax]]
    }
  }
  dict for {y intervals} $cells {
    set intervals [lsort -integer -index 0 $intervals]
    dict set starts $y [lmap interval $intervals {lindex $interval 0}]
    dict set ends $y [lmap interval $intervals {lindex $interval 1}]
  }
  set restored 0
  foreach entry $saved_fillers {
    lassign $entry name master x0 y x1 orient
    if {[dict exists $starts $y]} {
      set index [lsearch -bisect -integer [dict get $starts $y] [expr {$x1 - 1}]]
      if {$index >= 0 && [lindex [dict get $ends $y] $index] > $x0} {
        continue
      }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  filler_placement -prefix SPARE_FILLER_ $route_fillers
  step "[expr {[llength $saved_fillers] - $restored}] filler cells of release 1.2 give way to new cells"
}

# Power pins, then route the tie, revision and read path nets
global_connect
set nets [dict values [dict merge $edited_nets [dict create {*}[concat {*}[lmap net [touched_nets $before] {list [$net getName] $net}]]]]]
step "[llength $nets] nets to route again"
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
restore_fillers
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/spare_cells_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Repair the rebuilt read path on extracted wires, holding every cell of
# release 1.2 and every spare
proc moved_cells {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![is_filler $inst]} {
      lassign [dict get $before $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      if {$now_x != $x || $now_y != $y} {
        lappend moved $name
      }
    }
  }
  return $moved
}

# Hold the nets of release 1.2 too, since a buffer on one would change the
# connections of its cells
extract spare_cells
report_corners $corners
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set hold [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack $corner min}]]
  set setup [worst_slack [lindex $corners 0] max]
  if {$hold >= $eco_hold_target && $setup >= $eco_setup_target} {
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

  # Put back a cell of release 1.2 that the repair moved, and legalize the
  # new cells around it once more
  set moved [moved_cells $before]
  if {[llength $moved] > 0} {
    step "round $round moved [llength $moved] cells of release 1.2, put back: [lrange $moved 0 4]"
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
  set moved [moved_cells $before]
  if {[llength $moved] > 0} {
    fail "round $round moved [llength $moved] cells of release 1.2: [lrange $moved 0 4]"
  }
  foreach net [touched_nets $round_start] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  restore_fillers
  global_connect
  detailed_route -output_drc $report_dir/spare_cells_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  extract spare_cells
  report_corners $corners
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[dict exists $before_nets [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Name the repair's buffers after the read path, so that the frozen
# check's exceptions can name them apart from the buffers of release 1.2
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [is_filler $inst] || [regexp {^(spare_|revision_|u_regs\.gen_revision)} $name]} {
    continue
  }
  incr renamed
  if {![$inst rename revision_repair_$renamed]} {
    fail "could not rename $name"
  }
}
step "$renamed repair cells of the read path"

# Checks and timing reports -verbose -report_file_name $report_dir/spare_cells_check.rpt
check_supplies
set antennas [check_antennas -report_file $report_dir/spare_cells_antenna.rpt]
step "$antennas antenna violations"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/spare_cells_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/spare_cells_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/spare_cells_limits.rpt

# Island table for the reports
set table [open $build_dir/spare_islands.txt w]
dict for {index island} $islands {
  lassign $island prefix cells ties box
  lassign [centre_of $cells] x y
  puts $table [format "%s %.2f %.2f %d %d" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [llength $cells] [llength $ties]]
}
close $table

write_db $build_dir/final.odb
write_def $build_dir/final.def
step "spare cells written: [expr {[llength [$block getInsts]] - $frozen_cells}] cells more than release 1.2"
