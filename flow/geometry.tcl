# Floorplan geometry

# Sizes of the SRAM views, width and height in um, as the kit's LEF gives them
set sram_size [dict create \
  $window_master {784.48 118.78} \
  $state_master {784.48 64.36} \
  $fifo_master {702.83 136.97}]

# Snap to a grid, rounded to the nanometre against binary fractions
proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-9) * $step * 1000.0) / 1000.0}]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}]
}

# Lay out the core for a given height and the lanes' areas. Boxes are
# {x0 y0 x1 y1} in um from the core's lower left corner. Each lane's band
# shares the free height of its column by the lane's cell area.
proc plan_floorplan {core_height lane_areas} {
  global sram_size window_master state_master fifo_master lanes spine_lane_share
  global site_width row_height sram_halo sram_stack_gap south_band spine_width fifo_column fifo_channel
  global io_sealring_offset io_bondpad_size io_pad_depth io_pad_width core_to_pads

  lassign [dict get $sram_size $window_master] sram_width window_height
  set state_height [lindex [dict get $sram_size $state_master] 1]
  lassign [dict get $sram_size $fifo_master] fifo_width fifo_height
  set lane_height [expr {$window_height + $state_height}]

  set width [snap_up [expr {2 * $sram_width + $spine_width}] $site_width]
  set height [snap_up $core_height $row_height]
  set plan [dict create width $width height $height]

  # notch, the northeast third
  set notch_x [snap_down [expr {$width * 2.0 / 3.0}] $site_width]
  set notch_y [snap_down [expr {$height * 2.0 / 3.0}] $row_height]
  dict set plan notch [list $notch_x $notch_y $width $height]
  set east_x [expr {$width - $sram_width}]

  # west column, lanes 0 to 2 from the top down, below the FIFO where it
  # stands at the column's north end
  set west_lanes [expr {min($lanes, 3)}]
  set base [expr {$south_band + $sram_halo}]
  set west_top $height
  # The FIFO stands against the spine, with rows between its pins and
  # lane 0's window for its buffers, ties and clock gates.
  if {$fifo_column eq "west"} {
    set fifo_x [snap_down [expr {$sram_width - $fifo_width}] $site_width]
    set fifo_y [snap_down [expr {$height - $fifo_height}] $row_height]
    dict set plan sram fifo [list $fifo_x $fifo_y N]
    set west_top [snap_down [expr {$fifo_y - $fifo_channel}] $row_height]
    dict set plan results [list $fifo_x [expr {$west_top + $sram_halo}] [expr {$fifo_x + $fifo_width}] [expr {$fifo_y - $sram_halo}]]
  }
  set west_free [expr {$west_top - $base - $west_lanes * $lane_height - ($west_lanes - 1) * $sram_stack_gap}]
  set west_area 0.0
  for {set lane 0} {$lane < $west_lanes} {incr lane} {
    set west_area [expr {$west_area + [lindex $lane_areas $lane]}]
  }
  set top $west_top
  for {set lane 0} {$lane < $west_lanes} {incr lane} {
    set band [expr {$west_free * [lindex $lane_areas $lane] / $west_area}]
    set window_y [snap_down [expr {$top - $window_height}] $row_height]
    set state_y [snap_down [expr {$window_y - $band - $state_height}] $row_height]
    if {$lane == $west_lanes - 1} {
      set state_y [snap_up $base $row_height]
    }
    dict set plan sram "window $lane" [list 0.0 $window_y N]
    dict set plan sram "state $lane" [list 0.0 $state_y FS]
    dict set plan band $lane [list 0.0 [expr {$state_y + $state_height}] $sram_width $window_y]
    dict set plan stack $lane [list 0.0 $state_y $sram_width [expr {$window_y + $window_height}]]
    set top [expr {$state_y - $sram_stack_gap}]
  }

  # East column, the fourth lane at the bottom and the FIFO under the notch.
  # An east lane has no share of the spine, so its band is made taller to give
  # it the area of a west lane's region, spine share included. With the FIFO
  # in the west column, the east lanes share the column's height up to the
  # notch by their areas instead.
  set band_sum 0.0
  for {set lane 0} {$lane < $west_lanes} {incr lane} {
    set box [dict get $plan band $lane]
    set band_sum [expr {$band_sum + [lindex $box 3] - [lindex $box 1]}]
  }
  set band_mean [expr {$band_sum / $west_lanes}]
  set spine_share [expr {$spine_lane_share * ($width - 2 * $sram_width)}]
  set region_mean [expr {$band_mean + $spine_share * ($band_mean + $lane_height) / $sram_width}]
  set state_y [snap_up $base $row_height]
  set stack_top $state_y
  set east_lanes [expr {$lanes - $west_lanes}]
  set east_area 0.0
  for {set lane $west_lanes} {$lane < $lanes} {incr lane} {
    set east_area [expr {$east_area + [lindex $lane_areas $lane]}]
  }
  set east_free [expr {$notch_y - $sram_halo - $state_y - $east_lanes * $lane_height - ($east_lanes - 1) * $sram_stack_gap}]
  for {set lane $west_lanes} {$lane < $lanes} {incr lane} {
    if {$fifo_column eq "west"} {
      set band [expr {$east_free * [lindex $lane_areas $lane] / $east_area}]
    } else {
      set band [expr {$region_mean * [lindex $lane_areas $lane] * $west_lanes / $west_area}]
    }
    if {$fifo_column eq "west"} {
      set window_y [snap_down [expr {$state_y + $state_height + $band}] $row_height]
    } else {
      set window_y [snap_up [expr {$state_y + $state_height + $band}] $row_height]
    }
    dict set plan sram "state $lane" [list $east_x $state_y FS]
    dict set plan sram "window $lane" [list $east_x $window_y N]
    dict set plan band $lane [list $east_x [expr {$state_y + $state_height}] $width $window_y]
    dict set plan stack $lane [list $east_x $state_y $width [expr {$window_y + $window_height}]]
    set stack_top [expr {$window_y + $window_height}]
    set state_y [snap_up [expr {$stack_top + $sram_stack_gap}] $row_height]
  }
  if {$fifo_column eq "east"} {
    set fifo_y [snap_down [expr {$notch_y - $sram_halo - $fifo_height}] $row_height]
    dict set plan sram fifo [list $east_x $fifo_y N]
    dict set plan results [list $east_x [expr {$stack_top + $sram_halo}] $width [expr {$fifo_y - $sram_halo}]]
  }
  dict set plan south [list 0.0 0.0 $width $south_band]

  # Lane regions: each west band with the west part of the spine beside its
  # stack, and the east column's lane with its band alone. The rest of the
  # spine stays free for the shared units and the buses.
  set spine_x0 $sram_width
  set spine_x1 $east_x
  set spine_mid [snap_down [expr {$spine_x0 + $spine_lane_share * ($spine_x1 - $spine_x0)}] $site_width]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [dict get $plan stack $lane] x0 y0 x1 y1
    set boxes [list [dict get $plan band $lane]]
    if {$lane < $west_lanes} {
      lappend boxes [list $spine_x0 $y0 $spine_mid $y1]
    }
    dict set plan region "lane $lane" $boxes
  }

  # Capture at the spine's north end, in its east part, where the FIFO has
  # left the east column
  if {$fifo_column eq "west"} {
    global capture_region_height
    dict set plan region capture [list [list $spine_mid [expr {$height - $capture_region_height}] $spine_x1 $height]]
  }

  # clock root, resets, SPI and registers along the south pads
  dict set plan region south [list [dict get $plan south]]

  # die, pad-limited on every side
  set io_offset [expr {$io_sealring_offset + $io_bondpad_size}]
  set ring_depth [expr {$io_offset + $io_pad_depth}]
  set pads_per_side 16
  set pad_span [expr {$pads_per_side * $io_pad_width + 2 * $io_pad_depth + 2 * $io_offset}]
  set die_width [snap_up [expr {max($pad_span, $width + 2 * ($ring_depth + $core_to_pads))}] 10.0]
  set die_height [snap_up [expr {max($pad_span, $height + 2 * ($ring_depth + $core_to_pads))}] 10.0]
  set core_x [snap_down [expr {($die_width - $width) / 2.0}] $site_width]
  set core_y [snap_down [expr {($die_height - $height) / 2.0}] $row_height]
  dict set plan die [list $die_width $die_height]
  dict set plan origin [list $core_x $core_y]
  return $plan
}

