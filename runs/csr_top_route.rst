..
   ------------------------------------------------------------------------
   csr_top_route.rst          Routing of the top
   ------------------------------------------------------------------------

=======================================
Run record: routing of the top
=======================================

The top was routed after the third clock-tree run (run record of the
top's scan chains and clock tree), on the views of the routed slice.

Global route
============

``make groute-top`` routes on M2 to M7 and repairs timing on the global
route's parasitics. The router's congestion report after the first route
shows no overflow on any layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1951772        487535           24.98%             0 /  0 /  0
   M3             2468410        235613            9.55%             0 /  0 /  0
   M4             1889397        580293           30.71%             0 /  0 /  0
   M5             1818299         79287            4.36%             0 /  0 /  0
   M6             1168925        306367           26.21%             0 /  0 /  0
   M7             1158651          3389            0.29%             0 /  0 /  0
   Total         10455454       1692484           16.19%             0 /  0 /  0

The congestion map (``csr_top_congestion.png``, drawn by ``make
congestion-top`` from the routed database) puts nearly all the demand in
the spine, in two bands along its north and south edges within about
12 um of the slice rows: 62% of the free tracks on M4, 61% on M6 and 54%
on M2, against 14% in the spine's centre. The bands are densest between
x = 50 and 200 um. Single tiles reach 95 to 100% at the slice edges and
at the west end. The router counts no free track over the slices on M7
either, although the slice's abstract blocks only M1 to M6, so every net
of the top runs in the spine, the channels and the west space. The cause
was not found.

The stage report gives:

.. code-block:: text

   Global route, global route parasitics
   cells           54146 (no taps, fill or decap)
   utilization     72.7 % (cells and macros over the core)
   corner   setup (ps)     TNS (ps)  hold (ps)
   slow         -111.0     -19402.5       28.9
   fast          108.9          0.0        9.9

Setup got worse from the tree (-86.2 ps) to the global route, and the
worst paths still end at the enables of the top's clock gates. Detailed
routing was started with this miss, since the first pass is to reach GDS
and sign-off; the fix belongs to the clock tree (run record of the top's
clock tree).

Detailed route and final layout
===============================

``make route-top`` routed the top in 54 minutes on eight threads. The
router started from 22,176 violations after its first pass and ended
with none (``5_route_drc.rpt`` is empty); 969,064 um of wire and 604,249
vias. ``make final-top`` filled, extracted and streamed the top with the
slice's GDS merged in. The final report, with each corner reading the
extracted SPEF on its own, gives:

.. code-block:: text

   Final layout, extracted parasitics
   cells           54146 (no taps, fill or decap)
   utilization     72.7 % (cells and macros over the core)
   corner   setup (ps)     TNS (ps)  hold (ps)
   slow         -101.2     -15503.8       19.7
   fast          132.2          0.0       -9.3

The setup miss is that of the global route. Hold at the fast corner
lost 19 ps from the global route to the extracted layout on the paths
from the slice drain outputs into the top's drain stages. The picture
``csr_top_final.png`` shows the top's own wiring in the spine; the
slices are drawn as their outlines.

Second pass
===========

The top was routed again on the second-pass clock tree (trial 6 of the
clock-tree record), on the slice views after the slice's ECO, with
``make views-top TOP_VIEWS=build/csr_slice/fallback/views`` (a copy of the
slice's views and GDS from its whole sign-off run). The global route took
12 minutes with no overflow, and the detailed route 28 minutes on eight
threads, from 22,526 markers after the first pass to none in seven passes.
The final report gives:

.. code-block:: text

   Final layout, extracted parasitics
   cells           61925 (no taps, fill or decap)
   cell area       9723.4 um2
   utilization     73.0 % (cells and macros over the core)
   corner   setup (ps)     TNS (ps)  hold (ps)
   slow            7.8          0.0        3.3
   fast          181.6          0.0       -2.8

The two hold misses at FF are scan-in pins of write-port registers
(``u_write_port_1.wdata[149]/SI``, -2.8 ps), timed here with ``scan_en``
free. The routed trunks are much faster than the placement estimate: the
slice ``clk`` pins are reached from 245.8 ps at SS, where the tree stage
estimated about 360 ps, because the trunks run on the upper layers.

========================= ============== ==============
figure                    first pass     second pass
========================= ============== ==============
setup, SS (ps)            -101.2         +7.8
TNS, SS (ps)              -15,503.8      0
hold, FF (ps)             -9.3           -2.8
cells                     54,146         61,925
utilization               72.7%          73.0%
router markers at end     0              0
========================= ============== ==============

An ECO on the routed top, with the slice's ECO scripts (repair on the
extracted layout, then all signal wires routed again from the global
routes), was tried for the hold and slew misses of the top's sign-off.
It was stopped by the incremental global route and is not part of the
flow:

.. code-block:: text

   [INFO RSZ-0038] Inserted 27 buffers in 61 nets.
   [INFO RSZ-0046] Found 1146 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO: 851 new or resized cells, 1661 new or changed nets
   [ERROR GRT-0116] Global routing finished with congestion.

Hold repair placed 2 buffers for 1,146 endpoints inside the 10 ps margin,
as at the clock tree in trial 4 of the clock-tree record, where it stopped
on paths that it could not mend and left the rest. Neither the cause of
that stop nor the congestion of the incremental route has been traced.

Third layout
============

The idle power of the second layout missed its target (run record of the
power ratios), so the top's tree was built again with its balance stages
at the taps (trial 7 of the clock-tree record) and routed once more with
the same scripts otherwise. The global route had no overflow (setup -8.6
ps at SS, hold +9.7 ps at FF), and the detailed route took 30 minutes
from 22,238 markers to none. The final report gives:

.. code-block:: text

   Final layout, extracted parasitics
   cell area       9054.6 um2
   utilization     72.6 % (cells and macros over the core)
   corner   setup (ps)     TNS (ps)  hold (ps)
   slow            9.9          0.0        1.6
   fast          188.4          0.0       -0.9

The hold misses at FF are again two scan inputs
(``gen_drain[1].gen_stage.u_stage.own_second[128]/SI``, -0.9 ps) with
``scan_en`` free. The final netlist holds 52,727 cells against 61,925 in
the second layout.


Fourth layout
=============

The third layout's sign-off left two misses that the flow itself could
mend. ``equiv`` found lockup latch 0 fed by a top ring flop instead of
``scan_in[40]``, so the ring chain now ends in the top's ring flops
behind a ninth latch (run record of the RTL changes after freeze). The
21 slew misses sat on the spine's data buses into the slices' ``in_data``
pins, nets of about 260 um driven by one inverter. On the worst of them
in the third layout, the extracted wire capacitance was 1.5 times the
global-route estimate:

.. code-block:: text

   net gen_spine[6].u_spine.down2_data[9]_1   _58616_ (INVx3, RVT) to u_slice_6/in_data[9]
                         global route   extracted
   wire capacitance      48.97 fF       72.52 fF
   slew at SS            0.267 ns       0.407 ns

The global route's repair now aims at 60% of the slew limit instead of
80%. The top was built again from synthesis on the same slice views
(after the slice's ECO). The first placement stopped on the stitch's own
check, since timing-driven placement had buffered the nets at both ends
of the ring chain; the stitch now follows them through buffers. The
second run gave:

========================= ============== ==============
figure                    third layout   fourth layout
========================= ============== ==============
setup at SS, global route -8.6 ps        -2.7 ps
hold at FF, global route  +9.7 ps        +9.4 ps
cells                     52,727         54,884
cell area                 9,054.6 um2    9,301.4 um2
setup at SS, final        +9.9 ps        +2.3 ps
hold at FF, final         -0.9 ps        -3.2 ps
========================= ============== ==============

The global route had no overflow, and the detailed route ended with no
marker. The four hold misses at FF are scan inputs of the top's own
chains, as before. The scan shift simulation passes all 41 chains of the
final netlist, chain 40 now holding 886 flops through slices 0 to 7 and
then the top's ring flops.

Hold margin trial
=================

The top's scan inputs missed hold at sign-off by up to 3.2 ps (fourth
layout) and 6.3 ps (the rebuild from a clean checkout) after repair with
10 ps of margin. A trial raised ``HOLD_SLACK_MARGIN`` to 20 ps, with the
top's grid changed as in commit 40c3ddc, on the fourth layout's slice
views and netlist at six threads (``make groute-top
TOP=build/top_trial``). After the clock tree the repair found 14,284
endpoints under the margin, inserted 6,328 hold buffers and could not
meet the margin:

============================== ============== ==============
after the clock tree           fourth layout  trial
============================== ============== ==============
hold margin                    10 ps          20 ps
endpoints under the margin     4,039          14,284
hold buffers inserted          902            6,328
cells                          52,485         61,892
setup at SS                    +12.3 ps       +19.0 ps
hold at FF                     +9.2 ps        -34.5 ps
============================== ============== ==============

The trial's global route had no overflow on the changed grid, which
takes M7 from 1,155,216 to 1,024,265 routing resources. It was stopped
during the global route's hold repair, and the margin went back to
10 ps (commit a163c43). The few scan inputs that miss need a repair on
the routed top, where their parasitics are extracted.

Threshold swaps for the scan inputs' hold
=========================================

On the top of ``make signoff`` at commit a163c43, a trial script (kept
outside the repository) timed the shift mode at FF in OpenROAD with
sign-off's libraries, database and extracted parasitics, and read the
same worst hold slack as sign-off, -2.41 ps. It then gave cells on the
failing paths that serve a scan input alone a slower threshold flavour.
The worst path runs from ``u_write_port_0.link_head[208]/QN`` through
one hold buffer that is already RVT (``hold27883``, BUFx2) to
``gen_drain[1].gen_stage.u_stage.own_second[130]/SI``; its capturing
register's clock arrives 58.4 ps after the launching one's. No cell on
that path can be made slower by a swap, so the slack stayed at
-2.41 ps. The trial also swapped the clock input's buffer ``wire20158``,
which lies on the clock path of every failing path: its filter let a
clock-network cell through. Its database was not written. A repair of
these endpoints needs a delay cell or a buffer more, with a route of
the changed nets.

Hold ECO on the routed top
==========================

Since commit 95a1002 the top has a stage ``eco-top`` between the route
and the final stage (``flow/csr_top/eco_extract.tcl`` and
``eco_hold.tcl``). It extracts the routed top with the kit's rules,
repairs hold to 3 ps at FF on that extraction, with the test pins free
as in the flow and with no repair allowed to take a path under 5 ps of
setup slack, legalizes only the new cells and routes again.

A trial on the routed top of ``make signoff`` at commit a163c43 (a copy
in a scratch folder, three threads) read -4.1 ps at FF on the
extraction. The repair found 25 endpoints under 3 ps and inserted 25 hold
buffers, which left +3.3 ps with their new nets estimated from global
routes. Routing then went two ways:

============================== =================================================
route after the repair         result
============================== =================================================
changed nets only              stopped after 3 minutes in pin access:
                               ``[ERROR DRT-1231] Pin u_write_port_1.own_head\[141\]/SE
                               does not have access point``, a net the repair had
                               not touched
every net again                six M4 rect-only violations from the 18th to the
                               52nd iteration, cleared in the 53rd; 1 h 14 min
============================== =================================================

The rect-only violations lie where the wide clock-trunk wires meet their
pins. Since commit e5a7025 the ECO keeps the wires of every clock net
that it does not change and routes the data nets again. If the router
stops, or leaves a violation or an unrouted net, the ECO writes no
database, and the stage passes the routed top on unchanged with a
message in the log.

In ``make signoff`` at commit e5a7025 the stage read -11.6 ps at FF on
the routed top's extraction (``u_write_port_1.wdata[88]/SI`` from
``scan_in[33]``, and ``u_write_port_1.stray_response/D``, -11.2 ps), found
403 endpoints under 3 ps and inserted 251 hold buffers, which left
+2.3 ps on the estimate. Routed again, one violation stayed to the end:

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_slice_7 net:net20997
           bbox = (535.2350, 98.9280) - (535.2480, 98.9460) on Layer M2
   ECO withdrawn: 1 routing violations in .../5_4_eco_drc.rpt
   eco-top: the ECO was withdrawn (see above), the routed top goes on unchanged

