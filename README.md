# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7 at 850 MHz (clk 1.176 ns). One hardened slice (rop_slice: reorder
queue, blend unit and tile buffer, five two-port register files) is placed
eight times in mirrored pairs around a spine (rop_top) that steers
rasterizer quads, schedules the four tile slots with their flush barrier and
gathers flushed lines onto the 512-bit L2 write link. The die is
246.510 x 388.800 um, each slice 98.928 x 77.760 um. Release 1.3, a
950 MHz speed grade (clk 1.052 ns), has its die at 252.558 x 388.800 um
and each slice at 101.952 x 77.760 um, and is open only on the locked
testbench's watchdog.

<img src="runs/rop_top_layout.png" alt="routed rop_top" width="260">

## Targets and results

The figures below are those of release 1.2.1, from one
`make signoff SIGNOFF_FLAGS=--release` from an empty build folder in a
fresh clone of commit ab0ba83 (runs S18, T21, S19 and T22). Figures from the
layouts equal those of release 1.2 (runs S17 and T20), which has the same
layouts. Figures that touch the register files rest on their typical-only
timing views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 16 pixels a cycle | 16.000 | bench, workload run |
| Flush latency, every slice | equal, at most 10 | 9 in all eight | bench, checks-flush-latency |
| Testbench | every run passes | 12 runs of the top bench at both levels (saturate_window joined to another), RTL and both netlists | sign-off bench, gatesim |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| Mutants, all / control | 85% / 70% | top 97% / 100%; slice 90% / 85% at release (top bench alone), 97% / 95% with the slice bench | sign-off mutants, CI |
| Slice setup / hold, SS / FF, extracted | >= 0 | +45.9 ps / +8.2 ps | sign-off slack, S19 |
| Top setup / hold, SS / FF, extracted | >= 0 | +88.3 ps / +7.3 ps | sign-off slack, T22 |
| Flat setup / hold, 8 contexts and top | >= 0 | top +70.3 / +8.1 ps, slices +35.3 / +7.9 ps | make flat-timing-eco1 |
| Slice port budgets, 8 contexts | both sides within each budget | 48 of 48 rows | checks-port-budgets |
| IR drop, slice / top | 0.5% / 2.5% | 0.39% / 2.04% | sign-off ir |
| IR drop, slice plus top, each rail | 3% | VDD 2.37%, VSS 2.42% | checks-ir-drop |
| Skew at port registers | 60 ps | slice 11.4, top 22.0, slices against spine 54.9 ps | checks-port-clock |
| Slice utilization | 53% at RTL freeze, an ECO adds at most 5% | 58.4% (+3.1% by the ECO) | checks-utilization |
| SLVT share | at most 32% | slice 0.0%, top 4.5% | checks-vt-mix |
| Channels between slices | at most 10 um | 8.64 um | checks-channels |
| ECO cells added / removed / moved, nets rerouted | 1,536 / 0 / 0, 3,072 | 1,053 / 0 / 0, 1,784 | sign-off goals |
| Top changed by the ECO | nothing | DEF, netlist, SPEF equal | sign-off frozen, checks-top-unchanged |
| DRC, LVS, routing | clean | pass at both levels | sign-off drc, lvs, routing |
| Scan chains | every chain flushes | 4 in the slice (3,778 flops), 40 in the top | checks-scan-slice, checks-scan-top |
| Four-state | no unknown control output | 0 unknown events | checks-fourstate |
| Power at SS, workload | none | slice 33.4 mW, top 276.6 mW | sign-off power |

Closed: release 1.2.1 is signed off. Its run gave SIGNOFF PASS at
rop_slice, rop_top, rop_slice_eco1 and rop_top_eco1, each against the
release bars, with the record check, flat timing SS and FF and every own
check passing at both releases (runs/signoff_both_levels.rst, section 6).
The run saturate_window catches the saturate-compare mutant that survived
release 1.2. `make survivor-proofs` (commit 6aa3022, run in CI) proves
that the slice's two surviving mutants change no register-file write at
either release. The same checkout's `make signoff` (runs S23
and T28) gave SIGNOFF PASS again at rop_slice, rop_top, rop_slice_eco1 and
rop_top_eco1, with flat timing and every own check of both releases
passing.

Open: nothing of release 1.2.1. signoff/pending holds rows of the grade
alone. The known weaknesses are listed in the release notes.

## Release 1.3: 950 MHz grade

The grade is release 1.2's function with a two-entry L2 output stage in
the spine (grade950/rop_top_950_rtl.patch), built from synthesis at
1.052 ns at both levels as rop_slice_950 and rop_top_950 (specification,
section 8). Its figures come from one `make signoff` from an empty build
folder in a fresh clone of commit a4827e1 (8,215 s with 8 threads, runs
S24 and T35), which also signed off releases 1.1 and 1.2 again.

