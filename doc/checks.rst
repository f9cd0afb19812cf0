..  ---------------------------------------------------------------------------
..  checks.rst : the project's own checks, limits and results
..  ---------------------------------------------------------------------------

=================================
Damghan ROP own checks
=================================

1 Checks
========

The sign-off command judges function, timing, layout and power at each level.
A few targets of the specification lie outside what it measures, and the
project checks them with short scripts of its own. Each check reads a
layout, a netlist, a log or a sign-off report, prints its figure and its
limit, and ends with exit 0 on a pass and 1 on a miss. The scripts end with
exit 2 when an input is missing or cannot be read, and the simulator with
exit 1. A check that cannot run therefore never passes.

The checks are listed below, each with the document that gives its limit.
The make targets are defined in the make include of the checks, which the
root Makefile includes.

+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Check                 | Make target          | Limit                        | Source of the limit                       |
+=======================+======================+==============================+===========================================+
| Four-state simulation | checks-fourstate     | no unknown control output    | Damghan ROP design review, D5; Damghan    |
|                       |                      | after reset, no unknown bit  | ROP interface specification, section 2    |
|                       |                      | in a valid L2 line           |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Scan shift, slice     | checks-scan-slice    | 4 chains shift with their    | Damghan ROP specification, section 5;     |
|                       |                      | recorded length, inversion   | Damghan ROP integration notes, section 5  |
|                       |                      | and flop order               |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Scan shift, top       | checks-scan-top      | 40 chains shift with their   | Damghan ROP specification, section 5;     |
|                       |                      | recorded length and          | Damghan ROP integration notes, section 5  |
|                       |                      | inversion                    |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Slice utilization     | checks-utilization   | 53% target, window 52% to    | Damghan ROP specification, section 2.6    |
|                       |                      | 58%                          |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Vt mix                | checks-vt-mix        | SLVT at most 32% of the      | the specification's target                |
|                       |                      | cells at each level          |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Channels              | checks-channels      | at most 10 um between slice  | Damghan ROP specification, section 3      |
|                       |                      | rows                         |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Port register clock   | checks-port-clock    | skew at most 60 ps at each   | rop_slice port budgets, section 1         |
|                       |                      | level and between slice and  |                                           |
|                       |                      | spine registers              |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Flush latency         | checks-flush-latency | equal for all slices, at     | Damghan ROP specification, section 2.4    |
|                       |                      | most 10 cycles               |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Static IR drop        | checks-ir-drop       | slice plus top at most 3% on | Damghan ROP specification, section 2.7    |
|                       |                      | each rail                    |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+
| Slice port budgets    | checks-port-budgets  | both sides of every slice    | rop_slice port budgets, sections 1 and 2  |
|                       |                      | port within its budget in    |                                           |
|                       |                      | all eight contexts           |                                           |
+-----------------------+----------------------+------------------------------+-------------------------------------------+

``make checks`` runs all of them and lists those that failed, and
``make checks-selftest`` runs each on a bad input that it must fail on
(section 4). ``make checks-eco1`` runs the same checks on release 1.2: the
ECO'd slice, the top that holds it, their flat timing and sign-off
reports, and the simulations on the patched sources. It adds
checks-top-unchanged, which requires release 1.2's top DEF, netlist and
parasitics to equal release 1.1's byte for byte, because sign-off's
[frozen] check refuses a start that equals the final layout;
``make checks-top-unchanged-selftest`` shows it failing on a netlist that
lost its last line. Neither target builds a layout. Each reads what the flows have
left under build/, so the flows must have run first.

2 Simulation checks
===================

2.1 Four-state simulation
-------------------------

rop_fourstate_tb drives rop_top from the all-unknown start of the
four-state simulator, with no register initialized. Both resets are held
from time zero, rst_n for 30 clk cycles and ring_rst_n for 14 ring_clk
cycles, as in the main testbench. A configuration with partial channel
masks is then committed over the ring, and six tiles of sparse, random
coverage and random blend states follow. Six tiles over four slots reuse
two slots, so first writes land both on words never written since reset
and on words of an earlier tile. The shader cores answer with random
latency and single-cycle drops of ready, and l2_ready drops in the same way.
The testbench reuses the stimulus package, the shader core, the L2 port and
the ring driver of the main testbench, and their own checks count too.

