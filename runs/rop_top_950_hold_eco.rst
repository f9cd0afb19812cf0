..  ---------------------------------------------------------------------------
..  rop_top_950_hold_eco.rst : hold ECO of the grade's routed top
..  ---------------------------------------------------------------------------

======================================
Hold ECO of the grade's routed top
======================================

1 The miss
==========

The grade's top laid out again with the spine repairs (run T44, release
run of commit 330621e) kept every sign-off check and flat timing, but the
own port-budget check missed one row of 48: the top's side of the disp_*
outputs at FF hold in mode func read -15.1 ps in u_slice_3 against its
share of -15 ps. Release 1.3's grade top kept every share.

The path, from flat timing at FF (ports_func.rpt of that run)::

   237.16  clock network delay at u_slice_3/u_ingress.disp_credit
   284.15  its QN; 322.88 at the slice's pin through INVx1 and BUFx2
   338.51  u_row_1._0736_/Y (AND2x2_ASAP7_75t_L)
   338.87  u_row_1.credit_north[1]/D, data arrival
   291.01  clock network delay at u_row_1.credit_north[1]/CLK
    47.16  slack (MET)

The port's reference register in u_slice_3 is clocked at 250.6 ps, and
the capturing register of the spine row some 40 ps later, so the top's
side is short while the whole path keeps +47.2 ps. The slice's side is
+62.2 ps. The RTL change of the repairs does not touch the path; the
new layout's clock tree puts that register late.

2 The round
===========

The repair is an ECO on the routed top, a stage of the top flow between
routing and the final stage (flow/top/hold_eco.tcl), which the grade's
top runs with its own list of pads (flow/top/grade_950_hold_eco.tcl).
The list holds one entry: a BUFx2_ASAP7_75t_L in front of
u_row_1._0736_/B, whose net u_slice_3/disp_credit drives alone. The stage
checks that each listed net has the listed driver, inserts the buffer on
its load, legalizes it with every other cell locked, routes the two
changed nets again, checks that every other net keeps its wire, and
reports the paths through each pad. The final stage then fills, checks
and writes the views as before.

A Vt swap of the AND gate to RVT, which needs no routing, was weighed
first: flat timing at FF of the routed netlist with that one cell changed
read -12.1 ps on the row, 2.9 ps inside the share. The buffer gives more.

3 The router in the round
=========================

The first round (flat timing of its result at FF and SS) rerouted 131
nets besides the two changed ones: 47 clock nets, 39 of the L2 link and
others, all over the die. The flat top's setup fell from +20.1 to
+15.5 ps, the l2_ready registers' output setup from +30.0 to +18.2 ps, and
the top's hold from +8.0 to +7.5 ps. A round routed without timing still
moved 102 other nets. The log named the cause: 53 tree nets of the routed top
keep wire outside the layer ranges that the stage setup gives clock nets
(M6-M7 trunks, M4-M5 leaves), so the router routes them again on every
call, and moves their neighbours. The stage drops those ranges before it
routes. The round then changed the wire of the two changed nets alone,
and the flow's slacks after extraction equalled those before it (setup
+3.6 ps and hold +8.0 ps in the flow's view, with its guards).

4 Port budgets before and after
===============================

``scripts/context_tables.py --check ports`` on flat timing of the routed
top of T44 (release run of commit 330621e), the layout before the round::

   FAIL  port_budgets: 1 misses, first disp_* out func hold in u_slice_3
   exit 1

The same check on flat timing of the top after the round
(``make flat-timing-950`` and ``make checks-950`` on a build of commit
9f83fd6)::

   PASS  port_budgets: 48 rows, both sides within their shares in all
   eight contexts

