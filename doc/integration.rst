..  ---------------------------------------------------------------------------
..  integration.rst : outline, pins, supply, clocks and hand-off views
..  ---------------------------------------------------------------------------

=============================
Damghan ROP integration notes
=============================

1 Design
========

rop_top is the block that the chip integrates. It holds the spine logic and
eight placed copies of one hardened slice, u_slice_0 to u_slice_7, in two
columns of four on either side of a north-south spine. The rasterizer
dispatch, tile list, ring, clock, reset and test pins enter at the north
edge, the L2 write port leaves at the south edge, and each shader link
crosses the west or east edge straight to the outer edge of its slice. The
slice routes on M1 to M6 and is a block to the top. The top routes signals
on M2 to M7 and carries its supply mesh on M8 and M9, whose M9 straps are its
supply pins.

Release 1.2 (commit 6ab771c) adds the constant blend factors by a
functional ECO on the slice and hands off new slice views with the top of
release 1.1; section 11 says which views change and gives its figures.
Release 1.3, a 950 MHz speed grade built afresh from synthesis, is not yet
signed off, and section 12 gives its views and the figures of its first
full pass.
Sections 1 to 10 describe release 1.1, whose views are built by runs S11
and T16 of the runs table (commit 14c9154). The whole sign-off run that made
them gave SIGNOFF PASS at both levels, and flat timing and every one of the
project's own checks passed, so the design is signed off. Release 1.1
changed the slice's port budgets and its inside hold repair, and the top's
repair on its views, but not the RTL, the outlines, the pins or the supply
grid. The hand-off, the abstract, the port clock skew, the budgets and the
results (sections 1.1, 6, 7.2, 8 and 9) give the figures of S11 and T16.
The other figures of sections 2 to 5 and 7 were read from runs S9 and T14
(release 1.0, commit b6f171b), whose floorplan, pin, grid and clock tree
scripts release 1.1 runs unchanged.

1.1 Hand-off views
------------------

``make handoff`` collects the views below in build/handoff/, each listed in
the manifest with its size and SHA-256.

+-------------------------------+-----------+------------------------------------------------+
| File                          | Level     | Contents                                       |
+===============================+===========+================================================+
| rop_slice.gds                 | rop_slice | routed layout with the standard cells merged   |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice.def                 | rop_slice | routed DEF with placement, wiring and supply   |
|                               |           | straps                                         |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice.lef                 | rop_slice | abstract: outline, SYMMETRY Y, pins, supply    |
|                               |           | straps, blockage of M1 to M6 over the whole    |
|                               |           | outline                                        |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_SS.lib,             | rop_slice | timing views at SS, TT and FF (section 6)      |
| rop_slice_TT.lib,             |           |                                                |
| rop_slice_FF.lib              |           |                                                |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_clock_insertion.txt | rop_slice | clock tree path that each timing view assumes  |
|                               |           | at clk and ring_clk, and the mean clock        |
|                               |           | arrival at the registers, for each corner      |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice.v,                  | rop_slice | routed netlist with the scan chains, and its   |
| rop_slice.spef                |           | extracted parasitics                           |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_scan_chains.txt,    | rop_slice | the four scan chains in shift order, as a      |
| rop_slice.scandef             |           | chain list and as SCANDEF                      |
+-------------------------------+-----------+------------------------------------------------+
| rop_top.gds                   | rop_top   | routed layout with the slice's GDS merged      |
+-------------------------------+-----------+------------------------------------------------+
| rop_top.def                   | rop_top   | routed DEF with the slices as placed blocks    |
+-------------------------------+-----------+------------------------------------------------+
| rop_top.v,                    | rop_top   | routed netlist with the slices as rop_slice    |
| rop_top.spef                  |           | instances, and the parasitics of the top's own |
|                               |           | nets                                           |
+-------------------------------+-----------+------------------------------------------------+
| rop_top_scan_chains.txt,      | rop_top   | the 40 scan chains in shift order, each slice  |
| rop_top.scandef               |           | chain as one element of its length             |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_func.sdc,           | both      | constraints of each level in modes func and    |
| rop_slice_shift.sdc,          |           | shift                                          |
| rop_top_func.sdc,             |           |                                                |
| rop_top_shift.sdc             |           |                                                |
+-------------------------------+-----------+------------------------------------------------+
| MANIFEST.txt                  |           | size and SHA-256 of each view, the commit of   |
|                               |           | the checkout, the top cell of each GDS         |
+-------------------------------+-----------+------------------------------------------------+

The views below are not part of the hand-off.

+-------------------------------+-----------------------------------------------------------+
| View                          | What is handed off instead                                |
+===============================+===========================================================+
| Netlist for LVS               | The Verilog netlists carry no supply pins, and no SPICE   |
|                               | or CDL netlist is written.                                |
+-------------------------------+-----------------------------------------------------------+
| Further timing views          | NLDM views of the slice at the kit's SS, TT and FF        |
|                               | corners only, without CCS or variation tables. The top    |
|                               | has no timing view or abstract of its own.                |
+-------------------------------+-----------------------------------------------------------+
| Parasitic corners and SDF     | One SPEF for each level, extracted with the kit's one set |
|                               | of RC rules. No SDF is written.                           |
+-------------------------------+-----------------------------------------------------------+
| Register-file layout          | The two register files are empty cells in both GDS files, |
|                               | because the kit has no layout for them.                   |
+-------------------------------+-----------------------------------------------------------+
| Power intent and test data    | No UPF, since the block has one supply pair (VDD, VSS),   |
|                               | and no test patterns or STIL.                             |
+-------------------------------+-----------------------------------------------------------+

The target first makes the routed slice and its GDS (make slice-gds), then,
in a second make, the slice's abstract and the top to its merged GDS (make
slice-abstract top-gds), because the top's rules read the routed slice as it
stands and never build it. Each stage runs again only when the content of
its inputs has changed, so on a built tree the target takes seconds. The
views are then copied, the scan and clock views are written from the build,
and scripts/handoff_manifest.py writes the manifest. The commit is that of
``git describe --always --dirty``, and every GDS is read with KLayout. The
manifest takes the list of required views from the Makefile. A required
view that is not in the folder, a view that is missing or empty, a GDS that
cannot be read, and a GDS whose only top cell is not named after its file
fail the target, and the manifest is then not written. A script that cannot
write its view stops the target before the manifest.

scripts/scan_views.py writes the chain list and the SCANDEF of each level. A
chain list gives for each chain its scan input and output ports, its clocks,
its length in shift cycles and whether its output is inverted, and for each
element its kind, clock, scan pins, whether it passes the chain on inverted
and its instance as named in the DEF. For the slice the script takes the
order from the stitch's chain record
(build/rop_slice/place/scan_chains.txt), which checks-scan-slice also uses,
and fails unless a trace of the routed DEF from each scan input finds the
same elements, inversions and output port. The stitch log of the top gives
only the length and the last flop of each spine chain, so the top's order is
traced in its routed DEF and must agree with both. The trace passes through
buffers and inverters only. In the SCANDEF each chain is ordered and forms a
partition of its own, and a chain that holds a slice alone is written as
floating, because an ordered list needs two elements. Each SCANDEF, placed
into the routed DEF of its level, was read by OpenROAD's DEF reader, which
found the 4 chains of the slice and the 40 of the top. The script fails on a
chain record, stitch log or DEF that is missing or cannot be parsed.

scripts/clock_insertion_table.py writes rop_slice_clock_insertion.txt from
the three timing views and the rop_slice_CORNER.latency files of the same
sessions (section 6). It fails if a file, a clock pin or either tree path
attribute is missing. The table below holds its figures for the views of run
S11, on the rising edge, with the min and max clock tree path at zero input
slew and the max path at the last slew of the view's table (311 to 316 ps).
The mean arrival was computed with an ideal edge at the pin.

+--------+----------+-----------+-----------+--------------+--------------+
| Corner | Pin      | Min path  | Max path  | Max path at  | Mean arrival |
|        |          |           |           | last slew    |              |
+========+==========+===========+===========+==============+==============+
| SS     | clk      | 73.5 ps   | 159.4 ps  | 189.6 ps     | 133.5 ps     |
+--------+----------+-----------+-----------+--------------+--------------+
| SS     | ring_clk | 88.8 ps   | 113.9 ps  | 144.0 ps     | 103.4 ps     |
+--------+----------+-----------+-----------+--------------+--------------+
| TT     | clk      | 55.4 ps   | 119.0 ps  | 138.7 ps     | 99.5 ps      |
+--------+----------+-----------+-----------+--------------+--------------+
| TT     | ring_clk | 65.2 ps   | 83.5 ps   | 103.7 ps     | 75.8 ps      |
+--------+----------+-----------+-----------+--------------+--------------+
| FF     | clk      | 45.4 ps   | 96.7 ps   | 109.4 ps     | 80.6 ps      |
+--------+----------+-----------+-----------+--------------+--------------+
| FF     | ring_clk | 52.0 ps   | 66.9 ps   | 80.1 ps      | 60.6 ps      |
+--------+----------+-----------+-----------+--------------+--------------+

