# ----------------------------------------------------------------------------
# top_place.tcl : laypnr settings for the top's placement repair
# ----------------------------------------------------------------------------
# The slices are fixed and the spine rows are far from full, so area is cheap
# at the top: repair may spend it where slack is short.
set_opt_config -area_per_period 20 -close_reachable 1
