..  ---------------------------------------------------------------------------
..  runs.rst : table of the layout and sign-off runs
..  ---------------------------------------------------------------------------

==============
Runs of record
==============

1 Table
=======

The table lists every run that decided something, at both levels, with the
furthest stage that it reached. Slack is in ps at SS in the functional mode
(setup) and the worse of SS and FF in either mode (hold), from the flow's
own timer unless the stage is sign-off. TNS is setup TNS. Area is standard
cells, taps and macros in um2. Overflow is what global routing left, and
DRC counts the router's violations (sign-off rows count the kit deck's
judged markers). The records named in the last column give the paths,
report lines and fixes. Figures that touch the register files rest on their
typical-only timing views and are estimates.

+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| Run | Level     | Change                            | Reached    | WNS    | TNS   | Hold  | OF | DRC   | Area   | Record                |
+=====+===========+===================================+============+========+=======+=======+====+=======+========+=======================+
| S1  | rop_slice | first detailed route              | route      | \-     | \-    | \-    | 0  | 1403  | 4293   | slice route, 3.1      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S2  | rop_slice | M5 blocked over the register file | final      | +77.7  | 0     | +6.8  | 0  | 0     | 4293   | slice route, 2 and    |
|     |           | pin columns                       |            |        |       |       |    |       |        | 3.1                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S3  | rop_slice | first sign-off run                | sign-off   | -751   | \-    | -6.6  | \- | \-    | 4293   | slice route, 3.2      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S4  | rop_slice | scan_in bound in both branches,   | sign-off   | \-     | \-    | \-    | \- | \-    | 4293   | slice route, 3.3      |
|     |           | shift mode in the repair          |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S5  | rop_slice | own buffer for each register file | sign-off   | \-     | \-    | \-    | \- | \-    | 4293   | slice route, 3.4      |
|     |           | clock, denser M5 straps           |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S6  | rop_slice | whole sign-off run from a clean   | sign-off   | +84.8  | 0     | +8.2  | 0  | 0     | 4293   | sign-off of both      |
|     |           | build                             |            |        |       |       |    |       |        | levels, 1             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T1  | rop_top   | first tree, view of the placed    | tree (cut) | -803   | -35768| -467  | \- | \-    | \-     | top route, 2.1        |
|     |           | slice                             |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T2  | rop_top   | view of the slice with its tree   | tree       | -0.5   | -0.5  | -30   | \- | \-    | 68487  | top route, 1          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T3  | rop_top   | flops kept LVT, chains by clock   | final      | +3.7   | 0     | +6.5  | 0  | 0     | 68766  | top route, 1          |
|     |           | gate, routed slice view           |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T4  | rop_top   | clock trunks on M6 and M7         | final      | +45.5  | 0     | +6.7  | 0  | 0     | \-     | top route, 1          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T5  | rop_top   | shift mode in the repair, trees   | final      | +19.2  | 0     | +5.1  | 0  | 0     | 69111  | top route, 1          |
|     |           | and slices aligned                |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T6  | rop_top   | whole sign-off run from a clean   | sign-off   | +0.2   | 0     | +0.8  | 0  | 0     | 68838  | sign-off of both      |
|     |           | build                             |            |        |       |       |    |       |        | levels, 1             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S7  | rop_slice | RTL freeze, clean build           | sign-off   | +84.8  | 0     | +8.2  | 0  | 0     | 4293   | sign-off of both      |
|     |           |                                   |            |        |       |       |    |       |        | levels, 3             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T7  | rop_top   | M8 and M9 straps widened,         | sign-off   | +1.2   | 0     | +6.2  | 0  | 0     | 68959  | sign-off of both      |
|     |           | constraints read again after      |            |        |       |       |    |       |        | levels, 2.4, 2.5 and  |
|     |           | extraction, clean build           |            |        |       |       |    |       |        | 3                     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T8  | rop_top   | port guard 60/20 in the flow, no  | timing     | +51.0  | 0     | \-    | 0  | 0     | \-     | top ports, 3          |
|     |           | input load                        |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T9  | rop_top   | scan ends bounded from placement  | groute cut | \-     | \-    | \-    | 2  | \-    | \-     | top ports, 3          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T10 | rop_top   | scan ends bounded from global     | timing     | +61.7  | 0     | -0.6  | 0  | 0     | \-     | top ports, 3          |
|     |           | route                             |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T11 | rop_top   | hold guard 10                     | timing     | +50.6  | 0     | +2.3  | 0  | 0     | \-     | top ports, 3          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T12 | rop_top   | post-route hold margin 8 ps       | timing     | +52.6  | 0     | +4.6  | 0  | 0     | \-     | top ports, 3          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S8  | rop_slice | clean build after the slice       | sign-off   | +84.8  | 0     | +8.2  | 0  | 0     | 4293   | sign-off of both      |
|     |           | bench and the port repair         |            |        |       |       |    |       |        | levels, 4             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T13 | rop_top   | clean build after the port        | sign-off   | +52.6  | 0     | +4.6  | 0  | 0     | 68979  | sign-off of both      |
|     |           | repair                            |            |        |       |       |    |       |        | levels, 4             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S9  | rop_slice | register-file rules held to       | sign-off   | +84.8  | 0     | +8.2  | 0  | 0     | 4293   | sign-off of both      |
|     |           | functional operation, clean       |            |        |       |       |    |       |        | levels, 5             |
|     |           | build                             |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T14 | rop_top   | register-file rules held to       | sign-off   | +52.6  | 0     | +4.6  | 0  | 0     | 68979  | sign-off of both      |
|     |           | functional operation, clean       |            |        |       |       |    |       |        | levels, 5             |
|     |           | build                             |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S10 | rop_slice | port budgets derived from the     | sign-off   | +76.3  | 0     | +8.6  | 0  | 0     | 4359   | slice port budgets, 4 |
|     |           | eight contexts, clean build       |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T15 | rop_top   | rebuilt on the views of S10,      | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | slice port budgets, 4 |
|     |           | clean build                       |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S11 | rop_slice | release 1.1, clean build          | sign-off   | +76.3  | 0     | +8.6  | 0  | 0     | 4359   | slice port budgets, 5 |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T16 | rop_top   | release 1.1, clean build          | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | slice port budgets, 5 |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S12 | rop_slice | ECO, repair to the flow's 10 ps   | final      | +21.5  | 0     | \-    | 0  | 0     | \-     | slice ECO, 3.1        |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S13 | rop_slice | ECO, term due 300 ps, margin 60   | sign-off   | +41.0  | 0     | \-    | 0  | 0     | \-     | slice ECO, 3.2        |
|     |           | ps; proof failed on ch7 dst bit 2 |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S14 | rop_slice | ECO, factor bits cut at their     | sign-off   | +56.4  | 0     | +8.3  | 0  | 0     | \-     | slice ECO, 3.3        |
|     |           | roots; equiv undecided            |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T17 | rop_top   | 1.2 top with the slice of S14     | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | slice ECO, 3.3        |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S15 | rop_slice | ECO, resynthesis like 1.1, margin | sign-off   | +45.9  | 0     | +8.2  | 0  | 0     | 4494   | slice ECO, 3.3        |
|     |           | 30 ps; figures recorded           |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T18 | rop_top   | 1.2 top with the slice of S15;    | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | slice ECO, 6          |
|     |           | figures recorded                  |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S16 | rop_slice | release 1.1 in the clean run of   | sign-off   | +76.3  | 0     | +8.6  | 0  | 0     | 4359   | this table, 1         |
|     |           | release 1.2                       |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T19 | rop_top   | release 1.1 in the clean run of   | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | this table, 1         |
|     |           | release 1.2                       |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S17 | rop_slice | release 1.2 ECO, clean build      | sign-off   | +45.9  | 0     | +8.2  | 0  | 0     | 4494   | slice ECO, 6          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T20 | rop_top   | release 1.2, clean build          | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | slice ECO, 6          |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S18 | rop_slice | release 1.1 in the clean release  | sign-off   | +76.3  | 0     | +8.6  | 0  | 0     | 4359   | sign-off of both      |
|     |           | run of release 1.2.1              |            |        |       |       |    |       |        | levels, 6             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T21 | rop_top   | release 1.1 in the clean release  | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | sign-off of both      |
|     |           | run of release 1.2.1              |            |        |       |       |    |       |        | levels, 6             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S19 | rop_slice | release 1.2.1 ECO, clean release  | sign-off   | +45.9  | 0     | +8.2  | 0  | 0     | 4494   | sign-off of both      |
|     |           | run                               |            |        |       |       |    |       |        | levels, 6             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T22 | rop_top   | release 1.2.1, clean release run  | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | 68810  | sign-off of both      |
|     |           |                                   |            |        |       |       |    |       |        | levels, 6             |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S20 | slice 950 | first synthesis and placement at  | place      | +72.8  | 0     | -1.8  | \- | \-    | \-     | 950 MHz first pass, 1 |
|     |           | 1.052 ns                          |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S21 | slice 950 | first route and sign-off, pins by | sign-off   | +14.9  | 0     | +8.3  | 0  | 0     | \-     | 950 MHz first pass, 1 |
|     |           | the pin placer                    |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T23 | top 950   | release 1.2's L2 register         | groute     | -74.4  | \-    | -15.4 | 0  | \-    | \-     | 950 MHz first pass,   |
|     |           |                                   |            |        |       |       |    |       |        | 2.1                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T24 | top 950   | L2 output stage, strips at 42%    | groute     | -71.3  | -1452 | +2.1  | 0  | \-    | \-     | 950 MHz first pass,   |
|     |           |                                   |            |        |       |       |    |       |        | 2.1                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T25 | top 950   | route gate of -100 ps             | route      | \-     | \-    | \-    | 0  | 28    | \-     | 950 MHz first pass,   |
|     |           |                                   |            |        |       |       |    |       |        | 2.2                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S22 | slice 950 | every pin at release 1.1's layer  | final      | +16.3  | 0     | +10.0 | 0  | 0     | \-     | 950 MHz first pass,   |
|     |           | and height                        |            |        |       |       |    |       |        | 2.2                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T26 | top 950   | slice of S22                      | route      | \-     | \-    | \-    | 0  | 20    | \-     | 950 MHz first pass,   |
|     |           |                                   |            |        |       |       |    |       |        | 2.3                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T27 | top 950   | M6 straps cut back from the east  | sign-off   | -17.8  | -116  | -5.2  | 0  | 0     | \-     | 950 MHz first pass,   |
|     |           | shader pins                       |            |        |       |       |    |       |        | 2.4                   |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S23 | slice 950 | grade budgets, clean make signoff | sign-off   | +33.6  | 0     | +5.8  | 0  | 0     | 4488   | 950 MHz first pass, 3 |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T28 | top 950   | clean make signoff                | sign-off   | +39.3  | 0     | -35.3 | 0  | 0     | \-     | 950 MHz first pass, 3 |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T29 | top 950   | AO22 roots, L2 branch 30 ps ahead | cts        | -51.9  | -708  | +2.3  | \- | \-    | \-     | 950 MHz closure, 1    |
|     |           | from a net 251 um away, guard 60  |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T30 | top 950   | branch from a tree net within 60  | final      | -13.0  | -62   | +8.1  | 0  | 0     | \-     | 950 MHz closure, 1    |
|     |           | um, port guard 20 / 10            |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T31 | top 950   | branch 20 ps ahead                | sign-off   | +25.8  | 0     | +6.1  | 0  | 0     | \-     | 950 MHz closure, 1    |
|     |           |                                   | slack      |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T32 | top 950   | branch 25 ps ahead (same net as   | final      | +3.1   | 0     | +8.0  | 0  | 0     | \-     | 950 MHz closure, 1    |
|     |           | T31)                              |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T33 | top 950   | hold guard 5 ps                   | final      | +1.5   | 0     | +8.1  | 0  | 0     | \-     | 950 MHz closure, 3.1  |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T34 | top 950   | L2 outputs guarded 20 ps at       | sign-off   | +23.7  | 0     | +7.7  | 0  | 0     | \-     | 950 MHz closure, 3    |
|     |           | setup, hold guard 10 ps           | slack      |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S24 | slice 950 | closure make signoff              | sign-off   | +33.6  | 0     | +5.8  | 0  | 0     | 4488   | 950 MHz closure, 4    |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T35 | top 950   | closure make signoff              | sign-off   | +23.7  | 0     | +7.7  | 0  | 0     | \-     | 950 MHz closure, 4    |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S25 | slice 950 | release 1.3, clean release run    | sign-off   | +33.6  | 0     | +5.8  | 0  | 0     | 4488   | 950 MHz release, 2    |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T36 | top 950   | release 1.3, clean release run    | sign-off   | +23.7  | 0     | +7.7  | 0  | 0     | \-     | 950 MHz release, 2    |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T37 | top 1.4   | first layout with the spine       | groute     | -58.7  | -2412 | +5.9  | 0  | \-    | \-     | spine repairs, 3      |
|     |           | repairs, route gate -20 ps        |            |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T38 | top 1.4   | route gate -70 ps                 | sign-off   | +46.4  | 0     | +7.4  | 0  | 0     | \-     | spine repairs, 3      |
|     |           |                                   | slack      |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T39 | top 950   | laid out again with the spine     | sign-off   | +24.0  | 0     | +7.0  | 0  | 0     | \-     | spine repairs, 3      |
|     |           | repairs                           | slack      |        |       |       |    |       |        |                       |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S26 | rop_slice | release run of 330621e            | sign-off   | +76.3  | 0     | +8.6  | 0  | 0     | 4359   | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T40 | rop_top   | release run of 330621e            | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | \-     | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S27 | slice 1.2 | release run of 330621e            | sign-off   | +45.9  | 0     | +8.2  | 0  | 0     | 4494   | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T41 | top 1.2   | release run of 330621e            | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | \-     | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T42 | top 1.4   | release 1.4, recorded             | sign-off   | +46.4  | 0     | +7.4  | 0  | 0     | \-     | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T43 | top 1.4   | release 1.4, release bars         | sign-off   | +46.4  | 0     | +7.4  | 0  | 0     | \-     | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S28 | slice 950 | release run of 330621e            | sign-off   | +33.6  | 0     | +5.8  | 0  | 0     | 4488   | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T44 | top 950   | release run of 330621e            | sign-off   | +24.0  | 0     | +7.0  | 0  | 0     | \-     | spine repairs, 4      |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T45 | top 950   | hold pad by ECO on the routed top | sign-off   | +24.0  | 0     | +7.0  | 0  | 0     | \-     | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S29 | rop_slice | release run of e4df9c6            | sign-off   | +76.3  | 0     | +8.6  | 0  | 0     | 4359   | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T46 | rop_top   | release run of e4df9c6            | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | \-     | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S30 | slice 1.2 | release run of e4df9c6            | sign-off   | +45.9  | 0     | +8.2  | 0  | 0     | 4494   | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T47 | top 1.2   | release run of e4df9c6            | sign-off   | +88.3  | 0     | +7.3  | 0  | 0     | \-     | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T48 | top 1.4   | release run of e4df9c6            | sign-off   | +46.4  | 0     | +7.4  | 0  | 0     | \-     | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| S31 | slice 950 | release run of e4df9c6            | sign-off   | +33.6  | 0     | +5.8  | 0  | 0     | 4488   | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+
| T49 | top 950   | release run of e4df9c6            | sign-off   | +24.0  | 0     | +7.0  | 0  | 0     | \-     | grade hold ECO, 5     |
+-----+-----------+-----------------------------------+------------+--------+-------+-------+----+-------+--------+-----------------------+

