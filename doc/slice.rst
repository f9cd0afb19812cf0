..  ---------------------------------------------------------------------------
..  slice.rst : slice microarchitecture datasheet
..  ---------------------------------------------------------------------------

===================================
Damghan ROP slice microarchitecture
===================================

1 Design
========

The slice (rop_slice) takes dispatch records from the spine, requests each
quad from its shader core, retires the shaded quads in order into a blend
pipeline, and holds the blended pixels of four tile slots until the spine
flushes them. Its units and macros are listed below.

+----------------+--------------------+----------------------------------------+
| Instance       | Module             | Contents                               |
+================+====================+========================================+
| u_ingress      | rop_slice_ingress  | 16-entry dispatch FIFO, credit return  |
+----------------+--------------------+----------------------------------------+
| u_reorder      | rop_reorder        | 128-entry reorder queue, marker FIFO,  |
|                |                    | shader link, retire                    |
+----------------+--------------------+----------------------------------------+
| u_tile_buffer  | rop_tile_buffer    | slot phase, read-modify-write control, |
|                |                    | forwarding, written bits, slot clear   |
|                |                    | values, flush path, done reports       |
+----------------+--------------------+----------------------------------------+
| u_blend        | rop_blend          | factor select, products, operations    |
|                |                    | and merge for BLEND_PIXELS pixels      |
+----------------+--------------------+----------------------------------------+
| u_config       | rop_slice_config   | ring node, shadow registers, active    |
|                |                    | copies                                 |
+----------------+--------------------+----------------------------------------+
| u_dispatch_ram | rop_sram_2p_64x64  | dispatch records, two a word           |
+----------------+--------------------+----------------------------------------+
| u_shaded_ram_0 | rop_sram_2p_128x64 | shaded pixels 0 and 1 of each entry    |
+----------------+--------------------+----------------------------------------+
| u_shaded_ram_1 | rop_sram_2p_128x64 | shaded pixels 2 and 3 of each entry    |
+----------------+--------------------+----------------------------------------+
| u_tile_ram_0   | rop_sram_2p_128x64 | tile-buffer pixels 0 and 1             |
+----------------+--------------------+----------------------------------------+
| u_tile_ram_1   | rop_sram_2p_128x64 | tile-buffer pixels 2 and 3             |
+----------------+--------------------+----------------------------------------+

The parameter BLEND_PIXELS (1 or 2, default 2) sets the number of pixel
datapaths in rop_blend. A quad passes the datapath as 4 / BLEND_PIXELS beats,
one beat a cycle. Beat b holds pixels b * BLEND_PIXELS to
b * BLEND_PIXELS + BLEND_PIXELS - 1, which always lie in one tile-buffer
macro. With the default, beat 0 holds pixels 0 and 1 (u_tile_ram_0) and beat
1 holds pixels 2 and 3 (u_tile_ram_1), and the slice blends one quad every two
cycles. With 1, beat b holds pixel b and the slice blends one quad every four
cycles.

Every output is driven by a register, and every input is captured by one. The
exception is sh_req_ready, which loads the request output register and pops
the request FIFO behind it in the same cycle. scan_out is tied low in the RTL,
because the scan chains are inserted by the flow, and scan_en drives the test
enable of every clock gate.

This document describes release 1.2, which adds the constant blend factors
and their register BLEND_CONSTANT (sections 3.3, 3.4 and 7). Release 1.1 has
neither, and its RTL stays frozen. The release 1.2 RTL is kept as the release
1.2 patch, which the build applies to a copy of the release 1.1 RTL, and the
slice is changed by a functional ECO on its routed release 1.1 database. The
slice's pins do not change.

2 Slot phase
============

The tile-buffer read port is shared in fixed slots. The slice captures rst_n
in a register, and a phase register is cleared while that register holds
reset and toggles in every cycle after it. With c0 the first cycle in which
rst_n is high at the pin, the phases are as follows.

