# Placement

source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $build_dir/pdn.odb
read_constraints $::env(SDC_FILES)
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $place_dont_use
check_macros
check_supplies
check_constrained */SCD
set block [ord::get_db_block]

# spare islands, fixed ahead of placement
if {$spare_islands} {
  source $flow_dir/spare_islands.tcl
}

# Keep the revision ties and their nets from repair, which would otherwise
# replace a tie in use by one of its own beside the load
if {$revision_ties} {
  foreach inst [$block getInsts] {
    if {[string match *u_revision.u_* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}

# first global placement inside the lane regions
step "global placement in lane regions"
global_placement -timing_driven -density $place_density

# Release the regions once the lanes are placed. A region keeps all other
# cells out, also the tie cells and buffers that repair puts by the SRAM pins,
# which legalization would then move hundreds of um away.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# chains by location
source $flow_dir/scan_stitch.tcl

# buffers and sizes for slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design

# test_mode is a constant in both modes, so repair leaves its net from the
# south pad to the test multiplexers by the east pads without a buffer, and
# the pad alone drives it close to the slew limit
set test_mode_net [[[$block findInst u_pads.u_pad_test_mode] findITerm p2c] getNet]
set test_mode_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$test_mode_net getName] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered]
set_dont_touch $test_mode_buffer
step "test_mode buffered by [get_full_name $test_mode_buffer]"

# shared ties of the SRAM pins
if {$sram_ties_shared} {
  source $flow_dir/sram_ties.tcl
}

# setup repair on placed wires, logic and pins kept as synthesized
step "setup repair"
repair_timing -setup -skip_pin_swap

# legal rows
step "detailed placement"
detailed_placement

# revision ties beside the gates that read them
if {$revision_ties} {
  source $flow_dir/revision_ties.tcl
}
check_placement -verbose -report_file_name $report_dir/place_check.rpt
global_connect

# hold the placed design to its constraints and supplies
check_macros
check_supplies
check_constrained
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
step "placement written"
