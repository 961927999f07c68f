# Floorplan and scan check of the placed design

source [file join [file dirname [info script]] setup.tcl]
set design $::env(CHECK_DB)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[string match *.def $design]} {
  read_def $design
} else {
  read_db $design
}
set frozen_outline [expr {[info exists ::env(FROZEN_OUTLINE)] ? $::env(FROZEN_OUTLINE) : $frozen_outline}]
source $frozen_outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set results {}
set failures 0

proc result {name passed detail} {
  global results failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  lappend results "$verdict $name: $detail"
  puts "check: $verdict $name: $detail"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Box of a plan entry in database units on the die
proc plan_box {box} {
  global core_x core_y dbu
  lassign $box x0 y0 x1 y1
  return [list [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# die, core and notch as frozen
proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > 0.005} {
      return 0
    }
  }
  return 1
}
proc box_text {box} {
  return [format "(%.2f %.2f) to (%.2f %.2f)" {*}$box]
}
lassign [dict get $plan die] frozen_die_width frozen_die_height
set frozen_die [list 0.0 0.0 $frozen_die_width $frozen_die_height]
set built_die [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
result die [same_box $built_die $frozen_die] "die [box_text $built_die] um, frozen [box_text $frozen_die] um"

lassign [dict get $plan origin] frozen_x frozen_y
set width [dict get $plan width]
set height [dict get $plan height]
set frozen_core [list $frozen_x $frozen_y [expr {$frozen_x + $width}] [expr {$frozen_y + $height}]]
set built_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
result outline [same_box $built_core $frozen_core] "core box [box_text $built_core] um, frozen [box_text $frozen_core] um"

# notch as built: the hard placement blockage at the core's northeast corner
set built_notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set built_notch [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
lassign [dict get $plan notch] nx0 ny0 nx1 ny1
set frozen_notch [list [expr {$frozen_x + $nx0}] [expr {$frozen_y + $ny0}] [expr {$frozen_x + $nx1}] [expr {$frozen_y + $ny1}]]
result notch_box [expr {$built_notch ne {} && [same_box $built_notch $frozen_notch]}] \
  "notch [expr {$built_notch eq {} ? {not found} : [box_text $built_notch]}] um, frozen [box_text $frozen_notch] um"

# Utilization of every placed standard cell over the area left by SRAMs,
# halos and the notch, with the spare cells also shown apart
set cell_area 0.0
set cells 0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isFiller]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_cells
    }
  }
}
# A design without signal wires is judged by the area that routing will add
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set growth [expr {$routed ? 1.0 : $routing_growth}]
lassign [free_area $plan] core_area blocked free
set utilization [expr {$cell_area * $growth / $free}]
set spare_text [expr {$spare_cells ? [format ", of which spares %d cells, %.0f um2, %.2f %% without them" \
  $spare_cells $spare_area [expr {100 * ($cell_area - $spare_area) * $growth / $free}]] : ""}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f %% of %.0f um2 free (%d cells, %.0f um2%s%s), target %.0f +- %.0f %%" \
    [expr {100 * $utilization}] $free $cells $cell_area [expr {$routed ? "" : [format ", routed %.0f um2" [expr {$cell_area * $growth}]]}] \
    $spare_text [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# notch free of cells, rows, wires and straps, and blocked on every layer
set notch [plan_box [dict get $plan notch]]
set intruders 0
set intruder_names {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch] && ![$inst isPad]} {
    incr intruders
    if {[llength $intruder_names] < 5} {
      lappend intruder_names [$inst getName]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
    incr intruders
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
        incr intruders
      }
    }
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set unblocked {}
foreach layer $routing_layers {
  if {[lsearch -exact $blocked_layers $layer] < 0} {
    lappend unblocked $layer
  }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $notch]} {
    set hard_blockage 1
  }
}
result notch [expr {$intruders == 0 && [llength $unblocked] == 0 && $hard_blockage}] \
  "$intruders cells, rows or straps inside [expr {[llength $intruder_names] ? "($intruder_names) " : ""}]layers not blocked: [expr {[llength $unblocked] ? $unblocked : {none}}], hard placement blockage: [expr {$hard_blockage ? {yes} : {no}}]"

