# constraints of one mode as the routed layout resolves them
# The port budgets then name the registers that they count from, so the
# file needs neither the sign-off helper nor this project's scripts.

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)

set ::clock_tree_built 1
read_spef $::env(SDC_SPEF)
read_sdc $::env(SDC_MODE)
write_sdc -no_timestamp $::env(SDC_OUT)
