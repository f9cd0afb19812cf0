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

## Releases

| Release | Commit | Runs | What it is |
|---|---|---|---|
| 1.0 | b6f171b | S9, T14 | Both levels signed off from one clean `make signoff`; release runs passed at both levels |
| 1.1 | 14c9154 | S11, T16 | Same RTL (752f287), outlines, pins and supply grid; slice port budgets that both sides meet in every placed context, SYMMETRY in the slice LEF, routed DEFs, scan chains and clock insertion in the hand-off |

Between 1.0 and 1.1:

- Flat timing splits each slice port path at the arrival on the slice's
  clock pin, as the slice's own sign-off counts, with inputs and outputs in
  rows of their own. The old split had put the top's clock-tree difference
  at that pin on the slice's side, so the slice's side read negative at FF
  hold while its sign-off passed (rop_slice port budgets, section 3.1).
- Every slice port group has a maximum and a minimum outside delay, derived
  from the top's side in the eight contexts with one repair buffer of
  margin: shader inputs 640 ps (was 500) down to -30 ps, shader outputs
  750 ps, flush outputs 690 ps, negative minima on the dispatch, flush,
  done and shader ports, which the slice now holds itself. The scan ports
  carry no data in mode func, and their paths within clk are false there.
- The slice was rebuilt against them (synthesis reads the budgets: 14,845
  cells against 14,733), and the top on the new views: it no longer puts a
  hold buffer on any sh_req_ready, holds 7,012 hold buffers against 8,148,
  and its setup margin on l2_ready rose from +52.6 to +88.3 ps.
- The slice LEF states SYMMETRY Y, since the east slices are placed MY.
- `make handoff` also hands off the routed DEFs of both levels, the scan
  chains of both levels as chain lists and SCANDEF, and the slice's clock
  insertion by corner, each required by the manifest.
- `make checks-port-budgets` holds both sides of every budget in all eight
  contexts.

## Status

Release 1.1 is **signed off**. One `make signoff` from an empty build
folder in a fresh clone of commit 14c9154 (runs S11 and T16) rebuilt both
levels to GDS and gave

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rop_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS flat SS: every context meets setup and hold in both modes
    PASS flat FF: every context meets setup and hold in both modes
    PASS  port_budgets: 48 rows, both sides within their shares in all eight contexts
    === checks failed: none

with the record check passed at both levels. Then `make handoff` collected
the 21 views with their manifest, and the release runs
(`signoff run --release`) on the same build gave SIGNOFF PASS at both
levels (29 and 30 passed). signoff/pending is empty. The RTL is frozen (commit
752f287) and both outlines are fixed, as below.

| Level | Die | Area | Derivation |
|---|---|---|---|
| rop_slice | 98.928 x 77.760 um (1.27:1) | 7,692.6 um2 | 4,069.7 um2 of cells at scan size, hold room and macros at 53%, on the 8.64 um grid |
| rop_top | 246.510 x 388.800 um | 95,843.1 um2 | four slice rows at an 86.40 um pitch, 40 um spine, 25.92 um strips |

The table below gives the targets against the figures of that run
(14c9154, runs S11 and T16), unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained rate | 16 pixels a cycle | 16.000 | bench, workload run |
| Flush latency, every slice | equal, at most 10 | 9 in all eight | bench and checks-flush-latency |
| Testbench | every run passes | top bench 12 of 12 at both levels, RTL and both netlists; slice bench 8 runs | sign-off bench, gatesim, mutants |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | sign-off coverage |
| Mutants, all / control | 85% / 70% | slice 97% / 95%, top 97% / 100% | sign-off mutants |
| Slice cells at synthesis | plan 23,000 | 14,845 | sign-off size |
| Spine cells at synthesis | plan 16,000 | 23,855 | sign-off size |
| Slice setup / hold, SS / FF, extracted | >= 0 | +76.3 ps / +8.6 ps | sign-off slack |
| Top setup / hold, SS / FF, extracted | >= 0 | +88.3 ps / +7.3 ps | sign-off slack |
| Flat setup / hold, 8 contexts and top | >= 0 | top +73.8 ps SS, +8.1 ps FF; slices +82.2 ps SS, +8.6 ps FF | make flat-timing |
| Slice port budgets, 8 contexts | both sides within each budget | 48 of 48 rows in all eight contexts | checks-port-budgets |
| IR drop, slice / top | 0.5% / 2.5% | 0.39% / 2.03% (bumps as sources) | sign-off ir |
| IR drop, slice plus top, each rail | 3% | VDD 2.36%, VSS 2.41% | checks-ir-drop |
| Slice utilization | 53% at freeze | 56.7% routed | checks-utilization |
| SLVT share | at most 32% | slice 0.0%, top 4.5% | checks-vt-mix |
| Channels between slices | at most 10 um | 8.64 um | checks-channels |
| Skew at port registers | 60 ps | slice 11.4 ps, top 22.0 ps, slices against spine 53.0 ps | checks-port-clock |
| DRC, LVS, routing | clean | pass at both levels | sign-off drc, lvs, routing |
| Scan chains | every chain flushes | 4 in the slice, 40 in the top | checks-scan-slice, checks-scan-top |
| Four-state | no unknown control output | 0 unknown events | checks-fourstate |
| Power at SS, workload | none | slice 33.3 mW, top 275.1 mW | sign-off power |

