# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7 at 850 MHz (clk 1.176 ns). One hardened slice (rop_slice: reorder
queue, blend unit and tile buffer, five two-port register files) is placed
eight times in mirrored pairs around a spine (rop_top) that steers
rasterizer quads, schedules the four tile slots with their flush barrier and
gathers flushed lines onto the 512-bit L2 write link.

| rop_top, routed | rop_slice, routed |
|---|---|
| ![routed top](runs/rop_top_layout.png) | ![routed slice](runs/rop_slice_layout.png) |

The documents are in doc/ (start at doc/index.rst). The runs are in runs/
(start at runs/runs.rst). The tools and the step that each runs are listed
in tools/README.rst.

## Status

Both levels are **signed off**. One `make signoff` from an empty build
folder on commit b6f171b (runs S9 and T14) rebuilt both levels to GDS and
gave

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat SS: every context meets setup and hold in both modes
    PASS flat FF: every context meets setup and hold in both modes
    === checks failed: none

with the top's record row compared for the first time. The release runs
(`signoff run --release`) on the same build gave SIGNOFF PASS at both
levels (29 and 30 passed). signoff/pending is empty. The RTL is frozen (commit 752f287)
and both outlines are fixed, as below.

| Level | Die | Area | Derivation |
|---|---|---|---|
| rop_slice | 98.928 x 77.760 um (1.27:1) | 7,692.6 um2 | 4,069.7 um2 of cells at scan size, hold room and macros at 53%, on the 8.64 um grid |
| rop_top | 246.510 x 388.800 um | 95,843.1 um2 | four slice rows at an 86.40 um pitch, 40 um spine, 25.92 um strips |

The table below gives the targets against the figures of that run
(b6f171b), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 16 pixels a cycle | 16.000 | bench, workload run |
| Flush latency, every slice | equal, at most 10 | 9 in all eight | bench and checks-flush-latency |
| Testbench | every run passes | top bench 12 of 12 at both levels, RTL and both netlists; slice bench 8 runs | sign-off bench, gatesim, mutants |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| Mutants, all / control | 85% / 70% | slice 97% / 95% (90% / 85% at the release, top bench only), top 97% / 100% | sign-off mutants |
| Slice cells at synthesis | plan 23,000 | 14,733 | sign-off size |
| Spine cells at synthesis | plan 16,000 | 23,856 | sign-off size |
| Slice setup / hold, SS / FF, extracted | >= 0 | +84.8 ps / +8.2 ps | sign-off slack |
| Top setup / hold, SS / FF, extracted | >= 0 | +52.6 ps / +4.6 ps | sign-off slack |
| Flat setup / hold, 8 contexts and top | >= 0 | top +51.2 ps SS, +2.9 ps FF; slices +77.7 ps SS, +9.6 ps FF | make flat-timing |
| IR drop, slice / top | 0.5% / 2.5% | 0.39% / 2.03% (bumps as sources) | sign-off ir |
| IR drop, slice plus top, each rail | 3% | VDD 2.36%, VSS 2.40% | checks-ir-drop |
| Slice utilization | 53% at freeze | 52.9% at synthesis, 55.8% routed | floorplan, checks-utilization |
| SLVT share | at most 32% | slice 0.0%, top 4.8% | checks-vt-mix |
| Channels between slices | at most 10 um | 8.64 um | checks-channels |
| Skew at port registers | 60 ps | slice 10.2 ps, top 35.8 ps, slices against spine 45.9 ps | checks-port-clock |
| DRC, LVS, routing | clean | pass at both levels | sign-off drc, lvs, routing |
| Scan chains | every chain flushes | 4 in the slice, 40 in the top | checks-scan-slice, checks-scan-top |
| Four-state | no unknown control output | 0 unknown events | checks-fourstate |
| Power at SS, workload | none | slice 33.2 mW, top 275.0 mW | sign-off power |

Figures that touch the register files rest on their typical-only timing
views and are estimates, and the top's IR drop rests on a modeled bump
pattern (integration notes, section 4).

The top's setup margin is set by l2_ready. It enables the 538 registers of
the output bank, which lie along the whole south edge under the l2_data
pins, inside the 411 ps that the L2 budget leaves. A 5% derate on each side
of a 0.5 ns clock tree takes about 50 ps of that, and hold sets a floor,
since the budget's minimum is 0 from the mean clock edge. The flow repairs
port paths with a guard against its own timer's view of the reference edge
(runs/rop_top_ports.rst). Hold is the thinner margin at the top: +4.6 ps at
sign-off and +2.9 ps flat.

Measured on the routed design, the top's side of sh_req_ready exceeds the
slice's 500 ps budget by 28 to 37 ps in every context, through one hold
buffer, and that of flush_data_valid in u_slice_6 its 588 ps by 0.9 ps.
Both paths meet setup in flat timing by 200 ps or more (rop_slice port
budgets, section 5, and integration notes, section 10).

Closed: specification, interface specification and review table; the two
protocol models (make model, outside CI); the reference model, the top
testbench and the slice testbench; the full RTL of both levels, frozen;
constraints by mode; both levels through scan, clock tree, routing and GDS;
sign-off of both levels from one clean run; flat timing; the own checks;
the hand-off views (make handoff) and integration notes; coverage and
mutants in CI.
Open: nothing in signoff/pending.

## Own checks

`make checks` runs the checks below, and `make checks-selftest` shows each
of them failing on a bad input. `make flat-timing` and
`make flat-timing-selftest` do the same for flat timing, and
`make top-power-sources-check` holds the committed bump feed points to the
grid. doc/checks.rst describes each.

| Check | Target | Last figure (b6f171b) |
|---|---|---|
| checks-fourstate | no unknown control output after reset | 0 unknown events |
| checks-scan-slice, checks-scan-top | a pattern through every chain | 4 and 40 chains pass |
| checks-utilization | 53% (52 to 58%) | 55.8% |
| checks-vt-mix | SLVT at most 32% | 0.0% and 4.8% |
| checks-channels | at most 10 um | 8.64 um |
| checks-port-clock | skew at most 60 ps | 45.9 ps worst |
| checks-flush-latency | equal, at most 10 | 9 in all eight |
| checks-ir-drop | 3% a rail | 2.40% worst |
| flat-timing | no negative slack | +2.9 ps worst (hold, FF) |

## Use

    make ci          # the test command: lock, design, bench, coverage and
                     # mutants at both levels, the slice flow through
                     # placement with its equivalence proof, early sign-off
                     # of both levels and the floorplan check
    make signoff     # both levels to GDS, the sign-off command, flat timing
                     # and the own checks
    make model       # the protocol models (rumur)
    make checks      # the own checks; checks-selftest runs each on a bad input
    make handoff     # the hand-off views and their manifest in build/handoff

Each stage also has its own target (slice-synth to slice-gds, top-synth to
top-gds).

The sign-off command `signoff`, the synthesis, place-and-route, simulation
and equivalence tools, OpenROAD, Verilator and KLayout are needed on the
machine, with the ASAP7 platform of the OpenROAD flow scripts in $FLOW_HOME.
build/ holds every result and is rebuilt by make.