# Area of the union of boxes, clipped to a box
proc union_area {boxes clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set xs {}
  set ys {}
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# Boxes of the placed SRAMs and of their halos
proc sram_boxes {plan} {
  global sram_size window_master state_master fifo_master sram_halo
  set boxes {}
  dict for {role place} [dict get $plan sram] {
    lassign $place x y orientation
    switch -glob $role {
      window* {set master $window_master}
      state* {set master $state_master}
      fifo {set master $fifo_master}
    }
    lassign [dict get $sram_size $master] w h
    lappend boxes [list $role $master [list $x $y [expr {$x + $w}] [expr {$y + $h}]] \
      [list [expr {$x - $sram_halo}] [expr {$y - $sram_halo}] [expr {$x + $w + $sram_halo}] [expr {$y + $h + $sram_halo}]]]
  }
  return $boxes
}

# Free area for standard cells: the L less the SRAMs and their halos
proc free_area {plan} {
  set width [dict get $plan width]
  set height [dict get $plan height]
  lassign [dict get $plan notch] nx0 ny0 nx1 ny1
  set core_area [expr {$width * $height - ($nx1 - $nx0) * ($ny1 - $ny0)}]
  set blocked {}
  foreach entry [sram_boxes $plan] {
    lappend blocked [lindex $entry 3]
  }
  set clip [list 0.0 0.0 $width $height]
  set covered [union_area [concat $blocked [list [dict get $plan notch]]] $clip]
  set notch_area [expr {($nx1 - $nx0) * ($ny1 - $ny0)}]
  return [list $core_area [expr {$covered - $notch_area}] [expr {$width * $height - $covered}]]
}

# Overlap of two boxes, zero where they only touch
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0.001 && $dy > 0.001 ? $dx * $dy : 0.0}]
}