``make handoff-selftest`` runs the manifest on six bad inputs (a missing
view, an empty view, a file that is no GDS, a GDS with many top cells, the
slice's GDS under the top's name, and a hand-off without rop_top.scandef),
the chain script on a missing and on an unparsable chain record, and the
clock table on a Liberty view without max_clock_tree_path, and fails unless
each of them exits with 1 and a FAIL line.

On the build of release 1.1 (runs S11 and T16), make handoff rebuilt
nothing and collected the 21 views, and wrote their manifest (commit
14c9154, 2026-12-23 04:25 UTC).

rop_top.gds holds the slice's layout itself, not a reference to it. Read
with KLayout, its cell rop_slice has the 191,714 shapes and 254,209
instances of rop_slice.gds and the same bounding box, and it is placed four
times R0 and four times MY. Each of the 99 standard cells that both files
hold has the same number of shapes in each, so the merge adds no second
copy of a cell's layout. The two register-file cells are the only empty
cells in either GDS.

The constraints of both levels count port delays from the mean clock
arrival at the port registers (section 8). They take that reference from
the procedure at_mean_arrival, which they source from the sign-off
installation (/opt/signoff/sdc.tcl), so a timer without it must set the
same reference itself.

2 Floorplan
===========

2.1 Outline
-----------

The outline of rop_top follows from the slice outline fixed at RTL freeze,
as listed below.

+----------------------------------+--------------------+-----------------------------------------+
| Quantity                         | Value              | Derivation                              |
+==================================+====================+=========================================+
| Slice outline                    | 98.928 x 77.760 um | fixed at RTL freeze                     |
+----------------------------------+--------------------+-----------------------------------------+
| Slice origin grid in y           | 8.64 um            | common multiple of the 0.27 um row and  |
|                                  |                    | the 0.048 um (M4) and 0.064 um (M6)     |
|                                  |                    | track pitches                           |
+----------------------------------+--------------------+-----------------------------------------+
| Slice row pitch                  | 86.40 um           | smallest grid multiple over the slice   |
|                                  |                    | height plus 2 um                        |
+----------------------------------+--------------------+-----------------------------------------+
| Channel between slice rows       | 8.64 um            | row pitch less slice height, at most    |
|                                  |                    | 10 um                                   |
+----------------------------------+--------------------+-----------------------------------------+
| Port strip at each side edge     | 3.24 um            | rows for the shader-link port buffers   |
+----------------------------------+--------------------+-----------------------------------------+
| Halo around a slice              | 1.08 um in x,      | no rows in the channels                 |
|                                  | 4.32 um in y       |                                         |
+----------------------------------+--------------------+-----------------------------------------+
| Spine between the slice columns  | 40.014 um          | 40 um on the 0.054 um site grid         |
+----------------------------------+--------------------+-----------------------------------------+
| North and south strips           | 25.92 um each      | spine end units at 40% and half a       |
|                                  |                    | channel, on the grid                    |
+----------------------------------+--------------------+-----------------------------------------+
| Outline                          | 246.510 x          | 2 x (3.24 + 1.08 + 98.928) + 40.014     |
|                                  | 388.800 um         | wide, 25.92 + 3 x 86.40 + 77.76 + 25.92 |
|                                  |                    | high                                    |
+----------------------------------+--------------------+-----------------------------------------+

The core equals the die, so rows start at the origin and every slice origin
on the 8.64 um grid is also on the row grid and the M4 and M6 tracks. The
spine's units are placed by region: u_steer, u_scheduler and u_config in the
north strip, u_row_r in the spine beside slice row r, and u_gather in the
south strip.

2.2 Slice instances
-------------------

The slice master is drawn as a west slice. Its shader link leaves by its
west (outer) edge and every other pin by its east (spine) edge. West
instances are placed R0 and east instances MY, the mirror about the y axis,
which keeps every pin's y. With each origin on the 8.64 um grid in y, a pin
on a horizontal M4 or M6 track of the master stays on a track in every copy,
and the spine-edge pins of the two columns face each other on the same
tracks. A slice placed anywhere else must keep both rules. Slice s sits in
row r = {s[2], s[0]} counted from the north, on the west side for s[1] = 0
and on the east side for s[1] = 1, as the table below gives. Origins are the
lower-left corners of the placed outlines in the final DEF.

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

3 Pins
======

3.1 rop_top
-----------

Every port is placed by flow/top/pins.tcl. North and south ports are spread
evenly over their span in the order given, alternating between M5 and M7,
each on its nearest track. A side port takes the layer and the y of the
slice pin that it faces. The spans below are pin centres in the final DEF of
run T14, with x from the west edge.

+----------------------------------+-------+-------+------------------+---------------------------------+
| Ports                            | Count | Edge  | Span (um)        | Order, west to east             |
+==================================+=======+=======+==================+=================================+
| scan_in, scan_out of chains 0 to | 32    | north | x 4.620 to       | chain order, scan_in (M5) and   |
| 7 and 16 to 23 (slices 0, 1, 4,  |       |       | 42.640           | scan_out (M7) of each chain     |
| 5)                               |       |       |                  | side by side                    |
+----------------------------------+-------+-------+------------------+---------------------------------+
| rast_*                           | 134   | north | x 47.532 to      | rast_last, rast_ready,          |
|                                  |       |       | 115.024          | rast_record[0] to [127],        |
|                                  |       |       |                  | rast_valid[0] to [3]            |
+----------------------------------+-------+-------+------------------+---------------------------------+
| clk, ring_clk, scan_clk, rst_n,  | 23    | north | x 117.516 to     | as listed, then scan_in and     |
| ring_rst_n, test_mode, scan_en,  |       |       | 128.988          | scan_out of chains 32 to 39     |
| chains 32 to 39                  |       |       |                  | side by side                    |
+----------------------------------+-------+-------+------------------+---------------------------------+
| tile_*                           | 24    | north | x 131.580 to     | tile_clear[0], [1], tile_ready, |
|                                  |       |       | 146.896          | tile_valid, tile_x[0] to [9],   |
|                                  |       |       |                  | tile_y[0] to [9]                |
+----------------------------------+-------+-------+------------------+---------------------------------+
| ring_in, ring_out                | 88    | north | x 149.532 to     | ring_in[0] to [43], then        |
|                                  |       |       | 198.992          | ring_out[0] to [43]             |
+----------------------------------+-------+-------+------------------+---------------------------------+
| scan_in, scan_out of chains 8 to | 32    | north | x 203.868 to     | as for slices 0, 1, 4, 5        |
| 15 and 24 to 31 (slices 2, 3, 6, |       |       | 241.872          |                                 |
| 7)                               |       |       |                  |                                 |
+----------------------------------+-------+-------+------------------+---------------------------------+
| l2_data[255:0]                   | 256   | south | x 4.236 to       | bit order from [0]              |
|                                  |       |       | 113.040          |                                 |
+----------------------------------+-------+-------+------------------+---------------------------------+
| l2_addr, l2_ready, l2_valid      | 28    | south | x 113.628 to     | l2_addr[0] to [25], l2_ready,   |
|                                  |       |       | 132.880          | l2_valid                        |
+----------------------------------+-------+-------+------------------+---------------------------------+
| l2_data[511:256]                 | 256   | south | x 133.452 to     | bit order from [256]            |
|                                  |       |       | 242.320          |                                 |
+----------------------------------+-------+-------+------------------+---------------------------------+
| sh0, sh1, sh4, sh5 links         | 712   | west  | y of the slice   | M4 and M6, as the slice pins    |
|                                  |       |       | pin              | (section 3.2)                   |
+----------------------------------+-------+-------+------------------+---------------------------------+
| sh2, sh3, sh6, sh7 links         | 712   | east  | y of the slice   | M4 and M6, as the slice pins    |
|                                  |       |       | pin              | (section 3.2)                   |
+----------------------------------+-------+-------+------------------+---------------------------------+
| VDD, VSS                         | 2     | M9    | every M9 strap   | section 4                       |
+----------------------------------+-------+-------+------------------+---------------------------------+

