..  ---------------------------------------------------------------------------
..  rop_950_first_pass.rst : first pass of the 950 MHz grade
..  ---------------------------------------------------------------------------

====================================
950 MHz grade, first pass
====================================

1 Runs
======

The grade was built from synthesis at 1.052 ns at both levels and taken to
GDS, sign-off, flat timing and the own checks. The runs that decided
something are listed below. Slacks are the flow's own at SS in mode func,
with the top's port guard of 60 ps on its inputs, unless the row names
sign-off or flat timing. Placed slacks have ideal clocks.

+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| Run | Level         | Change                             | Reached   | Setup / hold | Result               |
+=====+===============+====================================+===========+==============+======================+
| S20 | rop_slice_950 | first synthesis and placement at   | place     | +72.8 / -1.8 | placed within 5% of  |
|     |               | 1.052 ns, 101.952 um wide          |           | ps           | the period           |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| S21 | rop_slice_950 | first route and sign-off, pins by  | sign-off  | +14.9 / +8.3 | slack passes; one    |
|     |               | the pin placer                     |           | ps           | bench run fails      |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| T23 | rop_top_950   | release 1.2's L2 register          | groute    | -74.4 /      | l2_ready to 538 load |
|     |               |                                    |           | -15.4 ps     | enables, section 2.1 |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| T24 | rop_top_950   | L2 output stage, strips at 42%     | groute    | -71.3 /      | placed +38.8 ps;     |
|     |               |                                    |           | +2.1 ps      | l2_ready to the      |
|     |               |                                    |           |              | select copies        |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| T25 | rop_top_950   | route gate of -100 ps              | route     | \-           | 28 M6 spacing        |
|     |               |                                    |           |              | violations, 2.2      |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| S22 | rop_slice_950 | every pin at release 1.1's layer   | final     | +16.3 / +10  | 456 of 456 pins as   |
|     |               | and height                         |           | ps (groute)  | in release 1.1       |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| T26 | rop_top_950   | slice of S22                       | route     | \-           | 20 spacing           |
|     |               |                                    |           |              | violations at the    |
|     |               |                                    |           |              | strap ends, 2.3      |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+
| T27 | rop_top_950   | M6 straps cut back from the east   | sign-off  | -17.8 / -5.2 | l2_ready misses,     |
|     |               | shader pins                        |           | ps           | section 2.4          |
+-----+---------------+------------------------------------+-----------+--------------+----------------------+

2 Records
=========

2.1 l2_ready at 1.052 ns
------------------------

With release 1.2's L2 register, the placed top missed by 2.5 ps at ideal
clocks, on l2_ready to the load enables of l2_line_n, and by 74.4 ps after
the tree at global routing. The output stage of the specification, section
8.3, took that fan-out away. The placed top then had +38.8 ps, and after the
tree the worst paths ran from l2_ready to the 17 select copies:

.. code-block:: text

   553.8  553.8   clock network delay (propagated)
   825.0 1378.8 ^ input external delay
    17.9 1401.0 ^ input1/Y (BUFx12f_ASAP7_75t_SL)
    17.5 1418.6 ^ load_slew20520/Y (BUFx6f_ASAP7_75t_SL)
    23.3 1441.9 ^ hold23517/Y (BUFx2_ASAP7_75t_L)
    21.4 1463.3 ^ hold21419/Y (BUFx2_ASAP7_75t_L)
    22.1 1485.4 ^ remap7856/Y (AND2x4_ASAP7_75t_SL)
    44.8 1530.2 v remap8078/Y (XNOR2x2_ASAP7_75t_L)
     9.4 1539.5 ^ remap8079/Y (NOR2x1_ASAP7_75t_SL)
   474.1 1526.1   clock network delay (propagated)
                -71.3   slack (VIOLATED)

The logic itself takes about 160 ps of the 252 ps. The rest goes to the
clock: the input delay counts from the late mean arrival (553.8 ps) and the
select copies capture on their early arrival (474.1 ps), 80 ps apart at SS.
At FF the same flops are clocked after the mean, so the path also needs hold
buffers, which take about 40 ps each at SS for 10 ps at FF. The gather sits
at the south end of the tree, whose long trunk scales less with the corner
than the mean does, so its flops are early at SS and late at FF against the
reference. That is the cause left for closure.

