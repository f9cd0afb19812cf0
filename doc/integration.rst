..  ---------------------------------------------------------------------------
..  integration.rst : top-level floorplan, grid and slice budgets
..  ---------------------------------------------------------------------------

=====================================
Damghan ROP integration notes
=====================================

1 Design
========

rop_top holds the spine logic and eight instances of the hardened slice,
u_slice_0 to u_slice_7. The slices stand in two columns of four, in mirrored
pairs on either side of a north-south spine. Slice s sits in row
r = {s[2], s[0]}, counted from the north, on the west side for s[1] = 0 and
on the east side for s[1] = 1. The rasterizer, tile list, ring, clock, reset
and scan pins enter at the north end, the L2 write port leaves at the south
end, and each shader link crosses the side edge straight to the outer edge of
its slice.

The top routes on M2 to M7. M1 carries only cell pins and rails, and M8 and
M9 carry the supply mesh. The slice is a block of M1 to M6, with its supply
pins on M6.

The flow is run by make (tools/top.mk). Every stage reads the functional
constraints (constraints/rop_top_func.sdc) with scan_en left free and writes a
database and a DEF under build/rop_top/STAGE/. From the clock tree on, the
stages time the slow (SS) and fast (FF) corners, and the shift mode
(constraints/rop_top_shift.sdc) beside the functional one, so that hold
repair also sees the paths that scan_clk times between the two trees.

+---------------------+-----------------------------+------------------------------------+
| Target              | Script                      | Contents                           |
+=====================+=============================+====================================+
| slice-abstract      | flow/slice/abstract.tcl     | slice LEF and SS, TT, FF views     |
+---------------------+-----------------------------+------------------------------------+
| top-synth           | tools/synth.tcl             | flat netlist with unit names,      |
|                     |                             | slices as black boxes              |
+---------------------+-----------------------------+------------------------------------+
| top-floorplan       | flow/top/floorplan.tcl      | outline, rows, slices, regions     |
+---------------------+-----------------------------+------------------------------------+
| top-scan            | flow/top/scan.tcl           | scan twins of the spine's flops    |
+---------------------+-----------------------------+------------------------------------+
| top-pins            | flow/top/pins.tcl           | port placement                     |
+---------------------+-----------------------------+------------------------------------+
| top-taps            | flow/top/taps.tcl           | row cuts, end caps, well taps      |
+---------------------+-----------------------------+------------------------------------+
| top-pdn             | flow/top/pdn.tcl            | supply grid and bump sources       |
+---------------------+-----------------------------+------------------------------------+
| top-global-place    | flow/top/global_place.tcl   | port buffers, global placement     |
+---------------------+-----------------------------+------------------------------------+
| top-stitch          | flow/top/stitch.tcl         | scan chains by placement           |
+---------------------+-----------------------------+------------------------------------+
| top-place           | flow/top/detail_place.tcl   | repair, legal placement, reports   |
+---------------------+-----------------------------+------------------------------------+
| top-budgets         | flow/top/budgets.tcl        | slice port budgets (section 6)     |
+---------------------+-----------------------------+------------------------------------+
| top-picture         | scripts/layout_picture.tcl  | PNG of the placed top              |
+---------------------+-----------------------------+------------------------------------+
| top-cts             | flow/top/cts.tcl            | clock trees, alignment, repair     |
+---------------------+-----------------------------+------------------------------------+
| top-groute          | flow/top/groute.tcl         | global route, congestion map,      |
|                     |                             | repair, route gate                 |
+---------------------+-----------------------------+------------------------------------+
| top-route           | flow/top/route.tcl          | detailed route, antennas, repair   |
|                     |                             | on extracted wires                 |
+---------------------+-----------------------------+------------------------------------+
| top-final           | flow/top/final.tcl          | fillers, rule check, final DEF,    |
|                     |                             | netlist, SPEF                      |
+---------------------+-----------------------------+------------------------------------+
| top-gds             | scripts/def_to_gds.py       | GDS merged with the slice's        |
+---------------------+-----------------------------+------------------------------------+
| top-layout-picture  | scripts/layout_picture.tcl  | runs/rop_top_layout.png            |
+---------------------+-----------------------------+------------------------------------+
| top-timing,         | signoff                     | sign-off of the routed top         |
| top-layout          |                             |                                    |
+---------------------+-----------------------------+------------------------------------+