The y of a shader-link port is the slice origin in y plus the pin's y in the
abstract. The links of slice row 0 span y 301.452 to 346.956 um, those of
row 1 span 215.052 to 260.556 um, those of row 2 span 128.652 to 174.156 um
and those of row 3 span 42.252 to 87.756 um.

3.2 Slice abstract
------------------

The slice's pins are placed by flow/slice/pins.tcl on horizontal M4 and M6
tracks only, so that the MY copy keeps them on track. The placer orders
them along each edge by the logic behind them, so the groups interleave.
The table below gives each group's edge, layers and span in y in the
abstract of run S9, with the origin at the lower-left corner of the R0
master, and each span runs between the edges of the pin shapes. A signal
pin reaches 0.084 um (M4) or 0.069 um (M6) in from the edge.

+---------------------------------+-------+-------+-------------+-------------------+
| Pins                            | Count | Edge  | Layers      | Span in y (um)    |
+=================================+=======+=======+=============+===================+
| scan_in[3:0]                    | 4     | spine | M4, M6      | 2.176 to 2.336    |
+---------------------------------+-------+-------+-------------+-------------------+
| flush_data_valid,               | 129   | spine | M4, M6      | 11.808 to 32.088  |
| flush_data[127:0]               |       |       |             |                   |
+---------------------------------+-------+-------+-------------+-------------------+
| ring_in[43:0], ring_out[43:0]   | 88    | spine | M4, M6      | 35.712 to 52.344  |
+---------------------------------+-------+-------+-------------+-------------------+
| scan_out[3:0]                   | 4     | spine | M4, M6      | 36.096 to 52.920  |
+---------------------------------+-------+-------+-------------+-------------------+
| disp_valid, disp_record[31:0]   | 33    | spine | M4, M6      | 37.632 to 53.112  |
+---------------------------------+-------+-------+-------------+-------------------+
| clk                             | 1     | spine | M4          | 40.320            |
+---------------------------------+-------+-------+-------------+-------------------+
| ring_rst_n, ring_clk            | 2     | spine | M4          | 44.832, 45.024    |
+---------------------------------+-------+-------+-------------+-------------------+
| scan_en                         | 1     | spine | M4          | 51.552            |
+---------------------------------+-------+-------+-------------+-------------------+
| rst_n                           | 1     | spine | M6          | 53.760            |
+---------------------------------+-------+-------+-------------+-------------------+
| disp_credit, done_valid,        | 13    | spine | M4, M6      | 56.640 to 60.600  |
| done_slot[1:0], done_copy,      |       |       |             |                   |
| flush_valid, flush_slot[1:0],   |       |       |             |                   |
| flush_index[4:0]                |       |       |             |                   |
+---------------------------------+-------+-------+-------------+-------------------+
| sh_rsp_data[127:0]              | 128   | outer | M4, M6      | 16.320 to 59.736  |
+---------------------------------+-------+-------+-------------+-------------------+
| sh_req_valid, sh_req_ready,     | 41    | outer | M4, M6      | 35.520 to 50.136  |
| sh_req_index[6:0],              |       |       |             |                   |
| sh_req_record[31:0]             |       |       |             |                   |
+---------------------------------+-------+-------+-------------+-------------------+
| sh_rsp_valid, sh_rsp_ready,     | 9     | outer | M4, M6      | 55.488 to 61.848  |
| sh_rsp_index[6:0]               |       |       |             |                   |
+---------------------------------+-------+-------+-------------+-------------------+
| VDD, VSS                        | 2     | all   | M6 straps,  | section 4         |
|                                 |       |       | M1 and M2   |                   |
|                                 |       |       | rails       |                   |
+---------------------------------+-------+-------+-------------+-------------------+

The spine edge is x = 98.928 um in the master, and the outer edge x = 0. In
an MY copy the spine edge is the copy's west edge.

4 Supply grid
=============

4.1 Straps
----------

The slice has its own rails on M1 and M2 and straps on M5 and M6, and its
supply pins are 15 M6 straps a rail across its full width, 0.288 um wide
every 5.4 um (VSS from y = 0.513 um, VDD from y = 0.897 um). The top gives
its spine and strip rows the same grid and adds M7, M8 and M9 as listed
below, from flow/top/pdn.tcl. The M7 straps run over the slices too and
join their M6 straps, and the M9 straps are the supply pins of rop_top.

+-------+------------+----------+---------+-------------+----------------------------+
| Layer | Direction  | Width    | Pitch   | First strap | Joins                      |
+=======+============+==========+=========+=============+============================+
| M1,   | horizontal | 0.018 um | 0.54 um | 0           | cell rails                 |
| M2    |            |          |         |             |                            |
+-------+------------+----------+---------+-------------+----------------------------+
| M5    | vertical   | 0.12 um  | 5.4 um  | 0.3 um      | M2                         |
+-------+------------+----------+---------+-------------+----------------------------+
| M6    | horizontal | 0.288 um | 5.4 um  | 0.513 um    | M5                         |
+-------+------------+----------+---------+-------------+----------------------------+
| M7    | vertical   | 0.544 um | 10.8 um | 2.7 um      | M6 of the top and of the   |
|       |            |          |         |             | slices                     |
+-------+------------+----------+---------+-------------+----------------------------+
| M8    | horizontal | 2.0 um   | 10.8 um | 5.4 um      | M7                         |
+-------+------------+----------+---------+-------------+----------------------------+
| M9    | vertical   | 2.0 um   | 10.8 um | 5.4 um      | M8                         |
+-------+------------+----------+---------+-------------+----------------------------+

Each rail has one strap per pitch on M8 and M9. VSS straps are centred at
5.4 + 10.8k um and VDD straps at 9.0 + 10.8k um, in y on M8 and in x on M9.
Over the slices the M7 straps follow each slice's own origin. The platform
gives M8 and M9 no resistance, so the grid stage sets 8.4e-3 and 8.9e-3 ohm
per square on them before any analysis.

4.2 Feed points
---------------

The top's mesh must be fed from above at its M9 straps. The IR figures of
this design assume the bump pattern below, which is a modeled assumption
and not a package or bump map of the chip. Each rail has a bump on every
fourth M9 strap of its own, 43.2 um apart in x, and every 43.2 um in y from
y = 21.6 um, with VDD and VSS bumps on alternate strap pairs. A 16 um pad is
taken to touch its strap at three points 6 um apart, so each rail has 54
bumps and 162 feed points.

+------+----------------------------------------+---------------------------+
| Rail | Bump x (um)                            | Bump y (um)               |
+======+========================================+===========================+
| VDD  | 9.0, 52.2, 95.4, 138.6, 181.8, 225.0   | 21.6 + 43.2k, k = 0 to 8  |
+------+----------------------------------------+---------------------------+
| VSS  | 27.0, 70.2, 113.4, 156.6, 199.8, 243.0 | 21.6 + 43.2k, k = 0 to 8  |
+------+----------------------------------------+---------------------------+

The grid stage writes the feed points, and make top-power-sources copies
them into signoff/rop_top_power.toml, which the sign-off IR analysis reads
as its ideal sources. The drops that result are given in the document
rop_top placed contexts and flat results, section 3. The first sign-off of
the top, fed along every M9 strap instead, read 1.85%, and the same grid fed
at the points above read 3.2% until the M8 and M9 straps were widened to
2 um (Whole sign-off runs of slice and top, section 2.4). A chip that feeds
the mesh more sparsely than this pattern, or through a different package,
must repeat the analysis with its own feed points.

5 Scan chains
=============

The block has 40 chains of 28,944 flops in all. Chains 0 to 31 pass
through the slices and chains 32 to 39 through the spine, each from
scan_in[k] to scan_out[k] of rop_top. Every chain end at a port has a port
buffer of its own, kept through repair. The lengths below are those of
runs S9 and T14, which checks-scan-slice and checks-scan-top shifted with
their recorded lengths and inversion.

+-----------------+-------------------+-----------------+-----------------------------------------+
| Chains          | Flops             | Clock           | Order from scan_in                      |
+=================+===================+=================+=========================================+
| 4s, slice s     | 905               | ring_clk, then  | 425 ring_clk flops of the slice's ring  |
|                 |                   | clk             | node and shadows, a lock-up latch on    |
|                 |                   |                 | ring_clk (scan_lockup_0), 480 clk flops |
+-----------------+-------------------+-----------------+-----------------------------------------+
| 4s + 1          | 905               | clk             | by placement inside the slice           |
+-----------------+-------------------+-----------------+-----------------------------------------+
| 4s + 2, 4s + 3  | 904 each          | clk             | by placement inside the slice           |
+-----------------+-------------------+-----------------+-----------------------------------------+
| 32 to 37        | 1452 each         | clk             | a serpentine of 8.64 um bands from      |
|                 |                   |                 | north to south, grouped by the clock    |
|                 |                   |                 | gate that drives each flop              |
+-----------------+-------------------+-----------------+-----------------------------------------+
| 38              | 1448              | clk             | as chains 32 to 37                      |
+-----------------+-------------------+-----------------+-----------------------------------------+
| 39              | 188               | ring_clk        | the spine's ring_clk flops alone        |
+-----------------+-------------------+-----------------+-----------------------------------------+

