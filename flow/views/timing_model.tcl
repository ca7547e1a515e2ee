# Liberty model of the die at one corner, in functional mode

source flow/views/corner.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)

# The board's buf_4 stays out of the model. write_timing_model adds a
# port's driving cell to every arc from that port (0.15 to 0.23 ns here),
# and the board's own timing counts its driver once more.
proc set_driving_cell {args} {}

utl::redirectStringBegin
read_sdc sdc/func.sdc
set report [utl::redirectStringEnd]
puts -nonewline $report
if {[regexp {not found|no valid objects} $report]} {
  error "sdc/func.sdc names objects that are not in the design"
}
set_propagated_clock [all_clocks]

# out_clk leaves as data from core_clk
# A clock defined on an output port becomes an arc from out_clk to itself,
# which Liberty readers drop (STA-1212). Without the generated clock the
# pad is timed from core_clk through half_divider_q.
delete_generated_clock [get_clocks out_clk]

write_timing_model -library_name nacalar_cic_$corner -cell_name nacalar_cic $::env(LIB)
