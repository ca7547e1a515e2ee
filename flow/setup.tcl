# Libraries, corners and layer settings read by every stage

set build $::env(BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set memories {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count $::env(NUM_CORES)

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach memory $memories {
  read_liberty -corner slow $sram_dir/lib/${memory}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${memory}_fast_1p32V_m55C.lib
}

proc load_stage {name} {
  read_db $::build/$name.odb
  source $::platform_dir/setRC.tcl
}

# Reads an SDC and stops on any name that matches nothing
proc read_constraints {file} {
  utl::redirectStringBegin
  read_sdc $file
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {[regexp {not found|no valid objects} $report]} {
    error "$file names objects that are not in the design"
  }
}

# Stops on unconstrained endpoints, unclocked registers, loops and bad
# generated clocks
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    error "the constraints leave parts of the design untimed"
  }
}
