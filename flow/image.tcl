source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach view $partition_lefs {
  read_lef $view
}
read_def $::env(DEF)

# IMAGE_AREA, in um as x0 y0 x1 y1, shows a part of the layout alone.
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  save_image -area $::env(IMAGE_AREA) -width 900 $::env(IMAGE)
} else {
  save_image -width 900 $::env(IMAGE)
}