Runs S1 to S5 and T1 to T5 were made before the commit that added this
table, and their rows are taken from their records. T8 to T12 rebuilt the
top on the routed slice of S7 and were judged by sign-off's timing checks
alone (stage timing), so their slacks are sign-off's, and T9 stopped in
global routing with 2 gcell edges short of tracks. S6 and T6 ran on commit
24b85f0, S7 and T7 on commit a899ae3, S8 and T13 on commit 72bfa97, and S9
and T14 on commit b6f171b, S10 and T15 on commit ea2e12b, and S11 and T16
on commit 14c9154, each with ``make signoff`` from an empty build folder in a
fresh clone. In S10 and T15 only the record check failed, since
runs/signoff.csv still held the figures of S9 and T14, and with it the
top's levels check, which needs the slice's pass. The figures of
runs/signoff.csv were then written by ``signoff run --record`` at both
levels on a build of commit 3a9f68d, whose design inputs are those of
ea2e12b and which gave the figures of S10 and T15 again. The areas of T6,
T7, T13 to T16 are sign-off's cell and macro area (7296, 7417, 7438, 7438,
7269 and 7269 um2 of cells, 61541 um2 of slices) without taps, and those of
S10 and S11 the flow's design area with the register files.

S12 to S15, T17 and T18 ran on the build of release 1.1 that make rebuilds
from the frozen sources, whose layouts equal those of S11 and T16. The
record slice ECO is the run record "Constant blend factors by ECO on the
routed slice". The slacks of S12 and S13 are the ECO flow's own after
extraction, and their hold and the areas of S12 to S14 were not kept. T17
and T18 took the release 1.1 top unchanged with the slice views of S14 and
S15; in both only the levels check failed, because the slice's own run of
that layout was not in the build, and in T17 also the record check, which
had no figures of rop_top_eco1 yet. The power of T18 counted no slice for
the same reason, and was recorded again by a run of the power check alone
once the slice's run was there. S16, T19, S17 and T20 are the four sign-off
runs of one ``make signoff`` from an empty build folder in a fresh clone of
commit 6ab771c, which rebuilt release 1.1 and then applied the ECO. The
areas of S15 and S17 are those of the utilization check (cells, taps and
register files), which gives 4,359 um2 for S11. S18, T21, S19 and T22 are
the four sign-off runs of one ``make signoff SIGNOFF_FLAGS=--release`` from
an empty build folder in a fresh clone of commit ab0ba83, so each is also
the release run of its configuration. Their layouts are those of S16, T19,
S17 and T20.