+--------+--------------+----------------------------------------------------+
| Phase  | Cycles       | Use of the tile-buffer read port                   |
+========+==============+====================================================+
| 0      | c0 + 2k + 1  | blend slot: quad read. Quads also retire in phase  |
|        |              | 0, two cycles earlier.                             |
+--------+--------------+----------------------------------------------------+
| 1      | c0 + 2k + 2  | flush slot: read for the flush_valid that was at   |
|        |              | the pin in the cycle before                        |
+--------+--------------+----------------------------------------------------+

The spine drives flush_valid only in cycles c0 + 2k + 1, so the registered
request always meets a flush slot. An assertion in rop_tile_buffer fails if
the registered flush_valid is high in a blend slot.

3 Blend pipeline
================

3.1 Stage table
---------------

The table below follows one quad at BLEND_PIXELS = 2, cycle by cycle. R is the
retire cycle and T = R + 2 is the tile-buffer read cycle, both in phase 0. The
next quad can retire at R + 2, so every stage holds one beat and no stage ever
stalls.

+---------+---------+----------------------------------------------------------+
| Cycle   | Stage   | Work                                                     |
+=========+=========+==========================================================+
| R       | retire  | The head entry is ready and the phase is 0.              |
|         |         | u_dispatch_ram is read at word entry[6:1] and the head   |
|         |         | advances.                                                |
+---------+---------+----------------------------------------------------------+
| R + 1   | record  | The record half named by entry[0] is loaded into the     |
|         |         | record register. The active blend state named by the     |
|         |         | record and the active blend constant are read in this    |
|         |         | cycle and loaded with it.                                |
+---------+---------+----------------------------------------------------------+
| T       | read    | u_tile_ram_0 and u_tile_ram_1 are read at {slot, index}. |
|         |         | read_enable is dropped on a macro that is written at the |
|         |         | same word in this cycle. The word's 4 written bits and   |
|         |         | the slot's clear value are loaded into the hold          |
|         |         | register. u_shaded_ram_0 is read at the entry.           |
+---------+---------+----------------------------------------------------------+
| T + 1   | D0      | Beat 0: destination select (section 3.2) from the        |
|         |         | u_tile_ram_0 data, loaded with the u_shaded_ram_0 data   |
|         |         | into the destination register. The macro data of both    |
|         |         | tile-buffer macros is loaded into the hold register.     |
|         |         | u_shaded_ram_1 is read at the entry.                     |
+---------+---------+----------------------------------------------------------+
| T + 2   | M0, D1  | Beat 0: factor select and products t = x * f + 128 for   |
|         |         | both terms of every channel, into the product register.  |
|         |         | Beat 1: destination select from the hold register, with  |
|         |         | the u_shaded_ram_1 data.                                 |
+---------+---------+----------------------------------------------------------+
| T + 3   | W0, M1  | Beat 0: rounding, operation, clamp, channel mask and     |
|         |         | coverage merge, into the write-back register. Beat 1:    |
|         |         | products.                                                |
+---------+---------+----------------------------------------------------------+
| T + 4   | B0, W1  | Beat 0: u_tile_ram_0 is written from the write-back      |
|         |         | register, and the written bits of its covered pixels are |
|         |         | set at the end of the cycle. Beat 1: result.             |
+---------+---------+----------------------------------------------------------+
| T + 5   | B1      | Beat 1: u_tile_ram_1 is written and its written bits are |
|         |         | set. Beat 0 is in the previous-write register.           |
+---------+---------+----------------------------------------------------------+
| T + 6   |         | Beat 1 is in the previous-write register.                |
+---------+---------+----------------------------------------------------------+

At BLEND_PIXELS = 1 the same stages hold one pixel each. Beat b is in D at
T + 1 + b, in M at T + 2 + b and in W at T + 3 + b, and it is written at
T + 4 + b, so pixels 0 and 1 are written into u_tile_ram_0 at T + 4 and T + 5
and pixels 2 and 3 into u_tile_ram_1 at T + 6 and T + 7. u_shaded_ram_1 is
read at T + 2, and the hold register serves beats 1 to 3. Quads retire only on
a fixed four-cycle grid counted from reset, in phase 0, so two reads of one
word are 4 or at least 8 cycles apart. A free gap of 6 cycles would let the
younger read miss the older quad's beats 2 and 3, which are then in neither
the macro nor a forwarding register.

