..  ---------------------------------------------------------------------------
..  rop_950_release.rst : the release run of release 1.3
..  ---------------------------------------------------------------------------

==================================
950 MHz grade, the release run
==================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--release
THREADS=8`` ran once from an empty build folder in a fresh clone of commit
e724e02, on 2026-12-24 from 09:01 UTC, and exited 0 after 8,754 s. CI and
the stage-fault check ran beside it in its first 41 minutes. It built and
signed off release 1.1, release 1.2 by its ECO, and the grade from
synthesis at both levels, each followed by flat timing and the own checks,
and ended with the grade's l2_ready window report. ``make handoff-950
THREADS=8`` then ran on the same build, rebuilt nothing, and wrote the 35
views with their manifest.

Commit e724e02 takes the locked testbenches, whose watchdogs count only
cycles with work outstanding, and has no signoff/pending. The grade's
configurations ran with every check, against the release bars, with the
record check against runs/signoff.csv as recorded at S24 and T35.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rop_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rop_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing printed "PASS flat SS" and "PASS flat FF" for release 1.1,
release 1.2 and the grade, and each of the three own-check runs ended with
"checks failed: none". The record check passed at all six configurations
(27 of 27 items at rop_top_950, 26 of 26 at rop_slice_950), so no figure
moved beyond its bound and nothing was recorded again.

3 The grade against the closure run
===================================

Figures of runs S25 and T36 beside those of S24 and T35 (closure run,
commit a4827e1). Times in ps.

+------------------------------------------+---------------------------+---------------------------+
| Figure                                   | S25 and T36               | S24 and T35               |
+==========================================+===========================+===========================+
| Verdicts                                 | PASS and PASS, release    | OPEN and OPEN, watchdog   |
|                                          | bars                      | rows                      |
+------------------------------------------+---------------------------+---------------------------+
| Bench, slice / top                       | 16 of 16 / 17 of 17       | 15 of 16 / 16 of 17       |
+------------------------------------------+---------------------------+---------------------------+
| Gate-level simulation, slice / top       | 24 of 24 / 24 of 24       | the ring reset run failed |
|                                          |                           | on both netlists          |
+------------------------------------------+---------------------------+---------------------------+
| Coverage, lines and branches             | 100% and 100% at both     | stopped on the failing    |
|                                          | levels                    | run                       |
+------------------------------------------+---------------------------+---------------------------+
| Mutants, all / control, release bars     | slice 27 / 17 of 30 / 20  | stopped on the failing    |
|                                          | (design's bench alone),   | run                       |
|                                          | top 29 / 19 of 30 / 20    |                           |
+------------------------------------------+---------------------------+---------------------------+
| Setup, SS, slice / top                   | +33.6 / +23.7             | +33.6 / +23.7             |
+------------------------------------------+---------------------------+---------------------------+
| Hold, slice / top                        | +5.8 (shift, FF) / +7.7   | +5.8 / +7.7               |
|                                          | (func, FF)                |                           |
+------------------------------------------+---------------------------+---------------------------+
| Flat setup / hold, slices; top           | +49.7 / +9.2; +18.1 /     | the same                  |
|                                          | +8.0                      |                           |
+------------------------------------------+---------------------------+---------------------------+
| l2_ready registers, flat, in; out        | +18.1 / +13.5; +24.5 /    | the same                  |
|                                          | +18.6                     |                           |
+------------------------------------------+---------------------------+---------------------------+
| l2_ready window report, setup SS; hold   | +24.1; +13.6 (shift, FF)  | the same                  |
+------------------------------------------+---------------------------+---------------------------+
| Port budgets                             | 48 of 48 rows             | the same                  |
+------------------------------------------+---------------------------+---------------------------+
| Port-register skew, slice / top / slices | 16.4 / 53.2 / 56.4        | the same                  |
| against spine                            | (u_slice_7)               |                           |
+------------------------------------------+---------------------------+---------------------------+
| IR drop, slice / top; sum VDD / VSS      | 0.435% / 2.133%; 2.568% / | the same                  |
|                                          | 2.168%                    |                           |
+------------------------------------------+---------------------------+---------------------------+
| Utilization; SLVT slice / top            | 56.6%; 0.5% / 7.5%        | the same                  |
+------------------------------------------+---------------------------+---------------------------+
| Channels; flush latency                  | 8.640 um; 9 in every      | the same                  |
|                                          | slice                     |                           |
+------------------------------------------+---------------------------+---------------------------+
| Scan shift; four-state                   | 4 and 40 chains, 3,778    | the same                  |
|                                          | and 30,224 flops in       |                           |
|                                          | place; 0 unknown events   |                           |
+------------------------------------------+---------------------------+---------------------------+
| Power at SS, slice / top                 | 37.3 / 309.5 mW           | the same                  |
+------------------------------------------+---------------------------+---------------------------+

The build is the closure's: the layouts come from the same flow inputs, and
the layout pictures that the run drew equal the committed ones byte for
byte. The slice's final netlist and parasitics have the checksums of run
S23's in flat timing's summary (62eae10f... and 9e1bf874...).

4 Releases 1.1 and 1.2 in the same run
======================================

Both releases gave the slacks of S18 to T22 again: slice +76.3 and +45.9
ps of setup, +8.6 and +8.2 ps of hold; top +88.3 and +7.3 ps at both
releases. Their own checks read port-register skew of 53.0 and 54.9 ps
between slices and spine, and IR sums of VDD 2.359% and VSS 2.405% (1.1),
VDD 2.369% and VSS 2.415% (1.2), each within 3%.

5 Not run
=========

The bad-input runs of checks-selftest and flat-timing-selftest were not
part of this run. make stage-faults ran on commit e724e02 beside it
(verification, section 11.4).
