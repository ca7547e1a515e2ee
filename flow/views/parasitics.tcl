# Parasitics of the final database at one corner
# The kit's rules are nominal, and CAP_FACTOR scales the capacitance for the
# corner (1.12 slow, 1.00 typical, 0.88 fast). adjust_rc scales parasitics
# already extracted, so it must follow extract_parasitics; ahead of it, the
# factor is silently lost.

source flow/views/corner.tcl
read_db $::env(ODB)

# Via resistance per cut as sign-off extracts it; the technology LEF's
# figures are a tenth of the kit's.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set factor $::env(CAP_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(SPEF)
