# ----------------------------------------------------------------------------
# top_route.tcl : laypnr settings from the clock tree on
# ----------------------------------------------------------------------------
set_opt_config -area_per_period 20 -close_reachable 1