S20 to S23 and T23 to T28 are the runs of the 950 MHz grade, whose record
is runs/rop_950_first_pass.rst. S23 and T28 are the grade's sign-off runs
in one ``make signoff`` from an empty build folder in a fresh clone of the
tree of commit a8772ed, which also ran releases 1.1 and 1.2 again with the
slacks of S18 to T22. The area of S23 is that of the utilization check
(cells, taps and register files).

T29 to T34 close the grade's l2_ready window from the placed top of T28,
and their record is runs/rop_950_closure.rst. S24 and T35 are the grade's
sign-off runs in the closure ``make signoff`` from an empty build folder on
commit a4827e1. Rows that reached the final
stage give the flow's own slacks there, with the grade's guards of 20 ps
at setup on the inputs (and on the L2 outputs from T34). Rows that reached
sign-off slack give the slack items of a sign-off run on that layout. The
hold column is the worst of both modes and corners.

S25 and T36 are the grade's sign-off runs in one ``make signoff
SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--release`` from an empty build
folder in a fresh clone of commit e724e02, so each is also the release run
of its configuration, and their record is the run record 950 MHz grade,
the release run. Their
figures equal those of S24 and T35, and the slice's final netlist and
parasitics have the checksums of S23's in flat timing's summary. The same run signed off releases 1.1
and 1.2 again against the release bars with the slacks of S18 to T22.

