# the whole hierarchy in one timer: every level's final netlist, linked from
# the top, with each level's extracted wires (a partition's under its
# instance path) and one mode's constraints
# FLAT_LEFS, FLAT_LIBS, FLAT_NETLISTS, FLAT_TOP, FLAT_SPEFS (pairs of an
# instance path, or - for the top, and a file) and FLAT_SDC

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
# a partition's wires reach its ports only in a hierarchical link
link_design -hier $::env(FLAT_TOP)

proc read_wires {} {
  foreach {path spef} $::env(FLAT_SPEFS) {
    if {![file exists $spef]} {
      error "flat: no parasitics file $spef"
    }
    if {$path eq "-"} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

# wires before the constraints, so that the port budgets count from the mean
# arrival behind the trees, and again after them, because their loads drop
# the wires
read_wires
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_wires
