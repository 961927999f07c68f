# Scan chains by location

set block [ord::get_db_block]
set scan_masters {}
foreach {plain scan} $scan_swaps {
  lappend scan_masters $scan
}

# Driver of a net's signal, as {instance pin}, or {} for a port or none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] $iterm]
    }
  }
  return {}
}

# Clock branch of a register: the first cell up its clock net that is no
# buffer or inverter, with the count of inversions on the way
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return "port [$net getName] $inversions"
    }
    set cell [lindex $driver 0]
    set master [[$cell getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master -> kind]} {
      return "[$cell getName] $inversions"
    }
    if {[string match *inv $kind]} {
      incr inversions
    }
    set net [[$cell findITerm A] getNet]
  }
}

# A register whose only reader is the data pin of another register may be
# the first stage of a synchronizer, and must not end a chain
proc feeds_register_only {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"}]
}

# A register clocked through an odd count of inverters takes the falling edge
proc falling_edge {inst} {
  return [expr {[lindex [clock_branch $inst] end] % 2 == 1}]
}

# The register whose data pin reads a register's output
proc data_load {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Net behind buffers and inverters, with their count
proc through_buffers {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {}} {
      return [list $net $inversions]
    }
    set cell [lindex $driver 0]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName] -> kind]} {
      return [list $net $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$cell findITerm A] getNet]
  }
}

# The test-mode mux before a result pad, and its input pin that the RTL
# wires straight to the scan input
proc bypass_pin {scan_in out_net} {
  set driver [net_driver [lindex [through_buffers $out_net] 0]]
  if {$driver eq {}} {
    return {}
  }
  set mux [lindex $driver 0]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lassign [through_buffers [$iterm getNet]] source inversions
      if {$source eq $scan_in && $inversions % 2 == 0} {
        return $iterm
      }
    }
  }
  return {}
}

# Registers with place and clock branch. Spare flip-flops keep their
# inputs tied and stay out of the chains.
set branches {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0 || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend branches [clock_branch $inst] [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set register_count 0
dict for {branch members} $branches {
  incr register_count [llength $members]
}
step "$register_count scan registers on [dict size $branches] clock branches"

# order each branch in rows of 40 um, west to east and back, and the
# branches from north to south by their centre
set bin 40.0
set ordered {}
dict for {branch members} $branches {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 2]}]
  }
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {int((10000.0 - $y) / $bin)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  set insts {}
  foreach entry $keyed {
    lappend insts [lindex $entry 2]
  }
  lappend ordered [list [expr {$sum / [llength $members]}] $branch $insts]
}
set ordered [lsort -real -decreasing -index 0 $ordered]
set sequence {}
set branch_of {}
foreach entry $ordered {
  foreach inst [lindex $entry 2] {
    lappend sequence $inst
    dict set branch_of $inst [lindex $entry 1]
  }
}

# Keep a register whose only reader is another register's data pin right
# ahead of that register, on the same branch. A synchronizer's first stage
# then feeds its second stage alone, with the scan path on the same net.
set follower {}
set led {}
foreach inst $sequence {
  if {![feeds_register_only $inst]} {
    continue
  }
  set next [data_load $inst]
  if {[dict exists $branch_of $next] && [dict get $branch_of $next] eq [dict get $branch_of $inst]} {
    dict set follower $inst $next
    dict set led $next 1
  }
}
set paired {}
set emitted {}
foreach inst $sequence {
  if {[dict exists $led $inst] || [dict exists $emitted $inst]} {
    continue
  }
  while {$inst ne {} && ![dict exists $emitted $inst]} {
    lappend paired $inst
    dict set emitted $inst 1
    set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : {}}]
  }
}
foreach inst $sequence {
  if {![dict exists $emitted $inst]} {
    lappend paired $inst
  }
}
set sequence $paired
step "[dict size $follower] registers kept ahead of the register they feed"

# Cut the sequence into equal chains, the northmost on the last scan input,
# and never between a register and the one it feeds
set chains {}
set falling_count {}
set cuts [list 0]
for {set piece 1} {$piece < $scan_chains} {incr piece} {
  set cut [expr {$piece * $register_count / $scan_chains}]
  while {$cut < $register_count && [dict exists $follower [lindex $sequence [expr {$cut - 1}]]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $register_count
for {set piece 0} {$piece < $scan_chains} {incr piece} {
  set first [lindex $cuts $piece]
  set last [expr {[lindex $cuts [expr {$piece + 1}]] - 1}]
  set chain [lrange $sequence $first $last]

  # Put falling-edge registers at the chain's head. There they take the
  # scan input half a cycle after it changes, and none of them launches the
  # scan output on the falling edge, which the tester's output budget forbids.
  set falling {}
  set rising {}
  foreach inst $chain {
    if {[falling_edge $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat $falling $rising]
  dict set falling_count [expr {$scan_chains - 1 - $piece}] [llength $falling]

  # move a possible synchronizer stage away from the chain's end
  set end [expr {[llength $chain] - 1}]
  set swap $end
  while {$swap > 0 && [feeds_register_only [lindex $chain $swap]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set held [lindex $chain $end]
    lset chain $end [lindex $chain $swap]
    lset chain $swap $held
  }
  dict set chains [expr {$scan_chains - 1 - $piece}] $chain
}

# Output net of a register, made where only the inverted output was used
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

# tie cell for the latches' reset
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockup [[ord::get_db] findMaster $lockup_master]

# Put a lockup latch between two registers on different clock branches,
# clocked low by the launching register, and return its output net
proc insert_lockup {from to index} {
  global block tie_master lockup
  set name "scan_lockup_$index"
  set latch [odb::dbInst_create $block $lockup $name]
  set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign [$to getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $out
}

# stitch each chain from its sample pad to its result pad
set lockups 0
dict for {index chain} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [pad_core_net smp_i[expr {2 * $index}]]
  set scan_out_pad [pad_core_net res_data$index]

  # the RTL wires scan_in straight to the test-mode side of the output mux
  set bypass [bypass_pin $scan_in $scan_out_pad]
  if {$bypass eq {}} {
    fail "chain $index: no test-mode mux from [$scan_in getName] to res_data$index"
  }

  set previous {}
  set data $scan_in
  foreach inst $chain {
    # A falling-edge register hands on half a cycle early, so it needs no lockup
    if {$previous ne {} && [dict get $branch_of $previous] ne [dict get $branch_of $inst] && ![falling_edge $previous]} {
      set data [insert_lockup $previous $inst $lockups]
      incr lockups
    }
    [$inst findITerm SCD] connect $data
    set data [output_net $inst]
    set previous $inst
  }
  $bypass disconnect
  $bypass connect $data
  step "chain $index: [llength $chain] registers from [$scan_in getName] to res_data$index, [dict get $falling_count $index] on the falling edge"
}
step "$lockups lockup latches"
