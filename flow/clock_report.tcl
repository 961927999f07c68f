# Clock tree report

source [file join [file dirname [info script]] setup.tcl]
set corners {slow fast}
set mode $::env(CLOCK_MODE)
set out_dir $::env(CLOCK_OUT)
file mkdir $out_dir
read_views $corners
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC_FILES)
} else {
  read_constraints $::env(SDC_FILES)
}
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers

# Read the sign-off extraction where it is given, else estimate the wires
# from the placement.
set spef_slow [expr {[info exists ::env(CLOCK_SPEF_SLOW)] ? $::env(CLOCK_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(CLOCK_SPEF_FAST)] ? $::env(CLOCK_SPEF_FAST) : ""}]
if {$spef_slow ne "" && $spef_fast ne ""} {
  step "reading parasitics $spef_slow and $spef_fast"
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# per-instance power of the workload, watts by instance name
set power_table {}
set power_file [expr {[info exists ::env(CLOCK_POWER)] ? $::env(CLOCK_POWER) : ""}]
if {$power_file ne "" && $mode eq "func"} {
  set file [open $power_file]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set power_table [lindex $fields 0] [lindex $fields 5]
  }
  close $file
  step "read the power of [dict size $power_table] instances from $power_file"
}

set block [ord::get_db_block]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]
}

proc is_gate {master} {
  return [regexp {^sg13g2_s?lgcp} $master]
}

proc is_mux {master} {
  return [regexp {^sg13g2_mux2} $master]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc carries {pin_name clock} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return 0
  }
  foreach found [get_property $pin clocks] {
    if {[get_full_name $found] eq $clock} {
      return 1
    }
  }
  return 0
}

# Walk a clock net down to its sinks. Every buffer and inverter adds a level,
# and each clock gate or mux that passes the clock opens a branch of its own.
proc walk {net clock level branch parent} {
  global cells sinks gate_pins
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master]} {
      dict set cells $name [list $clock $master $level $branch $inst $parent]
      set next [output_net $inst]
      if {$next ne "NULL"} {
        walk $next $clock [expr {$level + 1}] $branch $name
      }
    } elseif {[is_gate $master] && $pin eq "CLK"} {
      dict set cells $name [list $clock $master $level $name $inst $parent]
      lappend gate_pins [list $clock $name $pin $master $level $branch $inst $parent]
      walk [output_net $inst] $clock $level $name $name
    } elseif {[is_mux $master] && [string match A* $pin]} {
      set output "[$inst getName]/X"
      if {[carries $output $clock]} {
        dict set cells $name [list $clock $master $level $name $inst $parent]
        walk [output_net $inst] $clock $level $name $name
      }
    } else {
      lappend sinks [list $clock $name $pin $master $level $branch $inst $parent]
    }
  }
}

# Arrival of one edge of the clock's source at a pin, the earliest and the
# latest at one corner, less that edge's time at the source. Behind an odd
# count of inverters the pin sees the opposite transition.
proc arrival {pin_name corner clock edge} {
  global edge_times
  sta::redirect_string_begin
  report_arrival -digits 4 -scene $corner $pin_name
  set text [sta::redirect_string_end]
  set mark [expr {$edge eq "rise" ? {\^} : {v}}]
  set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $mark]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  set offset [dict get $edge_times $clock $edge]
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

# Active edge of every register, latch and SRAM clock pin: the source edge
# that clocks a flip-flop or SRAM, or opens a latch
set edge_times {}
set active_edges {}
set latch_pins {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_full_name $clock]
  lassign [$clock waveform] rise_time fall_time
  dict set edge_times $name rise [expr {$rise_time * 1e9}]
  dict set edge_times $name fall [expr {$fall_time * 1e9}]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -clock_pins] {
      dict set active_edges $name,[plain_name [get_full_name $pin]] $edge
    }
    foreach pin [all_registers -${edge}_clock $name -level_sensitive -clock_pins] {
      dict set latch_pins [plain_name [get_full_name $pin]] 1
    }
  }
}

# sink kinds
proc sink_kind {name pin master} {
  global sram_masters latch_pins
  if {[lsearch -exact $sram_masters $master] >= 0} {
    return SRAM
  }
  if {[dict exists $latch_pins $name/$pin]} {
    return latch
  }
  return register
}

