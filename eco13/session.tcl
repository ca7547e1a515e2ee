# Runs a flow script of release 1.0 with release 1.3's constraints
# SCRIPT=flow/eco.tcl openroad -exit eco13/session.tcl
# The scripts read sdc/MODE.sdc; eco13/sdc/MODE.sdc takes its place.
rename read_sdc read_release_1_0_sdc
proc read_sdc {args} {
  set file [lindex $args end]
  if {[regsub {^sdc/} $file eco13/sdc/ mapped] && [file exists $mapped]} {
    set file $mapped
  }
  puts "Constraints: $file"
  read_release_1_0_sdc {*}[lrange $args 0 end-1] $file
}
source $::env(SCRIPT)