2.2 Shader pins moved
---------------------

The first routed top had 28 M6 spacing violations on east-edge shader pins
against VDD straps. The pin placer had put 427 of the grade slice's 456 pins
on other layers and heights than in release 1.1, since the netlist changed,
and the top's pins follow the slice's. The grade's slice now places every
pin at the layer and height of release 1.1 from a table generated from
release 1.1's placed slice (scripts/slice_pin_table.py), and S22 kept all
456.

2.3 Strap ends at the east edge
-------------------------------

With the pins back, 20 violations remained, each between an east-edge shader
pin and the end of an M6 strap:

.. code-block:: text

   violation type: Metal Spacing
        srcs: net:sh7_rsp_data[79] net:VDD
        bbox = (252.4160, 44.2240) - (252.4690, 44.2410) on Layer M6

The grid stops a strap that meets a pin 0.07 um short of it. At release
1.1's width the same straps ended 1.87 um inside the edge. The grade's grid
stage cuts the 28 straps that end within 0.4 um of the edge back to 0.4 um,
and leaves those that reach the edge with their ports. T27 routed with no
violation, and its feed points equal those of the committed file.

2.4 First sign-off of the top
-----------------------------

T27's sign-off run (commit e50b2d5 and the slice of S22) missed setup by
17.8 ps at SS on 11 endpoints, all l2_ready to the select copies, and hold
in mode shift by 5.2 ps at TT and 4.6 ps at FF on the same paths. Flat timing
of the same build gave the top -25.8 ps at SS setup and -0.9 ps at FF hold,
and the slices +39.7 ps and +26.2 ps. Every other check that ran on the
layout passed: DRC, LVS, routing, grid, IR drop, power, placement,
equivalence and crossings.

3 The clean pass
================

One ``make signoff`` ran from an empty build folder in a fresh clone of the
tree of commit a8772ed, with 8 threads, in 7,760 s. It built releases 1.1
and 1.2 and signed them off again (SIGNOFF PASS at all four, with the
slacks of runs S18 to T22), then built the grade from synthesis at both
levels with the slice budgets of the grade's contexts (runs S23 and T28).
The grade's sign-off runs wrote their figures to runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN rop_slice_950 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rop_top_950 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack, levels
   FAIL flat SS: 3 negative slacks / FAIL flat FF: 2 negative slacks
   === checks failed: none

Placed timing at SS, with ideal clocks, had +65.5 ps in the slice and
+32.4 ps in the top. The slice then met setup and hold in both modes at
every corner (+33.6 ps and +5.8 ps). The top met setup (+39.3 ps) and
missed hold on the 19 endpoints that l2_ready reaches, by 35.3 ps in mode
shift at SS and 24.9 ps in mode func at FF. Against T27 setup gained 57 ps
and hold lost 30 ps on the same paths, so the window between them is what
is short, not either check. The top's levels check is open only because
the slice's own run is open. Every own check passed on the grade, and flat
timing reported the top's hold on the same paths (-25.7 ps at SS, -24.0 ps
at FF) and setup -3.7 ps at SS, with the slices at +49.7 ps and +9.2 ps.

+--------------------------+--------------------------+--------------------------+
| Figure                   | rop_slice_950 (S23)      | rop_top_950 (T28)        |
+==========================+==========================+==========================+
| Setup, SS                | +33.6 ps                 | +39.3 ps                 |
+--------------------------+--------------------------+--------------------------+
| Hold, worst mode and     | +5.8 ps (shift, FF)      | -35.3 ps (shift, SS)     |
| corner                   |                          |                          |
+--------------------------+--------------------------+--------------------------+
| Cells                    | 15,564                   | 26,516                   |
+--------------------------+--------------------------+--------------------------+
| IR drop                  | 0.435%                   | 2.133%                   |
+--------------------------+--------------------------+--------------------------+
| Power at SS              | 37.3 mW                  | 309.6 mW                 |
+--------------------------+--------------------------+--------------------------+
| Utilization, SLVT share  | 56.6%, 0.5%              | 6.9% SLVT                |
+--------------------------+--------------------------+--------------------------+

Not run on the grade: the hand-off views, and the release bars.