# Faults of a plan: an SRAM outside the core, an SRAM or halo in the notch,
# an SRAM in another's halo or in a region, a lane band without height, and
# a lane region filled beyond region_fill_max by the lane's routed cell area
proc plan_faults {plan lane_areas growth} {
  global lanes region_fill_max row_height
  set faults {}
  set width [dict get $plan width]
  set height [dict get $plan height]
  set notch [dict get $plan notch]
  set boxes [sram_boxes $plan]
  foreach entry $boxes {
    lassign $entry role master box halo
    lassign $box x0 y0 x1 y1
    if {$x0 < -0.001 || $y0 < -0.001 || $x1 > $width + 0.001 || $y1 > $height + 0.001} {
      lappend faults "$role lies outside the core"
    }
    if {[overlap $halo $notch] > 0} {
      lappend faults "$role or its halo lies in the notch"
    }
    foreach other $boxes {
      if {[lindex $other 0] ne $role && [overlap $box [lindex $other 3]] > 0} {
        lappend faults "$role overlaps the halo of [lindex $other 0]"
      }
    }
    dict for {name region} [dict get $plan region] {
      foreach region_box $region {
        if {[overlap $box $region_box] > 0} {
          lappend faults "$role lies in the region of $name"
          break
        }
      }
    }
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [dict get $plan band $lane] x0 y0 x1 y1
    if {$y1 - $y0 < 10 * $row_height} {
      lappend faults [format "lane %d band is %.1f um high" $lane [expr {$y1 - $y0}]]
      continue
    }
    set region_area [union_area [dict get $plan region "lane $lane"] [list 0.0 0.0 $width $height]]
    set fill [expr {[lindex $lane_areas $lane] * $growth / $region_area}]
    if {$fill > $region_fill_max} {
      lappend faults [format "lane %d region filled to %.1f%%, more than %.0f%%" $lane [expr {100.0 * $fill}] [expr {100.0 * $region_fill_max}]]
    }
  }
  return $faults
}

# Fill of each lane region, in percent
proc region_fills {plan lane_areas growth} {
  global lanes
  set fills {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set region_area [union_area [dict get $plan region "lane $lane"] [list 0.0 0.0 [dict get $plan width] [dict get $plan height]]]
    lappend fills [expr {100.0 * [lindex $lane_areas $lane] * $growth / $region_area}]
  }
  return $fills
}
