# Source file names of the start database, made relative to the checkout
# START=build/eco/flow/start.odb openroad -exit eco/sources.tcl
#
# Synthesis stores the absolute path of each RTL file in the database (block
# properties src_file_0 and up), so release 1.0's database differs from
# checkout to checkout in those strings alone. Each becomes its path from
# the checkout, rtl/FILE.sv, in the start database itself, before any
# session of the ECO reads it, so that every checkout starts the ECO from
# the same bytes. The ECO's result changed with those strings, and in run
# R16 also between two sessions from byte-identical start databases, because
# eco/edit.tcl ordered nets by their Tcl handles, which spell addresses in
# memory (runs/route_r14.rst, runs/route_r16.rst); it now orders them by name.
read_db $::env(START)
set block [ord::get_db_block]
set sources 0
while {[set property [odb::dbStringProperty_find $block src_file_$sources]] ne "NULL"} {
  set path [$property getValue]
  if {![regexp {(?:^|/)(rtl/[^/]+\.sv)$} $path -> relative]} {
    error "ECO: source file $sources of the start database, $path, is not in rtl/"
  }
  $property setValue $relative
  incr sources
}
if {$sources == 0} {
  error "ECO: the start database names no source file (src_file_0)"
}
write_db $::env(START)
puts "ECO: $sources source file names of the start database made relative to the checkout"
