# Final netlist, without and with supply pins

read_db $::env(ODB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $::env(PG_NETLIST)
