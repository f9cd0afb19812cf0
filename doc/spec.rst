..  ---------------------------------------------------------------------------
..  spec.rst : Damghan ROP specification and plan
..  ---------------------------------------------------------------------------

=============================
Damghan ROP specification
=============================

1 Design
========

The Damghan ROP is the pixel back end of an eight-core tile-based mobile GPU,
built in ASAP7 for 850 MHz (clk period 1.176 ns). The eight shader cores own
the quads of a tile in a fixed checkerboard, and each core has its own slice
of the ROP. A slice keeps the core's quads in a 128-entry reorder queue,
retires them in order into a blend unit of two pixels a cycle, and holds the
blended pixels of four tile slots in a tile buffer. The spine in the middle
of the block steers rasterizer quads to their slices under credits, runs the
tile-slot scheduler and its flush barrier, and gathers the flushed 4 x 4 pixel
lines onto the 512-bit L2 write link.

The data flow of one quad is as follows.

1. The rasterizer hands the spine up to four quad records a cycle, each with
   its tile position, coverage and blend state index.
2. The spine sends the record to the slice that owns the quad, as one of a
   stream of records that also carries begin, end and configuration copy
   markers. It sends only while it holds a credit for the slice's ingress
   FIFO.
3. The slice stores the record in its reorder queue and requests the shaded
   quad from its core. The core answers in any order.
4. Quads retire in order. The blend pipeline reads the destination quad from
   the tile buffer, blends it with the shaded quad and writes it back, with
   forwarding for a quad that hits a word still in flight.
5. When every slice has reported the tile's slot done, the scheduler reads
   the slot line by line. The four slices that own a line return their quads,
   and the spine merges them into the line that leaves on the L2 port.

The block has two levels. The slice is hardened once and placed eight times.

+-----------+-----------+-------------------------------------------+---------------+
| Level     | Module    | Contents                                  | Planned cells |
+===========+===========+===========================================+===============+
| rop_top   | rop_top   | spine, u_slice_0 to u_slice_7             | 16,000 own    |
+-----------+-----------+-------------------------------------------+---------------+
| rop_slice | rop_slice | one slice with five two-port macros       | 23,000        |
+-----------+-----------+-------------------------------------------+---------------+

The detail lives in four companion documents, which this one does not
repeat. The Damghan ROP interface specification gives the ports, records,
registers, reset behaviour and ordering rules, and it is binding for
verification. The Damghan ROP slice microarchitecture and the Damghan ROP
spine microarchitecture give the units, pipelines and sizes of each level.
The Damghan ROP integration notes give the floorplan, pins, supply grid
and scan chains as built, and rop_slice port budgets gives the measured slice
port budgets.

2 Main quantities
=================

2.1 Tile, ownership and rates
-----------------------------

The tile and rate figures below follow from the requirements of 16 blended
pixels a cycle over eight slices and one L2 line every two cycles.

+------------------------+----------------------------+--------------------------------------+
| Quantity               | Value                      | Derivation                           |
+========================+============================+======================================+
| Tile                   | 32 x 32 pixels,            | 8 slices x 32 quads x 4 pixels       |
|                        | 16 x 16 quads              |                                      |
+------------------------+----------------------------+--------------------------------------+
| Quad owner             | slice {qy[0], qx[1], qx[0]}| checkerboard of 4 x 2 quads, so      |
|                        |                            | every core gets 32 quads a tile      |
+------------------------+----------------------------+--------------------------------------+
| Local quad index       | {qy[3:1], qx[3:2]}, 5 bits | 32 quads a slice a tile              |
+------------------------+----------------------------+--------------------------------------+
| Tile-buffer word       | {slot, index}, 128 bits    | 4 slots x 32 quads = 128 words       |
+------------------------+----------------------------+--------------------------------------+
| Line                   | 4 x 4 pixels, 512 bits     | 2 x 2 quads, 64 lines a tile         |
+------------------------+----------------------------+--------------------------------------+
| Line owners            | slices {b, lx[0], a},      | quad (2 lx + a, 2 ly + b), so one    |
|                        | a, b in {0, 1}             | slice in each row, all on side lx[0] |
+------------------------+----------------------------+--------------------------------------+
| Blend rate             | 2 pixels a cycle a slice   | 16 pixels / 8 slices                 |
|                        | (BLEND_PIXELS = 2)         |                                      |
+------------------------+----------------------------+--------------------------------------+
| Quad rate              | 0.5 a cycle a slice,       | 4 pixels a quad                      |
|                        | 4 a cycle in all           |                                      |
+------------------------+----------------------------+--------------------------------------+
| Flush rate             | one line every 2 cycles,   | 64 lines a tile                      |
|                        | 128 cycles a tile          |                                      |
+------------------------+----------------------------+--------------------------------------+
| Flush read rate        | one quad every 4 cycles a  | 4 quads a line shared by 8 slices    |
|                        | slice                      |                                      |
+------------------------+----------------------------+--------------------------------------+

