# Scan flip-flops

set block [ord::get_db_block]
set scan_enable [pad_core_net scan_en]
set twins {}
foreach {plain scan} $scan_swaps {
  dict set twins $plain [[ord::get_db] findMaster $scan]
}

# collect first, since the loop replaces instances
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# replace each flip-flop by its twin under the same name, with the enable
# on scan_en and the scan data left for the stitch
foreach inst $flops {
  set name [$inst getName]
  set group [$inst getGroup]
  set twin [odb::dbInst_create $block [dict get $twins [[$inst getMaster] getName]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} {
    $group addInst $twin
  }
}
step "[llength $flops] flip-flops swapped for scan twins, enable on [$scan_enable getName]"
