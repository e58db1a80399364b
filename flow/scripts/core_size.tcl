# ===========================================================================
# core_size.tcl : core outline from the netlist's scan-ready area
# ===========================================================================

source $::env(FLOW_SCRIPTS)/flow_utils.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The floorplan step repairs timing after this hook without barring the
# don't-use cells, so they are barred here
apply_dont_use

# ---------------------------------------------------------------------------
# Area after the scan swap
# ---------------------------------------------------------------------------

# Every flop that the swap will replace is counted at its scan twin's area,
# because the outline is fixed before the swap.
set scan_map [read_pairs $::env(KIT_SCAN_MAP)]
set scan_excluded [scan_excluded_patterns]

set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_map $name] && ![matches_any [$inst getName] $scan_excluded]} {
    set twin [$db findMaster [dict get $scan_map $name]]
    set area [master_area $twin]
    incr swapped
  }
  set cell_area [expr {$cell_area + $area}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set utilization $::env(CORE_TARGET_UTILIZATION)
set aspect      $::env(CORE_TARGET_ASPECT)
set margin      $::env(CORE_EDGE_MARGIN)
set x_step      $::env(CORE_X_STEP)
set y_step      $::env(CORE_Y_STEP)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width     [expr {sqrt($core_area / $aspect)}]
set width     [expr {ceil($width / $x_step) * $x_step}]
set height    [expr {ceil($core_area / $width / $y_step) * $y_step}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

set report [open $::env(REPORTS_DIR)/core_size.rpt w]
puts $report [format "%-28s %10.1f um2" "cell area after scan swap" $cell_area]
puts $report [format "%-28s %10d" "flops counted as scan" $swapped]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10.2f" "target utilization" $utilization]
puts $report [format "%-28s %10.3f x %.3f um" "core" $width $height]
puts $report [format "%-28s %10.2f" "core aspect (height/width)" [expr {$height / $width}]]
puts $report [format "%-28s %10.3f" "utilization reached" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report
utl::info FLW 901 "Core $width x $height um from [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros."
