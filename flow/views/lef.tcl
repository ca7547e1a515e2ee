# Abstract of the die
# Every layer that holds a shape is blocked over the whole die, which leaves
# only the bond pad openings as pins. Nothing is routed over a finished die.

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
