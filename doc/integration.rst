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
database and a DEF under build/rop_top/STAGE/.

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
north to south and cuts them into chains 32 to 38 of even length. The
ring_clk flops form chain 39 alone, so that no chain crosses between the two
clock trees. No chain ends on the first stage of a synchronizer. Each chain
end at a port gets its own buffer, and the scan outputs of the slices drive
scan_out[0] to scan_out[31] through such buffers.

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

The slice's LEF and Liberty views are written from its placed database, and
later from its routed one, by make slice-abstract. Each corner is written in
a session of its own, because with several corners loaded the fast view takes
the slow clock-to-output and hides hold misses at the top. The constraints
are the slice's functional ones without set_driving_cell, because the clock
port's driving cell would be counted into every arc. scan_en is left free, so
the views keep the shift paths.

The top derates each slice instance by 5 % as a cell, so the views are
written without derates. The register files inside keep 5 % of their own,
which with the top's derate gives the 10 % that their typical-only view
needs. The LEF blocks every layer that the slice uses over its whole area.

7 Slice port budgets
====================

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
the ring_clk period. These figures are estimates until they are measured
again on the routed top with the routed slice's views.

The scan ports are not budgeted here, because the slice's chains are not yet
stitched and its views have no scan arcs.

8 Placement results
===================

The results below are from make top-place on the RTL and slice abstract as
they stood when these notes were written, at the slow corner with estimated
wires and ideal clocks. The
first synthesis of the complete top RTL gave 25,439 cells, 8 of them slices,
and 11,348 registers.

+-------------------------------------+------------------------------------+
| Figure                              | Value                              |
+=====================================+====================================+
| Cells after synthesis               | 23,878, 8 of them slices, with     |
|                                     | 10,348 registers                   |
+-------------------------------------+------------------------------------+
| Outline                             | 246.510 x 388.800 um               |
+-------------------------------------+------------------------------------+
| Worst setup slack                   | +98.6 ps                           |
+-------------------------------------+------------------------------------+
| Total negative slack                | 0 ps                               |
+-------------------------------------+------------------------------------+
| Worst hold slack                    | +25.0 ps                           |
+-------------------------------------+------------------------------------+
| Slew, load and fanout violations    | none                               |
+-------------------------------------+------------------------------------+
| Threshold mix of placed cells       | LVT 31.6 %, RVT 67.4 %, SLVT 1.0 % |
+-------------------------------------+------------------------------------+

The run times of the stages, at 4 threads, are listed below.

+--------------+---------+
| Stage        | Time    |
+==============+=========+
| synthesis    | 7 s     |
+--------------+---------+
| floorplan    | 1 s     |
+--------------+---------+
| scan         | 1 s     |
+--------------+---------+
| pins         | 2 s     |
+--------------+---------+
| taps         | 1 s     |
+--------------+---------+
| power grid   | 2 s     |
+--------------+---------+
| global place | 14 s    |
+--------------+---------+
| stitch       | 1 s     |
+--------------+---------+
| place        | 9 s     |
+--------------+---------+

An early sign-off run on the placed DEF (make top-early) passed its lock,
placement (taps), constraints, exceptions and SDC checks in both modes.
Clock tree, routing, hold repair and the drop analysis are not run yet.
