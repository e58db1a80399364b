# ===========================================================================
# final_extract.tcl : OpenRCX extraction of a written layout
# ===========================================================================

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they get the values
# that sign-off sets before its own extraction
foreach {cut ohms} $::env(EXTRACT_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
