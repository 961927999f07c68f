# Spare cell islands at placement

source $flow_dir/spare_settings.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Row spans in um, lowest row first
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [expr {[$box yMin] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [$row getOrient]]
}
set row_list [lsort -real -index 0 $row_list]
set row_spans {}
foreach entry $row_list {
  lassign $entry y x0 x1 orient
  dict lappend row_spans $y [list $x0 $x1 $orient]
}
set row_ys [dict keys $row_spans]

# Sample every row at spare_sample_step, in core coordinates
set samples {}
dict for {y spans} $row_spans {
  foreach span $spans {
    lassign $span x0 x1
    for {set x [expr {$x0 + $spare_sample_step / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_sample_step}]} {
      lappend samples [list [expr {$x - $core_x0}] [expr {$y + $row_height / 2.0 - $core_y0}]]
    }
  }
}
set uncovered [dict create]
set index 0
foreach point $samples {
  dict set uncovered $index $point
  incr index
}
step "[llength $samples] row points to cover within $spare_cover_radius um"

# Island width: the wider of its two rows
set island_masters {}
dict for {type entry} $spare_island {
  lassign $entry master count
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend island_masters $type $copy $master
  }
}
set low_inputs 0
set high_inputs 0
foreach {type copy master} $island_masters {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[lsearch -exact $spare_high_pins [$mterm getName]] >= 0} {
      incr high_inputs
    } else {
      incr low_inputs
    }
  }
}
set tie_counts [list low [expr {($low_inputs + $spare_tie_loads - 1) / $spare_tie_loads}] \
  high [expr {($high_inputs + $spare_tie_loads - 1) / $spare_tie_loads}]]

# Upper row: the flip-flop and the widest gates; lower row: the rest and the ties
proc master_width {master} {
  global db dbu
  return [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
}
set upper {}
set lower {}
set upper_width 0.0
set lower_width 0.0
set by_width {}
foreach {type copy master} $island_masters {
  lappend by_width [list $type $copy $master [master_width $master]]
}
foreach item [lsort -real -decreasing -index 3 $by_width] {
  lassign $item type copy master width
  if {$upper_width <= $lower_width} {
    lappend upper [list ${type}_$copy $master]
    set upper_width [expr {$upper_width + $width}]
  } else {
    lappend lower [list ${type}_$copy $master]
    set lower_width [expr {$lower_width + $width}]
  }
}
dict for {level count} $tie_counts {
  set master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
  for {set group 0} {$group < $count} {incr group} {
    lappend lower [list tie_${level}_$group $master]
    set lower_width [expr {$lower_width + [master_width $master]}]
  }
}
set island_width [snap_up [expr {max($upper_width, $lower_width)}] $site_width]
step [format "island of %d gates and %d ties, %.2f um wide in two rows" \
  [expr {[llength $island_masters] / 3}] [expr {[llength $lower] + [llength $upper] - [llength $island_masters] / 3}] $island_width]

# Free span of a row at a height (die um) that holds x0..x1, or {}
proc row_holds {y x0 x1} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return {}
  }
  foreach span [dict get $row_spans $y] {
    lassign $span span_x0 span_x1 orient
    if {$span_x0 <= $x0 + 1e-6 && $x1 <= $span_x1 + 1e-6} {
      return $orient
    }
  }
  return {}
}

