..  ---------------------------------------------------------------------------
..  rop_950_closure.rst : the l2_ready window of the 950 MHz grade
..  ---------------------------------------------------------------------------

=========================================
950 MHz grade, the l2_ready input window
=========================================

1 Runs
======

The runs below start from the placed top of run T28 (tree of a8772ed) and
the slice of run S23, and change only the clock-tree stage and the port
guard of the flow. Figures in the window columns come from
flow/top/l2_window.tcl on each run's final database and parasitics, one
mode and corner a session with the constraints as sign-off reads them.
Sign-off figures come from ``signoff run --only slack,clocks`` on a copy of
the grade's configuration that names the run's folder, and flat figures
from ``make flat-timing-950`` on the run's netlist and parasitics.

+-----+-------------------------------+----------+-----------------------+-----------------------+
| Run | Change                        | Reached  | l2_ready window, worst| Sign-off and flat     |
|     |                               |          | setup SS / hold SS /  | timing of the top     |
|     |                               |          | hold FF               |                       |
+=====+===============================+==========+=======================+=======================+
| T28 | first pass (clean build)      | sign-off | +47.2 / -43.8 /       | hold -35.3 (shift,    |
|     |                               |          | -33.3 ps              | SS); flat setup -3.7, |
|     |                               |          |                       | hold -25.7 / -24.0    |
+-----+-------------------------------+----------+-----------------------+-----------------------+
| T29 | roots as AO22, L2 branch      | cts      | \-                    | branch fed 251 um     |
|     | 30 ps ahead, port guard 60    |          |                       | away; flow setup      |
|     |                               |          |                       | -51.9 ps (guard 60)   |
+-----+-------------------------------+----------+-----------------------+-----------------------+
| T30 | branch from a tree net within | final    | +10.2 / +33.1 /       | not run               |
|     | 60 um, port guard 20 / 10     |          | +19.5 ps              |                       |
+-----+-------------------------------+----------+-----------------------+-----------------------+
| T31 | branch 20 ps ahead            | final    | +23.3 / +22.4 /       | setup +25.8, hold     |
|     |                               |          | +12.5 ps              | +6.1 (FF, not l2);    |
|     |                               |          |                       | flat out of the       |
|     |                               |          |                       | registers +7.1        |
+-----+-------------------------------+----------+-----------------------+-----------------------+
| T32 | branch 25 ps ahead            | final    | as T31                | as T31 (same tree     |
|     |                               |          |                       | net, no delay buffer) |
+-----+-------------------------------+----------+-----------------------+-----------------------+
| T33 | hold guard 5 ps               | final    | +23.9 / +17.0 /       | flat out +5.1         |
|     |                               |          | +15.2 ps              |                       |
+-----+-------------------------------+----------+-----------------------+-----------------------+
| T34 | hold guard 10 ps, L2 outputs  | final    | +24.1 / +15.4 /       | flat in +18.1 /       |
|     | guarded 20 ps at setup        |          | +13.6 ps              | +22.8 / +13.5, out    |
|     |                               |          |                       | +24.5 / +20.7 (FF)    |
+-----+-------------------------------+----------+-----------------------+-----------------------+

The window columns take the worst of both modes. Flat figures of T31 to
T34 are those of the rows that flat timing writes for the registers of
l2_ready (setup in, hold in at SS and FF, setup out, hold out at FF).

2 Diagnosis
===========

2.1 The window at run T28
-------------------------

The 19 registers that l2_ready reaches are the 17 select copies, l2_valid
and stage_full. Sign-off takes the input delay from one register near the
mean clock arrival, at its early arrival for hold and its late arrival for
setup, and the capture register the other way round. The offset at hold
(late capture minus early reference) therefore splits into three parts,
which l2_window.tcl measures by timing the clock pins once with the
constraints' derates and once without them:

- trees: the two registers' mean arrivals apart, without derates;
- arcs: half the spread between early and late arrivals without derates,
  summed over both registers;
- derates: the rest, which is the 5% early and late derate on both clock
  paths.

For the worst endpoint at T28 the window's report reads:

.. code-block:: text

   l2_ready window, mode func, corner SS, times in ps
   reference u_gather.g_entry[5].value[325]$_DFF_P_/CLK, early 423.3 (445.6 without derates), mean arrival 461.5
   endpoint                              clock  offset   trees    arcs derates    data    data    hold   setup
                                          late late-ref mid-mid late-mid             min     max   slack   slack
   u_gather.stage_select[12]$_DFFE_PP_   498.1   +74.8    -0.5   +29.3   +46.0    63.6   853.2   -30.0    65.8
   u_gather.stage_select[12]$_DFFE_PP_   305.0   +46.5    +2.6   +15.7   +28.1    37.5   818.4   -23.4   142.3   (func, FF)