Each beat is written back as a view of its pixels. A covered pixel carries the
blended value in the channels set in the state's channel mask and its
destination in the others, with its written bit set. An uncovered pixel
carries its destination and its written bit unchanged. The write mask selects
all 32 bits of every covered pixel, so the first write of an unwritten pixel
writes every channel, and the masked channels take the slot's clear value.

The write-back register drives the macro write port directly. In the next
cycle the beat moves into the previous-write register, which is a forwarding
source only.

3.2 Destination select and forwarding
-------------------------------------

In D, each pixel of the beat takes its destination and its written bit from
the first source in the table below that applies. A source applies when it
holds a valid beat with the same tile-buffer word {slot, index} and the same
beat index as the beat in D. Both comparisons use registered addresses, so
they are settled before the macro data arrives.

+----------+------------------------+----------------------------------------+
| Priority | Older quad to the same | Source in D                            |
|          | word, read at          |                                        |
+==========+========================+========================================+
| 1        | T - 2                  | W output of the same beat, ahead of    |
|          |                        | the write-back register (bypass)       |
+----------+------------------------+----------------------------------------+
| 2        | T - 4                  | previous-write register                |
+----------+------------------------+----------------------------------------+
| 3        | T - 6 or earlier, or   | macro data (beat 0) or hold register   |
|          | none                   | (later beats) where the registered     |
|          |                        | written bit is set, else the slot's    |
|          |                        | clear value                            |
+----------+------------------------+----------------------------------------+

The rules behind the table follow.

* A forwarded pixel carries the older quad's view, which already includes
  every write older than that quad, so the newest match alone is enough. Its
  value needs no clear substitution, because an unwritten pixel in a view
  already holds the slot's clear value.
* The quad read at T - 4 writes beat 0 into u_tile_ram_0 in cycle T. If it
  hits the same word, read_enable of u_tile_ram_0 is dropped in T, because the
  macro gives no defined data for a word that is read while it is written.
  The stale macro data is never used, because rule 2 applies.
* The writes of a quad read at T - 6 or earlier have reached the macros and
  the written-bit map by the end of cycle T - 1.
* At BLEND_PIXELS = 1 quads retire on the four-cycle grid, so rule 1 never
  applies, and rule 2 covers every write that is still in flight at T.
* No case stalls. The loop from the destination register through M, W and the
  bypass back into the destination register is two cycles long, which equals
  the shortest distance between two reads of one word.

3.3 Datapath
------------

rop_blend holds the M and W stages of BLEND_PIXELS pixels. M selects the
source and destination factor of each channel and forms t = x * f + 128 for
both terms. W forms m = (t + (t >> 8)) >> 8 for both terms, applies the
operation with its clamp (MIN and MAX compare the source and destination
directly), and merges the result with the destination under the channel mask
and the coverage. The two stages make up the forwarding loop of section 3.2,
and each holds about half of it.

The constant factors, codes 11 to 14, select C.c, 255 - C.c, C.a and
255 - C.a of the blend constant C that travels with the beat (section 3.4).
In the R, G and B channels C.c is the constant's byte of the same channel,
and the alpha channel takes C.a for all four codes. Each of the 16 factor
selects (a source and a destination factor for each of 8 channels at
BLEND_PIXELS = 2) gains these four values. They depend on no pixel and are
formed from the destination register's copy of the constant, ahead of the
product stage, so the product stage keeps its depth. The products and the
rounding are the same for every factor. Code 15 selects 0, and in release 1.1
codes 11 to 14 select 0 as well.

3.4 Blend state and clear value
-------------------------------

The blend state used by a quad is the active copy that is read in cycle R + 1
and then carried down the pipeline with the quad. A copy marker in front of
the quad loads the active copies at the end of cycle R at the latest, and one
behind it at the end of R + 1 at the earliest, so the quad sees the
configuration that was active at its retire. The slot's clear value is read in
cycle T from the per-slot clear registers, which a begin marker loads at its
retire.

