# ===========================================================================
# equiv_netlist.tcl : laypnr netlist of a stage for eqcheck
# ===========================================================================

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# Scan outputs
# The RTL ties them to 0 and the scan stitch drives them from the chains, so
# they are turned into internal wires here and taken off the reference too.
foreach port $::env(EQUIV_REMOVE_PORTS) {
  set removed 0
  foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base eq $port && [$bterm getIoType] eq "OUTPUT"} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {$removed == 0} {
    puts "Error: no output port $port"
    exit 1
  }
  puts "removed $removed bits of output $port"
}

write_verilog $::env(EQUIV_NETLIST)