Every scan flop (SDFH) passes the chain on from its QN output, and the
lock-up latch adds no inversion, so a chain of odd length delivers the
inverse of the bit that was shifted in. Chains 4s and 4s + 1 deliver it
inverted and every other chain true. No chain crosses between the clk and
ring_clk trees except chain 0 of each slice, through its lock-up latch, and
no chain ends on the first stage of a synchronizer. The slice's chain order
is listed in build/rop_slice/place/scan_chains.txt. In mode shift scan_clk
drives both trees, so the longest chain loads in 1452 cycles of 10 ns.

6 Slice abstract
================

The LEF and the three Liberty views are written by make slice-abstract from
the routed slice (build/rop_slice/final/), one corner to a session, because
with several corners loaded the fast view takes the slow clock-to-output and
hides hold misses at the top. The standard cells take the kit's view of the
corner. The register files have only a typical view, which serves every
corner, so every figure that passes through them is an estimate. The
constraints are the slice's functional ones without set_driving_cell, and
scan_en is left free, so the views keep the shift paths.

The views are written without derates, because the top derates each slice
instance by 5% as a cell. The register files keep 5% of their own inside
the view, which with the top's derate gives the 10% that a typical-only view
needs. A user of the views must derate the slice instance as the top does.

The Liberty insertion delay of a clock pin is that of the latest register
inside (150 to 181 ps for clk at SS, by input slew). Each session also
writes the mean clock arrival at the slice's registers, counted from the
clock pin, to rop_slice_CORNER.latency in build/rop_slice/abstract/, as
listed below for run S11. Port budgets count from that mean (section 7.2).

+----------+----------+----------+----------+
| Clock    | SS       | TT       | FF       |
+==========+==========+==========+==========+
| clk      | 133.5 ps | 99.5 ps  | 80.6 ps  |
+----------+----------+----------+----------+
| ring_clk | 103.4 ps | 75.8 ps  | 60.6 ps  |
+----------+----------+----------+----------+

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The three clocks are asynchronous to each other. clk and ring_clk each enter
at the north edge and pass their root mux, u_clk_mux and u_ring_clk_mux,
where test_mode selects scan_clk, so in mode shift scan_clk drives both
trees. The trees take the spine's flops, the clock gates and the eight
slices' clk and ring_clk pins as sinks, each slice pin with the insertion
delay of the slice's view. The table below gives the mean arrival at the
top's port registers in the T14 sign-off run, which is the reference of the
top's port budgets.

+----------+---------+-------------+------------------+-------------------+
| Clock    | Period  | Uncertainty | Mean arrival, SS | Mean arrival, FF  |
|          |         | setup, hold |                  |                   |
+==========+=========+=============+==================+===================+
| clk      | 1.176 ns| 35, 10 ps   | 510.3 ps         | 315.7 ps          |
+----------+---------+-------------+------------------+-------------------+
| ring_clk | 10 ns   | 35, 10 ps   | 479.1 ps         | 291.1 ps          |
+----------+---------+-------------+------------------+-------------------+
| scan_clk | 10 ns   | 35, 10 ps   | 518.9 ps (shift) | 320.3 ps (shift)  |
+----------+---------+-------------+------------------+-------------------+

7.2 Alignment
-------------

Port budgets at both levels count from the mean clock arrival at the
registers. The tree builder balances a slice's clock pin against the latest
register inside, which leaves the slice's registers some 40 ps ahead of the
spine's on average. The clock tree stage therefore puts BUFx4f buffers in
front of each slice clock pin until the slice's mean arrival (pin arrival
plus the mean of section 6) is within half a buffer of the spine's at SS,
and behind u_ring_clk_mux until the shallower ring_clk tree has the mean
arrival of the clk tree, so that shift paths between the two trees hold.
In run T14 that took one to three buffers at each slice's clk pin and one at
each ring_clk pin, which left every slice within 8.0 ps of the spine's
mean on estimated wires, and six behind u_ring_clk_mux, which left the
ring_clk tree 6.4 ps ahead. On the build of runs S11 and T16,
checks-port-clock measured 53.0 ps of skew between slice and spine port
registers (worst at u_slice_0), 22.0 ps among the top's own port registers
and 11.4 ps inside the slice, against 60 ps (45.9, 35.8 and 10.2 ps in S9
and T14). A slice placed in another
context needs the same alignment to keep its budgets.

7.3 Resets
----------

rst_n and ring_rst_n are asynchronous, active low, and independent. Each is
synchronized in its own domain by two registers, held for 8 more cycles, and
then passed through the spine's row stages as a synchronous reset, so it
reaches slice row r through r + 1 register stages after the north units.
The RTL uses synchronous resets only, so each domain's clock must run while
its reset is asserted. At power-up both are asserted with their clocks
running. The testbench then releases rst_n after 30 clk cycles and
ring_rst_n after 14 ring_clk cycles, which is the power-up order that has
been simulated. Either reset can later be asserted alone, in mid-traffic.

A reset of clk assumes that the rasterizer, the tile list, the shader cores
and the L2 port are reset with it. A ring reset that arrives while a commit is
waiting for the clk side is held until the commit is acknowledged. While a
domain is in reset its ports refuse transfers (rast_ready, tile_ready and
l2_valid low, no credit, ring words dropped), so the chip can wait on them for
the end of a reset instead of counting cycles. The exact effects are given in
the Damghan ROP interface specification, section 2.

7.4 Mode pins
-------------

The block has two modes, set by the pins below.

+-------+-----------+---------+---------------+---------------------------------+
| Mode  | test_mode | scan_en | scan_clk      | clk, ring_clk                   |
+=======+===========+=========+===============+=================================+
| func  | 0         | 0       | held low      | running, each on its own tree   |
+-------+-----------+---------+---------------+---------------------------------+
| shift | 1         | 1       | 100 MHz       | ignored, the root muxes select  |
|       |           |         |               | scan_clk                        |
+-------+-----------+---------+---------------+---------------------------------+

The slice has no test_mode pin. Its clk and ring_clk pins carry scan_clk in
mode shift, and every clock gate takes scan_en as its test enable. The
functional constraints hold scan_clk at 0 by case analysis, so a chip that
lets scan_clk toggle in mode func leaves the timed case.

8 Port budgets
==============

The port budgets of rop_top are the specification's. The constraints set
them as below, counted from the mean clock arrival at the top's port
registers (section 7.1). Every minimum delay is 0 ps.

+------------------------------------+-------+----------+-------------------+
| Ports                              | Mode  | Clock    | Input and output  |
|                                    |       |          | delay             |
+====================================+=======+==========+===================+
| l2_*                               | func  | clk      | 765 ps            |
+------------------------------------+-------+----------+-------------------+
| rast_*, tile_*                     | func  | clk      | 590 ps            |
+------------------------------------+-------+----------+-------------------+
| sh<s>_*                            | func  | clk      | 470 ps            |
+------------------------------------+-------+----------+-------------------+
| ring_in, ring_out                  | func  | ring_clk | 5000 ps           |
+------------------------------------+-------+----------+-------------------+
| every port but the resets          | shift | scan_clk | 5000 ps           |
+------------------------------------+-------+----------+-------------------+

rst_n and ring_rst_n enter synchronizers and are bounded to one period of
their own clock without hold. The scan ports carry no data in mode func and
are bounded to one clk period there. l2_ready and every sh<s>_req_ready
drive the load enable of their output register directly, so these inputs
have the least room inside (design review D1).

The slice's own budgets are given in the document rop_slice port budgets,
section 2, and set by the slice's constraints. Each has a maximum and a
minimum, counted from the mean clock arrival inside the slice placed on the
arrival at the slice's clock pin, and both the slice alone and the top's
side in each of the eight contexts keep to them (section 4 of that
document, from the flat timing of S11 and T16). Several minima are
negative, down to -40 ps: the top's side of those ports may end before the
slice's reference edge, because the top's clock reaches the slice's pins
with 30 to 40 ps between its early and late arrival at FF, and the slice
holds the ports with delay of its own. A top that places the slice anew
must keep its side within the maxima and at or above the minima, which
``make checks-port-budgets`` checks on flat timing. The per-context
figures of the routed top are given in the document rop_top placed
contexts and flat results.