# clocks and their pads
if {$mode eq "shift"} {
  set clock_pads {scan_clk core_clk}
} else {
  set clock_pads {core_clk core_clk smp_clk smp_clk res_clk res_clk spi_sclk spi_sclk}
}
set cells {}
set sinks {}
set gate_pins {}
set pads {}
set root_pins {}
foreach {clock pad} $clock_pads {
  set net [pad_core_net $pad]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pads $clock [plain_name [[$iterm getInst] getName]]
      dict set root_pins $clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  walk $net $clock 0 $clock [dict get $pads $clock]
}

# Add the registers of clocks that start on an inner pin (the SPI frame
# latch), which no walk from a pad reaches. They sit at level 0 with no pad.
set clock_order [dict keys $pads]
set walked {}
foreach sink $sinks {
  lassign $sink clock name pin
  dict set walked $clock,$name/$pin 1
}
foreach pin [all_registers -clock_pins] {
  set pin_name [plain_name [get_full_name $pin]]
  foreach found [get_property $pin clocks] {
    set clock [get_full_name $found]
    if {[dict exists $walked $clock,$pin_name]} {
      continue
    }
    if {[dict exists $pads $clock]} {
      fail "register clock pin $pin_name of $clock is not reached from the $clock pad"
    }
    set db_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend sinks [list $clock [plain_name [$db_inst getName]] [file tail $pin_name] [[$db_inst getMaster] getName] \
      0 $clock $db_inst $clock]
    if {[lsearch -exact $clock_order $clock] < 0} {
      lappend clock_order $clock
    }
  }
}

