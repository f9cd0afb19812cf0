# ----------------------------------------------------------------------------
# release_1_4.tcl : top settings of release 1.4 at 850 MHz
# ----------------------------------------------------------------------------

# route gate
# The flow guards the inputs by 60 ps at setup, so its worst path, from
# l2_ready, reads some 60 ps short of sign-off's view at global routing. The
# gate lets such a layout be routed, and sign-off judges it.
set top_route_gate_wns -70