One layer of quads over a tile blends in 64 cycles and the tile flushes in
128, so the flush keeps up only when tiles average two or more quads a
location. The sustained workload is defined with that depth. At
BLEND_PIXELS = 1 the blend rate halves and so does the pixel rate.

The rate of 16 pixels a cycle leaves no blend slot spare: a slice's slots come
every two cycles, and at that rate the rasterizer fills every one. A quad
retires in the first phase-0 cycle in which its response is in and the quad
before it has retired (interface specification, section 6.2). The rate
therefore holds over a stretch of tiles when, in every slice that finishes a
tile last or within one cycle of the last, each quad's response is visible by
its slot: the slice's lead, from a quad's allocation to its slot, must cover
that quad's allocation-to-ready time, which is two cycles to the request, the
core's response time and two cycles to the ready bit. The leads are set by the
first quads after the slice was idle, and the rasterizer side can only shorten
them: a cycle in which the steer holds the rasterizer under its queue-space or
tile-entry rule (spine microarchitecture, section 3.1) delays every later quad
by one cycle and so shortens every later lead by one, unless a slot is lost
for it. Each time a quad misses its slot, the slice's later slots move one
slot later, which lengthens its leads by two cycles, and at the full rate no
slot is spare to win that back. A quad that first needs more than its lead
thus costs its slice one blend slot, and a tile boundary two cycles when that
slice finishes the tile last (one cycle when it finished one cycle ahead,
which the flush's two-cycle grid may absorb). No bound on the core's response
time is specified, so 16 pixels a cycle is sustained from the point at which
every slice's leads cover the response times that follow (run record: the
skewed tiles of +test=hazard). The corrected check of those skewed tiles
judges them by these rules: the steer's hold rule in every cycle, the
allocation rule for each request, and the retire rule from the cycle of
each response (verification, section 11.8).

2.2 Credits
-----------

Every slice has a 16-entry ingress FIFO, and the spine holds 16 credits for
it. A record and its credit cross one register in each row that they pass,
so the slices of row 3 have the longest loop: about 12 cycles from a send to
the return of its credit. 16 credits cover that loop at one record a cycle,
so credits never limit the dispatch rate. The stage count of each message is
given in the spine microarchitecture, section 2.

2.3 Output FIFO
---------------

The output FIFO before the L2 port holds 8 lines, and the scheduler issues a
line only with a FIFO entry reserved for it. The reservation is held for the
9 cycles of flight and about 4 cycles of credit return, 13 cycles or 6.5
lines at one line every two cycles. The spine counts 15 cycles for the
loop as built (spine microarchitecture, section 6), which 8 entries still
cover, so the flush keeps its rate while l2_ready is high.

2.4 Flush latency
-----------------

The flush path runs from the scheduler's read register at the north end to
the L2 output register at the south end. Requests and data both travel south,
so the path has the same number of stages for every row r. The edges are
listed below.

+-------------+------------------------------------------------+
| Edge        | Stage                                          |
+=============+================================================+
| 0           | scheduler read register, north end             |
+-------------+------------------------------------------------+
| 1 + r       | u_row_r request register                       |
+-------------+------------------------------------------------+
| 2 + r       | slice input register                           |
+-------------+------------------------------------------------+
| 3 + r       | tile-buffer read                               |
+-------------+------------------------------------------------+
| 4 + r       | slice output register, clear color applied     |
+-------------+------------------------------------------------+
| 5 + r to 8  | one merge register a row, south to row 3       |
+-------------+------------------------------------------------+
| 9           | L2 output register, at the pins                |
+-------------+------------------------------------------------+

The latency is 9 cycles for every slice with the FIFO empty and l2_ready
high, against the specification's limit of 10.

2.5 L2 port timing
------------------

The L2 port has 765 ps of input and output delay. l2_ready drives the load
enable of the L2 output registers and the FIFO pop directly, because a valid
and ready handshake needs the ready of the same edge (design review D1). That
path has 1,176 - 765 - 35 = 376 ps inside the block, with 35 ps of setup
uncertainty.

2.6 Slice outline
-----------------

The slice outline is sized from its cells and macros at the specification's
53% utilization. The quantities are listed below.

