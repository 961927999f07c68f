# Shared ties of the SRAM pins

# Repair gives every constant SRAM input a tie of its own, about 2,000 ties
# along the pin edges. Merge them, so that one tie drives the pins of one
# level within sram_tie_span along an SRAM's pin edge, up to sram_tie_loads
# pins, and hold the merged nets from later repairs, which would split them
# again.
set dbu [$block getDbUnitsPerMicron]

# ties whose one load is an SRAM pin, by SRAM and level
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  if {[[[$load getInst] getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$load getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend groups [list [[$load getInst] getName] $master] [list $x $inst $load]
}

# Cut each group into runs along the pin edge
proc tie_runs {members} {
  global dbu sram_tie_span sram_tie_loads
  set runs {}
  set run {}
  foreach member [lsort -integer -index 0 $members] {
    set x [lindex $member 0]
    if {[llength $run] > 0 && ($x - [lindex $run 0 0] > $sram_tie_span * $dbu || [llength $run] >= $sram_tie_loads)} {
      lappend runs $run
      set run {}
    }
    lappend run $member
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Keep the tie in the middle of each run and move the run's pins to it
set before 0
set after 0
dict for {key members} $groups {
  foreach run [tie_runs $members] {
    set keeper [lindex $run [expr {[llength $run] / 2}]]
    set keep_inst [lindex $keeper 1]
    set keep_net [[lindex $keeper 2] getNet]
    foreach member $run {
      incr before
      lassign $member x inst load
      if {$inst eq $keep_inst} {
        continue
      }
      set old_net [$load getNet]
      $load disconnect
      $load connect $keep_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
    }
    $keep_net setDoNotTouch 1
    $keep_inst setDoNotTouch 1
    incr after
  }
}
step "SRAM ties: $before pins on $after shared ties, at most $sram_tie_loads pins within $sram_tie_span um"
