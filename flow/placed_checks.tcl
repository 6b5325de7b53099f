# Checks and views of the placed design

set block [ord::get_db_block]

# Legal placement
check_placement -verbose

# Supply pins of the cells that placement added
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 961 "$open supply pins are on no supply net"
}

# Views for other tools
# The open tools can't read the flow's database, so the checks, sign-off
# and the equivalence check get DEF and Verilog.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Timing at the slow corner, with ideal clocks
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 3 > $reports/3_placed_slack.rpt
report_tns -max -digits 3 >> $reports/3_placed_slack.rpt
report_worst_slack -min -digits 3 >> $reports/3_placed_slack.rpt
report_design_area >> $reports/3_placed_slack.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input fanout} -digits 3 > $reports/3_placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input fanout} -digits 3 > $reports/3_placed_hold.rpt