# Every clock gate, and every sink a register clock pin
set gate_count 0
foreach inst [$block getInsts] {
  if {[is_gate [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
if {[llength $gate_pins] != $gate_count} {
  fail "[llength $gate_pins] of $gate_count clock gates reached from the clock pads"
}
foreach sink $sinks {
  lassign $sink clock name pin
  if {![dict exists $active_edges $clock,$name/$pin]} {
    fail "$name/$pin on $clock is neither a register, a latch nor an SRAM clock pin"
  }
}
step "[dict size $cells] clock cells, [llength $sinks] sinks and [llength $gate_pins] clock gates in mode $mode"

# Group a branch: SRAM gates, lanes by their gates' paths, the rest
proc branch_group {branch clock} {
  global branch_srams
  if {$branch eq $clock} {
    return ungated
  }
  if {[dict exists $branch_srams $branch]} {
    return SRAM
  }
  set lane [lane_of $branch]
  if {$lane >= 0} {
    return "lane $lane"
  }
  return rest
}

# Ungated sinks are split by lane, so that each lane shows its own part
proc sink_key {clock branch name} {
  if {$branch ne $clock} {
    return $branch
  }
  set lane [lane_of $name]
  if {$lane >= 0} {
    return "$clock ungated, lane $lane"
  }
  return "$clock ungated, other"
}

# arrivals at every sink, both corners, each at its active edge
set branch_srams {}
set rows {}
set missing {}
set sink_file [open $out_dir/clock_sinks_$mode.tsv w]
puts $sink_file [join {clock sink master kind edge level branch driver x_um y_um slow_ns fast_ns} \t]
set units [$block getDbUnitsPerMicron]
foreach sink $sinks {
  lassign $sink clock name pin master level branch inst parent
  set pin_name "[$inst getName]/$pin"
  set edge [dict get $active_edges $clock,$name/$pin]
  set kind [sink_kind $name $pin $master]
  set slow [arrival $pin_name slow $clock $edge]
  set fast [arrival $pin_name fast $clock $edge]
  if {$slow eq {} || $fast eq {}} {
    lappend missing $name/$pin
    continue
  }
  if {$kind eq "SRAM"} {
    dict set branch_srams $branch 1
  }
  lassign [$inst getLocation] x y
  set key [sink_key $clock $branch $name]
  lappend rows [list $clock $key $branch $level [lindex $slow 1] [lindex $fast 0] $edge]
  puts $sink_file [join [list $clock $name/$pin $master $kind $edge $level $key $parent [expr {double($x) / $units}] \
    [expr {double($y) / $units}] [lindex $slow 1] [lindex $fast 0]] \t]
}

# Clock gates are listed at their rising edge, and kept out of the skew,
# because each one sits a gate's delay and a subtree ahead of its sinks.
set gate_rows {}
foreach gate $gate_pins {
  lassign $gate clock name pin master level branch inst parent
  set slow [arrival "[$inst getName]/$pin" slow $clock rise]
  set fast [arrival "[$inst getName]/$pin" fast $clock rise]
  if {$slow eq {} || $fast eq {}} {
    lappend missing $name/$pin
    continue
  }
  lassign [$inst getLocation] x y
  lappend gate_rows [list $clock $name $level [lindex $slow 1] [lindex $fast 0]]
  puts $sink_file [join [list $clock $name/$pin $master gate rise $level [sink_key $clock $branch $name] $parent \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [lindex $slow 1] [lindex $fast 0]] \t]
}
close $sink_file
if {[llength $missing] > 0} {
  fail "no clock arrival at [llength $missing] pins, such as [lindex $missing 0]"
}

# Own each clock cell by the one key of the sinks below it. A cell above
# several keys belongs to its gate's branch, or to the clock's trunk.
proc keys_of {inst clock} {
  global keys_memo cells sinks_by_inst
  set name [plain_name [$inst getName]]
  if {[info exists keys_memo($name)]} {
    return $keys_memo($name)
  }
  set keys {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [plain_name [[$iterm getInst] getName]]
      if {[dict exists $cells $load] && [lindex [dict get $cells $load] 0] eq $clock} {
        foreach key [keys_of [$iterm getInst] $clock] {
          dict set keys $key 1
        }
      } elseif {[info exists sinks_by_inst($clock,$load)]} {
        dict set keys $sinks_by_inst($clock,$load) 1
      }
    }
  }
  set keys_memo($name) [dict keys $keys]
  return $keys_memo($name)
}
foreach sink $sinks {
  lassign $sink clock name pin master level branch inst
  set sinks_by_inst($clock,$name) [sink_key $clock $branch $name]
}

set owner {}
set cell_file [open $out_dir/clock_cells_$mode.tsv w]
puts $cell_file [join {clock cell master level owner driver fanout x_um y_um} \t]
dict for {name info} $cells {
  lassign $info clock master level branch inst parent
  set keys [keys_of $inst $clock]
  if {[is_gate $master] || [is_mux $master] || ([llength $keys] > 1 && $branch ne $clock)} {
    set key $branch
  } elseif {[llength $keys] == 1} {
    set key [lindex $keys 0]
  } else {
    set key "$clock trunk"
  }
  dict lappend owner $clock,$key $name
  set net [output_net $inst]
  set fanout [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  lassign [$inst getLocation] x y
  puts $cell_file [join [list $clock $name $master $level $key $parent $fanout [expr {double($x) / $units}] [expr {double($y) / $units}]] \t]
}
close $cell_file

# Switched power of a group of cells: the workload's figure where the power
# table is read, else an estimate from the capacitance that the cells drive
# at the slow corner, at 1.2 V and the clock's frequency, with gating left out.
proc group_power {names clock} {
  global power_table cells
  set watts 0.0
  if {[dict size $power_table] > 0} {
    foreach name $names {
      if {[dict exists $power_table $name]} {
        set watts [expr {$watts + [dict get $power_table $name]}]
      }
    }
    return [format "%.3f" [expr {$watts * 1e3}]]
  }
  set period [get_property [get_clocks $clock] period]
  set farads 0.0
  foreach name $names {
    if {[dict exists $cells $name]} {
      set net [output_net [lindex [dict get $cells $name] 4]]
    } else {
      set net [output_net [[ord::get_db_block] findInst $name]]
    }
    if {$net eq "NULL"} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] > 0} {
      set farads [expr {$farads + [$sta_net capacitance [sta::find_scene slow] max]}]
    }
  }
  return [format "%.3fE" [expr {$farads * 1.2 * 1.2 / ($period * 1e-9) * 1e3}]]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

# Tabulate by clock, then by branch
set report [open $out_dir/clock_report_$mode.rpt w]
puts $report "Clock tree of [file tail $::env(CLOCK_DB)], mode $mode, wires $wires"
puts $report "Levels count buffers and inverters from the pad. Every register, latch and SRAM clock pin is a sink,"
puts $report "timed at its active edge: the source edge that clocks a flip-flop or SRAM or opens a latch. Delays are"
puts $report "that edge's latest arrival at the slow corner and earliest at the fast corner, less its time at the"
puts $report "source, derates included. Clock gates are listed at their rising edge and kept out of the skew. Fall"
puts $report "counts the sinks on the falling edge. Offset is the branch's mean arrival less the clock's, at the slow"
puts $report "corner. Power in mW: from the workload's power table, or E for an estimate (C V^2 f at 1.2 V, ungated)."
puts $report "The trunk holds the pad and the cells shared by several branches."
set header [format "%-46s %-8s %5s %4s %5s %4s %7s %13s %13s %11s %7s %7s %8s" \
  branch group sinks fall bufs gate levels "slow ns" "fast ns" "skew s/f" offset "gate ns" power]
foreach clock $clock_order {
  set clock_rows [lsearch -all -inline -exact -index 0 $rows $clock]
  if {[llength $clock_rows] == 0} {
    continue
  }
  set levels [lmap row $clock_rows {lindex $row 3}]
  set slow [lmap row $clock_rows {lindex $row 4}]
  set fast [lmap row $clock_rows {lindex $row 5}]
  lassign [stats $slow] slow_min slow_max slow_mean
  lassign [stats $fast] fast_min fast_max
  lassign [stats $levels] level_min level_max
  set rising_rows [lsearch -all -inline -exact -index 6 $clock_rows rise]
  set falling_rows [lsearch -all -inline -exact -index 6 $clock_rows fall]
  set edge_ranges {}
  foreach {word edge_rows} [list rising $rising_rows falling $falling_rows] {
    if {[llength $edge_rows] > 0} {
      lassign [stats [lmap row $edge_rows {lindex $row 4}]] edge_min edge_max
      lappend edge_ranges [format "%d %s %.3f to %.3f ns" [llength $edge_rows] $word $edge_min $edge_max]
    }
  }
  set clock_gates [lsearch -all -inline -exact -index 0 $gate_rows $clock]
  set gate_range "no gates"
  if {[llength $clock_gates] > 0} {
    lassign [stats [lmap row $clock_gates {lindex $row 3}]] gate_min gate_max
    set gate_range [format "%d gates %.3f to %.3f ns" [llength $clock_gates] $gate_min $gate_max]
  }
  set rising_spread 0.0
  if {[llength $rising_rows] > 0} {
    lassign [stats [lmap row $rising_rows {lindex $row 4}]] rising_min rising_max
    set rising_spread [expr {$rising_max - $rising_min}]
  }
  set clock_cells [dict keys [dict filter $cells script {name info} {expr {[lindex $info 0] eq $clock}}]]
  set buffers [llength [lsearch -all -inline -regexp [lmap name $clock_cells {lindex [dict get $cells $name] 1}] {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)}]]
  set roots [expr {[dict exists $pads $clock] ? [list [dict get $pads $clock]] : {}}]
  puts $report ""
  puts $report [format "%s: %d sinks, %d buffers, levels %d to %d, slow %.3f to %.3f ns, fast %.3f to %.3f ns, skew %.3f / %.3f ns, power %s" \
    $clock [llength $clock_rows] $buffers $level_min $level_max $slow_min $slow_max $fast_min $fast_max \
    [expr {$slow_max - $slow_min}] [expr {$fast_max - $fast_min}] [group_power [concat $clock_cells $roots] $clock]]
  puts $report "  slow corner by edge: [join $edge_ranges {, }]; $gate_range"

  # Measure from the pad's core pin too, which takes out the pad's own
  # difference between its rising and falling delay. This is the tree's
  # skew, which the skew goal judges.
  set tree_skew [expr {$slow_max - $slow_min}]
  if {[dict exists $root_pins $clock]} {
    set root [dict get $root_pins $clock]
    set root_rise [lindex [arrival $root slow $clock rise] 1]
    set root_fall [lindex [arrival $root slow $clock fall] 1]
    set from_root [lmap row $clock_rows {
      expr {[lindex $row 4] - ([lindex $row 6] eq "rise" ? $root_rise : $root_fall)}
    }]
    lassign [stats $from_root] root_min root_max
    set tree_skew [expr {$root_max - $root_min}]
    puts $report [format "  pad core pin %s at %.3f ns rising and %.3f ns falling; from there %.3f to %.3f ns, skew %.3f ns" \
      $root $root_rise $root_fall $root_min $root_max [expr {$root_max - $root_min}]]
  }
  puts $report $header
  step [format "%s: %d sinks, %d on the falling edge, %d gates, %d buffers, levels %d to %d, slow %.3f to %.3f ns, skew %.3f ns, rising edges alone %.3f ns, tree skew %.3f ns" \
    $clock [llength $clock_rows] [llength $falling_rows] [llength $clock_gates] $buffers $level_min $level_max \
    $slow_min $slow_max [expr {$slow_max - $slow_min}] $rising_spread $tree_skew]

  # the trunk first, then the branches by group and name
  set keys [lsort -unique [lmap row $clock_rows {lindex $row 1}]]
  set ordered {}
  foreach key $keys {
    set branch [lindex [lsearch -inline -exact -index 1 $clock_rows $key] 2]
    lappend ordered [list [branch_group $branch $clock] $key $branch]
  }
  set ordered [lsort -index 0 [lsort -index 1 $ordered]]
  set trunk_cells [expr {[dict exists $owner "$clock,$clock trunk"] ? [dict get $owner "$clock,$clock trunk"] : {}}]
  puts $report [format "%-46s %-8s %5s %4s %5d %4s %7s %13s %13s %11s %7s %7s %8s" "trunk" trunk - - \
    [llength [lsearch -all -inline -not -regexp [lmap name $trunk_cells {lindex [dict get $cells $name] 1}] {lgcp|mux2}]] \
    - - - - - - - [group_power [concat $trunk_cells $roots] $clock]]
  foreach entry $ordered {
    lassign $entry group key branch
    set key_rows [lsearch -all -inline -exact -index 1 $clock_rows $key]
    lassign [stats [lmap row $key_rows {lindex $row 4}]] kslow_min kslow_max kslow_mean
    lassign [stats [lmap row $key_rows {lindex $row 5}]] kfast_min kfast_max
    lassign [stats [lmap row $key_rows {lindex $row 3}]] klevel_min klevel_max
    set names [expr {[dict exists $owner $clock,$key] ? [dict get $owner $clock,$key] : {}}]
    set gate_level -
    set gate_arrival -
    if {$branch ne $clock && [dict exists $cells $branch]} {
      set gate_level [lindex [dict get $cells $branch] 2]
      set gate_row [lsearch -inline -exact -index 1 $clock_gates $branch]
      if {$gate_row ne {}} {
        set gate_arrival [format %.3f [lindex $gate_row 3]]
      }
    }
    set buffer_count [llength [lsearch -all -inline -not -regexp [lmap name $names {lindex [dict get $cells $name] 1}] {lgcp|mux2}]]
    set label [regsub {\.u_cell$} $key {}]
    puts $report [format "%-46s %-8s %5d %4d %5d %4s %3d-%-3d %6.3f %6.3f %6.3f %6.3f %5.3f/%5.3f %+7.3f %7s %8s" \
      $label $group [llength $key_rows] [llength [lsearch -all -exact -index 6 $key_rows fall]] $buffer_count \
      $gate_level $klevel_min $klevel_max $kslow_min $kslow_max $kfast_min $kfast_max \
      [expr {$kslow_max - $kslow_min}] [expr {$kfast_max - $kfast_min}] [expr {$kslow_mean - $slow_mean}] \
      $gate_arrival [group_power $names $clock]]
  }
}
close $report
step "clock report written to $out_dir/clock_report_$mode.rpt"

# DEF of the tree for pictures, with the cells and nets of one gate's
# branch and of its way up from the pad
if {$mode eq "func"} {
  set branch [expr {[info exists ::env(CLOCK_BRANCH)] ? $::env(CLOCK_BRANCH) : {gen_lane[0].u_lane.u_clock_gate.u_cell}}]
  if {![dict exists $cells $branch] || [lindex [dict get $cells $branch] 0] ne "core_clk"} {
    fail "no clock gate $branch on core_clk for the picture"
  }
  set picked {}
  dict for {name info} $cells {
    if {[lindex $info 3] eq $branch && [lindex $info 0] eq "core_clk" && $name ne $branch} {
      lappend picked [list branch [lindex $info 4]]
    }
  }
  set name $branch
  while {[dict exists $cells $name]} {
    lappend picked [list trunk [lindex [dict get $cells $name] 4]]
    set name [lindex [dict get $cells $name] 5]
  }
  set list_file [open $out_dir/branch.tsv w]
  foreach entry $picked {
    lassign $entry group inst
    puts $list_file [join [list inst $group [$inst getName]] \t]
    set net [output_net $inst]
    if {$net ne "NULL"} {
      puts $list_file [join [list net $group [$net getName]] \t]
    }
  }
  puts $list_file [join [list inst trunk [[$block findInst [dict get $pads core_clk]] getName]] \t]
  puts $list_file [join [list net trunk [[pad_core_net core_clk] getName]] \t]
  close $list_file
  write_def $out_dir/tree.def
  step "[llength $picked] cells of branch $branch and its way up listed for the picture"
}
