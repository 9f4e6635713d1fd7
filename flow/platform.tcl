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

# One corner a session: the slow one unless CORNER names another. CORNER=both
# loads slow and fast together for the repair steps, which must see setup and
# hold at once. The fast SRAM views are characterized at -55 C against the
# cells' -40 C.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_corner_libraries {corner args} {
  read_liberty {*}$args $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  foreach master $::macro_masters {
    read_liberty {*}$args $::sram_dir/lib/${master}_$::sram_corner($corner).lib
  }
  foreach view $::partition_libs {
    if {$corner ne "slow"} {
      set view [string map [list slow_1p08V_125C $::cell_corner($corner)] $view]
    }
    read_liberty {*}$args $view
  }
}

if {$corner eq "both"} {
  define_corners slow fast
  read_corner_libraries slow -corner slow
  read_corner_libraries fast -corner fast
} else {
  read_corner_libraries $corner
}