So the hand-off top carries no ECO. A trial on a copy of that routed top
and of the stage's extraction (six threads, a script kept outside the
repository) removed the wires only of the changed nets and of every net
of a cell within 4 um of a new cell, 6,827 nets in all, and kept the
others. The router found every pin's access, reached 0 violations in
its fifth iteration and finished in 23 minutes. Extracted again by
``eco_extract.tcl`` (before metal fill, which the final stage adds), the
trial's database reads:

========== ================ ================
corner     before the ECO   after the trial
========== ================ ================
setup, SS  +16.8 ps         +7.2 ps
hold, FF   -11.6 ps         -1.9 ps
cells      55,696           55,947
========== ================ ================

So the route serves, but a 3 ps margin on the new nets' global-route
estimate does not cover what routing adds. The stage in the repository
is still the one that ran; the trial's database was not signed off.

Hold ECO with a wider margin
============================

Flat timing showed that the slice's views overstate the hold slack of
the paths from a slice into the top by up to 21 ps at FF (run record of
flat timing). Since commit fab7a96 the stage therefore repairs hold to
8 ps with the slices' arcs derated early to 0.88, and routes only the
changed nets and the nets of every cell within 4 um of a new cell, as in
the trial above. On the routed top of ``make signoff`` at e5a7025 the
repair found 1,130 endpoints under the margin and added or resized 850
cells, which left +3.3 ps on the estimate; a few endpoints stopped short
of the margin at the setup limit (RSZ-0064). Four starts of ``make
signoff`` ran the stage, each on the same repair:

