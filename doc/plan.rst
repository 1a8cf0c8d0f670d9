..
   ------------------------------------------------------------------------
   plan.rst                   Specification, floorplan and clocking
   ------------------------------------------------------------------------

==================
Dinslaken-CSR plan
==================

1 Design
========

Dinslaken-CSR builds a compressed sparse row (CSR) graph and a
degree-bucket renumbering from an edge list, one window of 8,192 vertices
at a time. The host streams the edges of a window twice over a 512-bit
AXI4-Stream port, eight edges a beat. The builder counts out-degrees in the
first pass and places the destinations in the second, and it writes the
row pointers, the column array and the new-ID map through two AXI4 write
ports. The edge port takes 64 bytes a cycle, the builder's part of the
bandwidth of its HBM stack, and this sets the clock at 1.0 GHz.

Eight slices each own 1,024 consecutive vertices of the window. A slice
holds the degree counts, the combining buffer and the map of its vertices.
The top holds the ingress with an 8x8 crossbar, the dispatch and the slice
clock enables, the combine logic for the slice and bucket bases, the two
write ports and the head of the register ring.

The results, the ports and registers of both levels, the ordering rules
and the resets as seen at the ports are defined in the interface
specification. The builder is implemented in ASAP7, with the slice
hardened once and placed eight times in the top. The cell counts, areas,
lengths and budgets in the tables below are planned. Figures that the
text quotes from runs, such as the synthesis results of section 3, are
measured, and the run records give them with their runs. Figures that
rest on the typical-only macro models are estimates.

2 Levels, clocks, modes and resets
==================================

The names in the table are used by the sign-off limits and must not
change.

================ ===================== ===================================================
item             name                  value
================ ===================== ===================================================
hardened level   ``csr_slice``         eight instances ``u_slice_0`` to ``u_slice_7``
top level        ``csr_top``           signed off with the slices as hardened blocks
core clock       ``clk``               1.0 GHz in ``func``, 10 ns in ``shift``
ring clock       ``ring_clk``          100 MHz, asynchronous to ``clk``
modes            ``func``, ``shift``   ``shift`` holds ``scan_en`` and ``test_mode`` at 1
core reset       ``rst_n``             active low, ``clk`` domain
ring reset       ``ring_rst_n``        active low, ``ring_clk`` domain
================ ===================== ===================================================

Both resets are asynchronous at the top's pins and synchronous everywhere
inside the levels, because the ASAP7 scan flops have no asynchronous reset.
Section 6 gives their effect and their minimum lengths.

3 Units and pipeline
====================

The slice is planned at 24,000 cells and the logic of the top at 17,000
cells. The bucket count moves the slice size most, and throughput does not
depend on it. Trial synthesis of the slice gave 21,355 cells with 16
buckets, 24,128 with 24 and 27,139 with 32, so ``BUCKETS`` is 24. The top
synthesizes to about 40,100 cells, most of them in the two drain chains,
against its plan of 17,000 and its ceiling of 34,000 planned cells
(the run records give the figures and their runs).

The table gives the units of the slice.

=================== ================================================================ ========
unit                function                                                         cells
=================== ================================================================ ========
input buffer        12 entries, one word out a cycle, one ``in_credit`` per entry       1,800
degree counter      four banks, forwarding, write queues, bank clear                    3,200
scan                prefix sum of the counts, local offsets, slice total                2,000
renumber            thresholds, 23 bucket comparators, bucket counts, bases             8,500
                    and cursors, map rows, row-pointer lines
scatter             cursor fetch and increment, position                                2,500
combining buffer    64 entries, tags, lane valids, data banks                           4,000
drain               column, row-pointer and map lines onto ``dr_``                      1,000
ring node           ring hop, slice registers, handshake into the core domain           1,000
total                                                                                  24,000
=================== ================================================================ ========

The table gives the units of the top.