| Target | Limit | rop_slice_950 | rop_top_950 |
|---|---|---|---|
| Sign-off verdict | PASS | OPEN: the watchdog rows (bench, gatesim, coverage, mutants) | OPEN: the same rows, and levels, which waits for the slice |
| Setup, SS, extracted | >= 0 | +33.6 ps | +23.7 ps |
| Hold, SS to FF, both modes | >= 0 | +5.8 ps (shift, FF) | +7.7 ps (func, FF) |
| l2_ready registers, sign-off and flat | +10 ps setup, +5 ps hold | | report: setup +24.1, hold +13.6 ps; flat in +18.1 / +13.5, out +24.5 / +18.6 ps |
| Flat timing, 8 contexts and top | >= 0 | slices +49.7 / +9.2 ps | top +18.1 / +8.0 ps |
| Slice port budgets, 8 contexts | both sides within | 48 of 48 rows | |
| Sustained rate, flush latency | 16, equal and at most 10 | 16, 9 in every slice | 16, 9 in every slice |
| Coverage, mutants (chain reversed) | 90%, 85% / 70% | 100%, 29/30, 19/20 | 100%, 29/30, 19/20 |
| IR drop, own and sum per rail | 0.5% / 2.5%, 3% | 0.435% | 2.133%; sum VDD 2.568%, VSS 2.168% |
| Utilization | 53%, window 52 to 58% | 56.6% | |
| SLVT share | at most 32% | 0.5% | 7.5% |
| Cells | 46,000 / 32,000 own | 15,564 | 26,516 |
| Skew at port registers | 60 ps | 16.4 ps | 53.2 ps, slices against spine 56.4 ps |
| Outline | goals | 101.952 x 77.760 um | 252.558 x 388.800 um |
| Power at SS, workload | none | 37.3 mW | 309.5 mW |
| DRC, LVS, routing, scan, four-state | clean | pass | pass, 40 chains |

Figures that touch the register files rest on their typical-only timing
views and are estimates. The coverage and mutant figures are those of
`make function-950-reordered` (CI, commit a4827e1), since the sign-off
command's own runs stop on the pending bench run.

Closed: the locked limits, with the outlines' die areas, are in. The L2
input window of rop_top_950 is closed at its cause
(runs/rop_950_closure.rst): the root muxes are AO22 with one pin a clock,
and the 19 registers that l2_ready reaches hang on a clock branch of their
own about 25 ps ahead of the mean. The watchdog fix for the lock is
tbfix/rop_tb_watchdog.patch, and `make watchdog-fix` passes every bench
run of the grade and of release 1.2 at 1.052 and 1.176 ns with it
(verification, section 11.6). `make handoff-950` writes the grade's views
(integration notes, section 12).

Open, each in signoff/pending with its figure:
- The locked testbench fails +test=reset_ring +then=ring_reset_commit at
  1.052 ns on its watchdog, which counts idle cycles with no tile
  outstanding (verification, section 11.2), on RTL and both netlists.
  Coverage and mutants stop on it, and `make function-950-reordered` runs
  them with that chain reversed. The patch above fixes it once the lock
  takes it.
- `make watchdog-fix` fails on release 1.1 at 1.052 ns, a period that
  release 1.1 does not have: +test=hazard reads 15.979 pixels a cycle, as
  with the locked testbench (verification, section 11.6).

## Releases

| Release | Commit | Runs | What it is |
|---|---|---|---|
| 1.0 | b6f171b | S9, T14 | both levels signed off from one clean build |
| 1.1 | 14c9154 | S11, T16 | slice port budgets met in every context, routed DEFs, scan chains and clock insertion in the hand-off |
| 1.2 | 6ab771c | S17, T20 | constant blend factors (codes 11 to 14) and BLEND_CONSTANT by a functional ECO on the routed slice |
| 1.2.1 | ab0ba83 | S19, T22 | the layouts of 1.2, with the run saturate_window in both testbenches |
| 1.3 | open | S20 to S24, T23 to T35 | 950 MHz grade: L2 output stage, new outlines, the l2_ready window closed; open on the locked testbench's watchdog |

The changes of each release, the own checks' results of both releases and
the known weaknesses are in the release notes (doc/release_notes.rst). The
documents start at doc/index.rst and the runs at runs/runs.rst.

## Build

    make ci             # the test command: function checks of all six
                        # configurations, flows through placement,
                        # early sign-off and the floorplan check
    make signoff        # release 1.1 to GDS, then the ECO of release 1.2,
                        # then the 950 MHz grade from synthesis, each with
                        # sign-off, flat timing and own checks
    make signoff SIGNOFF_FLAGS=--release   # the same against the release bars
    make handoff        # release 1.1's views in build/handoff
    make handoff-eco1   # release 1.2's views in build/handoff_eco1
    make handoff-950    # the 950 MHz grade's views and results in build/handoff_950
    make checks         # own checks; checks-selftest runs each on a bad input
    make eco1-tests-on-1.1   # release 1.2's new runs, each failing on 1.1
    make survivor-proofs     # proofs of the slice's surviving mutants
    make model          # the protocol models
    make g950           # the 950 MHz grade to GDS (g950-slice-gds, g950-top-gds)
    make function-950-reordered   # the grade's bench, coverage and mutants
                                  # with the watchdog's chain reversed
    make stage-faults   # the testbench on nine faulty L2 output stages
    make watchdog-fix   # the watchdog patch on every bench run at 1.052
                        # and 1.176 ns, and on two faults that hang

Each stage also has its own target (slice-synth to slice-gds, top-synth to
top-gds, slice-eco1-synth to slice-eco1 and top-eco1-gds). build/ holds
every result and is rebuilt by make.

## Tools

The sign-off command `signoff`, the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, OpenROAD, Verilator,
KLayout, Yosys with SymbiYosys, and Python 3 with the klayout module, with
the ASAP7 platform of the OpenROAD flow scripts in $FLOW_HOME. make model also needs the Rumur model
checker and a C compiler.