+------------------------+-----------------+-----------------------------------------------+
| Quantity               | Value           | Derivation                                    |
+========================+=================+===============================================+
| Macro area             | 1,358 um2       | 4 x 8.36 x 33.6 um (128x64) plus              |
|                        |                 | 8.36 x 28.0 um (64x64)                        |
+------------------------+-----------------+-----------------------------------------------+
| Cells                  | 23,000 planned, | estimate, plus hold buffers at the macro      |
|                        | 3,600 for hold  | inputs (50 ps of hold, derated 10%)           |
+------------------------+-----------------+-----------------------------------------------+
| Starting outline       | about 115 x 78  | 23,000 cells of 0.148 um2 on average and the  |
|                        | um (1.47:1)     | macros, over 0.53                             |
+------------------------+-----------------+-----------------------------------------------+
| Height grid            | 8.64 um         | least common multiple of the 0.27 um row and  |
|                        |                 | the 0.048 um (M4) and 0.064 um (M6) pitches   |
+------------------------+-----------------+-----------------------------------------------+
| Macro columns          | 3               | two 128x64 macros and the 64x64 stack to      |
|                        |                 | 95.2 um, more than a 78 um slice              |
+------------------------+-----------------+-----------------------------------------------+

The floorplan script measures the synthesized netlist instead of the
estimate. It counts every flop at the size of its scan twin and keeps room
for five hold buffers at each macro input pin, divides by 0.53, and rounds
the height to the 8.64 um grid with an aspect between 1:1 and 1.5:1. The
outline that results is recorded in the integration notes, section 2.1, and
is fixed at RTL freeze.

2.7 Static IR drop
------------------

Static IR drop is limited to 3% per rail, with 1.0 mW for each SRAM macro at
full access. The drops of the two levels add along the path from a bump to a
slice cell, so the limit is shared as 0.5% inside the slice and 2.5% in the
top. A block's own grid drops about 0.2%, and a top mesh fed at bump
positions carries the current of all eight slices and dominates.

3 Floorplan
===========

Slice s sits in row r = {s[2], s[0]}, counted from the north, on side s[1]
(0 west, 1 east). Each row therefore holds one quad position of every line,
and the flush bus grows by one quad a row toward the south port. The rows
are listed below.

+-----+-------------+-------------+---------------------------+
| Row | West (R0)   | East (MY)   | Quad of a line, {b, a}    |
+=====+=============+=============+===========================+
| 0   | u_slice_0   | u_slice_2   | 0                         |
+-----+-------------+-------------+---------------------------+
| 1   | u_slice_1   | u_slice_3   | 1                         |
+-----+-------------+-------------+---------------------------+
| 2   | u_slice_4   | u_slice_6   | 2                         |
+-----+-------------+-------------+---------------------------+
| 3   | u_slice_5   | u_slice_7   | 3                         |
+-----+-------------+-------------+---------------------------+

The slice master is drawn as a west slice, with the shader link on its west
(outer) edge and every other port on its east (spine) edge. East instances
are mirrored about the y axis, which keeps every pin's y, so the spine-edge
pins on M4 and M6 meet the same horizontal tracks from either side as long
as slice origins sit on the 8.64 um grid.

rop_top stacks the four rows north to south, with plain channels of at most
10 um between them and a spine of about 40 um between the two columns. Each
spine row stage is placed by region beside its slice row. A north strip
across the full width holds the steer, the scheduler and the ring root, and a
south strip holds the gather unit, whose 8-line FIFO alone is about 4,300
flops. A strip of cell rows about 3 um wide runs between each side edge and
its slice column and takes the port buffers of the shader links.

The pins are placed by edge as below.

+------------+------------------------------------------------------------+
| Edge       | Pins                                                       |
+============+============================================================+
| north      | rasterizer dispatch, tile list, ring, clocks, resets,      |
|            | test and scan                                              |
+------------+------------------------------------------------------------+
| south      | L2 write port, 540 pins spread on M5 and M7                |
+------------+------------------------------------------------------------+
| west, east | shader links of the slices on that side, at the y of each  |
|            | slice's outer pins                                         |
+------------+------------------------------------------------------------+

Inside the slice the macros stand in three columns. The two shaded-quad
macros stand near the outer edge behind a strip of logic for the shader link,
the dispatch macro stands in its own column beside them, and the two
tile-buffer macros stand near the spine edge with their pins facing the blend
logic, so the read-modify-write loop closes across that pin edge. Macro pins
are on M4 on one edge only.

The slice routes on M1 to M6 and the top on M1 to M7, with M8 and M9 for the
supply mesh. Outline, instance origins, regions, pin positions and the supply
grid are given in the integration notes, sections 2 to 4.

4 Clocking and reset
====================

4.1 Clocks and modes
--------------------

The block has three clocks, asynchronous to each other. The SDC clock names
equal the names below.

+----------+---------------------------+---------+-------------------+------+
| Clock    | Port                      | Period  | Uncertainty       | Mode |
|          |                           |         | setup / hold      |      |
+==========+===========================+=========+===================+======+
| clk      | clk                       | 1.176 ns| 35 ps / 10 ps     | func |
+----------+---------------------------+---------+-------------------+------+
| ring_clk | ring_clk                  | 10 ns   | 35 ps / 10 ps     | func |
+----------+---------------------------+---------+-------------------+------+
| scan_clk | scan_clk (top), clk and   | 10 ns   | 35 ps / 10 ps     | shift|
|          | ring_clk ports (slice)    |         |                   |      |
+----------+---------------------------+---------+-------------------+------+

