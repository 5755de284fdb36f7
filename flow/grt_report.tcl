# After global routing: slack, slew and capacitance with global-route parasitics
#
# The flow skips its metrics report (SKIP_REPORT_METRICS), so this hook prints what the runs table records
# for each global route: worst setup and hold slack over both corners, the number of pins over the slew and
# capacitance limits, and the ten worst endpoints of each kind.
estimate_parasitics -global_routing
puts [format "grt_report: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
