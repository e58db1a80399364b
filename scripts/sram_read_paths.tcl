# ===========================================================================
# sram_read_paths.tcl : worst setup path from each SRAM's read data
# ===========================================================================

foreach lib $::env(READ_PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(READ_PATHS_ODB)
read_spef $::env(READ_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READ_PATHS_SDC)

set report [open $::env(READ_PATHS_REPORT) w]
puts $report [format "%-40s  %10s  %s" "SRAM" "slack (ps)" "endpoint"]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $srams] == 0} {
  puts "FAIL sram_read_paths: no SRAM instance in $::env(READ_PATHS_ODB)"
  exit 1
}

# Every SRAM must show a timed path, or the report would pass on nothing
set worst ""
foreach sram $srams {
  set paths [find_timing_paths -from $sram -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL sram_read_paths: no timed path from [get_full_name $sram]"
    exit 1
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts $report [format "%-40s  %+10.2f  %s" [get_full_name $sram] $slack [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $report
puts [format "sram_read_paths: %d SRAMs, worst read path %+.2f ps at SS, report %s" \
  [llength $srams] $worst $::env(READ_PATHS_REPORT)]