The two modes are set by test_mode and scan_en as below.

+-------+-----------+---------+------------------------------------------------+
| Mode  | test_mode | scan_en | Clocking                                       |
+=======+===========+=========+================================================+
| func  | 0         | 0       | clk and ring_clk on their trees                |
+-------+-----------+---------+------------------------------------------------+
| shift | 1         | 1       | a clock mux at the root of each functional tree|
|       |           |         | of rop_top selects scan_clk                    |
+-------+-----------+---------+------------------------------------------------+

The slice has no test_mode port. Its clk and ring_clk ports carry scan_clk in
mode shift, and every clock gate takes scan_en as its test enable. Clock
muxes, clock gates and synchronizers stand behind the wrappers
rop_clock_mux, rop_clock_gate, rop_sync and rop_reset_sync.

The main crossings between the domains are these. The commit request and
its acknowledge cross by a four-phase handshake, each through a two-register
synchronizer.
The latency figures are copied into ring_clk by a second four-phase
handshake. The shadow registers are read in clk without a synchronizer,
because the ring refuses shadow writes while a commit is pending, so they
are stable whenever a copy marker reads them.

4.2 Resets
----------

rst_n and ring_rst_n are asynchronous active-low inputs of rop_top. Each is
synchronized in its own domain by two registers and held for 8 more cycles,
then passed through the spine's row stages as a synchronous reset, so it
reaches row r after the same r + 1 stages as the dispatch records and flush
requests. The stretch keeps every stage in reset together, so no credit or
done report crosses from a stage that is in reset into one that is not
(design review D7). The RTL uses synchronous resets only, because no ASAP7
scan flop has an asynchronous reset.

A reset of clk alone clears the traffic and returns the active configuration
to its reset values. A reset of ring_clk alone returns the shadow registers
to their reset values and leaves the active copies alone, but it is held off
while a commit request is high and not yet acknowledged. No port accepts a
transfer while the logic behind it is in reset. The exact effects are in the
interface specification, section 2, and the reset distribution in the spine
microarchitecture, section 9.

5 Test modes
============

The block is full scan. Chains 4s to 4s + 3 of rop_top pass through slice s,
and chains 32 to 39 are the spine's. The ring_clk flops of the spine form
chain 39 alone, so that no chain crosses between the clock trees. In mode
shift every port is timed at 50% of scan_clk. The flow's repair constraints
leave scan_en free, so that shift paths get hold repair, and only the
sign-off modes hold it by case analysis (design review D8). Chain order and
lengths are given in the integration notes, section 5.

6 Protocol models
=================

Two Murphi models, checked with rumur, cover the protocols of the block: one
of the messages between spine, slices, cores and ring, and one of the
slice's blend read-modify-write pipeline, cycle by cycle. They are in model/
and run with make model, outside CI. Each model has switches that put back
one fault at a time, and make model passes only when every such run fails on
its expected property.

6.1 Message model
-----------------

The message model (model/rop_messages.m) holds 2 slices, 2 slots, 2 credits,
a 3-entry reorder queue, a blend pipeline of 2 writes, an output FIFO of 2
lines and 2 words a slice in each slot, so a tile has 2 lines. It has every message of
dispatch, shader responses in any order, begin, end and copy markers, slot
done, the flush barrier, flush reads and slot reuse, and the ring with shadow
writes, COMMIT, refusal while pending, the four-phase commit handshake and a
reset of each domain alone at any point. The rasterizer script is three
tiles: two quads on one word, an empty tile ended by a beat with rast_last
alone, and one quad in the slot of the first tile. The ring host writes every
shadow, commits, and writes once more right behind the commit.

The properties are listed below. A message that its receiver's state does
not expect fails an assertion.

+------------------------+---------------------------------------------------+
| Property               | Check                                             |
+========================+===================================================+
| Ownership              | a begin finds its slot free at the slice with no  |
|                        | written bit left; a quad and a blend write find   |
|                        | their slot open; no write lands in a slot that is |
|                        | flushed; a slot holds one tile                    |
+------------------------+---------------------------------------------------+
| Credits                | the ingress FIFO never overflows, and credits     |
|                        | never exceed its free entries                     |
+------------------------+---------------------------------------------------+
| Data                   | each flushed quad is its tile's clear value with  |
|                        | the tile's quads of that word applied in order    |
+------------------------+---------------------------------------------------+
| Order                  | lines reach L2 in tile order, and in line order   |
|                        | within a tile                                     |
+------------------------+---------------------------------------------------+
| One configuration      | every begin and quad of a tile sees the same      |
| (D2)                   | active configuration in every slice, and all      |
|                        | slices copy the same shadows in one commit        |
+------------------------+---------------------------------------------------+
| Clear value (D3)       | unwritten pixels flush as the clear value that    |
|                        | the tile's begin marker latched                   |
+------------------------+---------------------------------------------------+
| Commit                 | a commit that the ring side completes was copied  |
|                        | by every slice, unless clk was reset meanwhile    |
+------------------------+---------------------------------------------------+
| Deadlock               | every state that has no move has all tiles at L2  |
|                        | and the ring host finished (rumur stuck detection)|
+------------------------+---------------------------------------------------+