=================== ================================================================ ========
unit                function                                                         cells
=================== ================================================================ ========
ingress             512-bit beat register, lane checks, 8x8 crossbar, a 4-entry         5,000
                    queue for each slice
spine channels      two register stages each way on each channel, credit counters       3,000
combine             slice bases, bucket bases, ``row[8192]``                            2,000
write ports         one drain chain per row, AXI4 AW, W and B, outstanding counters     5,500
control             window sequencer, slice clock gates and enables, ring head,         1,500
                    reset synchronizers
total                                                                                  17,000
=================== ================================================================ ========

3.1 Pass one
------------

An edge takes four stages in pass one: input register, bank read,
count + 1 and bank write. The counter of vertex ``v`` (``g[9:0]``) lies in
bank ``v[1:0]`` at row ``v[9:2]``, as a 64-bit word with the count in bits
63 to 32 and the cursor in bits 31 to 0. An edge whose vertex matches an
older operation still in the pipeline or in a write queue skips its bank
read and takes the newest value from there. A forwarded increment
completes in one cycle, and a run of one vertex runs at one edge a cycle.

The banks are single-port macros. A read wins over a write, and a write
that meets a read waits in the two-entry queue of its bank and is written
in the bank's next cycle without a read. With interleaved sources such as
0, 2, 4, 6 (one edge each) each write meets the next read on its bank and
goes to the queue, and the queue empties in the following cycle, when the
reads move to the other bank. The slice still accepts one edge a
cycle. The input is held for a cycle only when the queue of the bank that
it would read is full.

3.2 Pass two
------------

Pass two fetches and increments the cursor with the same forwarding and
queues, and writes ``{0, cursor + 1}`` back, so all counts are zero again
when the window ends. An edge runs through six stages: input register,
cursor read, position, tag read, compare and allocate, and masked bank
write. Without contention an edge captured in the slice input register in
cycle 0 is written into its data bank no later than cycle 6, at most seven
cycles. The six stages leave one cycle for the input buffer.

The position is the slice base plus the cursor, 31 bits wide, and a larger
value sets ``SLICE_STATUS.OVERFLOW``. The line number ``p[30:3]`` (28 bits)
is kept whole as the tag, and ``p[8:3]`` selects one of the 64 entries.
Tags are held in the 64x28 macro, lane valids in flops and data in four
64x64 macros with masked writes, lanes 2k and 2k + 1 in bank k. An edge
whose line equals the line of the edge before it compares against a held
copy of the tag and skips the tag read, so the tag macro has a free cycle
for the allocation write. Eviction and full lines follow the interface
specification, section 6.3.

3.3 Scan and bucket binning
---------------------------

After the END of pass one the scan walks the 1,024 vertices in order, one
a cycle. It adds each count into a running exclusive prefix sum, and in
the same sweep it bins each vertex into its bucket by comparing its count
with ``THRESH`` (interface specification, section 1.1) and keeps the
bucket counts. The scan writes the local offset into the cursor half of
the vertex's counter word and the bucket into the count half. One vertex
a cycle needs only one set of 23 comparators, and the scan takes about
1,030 cycles. The slice total goes to the top on ``sum_`` when the sweep
ends.

3.4 Bucket exchange
-------------------

The combine adds the eight totals into slice bases, sends each slice
ROWBASE and then BASE with its slice base, and writes ``row[8192]``. The
slice answers each BASE with one count on ``sum_``. The BASE of the slice
base is answered with the count of bucket 0, and the BASE of bucket ``b``
with the count of bucket ``b`` + 1. The BASE of the last bucket is not
answered and starts map writing.

A slice therefore has at most one ``sum_`` word outstanding, and ``sum_``
needs no flow control. The combine holds one register per slice. Once all
eight registers hold the count of bucket ``b``, it forms
``WINDOW_BASE + bucket_base(b, s)`` for each slice, adds the eight counts
to its running sum and sends the eight BASE words. Because it forms and
sends them one a cycle, each of the 24 round trips takes about 18 cycles
and the exchange about 450 cycles, counted from the write of
``row[8192]`` to the first row-pointer line (1,053 and 1,503 cycles after
the end of pass one in a measured window).

