# Commands of a functional change list

proc iterm_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $pin on $inst_name"
  }
  return $iterm
}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::edited_nets [$net getName] $net
  }
}

# Frozen cells whose place differs from the start
proc moved_frozen {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y orient
      lassign [$inst getLocation] now_x now_y
      if {$now_x != $x || $now_y != $y} {
        lappend moved $name
      }
    }
  }
  return $moved
}

# change list commands
proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "could not create $name ($master)"
  }
  lappend ::new_insts $inst
}

proc eco_register {name master} {
  global scan_swaps
  set scan [dict get $scan_swaps $master]
  eco_cell $name $scan
  lappend ::new_registers [lindex $::new_insts end]
}

proc eco_net {net_name inst_name pin} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [iterm_of $inst_name $pin] connect $net
  note_net $net
}

proc eco_connect {inst_name pin net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  [iterm_of $inst_name $pin] connect $net
  note_net $net
}

proc eco_load {inst_name pin driver_name driver_pin} {
  set net [[iterm_of $driver_name $driver_pin] getNet]
  if {$net eq "NULL"} {
    fail "$driver_name/$driver_pin drives no net"
  }
  [iterm_of $inst_name $pin] connect $net
  note_net $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [iterm_of $inst_name $pin]
  note_net [$iterm getNet]
  $iterm disconnect
}

proc eco_clock {inst_name pin driver_name driver_pin} {
  lappend ::clock_loads [list [iterm_of $inst_name $pin] [[iterm_of $driver_name $driver_pin] getNet]]
}

proc eco_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      note_net $net
    }
  }
  odb::dbInst_destroy $inst
  incr ::removed
}