The full script with both resets ran past five minutes, so the model runs in
two configurations. The traffic run has the full script and no reset. The
reset run allows one reset of each domain alone, at any point, with a script
of two tiles (two quads on one word, then one quad in the other slice), which
leaves out the empty tile and slot reuse under reset. Both leave out more
than one commit in flight at once, more than two slices, and the exact
latencies of the links, which the model treats as arbitrary delays. The
model keeps markers in the reorder queue, in stream order, where the slice
keeps them in a marker FIFO with their queue positions, which acts in the
same order.

6.2 Pipeline model
------------------

The pipeline model (model/rop_blend_pipeline.m) follows the stage table and
the forwarding rules of the slice microarchitecture, section 3, one rule
firing for each clock cycle. It holds the retire, record, hold, destination,
product, write-back and previous-write registers, both tile-buffer macros
with their written-bit map, the slot clear value, the slot phase, the flush
read in its slot and the done delay line. A macro read at a word that is
written in the same cycle gives undefined data, and any use of it fails.
Each cycle the environment may retire a begin, end or copy marker and then a
quad, and may drive flush_valid for a slot that has reported done.

Two slots have one word each. Slot 0 goes through begin, blends, end, done,
flush and reuse with its data tracked. Slot 1 stays open and carries blends
to a second word whose data is not tracked, so a forwarding match against
the wrong word shows as wrong data in slot 0. A pixel value counts the blends
into it, so a result depends on its destination, and a second channel group,
which the copy marker can mask, tells earlier data, the clear color and a
blend apart. The model does not cover reset, the shaded and dispatch macros,
or the datapath arithmetic.

The properties are listed below.

+------------------------+---------------------------------------------------+
| Property               | Check                                             |
+========================+===================================================+
| Data                   | every beat in D sees the newest value of its word |
|                        | and its written bit, or the slot's clear color    |
+------------------------+---------------------------------------------------+
| Macro access           | no macro is read and written at one word in one   |
|                        | cycle, and undefined read data is never used      |
+------------------------+---------------------------------------------------+
| Read port              | blend reads only in phase 0, flush reads only in  |
|                        | phase 1                                           |
+------------------------+---------------------------------------------------+
| Flush                  | a flush read sees every write of the slot and its |
|                        | written bits                                      |
+------------------------+---------------------------------------------------+
| Blend state            | a quad blends with the state active at its retire |
+------------------------+---------------------------------------------------+
| Deadlock               | no state without a move; the pipeline has no      |
|                        | stall, so this only shows that no cycle blocks    |
+------------------------+---------------------------------------------------+

The model runs at BLEND_PIXELS = 2, as specified, and at BLEND_PIXELS = 1,
where a quad has four beats of one pixel and retires at least four cycles
after the last.

6.3 Results
-----------

The runs below were made with rumur 2025.02.02 at 4 threads, the verifier
compiled with cc -O2 -mcx16.

+-------------------+-------------------------------------+--------------+---------+--------+
| Run               | Configuration                       | States       | Time    | Result |
+===================+=====================================+==============+=========+========+
| messages_traffic  | full script, no reset               | 7,699,913    | 62 s    | pass   |
+-------------------+-------------------------------------+--------------+---------+--------+
| messages_resets   | two tiles, one reset of each domain | 15,835,383   | 138 s   | pass   |
+-------------------+-------------------------------------+--------------+---------+--------+
| pipeline_2        | BLEND_PIXELS = 2, as specified      | 3,412,332    | 40 s    | pass   |
+-------------------+-------------------------------------+--------------+---------+--------+
| pipeline_1_free   | BLEND_PIXELS = 1, as specified      | 574, stopped | 0 s     | fails  |
|                   |                                     |              |         | (M1)   |
+-------------------+-------------------------------------+--------------+---------+--------+
| pipeline_1_grid   | BLEND_PIXELS = 1, retire grid of 4  | 650,932      | 4 s     | pass   |
+-------------------+-------------------------------------+--------------+---------+--------+

model/run.sh, which make model calls, builds the 23 runs four at a time and
checks them one at a time. It took about 14 minutes, most of it in the C
compiler.

