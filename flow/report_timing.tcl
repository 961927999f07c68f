# Flat timing report of one mode and corner

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report $::env(REPORT_FILE)
set spef $::env(REPORT_SPEF)
set sdc_files $::env(REPORT_SDC)
set_thread_count $::env(THREADS)

proc step {text} {
  puts "report: $text"
}

proc fail {text} {
  puts "report: ERROR: $text"
  exit 1
}

source [file join [file dirname [info script]] report_views.tcl]

# Read the port budgets back from the timer. A written SDC holds every
# value as it stands after the scripts' variables and overrides.
set effective [file rootname $report].sdc
write_sdc -no_timestamp -digits 4 $effective
set reader [interp create -safe]
foreach kind {ports pins cells nets clocks} {
  $reader eval [list proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"]
}
$reader eval {proc all_inputs {args} { return {ports *} }}
$reader eval {proc all_outputs {args} { return {ports *} }}
$reader eval {proc unknown {args} {}}
set budgets {}
# Names of the ports in a query result, or in a list of them
proc port_names {objects} {
  if {[llength $objects] == 2 && [lindex $objects 0] in {ports pins cells nets clocks}} {
    return [expr {[lindex $objects 0] eq "ports" ? [lindex $objects 1] : {}}]
  }
  set names {}
  foreach object $objects {
    if {[llength $object] == 2 && [lindex $object 0] eq "ports"} {
      lappend names {*}[lindex $object 1]
    }
  }
  return $names
}

proc note_budget {command args} {
  global budgets
  set clock -
  set edge rise
  set side {min max}
  if {$command in {set_max_delay set_min_delay}} {
    set side [string range $command 4 6]
  }
  set value {}
  set targets {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex [lindex $args [incr index]] 1] }
      -clock_fall { set edge fall }
      -min { set side min }
      -max { set side max }
      -from - -to - -rise_from - -rise_to - -fall_from - -fall_to {
        lappend targets $word [lindex $args [incr index]]
      }
      -through - -rise_through - -fall_through - -reference_pin { incr index }
      -add_delay - -ignore_clock_latency - -rise - -fall - -network_latency_included - -source_latency_included {}
      default {
        if {[string is double -strict $word]} {
          set value $word
        } else {
          lappend targets -to $word
        }
      }
    }
  }
  if {$value eq {}} {
    fail "unparsed constraint: $command $args"
  }
  foreach {direction target} $targets {
    foreach name [port_names $target] {
      foreach minmax $side {
        dict lappend budgets $name [list $command $minmax $clock $edge $value]
      }
    }
  }
}
foreach command {set_input_delay set_output_delay set_max_delay set_min_delay} {
  $reader alias $command note_budget $command
}
$reader invokehidden source $effective
interp delete $reader

# path groups
proc worst_end {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  set worst {}
  foreach end $ends {
    if {$worst eq {} || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc ns {seconds} {
  if {$seconds eq {}} {
    return -
  }
  format %.3f [expr {$seconds * 1e9}]
}

step "$mode $corner: path groups"
set out [open $report w]
puts $out "Flat timing, mode $mode, corner $corner"
puts $out ""
foreach line [split $::env(REPORT_SOURCE) "\n"] {
  puts $out $line
}
puts $out "parasitics   $spef"
puts $out "constraints  [join $sdc_files {, }]"
puts $out "libraries    [join $libs "\n             "]"
puts $out "analysis     propagated clocks, on-chip variation, recovery, removal and gated-clock checks"
puts $out ""
puts $out "Summary by path group (ns)"
puts $out ""
puts $out [format "%-14s %9s %9s %7s %5s   %9s %9s %7s %5s" group "setup WNS" "setup TNS" ends fail "hold WNS" "hold TNS" ends fail]
set totals [dict create max {worst {} tns 0 ends 0 fail 0} min {worst {} tns 0 ends 0 fail 0}]
foreach group [lsort [sta::path_group_names]] {
  set row [list $group]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000000 -endpoint_path_count 1]
    set worst {}
    set tns 0.0
    set fail 0
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr fail
      }
    }
    set total [dict get $totals $side]
    if {$worst ne {} && ([dict get $total worst] eq {} || $worst < [dict get $total worst])} {
      dict set total worst $worst
    }
    dict set total tns [expr {[dict get $total tns] + $tns}]
    dict incr total ends [llength $ends]
    dict incr total fail $fail
    dict set totals $side $total
    lappend row [ns $worst] [ns $tns] [llength $ends] $fail
  }
  puts $out [format "%-14s %9s %9s %7s %5s   %9s %9s %7s %5s" {*}$row]
}
set row [list all]
foreach side {max min} {
  set total [dict get $totals $side]
  lappend row [ns [dict get $total worst]] [ns [dict get $total tns]] [dict get $total ends] [dict get $total fail]
}
puts $out [format "%-14s %9s %9s %7s %5s   %9s %9s %7s %5s" {*}$row]
foreach side {max min} word {setup hold} {
  set worst [dict get $totals $side worst]
  step [format "%s %s: worst %s slack %s ns, %d failing ends" $mode $corner $word [ns $worst] \
    [dict get $totals $side fail]]
}