2 Floorplan
===========

2.1 Outline
-----------

The outline follows from the slice's abstract and the spine's cell area, so
it moves with the slice outline until that is frozen. The figures below are
for a slice of 98.928 x 77.76 um.

+----------------------------------+-------------+-----------------------------------------+
| Quantity                         | Value       | Derivation                              |
+==================================+=============+=========================================+
| Slice origin grid in y           | 8.64 um     | common multiple of the 0.27 um row and  |
|                                  |             | the 0.048 um (M4) and 0.064 um (M6)     |
|                                  |             | pitches                                 |
+----------------------------------+-------------+-----------------------------------------+
| Slice row pitch                  | 86.40 um    | smallest grid multiple over the slice   |
|                                  |             | height plus 2 um                        |
+----------------------------------+-------------+-----------------------------------------+
| Channel between slice rows       | 8.64 um     | row pitch less slice height, at most    |
|                                  |             | 10 um                                   |
+----------------------------------+-------------+-----------------------------------------+
| Port strip at each side edge     | 3.24 um     | rows for the shader-link port buffers   |
+----------------------------------+-------------+-----------------------------------------+
| Row halo beside a slice          | 1.08 um     | x, and 4.32 um (half a channel) in y    |
+----------------------------------+-------------+-----------------------------------------+
| Spine between the slice columns  | 40.01 um    | 40 um, widened to a whole site width    |
+----------------------------------+-------------+-----------------------------------------+
| North strip                      | 25.92 um    | 1572 um2 of u_steer, u_scheduler and    |
|                                  |             | u_config at 40 %, plus half a channel,  |
|                                  |             | rounded up to the grid, and at least    |
|                                  |             | two grid steps                          |
+----------------------------------+-------------+-----------------------------------------+
| South strip                      | 25.92 um    | 1990 um2 of u_gather, as above          |
+----------------------------------+-------------+-----------------------------------------+
| Outline                          | 246.510 x   | 2 (3.24 + 1.08 + 98.928) + 40 wide,     |
|                                  | 388.800 um  | 25.92 + 3 x 86.40 + 77.76 + 25.92 high  |
+----------------------------------+-------------+-----------------------------------------+

The core equals the die, so rows start at the origin and every slice origin
on the 8.64 um grid is also on the row grid and the M4 and M6 tracks.

2.2 Slice instances
-------------------

The slice master is drawn as a west slice, with its shader link on its west
edge and every other port on its east (spine) edge. West instances are placed
R0 and east instances MY. Mirroring about the y axis keeps every pin's y, so
the spine-edge pins of both columns meet the same horizontal tracks. The
instances are found by their master, and their origins are checked against
the 8.64 um grid when they are placed.

+------------+-----+------+-------------+----------------------+
| Instance   | Row | Side | Orientation | Origin (um)          |
+============+=====+======+=============+======================+
| u_slice_0  | 0   | west | R0          | (4.320, 285.120)     |
+------------+-----+------+-------------+----------------------+
| u_slice_2  | 0   | east | MY          | (143.262, 285.120)   |
+------------+-----+------+-------------+----------------------+
| u_slice_1  | 1   | west | R0          | (4.320, 198.720)     |
+------------+-----+------+-------------+----------------------+
| u_slice_3  | 1   | east | MY          | (143.262, 198.720)   |
+------------+-----+------+-------------+----------------------+
| u_slice_4  | 2   | west | R0          | (4.320, 112.320)     |
+------------+-----+------+-------------+----------------------+
| u_slice_6  | 2   | east | MY          | (143.262, 112.320)   |
+------------+-----+------+-------------+----------------------+
| u_slice_5  | 3   | west | R0          | (4.320, 25.920)      |
+------------+-----+------+-------------+----------------------+
| u_slice_7  | 3   | east | MY          | (143.262, 25.920)    |
+------------+-----+------+-------------+----------------------+