3.5 Map writing
---------------

The BASE of the last bucket starts a sweep over the 1,024 vertices, one a
cycle. Each vertex takes its bucket from the count half of its counter
word, which the sweep then clears, so a ``THRESH`` write after the scan
leaves the map unchanged (interface specification, section 6.5). Its new
ID is the base of its bucket plus the cursor of that bucket, which counts
up in vertex order. Every four IDs are written as one row of the 256x128
macro. The same read gives the row pointers, ROWBASE plus the local
offset, eight to a line, and these leave as row-pointer lines. After the
sweep the map is read back two rows to a line and drained as map lines.
The sweep waits while the drain has no credit.

A slice sends 128 row-pointer lines and 128 map lines. The four slices of
a row drain through one write port at one line a cycle, so map writing
takes at least about 1,024 cycles.

4 Memories
==========

Each slice holds the ten macros in the table, about 5,240 um2 in all.

===================== ========= ===================== ============== ============
function              per slice macro                 size (um)      area (um2)
===================== ========= ===================== ============== ============
degree-counter banks  4         ``fakeram_256x64``    16.72 x 42.0        2,809.0
new-ID map            1         ``fakeram_256x128``   16.72 x 84.0        1,404.5
combining data banks  4         ``fakeregfile_64x64`` 8.36 x 28.0           936.3
combining tags        1         ``fakeram7_64x28``    14.63 x 6.0            87.8
total                 10                                                  5,237.5
===================== ========= ===================== ============== ============

The data banks have separate read and write ports and a write mask. Each
macro sits behind a wrapper that keeps its enables low in any cycle
without an access, and an assertion in the wrapper checks this in all
runs. All pins of a macro lie on one long edge, on M4. The project keeps
a behavioural model of each macro for simulation.

The kit gives these macros a typical Liberty view only. Their timing
carries the derate of section 8.1, and the figures that depend on them
are estimates.

5 Window sequence
=================

The phases of a window are defined in the interface specification,
section 3. The table gives their planned length, with ``E`` the number of
edges in a pass and each beat holding one edge for each slice.

==== ============== ========================================================
no.  phase          planned length in ``clk`` cycles
==== ============== ========================================================
1    pass one       ``E`` / 8
2    scan           about 1,030
3    slice bases    about 12
4    bucket bases   about 450 (24 x 18)
5    map writing    at least about 1,024, set by the write ports
6    pass two       ``E`` / 8 with sources in order, less with random order
7    flush          up to 256 lines on each write port
8    done           until the last B response
==== ============== ========================================================

6 Resets
========

6.1 Reset paths and effect
--------------------------

Each reset pin passes a two-flop synchronizer in the top and two
distribution registers to the slices, which register it once more. A
third synchronizer brings ``ring_rst_n`` into the ``clk`` domain, where
the write ports detect the power-on reset as both resets low together. In
``test_mode`` the synchronizers are bypassed and the pins drive the
resets directly.

The table gives what each reset clears inside the levels. The behaviour at
the ports is that of the interface specification, section 7.

======================== =========================================== ========================================
reset                    clears                                      keeps
======================== =========================================== ========================================
``rst_n`` alone          core domains of the top and the slices,     ring domain, an open AW or W handshake
                         window aborted, then a bank clear of 256    until it completes, outstanding-write
                         cycles in each slice                        counters, slice clocks running
``ring_rst_n`` alone     ring hops, node requests, ``wake``, the     registers and the core domain
                         word in flight
both (power-on)          everything, including the write ports'      nothing
                         valids and outstanding counts, with no
                         handshake finished
======================== =========================================== ========================================