Every fault switch failed on its expected property. The faults are the
design review's D2, D3, D5 and D7, R1 to R3 and R5, a done report before the
slot's writes have landed, a slot freed before its last flush read, a
commit request raised while the acknowledge of the previous one is high,
each forwarding rule left out or reversed, a macro read not dropped on a
write to its word, a blend state read at retire, and a done delay of 4
cycles.

6.4 Findings and decisions
--------------------------

The models forced the decisions below. Each has a line in the design review.

* The commit request crosses into clk only after every shadow write taken
  before the COMMIT write has reached its node. The model shows that the
  delay must cover the nodes that such a word still has to pass, and fails
  at a delay of 0. The spine waits 24 ring cycles, more than the 16 that the
  eight slice nodes take (R1).
* The ring side raises a new commit request only while it sees the
  acknowledge low. Otherwise a ring reset in the return phase of one commit,
  followed by a new commit, lets the old acknowledge complete the new commit
  without a copy (M2).
* A ring reset while the request is high keeps the request and the shadows
  until the clk side acknowledges or is in reset (R3). When clk is in reset,
  both sides end at reset values and the commit is cancelled, which the
  model accepts.
* After a reset of clk alone the active configuration has its reset values,
  and a pending commit is carried out again (R5).
* A beat with rast_last and no valid lane begins and ends an empty tile when
  no tile is open. If it were ignored, the scheduler would wait for that
  tile's lines forever (R2).
* The done report of an end marker leaves only after every earlier write of
  its slot is in the tile buffer. The slice's delay line of 7 cycles has 2
  cycles of margin at BLEND_PIXELS = 2 (the model passes at 5 and fails at
  4).
* At BLEND_PIXELS = 1 the stage table admits a hazard that no forwarding
  rule covers (M1). Quads must retire on a fixed grid of four cycles from
  reset, so that two reads of one word are 4 or at least 8 cycles apart.

7 Release 1.2
=============

7.1 Change
----------

Release 1.1 is signed off, and its RTL stays frozen. Release 1.2 adds to the
slice the constant blend factors of the common blend APIs (CONSTANT_COLOR,
ONE_MINUS_CONSTANT_COLOR, CONSTANT_ALPHA and ONE_MINUS_CONSTANT_ALPHA, factor
codes 11 to 14) and one blend constant, the slice register BLEND_CONSTANT at
ring address 0x0C. Code 15 stays reserved. BLEND_CONSTANT is a shadow register
like BLEND n and CLEAR n, and the copy marker of a commit copies it into its
active copy. A quad uses the constant that is active at its retire, as it
does its blend state. In release 1.1 codes 11 to 14 give the factor 0, and
0x0C reads 0 and ignores writes.

The factors, the register and their ordering rules are specified in the
interface specification, sections 6.3, 8.2 and 9. The logic and its size are
given in the slice microarchitecture, sections 3.3, 3.4, 7 and 9. The change
adds about 160 flops to each slice, and every new flop is a scan flop in a
chain of its own clock domain. The top's RTL, the spine and the slice's pins
do not change, so the floorplan, the pins and the slice port budgets are
those of release 1.1.

7.2 ECO
-------

The slice is changed by a functional ECO on its routed release 1.1 database,
so release 1.1 stays buildable and signed off from the same checkout. The
RTL, reference model and testbench changes of release 1.2 are kept as the
release 1.2 patch in eco/, which make applies to a copy of the release 1.1
sources. The ECO stage starts from the routed slice database that make
rebuilds from the frozen sources.

A constant factor changes the next state of every product register bit, so a
cut at the changed registers would rebuild the 16 multipliers (design review
E1). The patch is therefore cut at nets that both netlists share: the 128
factor bits at the multiplier operands, the data inputs of the ring output
register, and the outputs of the release 1.1 registers that the new logic
reads. Codes 11 to 14 give the factor 0 in release 1.1 and 0x0C reads 0, so
the patch joins its terms to the factor bits and to the read-back data by OR,
and no start cell is removed. The factor bits have no names in the flat
netlist of release 1.1, so each is found by simulating that netlist against
the release 1.1 factor, at the net where the select ends. Where synthesis
merged an inverter of a factor bit into its multiplier, that bit is cut at
the inverted net.

The factor select is a module of its own in the release 1.2 RTL. The
resynthesis of that RTL, which the proofs read, is flat and builds its
operators as release 1.1's synthesis did, so that the multipliers that the
ECO keeps pair with its own.

The ECO round runs the steps below in order.

1. The new and resized cells are placed with the start cells locked.
2. The scan chains are restitched.
3. Setup and hold are repaired in both modes at SS and FF.
4. The design is legalized with the start cells locked.
5. The changed nets are routed incrementally.
6. Filler is inserted, and the slice's views are written again.

Hold is repaired before the route because the 32 new paths from the
BLEND_CONSTANT shadow to its active copy run from ring_clk flops to clk flops.
In mode shift both trees carry scan_clk and the ring_clk tree arrives early,
so these paths need hold buffers, which must be legalized and routed with the
rest (design review E3). The final netlist is proved equal to the
resynthesized patched RTL.

