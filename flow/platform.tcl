set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach view $partition_lefs {
  read_lef $view
}

# One corner a session: the slow one unless CORNER names another. The fast
# SRAM views are characterized at -55 C against the cells' -40 C.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
foreach view $partition_libs {
  read_liberty $view
}