# Lowest-cost island site for a target in core coordinates: two adjacent
# rows that both hold the island, clear of the islands already placed
set island_boxes {}
proc island_site {target_x target_y} {
  global row_ys row_height site_width island_width core_x0 core_y0 island_boxes row_spans
  set die_x [expr {$target_x + $core_x0}]
  set die_y [expr {$target_y + $core_y0}]
  set best {}
  set best_cost 1e18
  set count [llength $row_ys]
  for {set r 0} {$r < $count - 1} {incr r} {
    set y [lindex $row_ys $r]
    set y_above [lindex $row_ys [expr {$r + 1}]]
    if {abs($y_above - $y - $row_height) > 0.01} {
      continue
    }
    set dy [expr {abs($y + $row_height - $die_y)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach span [dict get $row_spans $y] {
      lassign $span span_x0 span_x1
      set x [expr {$die_x - $island_width / 2.0}]
      set x [expr {max($x, $span_x0)}]
      set x [expr {min($x, $span_x1 - $island_width)}]
      set x [expr {$span_x0 + floor(($x - $span_x0) / $site_width + 1e-6) * $site_width}]
      if {$x < $span_x0 - 1e-6 || $x + $island_width > $span_x1 + 1e-6} {
        continue
      }
      if {[row_holds $y_above $x [expr {$x + $island_width}]] eq {}} {
        continue
      }
      set box [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}] $y_above]
      set clear 1
      foreach other $island_boxes {
        if {[overlap $box $other] > 0} {
          set clear 0
          break
        }
      }
      if {!$clear} {
        continue
      }
      set cost [expr {abs($x + $island_width / 2.0 - $die_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $box
      }
    }
  }
  return $best
}

# Build one island in a box of two rows
proc build_island {box} {
  global block db dbu upper lower spare_island spare_high_pins spare_tie_loads
  lassign $box x0 y0 x1 y1 y_above
  set number [format "spare_i%03d" [llength $::island_boxes]]
  set cells {}
  set ties {}
  foreach {row_items row_y} [list $lower $y0 $upper $y_above] {
    set orient [row_holds $row_y $x0 $x1]
    set x $x0
    foreach item $row_items {
      lassign $item suffix master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${number}_$suffix]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth] / double($dbu)}]
      if {[string match tie_* $suffix]} {
        lappend ties $inst
      } else {
        lappend cells $inst
      }
    }
  }

  # Tie every input: low, but the reset high
  set pins [dict create low {} high {}]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set level [expr {[lsearch -exact $spare_high_pins [$mterm getName]] >= 0 ? "high" : "low"}]
      dict lappend pins $level $iterm
    }
  }
  foreach tie $ties {
    regexp {tie_(low|high)_([0-9]+)$} [$tie getName] -> level group
    set net [odb::dbNet_create $block ${number}_${level}_$group]
    [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
    set first [expr {$group * $spare_tie_loads}]
    foreach iterm [lrange [dict get $pins $level] $first [expr {$first + $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }

  # Keep the gates, ties and tie nets from repair. The flip-flop stays
  # free, since the clock tree builder stops on a flip-flop that is kept.
  foreach inst [concat $cells $ties] {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lappend ::island_boxes [lrange $box 0 3]
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Row points within reach of a centre (die um), in Manhattan distance
proc reached {centre} {
  global uncovered spare_cover_radius core_x0 core_y0
  lassign $centre cx cy
  set cx [expr {$cx - $core_x0}]
  set cy [expr {$cy - $core_y0}]
  set keys {}
  dict for {key point} $uncovered {
    lassign $point x y
    if {abs($x - $cx) + abs($y - $cy) <= $spare_cover_radius} {
      lappend keys $key
    }
  }
  return $keys
}

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Islands on the lattice that tiles the plane with Manhattan circles: rows
# one radius apart, centres two radii apart in a row and shifted by one
# radius from row to row. Each goes to the nearest site, and is kept where
# it reaches row points that no island before it reaches.
set centres {}
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set r $spare_cover_radius
for {set k 0} {$k * $r <= $core_height + $r} {incr k} {
  for {set x [expr {($k % 2) * $r}]} {$x <= $core_width + $r} {set x [expr {$x + 2 * $r}]} {
    set box [island_site [expr {min($x, $core_width)}] [expr {min($k * $r, $core_height)}]]
    if {$box eq {}} {
      continue
    }
    set keys [reached [box_centre $box]]
    if {[llength $keys] < $spare_min_reach} {
      continue
    }
    lappend centres [build_island $box]
    foreach key $keys {
      dict unset uncovered $key
    }
  }
}
step "[llength $centres] islands on the lattice, [dict size $uncovered] row points still out of reach"

# One more island for the lowest row point still out of reach, at the site
# near it that reaches it and the most other such points
while {[dict size $uncovered] > 0} {
  set first {}
  dict for {key point} $uncovered {
    if {$first eq {} || [lindex $point 1] < [lindex $first 1 1] ||
        ([lindex $point 1] == [lindex $first 1 1] && [lindex $point 0] < [lindex $first 1 0])} {
      set first [list $key $point]
    }
  }
  lassign $first key point
  lassign $point x y
  set best {}
  set best_keys {}
  foreach dx [list 0.0 [expr {$r / 2.0}] [expr {-$r / 2.0}]] {
    foreach dy [list 0.0 [expr {$r / 2.0}]] {
      set box [island_site [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$box eq {}} {
        continue
      }
      set keys [reached [box_centre $box]]
      if {[lsearch -exact $keys $key] >= 0 && [llength $keys] > [llength $best_keys]} {
        set best $box
        set best_keys $keys
      }
    }
  }
  if {$best eq {}} {
    fail [format "no island site reaches row point %.1f %.1f" $x $y]
  }
  set box $best
  set keys $best_keys
  lappend centres [build_island $box]
  foreach key $keys {
    dict unset uncovered $key
  }
}

# island table for the reports
set table [open $report_dir/spare_islands.txt w]
puts $table "island centre_x_um centre_y_um"
set number 0
foreach centre $centres {
  puts $table [format "spare_i%03d %.2f %.2f" $number {*}$centre]
  incr number
}
close $table
set spare_cells [expr {[llength $centres] * ([llength $upper] + [llength $lower])}]
step [format "%d islands, %d spare cells with their ties, every row point within %.0f um of an island centre in Manhattan distance" \
  [llength $centres] $spare_cells $spare_cover_radius]