7.3 Sign-off and verification
-----------------------------

rop_slice_eco1 and rop_top_eco1 are the sign-off configurations of release
1.2. Each includes the locked limits of its name, which equal those of its
base level, and holds a [frozen] table against the release 1.1 database of its
level. The slice keeps its pins, pin order and outline, and no start cell
moves or is removed except those listed with a reason. The top keeps its
netlist, placement, clock tree and wiring. Its start is release 1.1's routed
top before the fill of its final stage, because release 1.2's top layout is
release 1.1's, and an own check holds the two equal. Flat timing, the slice port budgets
in all eight contexts, the scan shift simulation, the flush latency and the
throughput are run again on the design after the ECO.

Both testbenches gain the four factors on color and alpha against the
reference model, the read-back and reset of 0x0C, a write refused while a
commit is pending, and a commit at a tile boundary while quads of the
previous tile are still in flight, which must blend with the old constant.
The runs that cover each finding of the release 1.2 review are listed in the
design review, section 4.

8 Release 1.3: 950 MHz grade
============================

8.1 Targets
-----------

Release 1.3 is a speed grade of release 1.2's function with clk at 950 MHz
(1.052 ns), built afresh from synthesis at both levels. Release 1.2.1 stays
as it is, and rop_slice_950 and rop_top_950 are the grade's configurations.
The targets that change are listed below. Every other target of this
specification holds as written, the port budgets in picoseconds among them.

+------------------------------+-------------------------+----------------------------+
| Target                       | 850 MHz releases        | 950 MHz grade              |
+==============================+=========================+============================+
| clk period                   | 1.176 ns                | 1.052 ns                   |
+------------------------------+-------------------------+----------------------------+
| Uncertainty, setup and hold  | 35 ps and 10 ps         | 35 ps and 10 ps            |
+------------------------------+-------------------------+----------------------------+
| L2 port budget               | 765 ps (65%)            | 765 ps (72.7%)             |
+------------------------------+-------------------------+----------------------------+
| Rasterizer and tile list     | 590 ps (50%)            | 590 ps (56.1%)             |
+------------------------------+-------------------------+----------------------------+
| Shader links                 | 470 ps (40%)            | 470 ps (44.7%)             |
+------------------------------+-------------------------+----------------------------+
| Ring, every port in shift    | 50% of 10 ns            | 50% of 10 ns               |
+------------------------------+-------------------------+----------------------------+
| Register file at full access | 1.0 mW                  | 1.12 mW                    |
+------------------------------+-------------------------+----------------------------+
| Flush latency                | 9 cycles in every slice | equal in every slice, at   |
|                              |                         | most 10                    |
+------------------------------+-------------------------+----------------------------+
| Slice utilization            | 53% at RTL freeze       | 53% at the grade's RTL     |
|                              |                         | freeze                     |
+------------------------------+-------------------------+----------------------------+
| SLVT cells, each level       | at most 32%             | at most 32%                |
+------------------------------+-------------------------+----------------------------+