The rows in the channels are removed by the row halo, so the channels stay
plain. The rows of the side strips are shorter than the tap pitch and get a
tap at each end.

2.3 Regions
-----------

Each spine unit is placed by region. Synthesis keeps every module as a group
and names each cell of the flat netlist under the path of its unit, so that a
unit's cells are found by name (u_gather.*). The placer closes a region to
every cell outside its group, so a lane of 8 um down the middle of the spine
and a band of 2.16 um along the north and south edges are left out of all
regions. The lane takes the clock trunk and repair buffers, and the bands
take the port buffers. A buffer that a later repair puts inside a region joins that
region's group before legalization, and one outside every region leaves its
group, so that legalization moves cells only locally.

+-----------+----------------------------------+-------------------------------------+
| Region    | Cells                            | Area                                |
+===========+==================================+=====================================+
| north     | u_steer, u_scheduler, u_config   | north strip, full width, less the   |
|           |                                  | edge band                           |
+-----------+----------------------------------+-------------------------------------+
| row_0 to  | u_row_0 to u_row_3               | spine beside slice row r, from half |
| row_3     |                                  | a channel above to half a channel   |
|           |                                  | below, less the lane                |
+-----------+----------------------------------+-------------------------------------+
| south     | u_gather                         | south strip, full width, less the   |
|           |                                  | edge band                           |
+-----------+----------------------------------+-------------------------------------+

3 Pins
======

Every port is placed by script. North and south pins alternate between M5
and M7, and side pins take the layer of the slice pin that they face. In the
table, W is the outline width and m = W / 2.

+----------------------------------+-------+--------+--------------------------------+
| Ports                            | Count | Edge   | Place                          |
+==================================+=======+========+================================+
| scan_in, scan_out of slices      | 32    | north  | 4 um to m - 80 um              |
| 0, 1, 4, 5                       |       |        |                                |
+----------------------------------+-------+--------+--------------------------------+
| rast_*                           | 134   | north  | m - 76 um to m - 8 um          |
+----------------------------------+-------+--------+--------------------------------+
| clk, ring_clk, scan_clk, rst_n,  | 23    | north  | m - 6 um to m + 6 um           |
| ring_rst_n, test_mode, scan_en,  |       |        |                                |
| scan chains 32 to 39             |       |        |                                |
+----------------------------------+-------+--------+--------------------------------+
| tile_*                           | 24    | north  | m + 8 um to m + 24 um          |
+----------------------------------+-------+--------+--------------------------------+
| ring_in, ring_out                | 88    | north  | m + 26 um to m + 76 um         |
+----------------------------------+-------+--------+--------------------------------+
| scan_in, scan_out of slices      | 32    | north  | m + 80 um to W - 4 um          |
| 2, 3, 6, 7                       |       |        |                                |
+----------------------------------+-------+--------+--------------------------------+
| l2_data[255:0]                   | 256   | south  | 4 um to m - 10 um, in bit      |
|                                  |       |        | order                          |
+----------------------------------+-------+--------+--------------------------------+
| l2_valid, l2_ready, l2_addr      | 28    | south  | m - 10 um to m + 10 um         |
+----------------------------------+-------+--------+--------------------------------+
| l2_data[511:256]                 | 256   | south  | m + 10 um to W - 4 um          |
+----------------------------------+-------+--------+--------------------------------+
| sh0, sh1, sh4, sh5 links         | 712   | west   | y of the slice's outer pin     |
+----------------------------------+-------+--------+--------------------------------+
| sh2, sh3, sh6, sh7 links         | 712   | east   | y of the slice's outer pin     |
+----------------------------------+-------+--------+--------------------------------+

4 Power grid
============