A slice drops ``busy`` only after its bank clear. ``STATUS.READY`` rises,
and the core sides of the ring nodes begin to serve, once all slices have
dropped ``busy`` once after the reset.

6.2 Minimum lengths
-------------------

The core reset must reach the last slice register and then be held long
enough that no word or credit launched before it survives at either end
of the spine. The table derives its minimum.

========================== ============ ==================================================
term                       clk cycles   reason
========================== ============ ==================================================
synchronizer               2            two flops at the pin
distribution               2            two registers from the top to the slices
slice input register       1            the slice registers ``rst_n`` once more
spine and pipelines        8            the credit loop of section 8.4
margin                     3
minimum of ``rst_n``       16
========================== ============ ==================================================

The ring reset passes the same synchronizer and distribution stages as the
core reset. It holds no credit loop, and a word in flight may be lost, so
it needs to clear one hop per node after those stages, as the table derives.

========================== ============ ==================================================
term                       ring cycles  reason
========================== ============ ==================================================
synchronizer               2            two flops at the pin
distribution               2            two registers from the top to the slices
slice input register       1            the slice registers ``ring_rst_n`` once more
node                       1            one hop register in each node
margin                     2
minimum of ``ring_rst_n``  8
========================== ============ ==================================================

For the power-on reset both pins are low together for at least 8
``ring_clk`` cycles and at least 16 ``clk`` cycles. The 16 ``clk`` cycles
are needed because the power-on detection sees ``ring_rst_n`` through a
separate synchronizer in the ``clk`` domain. At the nominal clocks the eight
``ring_clk`` cycles (80 ns) are the longer.

7 Clock gating
==============

Each slice clock comes from one of eight gates in the top, placed beside
the clock root. The enable of slice ``s`` is high while any of the
following holds:

* ``rst_n`` is low,
* the dispatch holds work for the slice (its queue is not empty, or the
  combine has a word for it),
* a word to the slice is in flight (its credit count is below 12),
* a ``dr_credit`` to the slice is owed,
* ``busy`` of the slice is high as seen in the top,
* ``wake`` of the slice is high after its synchronizer in the ``clk``
  domain.

A slice holds ``busy`` high while its input buffer, pipeline or write
queues hold work, from the END of pass one until its last map line has
left, during the bank clear, flush and drain, and while the core side of
its ring node sees ``req`` or drives ``ack``. ``busy`` is 1 in reset. The
test enable of each gate is ``scan_en``, so all gates are open in
``shift``.

Inside each level, synthesis places a clock gate (ICGx1 or larger) on
each register bank with an enable, toward the gating target of section 11.

8 Clocking and timing budgets
=============================

8.1 Corners and margins
-----------------------

Both levels are timed with the margins in the table.

============================== ==============================================
item                           value
============================== ==============================================
setup corner                   SS, 0.63 V, 100 C
hold corners                   SS and FF
uncertainty                    30 ps setup, 8 ps hold
on-chip variation              5% early and late, on cells and nets
typical-only macros            10% derate
port drivers and loads         ``BUFx4_ASAP7_75t_L``, 10 fF
============================== ==============================================

8.2 Clock tree
--------------

The ``clk`` pin of the top is on the north edge above the channel between
slices 1 and 2, and reaches the centre of the spine on M7. The root and
the eight slice clock gates sit there. Each gate drives a balanced trunk
to the ``clk`` pin of its slice. The farthest pins are about 260 um along
the spine and 40 um across it from the centre, so a trunk is at most about
300 um. The tree inside the slice is the same in all eight copies, and the
top balances its eight trunks to one delay.

Inside the slice, clock gates and leaf buffers of about equal delay hang
from taps, and the tree is built on estimated wires. Once the slice is
routed and extracted, its clock cells change threshold flavour before
the ECO. The cells above the latest registers are sped up and those
above registers more than 45 ps before the latest are slowed. A cell
above a macro's clock is never slowed, because the counter banks' read
paths need their early clock.

