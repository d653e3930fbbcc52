# placed layout as DEF, and netlists for the equivalence check

read_db $::env(EXPORT_DB)
write_def $::env(EXPORT_DEF)

if {[info exists ::env(EXPORT_NETLIST)]} {
  write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_NETLIST)

  # the check compares functional mode, where the scan outputs are not read
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL*} $::env(EXPORT_EQUIVALENCE_NETLIST)
}