The spine and strip rows have the slice's own grid: rails on M1 and M2 and
straps on M5 and M6. M7 straps run over the whole die and join the top's M6
straps and the slices' M6 supply pins, and an M8 and M9 mesh carries the
current from the bumps. The M9 straps are the supply pins of the top.

+-------+------------+----------+---------+--------+----------------------------+
| Layer | Direction  | Width    | Pitch   | Offset | Joins                      |
+=======+============+==========+=========+========+============================+
| M1    | horizontal | 0.018 um | 0.54 um | 0      | cell rails                 |
+-------+------------+----------+---------+--------+----------------------------+
| M2    | horizontal | 0.018 um | 0.54 um | 0      | M1                         |
+-------+------------+----------+---------+--------+----------------------------+
| M5    | vertical   | 0.12 um  | 5.4 um  | 0.3 um | M2                         |
+-------+------------+----------+---------+--------+----------------------------+
| M6    | horizontal | 0.288 um | 5.4 um  | 0.513  | M5                         |
+-------+------------+----------+---------+--------+----------------------------+
| M7    | vertical   | 0.544 um | 10.8 um | 2.7 um | M6 of the top and slices,  |
|       |            |          |         |        | cut pitch 0.078 um         |
+-------+------------+----------+---------+--------+----------------------------+
| M8    | horizontal | 1.6 um   | 21.6 um | 5.4 um | M7                         |
+-------+------------+----------+---------+--------+----------------------------+
| M9    | vertical   | 1.6 um   | 21.6 um | 5.4 um | M8, cut pitch 0.114 um     |
+-------+------------+----------+---------+--------+----------------------------+

The vias from M6 to M7 and from M8 to M9 are given cut pitches, because the
generated arrays break the cut spacing rules of V6 and V8. The platform gives
M8 and M9 no resistance, so the grid stage sets 8.4e-3 and 8.9e-3 ohm per
square on them before any analysis.

Each rail has a bump on every other M9 strap of its own, every 43.2 um in y
from 21.6 um. VDD and VSS bumps stand on alternate strap pairs, so each rail's
bumps form a grid of 43.2 x 43.2 um. A 16 um pad feeds its strap at three
points, 6 um apart, which the grid stage writes to build/rop_top/pdn/
sources.toml as the supply sources of the drop analysis.

+------+----------------------------------------+-----------------------------+
| Rail | Bump x (um)                            | Bump y (um)                 |
+======+========================================+=============================+
| VDD  | 8.6, 51.8, 95.0, 138.2, 181.4, 224.6   | 21.6 + 43.2 k, k = 0 to 8   |
+------+----------------------------------------+-----------------------------+
| VSS  | 27.0, 70.2, 113.4, 156.6, 199.8, 243.0 | 21.6 + 43.2 k, k = 0 to 8   |
+------+----------------------------------------+-----------------------------+

5 Scan chains
=============

Chains 0 to 31 pass through the slices, four a slice, and chains 32 to 39
through the spine. The scan stage swaps every spine flop for its scan twin
after the floorplan, with SE on scan_en. After global placement the stitch
stage orders the spine's scan flops in a serpentine of 8.64 um bands from
north to south and cuts them into chains 32 to 38 of even length. The flops
are first grouped by the cell that drives their clock pin (one of 76 clock
gates or the root mux), and the serpentine runs within each group. Chain
neighbours then share a branch of the clock tree, and the hold check between
them pays no skew between the branches of different gates. Ordered by place
alone, the gather unit's chains crossed between the entries' gates at almost
every step, and 4,158 shift paths missed hold at FF after the tree, against
587 with the grouping.

The ring_clk flops form chain 39 alone, so that no chain crosses between the
two clock trees. No chain ends on the first stage of a synchronizer. Each
chain end at a port gets its own buffer, kept through repair, and the scan
outputs of the slices drive scan_out[0] to scan_out[31] through such
buffers.

The table below gives the spine's chains of the run in section 8.

