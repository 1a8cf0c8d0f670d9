..
   ------------------------------------------------------------------------
   interface.rst              Ports, registers and ordering rules
   ------------------------------------------------------------------------

=====================================
Dinslaken-CSR interface specification
=====================================

1 Function
==========

Dinslaken-CSR turns an edge list into a compressed sparse row (CSR) graph
and a degree-bucket renumbering of its vertices. It works on one window of
8,192 vertices at a time. The host streams every edge whose source lies in
the window twice, once for pass one and once for pass two. The builder
writes three arrays to memory through two AXI4 write ports:

* the row pointers ``row[g]`` for ``g`` = 0 to 8,192,
* the column array ``col[p]`` for ``p`` = 0 to ``total`` - 1,
* the new-ID map ``map[g]`` for ``g`` = 0 to 8,191.

Here ``g`` is the vertex index within the window (source minus
``WINDOW_BASE``), ``deg(g)`` is the number of edges with that source, and
``total`` is the number of edges accepted in pass one.

1.1 Results
-----------

The results of one window are defined as follows.

.. code-block:: text

   row[g]  = EDGE_OFFSET + sum of deg(u) for u < g              (g = 0 .. 8192)
   col[p]  = destination of the edge that takes position p
   map[g]  = WINDOW_BASE + bucket_base(b, s) + rank(g)

The edges of source ``g`` take positions ``row[g] - EDGE_OFFSET`` to
``row[g+1] - EDGE_OFFSET - 1`` in the order in which they arrive in pass two.
Every edge of one source goes to the same slice, which keeps stream order,
so the column array is fully determined by the pass-two stream.

A vertex falls in bucket ``b``, the smallest ``b`` from 0 to ``BUCKETS`` - 2
for which ``deg(g) >= THRESH[b]`` of its slice, or in bucket ``BUCKETS`` - 1
when there is none. With descending thresholds bucket 0 holds the highest
degrees. Slice ``s`` = ``g[12:10]`` owns vertices ``1024 s`` to
``1024 s + 1023``. With ``cnt(b, s)`` the number of vertices of slice ``s``
in bucket ``b``:

.. code-block:: text

   bucket_base(b, s) = sum of cnt(b', s') for b' < b, all s'
                     + sum of cnt(b, s')  for s' < s
   rank(g)           = number of vertices of slice s in bucket b below g

The map is therefore a permutation of ``WINDOW_BASE`` to
``WINDOW_BASE + 8191``: bucket 0 first, then within a bucket by slice, then
by vertex.

1.2 Memory layout
-----------------

Every write is one 32-byte line, single beat, with a byte strobe per
32-bit lane. Lane ``k`` of a line is ``wdata[32k+31:32k]`` and
``wstrb[4k+3:4k]``. The base registers hold bits 39 to 8 of a byte address,
so every array starts on a 256-byte boundary.

The table gives the address of each array element.

============ ===================================== =========================
array        element address                       line number
============ ===================================== =========================
row pointer  ``ROW_BASE * 256 + 4 g``              ``g[13:3]``, 0 to 1024
column       ``COL_BASE * 256 + 4 p``              ``p[30:3]``
new-ID map   ``MAP_BASE * 256 + 4 g``              ``g[12:3]``, 0 to 1023
============ ===================================== =========================

The line address is the array base plus 32 times the line number, over 40
bits. Row-pointer and map lines are written once each, with all strobes set,
except line 1024 of the row pointers, which the top writes with lane 0
alone (``row[8192]``). A column line may be written in several parts whose
strobes do not overlap, because the line can be evicted before it is full
and because two slices share the line where one slice's positions end and
the next one's begin. The order of all writes is free.

2 Top ports
===========

The core clock ``clk`` runs at 1.0 GHz and the ring clock ``ring_clk`` at
100 MHz, asynchronous to it. All ports but the clocks and resets are
sampled and driven on the rising edge of their clock.

The table lists the ports of ``csr_top``.

==================== ====== ======= ========== =============================================
port                 dir    width   clock      use
==================== ====== ======= ========== =============================================
``clk``              in     1                  core clock
``ring_clk``         in     1                  ring clock
``rst_n``            in     1       async      core reset, active low
``ring_rst_n``       in     1       async      ring reset, active low
``test_mode``        in     1       static     1 in scan test, bypasses reset synchronizers
``edge_tvalid``      in     1       clk        AXI4-Stream valid
``edge_tready``      out    1       clk        AXI4-Stream ready
``edge_tdata``       in     512     clk        eight edges, lane k = bits 64k+63 to 64k
``edge_tkeep``       in     64      clk        byte keep
``edge_tlast``       in     1       clk        last beat of a pass
``wrN_awvalid``      out    1       clk        N = 0 (slices 0 to 3) or 1 (slices 4 to 7)
``wrN_awready``      in     1       clk
``wrN_awaddr``       out    40      clk        line address
``wrN_awlen``        out    8       clk        always 0
``wrN_awsize``       out    3       clk        always 5 (32 bytes)
``wrN_awburst``      out    2       clk        always 1 (INCR)
``wrN_awid``         out    4       clk        slice number, 8 for the closing row pointer
``wrN_wvalid``       out    1       clk
``wrN_wready``       in     1       clk
``wrN_wdata``        out    256     clk
``wrN_wstrb``        out    32      clk
``wrN_wlast``        out    1       clk        always 1
``wrN_bvalid``       in     1       clk
``wrN_bready``       out    1       clk        always 1 outside power-on reset
``wrN_bresp``        in     2       clk
``wrN_bid``          in     4       clk        not used
``ring_in_valid``    in     1       ring_clk   ring word from the host
``ring_in_data``     in     46      ring_clk
``ring_out_valid``   out    1       ring_clk   ring word to the host
``ring_out_data``    out    46      ring_clk
``scan_en``          in     1       static     scan shift enable
``scan_in``          in     41      clk        chains 0 to 31 slice core, 32 to 39 top core,
                                    ring_clk   chain 40 ring domain
``scan_out``         out    41
==================== ====== ======= ========== =============================================

2.1 Edge stream
---------------

Lane ``k`` of ``edge_tdata`` holds one edge, source in bits ``64k+31`` to
``64k`` and destination in bits ``64k+63`` to ``64k+32``. A lane is
accepted when all eight of its keep bits are 1 and is empty when all
are 0. A beat is accepted when ``edge_tvalid`` and ``edge_tready`` are
both high, whatever its lanes. A lane with mixed keep bits is dropped and
counted in ``ERR_KEEP`` alone, whatever its source. A lane whose source
lies outside ``WINDOW_BASE`` to ``WINDOW_BASE + 8191`` is dropped and
counted in ``ERR_WINDOW``, in both passes. A beat with ``edge_tlast`` = 1
ends the pass after its own lanes. A beat may have no valid lane, so a
pass can end on an empty beat.

``edge_tready`` is high only in pass one or pass two of a window, and only
while the ingress has room. It is low in the cycle after the beat with
``edge_tlast``. It does not depend on ``edge_tvalid`` or
``edge_tdata`` in the same cycle. Between the passes, and from the end of
pass two until the next ``START``, it is low.

The host must send the same multiset of edges in both passes. Pass two
may use another order. If it does not, positions run into the next source's
range and the results are undefined, but the builder does not hang and
the next window is not affected.

2.2 Write ports
---------------

Each write port issues single-beat writes with AW and W presented in the
same cycle. The two handshakes may complete in different cycles, and the
port holds each valid and its payload until its own handshake. A write is
outstanding from its AW handshake until its B response. Each port allows at
most 32 outstanding writes. ``bresp`` other than 0 (OKAY) is counted in
``ERR_BRESP``. A B response with no write outstanding is dropped and
counted in ``ERR_STRAY_B`` alone, and the count stays at zero. A B response
in the same cycle as an AW handshake is not stray when that AW raises the
count above zero. A response that arrives while ``rst_n`` is low updates
the count but no error counter, since those are in reset.

``wr0`` carries the lines of slices 0 to 3 and the closing row pointer, and
``wr1`` those of slices 4 to 7. The drain chain of each row gives each of
its four slices at least a quarter of the port's writes when all four have
lines waiting.

3 Window sequence
=================

A window runs through the phases below. The host starts it by writing 1 to
``CONTROL.START``, which copies ``WINDOW_BASE``, ``EDGE_OFFSET``,
``ROW_BASE``, ``COL_BASE`` and ``MAP_BASE`` into working registers. Later
writes to them act on the next window.

The table gives the phases in order.

== ============== ===================================================================
#  phase          what happens
== ============== ===================================================================
1  pass one       edges accepted; each slice counts out-degrees
2  scan           each slice turns counts into local offsets, bins each vertex into
                  its bucket and sends its total
3  slice bases    the top adds the totals and sends each slice its base; the top
                  writes ``row[8192]``
4  bucket bases   one bucket at a time: every slice sends its count, the top sends
                  every slice its base for that bucket
5  map writing    each slice writes its row-pointer lines and its map lines
6  pass two       edges accepted again; each slice places the destinations
7  flush          each slice drains its combining buffer
8  done           all writes answered; ``STATUS.DONE`` set, ``WINDOW_COUNT`` + 1
== ============== ===================================================================

Pass two begins only after every slice has finished phase 5, so no
row-pointer or map line is read from a cursor that pass two has changed.
The window ends only after every write of both ports has its B response.

3.1 Throughput
--------------

With every beat holding one edge for each slice, the builder accepts one
beat a cycle in both passes. The bench measures edges per 1,000 cycles from
the first to the last accepted beat of a pass, and the specification's bar
is 7,920.

Losses are expected in three cases. Two edges of one beat for one slice
take one cycle each at the crossbar. Two reads in a row on one counter bank
with a write waiting for it can stall a slice for one cycle (section 6.2).
Pass two with sources in random order opens a new combining line for most
edges, so each edge becomes a partial line and the write ports, at one line
a cycle each, limit the rate to about two edges a cycle.

4 Slice ports
=============

Every slice input and output is registered inside the slice. ``clk`` is
the top's gated clock. The slice's ``rst_n`` and ``ring_rst_n`` are
synchronous to ``clk`` and ``ring_clk``.

The table lists the ports of ``csr_slice``.

==================== ====== ======= ========== =================================================
port                 dir    width   clock      use
==================== ====== ======= ========== =================================================
``in_valid``         in     1       clk        one word from the top
``in_kind``          in     2       clk        word kind, table below
``in_data``          in     42      clk
``in_credit``        out    1       clk        one input-buffer entry freed
``dr_valid``         out    1       clk        one line to the drain stage
``dr_kind``          out    2       clk        0 column, 1 row pointer, 2 map
``dr_line``          out    28      clk        column: p[30:3]; row pointer and map: g[9:3]
``dr_lanes``         out    8       clk        lane valids
``dr_data``          out    256     clk
``dr_credit``        in     1       clk        one drain-stage entry freed
``sum_valid``        out    1       clk        total or bucket count
``sum_data``         out    32      clk
``busy``             out    1       clk        any unit active, 1 in reset
``wake``             out    1       ring_clk   ring node holds a request for the core side
``ring_in_valid``    in     1       ring_clk
``ring_in_data``     in     46      ring_clk
``ring_out_valid``   out    1       ring_clk
``ring_out_data``    out    46      ring_clk
``scan_en``          in     1       static
``scan_in``          in     5                  chains 0 to 3 core, 4 ring domain
``scan_out``         out    5
``clk``              in     1
``ring_clk``         in     1
``rst_n``            in     1       clk        synchronous, active low
``ring_rst_n``       in     1       ring_clk   synchronous, active low
``test_mode``        in     1       static
==================== ====== ======= ========== =================================================

4.1 Input words
---------------

The top sends the word kinds below. ``v`` is the vertex within the slice,
``g[9:0]``.

==== ========= ================================ ===================================================
kind name      data                             meaning
==== ========= ================================ ===================================================
0    EDGE      ``{v[9:0], destination[31:0]}``  one edge of the current pass
1    END       0                                end of the current pass
2    BASE      ``{10'b0, base[31:0]}``          slice base, then ``WINDOW_BASE`` + base per bucket
3    ROWBASE   ``{10'b0, base[31:0]}``          ``EDGE_OFFSET`` + slice base, for row pointers
==== ========= ================================ ===================================================

A slice holds 12 input entries and starts each reset with all of them free.
The top sends a word only against a free entry and counts one back for
each ``in_credit`` pulse. After the END of pass one the slice scans and
sends its total. It then expects ROWBASE, then BASE with the slice base.
The BASE of the slice base is answered with the count of bucket 0 on
``sum_``, and the BASE of bucket ``b`` with the count of bucket ``b`` + 1,
up to the last bucket, whose BASE starts map writing. The slice therefore
has at most one ``sum_`` word outstanding, and the top needs one register
per slice to collect them. A word of a kind that the slice does not expect
in its phase is dropped and sets ``SLICE_STATUS.PROTOCOL``.

4.2 Drain lines
---------------

A slice starts each reset with two drain credits and sends a line only
against one. Row-pointer and map lines carry ``g[9:3]`` in ``dr_line``, and
the top adds the slice number above it. Column lines carry the global line
number, since the slice base is already in the position.

5 Register ring
===============

Control and status travel on a daisy chain clocked by ``ring_clk``:
``ring_in`` of the top, the top's node, slices 0 to 7 in order, and back to
``ring_out`` of the top. Each node adds one ``ring_clk`` cycle when it
forwards a word.

At every node, reads of unlisted addresses return 0, and writes to them,
or to read-only registers, are ignored. Bits that a table does not name
read 0 and ignore writes.

5.1 Ring word
-------------

The ring word is 46 bits wide.

======== ============ ========================================================
bits     field        use
======== ============ ========================================================
45       ``write``    1 write, 0 read
44:41    ``node``     0 the top, 1 to 8 slices 0 to 7, 15 every slice
40:33    ``reg``      register address
32:1     ``data``     write data, or read data on the way back
0        ``ack``      0 from the host, 1 once a node has served the word
======== ============ ========================================================

A served write returns with its ``data`` unchanged. Each node compares
``node`` with 0. A node that does not claim a word with
``ack`` = 0 and ``node`` other than 15 forwards it with ``node`` less one,
so slice ``k`` sees its own words with ``node`` = 0. A claimed word is
served through the core side of the node and then forwarded with
``ack`` = 1 and, for a read, the register's value in ``data``. Words with
``ack`` = 1 pass unchanged. Every slice serves a write with ``node`` = 15
and sets ``ack``. The top does not serve it. A read with ``node`` = 15 is
served by no node and returns with ``ack`` = 0, as does a word for a node
that does not exist. Such a word has passed all nine nodes and returns with
``node`` less nine, modulo 16. A word with ``node`` = 15 is never
decremented.

The host keeps one word in flight and sends the next one only after the
previous one has returned on ``ring_out``. A word that reaches a node while
the node is still serving an earlier one is forwarded unchanged.

5.2 Core-side access
--------------------

A node crosses into the core domain with a four-phase handshake. The ring
side holds the request and its word, raises ``req``, waits for ``ack``
through a two-flop synchronizer, takes the read data, forwards the word and
drops ``req``. The core side sees ``req`` through two flops, performs the
access in one cycle, raises ``ack``, and drops it once ``req`` has fallen.
The read data are held stable while ``ack`` is high.

In a slice, ``wake`` is ``req``, so the top can open the slice's clock for
the access. ``busy`` includes the synchronized ``req`` and the slice's
``ack``, so the clock keeps running until the handshake is back at rest.
The core side of every node serves no request until its level has finished
the clear that follows a core reset (section 7).

A core-side read returns the register's value in the cycle of the access.
A core-side write to a counter that the core is incrementing in the same
cycle wins over the increment.

At the rated clocks each node that serves a word adds three ``ring_clk``
cycles to its trip, whether the slice clock runs or is gated. A word that
no node serves returns after 9 cycles, a word served by one node after 12
and a broadcast write after 33. After a core reset a served word also
waits for the clear.

5.3 Top registers (node 0)
--------------------------

All registers are 32 bits wide. Counters stop at their maximum.
``PASS1_CYCLES`` and ``PASS2_CYCLES`` count both ends, so ``N`` beats
accepted in ``N`` consecutive cycles read ``N``. ``WINDOW_EDGES`` is
updated when the slice totals are combined. A ``START`` written while a
window is active is ignored. Because the core side serves only after the
reset clear, a served read of ``STATUS`` always shows ``READY`` = 1. A
write of any value clears an error counter.

The table lists the top's registers.

======= ================ ====== ============= ==============================================================
address name             access reset         content
======= ================ ====== ============= ==============================================================
0x00    ``ID``           R      0xC5B0_0100   identification
0x01    ``CONTROL``      RW     0             bit 0 ``START``: write 1 to start a window, reads 1 until it
                                              is done. Bit 1 ``END_PASS``: write 1 to end the current pass
                                              as a beat with ``edge_tlast`` would, reads 0, ignored when no
                                              pass runs, so a write of both bits while idle only starts a
                                              window
0x02    ``STATUS``       R/W1C  0             bit 0 ``READY`` (reset clear finished), bit 1 pass one,
                                              bit 2 pass two, bit 3 window active, bit 8 ``DONE``
                                              (sticky, write 1 to clear)
0x03    ``WINDOW_BASE``  RW     0             first vertex of the window, bits 12 to 0 read as 0
0x04    ``EDGE_OFFSET``  RW     0             added to every row pointer
0x05    ``ROW_BASE``     RW     0             row-pointer array, byte address bits 39 to 8
0x06    ``COL_BASE``     RW     0             column array, byte address bits 39 to 8
0x07    ``MAP_BASE``     RW     0             new-ID map, byte address bits 39 to 8
0x08    ``WINDOW_COUNT`` R      0             windows completed
0x09    ``WINDOW_EDGES`` R      0             ``total`` of the last window
0x0A    ``PASS1_CYCLES`` R      0             cycles from the first to the last accepted beat, pass one,
                                              0 after a pass without an accepted beat
0x0B    ``PASS2_CYCLES`` R      0             the same for pass two, 0 after a pass without an accepted
                                              beat
0x10    ``ERR_WINDOW``   R/WC   0             lanes dropped for a source outside the window
0x11    ``ERR_KEEP``     R/WC   0             lanes dropped for mixed keep bits
0x12    ``ERR_BRESP``    R/WC   0             B responses other than OKAY, both ports
0x13    ``ERR_STRAY_B``  R/WC   0             B responses with nothing outstanding, both ports
0x14    ``OUTSTANDING``  R      0             bits 15 to 0 ``wr0``, bits 31 to 16 ``wr1``
======= ================ ====== ============= ==============================================================

5.4 Slice registers (nodes 1 to 8)
----------------------------------

The table lists each slice's registers. ``BUCKETS`` is 24.

============ ================ ====== ============== =========================================================
address      name             access reset          content
============ ================ ====== ============== =========================================================
0x00         ``SLICE_ID``     R      0xC5B0_5100    identification
0x01         ``SLICE_STATUS`` R/W1C  0              bits 3 to 0 phase (0 to 7, text below), bit 8
                                                    ``PROTOCOL`` (sticky), bit 9 ``OVERFLOW`` (sticky, a
                                                    position above 2^31 - 1)
0x02         ``PASS1_EDGES``  R      0              edges counted in the last pass one
0x03         ``PASS2_EDGES``  R      0              edges placed in the last pass two
0x04         ``STALLS``       R/WC   0              cycles in which a bank conflict held the input
0x05         ``TOTAL``        R      0              the slice's last total
0x40 + b     ``THRESH[b]``    RW     2^(22 - b)     threshold of bucket b, b = 0 to ``BUCKETS`` - 2
0x80 + b     ``COUNT[b]``     R      0              vertices in bucket b in the last window
============ ================ ====== ============== =========================================================

The phase field reads 0 during the bank clear and otherwise the number of
the phase of section 3 that the slice is in (1 to 7). An idle slice reads
1, and a slice that has finished its map writing reads 6 until the END of
pass two.

The reset thresholds give bucket ``b`` the degrees from 2^(22-b) upwards
and the last bucket the vertices of degree 0. ``PASS1_EDGES`` counts the
edges of the current or the last pass one, and ``PASS2_EDGES`` those of
pass two. ``STALLS`` counts in both passes. ``TOTAL`` and ``COUNT[b]`` hold
final values between windows only, since the scan and the map sweep build
them up. An edge whose position would exceed 2^31 - 1 sets ``OVERFLOW`` and
is neither placed nor counted in ``PASS2_EDGES``.

6 Ordering rules
================

Where two requests meet on one address or resource, the outcome below
holds. Where the order is free, that is stated.

6.1 Edges
---------

* Two edges of one beat for one slice enter the slice in lane order, one a
  cycle. The beat is retired once all its lanes have left the ingress.
* Back-to-back edges of one vertex, in either pass, see each other's
  increment. The second skips its bank read and takes the first one's
  result one cycle later, so a run of one vertex runs at one edge a cycle.
* In pass two, edges of one vertex take consecutive positions in arrival
  order.

6.2 Degree-counter banks
------------------------

Each of the four banks is single-ported and serves one read or one write a
cycle. A read wins over a write. A write that meets a read on its bank
waits in a queue of two entries for that bank and is written in the
bank's next cycle without a read. A later edge of the same vertex takes its
value from the queue, never from the bank. The input is held for one cycle
only when the queue of the bank that it would read is full. The count of
such cycles is ``STALLS``.

6.3 Combining buffer
--------------------

* The buffer has 64 lines, direct-mapped on ``p[8:3]``. A position whose
  line is open in its entry sets its lane there.
* A position for an entry that holds another line evicts that line first.
  The evicted line drains with the lanes that it has, before the new tag is
  written.
* A line whose eight lanes are all set drains at once and frees its entry.
  A position for a line that is draining opens the line again, and the
  second part drains separately with its own lanes. The two parts have
  disjoint strobes and their order is free.
* After the END of pass two, every entry with a lane set drains.

6.4 Write ports
---------------

* Lines from one slice leave in the order in which the slice sent them.
  Lines of different slices interleave in any order.
* Two lines with the same address (parts of one column line) may reach
  memory in either order; their strobes are disjoint.
* A B response in the same cycle as an AW handshake updates the
  outstanding count by both.

6.5 Ring and core
-----------------

* A ring write and a core-side update of the same counter in one cycle: the
  write wins.
* ``THRESH`` is read by the slice during its scan. A write during a window
  takes effect from the next scan; a scan that is running sees the old or
  new value, so the host writes thresholds between windows.
* A write to a working register's source (``WINDOW_BASE`` and the bases)
  during a window acts on the next window.

7 Resets
========

Both resets are asynchronous at the top's pins. Each passes through a
two-flop synchronizer in the top and then two registers to the slices,
which register it once more. Inside the levels every register uses a
synchronous reset. In ``test_mode`` the synchronizers are bypassed and the
pins drive the reset directly.

7.1 Core reset alone
--------------------

``rst_n`` low aborts the window. The core domains of the top and of every
slice return to their reset state, with the exceptions below. Register
contents return to their reset values. Ring words in flight are not
affected, and a ring access waits until the core side serves again.

* A write port that has raised ``awvalid`` or ``wvalid`` keeps it, with its
  payload, until the handshake completes, so the stack controller never
  sees an address without its data. The port resets once no handshake is
  open.
* The outstanding-write counters keep counting through the reset, so
  responses to writes from before the reset are not taken for new ones.
* While ``rst_n`` is low, the top keeps every slice clock running.

After the release each slice writes zero to all 256 rows of its four banks
(256 cycles) and then drops ``busy``. ``STATUS.READY`` rises, and the core
sides of the ring nodes begin to serve, once every slice has dropped
``busy`` once. ``edge_tready`` rises only after ``START`` and only once both
outstanding counts are zero.

7.2 Ring reset alone
--------------------

``ring_rst_n`` low clears the ring domain: the hops, the nodes' requests
and ``wake``. A word in flight is lost, and the host sends it again after
the reset. The core sides see ``req`` fall and drop ``ack``. Registers keep
their contents, because they are in the core domain.

7.3 Both resets
---------------

Both resets low together are the power-on reset. They clear everything,
including the write ports' valids and outstanding counts, without
finishing any handshake. The stack controller is reset with the chip at
the same time. From the fifth ``clk`` edge at which both pins are low,
``bready`` of both ports is 0, and from the sixth the AW and W valids of
both ports are low. ``bready`` is 1 again from the fifth ``clk`` edge
after either pin rises.

7.4 Minimum lengths
-------------------

A reset shorter than its minimum may leave a stage uncleared. A reset
takes effect at the ports within six cycles of its clock after the pin
falls, and its edges are counted from the first one after the fall.
``edge_tready`` is low from the fifth ``clk`` edge on. A write port can
still present a new write at the fifth ``clk`` edge and begins none from
the sixth. Such a write belongs to the aborted window and carries its own
address and data. ``ring_out_valid`` is low from the sixth ``ring_clk``
edge on, and a word that comes out before then is complete. After
``ring_rst_n`` rises, the host sends its first ring word no earlier than
eight ``ring_clk`` cycles later. The figures are derived in the plan.

=============== ============================ =======================================
reset           minimum length               covers
=============== ============================ =======================================
``rst_n``       16 ``clk`` cycles            synchronizer 2, distribution 2, slice
                                             input 1, pipelines and spine 8, margin
``ring_rst_n``  8 ``ring_clk`` cycles        synchronizer 2, distribution 2, slice
                                             input 1, node 1, margin 2
both            low together for the longer  and for at least 16 ``clk`` cycles, for
                of the two                   the power-on detection
=============== ============================ =======================================

8 Test ports
============

In ``test_mode`` = 1 with ``scan_en`` = 1 the chains shift on ``clk``
(chains 0 to 39) and on ``ring_clk`` (chain 40), both at 10 ns. Chains
0 to 31 are the four core chains of each slice in slice order, chains 32
to 39 the top's core chains, and chain 40 runs through the ring domains of
slices 0 to 7 and then of the top. Every clock gate is open while ``scan_en``
is 1. In functional use ``test_mode`` and ``scan_en`` are 0.