The insertion delay from the top's ``clk`` pin to any slice flop has the
budget in the table at all corners.

================================= ==============
part                              budget (ps)
================================= ==============
top: pin, root, gate and trunk    250
slice: ``clk`` pin to its flops   250
held back                         100
total                             600
================================= ==============

The skew over all core registers of both levels must stay within 100 ps.
Skew is the spread of clock arrival at one corner, the latest late
latency less the earliest. The on-chip variation of the branches that
two registers do not share is a timing margin and is carried by the
slack of the paths between them. The top's registers therefore hang from
leaf trees balanced to the slice flops, about 500 ps after the pin, and
not to the slice pins.

The trunks and the top's tree are balanced at the clock tree stage on
estimated wires, which are off by up to 40 ps once the top is routed.
After routing, the tree's cells change threshold flavour on the
extracted parasitics, which changes their delay and no wire. The
trunks are brought within a few ps of the median arrival at the slice
pins at SS and at FF together, since SLVT and RVT cells change their
delay by different shares between the corners. The top's earliest
registers are then slowed until none lies more than 85 ps before the
latest slice flop. The hold ECO follows.

The stack controller's clock is balanced to the mean arrival over both
levels, which lies about 28 ps after the top's own mean because the
slice flops outnumber the top's. A top register or clock gate that a
stack input reaches therefore has less time than the top's own
constraints give it, and a gate, which checks its enable one cell ahead
of its registers, has the least. The same trim step counts the stack
inputs from an estimate of the mean over both levels and slows the
clock branch above each such register or gate until it has 25 ps of
setup slack, as long as its registers stay 15 ps under the latest slice
flop.

The terms of each slice enable are registered one cycle ahead beside the
gate, on a leaf balanced like the other top registers, while the gate
itself is clocked near the root. The path from those registers to the gate
has the period less the latency difference, about 480 ps at SS, so the
logic between them is kept shallow.

``ring_clk`` has a separate tree without a latency target. Its balance
takes in the eight slices' ``ring_clk`` pins with the top's ring
registers, because the ring words pass straight from one slice into the
next. It meets ``clk`` only at two-flop synchronizers (``req``, ``ack``, ``wake`` and the
power-on detection), whose paths are bounded by a maximum delay that
ignores clock latency.

8.3 Port budgets
----------------

Port delays are counted from the mean clock arrival at the level's
registers. Both levels' registers have one mean arrival, so a path
between a top register and a slice register has the whole 1,000 ps
period, which the slice pin divides. At a slice input the top takes
550 ps and the slice 450 ps, and at a slice output the slice takes 550 ps
and the top 450 ps. The table gives the external delay of each port.

========================================== ============== ================
ports                                      level          external delay
========================================== ============== ================
``edge_`` inputs, write-port inputs        ``csr_top``    450 ps
``edge_tready``, write-port outputs        ``csr_top``    500 ps
``ring_in_``, ``ring_out_``                both           4 ns
``clk``-domain inputs                      ``csr_slice``  550 ps
``clk``-domain outputs                     ``csr_slice``  450 ps
========================================== ============== ================

No path runs from one slice to another, and none crosses the spine in one
cycle.

The slice's timing views take their arcs with an ideal edge at each
input. Each data input of a view therefore carries a ``max_transition``
of 200 ps, which the top's slew repair meets. The clock inputs carry no
such limit. The top's constraints set no ``max_transition`` in either
mode, and the sign-off limit on clock slew covers the clock pins of
registers at the typical corner, not the sixteen clock pins of the slices
(``clk`` and ``ring_clk`` of each). The edge at those pins is judged only
by the flat timing over both levels, which reads each slice's netlist and
parasitics and therefore sees a slow edge as latency, skew and slack.

