# Timing of the dump, update and window buses by lane

set mode func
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

# Cells of a flat name pattern, brackets taken literally. The timer's own
# patterns do not match the flat names' brackets, so the names are matched
# here.
set cell_objects [get_cells *]
set cell_names [lmap cell $cell_objects {get_full_name $cell}]
proc cells_of {pattern} {
  global cell_objects cell_names
  set pattern [string map {[ \\[ ] \\]} $pattern]
  return [lmap index [lsearch -all -glob $cell_names $pattern] {lindex $cell_objects $index}]
}

# Worst setup and hold slack between two groups, or - where no path joins them
proc worst {from to} {
  set result {}
  foreach check {max min} {
    set paths [find_timing_paths -from $from -to $to -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      lappend result -
    } else {
      lappend result [format "%+.3f" [get_property [lindex $paths 0] slack]]
    }
  }
  return $result
}

# stages of each lane, from the plan's update table and the window bus
set lanes 0
while {[llength [cells_of "gen_lane\[$lanes\].u_lane.dump_valid*"]] > 0} {
  incr lanes
}
if {$lanes == 0} {
  fail "no lane's dump register found"
}
set spine_dump [cells_of "dump_*_spine*"]
set spine_update [cells_of "update_*_spine*"]
set spine_window [cells_of "window_*_spine*"]
set loop_cells [cells_of "u_loop.*"]
set out [open $report w]
puts $out [format "%-6s %-28s %9s %9s" lane stage setup_ns hold_ns]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "gen_lane\[$lane\].u_lane"
  set rows [list \
    "268 dump registered" [cells_of "$prefix.*"] [cells_of "$prefix.dump_*"] \
    "269 lane to spine" [cells_of "$prefix.*"] $spine_dump \
    "280 spine to lane" $spine_update [cells_of "$prefix.u_state_port.update_entry*"] \
    "281 SRAM write" [cells_of "$prefix.u_state_port.update_entry*"] [cells_of "$prefix.u_state_sram.u_macro"] \
    "window bus to lane" $spine_window [cells_of "$prefix.*"] \
    "window SRAM write" [cells_of "$prefix.*"] [cells_of "$prefix.u_window_sram.u_macro"]]
  foreach {stage from to} $rows {
    lassign [worst $from $to] setup hold
    puts $out [format "%-6s %-28s %9s %9s" $lane $stage $setup $hold]
  }
}
foreach {stage from to} [list "capture to window bus" [cells_of "u_capture.*"] $spine_window \
    "270 spine to loop unit" $spine_dump $loop_cells \
    "271-278 loop unit" $loop_cells $loop_cells "279 loop unit to spine" $loop_cells $spine_update] {
  lassign [worst $from $to] setup hold
  puts $out [format "%-6s %-28s %9s %9s" - $stage $setup $hold]
}
close $out
puts [exec cat $report]
step "$lanes lanes, $report"
