# ----------------------------------------------------------------------------
# grade_950_hold_eco.tcl : hold pads of the grade's routed top
# ----------------------------------------------------------------------------
# Read by the hold ECO stage (hold_eco.tcl). Each entry: the load pin, the
# pin that drives its net on the routed top, and the pad cell.
#
# disp_credit of u_slice_3 drives u_row_1._0736_ alone, an AND gate in front
# of u_row_1.credit_north[1]. That register is clocked some 40 ps after the
# mean clock arrival of the slice's port registers, from which the port
# budgets count, so the top's side of the disp_* outputs at FF hold read
# -15.1 ps in this context against its share of -15 ps (flat timing of the
# routed top before this round, release run of commit 330621e), while the
# whole path kept +47.2 ps. A buffer in front of the gate adds to the top's
# side alone: the gate's other input and every other path keep their wires.
set hold_pads {
  {u_row_1._0736_/B u_slice_3/disp_credit BUFx2_ASAP7_75t_L}
}