The blend constant follows the same rule. The active constant is read in
cycle R + 1 with the state and is carried with it through the record, hold
and destination registers to M, where the factor selects use it. The three
copies of the constant are enable registers of 32 flops each, beside those
of the state. A quad of the previous tile that is still in the pipeline when
a copy marker retires therefore keeps the old constant, and every quad behind
the marker uses the new one.

4 Markers and done reports
==========================

A marker takes no reorder entry. It is held in an 8-entry marker FIFO in
rop_reorder with its type, slot and clear index and with its position, which
is the queue position that the next quad will take. It is never written into
u_dispatch_ram and never sent to the core. A marker retires in the first cycle
in which its position equals the head, that is once every older quad has
retired, at one marker a cycle. It reads no macro and uses no blend slot. An
allocation waits while the marker FIFO is full, which cannot deadlock, because
the markers in it wait only for quads that are already allocated.

The quad at the head may retire in the same cycle as the last marker in front
of it, because the marker acts at the end of that cycle and the quad reads its
blend state in the next one. A quad waits only while two or more markers in
front of it have still to retire. The usual tile boundary, an end marker and
a begin marker, therefore retires in a phase 1 cycle and the next phase 0
cycle without costing a blend slot. A boundary with three markers (end, copy
and begin) costs one blend slot.

The actions of the markers are listed below, with M the retire cycle.

+---------+---------------------------------------------------------------+
| Marker  | Action at retire                                              |
+=========+===============================================================+
| begin   | The active clear color that it names is loaded into the clear |
|         | value register of its slot at the end of M.                   |
+---------+---------------------------------------------------------------+
| end     | A report token enters the done delay line.                    |
+---------+---------------------------------------------------------------+
| copy    | Every shadow register is loaded into its active copy at the   |
|         | end of M, and a report token with done_copy enters the done   |
|         | delay line.                                                   |
+---------+---------------------------------------------------------------+

The done delay line is a fixed shift register, so reports leave in marker
order and one a cycle at most. done_valid is high at the pin in cycle
M + 5 + 4 / BLEND_PIXELS (M + 7 at the default). The last quad in front of
the marker retires at M - 1 at the latest, and its last beat is written at
the end of cycle M + 4 + 4 / BLEND_PIXELS, so every earlier write of the slot
is in the tile buffer when the report is seen.

5 Reorder queue and shader link
===============================

Quads take the 128 entries in order. The head and tail pointers carry a
wrap bit above the 7-bit entry index. An entry holds one ready bit in flops,
its record in u_dispatch_ram (entry[0] selects the half through the write
mask) and its shaded quad in the two shaded macros.

The events of an entry are listed below.

+-------------+-----------------------------------------------------------+
| Event       | Action                                                    |
+=============+===========================================================+
| allocation  | The quad at the head of the ingress FIFO is written into  |
|             | u_dispatch_ram at its entry and pushed, with the entry as |
|             | index, into a 2-entry request FIFO. It waits while the    |
|             | queue or the request FIFO is full, and for one cycle when |
|             | retire reads the same u_dispatch_ram word in that cycle.  |
+-------------+-----------------------------------------------------------+
| request     | The request output register loads from the request FIFO   |
|             | in every cycle in which it is empty or sh_req_ready is    |
|             | high.                                                     |
+-------------+-----------------------------------------------------------+
| response    | sh_rsp_valid, sh_rsp_index and sh_rsp_data are captured   |
|             | while sh_rsp_ready is high. In the next cycle both shaded |
|             | macros are written at the index and the ready bit is set. |
+-------------+-----------------------------------------------------------+
| retire      | Section 3.1. The ready bit is cleared at retire, and the  |
|             | entry counts as free two cycles later, so that the shaded |
|             | reads of the pipeline are done before a new response can  |
|             | write the entry.                                          |
+-------------+-----------------------------------------------------------+