# pads on their sides
set sides [dict create west $pads_west north [concat $pads_north_core $pads_north_notch] east $pads_east south $pads_south]
set misplaced {}
set pad_count 0
dict for {side keys} $sides {
  foreach key $keys {
    set inst {}
    foreach candidate [$block getInsts] {
      if {[$candidate isPad] && [regexp "u_pad_${key}\$" [$candidate getName]]} {
        set inst $candidate
      }
    }
    if {$inst eq {}} {
      lappend misplaced "$key missing"
      continue
    }
    incr pad_count
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$nearest ne $side} {
      lappend misplaced "$key on $nearest"
    }
  }
}
set notch_x [expr {[lindex $notch 0]}]
foreach key $pads_north_notch {
  foreach candidate [$block getInsts] {
    if {[$candidate isPad] && [regexp "u_pad_${key}\$" [$candidate getName]] && [[$candidate getBBox] xMin] < $notch_x} {
      lappend misplaced "$key west of the notch"
    }
  }
}
set stray_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pad {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPad] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [[$iterm getInst] getBBox]
    }
  }
  set pins [$bterm getBPins]
  if {$pad eq {} || [llength $pins] == 0} {
    incr stray_ports
    continue
  }
  set pin [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  if {abs([$pin xCenter] - [$pad xCenter]) > 100 * $dbu && abs([$pin yCenter] - [$pad yCenter]) > 100 * $dbu} {
    incr stray_ports
  }
}
result pad_sides [expr {[llength $misplaced] == 0 && $stray_ports == 0}] \
  "$pad_count pads, misplaced: [expr {[llength $misplaced] ? $misplaced : {none}}], ports away from their pads: $stray_ports"

# SRAMs fixed, unrotated and with their pins facing their lane's band
set faults {}
set srams [sram_instances]
foreach inst $srams {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {[lsearch -exact {R0 MX} $orient] < 0} {
    lappend faults "$name $orient"
    continue
  }
  if {![$inst isFixed]} {
    lappend faults "$name not fixed"
  }
  set box [$inst getBBox]
  set pin_edge [expr {$orient eq "R0" ? [$box yMin] : [$box yMax]}]
  set lane [lane_of $name]
  if {$lane < 0} {
    lassign [plan_box [dict get $plan results]] x0 y0 x1 y1
    if {$pin_edge != [$box yMin] || $y1 > $pin_edge} {
      lappend faults "$name pins do not face the results logic"
    }
    continue
  }
  lassign [plan_box [dict get $plan band $lane]] x0 y0 x1 y1
  if {!(($orient eq "R0" && abs($pin_edge - $y1) <= 1) || ($orient eq "MX" && abs($pin_edge - $y0) <= 1))} {
    lappend faults "$name pins do not face the band of lane $lane"
  }
}
result macros [expr {[llength $srams] == 2 * $lanes + 1 && [llength $faults] == 0}] \
  "[llength $srams] SRAMs, faults: [expr {[llength $faults] ? $faults : {none}}]"

# grid on TopMetal1 and TopMetal2 with Metal1 rails and Metal5 over the SRAMs,
# inside the core, where the pad connections do not reach; the landing pads
# of via stacks are shorter than 10 um and are passed over
set stray_straps 0
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set sram_boxes {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![overlaps $shape $core_box] || max([$box getDX], [$box getDY]) < 10 * $dbu} {
        continue
      }
      if {$layer eq "Metal5"} {
        set over_sram 0
        foreach sram $sram_boxes {
          if {[overlaps $shape $sram]} {
            set over_sram 1
          }
        }
        if {!$over_sram} {
          incr stray_straps
        }
      } elseif {[lsearch -exact {Metal1 TopMetal1 TopMetal2} $layer] < 0} {
        incr stray_straps
      }
    }
  }
}
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result layers [expr {$top_level <= [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel] && $stray_straps == 0 && $high_wires == 0}] \
  "signals on $signal_layers, $high_wires signal wires above $top_layer, $stray_straps supply shapes off TopMetal1, TopMetal2, Metal1 rails and Metal5 over SRAMs"