+---------+-------+---------------------------------------------+
| Chains  | Flops | Clock                                       |
+=========+=======+=============================================+
| 32 - 37 | 1452  | clk                                         |
+---------+-------+---------------------------------------------+
| 38      | 1448  | clk                                         |
+---------+-------+---------------------------------------------+
| 39      | 188   | ring_clk                                    |
+---------+-------+---------------------------------------------+

6 Slice abstract
================

The slice's LEF and Liberty views are written by make slice-abstract from
the routed slice (build/rop_slice/final/) once it exists, and from the placed
slice before. A view of the placed slice has no clock tree, so its clock pin
carries the load of every clock pin inside (1.3 pF) and gives no insertion
delay, and a tree at the top cannot be built against it. Each corner is written in
a session of its own, because with several corners loaded the fast view takes
the slow clock-to-output and hides hold misses at the top. The constraints
are the slice's functional ones without set_driving_cell, because the clock
port's driving cell would be counted into every arc. scan_en is left free, so
the views keep the shift paths.

The top derates each slice instance by 5 % as a cell, so the views are
written without derates. The register files inside keep 5 % of their own,
which with the top's derate gives the 10 % that their typical-only view
needs. The LEF blocks every layer that the slice uses over its whole area.

Each session also writes the mean clock arrival at the slice's registers,
counted from its clock pins, to rop_slice_CORNER.latency. The view gives the
insertion delay of the latest register, and the top's tree uses the mean to
align the slices (section 7.2).

7 Clock trees
=============

7.1 Structure
-------------

clk and ring_clk each enter at the north edge and pass their root mux,
u_clk_mux and u_ring_clk_mux (rop_clock_mux). test_mode selects scan_clk in
both, so in the shift mode scan_clk drives both trees. Synthesis flattens
each mux into one gate (OA222x2), which the tree stage finds by its ports,
renames to its RTL instance and keeps as it is. scan_clk enters through a
port buffer of its own, placed by the global placement stage, because the
port buffering passes over inputs under case analysis.

The tree builder takes the spine's flops, the clock gates and the eight
slices' clk and ring_clk pins as sinks. A slice pin is a sink with the
insertion delay of the slice's view. The settings are those of the slice's
own tree, as listed below.

+-------------------------------+-----------------------------------------+
| Setting                       | Value                                   |
+===============================+=========================================+
| Tree cells                    | BUFx6f and BUFx12f, LVT; BUFx12f root   |
+-------------------------------+-----------------------------------------+
| Leaf cluster                  | 24 sinks, 20 um across                  |
+-------------------------------+-----------------------------------------+
| Slew aim at sinks             | 60 ps at SS                             |
+-------------------------------+-----------------------------------------+
| Skew limit of the builder     | 30 ps                                   |
+-------------------------------+-----------------------------------------+
| Estimated clock wire          | M5                                      |
+-------------------------------+-----------------------------------------+
| Trunk nets                    | M6 and M7                               |
+-------------------------------+-----------------------------------------+
| Leaf nets                     | M4 and M5                               |
+-------------------------------+-----------------------------------------+

Trunk nets, which drive only tree buffers, run on M6 and M7, because their
resistance is about 60 % of that of M5 and the trunk runs some 390 um from
the north pins to the south strip. Leaf nets keep to M4 and M5, so that the
via stacks down to 10,000 clock pins stop low. Leaves hold most of the clock
wire, so clock wires are estimated on M5. Without the split the router put
9 mm of clock wire on M3. Routed from one tree, the top had 22 ps of setup
slack at SS before repair without the split, against 45 ps with it.

7.2 Alignment
-------------

Port budgets at both levels count from the mean clock arrival at the
registers. The builder balances a slice's clock pin against the latest
register inside, so the slices' registers came out some 40 ps ahead of the
spine's on average. After the tree, one or two BUFx4f in front of each slice
clock pin bring the slice's mean arrival (pin arrival plus the mean latency
inside, section 6) to within half a buffer (9 ps) of the spine's mean at SS.

