# Layout session setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/geometry.tcl

# the block's own settings and frozen outline, for a block other than ddc_chip
set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "ddc_chip"}]
set frozen_outline $flow_dir/outline_frozen.tcl
if {$flow_block ne "ddc_chip"} {
  source $flow_dir/$flow_block/settings.tcl
  set frozen_outline $flow_dir/$flow_block/outline_frozen.tcl
}

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc step {text} {
  puts "flow: $text"
}

# Source a hook of the layout tool, where its make include names a folder
# of them and the folder holds one of that name
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

# Nets of the revision ties, where the block places them beside their loads
proc revision_nets {} {
  if {!$::revision_ties} {
    return {}
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *u_revision.u_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc fail {text} {
  puts "flow: ERROR: $text"
  exit 1
}

# Read the technology, the cell views and the corners asked for. With more
# than one, the first is the default corner of reports.
proc read_views {{corners slow}} {
  global tech_lef cell_lefs corner_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  set ::report_scene {}
  set ::view_corners $corners
  if {[llength $corners] == 1} {
    foreach lib [dict get $corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  set ::report_scene [list -scene [lindex $corners 0]]
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Worst slack at a corner, over every path group
proc worst_slack {corner check} {
  set worst {}
  foreach path [find_timing_paths -corner $corner -path_delay $check -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_corners {corners} {
  foreach corner $corners {
    foreach check {max min} {
      set worst [worst_slack $corner $check]
      step [format "%s corner %s: worst slack %s ns" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
        [expr {$worst eq {} ? "none" : [format %.3f $worst]}]]
    }
  }
}

# Read constraints so that a name that matches nothing stops the flow. The
# queries are wrapped for the length of the read, because OpenSTA only warns.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set result [strict_QUERY {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_constraints "QUERY $args"
      }
      return $result
    }]
  }
  set ::unmatched_constraints {}
  foreach file $files {
    step "reading constraints $file"
    read_sdc $file
  }
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {[llength $::unmatched_constraints] > 0} {
    foreach query $::unmatched_constraints {
      puts "flow: constraint matches nothing: $query"
    }
    fail "[llength $::unmatched_constraints] constraints match nothing"
  }
}

# Tell whether a maximum delay bounds the paths into a pin. The timer lists
# an asynchronous input's first synchronizer stage as unconstrained although
# set_max_delay bounds it.
proc bounded {pin} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} {
    return 0
  }
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -format end
  set text [sta::redirect_string_end]
  return [expr {[string first "max_delay" $text] >= 0}]
}

# Report endpoints that no constraint reaches, and stop on any; pins named
# in skip (scan data pins before the stitch) are passed over
proc check_constrained {{skip {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set open {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {($skip eq {} || ![string match $skip $pin]) && ![bounded $pin]} {
        lappend open $pin
      }
    } else {
      set listing 0
      if {[string trim $line] ne {}} {
        puts $line
      }
    }
  }
  if {[llength $open] > 0} {
    foreach pin [lrange $open 0 19] {
      puts "flow: unconstrained endpoint $pin"
    }
    fail "[llength $open] unconstrained endpoints"
  }
}

# Stop on any supply pin that is not on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {$open < 20} {
          puts "flow: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
}

# Lane of an instance by its path, or -1; a flat netlist escapes the brackets
proc lane_of {name} {
  if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.} $name -> lane]} {
    return $lane
  }
  return -1
}

# Core-side net of a pad, found by the pad's name and its core pin
proc pad_core_net {key} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [regexp "u_pad_${key}\$" [$inst getName]]} {
      foreach pin {p2c c2p} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
      fail "pad [$inst getName] has no core-side net"
    }
  }
  fail "no pad u_pad_$key"
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

# Stop on a macro that is unplaced, off the grid, turned, outside the core
# or on another macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [sram_instances]
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "flow: macro $name is not fixed"
      incr faults
    }
    if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
      puts "flow: macro $name has orientation [$inst getOrient]"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "flow: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "flow: macro $name lies outside the core"
      incr faults
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "flow: macro $name overlaps [$other getName]"
        incr faults
      }
    }
  }
  if {[llength $macros] == 0} {
    fail "no SRAM found"
  }
  if {$faults > 0} {
    fail "$faults macro faults"
  }
}

# Earliest rising clock arrival at a pin, or {} where no clock reaches it.
# The late figure also holds data that passes the clock gates' enables.
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 {*}$::report_scene $pin
  set text [sta::redirect_string_end]
  if {[regexp {\^\) r ([-0-9.]+):} $text -> early]} {
    return $early
  }
  return {}
}

