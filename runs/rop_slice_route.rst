..  ---------------------------------------------------------------------------
..  rop_slice_route.rst : slice runs from placement to GDS
..  ---------------------------------------------------------------------------

==============================
Slice runs, placement to GDS
==============================

1 Design and flow
=================

The runs take rop_slice from the placed database to a routed database and
GDS with ``make slice-gds``. Scan chains are stitched after global
placement, the clock trees are built with the register files off the tree,
and every stage from the tree on times the functional and the shift mode
at the slow (SS) and fast (FF) corners. Detailed routing starts only from a
global route without overflow and with setup slack above -24 ps at SS.
The register files have a typical view only, so every slack that touches
them is an estimate.

2 Runs
======

The table gives the last run at each stage, with slack in ps and area in
um2 (standard cells, taps and macros, over a core of 7692.6 um2). Setup is
functional. Hold is the worse of the two modes, and at placement only the
functional mode at SS was timed. No TNS is negative at any stage.

+--------+------------+----------+---------+---------+----------+-----+------------+---------+
| Stage  | Parasitics | Setup SS | Hold SS | Hold FF | Overflow | DRC | Area       | Runtime |
+========+============+==========+=========+=========+==========+=====+============+=========+
| place  | estimate   | 68.9     | 25.7    | \-      | \-       | \-  | 3994 (52%) | 6 s     |
+--------+------------+----------+---------+---------+----------+-----+------------+---------+
| cts    | estimate   | 77.5     | 16.9    | 10.0    | \-       | \-  | 4262 (55%) | 24 s    |
+--------+------------+----------+---------+---------+----------+-----+------------+---------+
| groute | global     | 71.3     | 25.4    | 10.0    | 0        | \-  | 4293 (56%) | 23 s    |
+--------+------------+----------+---------+---------+----------+-----+------------+---------+
| route  | \-         | \-       | \-      | \-      | \-       | 0   | 4293 (56%) | 18 s    |
+--------+------------+----------+---------+---------+----------+-----+------------+---------+
| final  | extracted  | 77.7     | 18.7    | 6.8     | \-       | 0   | 4293 (56%) | 11 s    |
+--------+------------+----------+---------+---------+----------+-----+------------+---------+

The last sign-off run (``signoff run signoff/rop_slice.toml --only
timing,layout``) passed every check that it ran, with the figures below.

+------------------------------+-----------+
| Figure                       | Value     |
+==============================+===========+
| setup slack, func SS         | 84.8 ps   |
+------------------------------+-----------+
| hold slack, func FF          | 9.3 ps    |
+------------------------------+-----------+
| hold slack, shift FF         | 8.2 ps    |
+------------------------------+-----------+
| clock latency, clk SS        | 143 ps    |
+------------------------------+-----------+
| clock skew                   | 42.7 ps   |
+------------------------------+-----------+
| clock slew                   | 26.8 ps   |
+------------------------------+-----------+
| IR drop                      | 0.39 %    |
+------------------------------+-----------+
| cell area                    | 2880 um2  |
+------------------------------+-----------+
| utilisation                  | 55.8 %    |
+------------------------------+-----------+
| router violations            | 0         |
+------------------------------+-----------+

3 Records
=========

3.1 Router violations at the register file pins
-----------------------------------------------

The first detailed route ended with 1403 violations after 7 rounds, all at
the west edges of the R0 register files (x = 8.64 and 81.65 um).

::

    Violations left: 708 Metal Spacing on M4, 312 Short on M4, 204 Lef58EolKeepOut
    on M4, 72 Lef58EolKeepOut on M5, 34 Short on M5, 26 Cut Spacing on V5, ...

An R0 register file on the 0.432 um macro grid has its pin column exactly
under an M5 track, so the router dropped a via onto each pin from one M5
wire along the edge. The MY dispatch register file, whose pins lie between
M5 tracks, had none. The global route stage now blocks M5 over every pin
column (0.048 um either side), so the pins are entered on M4. The route then
ended clean in 7.5 s.

3.2 Shift-mode hold and a scan input at sign-off
------------------------------------------------

The first sign-off run failed these items.

::

    fail setup/func/SS: -0.75129 ns, scan_in[0] to u_config.word[41]$_SDFF_PP0_/SI
    fail hold/shift/FF: -0.006613 ns, u_config.g_shadow_state[2].value[24]$_SDFF_PP1_/QN
         to u_config.active_state[76]$_SDFF_PP1_/D; 218 of 7860 endpoints miss
    fail slew/func/SS: 1 pins over; worst hold4100/Y 0.3445 ns (at most 0.32)

The first chain starts on ring_clk flops, and the bound on scan_in to
ring_clk stood only in the flow's branch of the functional constraints. It
now stands in both. In shift mode scan_clk drives both trees, and the
ring_clk tree arrived about 50 ps before the clk tree, so shadow to active
paths missed hold, which the functional mode leaves untimed. The stages from
the tree on now load the shift constraints as a second mode with its own
SS and FF scenes, so hold repair sees those paths. A repair_design pass now
follows hold repair at global route.

3.3 Clock slew at the dispatch register file
--------------------------------------------

The second sign-off run failed the clock slew at TT.

::

    fail slew/func/TT: 105.61 ps (at most 60), u_reorder.record_entry[0]$_DFFE_PP_/CLK;
         107 of 3619 pins over

The register file clock pins had been hung on the nearest leaf net, which
then carried 62.7 fF, because rclk and wclk load 25 fF each. Each register
file now gets a BUFx12f of its own, fed from the net above that leaf. The
hold misses right after the tree fell from -52 to -12.5 ps at SS, since the
register files are now clocked with the flops.

3.4 IR drop
-----------

The third sign-off run failed ir on both supplies, and the fourth on VSS.

::

    fail drop/VDD: 1.0863 % (at most 0.5), 6.84 mV at u_dispatch_ram.u_macro (25.78, 39.84)
    fail drop/VSS: 0.61095 % (at most 0.5), 3.85 mV at hold1824 (79.245, 72.36)

Each register file draws about 5.7 mW through M4 bars that met the grid
only where a 5.4 um M5 strap crossed them. The grid over the register files
now has M5 straps every 1.08 um. The remaining VSS drop lay in 14 cells
beside the pins of u_tile_ram_0, among hold buffers and its clock buffer,
whose rails ended 3 um from the nearest strap. The core's M5 straps now
stand every 2.7 um, and the drop fell to 0.39%.

4 Further checks
================

A separate sign-off run (``--only drc,lvs``) passed both checks on the GDS.
drc ran on 36 of the 80 windows, and its 21376 markers lie in 11 rules that
stock blocks break too. The register files have no layout and were taken as
their LEF pins. ``make slice-final-equivalence`` proved the routed netlist equal
to the RTL with scan_en held at 0. The chains were not simulated, and
nothing ran at TT beyond sign-off's own corner.