9 Results at hand-off
=====================

The sign-off figures of the two levels are listed below, from runs S11 and
T16 (commit 14c9154), whose views are the ones handed off. A figure that
passes through a register file rests on its typical-only view and is an
estimate. The top's hold is one, because the slice's views carry the
register files' hold at the shader inputs. Power is one too, because the
register files' power is only what their view and the 1.0 mW a macro of the
slice's sign-off limits give.

+---------------------------------------+-----------------------+------------+-----------+
| Figure                                | Value                 | Limit      | Estimate  |
+=======================================+=======================+============+===========+
| rop_slice setup, func SS              | +76.3 ps              | >= 0       | yes       |
+---------------------------------------+-----------------------+------------+-----------+
| rop_slice hold, worst mode, FF        | +8.6 ps               | >= 0       | yes       |
+---------------------------------------+-----------------------+------------+-----------+
| rop_top setup, func SS                | +88.3 ps              | >= 0       | no        |
+---------------------------------------+-----------------------+------------+-----------+
| rop_top hold, worst mode, FF          | +7.3 ps               | >= 0       | yes       |
+---------------------------------------+-----------------------+------------+-----------+
| Power at SS, workload                 | 33.3 mW a slice,      | none       | yes       |
|                                       | 275.1 mW in all       |            |           |
+---------------------------------------+-----------------------+------------+-----------+

The top's setup margin lies on the paths from l2_ready into the read and
write pointers of the L2 output queue (u_gather), the worst paths of the clk
group at SS. Its hold margin lies on a scan shift hop inside u_gather, from
one output register's QN to the next one's SI, +7.3 ps at FF in both modes.
The cause of the l2_ready margin and the flow's port guard are given in the
run record rop_top port paths, setup margin, sections 2 and 4. Flat timing
of both levels in all eight contexts, the flush latency of each slice, and
the static IR drop of each level with their sum are given in the document
rop_top placed contexts and flat results, sections 2 and 3. On the build of
runs S11 and T16 flat timing passed at SS and FF in both modes, with +73.8
ps of setup and +8.1 ps of hold on the top's own paths and +82.2 and +8.6 ps
inside the slices, and the summed drop stayed within 3% on both rails. Those
IR figures rest on the feed points of section 4.2.

10 Known limits
===============

The limits below are known at hand-off.

+----------------------------------+-------------------------------------------------------+
| Limit                            | Effect                                                |
+==================================+=======================================================+
| Register files                   | The kit's register files have a typical timing view   |
|                                  | only and no layout. They are empty cells in both GDS, |
|                                  | which DRC and LVS take as black boxes, and the        |
|                                  | figures through them are estimates.                   |
+----------------------------------+-------------------------------------------------------+
| Bump pattern                     | The IR drop rests on the modeled feed points of       |
|                                  | section 4.2.                                          |
+----------------------------------+-------------------------------------------------------+
| Top port margins                 | On l2_ready, +88.3 ps of setup at sign-off and        |
|                                  | +73.8 ps in flat timing of the same build. A chip     |
|                                  | clock that reaches the block later than the budgets   |
|                                  | assume eats the setup margin first on the L2 port.    |
|                                  | Hold is +7.3 ps at sign-off and +8.1 ps flat, on scan |
|                                  | shift hops of the spine.                              |
+----------------------------------+-------------------------------------------------------+
| Slice port budgets               | The budgets are derived from one build with a margin  |
|                                  | of one repair buffer (45 ps at SS, 15 ps at FF). In   |
|                                  | runs S11 and T16 the least room is on the shader      |
|                                  | inputs at FF hold, where the top's side is -22.9 ps   |
|                                  | against a minimum of -30 ps (rop_slice port budgets,  |
|                                  | section 4).                                           |
+----------------------------------+-------------------------------------------------------+
| Capture mode                     | Capture (test_mode = 1, scan_en = 0) is not one of    |
|                                  | the two timed modes.                                  |
+----------------------------------+-------------------------------------------------------+
| Antennas                         | The technology LEF has no antenna rules, so no        |
|                                  | antenna check applies at either level.                |
+----------------------------------+-------------------------------------------------------+
| DRC coverage of the top          | Sign-off DRC judged 195 of the top's 975 windows, as  |
|                                  | the command draws them.                               |
+----------------------------------+-------------------------------------------------------+

11 Release 1.2
==============

Release 1.2 adds the constant blend factors, codes 11 to 14, and the slice
register BLEND_CONSTANT at ring address 0x0C (interface specification,
sections 6.3, 8.2 and 9). The change is made by a functional ECO on the
routed slice of release 1.1 (specification, section 7). The slice's pins,
outline, supply straps and abstract stay as they were, and the top's
database is not rebuilt: its DEF, netlist and parasitics are those of
release 1.1, which checks-top-unchanged compares byte for byte. The
figures of this section come from runs S17 and T20 of the runs table
(commit 6ab771c), the clean release run of both releases, unless another
run is named.

11.1 Views
----------

``make handoff-eco1`` collects the views of release 1.2 in
build/handoff_eco1/ under the names of section 1.1, with a manifest of its
own, and ``make handoff`` still collects those of release 1.1 in
build/handoff/. The table below says which views an integrator of release
1.1 must take again.

+-------------------------------+-----------+------------------------------------------------+
| View                          | Changed   | Change                                         |
+===============================+===========+================================================+
| rop_slice.gds, rop_slice.def  | yes       | 1,053 cells added inside the slice, none       |
|                               |           | removed, resized or moved; 1,784 nets          |
|                               |           | rerouted; the fill taken out and put back      |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice.v, rop_slice.spef   | yes       | the ECO'd netlist, proved equal to the patched |
|                               |           | RTL, and its extracted parasitics              |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_SS.lib,             | yes       | written from the ECO'd slice in the same way,  |
| rop_slice_TT.lib,             |           | one corner to a session; same pins and arcs,   |
| rop_slice_FF.lib              |           | new delays                                     |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_clock_insertion.txt | yes       | table of section 11.3                          |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_scan_chains.txt,    | yes       | 160 flops more: chains of 937, 905, 982 and    |
| rop_slice.scandef             |           | 954 flops (section 11.2)                       |
+-------------------------------+-----------+------------------------------------------------+
| rop_top.gds                   | yes       | the ECO'd slice's layout merged into the       |
|                               |           | unchanged top                                  |
+-------------------------------+-----------+------------------------------------------------+
| rop_top_scan_chains.txt,      | yes       | the slice chain elements take the new lengths; |
| rop_top.scandef               |           | the spine's chains are unchanged               |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice.lef                 | no        | equal byte for byte to release 1.1's           |
+-------------------------------+-----------+------------------------------------------------+
| rop_top.def, rop_top.v,       | no        | equal byte for byte to release 1.1's           |
| rop_top.spef                  |           |                                                |
+-------------------------------+-----------+------------------------------------------------+
| SDC files of both levels      | no        | the same files                                 |
+-------------------------------+-----------+------------------------------------------------+

A chip that holds release 1.1's top takes the slice views and the top's
GDS and chain views again. Its own timing of the top with the new slice
views is the flat and sign-off timing of section 11.4. Software sees the
new factor codes and the new register. Release 1.1 gives the factor 0 for
codes 11 to 14 and reads 0 at 0x0C, so a driver that programs neither
sees no change.

11.2 Scan chains
----------------

The ECO's 160 flops are scan flops in the chains of their clock domain,
each stitched ahead of the nearest flop of its domain: the 32 ring_clk
flops of the shadow constant in chain 0 of the slice, with the other
ring_clk flops ahead of its lock-up latch, and the 128 clk flops in chains
2 and 3. Every chain keeps the parity of its length and so the inversion
of its output (section 5). The block then holds 30,224 scan flops, and
the longest chain is still a spine chain of 1,452.

+-----------------+--------------------+--------------------+
| Slice chain     | Release 1.1 flops  | Release 1.2 flops  |
+=================+====================+====================+
| 4s              | 905 (425 ring_clk, | 937 (457 ring_clk, |
|                 | 480 clk)           | 480 clk)           |
+-----------------+--------------------+--------------------+
| 4s + 1          | 905                | 905                |
+-----------------+--------------------+--------------------+
| 4s + 2          | 904                | 982                |
+-----------------+--------------------+--------------------+
| 4s + 3          | 904                | 954                |
+-----------------+--------------------+--------------------+

checks-scan-slice and checks-scan-top shifted a pattern through every chain
of the ECO'd slice and of the top that holds it, with every flop at its
recorded chain and position.

