..  ---------------------------------------------------------------------------
..  rop_slice_budgets.rst : slice port budgets met in every context
..  ---------------------------------------------------------------------------

==========================================
Slice port budgets met in every context
==========================================

1 Misses
========

Table 2 of the slice port budgets, printed from the flat timing of runs S9
and T14 (commit b6f171b), showed the budgets failing as a contract, although
flat timing passed:

- The top's side of sh_req_ready was 528 to 537 ps against 500 ps in every
  context, through one hold buffer behind the port buffer.
- The top's side of flush_data_valid was 588.9 ps against 588 ps in
  u_slice_6.
- scan_in took 901 ps of the top against 588 ps in mode func and 5890 ps
  against 5000 ps in mode shift, in u_slice_7.
- At FF hold the slice's side was negative in several groups (sh_rsp_data
  -8.2 ps, flush_data -6.3 ps, scan_in -65.3 ps in mode shift), while the
  slice's own sign-off passed hold at +8.2 ps against minima of 0.

2 Diagnosis
===========

The split of flat timing and the slice's own sign-off counted from
different references. The split took the mean arrival of the instance's
registers over the top's whole tree, early at hold, against the capture
register's late arrival, so the early and late difference of the top's tree
at the slice's clk pin fell on the slice's side. On u_slice_6 at FF that
pin sees the clock at 203.4 ps early and 234.5 ps late. For sh_rsp_data[40]
the flat path gave

::

   276.91  276.91   clock network delay (propagated)
    11.63  303.41 v u_slice_6/input152/Y (BUFx2_ASAP7_75t_L)
          348.61   data arrival time
   321.89  321.89   clock network delay (propagated)
           10.71   slack (MET)

and the slice alone, timed with its sign-off's database, libraries,
parasitics and constraints, gave

::

     0.00   75.88 v input external delay
   138.39   data arrival time
     1.36   94.80 ^ u_reorder.response_data[40]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            27.67   slack (MET)

Counted from the clk pin, late for the capture, the slice's side of that
path is +22.9 ps and the top's side -12.2 ps. The slice met its minimum in
its own terms, and the top did not: its side of the shader inputs was below
0 in every context, covered only by the slice's inside margin that its
timing view carries. In mode shift the old split also mixed the slice's two
clock pins, which the top's tree reaches 49 ps apart. The slice budgets
document, section 3.1, gives the whole account.

The other misses lie in the top's side at setup. The 500 ps of the shader
budget left out the top's clock-tree difference at the slice's pin (about
55 ps at SS) and the hold buffer on sh_req_ready. flush_data_valid of the
east slice selects the row's 128-bit merge and ends on the enable of the
row's merge clock gate, which is clocked about 190 ps ahead of the
registers. The scan ports carry no data in mode func.

3 Fix
=====

- Flat timing now splits each path at the arrival on the slice's clock pin
  through which the slice's register is clocked, late for a capture at hold
  or a launch at setup, and reports inputs and outputs of a group in rows
  of their own.
- Every budget got a maximum and a minimum from the top's side in the eight
  contexts of the build of S9 and T14, with 45 ps at SS and 15 ps at FF for
  a rebuild (one repair buffer). The shader inputs went from 500 to 640 ps
  with a minimum of -30 ps, the shader outputs to 750 and -20 ps, the flush
  outputs to 690 and -20 ps, and the dispatch, done and ring ports got
  minima of -5 to -40 ps. The slice's constraints and sign-off configuration
  carry them, and the slice repairs its own hold against the negative
  minima.
- The scan ports' paths within clk are false in the slice's functional
  constraints, since scan_en is low there, and the first chain's ring_clk
  flops stay bounded from scan_in to one clk period.
- ``make checks-port-budgets`` holds both sides of every row to the budgets
  in all eight contexts.

4 Results
=========

The slice rebuilt against the new budgets repairs the hold of its shader and
done ports inside. The top, rebuilt on its views, no longer puts a hold
buffer on any sh_req_ready: the port buffer drives each slice's pin
directly. The top's netlist holds 7,012 hold buffers against 8,148 in T14,
its cell area fell from 7,438 to 7,269 um2 and its wire from 582,180 to
547,770 um, and its sign-off setup margin on l2_ready rose from +52.6 to
+88.3 ps.

The binding rows of Table 2 before and after are listed below, in ps.
Before is the old split of S9 and T14 against the old budgets, after is the
new split of S10 and T15 against the new budgets. A minimum of the top's
side is given at FF hold, with the slice's side in parentheses.

+------------------------+---------------------------+---------------------------+
| Group and check        | Before (budget)           | After (budget)            |
+========================+===========================+===========================+
| sh_* in, SS setup      | 537.4 (500)               | 554.9 (640)               |
+------------------------+---------------------------+---------------------------+
| sh_* in, FF hold       | 18.9, slice -8.2 (0)      | -22.9, slice 45.8 (-30)   |
+------------------------+---------------------------+---------------------------+
| flush_* out, SS setup  | 588.9 (588)               | 573.7 (690)               |
+------------------------+---------------------------+---------------------------+
| flush_* out, FF hold   | 32.0, slice -6.3 (0)      | 0.3, slice 30.2 (-20)     |
+------------------------+---------------------------+---------------------------+
| done_* out, FF hold    | 21.5, slice -1.2 (0)      | 1.4, slice 59.8 (-35)     |
+------------------------+---------------------------+---------------------------+
| scan_* in, func        | 901.2 (588)               | no data (false within clk)|
+------------------------+---------------------------+---------------------------+
| scan_* in, shift setup | 5889.9 (5000)             | 5839.0 (6010)             |
+------------------------+---------------------------+---------------------------+
| scan_* in, shift hold  | 134.6, slice -65.3 (0)    | 31.1, slice 21.1 (0)      |
+------------------------+---------------------------+---------------------------+

In S10 and T15 every row of Table 2 kept both sides within their shares in
all eight contexts and both modes, and ``make checks-port-budgets`` passed.

5 Sign-off
==========

Release 1.1 is commit 14c9154, which holds the budgets of section 3 and
the figures of S10 and T15 in runs/signoff.csv. ``make signoff THREADS=8``
in a fresh clone of it, with an empty build folder (runs S11 and T16),
rebuilt both levels to GDS and ended with exit 0:

::

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat SS: every context meets setup and hold in both modes
   PASS flat FF: every context meets setup and hold in both modes
   === checks-port-budgets
   PASS  port_budgets: 48 rows, both sides within their shares in all eight contexts
         (flat run of 2026-12-23 04:25 UTC, commit 14c9154)
   === checks failed: none

The record check compared each level's figures with runs/signoff.csv and
passed. The top's DEF, the slice's timing views and every table of flat
timing equal those of the build on which the record was written. On the
same build ``make handoff`` rebuilt nothing and wrote the 21 views with
their manifest, and the release runs gave

::

   signoff run signoff/rop_slice.toml --release -j 8
   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rop_top.toml --release -j 8
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Table 2 of the slice port budgets was printed from this build.