+--------------------------------------+---------------+---------------+
| u_slice_3, disp_* out, FF hold       | Before (T44)  | After (T45)   |
+======================================+===============+===============+
| Top's side, func (share -15 ps)      | -15.1 ps      | -5.4 ps       |
+--------------------------------------+---------------+---------------+
| Top's side, shift (share -20 ps)     | -16.8 ps      | -7.2 ps       |
+--------------------------------------+---------------+---------------+
| Slice's side, func                   | +62.2 ps      | +62.4 ps      |
+--------------------------------------+---------------+---------------+
| Whole path, func                     | +47.2 ps      | +57.0 ps      |
+--------------------------------------+---------------+---------------+

5 Sign-off after the round
==========================

Run T45 signed off the grade's top after the round with --record
(``make signoff-top-950 G950_SIGNOFF_FLAGS=--record THREADS=8``, 1,783 s)
on a build of commit 9f83fd6. A first run on that build ended FAIL on the
levels check alone, since the build held no run of the grade's slice, and
counted no slice power; ``make signoff-slice-950`` then ran on the same
build (OPEN on the rows of signoff/pending, its record check met on S28's
figures), and T45 after it. T45 ends OPEN on the rows of signoff/pending
and on the levels check, which reads the slice's OPEN, with 24 checks
passed, as T44 did.

+------------------------------------------+---------------+---------------+
| Figure                                   | T44           | T45           |
+==========================================+===============+===============+
| Top setup SS / hold, sign-off            | +24.0 / +7.0  | +24.0 / +7.0  |
|                                          | ps            | ps            |
+------------------------------------------+---------------+---------------+
| Flat top setup / hold; slices            | +20.1 / +8.0; | +20.1 / +8.0; |
|                                          | +49.7 / +9.2  | +49.7 / +9.2  |
|                                          | ps            | ps            |
+------------------------------------------+---------------+---------------+
| l2_ready registers, flat, in; out        | +20.1 / +8.0; | +20.1 / +8.0; |
|                                          | +30.0 / +13.1 | +30.0 / +13.1 |
|                                          | ps            | ps            |
+------------------------------------------+---------------+---------------+
| Port budgets, rows kept                  | 47 of 48      | 48 of 48      |
+------------------------------------------+---------------+---------------+
| Port-register skew: slice, top, slices   | 16.4, 56.4,   | 16.4, 56.4,   |
| against spine                            | 48.7 ps       | 48.7 ps       |
+------------------------------------------+---------------+---------------+
| IR drop, sum a rail                      | VDD 2.567%,   | VDD 2.567%,   |
|                                          | VSS 2.168%    | VSS 2.168%    |
+------------------------------------------+---------------+---------------+
| Top cell area, sign-off                  | 7187.79 um2   | 7187.87 um2   |
+------------------------------------------+---------------+---------------+
| Top power at SS, workload                | 309.271 mW    | 309.272 mW    |
+------------------------------------------+---------------+---------------+

Every other own check of checks-950 passed as in T44: four-state, scan
shift of 4 and 40 chains, utilization 56.6%, SLVT 0.5% and 7.7%, channels
8.640 um and flush latency 9 in every slice. ``make l2-window-950`` and
``make handoff-950`` (35 views) ran on the same build. The slice was not
touched and keeps S28. Sign-off's runs of the grade's slice and top
were the only whole runs of the round itself.

The release run of commit e4df9c6 (``make signoff THREADS=8
SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=`` from an empty build folder
in a fresh clone, 10,621 s) built the grade's top again with its hold pad
from committed files alone. The stage printed the same pad, the same two
nets routed again and every other net keeping its wire; the final DEF and
netlist equal those of T45 (the same checksums), and T49 met its record
check on T45's figures. checks-950 passed every check there, port budgets
in 48 of 48 rows.

6 The stage's own checks on bad inputs
======================================

Both stops of the stage were seen once on a bad input, each by a run of
``make g950-top-hold-eco`` with one line changed and then restored:

* with the list naming u_slice_2/disp_credit as the driver:
  ``hold eco: the net of u_row_1._0736_/B is driven by
  {u_slice_3/disp_credit}, not u_slice_2/disp_credit``, exit 2;
* without dropping the clock nets' layer ranges: ``hold eco: the router
  changed the wires of 114 other nets, first _02781_``, exit 2.