sh_rsp_ready is a register that follows the rst_n pin, so it is high in every
cycle in which clk is out of reset. The dispatch input register and
sh_rsp_ready take the rst_n pin directly, so a record or response in the first
cycle after reset is taken. Assertions check that a response names an entry
that has a request outstanding and that is not yet ready.

6 Written bits and flush
========================

The written-bit map holds one bit for every pixel of every tile-buffer word,
4 x 128 flops. A blend write sets the bits of the covered pixels of its beat,
and a flush read clears the 4 bits of its word. Both act at the end of the
cycle in which the macro is written or read. They never meet on one word,
because a slot is flushed only after every slice has reported it done. The
per-slot clear values are 4 x 32 flops, loaded by begin markers.

A flush request follows the cycles below. F is the cycle in which flush_valid
is high at the pin (F = c0 + 2k + 1).

+--------+----------------------------------------------------------------+
| Cycle  | Action                                                         |
+========+================================================================+
| F      | flush_valid, flush_slot and flush_index are loaded into the    |
|        | input register.                                                |
+--------+----------------------------------------------------------------+
| F + 1  | Both tile-buffer macros are read at {flush_slot, flush_index}  |
|        | in the flush slot. The word's written bits and the slot's      |
|        | clear value are registered, and the word's written bits are    |
|        | cleared at the end of the cycle.                               |
+--------+----------------------------------------------------------------+
| F + 2  | Each pixel is the macro data where its written bit was set,    |
|        | else the clear value. The result is loaded into the flush_data |
|        | output register.                                               |
+--------+----------------------------------------------------------------+
| F + 3  | flush_data_valid and flush_data are at the pins.               |
+--------+----------------------------------------------------------------+

flush_data is reset to 0 and holds its last value between answers, so the
spine's merged lines never carry unknown bits.

7 Ring node and configuration
=============================

u_config is one node of the ring in ring_clk. A word passes an input register
and an output register, so the node adds two ring cycles. A valid word with
hop 0 is taken: a write to a register that the node has sets it, a read
replaces the data with the register's value (0 for an address that the node
lacks), and the word leaves with hop 15. Any other valid word leaves with hop
decremented, and idle words pass unchanged. The registers are listed below.

+------------+------------------+--------------------------------------------+
| Address    | Register         | Contents                                   |
+============+==================+============================================+
| 0x00 + n   | BLEND n (0 to 7) | blend state. The reserved bits are not     |
|            |                  | stored and read as 0. Reset STATE_RESET.   |
+------------+------------------+--------------------------------------------+
| 0x08 + n   | CLEAR n (0 to 3) | clear color as a pixel word. Reset 0.      |
+------------+------------------+--------------------------------------------+
| 0x0C       | BLEND_CONSTANT   | blend constant as a pixel word. Reset 0.   |
+------------+------------------+--------------------------------------------+

Each shadow register sits behind its own clock gate, which is enabled by a
ring write to it or by the ring reset. The active copies are loaded in clk
through one clock gate when a copy marker retires or clk is in reset. The
shadow values cross into clk without a synchronizer. They are stable whenever
a copy marker retires, because the ring refuses shadow writes while a commit
is pending, so the crossing is a quasi-static one.

BLEND_CONSTANT is one more shadow register of this kind. Its own clock gate is
enabled by the ring reset or a ring write to 0x0C, and 32 shadow flops in
ring_clk stand behind it. Its active copy is 32 flops under the existing
active-copy gate in clk. The node's read-back mux gains 0x0C and returns the
shadow. One constant serves all eight blend states. In release 1.1 the node
has no register at 0x0C, so a read of it returns 0 and a write is ignored.

8 Reset
=======

rst_n and ring_rst_n arrive synchronized and stretched from the spine. Each is
captured in one register, which resets its own domain synchronously. The
table below lists what each reset clears.

