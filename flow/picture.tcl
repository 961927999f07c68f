# Layout picture

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, no supply wires, tracks or pins
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Tracks/Pref false
  Tracks/Non\ Pref false
  Misc/Instances/Pins false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