11.3 Clock insertion
--------------------

The ECO adds one clock gate and one clock buffer behind it on ring_clk, and
its clk flops hang on existing leaf nets of the tree, which is otherwise
kept as placed. The figures below are those of rop_slice_clock_insertion.txt
of release 1.2, with release 1.1's (section 1.1) for comparison, in ps.

+--------+----------+--------------+--------------+--------------+--------------+
| Corner | Pin      | Max path,    | Max path,    | Mean arrival,| Mean arrival,|
|        |          | 1.1          | 1.2          | 1.1          | 1.2          |
+========+==========+==============+==============+==============+==============+
| SS     | clk      | 159.4        | 160.7        | 133.5        | 135.1        |
+--------+----------+--------------+--------------+--------------+--------------+
| SS     | ring_clk | 113.9        | 116.1        | 103.4        | 104.6        |
+--------+----------+--------------+--------------+--------------+--------------+
| TT     | clk      | 119.0        | 120.0        | 99.5         | 100.6        |
+--------+----------+--------------+--------------+--------------+--------------+
| TT     | ring_clk | 83.5         | 84.7         | 75.8         | 76.7         |
+--------+----------+--------------+--------------+--------------+--------------+
| FF     | clk      | 96.7         | 97.8         | 80.6         | 81.4         |
+--------+----------+--------------+--------------+--------------+--------------+
| FF     | ring_clk | 66.9         | 67.8         | 60.6         | 61.3         |
+--------+----------+--------------+--------------+--------------+--------------+

The top's tree is that of release 1.1, balanced to release 1.1's means,
which now lie up to 1.6 ps later inside the slice. The port clock skew
between the slices' port registers and the spine's row registers is
54.9 ps against 53.0 ps in release 1.1, within the 60 ps that the spine
edge's budgets allow (checks-port-clock).

11.4 Results at hand-off
------------------------

The sign-off figures of release 1.2 are listed below, from runs S17 and
T20, with release 1.1's of section 9 beside them. Estimates are marked as
in section 9.

+---------------------------------------+---------------+---------------+------------+-----------+
| Figure                                | Release 1.2   | Release 1.1   | Limit      | Estimate  |
+=======================================+===============+===============+============+===========+
| rop_slice setup, func SS              | +45.9 ps      | +76.3 ps      | >= 0       | yes       |
+---------------------------------------+---------------+---------------+------------+-----------+
| rop_slice hold, worst mode, FF        | +8.2 ps       | +8.6 ps       | >= 0       | yes       |
+---------------------------------------+---------------+---------------+------------+-----------+
| rop_top setup, func SS                | +88.3 ps      | +88.3 ps      | >= 0       | no        |
+---------------------------------------+---------------+---------------+------------+-----------+
| rop_top hold, worst mode, FF          | +7.3 ps       | +7.3 ps       | >= 0       | yes       |
+---------------------------------------+---------------+---------------+------------+-----------+
| Flat setup, func SS, slices / top     | +35.3 / +70.3 | +82.2 / +73.8 | >= 0       | yes       |
|                                       | ps            | ps            |            |           |
+---------------------------------------+---------------+---------------+------------+-----------+
| Flat hold, FF, slices / top           | +7.9 / +8.1   | +8.6 / +8.1   | >= 0       | yes       |
|                                       | ps            | ps            |            |           |
+---------------------------------------+---------------+---------------+------------+-----------+
| Power at SS, workload, a slice / all  | 33.4 / 276.6  | 33.3 / 275.1  | none       | yes       |
|                                       | mW            | mW            |            |           |
+---------------------------------------+---------------+---------------+------------+-----------+
| Static IR drop, slice plus top, worst | 2.42%         | 2.41%         | 3%         | yes       |
| rail                                  |               |               |            |           |
+---------------------------------------+---------------+---------------+------------+-----------+

The worst setup path of the slice runs through release 1.1's factor select
of channel 2 and the patch's OR gate into the multiplier; the top's
sign-off slacks equal release 1.1's to the tenth of a picosecond (section
9 gives their paths). All 48 budgeted
port rows hold on both sides in all eight contexts and both modes (rop_slice
port budgets, section 6). The slice's utilization is 58.4% after the ECO
against 56.7% before, with the outline unchanged.

12 Release 1.3: the 950 MHz grade
=================================

Release 1.3 runs release 1.2's function with clk at 950 MHz (1.052 ns). Both
levels are built afresh from synthesis as rop_slice_950 and rop_top_950,
and the spine gains the two-entry L2 output stage (Damghan ROP
specification, sections 8.3 and 8.7). The slice's RTL, the scan chains, the
clock structure, the resets and the ring are those of release 1.2. The grade
is signed off as release 1.3 (section 12.8). Its results come from runs S25
and T36 of the runs table, the release run: one ``make signoff
SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--release`` from an empty build
folder in a fresh clone of commit e724e02 with 8 threads, followed by
``make handoff-950 THREADS=8`` on the same build. Sections 12.2 to 12.7 give
that build's figures. They equal those of the closure build (runs S24 and
T35, commit a4827e1) and, for the slice, those of the first pass (run S23),
which was built from the same inputs.

12.1 Views
----------

``make handoff-950`` collects the grade's views in build/handoff_950/, with
the names and contents of section 1.1 and a manifest of its own. It first
makes the routed slice and its GDS (make g950-slice-gds), then, in a second
make, the top to its merged GDS (make g950-top-gds), which writes the
slice's abstract on its way. make g950 is not used, because it also redraws
the committed picture of the top. The files below are added to those of
section 1.1 or take the grade's names.

+-------------------------------+-----------+------------------------------------------------+
| File                          | Level     | Contents                                       |
+===============================+===========+================================================+
| rop_slice_950_func.sdc,       | rop_slice | the grade's slice constraints in modes func    |
| rop_slice_950_shift.sdc       |           | and shift, with its port budgets               |
+-------------------------------+-----------+------------------------------------------------+
| rop_top_950_func.sdc,         | rop_top   | the grade's top constraints in mode func, and  |
| rop_top_shift.sdc             |           | those of mode shift, shared with release 1.1   |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_budgets.txt         | rop_slice | the slice's port budgets in both modes,        |
|                               |           | generated from its two constraint files by     |
|                               |           | scripts/slice_budget_table.py (section 12.4)   |
+-------------------------------+-----------+------------------------------------------------+
| flat_timing_summary.txt       | both      | slack of every context, mode and corner in     |
|                               |           | flat timing, with the checksums of the         |
|                               |           | netlists, parasitics and constraints it read   |
+-------------------------------+-----------+------------------------------------------------+
| flat_timing_ports_SS.txt,     | both      | each slice port group split at the slice's     |
| flat_timing_ports_FF.txt      |           | edge into the top's and the slice's side, in   |
|                               |           | all eight contexts                             |
+-------------------------------+-----------+------------------------------------------------+
| flat_timing_paths_SS_func.rpt | both      | worst path of each context and check, one file |
| and three more, for each      |           | for each corner and mode                       |
| corner and mode               |           |                                                |
+-------------------------------+-----------+------------------------------------------------+
| rop_slice_ir_VDD.log,         | each      | IR report of each rail from the level's        |
| rop_slice_ir_VSS.log,         |           | sign-off run                                   |
| rop_top_ir_VDD.log,           |           |                                                |
| rop_top_ir_VSS.log            |           |                                                |
+-------------------------------+-----------+------------------------------------------------+
| ir_drop_sum.txt               | both      | drop of each level and rail and their sum, as  |
|                               |           | checks-ir-drop prints them from the two        |
|                               |           | sign-off reports                               |
+-------------------------------+-----------+------------------------------------------------+
| own_checks_summary.txt        | both      | time of the last make checks-950 and the       |
|                               |           | checks that failed in it                       |
+-------------------------------+-----------+------------------------------------------------+

The flat timing files are copies from build/flat_950/, the IR reports from
build/signoff/rop_slice_950/ir/ and build/signoff/rop_top_950/ir/, and the
own checks' summary from build/checks_950/. The manifest requires every
file, so a missing one fails the target and no manifest is written. The
target also fails before the manifest when the slice's LEF lacks SYMMETRY
Y, which the east slices need to be placed MY. The IR sum is handed off
whether it passes or misses, as flat timing is, and only a report that
cannot be read stops the target. ``make handoff-selftest`` also runs the
budget table on a slice constraint file without its budget list, which
must exit with 1 and a FAIL line.