Each output arc of a view is the latest path to that output, because
``write_timing_model`` writes the maximum arrival. At FF this is up to
21 ps later than the earliest path that flat timing finds, so the fast
view alone overstates the hold slack of paths from a slice into the top
(slice 3's ``dr_data[218]``: 203.8 ps from the view, 182.3 ps flat).
The top's hold ECO therefore derates the slices' arcs early to 0.88, and
the flat timing script over both levels judges these paths. A user of
the views must allow the same margin at the slice outputs.

8.4 Credit loop of the spine
----------------------------

Each channel between the top and a slice has two register stages in each
direction, for near and far slices alike, so words and counts of all eight
slices arrive in step. Credits replace all ready signals on the spine.
The table counts the input credit loop.

=============================================== ==========
step                                            cycles
=============================================== ==========
dispatch register                               1
spine stages to the slice                       2
slice input register                            1
input buffer                                    1
``in_credit`` output register                   1
spine stages back                               2
loop                                            8
=============================================== ==========

The 12 input entries cover the 8-cycle loop at one word a cycle and leave
4 entries to absorb stalls in the slice without stopping the dispatch. The
4-entry queue for each slice in the top keeps a one-cycle stall in one
slice from holding the beat for all eight.

9 Floorplan
===========

9.1 Slice
---------

The slice core is a 3:2 rectangle at 54% starting utilization, counted as
cells and macros over the core at the first floorplan. The table derives
its size from the planned area.

==================================== ========================
item                                 value
==================================== ========================
standard cells after scan            about 4,300 um2
macros                               5,237.5 um2
cells and macros                     about 9,540 um2
core area at 54%                     about 17,700 um2
core at 3:2                          about 162 x 108 um
==================================== ========================

The flow computes the core from the synthesized area, so the figures move
with synthesis.

The slice is drawn with the long edge facing the spine to the south. That
edge holds the ``in_`` pins on its west half and the ``dr_`` pins on its
east half, with ``sum_``, ``busy``, the credits, ``clk``, the resets and
the test and core scan pins. The ring and its scan chain enter on the west
short edge and leave on the east one. Pins are on M4 and M5.

The degree-counter banks stand in two facing pairs against the north
edge, with their pins toward a logic channel between the two macros of
each pair. The new-ID map stands against the west short edge. The four
data banks and the tag macro stand against the east half, close to the
``dr_`` pins, because the 256-bit lines leave from there. Congestion is
expected around the data banks, where the lines merge under eight lane
valids.

9.2 Top
-------

The top places two rows of four slices about a horizontal spine,
``u_slice_0`` to ``u_slice_3`` in the upper row from west to east and
``u_slice_4`` to ``u_slice_7`` below them. The lower row is mirrored about
the x axis, so its spine edge faces north. Channels between slices are at
most 10 um wide and hold no logic. The spine is about 80 um high and holds
all top logic. From the slice cores alone the top is about
4 x 162 + 3 x 10 = 678 um wide and 2 x 108 + 80 = 296 um high, and the
slices' boundary margins add to this.

About 1,300 signals run along the west end of the spine: eight 45-bit
input channels, eight 33-bit ``sum_`` channels, two drain chains of about
300 bits, scan and control. They run on M2, M4 and M6, which offer about
2,200, 1,670 and 1,250 tracks across 80 um, so about a quarter of the
tracks are used.

The ports other than ``clk`` are on the west edge, on M4 and M6, spread
over the spine and the west ends of the two rows. The ingress register,
the crossbar and the write ports sit at the west end of the spine. The
table counts the west-edge pins.

===================================================== ==========
group                                                 pins
===================================================== ==========
edge stream                                           579
write ports ``wr0_`` and ``wr1_``                     716
ring                                                  94
scan                                                  83
``ring_clk``, resets, ``test_mode``                   4
total                                                 1,476
===================================================== ==========

The west edge is about 296 um long and has about 6,170 M4 and 4,620 M6
tracks, so the pins take about one track in seven.

10 Layers and power grid
========================

10.1 Layers
-----------

The table gives the layers of each level.

============== ================== ====================================================
level          signal layers      power
============== ================== ====================================================
``csr_slice``  M1 to M5           M1 and M2 rails, M6 straps that carry the supply pins
``csr_top``    M1 to M7           M7 joins the slices' M6 straps, M8 and M9 mesh
============== ================== ====================================================

The bumps form one array at 50 um pitch over the whole outline of the
top, with VDD and VSS alternating in a checkerboard. Each bump feeds the
M9 strap below it.

10.2 IR drop
------------

The specification allows a static drop of 3% on each rail at 1.25 times
full-load power. Sign-off computes the drop at the workload's power,
where the budget is 3% / 1.25 = 2.4%. The drops of the two levels add, so
the budget is divided as 0.5% inside the slice and 1.9% in the top.

For the drop, each macro is counted at the figure in the table. Sign-off
adds the figure in the last column to each instance's Liberty power. The
kit's Liberty already gives each macro clock pin 2.69 mW at 1 GHz and
0.13 mW of leakage.

======================= ====================== ======================
macro                   figure for IR          added in sign-off
======================= ====================== ======================
``fakeram_256x64``      4 mW                   1.2 mW
``fakeram_256x128``     4 mW                   1.2 mW
``fakeregfile_64x64``   1 mW                   none
``fakeram7_64x28``      1.5 mW                 none
any disabled macro      0.3 mW
======================= ====================== ======================

The 64x64 and 64x28 get nothing, because their Liberty power already
exceeds their figure. A project script (``scripts/ir_drop.tcl``, run by
``make ir-drop``) computes the drop on the specification's basis (1.25
times full load, each macro at its figure in the table) and draws the IR
maps.