# Clock arrival at each SRAM clock pin against that at the registers that
# capture its read data, so that the tree can be seen to balance them
proc sram_clock_report {file} {
  set out [open $file w]
  puts $out [format "%-48s %-5s %8s %8s %8s %8s %5s" sram pin sram_ns first_ns last_ns slack_ns ends]
  set worst 0.0
  foreach inst [sram_instances] {
    foreach pin_name {A_CLK B_CLK} {
      set pin [get_pins -quiet "[$inst getName]/$pin_name"]
      if {[llength $pin] == 0 || [clock_arrival $pin] eq {}} {
        continue
      }
      set sram_arrival [clock_arrival $pin]
      set arrivals {}
      set slack {}
      foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 200 -endpoint_path_count 1] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin eq "" || [clock_arrival $clock_pin] eq {}} {
          continue
        }
        lappend arrivals [clock_arrival $clock_pin]
        if {$slack eq {}} {
          set slack [get_property $path slack]
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set arrivals [lsort -real $arrivals]
      set first [lindex $arrivals 0]
      set last [lindex $arrivals end]
      set worst [expr {max($worst, abs($sram_arrival - $first), abs($last - $sram_arrival))}]
      puts $out [format "%-48s %-5s %8.3f %8.3f %8.3f %8.3f %5d" [get_full_name [get_cells -of_objects $pin]] \
        $pin_name $sram_arrival $first $last $slack [llength $arrivals]]
    }
  }
  close $out
  step [format "SRAM clock pins within %.3f ns of their capture registers" $worst]
}

# Step delay cells on failing setup paths down to smaller delays while hold
# through them still meets its target at every corner. Hold repair pads each
# SRAM input at the pin, on the long paths too, and the setup repair that
# follows does not take the padding back.
proc trim_hold_cells {corners hold_target} {
  set smaller {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_1
  }
  set trimmed 0
  set visited {}
  foreach path [find_timing_paths -path_delay max -scenes [lindex $corners 0] -slack_max 0 \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[lsearch -exact $visited $name] >= 0} {
        continue
      }
      lappend visited $name
      while {[dict exists $smaller [get_property $cell ref_name]]} {
        set master [get_property $cell ref_name]
        replace_cell $name [dict get $smaller $master]
        set held 1
        foreach corner $corners {
          set hold [find_timing_paths -through $pin -path_delay min -scenes $corner]
          if {[llength $hold] > 0 && [get_property [lindex $hold 0] slack] < $hold_target} {
            set held 0
          }
        }
        if {!$held} {
          replace_cell $name $master
          break
        }
        incr trimmed
      }
    }
  }
  step "$trimmed delay cells made smaller on failing setup paths"
  return $trimmed
}

# Cut resistances of the technology LEF, which the platform's RC script
# overrides with a tenth of their value
proc lef_cut_resistances {} {
  global tech_lef
  set resistances {}
  set layer {}
  set cut 0
  set lef [open $tech_lef]
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  close $lef
  if {[dict size $resistances] == 0} {
    fail "no cut resistance in $tech_lef"
  }
  return $resistances
}

# Write one SPEF a corner from an extraction: capacitance scaled as the
# corner's RC extreme, and the port-to-pad nets left out. Those are special
# nets joined by overlapping pins, so sign-off annotates no wire on them,
# while extraction from the pin shapes would load each port with about 1.6 pF.
proc corner_spefs {raw name} {
  global build_dir rc_corner_scale
  set special {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      dict set special [$net getName] 1
    }
  }
  set outputs {}
  foreach corner $::view_corners {
    dict set outputs $corner [open $build_dir/$name.$corner.spef w]
  }
  set names {}
  set skipping 0
  set dropped 0
  set input [open $raw]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index net_name]} {
      dict set names $index [string map {\\ {}} $net_name]
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set net_name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ {}} $index]}]
      set skipping [dict exists $special $net_name]
      incr dropped $skipping
    }
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)$} $line -> scale unit]} {
      foreach corner $::view_corners {
        puts [dict get $outputs $corner] "*C_UNIT [expr {$scale * [dict get $rc_corner_scale $corner]}] $unit"
      }
      continue
    }
    foreach corner $::view_corners {
      puts [dict get $outputs $corner] $line
    }
  }
  close $input
  foreach corner $::view_corners {
    close [dict get $outputs $corner]
  }
  step "$dropped special nets left out of the parasitics"
}

# Extract the routed wires as sign-off does and read them back into the
# timer, one SPEF a corner
proc extract {name} {
  global build_dir rcx_rules
  dict for {layer ohms} [lef_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$name.spef
  corner_spefs $build_dir/$name.spef $name
  if {[llength $::view_corners] == 1} {
    read_spef $build_dir/$name.[lindex $::view_corners 0].spef
  } else {
    foreach corner $::view_corners {
      read_spef -corner $corner $build_dir/$name.$corner.spef
    }
  }
}

# Nets whose pins moved or changed since the last route
proc touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key [$inst getName]
    set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $key] || [dict get $before $key] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc placement_of_instances {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Route again the nets whose cells moved or changed since the placement
# given, inside an incremental global route that the caller opened, and
# fill the rows again
proc route_changes {before name} {
  global route_fillers route_seed signal_layers report_dir
  set nets [touched_nets $before]
  step "[llength $nets] nets to route again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $route_fillers
  global_connect
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $report_dir/${name}_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