========= ========================================= ==========================================
commit    route                                     result
========= ========================================= ==========================================
fab7a96   18,191 nets, clock wires kept             stopped in the second iteration:
                                                    ``u_write_port_1.own_head\[80\]/SI does not
                                                    have access point`` (DRT-1231)
feb7361   18,897 nets, nearby clock nets too        stopped in the second iteration on the same
                                                    pin and on ``u_ingress.queue_data_entry\[5\]
                                                    \[39\]/SE``
16e3aaf   nets of more than 8 pins only where       the route command was passed to ``tee`` as
          changed, and a new attempt after a pin    a braced script and failed before routing
          without access
f8afe0c   as 16e3aaf, 17,375 nets                   attempt 1 stopped on
                                                    ``u_ingress.queue_data_entry\[3\]\[142\]/D``,
                                                    attempt 2 on ``own_head\[80\]/SI`` again,
                                                    and attempt 3 kept 457 violations from the
                                                    fifth iteration to the 64th
========= ========================================= ==========================================

A probe of the database before routing found no new cell within 1.5 um
of ``own_head[80]``. Of its nets only the 42-pin scan enable had lost its
wires, because one of its other sinks stood near a hold buffer; its
scan input net kept its wire. The pins that lose their access are
therefore not beside the repair, but on kept nets that the router rips
up once new wires pass them. The 457 violations of the last attempt
were 114 shorts, 159 end-of-line keep-outs, 78 metal spacings, 62 cut
spacings, 34 end-of-line spacings, 6 rect-only shapes and 4 rechecks;
the count stood still for 60 iterations. In each start the ECO was
withdrawn and the routed top went on unchanged, so the hand-off top
still carries no ECO.

