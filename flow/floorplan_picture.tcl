# Floorplan picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/geometry.tcl

# the block's own settings and frozen outline
set flow_block [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "ddc_chip"}]
set frozen_outline $flow_dir/outline_frozen.tcl
if {$flow_block ne "ddc_chip"} {
  source $flow_dir/$flow_block/settings.tcl
  set frozen_outline $flow_dir/$flow_block/outline_frozen.tcl
}
source $frozen_outline
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the cells and macros with every net and track hidden
set options {}
foreach {control value} {
  Nets/Signal false
  Nets/Power false
  Nets/Ground false
  Nets/Clock false
  Nets/Reset false
  Nets/Tie\ off false
  Nets/Scan false
  Nets/Analog false
  Tracks/Pref false
  Tracks/Non\ Pref false
  Misc/Instances/Pins false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
lassign [dict get $plan die] die_width die_height
set width $::env(PICTURE_WIDTH)
set height [expr {round($width * $die_height / $die_width)}]
save_image -area [list 0 0 $die_width $die_height] -width $width {*}$options $::env(PICTURE_PNG)

# Write the labels and outlines for the annotation step, in pixels
lassign [dict get $plan origin] core_x core_y
proc pixel {x y} {
  global width height die_width die_height core_x core_y
  return [list [expr {round(($core_x + $x) * $width / $die_width)}] [expr {round($height - ($core_y + $y) * $height / $die_height)}]]
}
set out [open $::env(PICTURE_LABELS) w]
foreach entry [sram_boxes $plan] {
  lassign $entry role master box
  lassign $box x0 y0 x1 y1
  lassign [pixel [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] px py
  set text [expr {$role eq "fifo" ? "results FIFO" : "lane [lindex $role 1] [lindex $role 0] SRAM"}]
  puts $out [list label $px $py $text]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $plan band $lane] x0 y0 x1 y1
  lassign [pixel [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] px py
  puts $out [list label $px $py "lane $lane logic"]
}
foreach {name text} {capture "capture"} {
  if {[dict exists $plan region $name]} {
    lassign [lindex [dict get $plan region $name] 0] x0 y0 x1 y1
    lassign [pixel [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] px py
    puts $out [list label $px $py $text]
  }
}
lassign [dict get $plan notch] x0 y0 x1 y1
lassign [pixel [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] px py
puts $out [list label $px $py "notch, kept free"]
set spine_x0 [lindex [dict get $sram_size $window_master] 0]
set spine_x1 [lindex [dict get [dict get $plan sram] "window 3"] 0]
lassign [pixel $spine_x0 $y0] px0 py0
lassign [pixel $spine_x1 [lindex [dict get $plan south] 3]] px1 py1
puts $out [list box $px0 $py0 $px1 $py1]
lassign [pixel [expr {($spine_x0 + $spine_x1) / 2.0}] [expr {$y0 - 30.0}]] px py
puts $out [list label $px $py "spine"]
lassign [dict get $plan south] x0 y0 x1 y1
lassign [pixel $x0 $y1] px0 py0
lassign [pixel $x1 $y0] px1 py1
puts $out [list box $px0 $py0 $px1 $py1]
lassign [pixel [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] px py
puts $out [list label $px $py "south band: clocks, resets, SPI, registers"]
close $out
puts "picture: $::env(PICTURE_PNG)"
