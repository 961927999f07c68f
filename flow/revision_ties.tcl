# Revision ties beside their load

# Each revision bit's tie in use drives one gate. Put the bit's two ties
# side by side in the free gap nearest that gate, the tie in use nearer, so
# that a change of the bit moves a wire of a few um from one tie to the other.
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]

# Free gaps of the rows within a window around a point, as
# {x0 x1 y orient row_x0} in database units
proc free_gaps {x0 x1 y0 y1} {
  global block
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMin] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set used {}
    foreach inst [$block getInsts] {
      set ibox [$inst getBBox]
      if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax] || [$ibox xMax] <= $x0 || [$ibox xMin] >= $x1} {
        continue
      }
      lappend used [list [$ibox xMin] [$ibox xMax]]
    }
    set x [expr {max($x0, [$box xMin])}]
    foreach span [lsort -integer -index 0 $used] {
      lassign $span a b
      if {$a > $x} {
        lappend gaps [list $x $a [$box yMin] [$row getOrient] [$box xMin]]
      }
      set x [expr {max($x, $b)}]
    }
    set end [expr {min($x1, [$box xMax])}]
    if {$end > $x} {
      lappend gaps [list $x $end [$box yMin] [$row getOrient] [$box xMin]]
    }
  }
  return $gaps
}

# Spans from each placed pair to its gate's pin. A pair whose span meets
# another's would make the two nets cross, which Metal1 and Metal2 alone
# cannot route between the cells.
set spans {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {gen_revision\\?\[([0-9]+)\\?\]\.u_revision\.u_high$} $name -> bit]} {
    continue
  }
  set high $inst
  set low [$block findInst [string range $name 0 end-4]low]
  if {$low eq "NULL"} {
    fail "revision bit $bit has no tie-low"
  }
  set used {}
  set pins {}
  foreach {tie pin} [list $high L_HI $low L_LO] {
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend pins $iterm
      }
    }
    set used $tie
  }
  if {[llength $pins] != 1} {
    fail "revision bit $bit drives [llength $pins] gates, one expected"
  }
  set spare [expr {$used eq $high ? $low : $high}]
  set load_pin [lindex $pins 0]
  lassign [$load_pin getAvgXY] found pin_x pin_y
  set width [expr {[[$used getMaster] getWidth] + [[$spare getMaster] getWidth]}]

  # nearest gap that takes both ties, measured from the load's pin
  set reach [expr {round(60.0 * $dbu)}]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost {}
  foreach gap [free_gaps [expr {$pin_x - $reach}] [expr {$pin_x + $reach}] [expr {$pin_y - 3 * $height}] [expr {$pin_y + 2 * $height}]] {
    lassign $gap x0 x1 y orient row_x0
    set x [expr {max($x0, min($x1 - $width, $pin_x - $width))}]
    set x [expr {$row_x0 + (($x - $row_x0 + $site_step - 1) / $site_step) * $site_step}]
    if {$x + $width > $x1} {
      continue
    }
    set span [list [expr {min($x, $pin_x)}] [expr {min($y, $pin_y)}] [expr {max($x + $width, $pin_x)}] [expr {max($y + $height, $pin_y)}]]
    set crossing 0
    foreach other $spans {
      if {[overlap $span $other] > 0} {
        set crossing 1
        break
      }
    }
    if {$crossing} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
    if {$best eq {} || $cost < $best_cost} {
      set best [list $x $y $orient]
      set best_cost $cost
      set best_span $span
    }
  }
  if {$best eq {}} {
    fail "no free gap for the ties of revision bit $bit within 60 um"
  }
  lassign $best x y orient
  lappend spans $best_span

  # the tie in use nearer the pin
  if {$x + $width / 2 < $pin_x} {
    set order [list $spare $used]
  } else {
    set order [list $used $spare]
  }
  foreach tie $order {
    $tie setOrient $orient
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
  }
  incr moved
  step [format "revision bit %s: ties beside %s, %.1f um from its pin" $bit [[$load_pin getInst] getName] [expr {$best_cost / double($dbu)}]]
}
if {$moved != 8} {
  fail "$moved revision bits found, 8 expected"
}
