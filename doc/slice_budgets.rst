..  ---------------------------------------------------------------------------
..  slice_budgets.rst : port budgets of the hardened slice
..  ---------------------------------------------------------------------------

==============================
rop_slice port budgets
==============================

1 Basis
=======

Every slice output is driven by a register next to its pin, and every input
is captured by one, except that sh_req_ready drives the load enable of the
request register directly. A budget is the outside delay that the slice's
constraints give a port, counted from the mean clock arrival at the slice's
registers. The slice must close against it in every one of its eight placed
contexts, and the top must fit its own side of each path within it.

The figures below are for the slow corner (SS, 0.63 V, 100 C) with the LVT
cells, read from the placed slice with estimated wires and ideal clocks.
The budgets resting on them are estimates until the worst of the eight
contexts has been measured after routing.

Table 1 lists the figures that the derivation uses.

+-----------------------------------------------+---------+
| Quantity                                      | Value   |
+===============================================+=========+
| clk period                                    | 1176 ps |
+-----------------------------------------------+---------+
| Setup uncertainty                             | 35 ps   |
+-----------------------------------------------+---------+
| Scan flop clock to QN (SDFHx1)                | 56 ps   |
+-----------------------------------------------+---------+
| Scan flop setup (SDFHx1)                      | 30 ps   |
+-----------------------------------------------+---------+
| Port buffer and edge wire, one side           | 35 ps   |
+-----------------------------------------------+---------+
| Repeated wire, 60 um on M4 or M5, one buffer  | 45 ps   |
+-----------------------------------------------+---------+
| Clock skew between slice and spine registers  | 60 ps   |
+-----------------------------------------------+---------+

2 Shader link
=============

The shader ports (sh_*) face the core across the top's outer edge. The top
gives them 470 ps outside its pins. Between the top's pin and the slice's
outer edge lie the port buffer that sign-off asks for at every switching
port and about 3 um of wire in the edge strip, about 30 ps in all. The slice
therefore takes 500 ps outside for inputs and outputs alike.

This leaves 1176 - 35 - 500 = 641 ps inside the slice. An output needs
56 + 35 = 91 ps from its register. The tightest input is sh_req_ready, which
passes the enable logic of the 40-bit request register and its buffer tree.

3 Spine edge
============

The dispatch, flush, done and reset ports (disp_*, flush_*, done_*, rst_n)
run register to register through one row stage of the spine (u_row_r). The
row register stands in the spine beside the slice, at most the 10 um channel
and half the 40 um spine away, and at most about 60 um of wire once the
spread along the slice edge is counted.

The time that each side needs in the worst context is listed in Table 2.

+------------------------+--------------------------------------+---------+
| Side                   | Terms                                | Need    |
+========================+======================================+=========+
| Row stage (outside)    | clock to QN, repeated wire, setup,   | 191 ps  |
|                        | skew: 56 + 45 + 30 + 60              |         |
+------------------------+--------------------------------------+---------+
| Slice (inside)         | clock to QN or setup, port buffer    | 91 ps   |
|                        | and edge wire: 56 + 35               |         |
+------------------------+--------------------------------------+---------+

Of the 1141 ps after uncertainty, 1141 - 191 - 91 = 859 ps are spare. Half
of it goes to each side, which puts the outside delay at 191 + 430 = 621 ps.
The budget is rounded down to half the period, 588 ps, so that the slice
keeps the larger share of the spare time, as its context is fixed and the
top's is not.

4 Ring, scan and shift mode
===========================

The ring ports (ring_in, ring_out, ring_rst_n) take half the ring_clk
period, as at the top. The scan ports (scan_en, scan_in, scan_out) carry no
data in mode func, and take half the clk period there, like the spine edge.
In mode shift every port takes half the scan_clk period.

5 Budgets
=========

Table 3 gives the budgets that constraints/rop_slice_func.sdc and
constraints/rop_slice_shift.sdc set. Every minimum delay is 0 ps, the most
cautious value for hold on both sides of the edge.

+------------------------------------------+-------+----------+-------------+
| Ports                                    | Mode  | Clock    | Max delay   |
+==========================================+=======+==========+=============+
| sh_*                                     | func  | clk      | 500 ps      |
+------------------------------------------+-------+----------+-------------+
| rst_n, disp_*, flush_*, done_*           | func  | clk      | 588 ps      |
+------------------------------------------+-------+----------+-------------+
| scan_en, scan_in, scan_out               | func  | clk      | 588 ps      |
+------------------------------------------+-------+----------+-------------+
| ring_rst_n, ring_in, ring_out            | func  | ring_clk | 5000 ps     |
+------------------------------------------+-------+----------+-------------+
| every port                               | shift | scan_clk | 5000 ps     |
+------------------------------------------+-------+----------+-------------+

Every input is driven by BUFx4_ASAP7_75t_L, and every output drives 4 fF.
