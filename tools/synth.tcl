set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, LVT first, which gives the units
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# flops and latches without a scan twin, scan flops (the layout swaps them in)
# and the platform's smallest sizes
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names, places and polarity for the equivalence checks
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates on register enables; the layout ties their test enable to scan_en
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