The ring_clk tree has 188 flops and is far shallower than the clk tree. In
the shift mode, paths between the two trees (the handshakes into their
synchronizers and the ring ports) are timed for hold against scan_clk, and
the first routed top missed hold there by up to 131 ps at SS. A chain of
BUFx4f behind u_ring_clk_mux brings the ring_clk tree's mean arrival to that
of the clk tree at SS.

7.3 Constraints and repair
--------------------------

After the tree the stage sets clock_tree_built and reads both modes'
constraints again, so that the port delays count from the mean arrival of
the built tree. Setup and hold are then repaired at SS and FF in both modes,
with the margins below, and the placement is legalized.

+-------------------+---------------+---------------+
| Stage             | Setup margin  | Hold margin   |
+===================+===============+===============+
| Clock tree        | 10 ps         | 5 ps          |
+-------------------+---------------+---------------+
| Global route      | 5 ps          | 5 ps          |
+-------------------+---------------+---------------+
| Detailed route    | 3 ps          | 3 ps          |
+-------------------+---------------+---------------+

Flops stay LVT, as clock buffers do, and repair may move logic to RVT or
SLVT. The first run let placement repair move 87 % of the flops to RVT.

8 Routing
=========

8.1 Global route
----------------

Global routing runs on M2 to M7 with 20 % of each layer's capacity held
back. The stage fails on any overflow left, and detailed routing starts only
from a global route whose setup slack at SS is no worse than -20 ps. The
route's guides give a congestion map of the south end, where the 540 L2 pins
leave on M5 and M7 (build/rop_top/groute/south_map.rpt). It splits the lower
34.56 um of the die into bins of 12.33 x 4.32 um and gives the share of the
tracks taken on the busiest horizontal and vertical layer. The supply straps
are not taken off the tracks in this map.

8.2 Detailed route
------------------

Signals and clocks are routed on M2 to M7, with M1 for pin access only, and
M8 and M9 carry only the supply mesh. The technology LEF has no antenna
rules, so the antenna check runs for the record and any finding stops the
stage. Setup and hold are then repaired on fully extracted wires, rerouted
and extracted again.

The final stage fills the rows with plain fillers (FILLER and FILLERxp5 of
each threshold flavour), which have nothing but the rails and leave the
wires as they are, and checks the routing rules again. It writes
build/rop_top/final/rop_top.{def,v,odb,spef}.

8.3 GDS and picture
-------------------

scripts/def_to_gds.py streams the final DEF through KLayout with the
platform's layer map and puts the cells' own layouts in place of their LEF
views, kept as instances: the standard cells of the three flavours and the
slice's GDS (build/rop_slice/final/rop_slice.gds). The register files inside
the slice have no GDS and stay empty cells there. Without the slice's GDS
the slice stays an empty cell. runs/rop_top_layout.png is drawn from the
final DEF by OpenROAD.

9 Slice port budgets
====================

9.1 Placed top
--------------

The budgets below were measured on the placed top (make top-budgets) at the
slow corner, with estimated wires and ideal clocks, as the worst of the eight
slice contexts. An input figure is the latest arrival at the slice pin, and
an output figure is the time that the top needs after the slice pin, setup
and uncertainty included. Both count from the clock edge, as the slice's
set_input_delay and set_output_delay do. The least figure is the earliest
arrival for an input, and the negated early requirement for an output.

+------------+----------+---------+---------+---------------------------------+
| Group      | Clock    | Least   | Worst   | Worst pin                       |
+============+==========+=========+=========+=================================+
| shader in  | clk      | 34 ps   | 519 ps  | u_slice_7/sh_req_ready          |
+------------+----------+---------+---------+---------------------------------+
| shader out | clk      | 19 ps   | 510 ps  | u_slice_7/sh_req_index[3]       |
+------------+----------+---------+---------+---------------------------------+
| spine in   | clk      | 114 ps  | 327 ps  | u_slice_0/rst_n                 |
+------------+----------+---------+---------+---------------------------------+
| spine out  | clk      | 10 ps   | 564 ps  | u_slice_3/flush_data_valid      |
+------------+----------+---------+---------+---------------------------------+
| ring in    | ring_clk | 114 ps  | 906 ps  | u_slice_5/ring_rst_n            |
+------------+----------+---------+---------+---------------------------------+
| ring out   | ring_clk | 101 ps  | 474 ps  | u_slice_7/ring_out[43]          |
+------------+----------+---------+---------+---------------------------------+

