# Clock tree balance

# Wires under the balance: estimated from the placement before routing, or
# the extraction that the caller has read, which a resize leaves in place
set clock_wires placement

proc update_clock_wires {} {
  if {$::clock_wires eq "placement"} {
    estimate_parasitics -placement
  }
}

proc inst_point {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc clock_gates {} {
  global cts_gate_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $cts_gate_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Balance the tree by the project's measure of skew: the latest rising
# arrival at the slow corner at every sink, in the shift mode's topology, in
# which the scan clock enters every domain through its mux from the core_clk
# pad, so that the core clock and every muxed domain are balanced together.
# The builder balances its branches coarsely. Each leaf group (the sinks of
# one driver) whose mean arrival lies more than the tolerance off the middle
# of all sinks has its driver made one size smaller or larger, and a group
# that is early by more than a smaller driver can make up gets a buffer in
# front. SRAM clock pins are held inside their own bound (see below).
proc set_test_mode {value} {
  foreach pin [concat [get_ports test_mode] [get_pins -quiet {u_pads.u_pad_test_mode/p2c u_pads/u_pad_test_mode/p2c}]] {
    unset_case_analysis $pin
    set_case_analysis $value $pin
  }
}

proc is_clock_cell {master} {
  global cts_gate_pattern
  return [expr {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] || [string match $cts_gate_pattern $master] || [string match sg13g2_mux2* $master]}]
}

# Sinks below a net, each as {pin driver}, through buffers, inverters, gates
# and muxes
proc tree_sinks {net} {
  set found {}
  set driver [[$net getFirstOutput] getInst]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_cell $master]} {
      set out [output_iterm $inst]
      if {$out ne "NULL"} {
        set found [concat $found [tree_sinks [$out getNet]]]
      }
    } else {
      lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $driver]
    }
  }
  return $found
}

# Latest arrival of the clock's rising edge at the slow corner, as the clock
# report reads it: a pin behind an odd count of inverters sees it as a fall
proc rising_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  foreach late [list $rise_late $fall_late] {
    if {[string is double -strict $late]} {
      return $late
    }
  }
  return {}
}

