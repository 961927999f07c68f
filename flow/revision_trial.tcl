# Trial change of every revision bit

source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $::env(TRIAL_DB)
source $rc_script
set_routing_layers -signal $signal_layers
dict for {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Move every bit to its other tie, on a new net of that tie
global_route -start_incremental
set nets [open $build_dir/trial_nets.txt w]
set bits 0
foreach inst [$block getInsts] {
  if {![regexp {gen_revision\\?\[([0-9]+)\\?\]\.u_revision\.u_high$} [$inst getName] -> bit]} {
    continue
  }
  set high $inst
  set low [$block findInst [string range [$inst getName] 0 end-4]low]
  set high_net [[$high findITerm L_HI] getNet]
  set low_net [[$low findITerm L_LO] getNet]
  if {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1} {
    lassign [list $high L_HI $high_net $low L_LO] used used_pin old spare spare_pin
  } elseif {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1} {
    lassign [list $low L_LO $low_net $high L_HI] used used_pin old spare spare_pin
  } else {
    fail "revision bit $bit has no tie in use"
  }
  foreach inst [list $used $spare] {
    $inst setDoNotTouch 0
  }
  $old setDoNotTouch 0

  # the other tie's own net, or a new one where it has none
  set new [[$spare findITerm $spare_pin] getNet]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block revision_trial_$bit]
    [$spare findITerm $spare_pin] connect $new
  }
  $new setDoNotTouch 0
  foreach iterm [$old getITerms] {
    if {[$iterm getInst] ne $used} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new
      step "bit $bit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$used getName] to [$spare getName]"
    }
  }
  if {[$old getWire] ne "NULL"} {
    odb::dbWire_destroy [$old getWire]
  }
  puts $nets "$bit [$old getName] [$new getName]"
  incr bits
}
close $nets
if {$bits != 8} {
  fail "$bits revision bits found, 8 expected"
}

# Route the changed nets only, on the layers that the block gives them
run_hook net_routing
global_route -end_incremental -allow_congestion
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/revision_trial_drc.rpt -or_seed $route_seed \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
write_def $build_dir/trial.def
step "trial change routed"