The shader ports take the top's 470 ps and the edge buffer with its wire.
The buffers of the shader links are kept at BUFx4_ASAP7_75t_L through repair,
and with the input's own driver they add 49 ps at SS, so the slice's shader
budget is 520 ps. The spine edge fits within half the clk period (588 ps) on
both sides, the outputs with 24 ps to spare, and the ring ports within half
the ring_clk period.

9.2 Routed top
--------------

make top-routed-budgets measures the same groups on the routed top with
extracted wires and built trees, at SS. Each figure counts from the slice's
own mean clock arrival, which is its pin arrival plus the mean latency
inside (section 6), as the slice's constraints count. The table below gives
the run of section 10.

+------------+----------+----------+---------+---------------------------------+
| Group      | Clock    | Least    | Worst   | Worst pin                       |
+============+==========+==========+=========+=================================+
| shader in  | clk      | -31 ps   | 640 ps  | u_slice_1/sh_rsp_data[57]       |
+------------+----------+----------+---------+---------------------------------+
| shader out | clk      | 29 ps    | 531 ps  | u_slice_1/sh_req_record[12]     |
+------------+----------+----------+---------+---------------------------------+
| spine in   | clk      | 28 ps    | 318 ps  | u_slice_5/disp_record[19]       |
+------------+----------+----------+---------+---------------------------------+
| spine out  | clk      | 3 ps     | 505 ps  | u_slice_7/flush_data_valid      |
+------------+----------+----------+---------+---------------------------------+
| ring in    | ring_clk | 66 ps    | 1066 ps | u_slice_7/ring_rst_n            |
+------------+----------+----------+---------+---------------------------------+
| ring out   | ring_clk | 117 ps   | 676 ps  | u_slice_7/ring_out[29]          |
+------------+----------+----------+---------+---------------------------------+

The shader inputs arrive up to 640 ps after the slice's mean, because the
slice's view asks for up to 36 ps of hold at its shader inputs at FF (the
write data of the shaded-quad register files). Repair meets that at the top
with up to three buffers behind the port buffer, which cost 110 ps at SS.
Without them an input arrives 470 ps plus 41 ps of port buffer and wire
after the edge. The shader outputs need 531 ps after the slice pin. A slice
shader budget of 520 ps for inputs and 530 ps for outputs therefore fits the
top, if the slice meets the hold of its shader inputs itself, with an early
input delay of -30 ps. The spine and ring edges stay within half their
periods.

The scan ports are not budgeted here. The top times them against clk for
hold only, and the shift mode times them against scan_clk.

10 Results
==========

10.1 Flow
---------

The results below are from one make top-final, make top-gds and make
top-layout-picture on the RTL, the routed slice and its views as they stood
when these notes were written. Slacks are the flow's own, at SS and FF, in
the functional (func) and shift modes. Up to the clock tree the wires are
estimated from the placement, at global route from the routes, and from
detailed route on they are extracted. Synthesis gave 23,895 cells, 8 of them
slices, with 10,348 registers.