11 Power targets
================

The power figures come from three bench runs. The full-load run is pass
two of the last window of the workload, between the bench's lines
``FIGURE full_load_start_ns`` and ``FIGURE full_load_end_ns``. The idle
run keeps both clocks running with no edges, after configuration. The
two-slice run feeds two slices at the full rate of a slice and nothing to
the other six, whose clocks are then gated in the top.

The table gives the targets.

============================================ ======================================
target                                       limit
============================================ ======================================
idle standard-cell power                     at most 15% of full load
two-slice standard-cell power                at most 40% of full load
flops behind a clock gate                    at least 95% at each level
SLVT cells                                   at most 28% at each level
macro enables                                low in any cycle without an access
============================================ ======================================

LVT is the main threshold flavour and has no limit.

12 Scan
=======

Scan is full scan with the ASAP7 SDFH flops, and each chain holds one
clock domain. The chains are those of the interface specification,
section 8. The table gives their content.

============ ============ ==============================================================
chains       clock        content
============ ============ ==============================================================
0 to 31      ``clk``      four core chains of each slice, about 1,250 flops each
32 to 39     ``clk``      core chains of the top
40           ``ring_clk`` ring domains of slices 0 to 7 in ring order, then of the top
============ ============ ==============================================================

A lockup latch stands where a chain passes between the top and a slice.
The ring chain's latches are in the RTL of the top, in front of each
slice's ring chain input and behind slice 7, and the flow moves them into
the spine. The ring chain enters at slice 0 and ends in the top's own
ring-domain flops, which the flow stitches between the last latch and
``scan_out[40]``. Both
clocks shift at 10 ns.

13 Verification
===============

13.1 Model and testbench
------------------------

The Python reference model (``model/csr_model.py``) takes an edge list for
each pass and the configuration. It returns the row pointers, the column
array, the new-ID map, the status and the memory image that the write
ports must produce. The model generates the bench's cases into
``tests/cases/``.

The self-checking testbench ``csr_tb`` drives ``csr_top`` as ``dut`` and
checks every write against the model. It is the only bench, and each slice
is signed off through the instance ``dut.u_slice_0``. Assertions in all
runs check the AXI4 rules, that no write falls outside the configured
arrays, that no transfer starts while the logic behind its port is in
reset, and the macro enables. The table lists its runs.

