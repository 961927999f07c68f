# Clock branch picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Keep the branch's nets and the pad net as clock nets, and make every
# other clock net a plain signal. Highlights need the layout viewer's window,
# which an offscreen display cannot save, so the branch is drawn as the only
# clock nets instead.
set block [ord::get_db_block]
set branch_nets {}
set file [open [file join [file dirname $::env(PICTURE_DEF)] branch.tsv]]
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind group name
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "picture: ERROR: no net $name in $::env(PICTURE_DEF)"
      exit 1
    }
    dict set branch_nets [$net getName] 1
  }
}
close $file
if {[dict size $branch_nets] == 0} {
  puts "picture: ERROR: no nets listed for the branch"
  exit 1
}
foreach net [$block getNets] {
  if {[dict exists $branch_nets [$net getName]]} {
    $net setSigType CLOCK
  } elseif {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
  }
}

# SRAMs, pads and the branch's wires only. Only the leaves of the display
# controls can be switched, so each kind of cell is named.
set options {}
foreach control {
  Instances/StdCells/Buffers/Inverters/Timing\ opt.
  Instances/StdCells/Buffers/Inverters/Netlist
  Instances/StdCells/Combinational
  Instances/StdCells/Sequential
  Instances/StdCells/Clock\ tree/Buffer/Inverter
  Instances/StdCells/Clock\ tree/Clock\ gate
  Instances/StdCells/Level\ shifter
  Instances/Physical/Fill\ cell
  Instances/Physical/Endcap
  Instances/Physical/Welltap
  Instances/Physical/Tie\ high/low
  Instances/Physical/Antenna
  Instances/Physical/Other
  Nets/Signal
  Nets/Power
  Nets/Ground
  Tracks/Pref
  Tracks/Non\ Pref
  Misc/Instances/Pins
  Misc/Instances/Names
} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "picture: [dict size $branch_nets] nets of the branch drawn in $::env(PICTURE_PNG)"