From the first clk edge that samples rst_n high, every edge checks that
rast_ready, tile_ready, l2_valid, every sh<s>_req_valid and sh<s>_rsp_ready
and all of scan_out are 0 or 1, and that l2_addr and l2_data have no
unknown bit while l2_valid is high. From the first ring_clk edge that
samples ring_rst_n high, bit 43 of ring_out (the ring word's valid bit) is
checked the same way. The run fails unless all 384 lines of the six tiles
leave the L2 port.

The check runs on the RTL alone. The routed netlists are left out, and
their chains are covered by the scan shift check. In the RTL scan_out is
tied low, because the chains are stitched in the layout, so its part of the
check holds trivially. Data outputs other than l2_data, such as
sh<s>_req_record, are not checked for unknowns, and the main testbench
compares them where they matter.

2.2 Scan shift simulation
-------------------------

The scan shift testbenches simulate the routed netlists with the kit's cell
models. The kit has Verilog models for its RVT cells only. Before each run a
script writes an LVT and an SLVT module for every RVT model, with the same
ports, that instantiates the RVT one. The wrappers are written under
build/ and are never committed. The register files use the project's own
models, and the simulation runs without specify blocks, so it is a zero-delay
check of connections and inversions. Shift timing is left to the sign-off
command's hold check in mode shift.

rop_slice_scan_tb drives scan_clk onto both clock pins of rop_slice with
scan_en high. rop_top_scan_tb drives scan_clk with test_mode and scan_en
high, and holds clk and ring_clk low. Every scan input then takes a
pseudo-random bit stream. After n rising edges, the output of a chain of L
flops must show the bit applied before edge n - L + 1, inverted when L is
odd, since every SDFH flop has a QN output only. Each chain is compared for
at least 256 cycles after it has filled, and a chain that is cut, shorter
or longer fails on an unknown or a wrong bit.

The chain lengths come from the chain record that the slice flow writes at
placement and from the chain lines of the top's stitching log. Chains 4s to
4s + 3 of rop_top run through slice s alone, so they take the slice's
lengths. The slice's lockup latch adds no cycle and no inversion. After
the longest chain has filled, a probe module generated from the slice's
chain record reads every slice scan flop in 16 consecutive cycles and
checks that each holds the bit of its recorded chain and position. At the
top it probes the slice flops of all eight instances. The spine's chain
order is not recorded, so its flops are checked only through the length
and inversion of chains 32 to 39.

3 Target checks
===============

3.1 Slice utilization
---------------------

The slice's routed DEF gives the area of the standard cells, taps and
macros, without fill and decap cells, over the core, which is the bounding
box of the rows. The limit is the specification's 53% with the window of
the placement check, 1 point below and 5 points above, because hold repair
and port buffers add cells after the outline is fixed.

The specification sets its target at RTL freeze. A release made by
functional ECO keeps the outline of the layout that the ECO started from
and adds its cells inside it, so for release 1.2 the check holds the start
layout, the routed slice of release 1.1, to the window, requires the ECO'd
slice to keep its core, and bounds the growth of the used area at 5%, the
size that the plan of the change gives it (near 5% of the slice). It
prints the ECO'd slice's utilization and says whether it lies inside the
window, without judging it against the window.

3.2 Vt mix
----------

The share of SLVT cells among the standard cells of each routed DEF, taps,
fill and decap cells left out, must not exceed 32%. The top counts only its
own cells, and each slice instance counts at the slice level.

3.3 Channels
------------

The top's routed DEF and the slice's LEF give the box of each of the eight
rop_slice instances. A channel is the gap between a slice and the next one
below it in the same column, and each of the six must be between 0 and 10
um. The spine between the two columns is reported and not judged.

3.4 Port register clock
-----------------------

A timing session in the place-and-route tool reads the routed database of
each level with its extracted parasitics, the functional constraints and
the slow libraries, and propagates the clocks. A port register is a
register whose data pin is reached from an input port, or whose clock pin
starts a path to an output port. Clock, scan and test ports are left out,
and at the top so are the asynchronous resets. The figures are the late
clock arrival at the port registers of clk (insertion delay, least, mean
and most) and their spread (skew). The slice port budgets keep 60 ps of
skew between slice and spine registers, and that is the limit for the
skew at each level and between the levels.

Between the levels, a slice's port registers see the arrival at the
instance's clk pin plus the slice's own insertion delay at its port
registers, taken from the slice's run of the same check. The spine
registers that face a slice are the clk registers on paths to and from its
pins. The skew between them is the larger of the latest spine arrival less
the earliest slice arrival and the reverse. ring_clk figures are printed but
not judged, because the ring ports have half the 10 ns ring period.

The session uses the slow corner alone and the late arrival, with its 5%
derate, at every register. It does not use the sign-off report's
clock_skew_ns, clock_latency_ns and port_skew_ns, which measure each level
on its own and take the mean of early and late arrival.

3.5 Flush latency
-----------------

The workload run of the main testbench prints the largest flush latency of
each slice as measured by the latency monitor in the gather unit. The check
runs the workload in the four-state simulator, or reads the log of a
sign-off bench run named by CHECKS_WORKLOAD_LOG, and requires a passing run
in which all eight figures are equal and at most 10 cycles.

3.6 Static IR drop
------------------

The drops of the two levels add along the path from a bump to a slice
cell. The check takes the newest sign-off report of each level that holds
the figure ir_drop_pct, reads the drop of VDD and of VSS from its items, and
adds the two levels' drops of each rail. Each sum must be at most 3%. Where
a report gives no drop for a net, the level's worst net stands in for it.
When either level has no such report, the check fails and says which one
is missing.

3.7 Slice port budgets
----------------------

The check reads the port tables of the last ``make flat-timing`` run
(build/flat/ports_SS.txt and ports_FF.txt), which split the worst path of
every slice port group, direction, mode and context at the slice's edge
(rop_slice port budgets, section 3). It takes each group's maximum and
minimum outside delay from the port entries of signoff/rop_slice.toml. At
SS setup the top's side must be at most the maximum and the slice's side at
most the cycle less the maximum, and at FF hold the top's side must be at
least the minimum and the slice's side at least the negated minimum, in all
eight contexts. The scan ports in mode func carry no data and are not
judged. A table without its verdicts, a missing row or an unparsed line
ends the check with exit 2.

4 Bad inputs
============

``make checks-selftest`` writes one bad input for each check and requires
each check to end with exit 1 and a line that reports the miss. The inputs
are listed below. The generators are kept under tests/cases.

+-----------------------+---------------------------------------------------+----------------------------------+
| Check                 | Bad input                                         | Generator                        |
+=======================+===================================================+==================================+
| Four-state simulation | RTL copy without the reset of sh_req_valid in     | make_fault_rtl.py unreset        |
|                       | rop_reorder                                       |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+
| Four-state simulation | RTL copy whose blend reads the stored word of an  | make_fault_rtl.py stale_read     |
|                       | unwritten pixel instead of the clear value (D5)   |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+
| Scan shift            | routed slice netlist with the scan input of the   | make_cut_scan_netlist.py         |
|                       | middle flop of chain 2 left open                  |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+
| Slice utilization     | 100 x 100 um slice core with one macro and 20     | make_target_cases.py             |
|                       | cells                                             |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+
| Slice utilization,    | start layout at 55.0% and an ECO'd layout of the  | make_target_cases.py             |
| after an ECO          | same core with 11% more used area                 |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+
| Vt mix                | 5 SLVT cells of 10                                | make_target_cases.py             |
+-----------------------+---------------------------------------------------+----------------------------------+
| Channels              | slice rows 90 um apart, channels of 12.24 um      | make_target_cases.py             |
+-----------------------+---------------------------------------------------+----------------------------------+
| Port register clock   | slice insertion delay of 400 to 410 ps against    | make_target_cases.py             |
|                       | the routed top                                    |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+
| Flush latency         | slice 5 at 10 cycles, the others at 9             | make_target_cases.py             |
+-----------------------+---------------------------------------------------+----------------------------------+
| Static IR drop        | 0.4% in the slice and 2.8% in the top             | make_target_cases.py             |
+-----------------------+---------------------------------------------------+----------------------------------+
| Slice port budgets    | flat port tables with the top's side of the first | make_budget_case.py              |
|                       | shader input row at SS set to 999.9 ps            |                                  |
+-----------------------+---------------------------------------------------+----------------------------------+

Every check failed on its bad input. The four-state run without the reset
reported sh<s>_req_valid unknown in all eight slices from the first edge
after rst_n rose. With the stale destination read, the first line of the
first tile after reset left the L2 port with unknown pixels, and the
testbench counted 440 unknown events. The scan run found 257 of the 257 compared bits of chain 2
wrong, the first of them unknown.

5 Results
=========

The figures below come from the clean release run of commit 6ab771c
(``make signoff`` from an empty build folder, runs S16, T19, S17 and T20):
``make checks`` on release 1.1 and ``make checks-eco1`` on release 1.2,
with seed 1. The figures of release 1.2 were also given by the same checks
on the build of runs S15 and T18, where the IR drop check failed until the
ECO'd slice's sign-off run existed.

+-----------------------+-------------------------------------+-------------------------------------+---------+
| Check                 | Release 1.1                         | Release 1.2                         | Result  |
+=======================+=====================================+=====================================+=========+
| Four-state simulation | 2,633 clk and 297 ring_clk cycles,  | 2,707 clk and 306 ring_clk cycles,  | pass    |
|                       | 384 lines, no unknown               | 384 lines, no unknown               |         |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Scan shift, slice     | 4 chains, 3,618 flops at their      | 4 chains, 3,778 flops at their      | pass    |
|                       | recorded position                   | recorded position                   |         |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Scan shift, top       | 40 chains, 28,944 slice flops at    | 40 chains, 30,224 slice flops at    | pass    |
|                       | their recorded position             | their recorded position             |         |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Slice utilization     | 56.7% of 98.928 x 77.760 um         | 58.4% after the ECO, same core,     | pass    |
|                       |                                     | +3.1% of used area (bound 5%)       |         |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Vt mix                | slice 0.0%, top 4.5% SLVT           | slice 0.0%, top 4.5% SLVT           | pass    |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Channels              | six channels of 8.64 um             | six channels of 8.64 um             | pass    |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Port register clock   | slice 11.4 ps, top 22.0 ps, slice   | slice 11.4 ps, top 22.0 ps, slice   | pass    |
|                       | to spine 53.0 ps at u_slice_0       | to spine 54.9 ps at u_slice_0       |         |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Flush latency         | 9 cycles in every slice             | 9 cycles in every slice             | pass    |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Static IR drop        | VDD 2.36%, VSS 2.41%                | VDD 2.37%, VSS 2.42%                | pass    |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Slice port budgets    | 48 rows, 8 of 8 contexts            | 48 rows, 8 of 8 contexts            | pass    |
+-----------------------+-------------------------------------+-------------------------------------+---------+
| Top unchanged         | \-                                  | DEF, netlist and SPEF equal to      | pass    |
|                       |                                     | release 1.1's                       |         |
+-----------------------+-------------------------------------+-------------------------------------+---------+

The utilization of release 1.2 lies outside the window that the check
applies at RTL freeze (section 3.1), and is listed among the known
weaknesses in the release notes (section 6).

6 Flat timing
=============

6.1 Method
----------

Flat timing shows that the one slice netlist closes in all eight placed
contexts, and that the assembled design closes across both levels with
extracted parasitics. flow/flat/timing.tcl runs in the timer of the
place-and-route tool and reads the following:

- the final netlists of rop_slice and rop_top, linked as rop_top with the
  hierarchy kept,
- the top's extracted SPEF, and the slice's extracted SPEF once for each
  of u_slice_0 to u_slice_7 at that instance,
- the kit's NLDM cell libraries of one corner in all three Vt flavours, and
  the typical views of the register files,
- the functional and shift constraints of rop_top, in two modes of one
  session.

No LEF is read, so fillers, decaps and taps link as empty boxes. The SDCs
hold the 5% derate and the 10% derate of the register files, so paths that
touch a register file are estimates. free_scan_en stays unset, and scan_en
is held low in the functional mode as at sign-off.

In the shift mode the script also holds clk and ring_clk at 0. test_mode
already holds both root clock muxes on scan_clk, but the timer keeps the
arcs of their functional clock inputs, while the shift constraints give
both ports an input delay. Without the case analysis the timer infers clock
gating checks at the muxes (-592 ps of setup and -4,648 ps of hold at SS)
and cuts a loop through the reference pin of the ports' own input delay.

Each corner runs in a session of its own, because a session with several
corners mixes their clock latencies. ``make flat-timing`` runs SS and FF
side by side on four threads each. ``make signoff`` runs it after the
top's sign-off, and ``make checks`` does not include it.

The SDCs count the port budgets from the mean clock arrival of the design's
registers. Timed flat, that mean includes the slice registers, while the
top's sign-off reads the slices as abstracts and takes the spine's
registers alone. Paths from and to the ports of rop_top can therefore read
a few ps apart in the two.

6.2 Contexts and verdict
------------------------

Each context below gets the worst setup and hold slack in each mode and
corner.

+-------------------+-----------------------------------------------------+
| Context           | Paths                                               |
+===================+=====================================================+
| u_slice_N         | every path that starts or ends inside the instance, |
|                   | or crosses its pins                                 |
+-------------------+-----------------------------------------------------+
| u_slice_N, inside | paths that start and end inside the instance, as    |
|                   | the slice alone has them (reported, not judged)     |
+-------------------+-----------------------------------------------------+
| top               | paths that start and end outside every slice and    |
|                   | pass no slice pin                                   |
+-------------------+-----------------------------------------------------+

The run ends with exit 0 when every context meets setup and hold, and with
exit 1 on any negative slack. It ends with exit 2 when it cannot time the
whole design, which is the case for any of the following:

- a missing or empty input, or a corner without its 15 cell libraries,
- a warning or error while Liberty, Verilog, SPEF or SDC is read or the
  design is timed, apart from the empty boxes above and the SPEF loads
  across the slice edge that only the other level's file joins,
- a leaf cell other than a filler, decap or tap without a library,
- a driver with loads that lacks all or part of its parasitics,
- a SPEF path that is no instance, or a rop_slice instance without the
  slice SPEF,
- a sample net of either level whose wire capacitance is zero or differs
  between the two modes,
- a context without a timed path,
- an input whose checksum changed during the run.

The wire check guards against a trap of the timer. A scene made after the
SPEF is read is timed without wires, and the annotation count does not show
it. A development run with that order reported -7.0 ps of hold into the
tile-buffer macros of every slice in the shift mode at FF, against 9.6 ps
with wires.

The run writes build/flat/summary.txt with both corners, the verdicts, the
inputs' checksums and the runtime. Each corner's folder holds its table,
the worst path of every context, mode and side (paths_func.rpt and
paths_shift.rpt) and the log.

``make flat-timing-selftest`` runs the script at SS on three bad inputs,
each of which must end with exit 2 and a FAIL line that names the fault.
All three did.

+--------------------------------------+-----------------------------------------+
| Bad input                            | FAIL line                               |
+======================================+=========================================+
| top SPEF absent                      | missing or empty FLAT_TOP_SPEF          |
+--------------------------------------+-----------------------------------------+
| u_slice_8 in place of u_slice_7      | read_spef: no instance u_slice_8        |
+--------------------------------------+-----------------------------------------+
| slice SPEF cut to its first half of  | drivers without full parasitics, 9,682  |
| nets                                 | in each slice                           |
+--------------------------------------+-----------------------------------------+

6.3 Results
-----------

The figures below come from one run of ``make flat-timing`` on the routed
slice and top (final stage) in the build tree, whose netlists had the
checksums d82fbeb0 (rop_slice.v) and e11a4e62 (rop_top.v). Both corners
passed, in 29 s. Slack is in ps.

+-----------+-------+----------+---------+----------+---------+
| Context   | Mode  | SS setup | SS hold | FF setup | FF hold |
+===========+=======+==========+=========+==========+=========+
| u_slice_0 | func  | 77.7     | 24.5    | 423.8    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_1 | func  | 77.7     | 24.5    | 423.6    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_2 | func  | 77.7     | 24.5    | 391.8    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_3 | func  | 77.7     | 24.5    | 423.2    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_4 | func  | 77.7     | 24.5    | 422.4    | 9.5     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_5 | func  | 77.7     | 24.5    | 381.8    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_6 | func  | 77.7     | 24.5    | 421.8    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_7 | func  | 77.7     | 24.5    | 424.1    | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| top       | func  | 0.8      | 23.2    | 183.2    | 6.4     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_0 | shift | 4373.0   | 24.5    | 4656.2   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_1 | shift | 4094.2   | 24.5    | 4506.5   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_2 | shift | 4393.4   | 24.5    | 4662.8   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_3 | shift | 4210.2   | 24.5    | 4570.8   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_4 | shift | 4073.8   | 24.5    | 4512.8   | 9.3     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_5 | shift | 3848.1   | 24.5    | 4404.4   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_6 | shift | 4003.0   | 24.5    | 4462.8   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| u_slice_7 | shift | 4000.8   | 24.5    | 4471.7   | 9.6     |
+-----------+-------+----------+---------+----------+---------+
| top       | shift | 4287.7   | 23.2    | 4605.8   | 6.4     |
+-----------+-------+----------+---------+----------+---------+

The inside figures were the same in all eight slices: 77.7 ps of setup and
24.5 ps of hold in the functional mode at SS, 567.9 ps and 9.6 ps at FF,
and 24.5 ps and 9.6 ps of hold in the shift mode. A session of the same
timer on the slice alone, with its own constraints, gave 24.6 ps and 9.6 ps
of hold inside, so hold inside a slice is no worse flat than alone. The
worst hold across a slice edge was 9.3 ps, from sh4_rsp_data[14] into
u_slice_4 in the shift mode at FF. The tightest figure is the top's own
setup at SS, 0.75 ps from rast_valid[2] to u_steer.rast_ready.

7 The 950 MHz grade
===================

make checks-950 runs every check of sections 2 and 3 on the grade's
routed slice and top, with the grade's constraints, its slice budgets
(signoff/rop_slice_950.toml) and the IR drops of its own sign-off runs, and
make flat-timing-950 times the grade flat. The utilization check keeps the
53% target, since the grade is a new layout from synthesis and not an ECO.
Flat timing of the grade also writes the worst setup and hold into the
registers that l2_ready reaches and out of them (FLAT_WINDOW_PORT), and
make l2-window-950 writes the window of each of those registers, one mode
and corner a session. Neither adds a verdict of its own, and a window port
that names no port stops flat timing (flat-timing-selftest). Every check
passes on the grade's top laid out with the spine repairs and its hold
pad (run T45, build of commit 9f83fd6), with the figures below.

+----------------------+------------------------------------------------------+
| Check                | Result on the grade                                  |
+======================+======================================================+
| Utilization          | 56.6% of 101.952 x 77.760 um                         |
+----------------------+------------------------------------------------------+
| Vt mix               | slice 0.5% SLVT, top 7.7%                            |
+----------------------+------------------------------------------------------+
| Channels             | 8.640 um                                             |
+----------------------+------------------------------------------------------+
| Port clock           | slice 16.4 ps, top 56.4 ps, slices against spine     |
|                      | 48.7 ps                                              |
+----------------------+------------------------------------------------------+
| Flush latency        | 9 cycles in every slice                              |
+----------------------+------------------------------------------------------+
| IR drop, sum a rail  | VDD 2.567%, VSS 2.168%                               |
+----------------------+------------------------------------------------------+
| Port budgets         | 48 of 48 rows in all eight contexts                  |
+----------------------+------------------------------------------------------+
| Scan shift           | 4 chains in the slice, 40 in the top                 |
+----------------------+------------------------------------------------------+
| Four-state           | pass                                                 |
+----------------------+------------------------------------------------------+
| Flat timing          | slices +49.7 / +9.2 ps, top +20.1 / +8.0 ps          |
+----------------------+------------------------------------------------------+

The bad-input runs of checks-selftest were not run on the grade's layouts.
flat-timing-selftest ran on release 1.1's build, where the window port case
stopped as it must.