=============== ==========================================================================
run             content
=============== ==========================================================================
``workload``    one edge per slice in each beat, sources in order and in steps of two,
                two windows back to back, prints ``FIGURE pass1_edges_per_kcycle`` and
                ``FIGURE pass2_edges_per_kcycle`` and the full-load window
``idle``        configured through the ring, clocks running, no edges, nothing written
``two_slice``   sources in two slices only at the full rate of a slice
``random``      uniform random sources, hot vertices, two edges of one beat for one
                slice, random back-pressure on the write ports
``resets``      each reset alone in mid-traffic and both together, each at its minimum
                length, from random start states, first beat and ring access right after
                each reset, ring reset at each cycle of a handshake, core reset between
                AW and W, delayed B responses across a reset
``errors``      sources outside the window, mixed keep bits, error responses,
                back-pressure, a pass ended by ``CONTROL.END_PASS``, stray B responses
``ring``        every register, write and read back, broadcast ``THRESH``, a missing
                node, an access during a pass
=============== ==========================================================================

13.2 Where each target is measured
----------------------------------

Each target is judged either by a check of the ``signoff`` command or by a
short script of the project. The table lists them. The run records give
the figures and the runs that made them.

=================================================== ==================================================
target                                              measured by
=================================================== ==================================================
function in all runs                                ``signoff`` bench on the RTL and gatesim on both
                                                    netlists, from random and all-ones starts
throughput (interface specification, section 3.1)   ``signoff`` goals on the workload's FIGURE lines
coverage and mutants                                ``signoff`` coverage and mutants
setup, hold, port budgets, margins, slew, load      ``signoff`` slack, sdc, clocks and electrical,
                                                    at each level
clock-domain crossings                              ``signoff`` crossings
IR drop of 0.5% and 1.9% at workload power          ``signoff`` ir, at each level
DRC, LVS, antennas                                  ``signoff`` drc, lvs and antenna
skew, insertion delay, flat setup and hold          project script over both levels, each corner
                                                    and mode
idle and two-slice power ratios                     project script on the three runs' activity
gated flops, SLVT fraction                          project script on each level's final netlist
floorplan and scan targets of sections 9 and 12     ``make check-floorplan``, in CI
IR drop on the specification's basis, IR maps       project script over both levels
scan shift through every chain                      project scan simulation
no unknown control output after reset               project four-state simulation in Icarus
macro enables                                       wrapper assertions in all bench runs
=================================================== ==================================================

13.3 RTL freeze
---------------

The RTL is frozen at commit 7bc3732, after the first full pass of both
levels to GDS. From then on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message and in the run
records, and coverage runs in CI. The table lists the changes since the
freeze.

================================ ===================================== ==========================================
change                           reason                                check
================================ ===================================== ==========================================
write port enables split into    top setup missed by 101 ps at the     proof against the frozen write port
early and late terms, with the   clock-gate enables, from the ready    (``scripts/frozen_equiv.sh``), bench
ready inputs one gate ahead of   inputs (sign-off slack report)
the gates
lockup latches of the ring       ``equiv`` and ``rtl`` found the 8     bench, scan shift simulation of the final
chain in the RTL                 slice ring chain inputs behind        netlist
                                 latches that the RTL lacked
tail lockup latch of the ring    ``equiv`` found lockup latch 0 fed    bench, scan shift simulation of the final
chain, the top's ring flops      by a top ring flop in the layout      netlist, ``equiv``
stitched behind slice 7          and by ``scan_in[40]`` in the RTL
degree counter's increment by    slice setup missed by 13.9 ps after   proof against the frozen degree counter
groups of four with kept group   its ECO, on the forwarding loop       (``scripts/frozen_equiv.sh``), bench
terms                            from a bank's read data (sign-off
                                 slack report)
================================ ===================================== ==========================================
