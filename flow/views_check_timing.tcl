# Read-back of the parasitics against sign-off's slacks

source [file join [file dirname [file normalize [info script]]] views_settings.tcl]
package require json
set mode [env_or_fail VIEWS_MODE]
set corner [env_or_fail VIEWS_CORNER]
set spef [env_or_fail VIEWS_SPEF]
set report [env_or_fail VIEWS_SIGNOFF_REPORT]
set label "spef $mode $corner"

foreach file [list $spef $report] {
  if {![file exists $file]} {
    fail "$label: no file $file"
  }
}

read_view_libs $corner
read_view_layout [env_or_fail VIEWS_DEF]
source [env_or_fail VIEWS_SDC_IN]
set_view_analysis
read_spef $spef
step "$label: timing [file tail $spef] against [file tail $report]"

# Every routed net must be annotated. Nets without wires, such as those
# from a port to its bond pad, keep their pin capacitance, as at sign-off.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "$label: cannot read the annotation report"
}
set block [ord::get_db_block]
set wireless 0
set open_outputs 0
set missing {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set bterm [$block findBTerm $name]
  set iterm [$block findITerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } elseif {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    # An open output, such as a spare cell's, drives no net at all
    incr open_outputs
    continue
  } elseif {[llength [set pin [get_pins -quiet $name]]] > 0} {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  } else {
    fail "$label: unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq "NULL"} {
    fail "$label: no net for the unannotated driver $name"
  }
  if {[$net getWire] eq "NULL"} {
    incr wireless
    if {[info exists ::env(VIEWS_LIST_WIRELESS)]} {
      puts "views: no wires: [$net getName] ([$net getSigType], [llength [$net getBTerms]] ports, [llength [$net getITerms]] pins)"
    }
  } else {
    lappend missing [$net getName]
  }
}
step "$label: $unannotated unannotated drivers, $wireless of them on nets without wires, $open_outputs open outputs, $partial partly annotated"
if {[llength $missing] > 0 || $partial > 0 || $wireless + $open_outputs != $unannotated} {
  foreach name [lrange $missing 0 9] {
    puts "views: routed net without parasitics: $name"
  }
  puts "views: $label FAILED: [llength $missing] routed nets without parasitics, $partial partly annotated"
  exit 1
}

set in [open $report r]
set figures [dict get [json::json2dict [read $in]] figures]
close $in

# Compare against sign-off's period, that of the main clock
if {![dict exists $figures period_ns]} {
  fail "$label: no figure period_ns in $report"
}
set period [dict get $figures period_ns]
set limit [expr {$view_slack_share * $period}]
set failed 0
foreach {check side} {setup max hold min} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fail "$label: no figure $key in $report"
  }
  set reference [dict get $figures $key]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set difference [expr {$worst - $reference}]
  set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  step [format "%s %s: views %.4f ns, sign-off %.4f ns, difference %+.4f ns, limit %.4f ns (%g%% of %.4f ns): %s" \
    $label $check $worst $reference $difference $limit [expr {100 * $view_slack_share}] $period $verdict]
}
if {$failed} {
  puts "views: $label FAILED"
  exit 1
}
puts "views: $label passed"