T37 and T38 lay out release 1.4's top, and T39 the grade's top with the
spine repairs, on a build of commit bfc75ee with the repairs' sources
(run record: spine repairs). T37's slack is the flow's after repair at
global routing, with its guard of 60 ps on the inputs. T38 and T39 were
judged by sign-off's timing and logic checks, and their layouts equal
those of T42 and T44 (the same DEF checksums). S26 to S28, T40, T41 and
T44 are the sign-off runs of one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=--record`` from an empty build
folder in a fresh clone of commit 330621e, whose run of release 1.4's top
stopped at once, because a release run cannot also write the record. T42
then signed it off on the same build with --record, and T43 against the
release bars. S26, T40, S27 and T41 gave the slacks of S18 to T22, and S28
those of S25. S28 and T44 end OPEN on the rows of signoff/pending. The
areas of S26 to S28 are those of the utilization check.

T45 is the grade's top of T44 with one hold pad put in by the hold ECO
stage, signed off with --record on a build of commit 9f83fd6 after a run of
the grade's slice on the same build, whose figures equalled S28's (run
record: hold ECO of the grade's routed top). It ends OPEN on the rows of
signoff/pending.

S29 to S31 and T46 to T49 are the sign-off runs of one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release G950_SIGNOFF_FLAGS=`` from an empty build
folder in a fresh clone of commit e4df9c6 (10,621 s), so S29, T46, S30,
T47 and T48 are also release runs of their configurations. Each met its
record check, on the figures of S26 to T43 and of T45, and the grade's
top came out with the DEF and netlist of T45. S31 and T49 end OPEN on the
rows of signoff/pending. The areas of S29 to S31 are those of the
utilization check.

2 Sizes
=======

Cells were counted at synthesis of each level, the slice with its register
files as macros and the top with the slice as a black box. BLEND_PIXELS is 2,
since that value comes nearer to the plan's 23,000 cells a slice. The slice
grew by 112 cells from S6 to S11 with the RTL unchanged, since synthesis
reads the slice's constraints and the port budgets changed. The spine
is half as large again as the plan's 16,000 cells, and 10,348 of its cells
are registers.

+---------------------------+-----------+-----------+-----------+-----------------------+
| Level                     | Setting   | Cells     | Registers | Run                   |
+===========================+===========+===========+===========+=======================+
| rop_slice                 | BP = 1    | 11,537    | 3,337     | slice synthesis,      |
|                           |           |           |           | first RTL (338d5ae)   |
+---------------------------+-----------+-----------+-----------+-----------------------+
| rop_slice                 | BP = 2    | 14,246    | 3,615     | slice synthesis,      |
|                           |           |           |           | first RTL (338d5ae)   |
+---------------------------+-----------+-----------+-----------+-----------------------+
| rop_slice                 | BP = 2    | 14,738    | 3,618     | slice synthesis of    |
|                           |           |           |           | run S6                |
+---------------------------+-----------+-----------+-----------+-----------------------+
| rop_slice                 | BP = 2    | 14,850    | 3,618     | slice synthesis of    |
|                           |           |           |           | run S11               |
+---------------------------+-----------+-----------+-----------+-----------------------+
| rop_slice, release 1.2    | BP = 2    | 15,468    | 3,778     | sign-off size and     |
| RTL, flat                 |           |           |           | synthesis of S15, S17 |
+---------------------------+-----------+-----------+-----------+-----------------------+
| rop_slice_eco1 patch      | BP = 2    | 768       | 160       | patch synthesis of    |
| alone                     |           |           |           | runs S15 and S17      |
+---------------------------+-----------+-----------+-----------+-----------------------+
| rop_top without slices    | BP = 2    | 23,868    | 10,348    | top synthesis of run  |
|                           |           |           |           | T6                    |
+---------------------------+-----------+-----------+-----------+-----------------------+
