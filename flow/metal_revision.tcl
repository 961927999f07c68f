# Metal-only revision on the routed database of release 1.3

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_commands.tcl
set corners {slow fast}
read_views $corners
read_db $::env(METAL_BASE_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set before [placement_of_instances]
set edited_nets {}
set released {}
set spares_in_use {}
set chain_added {}

# change list commands
proc release {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::released $inst
  }
}

proc is_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare in use must have every input on a tie and its outputs open
proc metal_spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    fail "no spare $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie $net])} {
      fail "$name/[[$iterm getMTerm] getName] is not on a tie"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] already drives [$net getName]"
    }
  }
  release $inst
  lappend ::spares_in_use $name
  step "spare $name ([[$inst getMaster] getName]) taken"
}

proc metal_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  note_net [odb::dbNet_create $::block $name]
}

proc metal_connect {inst_name pin net_name} {
  set iterm [iterm_of $inst_name $pin]
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  release [$iterm getInst]
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  note_net $net
}

# Stitch a flip-flop into a chain after another, sharing its scan enable
proc metal_stitch {flop_name after_name chain} {
  set previous [iterm_of $after_name Q]
  set net [$previous getNet]
  set next {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    fail "$after_name/Q reaches [llength $next] scan inputs, not one"
  }
  set flop_q [[iterm_of $flop_name Q] getNet]
  if {$flop_q eq "NULL"} {
    fail "$flop_name/Q drives no net to stitch on"
  }
  set scan_enable [[[$previous getInst] findITerm SCE] getNet]
  metal_connect $flop_name SCE [$scan_enable getName]
  metal_connect $flop_name SCD [$net getName]
  set next_inst [[lindex $next 0] getInst]
  metal_connect [$next_inst getName] SCD [$flop_q getName]
  dict incr ::chain_added $chain
  step "$flop_name stitched into chain $chain between $after_name and [$next_inst getName]"
}

# Move the loads of a revision bit's net to a new net of the other tie of
# its pair. The old tie keeps its net without a load.
proc metal_tie {net_name new_name inst_name pin} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  metal_net $new_name
  set tie [iterm_of $inst_name $pin]
  if {[$tie getNet] ne "NULL"} {
    fail "$inst_name/$pin already drives [[$tie getNet] getName]"
  }
  release [$tie getInst]
  $tie connect [$::block findNet $new_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      release [$iterm getInst]
      step "$net_name keeps [[$iterm getInst] getName]/[[$iterm getMTerm] getName] without a load"
    } else {
      metal_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $new_name
    }
  }
  note_net $net
}

# Apply the change list
global_route -start_incremental
step "applying the change list $::env(METAL_CHANGES)"
source $::env(METAL_CHANGES)

# Log the chains as the stitch step of the base layout did, with the
# flip-flops that the change list added
set stitch_log [open $::env(METAL_STITCH_LOG)]
set chains 0
set lengths {}
while {[gets $stitch_log line] >= 0} {
  if {[regexp {^flow: chain ([0-9]+): ([0-9]+) registers (.*)$} $line -> chain count rest]} {
    if {[dict exists $chain_added $chain]} {
      incr count [dict get $chain_added $chain]
    }
    step "chain $chain: $count registers $rest"
    lappend lengths $count
    incr chains
  }
}
close $stitch_log
if {$chains != 4} {
  fail "$::env(METAL_STITCH_LOG) logs $chains chains, not 4"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set apart [expr {100.0 * ($longest - $shortest) / $shortest}]
step [format "chains of %d to %d registers, %.1f%% apart" $shortest $longest $apart]
if {$apart > 5.0} {
  fail "the chains are more than 5% apart"
}

# Check drivers and loads of each edited net
set fanout_limit 8
foreach net [dict values $edited_nets] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "[$net getName] has $drivers drivers"
  }
  if {$loads > $fanout_limit} {
    fail "[$net getName] has $loads loads"
  }
  step "[$net getName]: $loads loads"
}

# Route the edited nets again on the signal layers; no cell moves
set edited_file [open $build_dir/edited_nets.txt w]
foreach net [dict values $edited_nets] {
  puts $edited_file [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $edited_file
step "[dict size $edited_nets] nets to route again"
global_route -end_incremental -allow_congestion
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/metal_revision_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
if {[llength [moved_frozen $before]] > 0 || [llength [touched_nets $before]] > 0} {
  fail "the route moved or changed a cell"
}

# Hold the spares in use and the ties as before
foreach inst $released {
  $inst setDoNotTouch 1
}

# Timing of both corners on extracted wires
extract metal_revision
report_corners $corners

# Fail on a new path with negative slack
set spares_out [get_pins [lmap name $spares_in_use {string cat $name /[expr {[string match *_dff_* $name] ? "Q" : "X"}]}]]
foreach corner $corners {
  foreach check {max min} {
    set paths [find_timing_paths -corner $corner -path_delay $check -through $spares_out -group_path_count 1000]
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    step [format "new paths, %s corner, %s: slack %.3f ns" $corner $check $slack]
    if {$slack < 0} {
      fail "negative slack on a new path"
    }
  }
}
report_checks -through $spares_out -path_delay max -group_path_count 10 -format full_clock_expanded \
  > $report_dir/metal_revision_setup.rpt
report_checks -through $spares_out -path_delay min -group_path_count 10 -format full_clock_expanded \
  > $report_dir/metal_revision_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/metal_revision_limits.rpt

# Checks
check_placement -verbose -report_file_name $report_dir/metal_revision_check.rpt
check_supplies
set antennas [check_antennas -report_file $report_dir/metal_revision_antenna.rpt]
step "$antennas antenna violations"
if {$antennas > 0} {
  fail "$antennas antenna violations"
}
write_db $build_dir/final.odb
write_def $build_dir/final.def
step "metal-only revision written"