The top's synthesis counts the thread count among its inputs, so
make handoff-950 rebuilds nothing only with the THREADS of the build, which
was 8 for the release run. ``make handoff-950 THREADS=8`` on the release
build of commit e724e02 rebuilt nothing and collected the 35 views with
their manifest ("PASS handoff 35 views, commit e724e02"). On the first
pass's build, run on the working tree of commit 45de837 with the target
added, it did the same. make handoff-views with the grade's variables and a slice folder
that does not exist stopped at the slice's chain list. With the flat
timing folder missing instead, the manifest listed the seven flat timing
files as required views that are not in the hand-off and was not
written.

12.2 Outline
------------

The slice keeps its height of 77.760 um, and its width is derived from the
grade's measured area at 53% (specification, section 8.5). The top widens by
twice the slice's growth of 3.024 um and keeps the channels, strips, halos
and spine of section 2.1. The outlines and the slice origins below were read
from the final DEFs of the release build.

+------------------------+---------------------+---------------------+-------------------------------------+
| Quantity               | Releases 1.1, 1.2   | 950 MHz grade       | Derivation                          |
+========================+=====================+=====================+=====================================+
| Slice outline          | 98.928 x 77.760 um  | 101.952 x 77.760 um | width from the grade's area at 53%, |
|                        |                     |                     | height 9 x 8.64 um                  |
+------------------------+---------------------+---------------------+-------------------------------------+
| Top outline            | 246.510 x           | 252.558 x           | 2 x (3.24 + 1.08 + 101.952) +       |
|                        | 388.800 um          | 388.800 um          | 40.014 wide, height as before       |
+------------------------+---------------------+---------------------+-------------------------------------+
| West slice origins, x  | 4.320 um            | 4.320 um            | port strip and halo                 |
+------------------------+---------------------+---------------------+-------------------------------------+
| East slice origins, x  | 143.262 um          | 146.286 um          | west origin, slice width and spine  |
+------------------------+---------------------+---------------------+-------------------------------------+
| Slice origins, y       | 285.120, 198.720,   | the same            | rows 0 to 3 on the 8.64 um grid     |
|                        | 112.320, 25.920 um  |                     |                                     |
+------------------------+---------------------+---------------------+-------------------------------------+

Each slice keeps its row, side and orientation of section 2.2. At the new
width 28 of the top's M6 straps end within 0.4 um of the east edge, where
the grid stopped them 0.07 um short of the shader pins at a spacing
violation, so the grade's grid stage cuts them back to 0.4 um inside the
edge (run record 950 MHz grade, first pass, section 2.3).

12.3 Pins
---------

Every slice pin keeps the layer and height that it has in release 1.1, so
the top's pins and tracks of section 3 still apply. The grade's pin stage
places them from the table in flow/slice/grade_950_pins.tcl, which
scripts/slice_pin_table.py generated from release 1.1's placed slice. In
the master the spine edge is x = 101.952 um, and the outer edge x = 0.

The abstract of the release build was compared pin by pin with release
1.1's abstract from the same ``make signoff``
(build/rop_slice_950/abstract/rop_slice.lef against
build/rop_slice/abstract/rop_slice.lef). Both have the same 454 signal pins
with one shape each. Every pin has the same direction, edge, layer and y
extent. The M6 pins reach 0.070 um in from the edge where release 1.1's
reach 0.069 um, and the M4 pins reach 0.084 um as before. VDD and VSS keep
their 621 and 625 shapes on M1, M2 and M6 at the same layers and y. In the
final DEFs of the grade's top and release 1.1's top from the same run, all
2,299 ports have the same layer, the 1,424 shader-link ports the same y,
and the other signal ports the same y and lie 0 to 6.016 um further east,
spread over the wider edges. Each pin's centre was compared with its
entry in the pin table on the abstract of run S23 only, whose inputs the
release build's slice shares.

12.4 Port budgets
-----------------

The top's port budgets of section 8 keep their picoseconds
(constraints/rop_top_950_func.sdc). The slice's budgets are derived again
from the grade's eight contexts (rop_slice port budgets, section 7) and
set by constraints/rop_slice_950_func.sdc and
constraints/rop_slice_950_shift.sdc, from which rop_slice_budgets.txt is
generated. They are listed below in ps, counted from the mean clock
arrival inside the slice (section 8), on clk in mode func (ring_clk for
ring_*) and on scan_clk in mode shift.

+---------+-----------+-----------+-----------+------------+------------+
| Ports   | Direction | Func max  | Func min  | Shift max  | Shift min  |
+=========+===========+===========+===========+============+============+
| sh_*    | input     | 640       | -35       | 5180       | -35        |
+---------+-----------+-----------+-----------+------------+------------+
| sh_*    | output    | 750       | -15       | 5270       | -25        |
+---------+-----------+-----------+-----------+------------+------------+
| disp_*  | input     | 526       | -5        | 5000       | -5         |
+---------+-----------+-----------+-----------+------------+------------+
| disp_*  | output    | 526       | -15       | 5000       | -20        |
+---------+-----------+-----------+-----------+------------+------------+
| flush_* | input     | 526       | -15       | 5000       | -15        |
+---------+-----------+-----------+-----------+------------+------------+
| flush_* | output    | 690       | -25       | 5000       | -30        |
+---------+-----------+-----------+-----------+------------+------------+
| done_*  | output    | 526       | -20       | 5000       | -25        |
+---------+-----------+-----------+-----------+------------+------------+
| rst_n   | input     | 526       | 0         | 5000       | 0          |
+---------+-----------+-----------+-----------+------------+------------+
| ring_*  | input     | 5000      | -5        | 5000       | -20        |
+---------+-----------+-----------+-----------+------------+------------+
| ring_*  | output    | 5000      | 0         | 5000       | 0          |
+---------+-----------+-----------+-----------+------------+------------+
| scan_*  | input     | 526       | 0         | 6010       | 0          |
+---------+-----------+-----------+-----------+------------+------------+
| scan_*  | output    | 526       | 0         | 5800       | 0          |
+---------+-----------+-----------+-----------+------------+------------+

In mode func the scan ports carry no data, and their paths within clk are
false. On the release build, checks-port-budgets found both sides of all 48
budgeted rows within their shares in all eight contexts (Damghan ROP own
checks, section 7).

12.5 Clock insertion
--------------------

The figures below are those of rop_slice_clock_insertion.txt of the
grade's hand-off from the release build (run S25's views, equal to those of
run S23), in ps, with the mean arrivals
of release 1.2 (section 11.3) beside them. The last slew of each view's
table is 311.6 to 312.9 ps.

+--------+----------+-----------+-----------+--------------+--------------+--------------+
| Corner | Pin      | Min path  | Max path  | Max path at  | Mean arrival | Mean arrival,|
|        |          |           |           | last slew    |              | 1.2          |
+========+==========+===========+===========+==============+==============+==============+
| SS     | clk      | 112.9     | 154.8     | 184.7        | 125.0        | 135.1        |
+--------+----------+-----------+-----------+--------------+--------------+--------------+
| SS     | ring_clk | 84.7      | 114.9     | 144.1        | 103.2        | 104.6        |
+--------+----------+-----------+-----------+--------------+--------------+--------------+
| TT     | clk      | 84.8      | 114.9     | 134.3        | 93.0         | 100.6        |
+--------+----------+-----------+-----------+--------------+--------------+--------------+
| TT     | ring_clk | 63.2      | 84.3      | 103.5        | 76.2         | 76.7         |
+--------+----------+-----------+-----------+--------------+--------------+--------------+
| FF     | clk      | 67.5      | 92.5      | 105.0        | 75.0         | 81.4         |
+--------+----------+-----------+-----------+--------------+--------------+--------------+
| FF     | ring_clk | 51.0      | 67.5      | 79.9         | 61.1         | 61.3         |
+--------+----------+-----------+-----------+--------------+--------------+--------------+

The grade's top differs from release 1.1's in two places of its clock.
Each root mux (u_clk_mux, u_ring_clk_mux) is an AO22 in which each clock
enters on one pin, since an OA222 with the consensus term lets the timer
take different pins for early and late arrivals. The 19 registers that
l2_ready reaches (u_gather.stage_select[0] to [16], l2_valid and
stage_full) hang on a branch of their own, l2_branch, which clocks them
about 25 ps ahead of the mean arrival of the spine's registers at SS. An
integrator who times the top flat sees them early, within the port skew
limit, and that offset is intended (run record 950 MHz grade, the l2_ready
input window).

On the release build, as on the closure build, checks-port-clock measured
56.4 ps of skew between slice and spine port registers (worst at
u_slice_7), 53.2 ps among the top's 1,326 own port registers and 16.4 ps
inside the slice, against 60 ps.

12.6 Scan chains
----------------

