# Pad ring

set block [ord::get_db_block]
lassign [dict get $plan die] die_width die_height
lassign [dict get $plan origin] core_x core_y
set io_offset [expr {$io_sealring_offset + $io_bondpad_size}]

# find the pad cells by master and name
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    if {[regexp {u_pad_([a-z0-9_]+)$} [$inst getName] -> key]} {
      dict set pad_cells $key [$inst getName]
    }
  }
}
set listed [concat $pads_west $pads_north_core $pads_north_notch $pads_east $pads_south]
foreach key $listed {
  if {![dict exists $pad_cells $key]} {
    fail "pad u_pad_$key is in the pad order but not in the netlist"
  }
}
dict for {key name} $pad_cells {
  if {[lsearch -exact $listed $key] < 0} {
    fail "pad $name is in the netlist but not in the pad order"
  }
}
step "[dict size $pad_cells] pad cells"

proc pad_names {keys} {
  global pad_cells
  set names {}
  foreach key $keys {
    lappend names [dict get $pad_cells $key]
  }
  return $names
}

# supply nets of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

# west, east and south sides spread evenly
place_pads -row IO_WEST [pad_names $pads_west]
place_pads -row IO_EAST [pad_names $pads_east]
place_pads -row IO_SOUTH [pad_names $pads_south]

# north side, core supplies and samples west of the notch, ring supplies over it
set row_start [expr {$io_offset + $io_pad_depth}]
set row_end [expr {$die_width - $io_offset - $io_pad_depth}]
set notch_edge [expr {$core_x + [lindex [dict get $plan notch] 0]}]
foreach {keys start end} [list $pads_north_core $row_start $notch_edge $pads_north_notch $notch_edge $row_end] {
  set pitch [expr {($end - $start) / [llength $keys]}]
  set position [expr {$start + ($pitch - $io_pad_width) / 2.0}]
  foreach name [pad_names $keys] {
    place_pad -row IO_NORTH -location [expr {round($position)}] $name
    set position [expr {$position + $pitch}]
  }
}

# corners, fillers and the abutted ring supplies
place_corners $io_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads outside each pad, with the ports on them
place_bondpad -bond $io_bondpad -offset [list 5.0 [expr {-$io_bondpad_size}]] [dict values $pad_cells]

# Move each port's pin from the bond pad's TopMetal2 to its Metal5, which
# the bond pad also holds, so that no signal is drawn above Metal5
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}
remove_io_rows
