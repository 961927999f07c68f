# Synthesis of ddc_chip

source $::env(FLOW_DIR)/settings.tcl
set top $::env(DESIGN_TOP)
set report_dir $::env(SYNTH_REPORTS)
file mkdir $report_dir

# slow corner, standard cells first for the units, and the views for wires
foreach lib $synth_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_thread_count $::env(THREADS)
set_dont_use $synth_dont_use

# registers pair by name with the RTL and keep its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# lanes and main units keep their paths, for regions and reports
set_keep_hierarchy -in_place $synth_keep_modules

# sources
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach dir $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

# constraints, which may source the sign-off helpers
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# hold every instantiated clock gate, also one that is always enabled
set gates {}
foreach pattern $synth_clock_gate_cells {
  set gates [concat $gates [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]]
}
puts "synth: [llength $gates] instantiated clock gates held"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# Hold the instantiated ties of the revision cells, the open one too. Ties
# that synthesis adds come later and are not held.
set ties {}
foreach pattern {sg13g2_tiehi sg13g2_tielo} {
  set ties [concat $ties [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]]
}
if {[llength $ties] > 0} {
  puts "synth: [llength $ties] instantiated ties held"
  set_dont_touch $ties
}

# inner stages, which guide the equivalence check
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

# reports
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_checks.txt
report_estimate > $report_dir/synth_estimate.txt

# standard cells and area by unit, macros and pads apart
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $ref]} {
    set unit sram
  } elseif {[string match sg13g2_IOPad* $ref]} {
    set unit pads
  } elseif {[regexp {^(gen_lane\[[0-9]+\]\.u_lane|u_[a-z_]+)[./]} $name -> prefix]} {
    set unit $prefix
  } else {
    set unit other
  }
  dict incr units "$unit count"
  if {![dict exists $units "$unit area"]} {
    dict set units "$unit area" 0.0
  }
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + [get_property $cell area]}]
}
set stats [open $report_dir/synth_units.txt w]
puts $stats [format "%-24s %8s %12s" unit cells area_um2]
set cell_count 0
set cell_area 0.0
foreach key [lsort [dict keys $units "* count"]] {
  set unit [lindex $key 0]
  set count [dict get $units "$unit count"]
  set area [dict get $units "$unit area"]
  if {$unit ne "sram" && $unit ne "pads"} {
    incr cell_count $count
    set cell_area [expr {$cell_area + $area}]
  }
  puts $stats [format "%-24s %8d %12.1f" $unit $count $area]
}
puts $stats [format "%-24s %8d %12.1f" "standard cells" $cell_count $cell_area]
close $stats
puts "synth: $cell_count standard cells, [format %.0f $cell_area] um2"

write_netlist -flat -paths $::env(SYNTH_NETLIST)