The sustained rate stays 16 pixels a cycle (15.2 Gpixel/s), and the cell
ceilings (46,000 a slice, 32,000 of the top's own), layers, channels, scan
chains, clock gating and modes are those of release 1.2.

8.2 Port timing
---------------

The budgets keep their picoseconds, because the L2 slice still sits across
the shader array and a neighbour's timing does not shrink with this block's
clock. The time left inside the block at 1.052 ns, less 35 ps of setup
uncertainty, is given below.

+--------------------------+-------------+----------------+----------------+
| Ports                    | Budget      | Inside, 850 MHz| Inside, 950 MHz|
+==========================+=============+================+================+
| l2_*                     | 765 ps      | 376 ps         | 252 ps         |
+--------------------------+-------------+----------------+----------------+
| rast_*, tile_*           | 590 ps      | 551 ps         | 427 ps         |
+--------------------------+-------------+----------------+----------------+
| sh*, top and slice sides | 470 ps      | 671 ps         | 547 ps         |
+--------------------------+-------------+----------------+----------------+

At 850 MHz l2_ready reached the load enables of the 538 L2 output registers
and the FIFO pointers through a buffer tree about 220 um wide, about 306 ps
in flat timing, so it cannot close in 252 ps as built. The grade's spine
has the output stage of section 8.3 instead. The shader inputs took 554.9
ps on the top's side and 459.4 ps on the slice's at 850 MHz, which leaves
about 38 ps at the faster clock, so the slice's budgets are derived again
from the grade's own eight contexts (rop_slice port budgets, section 5) and
the slice's side of sh_* inputs is a closure target.

8.3 L2 output stage
-------------------

The L2 register of release 1.2 becomes a stage of two line entries at the
L2 pins. The stage takes a line whenever it is not full, from the FIFO head
or straight from the arriving line, so every entry enable and every FIFO
control depends on registers alone. l2_ready moves only the read select,
l2_valid and the full flag. Each pin is driven by one 2:1 mux between the
entries under a registered select, kept in 17 copies of 32 bits each so that
no copy drives more than 32 muxes. The protocol at the pins is unchanged.

+---------------------+-------+------------------------------------------------+
| Register            | Bits  | Function                                       |
+=====================+=======+================================================+
| stage_entry         | 2x538 | line entries, address and data                 |
+---------------------+-------+------------------------------------------------+
| stage_write_ptr     | 1     | entry that the next line takes                 |
+---------------------+-------+------------------------------------------------+
| stage_select        | 17    | entry at the pins, one copy for 32 bits        |
+---------------------+-------+------------------------------------------------+
| l2_valid            | 1     | a line is at the pins                          |
+---------------------+-------+------------------------------------------------+
| stage_full          | 1     | both entries hold a line                       |
+---------------------+-------+------------------------------------------------+

A line reaches the pins at edge 9 of the flush (section 2.4) when the FIFO
is empty, as before. The stage counts as part of the output FIFO in the
scheduler's reservation, which grows from 8 to 10 credits, one for each
line of the FIFO and of the stage. A credit returns once its line has left
the stage, seen a cycle later as a move of the select, so that l2_ready
reaches no credit flop. A credit then returns 16 cycles after its read, and
9 credits keep one read every two cycles. The latency monitor still measures
to the edge at which a line first shows at the pins, and its age queue holds
16 reads, since up to 10 can wait between the row 3 request register and the
pins.

8.4 Threshold voltages
----------------------

Synthesis maps to LVT cells. Repair at the slice may take SLVT combinational
cells on paths that are short of setup, and the top may use LVT and SLVT
cells alone, since an RVT buffer is about a fifth slower. Flops, latches,
clock gates and clock-tree cells stay LVT at both levels, because an SLVT
flop launches earlier and takes about 7 ps of hold from its scan hop at FF,
against margins of 7 to 8 ps. Hold repair in both modes at FF follows every
setup repair in the flow. The share of SLVT cells must stay at or below 32%
at each level.

8.5 Outline
-----------

The slice keeps its height of 77.760 um (9 x 8.64 um), so that the mirrored
rows keep their track grid, and every pin keeps the layer and height that it
has in release 1.1. Its width comes from the grade's measured area by the
method of section 2.6: the synthesized netlist at 1.052 ns has 2,613.8 um2
of cells with every flop at the size of its scan twin, 218.7 um2 of hold
room for 600 register-file pins and 1,357.7 um2 of macros, 4,190.2 um2 in
all, which at 53% and 77.760 um gives 101.67 um, rounded up to the 0.432 um
step. The top die widens by twice the slice's growth of 3.024 um, with its
channels, strips and spine as before. The grade's south strip holds the
output stage, so both strips keep their 25.92 um at 42% of cell area
instead of 40%.

+-----------+---------------------+-----------+---------------------+-----------+
| Level     | Release 1.2         | Area      | 950 MHz grade       | Area      |
+===========+=====================+===========+=====================+===========+
| rop_slice | 98.928 x 77.760 um  | 7,692.6   | 101.952 x 77.760 um | 7,927.8   |
|           |                     | um2       |                     | um2       |
+-----------+---------------------+-----------+---------------------+-----------+
| rop_top   | 246.510 x 388.800   | 95,843.1  | 252.558 x 388.800   | 98,194.6  |
|           | um                  | um2       | um                  | um2       |
+-----------+---------------------+-----------+---------------------+-----------+

The top's floorplan scripts place every object by query, so the slices, pins
and strips follow the new width. At this width the grid stops the M6 straps
that meet a shader pin on the east edge 0.07 um short of it, and the grade
cuts those straps back to 0.4 um inside the edge.

8.6 Power and IR drop
---------------------

Dynamic power rises with the clock by about 12%, and the register files are
taken at 1.12 mW each at full access. From release 1.2's figures the
slice's drop is estimated near 0.44% against its share of 0.5%, the top's
near 2.3% against 2.5%, and their sum near 2.7% against 3% a rail. The
shares of 0.5% and 2.5% are kept. Where the slice's own drop nears its
share, its straps are made denser and the top's grid follows.

8.7 RTL freeze
--------------

The grade's RTL is release 1.2's RTL with the patches of grade950/ applied
after release 1.2's (make g950-sources). It is frozen with the L2 output
stage of section 8.3, grade950/rop_top_950_rtl.patch, which changes
rop_flush_gather.sv and rop_tile_scheduler.sv and leaves the slice's RTL as
in release 1.2. The outlines of section 8.5 are fixed with it, and join the
grade's configurations as die-size goals.
