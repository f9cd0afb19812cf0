..  ---------------------------------------------------------------------------
..  index.rst : documents of the Damghan ROP
..  ---------------------------------------------------------------------------

=============
Damghan ROP
=============

The Damghan ROP is the eight-slice pixel back end of a tile-based mobile GPU,
in ASAP7 at 850 MHz. Its documents are listed below. The specification
describes the design and derives its main quantities, and the interface
specification is binding for ports, records, registers and ordering rules.

+---------------------+-------------------------------------------+----------------------------------------+
| File                | Title                                     | Contents                               |
+=====================+===========================================+========================================+
| spec.rst            | Damghan ROP specification                 | design, quantities, floorplan,         |
|                     |                                           | clocking, test modes, protocol models  |
+---------------------+-------------------------------------------+----------------------------------------+
| interface.rst       | Damghan ROP interface specification       | ports, records, registers, resets,     |
|                     |                                           | ordering rules                         |
+---------------------+-------------------------------------------+----------------------------------------+
| slice.rst           | Damghan ROP slice microarchitecture       | slice units, blend pipeline, markers   |
+---------------------+-------------------------------------------+----------------------------------------+
| spine.rst           | Damghan ROP spine microarchitecture       | steer, slots, flush, gather, ring root |
+---------------------+-------------------------------------------+----------------------------------------+
| integration.rst     | Damghan ROP integration notes             | top floorplan, pins, grid, scan        |
+---------------------+-------------------------------------------+----------------------------------------+
| slice_budgets.rst   | rop_slice port budgets                    | input and output delays of the slice   |
+---------------------+-------------------------------------------+----------------------------------------+
| contexts.rst        | rop_top placed contexts and flat results  | slice contexts, flat timing, flush     |
|                     |                                           | latency, static IR drop                |
+---------------------+-------------------------------------------+----------------------------------------+
| verification.rst    | Damghan ROP verification                  | testbench, reference model, runs       |
+---------------------+-------------------------------------------+----------------------------------------+
| checks.rst          | Damghan ROP own checks                    | four-state, scan shift and layout      |
|                     |                                           | target checks                          |
+---------------------+-------------------------------------------+----------------------------------------+
| design_review.rst   | Damghan ROP design review                 | findings, fixes and covers             |
+---------------------+-------------------------------------------+----------------------------------------+
| release_notes.rst   | Damghan ROP release notes                 | releases, changes, own check results,  |
|                     |                                           | known weaknesses                       |
+---------------------+-------------------------------------------+----------------------------------------+
