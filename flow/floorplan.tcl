# Floorplan

source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top

# Read the outline frozen with the RTL. Its figures stay fixed however the
# netlist changes, so that a new synthesis or an ECO cannot move the die.
source $frozen_outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Shift a box from core to die coordinates
proc on_die {box} {
  global core_x core_y
  lassign $box x0 y0 x1 y1
  return [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}]]
}

# die and L-shaped core
lassign [dict get $plan die] die_width die_height
lassign [dict get $plan origin] core_x core_y
set width [dict get $plan width]
set height [dict get $plan height]
lassign [dict get $plan notch] notch_x notch_y
set core_outline {}
foreach {x y} [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] {
  lappend core_outline [expr {$core_x + $x}] [expr {$core_y + $y}]
}
step [format "die %.2f x %.2f um, core %.2f x %.2f um at %.2f %.2f" $die_width $die_height $width $height $core_x $core_y]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area $core_outline

# routing tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply connections of the cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

source $flow_dir/pads.tcl

# SRAMs by master and lane
set placed 0
foreach inst [sram_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set lane [lane_of $name]
  if {$master eq $window_master && $lane >= 0} {
    set role "window $lane"
  } elseif {$master eq $state_master && $lane >= 0} {
    set role "state $lane"
  } elseif {$master eq $fifo_master} {
    set role fifo
  } else {
    fail "SRAM $name ($master) has no place in the floorplan"
  }
  lassign [dict get $plan sram $role] x y orientation
  set orient [dict get {N R0 FS MX} $orientation]
  $inst setOrient $orient
  $inst setLocation [to_dbu [expr {$core_x + $x}]] [to_dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  step [format "placed %s %s at %.2f %.2f %s" $role $name $x $y $orientation]
  incr placed
}
if {$placed != 2 * $lanes + 1} {
  fail "placed $placed SRAMs, expected [expr {2 * $lanes + 1}]"
}

# halos as hard blockages, and no rows under the SRAMs or their halos
foreach entry [sram_boxes $plan] {
  lassign [on_die [lindex $entry 3]] x0 y0 x1 y1
  create_blockage -region [list [expr {max($x0, $core_x)}] [expr {max($y0, $core_y)}] \
    [expr {min($x1, $core_x + $width)}] [expr {min($y1, $core_y + $height)}]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Shorten the rows whose top edge meets the notch to the notch's west edge.
# Their top rail would reach into the notch's keep-out, and the power grid
# leaves it out, so cells there would have no ground.
set notch_bottom [to_dbu [expr {$core_y + $notch_y}]]
set notch_left [to_dbu [expr {$core_x + $notch_x}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $notch_bottom || [$box xMax] <= $notch_left} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set kept [expr {($notch_left - [$box xMin]) / $site_width}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$kept > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $kept $site_width
  }
  step "row $name shortened to the notch"
}

# keep the notch free of cells, wires and straps
set notch_box [on_die [dict get $plan notch]]
create_blockage -region $notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lassign $notch_box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
}

# regions for the lanes and the south band units
foreach {name boxes} [dict get $plan region] {
  set key [string map {" " ""} $name]
  set region [odb::dbRegion_create $block $key]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [on_die $box] x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $key]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set name_of_inst [$inst getName]
    if {[regexp {^lane ([0-9]+)$} $name -> lane]} {
      set member [expr {[lane_of $name_of_inst] == $lane}]
    } else {
      set member 0
      foreach unit [dict get $region_units $name] {
        if {[string match "$unit.*" $name_of_inst]} {
          set member 1
        }
      }
    }
    if {$member} {
      $group addInst $inst
      incr members
    }
  }
  step "region $key holds $members cells"
}

source $flow_dir/scan_swap.tcl

global_connect
write_db $build_dir/floorplan.odb
step "floorplan written"