The clock trees did not place these registers late. Their mean arrival was
within 7 ps of the reference at SS and within 10 ps at FF. Of the 74.8 ps
offset at SS, 46.0 ps are the derates on two clock paths of some 450 ps
each, and 29.3 ps are the spread of the early and late arcs. The same
spread and derates come off the setup side, so the window between setup
and hold, 35.8 ps at SS for this endpoint, had lost some 150 ps to them. The
logic on l2_ready took 63.6 ps at its shortest and 88.2 ps at its longest,
a spread of 25 ps, and the wire between the pin and the gather adds under
4 ps.

The spread of the arcs came from the root muxes. Synthesis maps
``test_mode ? scan_clk : clk`` to OA222 with the consensus term, so each
clock enters the root through two pins (clk on B2 and C2, scan_clk on A2
and C1). The timer takes the faster pin for an early arrival and the slower
for a late one, and neither register's path earns a pessimism credit
against the input delay's reference. Under scan_clk the two pins differ
more (17 ps at SS against 8 ps), so mode shift lost another 14 ps at SS,
and the clk port, which the shift constraints time as data, reached the
tree through its consensus pin.

The offset does not change sign between the corners. It is positive at
both, 74.8 ps at SS and 46.5 ps at FF. What changes sign is the offset seen
from the two checks: the setup view (early capture against late reference)
is the trees' offset less the spreads, and the hold view is the trees'
offset plus them. The first pass read the flow's setup view at T24, where
the select copies were clocked 80 ps before the reference, as an early
arrival at SS.

2.2 Weighing the changes
------------------------

- Root muxes. An AO22 with one pin a clock has the same function, since
  test_mode is static in every mode, and takes the two-pin spread away.
  That widens the window by about 20 ps at SS in both checks.
- Port guard. With AO22 roots, the flow's view of the l2_ready paths and
  sign-off's differ by the guard alone (at run T29 the flow read -51.5 ps
  and the window report +8.4 ps on the same path, 59.9 ps apart with a
  guard of 60). The guard of 60 ps at setup then blocks hold repair on
  paths that sign-off meets, so the grade guards inputs by 20 ps at setup.
- L2 branch. With the spreads reduced, the trees' offset places the window.
  A branch of their own, from the tree net nearest in time within 60 um of
  the registers and padded by delay buffers, brings their mean arrival the
  grade's lead ahead of the mean at SS. The port skew limit of 52.6 ps
  around the port registers' mean bounds the lead from above.
- Select copies. The worst setup paths run from l2_ready through one AND2x6
  of fan-out six to three copies. The copies sit in the south strip
  between the pin and their 32-pin groups, and the wire on l2_ready is
  under 4 ps, so their place was left as it is.
- Logic. The spread of the logic on l2_ready is 25 ps at SS. An RTL change
  that makes l2_ready the last select of a 2:1 mux would shorten the
  shortest path as much as the longest, and hold at FF is the binding
  check once the window is placed. It was not made.
- Hold repair. The flow repairs hold at both corners in both modes with
  the guard of 10 ps and a margin of 5 ps, as before.

3 Results
=========