proc sink_arrivals {sinks} {
  set arrivals {}
  foreach sink $sinks {
    set pin [get_pins -quiet [lindex $sink 0]]
    if {[llength $pin] == 0} {
      continue
    }
    set arrival [rising_arrival $pin]
    if {$arrival ne {}} {
      lappend arrivals [list [lindex $sink 0] [lindex $sink 1] $arrival]
    }
  }
  return $arrivals
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc spread_text {arrivals} {
  set values [lsort -real [lmap entry $arrivals {lindex $entry 2}]]
  return [format "%d sinks %.3f to %.3f ns, skew %.3f ns, middle %.3f ns" [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [median $values]]
}

proc sram_pin {pin_name} {
  global sram_masters
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  return [expr {$inst ne "NULL" && [lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0}]
}

# One size step of a buffer or inverter, or {} at the end of its family
proc next_size {master step} {
  set sizes {1 2 4 8 16}
  if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
    return {}
  }
  set index [expr {[lsearch -exact $sizes $size] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return {}
  }
  return ${family}_[lindex $sizes $index]
}

# The tree as nodes: each clock cell with the cells and sinks it drives
proc tree_nodes {net parent {muxed 0}} {
  global node_children node_sinks node_parent muxed_of node_muxed
  set driver [[$net getFirstOutput] getInst]
  set name [$driver getName]
  if {[string match sg13g2_mux2* [[$driver getMaster] getName]]} {
    set muxed 1
  }
  set node_muxed($name) $muxed
  set node_children($name) {}
  set node_sinks($name) {}
  set node_parent($name) $parent
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[is_clock_cell [[$inst getMaster] getName]]} {
      set out [output_iterm $inst]
      if {$out ne "NULL"} {
        lappend node_children($name) [$inst getName]
        tree_nodes [$out getNet] $name $muxed
      }
    } else {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend node_sinks($name) $pin
      set muxed_of($pin) $muxed
    }
  }
}

# Least, greatest and summed arrival and sink count below a node
proc node_span {name} {
  global node_children node_sinks arrival_of span_of
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin $node_sinks($name) {
    if {[info exists arrival_of($pin)]} {
      set value $arrival_of($pin)
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  foreach child $node_children($name) {
    lassign [node_span $child] child_low child_high child_sum child_count
    if {$child_count > 0} {
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
    }
  }
  set span_of($name) [list $low $high $sum $count]
  return $span_of($name)
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc measure_tree {root_net} {
  global node_children node_sinks node_parent arrival_of span_of
  array unset node_children
  array unset node_sinks
  array unset node_parent
  array unset arrival_of
  array unset span_of
  tree_nodes $root_net {}
  update_clock_wires
  set values {}
  foreach name [array names node_sinks] {
    foreach pin $node_sinks($name) {
      set arrival [rising_arrival [get_pins $pin]]
      if {$arrival ne {}} {
        set arrival_of($pin) $arrival
        lappend values $arrival
      }
    }
  }
  node_span [[[$root_net getFirstOutput] getInst] getName]
  return $values
}

# Sinks below a node
proc node_pins {name} {
  global node_children node_sinks
  set pins $node_sinks($name)
  foreach child $node_children($name) {
    set pins [concat $pins [node_pins $child]]
  }
  return $pins
}

# How far one sink lies past its bound, in ns: SRAM clock pins have their
# own bound, every other sink the window about the middle
proc pin_excess {pin value} {
  global bounds sram_of muxed_of
  if {![info exists sram_of($pin)]} {
    set sram_of($pin) [sram_pin $pin]
  }
  lassign [expr {$sram_of($pin) ? [dict get $bounds sram] : [dict get $bounds window]}] low high
  if {[info exists muxed_of($pin)] && $muxed_of($pin)} {
    set low [expr {$low + [dict get $bounds mux_bias]}]
    set high [expr {$high + [dict get $bounds mux_bias]}]
  }
  return [expr {max(0.0, $low - $value) + max(0.0, $value - $high)}]
}

# How far a set of sinks reaches past their bounds, and the new arrivals
proc window_excess {pins} {
  set excess 0.0
  set fresh {}
  foreach pin $pins {
    set value [rising_arrival [get_pins $pin]]
    if {$value eq {}} {
      continue
    }
    dict set fresh $pin $value
    set excess [expr {$excess + [pin_excess $pin $value]}]
  }
  return [list $excess $fresh]
}

# Clock arrival at a pin and whether the pin carries the clock inverted:
# {late_ns inverted}, or {} where no clock reaches it
proc clock_polarity {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 -scene slow $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  if {[string is double -strict $rise_late]} {
    return [list $rise_late 0]
  }
  if {[string is double -strict $fall_late]} {
    return [list $fall_late 1]
  }
  return {}
}

# The nets of a clock's buffer network below a net, through buffers and
# inverters only
proc buffer_network {net} {
  set nets [list $net]
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set out [output_iterm $inst]
      if {$out ne "NULL"} {
        set nets [concat $nets [buffer_network [$out getNet]]]
      }
    }
  }
  return $nets
}

# Hang each SRAM's clock gate on the tree net whose arrival, plus the gate's
# own delay, puts the SRAM clock pin nearest the middle of its bound. The
# builder treats a gate with one SRAM behind it like a register, so the
# SRAM pin ends a gate's delay (about 0.2 ns at the slow corner) after the
# registers. Candidates are buffer outputs of the same polarity within reach
# that drive fewer than the fanout limit. With outside_only set, a gate
# whose SRAM pin already lies inside its bound stays where it is.
proc hang_sram_gates {root_net middle sram_early sram_late reach fanout_limit {outside_only 0}} {
  set block [ord::get_db_block]
  set target [expr {$middle + ($sram_late - $sram_early) / 2.0}]
  set moved 0
  set changed {}
  foreach gate [clock_gates] {
    set out [output_iterm $gate]
    if {$out eq "NULL"} {
      continue
    }
    set loads [load_iterms [$out getNet]]
    if {[llength $loads] != 1 || ![sram_pin "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"]} {
      continue
    }
    set sram [lindex $loads 0]
    set clk [$gate findITerm CLK]
    set now [clock_polarity [get_pins "[$gate getName]/CLK"]]
    set pin_now [clock_polarity [get_pins "[[$sram getInst] getName]/[[$sram getMTerm] getName]"]]
    if {$now eq {} || $pin_now eq {}} {
      continue
    }
    set offset [expr {[lindex $pin_now 0] - $middle}]
    if {$outside_only && $offset >= -$sram_early && $offset <= $sram_late} {
      continue
    }
    set gate_delay [expr {[lindex $pin_now 0] - [lindex $now 0]}]
    # candidate nets: the buffer network of the gate's own clock, from the
    # first cell up that is no buffer or inverter (a pad, mux or gate)
    set top [$clk getNet]
    while {1} {
      set driver [[$top getFirstOutput] getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      set top [[clock_input $driver] getNet]
    }
    set taps [buffer_network $top]
    set want [expr {$target - $gate_delay}]
    lassign [inst_point $gate] gx gy
    set best {}
    set best_cost [expr {abs([lindex $now 0] - $want)}]
    foreach net $taps {
      set tap_out [$net getFirstOutput]
      set inst [$tap_out getInst]
      if {$net eq [$clk getNet] || [llength [load_iterms $net]] >= $fanout_limit} {
        continue
      }
      lassign [inst_point $inst] tx ty
      if {abs($tx - $gx) + abs($ty - $gy) > $reach} {
        continue
      }
      set arrival [clock_polarity [get_pins "[$inst getName]/[[$tap_out getMTerm] getName]"]]
      if {$arrival eq {} || [lindex $arrival 1] != [lindex $now 1]} {
        continue
      }
      # the wire to the gate adds about its share of a stage
      set cost [expr {abs([lindex $arrival 0] - $want)}]
      if {$cost < $best_cost - 0.02} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne {}} {
      lappend changed [$clk getNet] $best
      $clk disconnect
      $clk connect $best
      incr moved
    }
  }
  update_clock_wires
  step "$moved SRAM clock gates hung where their SRAM pin meets its bound"
  return $changed
}

# Balance: in each round, walk down from the root to the highest nodes whose
# sinks all lie on one side of the middle and past the window, and try one
# step on each: a size smaller, or a buffer in front where the whole
# subtree is early by more than a buffer's delay, where early; a size larger
# where late. A gate or mux steps through the buffer that drives it alone.
# A step is kept only if it brings the sinks of the node's parent (or of the
# node, below a large parent) closer into the window, together with any
# watched pins.
proc balance_tree {root_net rounds window pad_cell pad_min sram_early sram_late mux_bias {watched {}}} {
  global node_children node_sinks node_parent arrival_of span_of node_muxed
  set block [ord::get_db_block]
  set_test_mode 1
  set root [[[$root_net getFirstOutput] getInst] getName]
  set resized 0
  set padded 0
  set tried 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set values [measure_tree $root_net]
    set sorted [lsort -real $values]
    set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
    step [format "balance round %d: %d sinks %.3f to %.3f ns, skew %.3f ns, middle %.3f ns" $round \
      [llength $sorted] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] $middle]
    if {$round > $rounds} {
      break
    }
    set low_limit [expr {$middle - $window}]
    set high_limit [expr {$middle + $window}]
    global bounds
    set bounds [dict create window [list $low_limit $high_limit] \
      sram [list [expr {$middle - $sram_early}] [expr {$middle + $sram_late}]] mux_bias $mux_bias]
    set kept 0
    set queue [list $root]
    while {[llength $queue] > 0} {
      set name [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lassign $span_of($name) low high sum count
      if {$count == 0} {
        continue
      }
      set mean [expr {$sum / $count}]
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set sram [expr {[llength $node_sinks($name)] == 1 && [sram_pin [lindex $node_sinks($name) 0]]}]
      # a muxed domain aims the bias later than the core clock's tree
      set shift [expr {$node_muxed($name) ? $mux_bias : 0.0}]
      set early_limit [expr {($sram ? $middle - $sram_early : $low_limit) + $shift}]
      set late_limit [expr {($sram ? $middle + $sram_late : $high_limit) + $shift}]
      set centre [expr {$middle + $shift}]
      set move 0
      if {$sram} {
        set move [expr {$low < $early_limit ? -1 : ($high > $late_limit ? 1 : 0)}]
      } elseif {$high < $centre && $low < $early_limit} {
        set move -1
      } elseif {$low > $centre && $high > $late_limit} {
        set move 1
      }
      if {$move == 0 || $name eq $root} {
        set queue [concat $queue $node_children($name)]
        continue
      }
      set target $inst
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        set in [clock_input $inst]
        set parent [[[$in getNet] getFirstOutput] getInst]
        if {([llength [load_iterms [$in getNet]]] == 1 || $sram) && [regexp {^sg13g2_(buf|inv)_} [[$parent getMaster] getName]]} {
          set target $parent
        }
      }
      set target_master [[$target getMaster] getName]
      # the sinks that the step moves: the parent's, or the node's own
      set judged [node_pins $name]
      if {$node_parent($name) ne {}} {
        set wider [node_pins $node_parent($name)]
        if {[llength $wider] <= 600} {
          set judged $wider
        }
      }
      if {[llength $watched] > 0} {
        set judged [lsort -unique [concat $judged $watched]]
      }
      set before 0.0
      foreach pin $judged {
        if {[info exists arrival_of($pin)]} {
          set before [expr {$before + [pin_excess $pin $arrival_of($pin)]}]
        }
      }
      # steps to try, the likelier first: an early subtree is slowed by a
      # buffer in front or a smaller driver, a late one sped up by a larger
      # one; behind a weak clock gate a larger first cell slows the gate
      set tries {}
      if {$move < 0 && $centre - $mean >= $pad_min} {
        lappend tries pad
      }
      if {[regexp {^sg13g2_(buf|inv)_} $target_master]} {
        foreach size_step [list $move [expr {-$move}]] {
          set next [next_size $target_master $size_step]
          if {$next ne {}} {
            lappend tries $next
          }
        }
      }
      set done 0
      foreach try $tries {
        if {$try eq "pad"} {
          set in [clock_input $inst]
          set buffer [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "$name/[[$in getMTerm] getName]"] \
            -location [inst_point $inst] -buffer_name clk_balance -net_name clk_balance_net]
          set undo [list buffer [get_full_name $buffer]]
        } else {
          replace_cell [$target getName] $try
          set undo [list size [$target getName] $target_master]
        }
        update_clock_wires
        incr tried
        lassign [window_excess $judged] after fresh
        if {[info exists ::env(CTS_TRIAL_DEBUG)]} {
          step [format "try %s %s %d sinks %.3f..%.3f: %s, judged %d, excess %.3f -> %.3f" $name $master $count $low $high $try [llength $judged] $before $after]
        }
        if {$after < $before - 0.001} {
          dict for {pin value} $fresh {
            set arrival_of($pin) $value
          }
          incr kept
          if {$try eq "pad"} {
            incr padded
          } else {
            incr resized
          }
          set done 1
          break
        }
        if {$try eq "pad"} {
          remove_buffers [list [lindex $undo 1]]
        } else {
          replace_cell [$target getName] $target_master
        }
        update_clock_wires
      }
      if {!$done} {
        set queue [concat $queue $node_children($name)]
      }
    }
    if {$kept == 0} {
      break
    }
  }
  step "balanced: $tried steps tried, $resized drivers resized and $padded buffers added"
  set_test_mode 0
}
