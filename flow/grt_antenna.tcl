# Hawea-RSP antenna diodes after global routing, with a margin
#
# Runs after the stage's own repair (POST_GLOBAL_ROUTE_TCL). That repair
# judges each net by its global route and took run 14 from 869 violations
# to 14, but the detailed routes then broke the rule on 202 nets, which
# cost five rounds of repair and rerouting (3 h 31 min for the stage).
# Repairing here to 30% below each limit leaves the detailed routes room.

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
