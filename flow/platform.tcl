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

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
foreach view $partition_libs {
  read_liberty $view
}
