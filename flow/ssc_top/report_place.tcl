# Placed timing of the top at the slow corner, one mode a session

set mode $::env(TOP_MODE)
set reports $::env(TOP_REPORTS)/$mode
file mkdir $reports

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(TILE_ABSTRACT)/$::env(TILE_MODULE)_slow.lib
read_db $::env(TOP_DATABASE)

# The mode as sign-off reads it, with the test pins held and ideal clocks
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc constraints/ssc_top_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold.rpt

# Where the time goes on the worst ends: logic, buffers and wire, and depth
report_failing_paths -format tsv -slack_max 2.5 -max_count 30 -file $reports/worst.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
