# Damghan ROP

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7 at 850 MHz (clk 1.176 ns). One hardened slice (rop_slice: reorder
queue, blend unit and tile buffer, five two-port register files) is placed
eight times in mirrored pairs around a spine (rop_top) that steers
rasterizer quads, schedules the four tile slots with their flush barrier and
gathers flushed lines onto the 512-bit L2 write link.

![routed top](runs/rop_top_layout.png)

The documents are in doc/ (start at doc/index.rst). The tools and the step
that each runs are listed in tools/README.rst.

## Status

The design is **not signed off**. Both levels are at full size (8 slices, 40
register files) and have been routed to GDS; the slice has had one whole
sign-off run, the top only its early run. BLEND_PIXELS is 2.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Sustained rate | 16 pixels a cycle | 16.000 | bench, workload run (3cd6efb) |
| Flush latency, every slice | equal, at most 10 | 9 in all eight | bench, workload run (3cd6efb) |
| Testbench | 12 runs pass | 12 of 12 at both levels | signoff --only bench (3cd6efb) |
| Slice cells at synthesis | plan 23,000 | 14,733 | signoff rop_slice (1332ec0) |
| Spine cells at synthesis | plan 16,000 | 23,871 | spine synthesis, slice as a black box (413db7f) |
| Slice outline | 53% utilization | 98.928 x 77.760 um, 55.8% | signoff rop_slice placement (1332ec0) |
| Top outline | rows, spine, strips | 246.510 x 388.800 um | top floorplan (14fea8c) |
| Slice setup / hold, SS / FF, extracted | >= 0 | +84.8 ps / +8.2 ps | signoff rop_slice timing (1332ec0) |
| Top setup / hold in the flow, routed | >= 0 | +19.2 ps / +5.1 ps | top final stage (14fea8c) |
| Slice IR drop | 0.5% | 0.39% | signoff rop_slice ir (1332ec0) |
| Slice DRC, LVS | clean | pass | signoff rop_slice decks (1332ec0) |
| Top router violations | 0 | 0 | top route stage (14fea8c) |
| SLVT share | at most 32% | slice 0.0%, top 4.0% | make checks (11b46c4) |
| Channels between slices | at most 10 um | 8.64 um | make checks (11b46c4) |
| Mutants, all / control | 85% / 70% | top passed (survivor: a register-file clock inversion), slice 80% / passed | signoff --only mutants (top 8a4d8df, slice 1332ec0) |
| Top IR drop, whole top sign-off | 2.5%, PASS | not run | open |

Figures that touch the register files rest on their typical-only timing
view and are estimates.

Closed: specification, interface specification and review table; the two
protocol models (make model, outside CI); the reference model and testbench;
the full RTL of both levels; constraints by mode; both levels through
placement, clock tree, routing and GDS; the own checks (make checks).
Open (signoff/pending and doc/checks.rst): the slice's mutant score, a
whole sign-off run of rop_top, the top's IR drop, flat timing across both
levels, coverage, runs/signoff.csv, and RTL freeze.

## Use

    make ci          # the test command: bench at both levels, mutants, the
                     # slice flow through placement with its equivalence proof,
                     # early sign-off of both levels and the floorplan check
    make signoff     # both levels to GDS, the sign-off command, the own checks
    make model       # the protocol models (rumur)
    make checks      # the own checks; checks-selftest runs each on a bad input

The sign-off command `signoff`, the synthesis, place-and-route, simulation
and equivalence tools, OpenROAD, Verilator and KLayout are needed on the
machine, with the ASAP7 platform of the OpenROAD flow scripts in $FLOW_HOME.
build/ holds every result and is rebuilt by make.