+----------------------+---------+---------+---------+---------+--------+
| Stage                | Setup   | TNS     | Hold    | Hold    | Hold   |
|                      | SS func | SS func | SS func | FF func | FF     |
|                      |         |         |         |         | shift  |
+======================+=========+=========+=========+=========+========+
| Placement (ideal)    | +99 ps  | 0       | +24 ps  | -       | -      |
+----------------------+---------+---------+---------+---------+--------+
| Tree, before repair  | +32 ps  | 0       | -51 ps  | -37 ps  | -81 ps |
+----------------------+---------+---------+---------+---------+--------+
| Tree, repaired       | +6 ps   | 0       | +23 ps  | +6 ps   | +6 ps  |
+----------------------+---------+---------+---------+---------+--------+
| Global route         | +24 ps  | 0       | +10 ps  | -13 ps  | -13 ps |
+----------------------+---------+---------+---------+---------+--------+
| Global route,        | +18 ps  | 0       | +24 ps  | +7 ps   | +7 ps  |
| repaired             |         |         |         |         |        |
+----------------------+---------+---------+---------+---------+--------+
| Detailed route       | +19 ps  | 0       | +24 ps  | +2 ps   | +2 ps  |
+----------------------+---------+---------+---------+---------+--------+
| Final, extracted     | +19 ps  | 0       | +24 ps  | +5 ps   | +5 ps  |
+----------------------+---------+---------+---------+---------+--------+

Setup at FF keeps 150 ps or more, and the shift mode 3.8 ns. The worst setup
path is the one from l2_ready into the L2 output registers. Further figures
of the run are listed below.

+-------------------------------------+------------------------------------+
| Figure                              | Value                              |
+=====================================+====================================+
| Outline                             | 246.510 x 388.800 um               |
+-------------------------------------+------------------------------------+
| Cell area with slices               | 69,111 um2, 72 % of the core       |
+-------------------------------------+------------------------------------+
| Clock tree                          | 1,047 buffers on clk and ring_clk, |
|                                     | 6 ring_clk delay buffers, 24 slice |
|                                     | pin buffers                        |
+-------------------------------------+------------------------------------+
| Hold buffers                        | 3,527 at the tree, 1,590 at global |
|                                     | route, 1,747 at detailed route     |
+-------------------------------------+------------------------------------+
| Global route overflow               | 0, tightest area 102 % at the      |
|                                     | north pins, (177.8, 386.5) um      |
+-------------------------------------+------------------------------------+
| South end, busiest bin              | 67 % of the M3 tracks              |
+-------------------------------------+------------------------------------+
| Router violations                   | 0 after detailed route and after   |
|                                     | the fillers                        |
+-------------------------------------+------------------------------------+
| Antenna violations                  | 0 (no rules in the technology LEF) |
+-------------------------------------+------------------------------------+
| Clock wire                          | M4 12.0 mm, M5 14.0 mm, M6 6.8 mm, |
|                                     | M7 5.4 mm, M2 and M3 0.3 mm        |
+-------------------------------------+------------------------------------+
| Threshold mix of placed cells       | LVT 31.3 %, RVT 63.3 %, SLVT 5.3 % |
+-------------------------------------+------------------------------------+

The run times of the stages, at 4 threads on a shared machine, are listed
below.

+--------------+---------+
| Stage        | Time    |
+==============+=========+
| synthesis    | 9 s     |
+--------------+---------+
| floorplan to | 32 s    |
| stitch       |         |
+--------------+---------+
| place        | 12 s    |
+--------------+---------+
| clock tree   | 134 s   |
+--------------+---------+
| global route | 99 s    |
+--------------+---------+
| route        | 149 s   |
+--------------+---------+
| final        | 29 s    |
+--------------+---------+
| GDS          | 75 s    |
+--------------+---------+

The south-end map of the global route (section 8.1) is reproduced below, in
percent of the tracks on the busiest horizontal and vertical layer, the L2
pins in the lowest row.

.. code-block:: text

   y (um)  x bins of 12.33 um from the west edge
   17.28   50/67 44/48 45/45 51/52 48/46 51/49 55/52 59/50 57/53 49/57 ...
   12.96   47/55 51/56 45/50 50/63 48/61 56/61 58/60 59/61 53/61 50/55 ...
    8.64   44/55 46/56 52/57 47/57 52/62 58/63 58/59 61/59 61/63 60/61 ...
    4.32   37/53 45/58 48/64 48/62 50/64 60/67 61/62 63/64 59/64 57/60 ...
    0.00   27/20 43/27 56/35 53/35 62/39 63/44 63/43 62/40 55/43 33/27 ...

10.2 Sign-off
-------------

SIGNOFF_PLACEHOLDER
