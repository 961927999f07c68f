# Layout, parasitics and constraints of one mode and corner

# Take each corner's Liberty as sign-off does. The pads and SRAMs are
# characterized at their own corner names, and the SRAMs' fast view is
# the one at -55 C.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set corner_views {
  slow_1p08V_125C {io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  typ_1p20V_25C   {io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
  fast_1p32V_m40C {io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  fail "no Liberty views for corner $corner"
}
set views [dict get $corner_views $corner]
set libs [list $platform_dir/lib/sg13g2_stdcell_$corner.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib]
foreach master $sram_masters {
  lappend libs $kit_dir/sg13g2_sram/lib/${master}_[dict get $views sram].lib
}
set lefs [list $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_io/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
  lappend lefs $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach file [concat $libs $lefs [list $::env(REPORT_DEF) $spef] $sdc_files] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# read the layout and its parasitics
step "$mode $corner: reading the layout and parasitics"
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $spef

# constraints, as sign-off applies them
foreach file $sdc_files {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