+--------------+----------------------------------------------------------+
| Reset        | Cleared                                                  |
+==============+==========================================================+
| rst_n        | ingress FIFO and credits, reorder queue, ready bits,     |
|              | marker and request FIFOs, shader request output, blend   |
|              | pipeline, written bits, slot clear values (to 0), active |
|              | blend states (STATE_RESET), clear colors (CLEAR_RESET)   |
|              | and blend constant (0), done delay line, flush path,     |
|              | slot phase                                               |
+--------------+----------------------------------------------------------+
| ring_rst_n   | ring input and output registers, shadow registers (BLEND |
|              | to STATE_RESET, CLEAR and BLEND_CONSTANT to 0)           |
+--------------+----------------------------------------------------------+

The shadow registers keep their values through a reset of clk alone, and the
active copies keep theirs through a reset of ring_clk alone. While rst_n is
low at the pin, dispatch records and shader responses are not taken, and
sh_rsp_ready is low. While ring_rst_n is low, ring words are dropped. The
macro enables are also held low by the rst_n pin, so that they are known from
the first clock edge of a four-state simulation.

The slice has no view of the root's commit request. If ring_clk is reset while
a commit is pending, the shadows keep their values only if the spine holds
the slices' ring_rst_n high until the commit has been acknowledged.


9 Size
======

The register counts below are taken from the synthesized netlist at
BLEND_PIXELS = 2 (SS corner, LVT cells, before layout). Synthesis joins some
registers that are equal, so a count can be lower than the RTL declares.

+----------------+-----------+-----------------------------------------------+
| Unit           | Registers | Main contents                                 |
+================+===========+===============================================+
| u_ingress      | 559       | FIFO 16 x 32, input register, pointers,       |
|                |           | credit                                        |
+----------------+-----------+-----------------------------------------------+
| u_reorder      | 541       | ready bits 128, response register 136, marker |
|                |           | FIFO 8 x 14, request FIFO and output register |
+----------------+-----------+-----------------------------------------------+
| u_tile_buffer  | 1,357     | written bits 512, slot clear values 128,      |
|                |           | flush path, record, hold, destination, write- |
|                |           | back and previous-write registers, done delay |
|                |           | line                                          |
+----------------+-----------+-----------------------------------------------+
| u_blend        | 396       | product register                              |
+----------------+-----------+-----------------------------------------------+
| u_config       | 760       | shadows 336, active copies 336, ring          |
|                |           | registers 88                                  |
+----------------+-----------+-----------------------------------------------+
| rop_slice      | 2         | reset registers                               |
+----------------+-----------+-----------------------------------------------+

The whole slice synthesizes to 14,246 cells, of which 3,615 are registers, 33
are clock gates and 5 are macros. At BLEND_PIXELS = 1 it takes 11,537 cells
and 3,337 registers. These figures are those of release 1.1.

Release 1.2 adds the registers below, counted from its RTL. The count does
not depend on BLEND_PIXELS.

+----------------+-----------+-----------------------------------------------+
| Unit           | Registers | Main contents                                 |
+================+===========+===============================================+
| u_config       | 64        | BLEND_CONSTANT shadow 32 in ring_clk behind   |
|                |           | its own clock gate, active copy 32 in clk     |
+----------------+-----------+-----------------------------------------------+
| u_tile_buffer  | 96        | blend constant in the record, hold and        |
|                |           | destination registers, 3 x 32                 |
+----------------+-----------+-----------------------------------------------+
| total          | 160       |                                               |
+----------------+-----------+-----------------------------------------------+

Release 1.2 also adds one clock gate, the four constant values at each of the
16 factor selects of u_blend, and the decode and read-back of 0x0C in the
ring node. Every new flop is a scan flop and joins a chain of its own clock
domain when the ECO restitches the chains. The cells that the ECO adds and
removes are counted in its run record against the release 1.2 patch's own
synthesis. In run S15 the patch synthesized alone to 768 cells, 160
of them flops and one a clock gate, and the ECO added 1,053 cells to the
routed slice (the patch's cells, a clock buffer behind the new gate, and
284 repair buffers) and removed, resized and moved none. The patched RTL,
synthesized flat with the operators of release 1.1, takes 15,468 cells
against 14,845 for release 1.1's RTL in the same flow (sign-off size of
rop_slice_eco1 and rop_slice). The clean release run (S17) repeated these
figures.
