# gatesyn script of the top, run from the project's root by tools/top.mk
# the partition's and the memory's RTL are not read, so their instances are
# cells of their Liberty views

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries, LVT first, then the memory and partition views
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names, places and polarity for the equivalence checks
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# the always-open root gate of clk_core is kept, so that all three ratio clocks leave one kind of cell
set_dont_touch [get_cells -hierarchical *u_clock_reset*u_core_gate*]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