Figures that touch the register files rest on their typical-only timing
views and are estimates, and the top's IR drop rests on a modeled bump
pattern (integration notes, section 4).

Known weaknesses, each with its figure from runs S11 and T16:

- The skew between the slices' port registers and the spine's row
  registers is 53.0 ps against the 60 ps that the spine edge's budgets
  allow (u_slice_0).
- The least budget room is on the shader inputs at FF hold: the top's side
  is -22.9 ps against a minimum of -30 ps. The margins of all budgets are
  one repair buffer, derived from one build (rop_slice port budgets,
  section 2.1), not from a spread of rebuilds after changes.
- The top's setup margin is set by l2_ready, which enables the 538
  registers of the output bank along the south edge inside the 411 ps that
  the L2 budget leaves: +88.3 ps at sign-off, +73.8 ps flat. Hold is the
  thinner margin at the top, +7.3 ps at sign-off on a scan shift hop.
- flush_data_valid of each row's east slice selects the row's 128-bit merge
  and ends on the enable of the merge clock gate through two inverters and
  six buffers. It meets setup by 411.9 ps, and the flush outputs' 690 ps
  budget takes it as built; the select lies in the frozen RTL.
- The slice's false paths from scan_in and to scan_out within clk in mode
  func are proved on the input side by the equivalence of the routed slice
  with its RTL (scan_en held at 0, scan_in free). The output side rests on
  sign-off's comparison of the top with its RTL, not on an own proof
  (rop_slice port budgets, section 2).
- The spine has 23,855 cells at synthesis against the plan's 16,000, and
  the slice's sign-off limits allow 46,000 cells against the plan's 23,000.

Closed: specification, interface specification and review table; the two
protocol models (make model, outside CI); the reference model, the top
testbench and the slice testbench; the full RTL of both levels, frozen;
constraints by mode; both levels through scan, clock tree, routing and GDS;
sign-off of both levels from one clean run (releases 1.0 and 1.1); flat
timing; slice port budgets met in every context; the own checks; the
hand-off views (make handoff) and integration notes; coverage and mutants
in CI.
Open: nothing in signoff/pending.

## Own checks

`make checks` runs the checks below, and `make checks-selftest` shows each
of them failing on a bad input. `make flat-timing` and
`make flat-timing-selftest` do the same for flat timing, and
`make top-power-sources-check` holds the committed bump feed points to the
grid. doc/checks.rst describes each.

| Check | Target | Last figure (14c9154, S11 and T16) |
|---|---|---|
| checks-fourstate | no unknown control output after reset | 0 unknown events |
| checks-scan-slice, checks-scan-top | a pattern through every chain | 4 and 40 chains pass |
| checks-utilization | 53% (52 to 58%) | 56.7% |
| checks-vt-mix | SLVT at most 32% | 0.0% and 4.5% |
| checks-channels | at most 10 um | 8.64 um |
| checks-port-clock | skew at most 60 ps | 53.0 ps worst |
| checks-flush-latency | equal, at most 10 | 9 in all eight |
| checks-ir-drop | 3% a rail | 2.41% worst |
| checks-port-budgets | both sides within every slice port budget, 8 contexts | 48 rows, 8 of 8 each |
| flat-timing | no negative slack | +8.1 ps worst (hold, FF) |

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