# scan chains from the sample pads to the result pads
set scan_masters {}
foreach {plain scan} $scan_swaps {
  lappend scan_masters $scan
}
# Spare flip-flops stay off the chains until a fix uses them, and one in
# use has its scan data off its tie
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set scan_registers {}
set spare_registers 0
set spares_in_use 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    if {[string match spare_* [$inst getName]] && [on_tie [$inst findITerm SCD]]} {
      incr spare_registers
    } else {
      dict set scan_registers [$inst getName] 0
      if {[string match spare_* [$inst getName]]} {
        incr spares_in_use
      }
    }
  }
}

# Next scan data pins behind a net, through buffers, inverters and lockup
# latches, each with the count of inversions on the way
proc next_scan_pin {net} {
  global lockup_master
  set todo [list [list $net 0]]
  set found {}
  set latches 0
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net inversions
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inst $inversions]
      } elseif {$master eq $lockup_master && $pin eq "D"} {
        incr latches
        lappend todo [list [[$inst findITerm Q] getNet] $inversions]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend todo [list [[$inst findITerm X] getNet] $inversions]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend todo [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return [list $found $latches]
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [pad_core_net smp_i[expr {2 * $chain}]]
  set count 0
  set lockups 0
  set last {}
  while {1} {
    lassign [next_scan_pin $net] next latches
    incr lockups $latches
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after $count registers"
      break
    }
    lassign [lindex $next 0] inst inversions
    set name [$inst getName]
    if {$inversions % 2} {
      lappend chain_faults "chain $chain inverts its data before $name"
    }
    if {![dict exists $scan_registers $name] || [dict get $scan_registers $name] != 0} {
      lappend chain_faults "chain $chain meets $name twice or off the list"
      break
    }
    dict set scan_registers $name [expr {$chain + 1}]
    incr count
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $count
  if {$last ne {}} {
    set q_net [[$last findITerm Q] getNet]
    set readers {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers [[$iterm getMTerm] getName]
      }
    }
    if {$readers eq {D}} {
      lappend chain_faults "chain $chain ends on [$last getName], which may be a synchronizer's first stage"
    }
  }
  puts "check: chain $chain holds $count registers and $lockups lockup latches"
}
set unchained 0
dict for {name chain} $scan_registers {
  if {$chain == 0} {
    incr unchained
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set total 0
foreach length $lengths {
  incr total $length
}
set mean [expr {$total / double([llength $lengths])}]
set spread [expr {$mean > 0 ? ($longest - $shortest) / $mean : 1.0}]
result scan [expr {[llength $lengths] == $scan_chains && $mean > 0 && $spread <= $scan_balance && $unchained == 0 && [llength $chain_faults] == 0}] \
  [format "%d chains of %s registers, spread %.1f %% (limit %.0f %%), %d registers in no chain, %d spare flip-flops apart, %d in use, faults: %s" \
    [llength $lengths] [join $lengths ", "] [expr {100 * $spread}] [expr {100 * $scan_balance}] $unchained $spare_registers $spares_in_use \
    [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "none"}]]

# report
set out [open $::env(CHECK_REPORT) w]
puts $out [join $results \n]
close $out
if {$failures > 0} {
  puts "check: ERROR: $failures of [llength $results] floorplan and scan checks failed"
  exit 1
}
puts "check: all [llength $results] floorplan and scan checks passed"
