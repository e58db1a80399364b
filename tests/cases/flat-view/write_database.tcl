# ===========================================================================
# write_database.tcl : four-cell netlist as a layout database
# ===========================================================================

foreach lef $::env(VIEW_CASE_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_CASE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_CASE_NETLIST)
link_design annotation_case
write_db $::env(VIEW_CASE_DB)