A trial on a copy of the same repair (six threads, a script kept
outside the repository) then removed every wire, clock nets included,
and routed the whole top again from its global routes. The router
reached 0 violations in its seventh iteration, after 30 minutes
(21,726, 3,263, 1,980, 85, 5, 1, 1, 0). Extracted again by
``eco_extract.tcl`` and timed in OpenROAD with sign-off's libraries and
the functional SDC, the trial reads:

========================= ================ ================
figure                    before the ECO   after the trial
========================= ================ ================
hold at FF                -11.6 ps         +2.9 ps
setup at SS, stage report +16.8 ps         -7.9 ps
setup at SS, with OCV     \-               -22.24 ps
cells                     55,696           56,546
========================= ================ ================

The setup misses are all edge inputs into the ingress registers (worst
``edge_tkeep[28]`` to ``u_ingress.keep_error_lanes[3]/D``, then
``edge_tkeep[51]`` and ``edge_tkeep[11]`` into ``beat_lanes``). Their
clocks hardly moved (the reference register's leaf 478.0 against
478.9 ps, the capturing register 1,413.7 against 1,414.0 ps). The data
path grew instead, from 271 to 454 ps, because the repair put two
``HB4xp67`` delay cells of about 120 ps each on it to meet the 8 ps hold
margin of this input, whose minimum input delay is 0. The setup margin
of 5 ps held on the estimate, and the routed wires of the new cells took
it away. A second trial with a setup margin of 30 ps made the same
repair (851 cells) and was stopped. The delay cells come from the kit's
fractional-drive family, which the flow's ``DONT_USE_CELLS`` bars
(``*xp*``): the stage's script, like the slice's ECO, sets no dont-use
list before its repair, and the hand-off slice holds 575 ``HB4xp67``
cells from its own ECO.

A third trial (eight threads) read the flow's dont-use list before the
repair and then routed the whole top again. The repair reached the
8 ps margin on every endpoint with 888 cells and no delay cell of the
barred family, and the router reached 0 violations in its 24th
iteration, after 26 minutes. Timed as above, with 5% on-chip variation:

============================== ================ ================
figure                         before the ECO   third trial
============================== ================ ================
hold at FF                     -4.69 ps         +5.18 ps
hold at FF, slice arcs at 0.88 \-               +5.18 ps
setup at SS                    +2.73 ps         -6.23 ps
cells                          55,696           56,584
============================== ================ ================

