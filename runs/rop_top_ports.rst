..  ---------------------------------------------------------------------------
..  rop_top_ports.rst : setup margin of the top's port paths
..  ---------------------------------------------------------------------------

=====================================
rop_top port paths, setup margin
=====================================

1 Starting point
================

The whole sign-off run on commit a899ae3 (run T7) closed the top with
+1.2 ps of setup at SS. The worst paths ran from l2_ready into the data
inputs of the output bank of u_gather (l2_line_n), followed by the
rasterizer inputs at +11.7 ps. The worst path, as sign-off reported it:

::

    0.5493   u_gather.g_entry[6].value[262]$_DFF_P_/CLK   (reference pin, late)
    0.7650   1.3143 v input external delay
    ...      hold21629, input1, hold10408, NOR2, INV, rebuffer8088,
             hold26749, rebuffer8066, AO32, hold10544
             1.6092   data arrival time
    0.4842   capture clock of u_gather.l2_line_n[367] (early)
             1.6104   data required time
             0.0012   slack (MET)

The flow's own timer gave the same path +37.8 ps. Its reference edge was
507.1 ps against sign-off's 549.3 ps, and its capture edge 472.5 against
484.4 ps. At the fast corner the flow saw the l2_ready paths miss hold by
10.6 ps, where sign-off's timer gave them about +15 ps. Four hold buffers
on the path cost 117 ps at SS. The flow therefore repaired the port paths
against a view some 37 ps kinder at setup and 25 ps harsher at hold than
sign-off's. A load of 4 fF on every input (set_load on all inputs) added
about 9 ps to each input's transition and had no source in the
specification.

2 Changes
=========

* The top's constraints take a flow-only port_guard. The flow moves input
  edges 60 ps later at setup and 10 ps later at hold, and output edges
  10 ps earlier at hold. Sign-off reads the budgets unchanged.
* The load on the inputs was dropped.
* The scan chain ends keep sign-off's bound of one clk period without clock
  latency in the flow from global routing on. Before, the flow left their
  setup untimed, and with the faster port repair one chain end came out at
  -470.7 ps (T8). The bound applied from placement on crowded the strip
  west of u_slice_5 until global routing stopped with 2 gcell edges
  short of tracks (T9).
* The hold guard was cut from 20 to 10 ps, since at 20 the flow removed
  hold delay that the shift mode needs (T10), and post-route hold repair
  now aims at 8 ps instead of 3.

3 Results
=========

The runs below rebuilt the top from synthesis on the routed slice of run
S7 and were judged by ``signoff run signoff/rop_top.toml --only timing``.
Slack is sign-off's worst in ps. T7 is the whole run on a899ae3. T12 is
the configuration of commit 0d20e5e.

+-----+----------------------------------+-----------+-------------+------------------+---------------------------+
| Run | Change                           | Setup SS  | Hold FF     | Scan chain ends  | Result                    |
|     |                                  | func      | func, shift | (func, SS)       |                           |
+=====+==================================+===========+=============+==================+===========================+
| T7  | none                             | +1.2      | +6.2, +6.2  | +241.8           | pass                      |
+-----+----------------------------------+-----------+-------------+------------------+---------------------------+
| T8  | guard 60 and 20, no input load   | +51.0     | pass        | -470.7           | fail, scan_out[30]        |
+-----+----------------------------------+-----------+-------------+------------------+---------------------------+
| T9  | scan ends bounded from placement | \-        | \-          | \-               | global route overflow     |
+-----+----------------------------------+-----------+-------------+------------------+---------------------------+
| T10 | scan ends bounded from global    | +61.7     | +3.8, -0.6  | pass             | fail, shift hold on       |
|     | route                            |           |             |                  | l2_ready                  |
+-----+----------------------------------+-----------+-------------+------------------+---------------------------+
| T11 | hold guard 10                    | +50.6     | +2.3, +2.3  | pass             | pass                      |
+-----+----------------------------------+-----------+-------------+------------------+---------------------------+
| T12 | post-route hold margin 8 ps      | +52.6     | +7.2, +4.6  | pass             | pass                      |
+-----+----------------------------------+-----------+-------------+------------------+---------------------------+

In T12 the rasterizer inputs are off the list of the worst paths, which
l2_ready still heads at +52.6 ps. The flow's own final figures for T12 were
-9.3 ps of setup at SS, with the 60 ps guard in, and +0.9 ps of hold in the
shift mode at FF.

4 What limits the margin
========================

In T12 the output bank holds 538 registers in a row along the south edge,
from x = 20.4 to 223.1 um and y = 5.1 to 14.8 um, under the l2_data pins
that it drives. l2_ready enters at x = 132.2 um on the same edge, so its
load enable spreads some 110 um each way through an input buffer, the
enable gate and a buffer tree seven to eight levels deep. The bank's clock
lies within 14 ps of the mean that the budgets count from. The L2 budget
leaves 411 ps of the 1176 ps cycle, and the 5% derate on both sides of a
clock tree some 0.5 ns deep takes about 50 ps of it, since no common path
is credited against a reference pin. Hold sets the floor, since the budget's
minimum is 0 from the mean edge, and the shortest path must outlast the
latest capture edge at FF. The bank, the tree and the hold delay fit in that
window with about 50 ps to spare.
