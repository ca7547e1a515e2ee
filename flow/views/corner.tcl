# Liberty of one corner, the kit's pads and SRAMs as sign-off reads them

set corner $::env(CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pad_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells pads memory_corner
read_liberty $platform_dir/lib/$cells.lib
read_liberty $pad_dir/$pads.lib
foreach memory {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_dir/${memory}_$memory_corner.lib
}