The setup misses are five enables of the clock gates behind
``wr1_awready`` (worst ``_61394__clone_32/ENA``), the same kind of path
as the worst one before the ECO (``wr0_wready`` into
``_61336__clone_31/ENA``, +2.73 ps). So the dont-use list and a full
route mend hold, including the paths from the slices with the derate
that matches flat timing, and leave these enables 6.23 ps short of
setup. The stage in the repository stays as it ran.

Hold ECO with the dont-use list and a full route
================================================

The third trial's setup miss came from the constraints, not from the
route. The port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival``), and the stage read the SDC on the
database before the extracted parasitics. On the routed top of
e5a7025 that picked ``u_ctrl.done/CLK``, which the extraction puts at
432.7 ps at SS against a mean of 443.8 ps, so every input path looked
11 ps faster to the repair than to sign-off:

=================================================== ============
path ``wr1_wready`` to ``_61394__clone_32/ENA``      setup at SS
=================================================== ============
SDC read before the parasitics                       +35.8 ps
SDC read on the extraction                           +24.0 ps
=================================================== ============

Commit dc53994 therefore reads the extracted parasitics before the SDC
in ``eco_hold.tcl`` (and in ``eco_extract.tcl``, whose report had the
same fault), reads the flow's dont-use list before the repair, and
routes the whole top again after it, as in the third trial. In ``make
signoff`` at dc53994 the stage repaired the routed top of e5a7025 from
-8.7 ps (slice arcs at 0.88) to +8.0 ps with 515 new or resized cells,
139 of them hold buffers, and the router reached 0 violations in its
seventh iteration after 29 minutes at eight threads (21,635, 3,058,
2,000, 97, 3, 3, 0). Sign-off of the whole top reads:

=============================== ================ ================
figure                          e5a7025          dc53994
=============================== ================ ================
cells (no taps, fill)           55,696           56,211
cell area                       9,466.0 um2      9,503.5 um2
``HB4xp67`` cells               0                0
setup at SS                     +2.7 ps          +5.0 ps
hold at FF                      -4.7 ps          +5.3 ps
flat hold at FF                 -8.62 ps         +0.80 ps
=============================== ================ ================

The worst setup path is still ``wr0_wready`` into
``_61336__clone_31/ENA``, and the worst hold path runs from
``gen_spine[5].u_spine.u_wake_sync.stage1`` to
``gen_spine[7].u_spine.up2_sum_valid``. In flat timing the worst hold
path now lies inside slice 4 (+0.80 ps), and the paths from a slice
into the top keep +7.4 ps. The stage report of the final database
reads -2.5 ps of setup at SS against sign-off's +5.0 ps. Its hook
(``final_report.tcl``) reads the parasitics after ORFS has read the
SDC, as the ECO did before, which would explain the gap; this was not
checked further.

In ``make signoff`` at commit cfcb4e6 the top was built again on the
slice's new views. Before its ECO the extracted top read +7.7 ps of
setup at SS and -15.1 ps of hold at FF; the ECO found 870 hold
endpoints, inserted 550 hold buffers (1,136 new or resized cells in
all), routed the whole top again to 0 violations, and sign-off then
read the figures below.

=============================== ================ ================
figure                          dc53994          cfcb4e6
=============================== ================ ================
cells (no taps, fill)           56,211           56,852
cell area                       9,503.5 um2      9,542.7 um2
``HB4xp67`` cells               0                0
setup at SS                     +5.0 ps          +2.0 ps
hold at FF                      +5.3 ps          +7.0 ps
flat hold at FF                 +0.80 ps         +0.6 ps
=============================== ================ ================

The worst setup path is now the input ``wr0_bvalid`` into
``u_write_port_0.outstanding[4]``, and the worst hold path runs from
``gen_drain[1].gen_stage.u_stage.own_head[77]`` to
``u_write_port_0.link_second[133]``. The final stage report read
-2.1 ps of setup at SS against sign-off's +2.0 ps.

Lockup latch nets during placement
==================================

``make signoff`` at commit 95a1002 stopped in the top's placement:

.. code-block:: text

   Error: global_place.tcl, 78 scan_lockup: scan_in[4] of u_slice_0 is not driven by a lockup latch

The slice's views now give each data input a 200 ps ``max_transition``,
and the timing-driven global placement keeps the buffers of its repair
(``keep resizer changes``; 1,905 slew violations found where the run at
a163c43 found 1,823). It had put a buffer between a ring-chain lockup
latch and its slice's ``scan_in[4]``, and stitching, the tree and the
lockup clocks find each latch as the driver of that pin. Since commit
78e0424 the eight nets are marked do-not-touch from the clock root's
placement until the lockup clocks are set after the tree, and are free
for repair from there on.