Run T34 carries the committed settings. It met setup and hold on the 19
endpoints in both modes at both corners at sign-off (``--only slack``:
setup +23.7 ps on l2_ready to stage_select[1], hold +16.7 ps on l2_ready in
mode shift at SS, and the worst hold of the top, +7.7 ps at FF, inside the
gather's entries), and flat timing passed at both corners. The worst
endpoint of run T28 reads, at T34:

.. code-block:: text

   u_gather.stage_select[12]$_DFFE_PP_   442.9   +31.3   -27.9   +16.4   +42.8    79.9   880.9    26.8    28.3   (func, SS)
   u_gather.stage_select[12]$_DFFE_PP_   261.2   +12.9   -20.8    +8.2   +25.5    46.8   834.1    17.7   116.2   (func, FF)

+------------------------------+--------------+-------------+
| Figure, 19 endpoints         | T28          | T34         |
+==============================+==============+=============+
| Trees' offset at SS / FF     | -3.6 to +6.7 | -31.8 to    |
|                              | / -8.5 to    | -25.3 /     |
|                              | +9.5 ps      | -24.6 to    |
|                              |              | -18.4 ps    |
+------------------------------+--------------+-------------+
| Arcs, func SS / FF           | +29.5 /      | +16.4 /     |
|                              | +16.1 ps     | +8.2 ps     |
+------------------------------+--------------+-------------+
| Worst setup, func SS         | +47.2 ps     | +24.1 ps    |
+------------------------------+--------------+-------------+
| Worst hold, func SS / FF     | -30.0 /      | +22.2 /     |
|                              | -25.4 ps     | +15.6 ps    |
+------------------------------+--------------+-------------+
| Worst hold, shift SS / FF    | -43.8 /      | +15.4 /     |
|                              | -33.3 ps     | +13.6 ps    |
+------------------------------+--------------+-------------+
| Flat, into the registers:    | \-           | +18.1 /     |
| setup SS / hold SS / hold FF |              | +22.8 /     |
|                              |              | +13.5 ps    |
+------------------------------+--------------+-------------+
| Flat, out of the registers:  | -3.7 ps      | +24.5 /     |
| setup SS / hold FF           | (setup)      | +20.7 ps    |
+------------------------------+--------------+-------------+
| Port skew at FF, clk         | 16.7 ps      | not run     |
|                              |              | (T31: 21.0) |
+------------------------------+--------------+-------------+

The arcs that remain, 16.4 ps at SS, are the early and late slews that the
timer carries from the clock port down every tree. They are common to every
register and were not pursued.

3.1 The output side
-------------------

Moving the registers ahead moves their outputs' window too. At T31 flat
timing read +7.1 ps out of them at SS (stage_select[6] to l2_data[216]),
short of the 10 ps asked, where sign-off read at least +25.8 ps on every
setup path of the top. Flat timing takes its reference among the slices'
registers as well, and the flow repairs to sign-off's view. Lowering the
hold guard to 5 ps (T33) left the hold buffer on that path and read
+5.1 ps. A guard of 20 ps at setup on the L2 outputs (T34) made the flow
repair them to the flat view, and flat timing then read +24.5 ps out of
the registers, while sign-off's setup on l2_ready went from +25.8 ps to
+23.7 ps.

3.2 Not run or not checked
--------------------------

The runs T29 to T34 started from the placed top of T28 and were not signed
off whole. Only the slack items ran on T31 and T34, and the clocks items on
T31. Hold paths at FF inside the top's other registers, +6.1 ps at T31 and
+7.7 ps at T34, were left as the flow repaired them.

4 The closure run
=================

One ``make signoff`` ran from an empty build folder in a fresh clone of
commit a4827e1, with 8 threads, in 8,215 s. It built releases 1.1 and 1.2
and signed them off again (SIGNOFF PASS at all four), then built the grade
from synthesis at both levels (runs S24 and T35) and wrote the grade's
figures to runs/signoff.csv. The top's clock-tree stage took the same tree
net for the branch as T34, and the top's final figures equal those of T34.

.. code-block:: text

   SIGNOFF OPEN rop_slice_950 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rop_top_950 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

The window report of the clean build (make l2-window-950), worst of the 19
registers in ps:

.. code-block:: text

   func  SS  hold  +22.2  setup   +24.1
   func  FF  hold  +15.6  setup  +112.9
   shift SS  hold  +15.4  setup +4728.8
   shift FF  hold  +13.6  setup +4823.1

+--------------------------------------+-------------------+-------------------+
| Figure                               | T28, first pass   | T35, closure      |
+======================================+===================+===================+
| Top setup at sign-off, worst         | +39.3 ps          | +23.7 ps          |
+--------------------------------------+-------------------+-------------------+
| Top hold at sign-off, worst          | -35.3 ps (shift,  | +7.7 ps (func,    |
|                                      |                   | FF)               |
|                                      | SS)               |                   |
+--------------------------------------+-------------------+-------------------+
| Flat, top setup / hold               | -3.7 / -25.7 ps   | +18.1 / +8.0 ps   |
+--------------------------------------+-------------------+-------------------+
| Flat, into the l2_ready registers    | not reported      | +18.1 ps of setup |
|                                      |                   | and +13.5 ps of   |
|                                      |                   | hold              |
+--------------------------------------+-------------------+-------------------+
| Flat, out of them                    | -3.7 ps of setup  | +24.5 ps of setup |
|                                      |                   | and +18.6 ps of   |
|                                      |                   | hold              |
+--------------------------------------+-------------------+-------------------+
| Skew at port registers, slices       | 54.8 ps           | 56.4 ps           |
| against spine                        |                   |                   |
+--------------------------------------+-------------------+-------------------+
| IR drop sum, VDD / VSS               | 2.568% / 2.168%   | VDD 2.568%, VSS   |
|                                      |                   | 2.168%            |
+--------------------------------------+-------------------+-------------------+
| Top cells, power at SS               | 26,516, 309.6 mW  | 26,516,           |
|                                      |                   | 309.5 mW          |
+--------------------------------------+-------------------+-------------------+
