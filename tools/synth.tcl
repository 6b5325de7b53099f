# Synthesis of one partition, run from the project's root with SYNTH_* set

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Libraries
# The slow standard cells come first, because the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Sign-off pairs the RTL's registers with the netlist's by name, so none may
# be joined, dropped for being constant or stored inverted.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

# Design
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Results
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/$top.v
