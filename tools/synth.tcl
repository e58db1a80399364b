# ===========================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ===========================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit_dir $::env(KIT_DIR)
file mkdir $out_dir

proc read_list {path} {
  set channel [open $path r]
  set words [split [string trim [read $channel]] "\n"]
  close $channel
  return $words
}

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The list ends with the SRAM views; the first cell library sets the units
foreach lib [read_list $kit_dir/slow_libs.txt] {
  read_liberty $lib
}
set_dont_use [read_list $kit_dir/dont_use.txt]

# Hardened partitions come in as their placed timing views
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}

# ---------------------------------------------------------------------------
# Design and register rules
# ---------------------------------------------------------------------------

set blackboxes {}
foreach block $::env(SYNTH_BLOCKS) {
  lappend blackboxes -blackbox $block
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# Every register of the source keeps its name and polarity, so that the
# register-level checks of sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cell_usage.rpt
report_estimate -path_count 5 > $out_dir/estimate.rpt
report_checks -path_count 10  > $out_dir/paths.rpt
write_register_record -flat -stored $out_dir/registers.tsv

write_netlist -flat $out_dir/$top.v
