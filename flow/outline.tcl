# Core outline from the synthesized area

source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan twins of the flip-flops
set swap_delta {}
foreach {plain scan} $scan_swaps {
  set plain_master [[ord::get_db] findMaster $plain]
  set scan_master [[ord::get_db] findMaster $scan]
  set plain_area [expr {[$plain_master getWidth] * [$plain_master getHeight] / double($dbu * $dbu)}]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  dict set swap_delta $plain [expr {$scan_area - $plain_area}]
}

# standard-cell area by unit, with the scan flip-flops
set units {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  set name [$inst getName]
  set unit other
  set lane [lane_of $name]
  if {$lane >= 0} {
    set unit "lane $lane"
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[dict exists $swap_delta [$master getName]]} {
    set area [expr {$area + [dict get $swap_delta [$master getName]]}]
    incr flops
  }
  dict incr units "$unit cells"
  if {![dict exists $units "$unit area"]} {
    dict set units "$unit area" 0.0
  }
  dict set units "$unit area" [expr {[dict get $units "$unit area"] + $area}]
}
set scan_area 0.0
set cell_area 0.0
set lane_areas {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $units "lane $lane area"]} {
    fail "no cells of lane $lane in the netlist"
  }
  lappend lane_areas [dict get $units "lane $lane area"]
}
dict for {key value} $units {
  if {[lindex $key end] eq "area"} {
    set cell_area [expr {$cell_area + $value}]
  }
}
set placed_area [expr {$cell_area * $placement_growth * $routing_growth}]

# lowest core height whose free area takes the cells at the target
set low [expr {20 * $row_height}]
set high 4000.0
while {$high - $low > $row_height / 2.0} {
  set middle [expr {($low + $high) / 2.0}]
  lassign [free_area [plan_floorplan $middle $lane_areas]] core_area blocked free
  if {$placed_area / $free > $utilization_target} {
    set low $middle
  } else {
    set high $middle
  }
}
set plan [plan_floorplan $high $lane_areas]
lassign [free_area $plan] core_area blocked free
set core_height [dict get $plan height]
set core_width [dict get $plan width]
set macro_area 0.0
foreach entry [sram_boxes $plan] {
  lassign [lindex $entry 2] x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set halo_area [expr {$blocked - $macro_area}]
lassign [dict get $plan notch] nx0 ny0 nx1 ny1
lassign [dict get $plan die] die_width die_height

# outline for the floorplan
set out [open $build_dir/outline.tcl w]
puts $out "set core_height $core_height"
puts $out "set lane_areas {$lane_areas}"
close $out

# derivation for the notes
set note [open $build_dir/outline.txt w]
puts $note "Core outline derivation"
puts $note ""
set cell_count 0
foreach key [dict keys $units "* cells"] {
  incr cell_count [dict get $units $key]
}
puts $note [format "%-44s %12d" "standard cells in the netlist" $cell_count]
foreach key [lsort [dict keys $units "* cells"]] {
  set unit [lrange $key 0 end-1]
  puts $note [format "%-44s %8d cells %12.0f um2" "  $unit" [dict get $units $key] [dict get $units "$unit area"]]
}
puts $note [format "%-44s %12d" "flip-flops taken to scan twins" $flops]
puts $note [format "%-44s %12.0f um2" "cell area with scan flip-flops" $cell_area]
puts $note [format "%-44s %12.3f x %.3f" "growth by placement and by routing" $placement_growth $routing_growth]
puts $note [format "%-44s %12.0f um2" "routed cell area expected" $placed_area]
puts $note [format "%-44s %12.2f" "utilization target" $utilization_target]
puts $note [format "%-44s %12.0f um2" "free area needed" [expr {$placed_area / $utilization_target}]]
puts $note [format "%-44s %12.2f um" "core width (two SRAM columns and spine)" $core_width]
puts $note [format "%-44s %12.2f um" "core height" $core_height]
puts $note [format "%-44s %12.2f x %.2f um" "notch" [expr {$nx1 - $nx0}] [expr {$ny1 - $ny0}]]
puts $note [format "%-44s %12.0f um2" "L-shaped core area" $core_area]
puts $note [format "%-44s %12.0f um2" "SRAM area" $macro_area]
puts $note [format "%-44s %12.0f um2" "halo area outside the SRAMs" $halo_area]
puts $note [format "%-44s %12.0f um2" "free area" $free]
puts $note [format "%-44s %12.1f %%" "utilization" [expr {100.0 * $placed_area / $free}]]
puts $note [format "%-44s %12.0f x %.0f um" "die" $die_width $die_height]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $plan band $lane] x0 y0 x1 y1
  puts $note [format "%-44s %12.2f um" "lane $lane band height" [expr {$y1 - $y0}]]
}
close $note
puts [exec cat $build_dir/outline.txt]
