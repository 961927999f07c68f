# Revision ties beside their load

# Each revision bit's tie in use drives one gate. Put that tie against the
# gate's west side and the other tie against its east side, so that a change
# of the bit moves a wire of a few um from one tie to the other.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {gen_revision\\?\[([0-9]+)\\?\]\.u_revision\.u_high$} $name -> bit]} {
    continue
  }
  set high $inst
  set low [$block findInst [string range $name 0 end-4]low]
  if {$low eq "NULL"} {
    fail "revision bit $bit has no tie-low"
  }
  set used {}
  set loads {}
  foreach tie [list $high $low] {
    set net [[lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {[[$iterm getMTerm] getSigType]}] SIGNAL]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [$iterm getInst]
      }
    }
    set used $tie
  }
  if {[llength $loads] != 1} {
    fail "revision bit $bit drives [llength $loads] gates, one expected"
  }
  set load [lindex $loads 0]
  set spare [expr {$used eq $high ? $low : $high}]
  lassign [$load getLocation] load_x load_y
  set load_box [$load getBBox]
  $used setLocation [expr {$load_x - [[$used getMaster] getWidth]}] $load_y
  $spare setLocation [$load_box xMax] $load_y
  foreach tie [list $used $spare] {
    $tie setOrient [$load getOrient]
    $tie setPlacementStatus PLACED
  }
  incr moved
  step "revision bit $bit: [$used getName] and [$spare getName] beside [$load getName]"
}
if {$moved != 8} {
  fail "$moved revision bits found, 8 expected"
}