# ports against their budgets
step "$mode $corner: ports"
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_full_name $source] [get_name $clock]
  }
}
puts $out ""
puts $out "Ports against their budgets (ns)"
puts $out ""
puts $out "An input's delay is its change after the clock edge at its pin, an output's"
puts $out "delay is the time it must be valid before (max) or held after (min, negated)"
puts $out "the capturing edge. A max_delay budget runs from or to the port, with no"
puts $out "clock. Slack is that of the worst path from an input or into an output."
puts $out ""
puts $out [format "%-12s %-6s %-14s %-9s %9s %9s   %-9s %9s %9s  %s" port dir clock budget \
  "max delay" "setup" budget "min delay" "hold" "worst path"]
set unbudgeted {}
foreach port [lsort -dictionary -command {apply {{a b} {string compare -nocase [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} continue
  if {[dict exists $clock_ports $name]} {
    puts $out [format "%-12s %-6s clock %s" $name $direction [join [dict get $clock_ports $name] ", "]]
    continue
  }
  set entries [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : {}}]
  if {![llength $entries]} {
    lappend unbudgeted $name
  }
  set row [list $name $direction]
  set clocks {}
  set other {}
  foreach side {max min} {
    set kind -
    set value -
    foreach entry $entries {
      lassign $entry command minmax clock edge amount
      if {$minmax ne $side} continue
      set kind [string map {set_ {} _delay {}} $command]
      set value $amount
      if {$clock ne "-"} {
        lappend clocks "$clock [expr {$edge eq "fall" ? "fall" : "rise"}]"
      }
    }
    set path [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [worst_end -path_delay $side $path $port]
    if {$end eq {}} {
      set slack "no path"
    } else {
      set slack [ns [$end slack]]
      if {$other eq {}} {
        set other [get_full_name [expr {$direction eq "input" ? [$end pin] : [get_property $end startpoint]}]]
      }
    }
    lappend row $kind $value $slack
  }
  set clocks [lsort -unique $clocks]
  set row [linsert $row 2 [expr {[llength $clocks] ? [join $clocks ", "] : "-"}]]
  lappend row [expr {$other eq {} ? "" : [expr {$direction eq "input" ? "to $other" : "from $other"}]}]
  puts $out [format "%-12s %-6s %-14s %-9s %9s %9s   %-9s %9s %9s  %s" {*}$row]
}
if {[llength $unbudgeted]} {
  puts $out ""
  puts $out "No budget in this mode: [join $unbudgeted {, }]"
}

# worst paths of each group
step "$mode $corner: worst paths"
puts $out ""
puts $out "Worst setup paths of each path group"
puts $out ""
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
set out [open $report a]
puts $out ""
puts $out "Worst hold paths of each path group"
puts $out ""
close $out
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
file delete $effective
step "$mode $corner: wrote $report"
set failing [expr {[dict get $totals max fail] + [dict get $totals min fail]}]
if {$failing > 0} {
  step "$mode $corner: FAIL, $failing ends with negative slack"
  exit 1
}