The chains keep the structure of section 5 with the grade's lengths, as
listed below from the chain lists of the release build's hand-off. Lengths are in shift
cycles, and the lock-up latch of chain 4s takes none.

+-----------------+--------+----------+---------------------------------------------+
| Chains          | Length | Output   | Contents                                    |
+=================+========+==========+=============================================+
| 4s, slice s     | 945    | inverted | 457 ring_clk flops, the lock-up latch, 488  |
|                 |        |          | clk flops                                   |
+-----------------+--------+----------+---------------------------------------------+
| 4s + 1          | 945    | inverted | clk flops                                   |
+-----------------+--------+----------+---------------------------------------------+
| 4s + 2, 4s + 3  | 944    | true     | clk flops                                   |
+-----------------+--------+----------+---------------------------------------------+
| 32 to 37        | 1541   | inverted | the spine's clk flops                       |
+-----------------+--------+----------+---------------------------------------------+
| 38              | 1539   | inverted | the spine's clk flops                       |
+-----------------+--------+----------+---------------------------------------------+
| 39              | 188    | true     | the spine's ring_clk flops                  |
+-----------------+--------+----------+---------------------------------------------+

In mode shift the longest chain loads in 1541 cycles of 10 ns.
checks-scan-slice and checks-scan-top shifted a pattern through all 4
chains of the slice and all 40 of the top on the release build, with each
of 3,778 and 30,224 flops at its recorded chain and position.

12.7 IR drop and macro power
----------------------------

The IR shares of the specification (section 2.7) stand, 0.5% inside the
slice and 2.5% in the top, whose drops add to at most 3% a rail. Each level's sign-off run
measures its own drop with ideal supplies, the slice at its M6 pins and the
top at the 162 feed points of signoff/rop_top_950_power.toml, and
checks-ir-drop adds the two (ir_drop_sum.txt). The slice's analysis takes
each register file at 1.12 mW at full access, release 1.1's 1.0 mW scaled
with the clock, as the slice's locked limits of the grade state
(signoff/rop_slice_950.limits.toml, and specification, section 8.6). The
sum check itself takes no power figure. The drops of runs S25 and T36 are
listed below, in % of the 0.63 V supply, with the worst points that their
IR items name.

+------+---------------------+---------------------+-------+-------+----------------------------------------+
| Rail | rop_slice           | rop_top             | Sum   | Limit | Worst points                           |
+======+=====================+=====================+=======+=======+========================================+
| VDD  | 0.435 (at most 0.5) | 2.133 (at most 2.5) | 2.568 | 3.0   | u_dispatch_ram.u_macro (25.78, 39.84); |
|      |                     |                     |       |       | u_slice_3 (197.262, 237.586)           |
+------+---------------------+---------------------+-------+-------+----------------------------------------+
| VSS  | 0.415 (at most 0.5) | 1.753 (at most 2.5) | 2.168 | 3.0   | u_dispatch_ram.u_macro (25.78, 39.84); |
|      |                     |                     |       |       | u_slice_1 (55.296, 237.559)            |
+------+---------------------+---------------------+-------+-------+----------------------------------------+

The plan estimated 0.44% in the slice and 2.3% in the top. The slice's drop
uses 87% of its share, so a denser slice grid is the lever if it grows.
The drops rest on the register files' power figure and on the modeled feed
points, so they are estimates.

12.8 Results at hand-off
------------------------

The sign-off and flat timing figures of the grade are listed below, from
runs S25 and T36 (release run, commit e724e02), with release 1.2's of section
11.4 beside them. Estimates are marked as in section 9.

+---------------------------------------+-----------------+---------------+------------+-----------+
| Figure                                | 950 MHz grade   | Release 1.2   | Limit      | Estimate  |
+=======================================+=================+===============+============+===========+
| rop_slice setup, func SS              | +33.6 ps        | +45.9 ps      | >= 0       | yes       |
+---------------------------------------+-----------------+---------------+------------+-----------+
| rop_slice hold, worst mode, FF        | +5.8 ps         | +8.2 ps       | >= 0       | yes       |
+---------------------------------------+-----------------+---------------+------------+-----------+
| rop_top setup, func SS                | +23.7 ps        | +88.3 ps      | >= 0       | no        |
+---------------------------------------+-----------------+---------------+------------+-----------+
| rop_top hold, worst mode and corner   | +7.7 ps         | +7.3 ps       | >= 0       | yes       |
+---------------------------------------+-----------------+---------------+------------+-----------+
| Flat setup, func SS, slices / top     | +49.7 / +18.1   | +35.3 / +70.3 | >= 0       | yes       |
|                                       | ps              |               |            |           |
|                                       |                 | ps            |            |           |
+---------------------------------------+-----------------+---------------+------------+-----------+
| Flat hold, worst corner, slices / top | +9.2 / +8.0 ps  | +7.9 / +8.1   | >= 0       | yes       |
|                                       |                 | ps            |            |           |
+---------------------------------------+-----------------+---------------+------------+-----------+
| Power at SS, workload, a slice / all  | 37.3 / 309.5 mW | 33.4 / 276.6  | none       | yes       |
|                                       |                 | mW            |            |           |
+---------------------------------------+-----------------+---------------+------------+-----------+
| Static IR drop, slice plus top, worst | 2.568%          | 2.42%         | 3%         | yes       |
| rail                                  |                 |               |            |           |
+---------------------------------------+-----------------+---------------+------------+-----------+

Both sign-off runs ended SIGNOFF PASS against the release bars, with the
record check within its bounds of runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS rop_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rop_top_950: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing passes in all eight slice contexts and at the top. Into the 19
registers that l2_ready reaches it reads +18.1 ps of setup and +13.5 ps of
hold, and out of them +24.5 ps of setup and +18.6 ps of hold. Every own
check passed on the grade. The views are the signed-off views of release
1.3.

13 Release 1.4: the spine repairs
=================================

Release 1.4 repairs the spine's commit after a reset of clk and its held
ring reset (interface specification, section 2) and is laid out again at
the top. Its slice is release 1.2's, and its top, rop_top_eco2, is built
from synthesis by release 1.1's flow with release 1.1's outline, pins,
grid and feed points. The grade's top is laid out again with the same
repair and takes one hold pad by an ECO on the routed top, and its slice
is unchanged. The figures below come from the release run of commit
330621e for release 1.4 (runs S27, T42 and T43) and for the grade's slice
(S28), and from the sign-off, flat timing and own checks of the grade's
top after the ECO (run T45, run record: hold ECO of the grade's routed
top).

``make handoff-eco2`` collects release 1.4's views in build/handoff_eco2/
under the names of section 1.1, with a manifest of its own, and ``make
handoff-950`` the grade's in build/handoff_950/. Against release 1.2, an
integrator of release 1.4 takes again the top's GDS, DEF, netlist and
parasitics; the slice's views, the constraints and the pins are unchanged.
Against release 1.3, an integrator of the grade takes again the same four
views of the top.

The table below gives the results at hand-off.

+---------------------------------------+-----------------+-----------------+------------+-----------+
| Figure                                | Release 1.4     | Grade           | Limit      | Met       |
+=======================================+=================+=================+============+===========+
| rop_top setup, func SS                | +46.4 ps        | +24.0 ps        | >= 0       | yes       |
+---------------------------------------+-----------------+-----------------+------------+-----------+
| rop_top hold, worst mode and corner   | +7.4 ps         | +7.0 ps         | >= 0       | yes       |
+---------------------------------------+-----------------+-----------------+------------+-----------+
| Flat setup, func SS, slices / top     | +35.3 / +37.6   | +49.7 / +20.1   | >= 0       | yes       |
|                                       | ps              | ps              |            |           |
+---------------------------------------+-----------------+-----------------+------------+-----------+
| Flat hold, worst corner, slices / top | +7.9 / +8.1 ps  | +9.2 / +8.0 ps  | >= 0       | yes       |
+---------------------------------------+-----------------+-----------------+------------+-----------+
| Slice port budgets, 8 contexts        | 48 of 48 rows   | 48 of 48 rows   | all        | yes       |
+---------------------------------------+-----------------+-----------------+------------+-----------+

rop_top_eco2 ended SIGNOFF PASS against the release bars. The grade's
configurations end OPEN on the rows of signoff/pending, which are those of
the skewed tiles. Each side of every slice port keeps its share in all
eight contexts of the grade. The closest are the top's sides at FF hold
in mode func of the done_* outputs in u_slice_0 and u_slice_3, 2.5 and
3.5 ps inside their share, and of the disp_* outputs in u_slice_3, 9.6 ps
inside it behind the hold pad.

