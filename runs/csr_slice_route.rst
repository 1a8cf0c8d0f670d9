..
   ------------------------------------------------------------------------
   csr_slice_route.rst        Detailed route and final layout of the slice
   ------------------------------------------------------------------------

========================================================
Run record: detailed route and final layout of the slice
========================================================

The slice is routed on M2 to M5 from its global route by ``make
route-slice``, which also places the filler and decap cells. ``make
eco-slice`` then repairs slew, setup and hold on the extracted layout and
routes again, and ``make final-slice`` extracts the layout, reports each
corner and streams the GDS. Timing in the flow's reports uses the flow
SDC (``scan_en`` free), the slow and fast corners and parasitics from the
platform's extraction rules, each corner read on its own.

1. Detailed route
=================

The route (run ``route5``) cleared the router's markers in 24 passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11156.
   [INFO DRT-0199]   Number of violations = 1553.
   [INFO DRT-0199]   Number of violations = 1256.
   [INFO DRT-0199]   Number of violations = 76.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 37:34.07[h:]min:sec. CPU time: user 11275.33 sys 488.99 (521%). Peak memory: 12771532KB.

The wiring of the routed slice is given in the next table.

========== ================== ============
layer      wire length (um)   up-vias
========== ================== ============
M1         0                  83,419
M2         56,333             182,011
M3         95,531             48,985
M4         68,577             7,242
M5         18,872             0
total      239,314            321,657
========== ================== ============

The filler step placed 41,230 filler and decap cells. The kit has no
antenna rules, and the router's antenna check found nothing.

2. Final layout before the ECO
==============================

The first ``make final-slice`` ran on the routed database as it was. Its
report (``6_final_slice.rpt``) gives:

.. code-block:: text

   cells           27591 (no taps, fill or decap)
   cell area       4160.3 um2
   utilization     55.9 % (cells and macros over the core)

   corner   setup (ps)     TNS (ps)  hold (ps)
   slow           -4.4         -8.4        9.1
   fast          226.7          0.0       -8.5

   Clock clk, slow, rise:    162.5 to 276.3 ps latency, 113.7 ps skew
   Clock clk, fast, rise:    101.0 to 187.2 ps latency, 86.2 ps skew
   Clock ring_clk, slow:      77.9 to 110.1 ps latency, 32.2 ps skew

Against the global route (setup +20.8 ps, hold +10.0 ps at the fast
corner, skew 89.3 ps at the slow one), the extracted clock tree is
slower on some branches and faster on others. The earliest ``clk`` pin
moved from 185.0 to 162.5 ps and the skew grew to 113.7 ps. Most hold
misses lie between registers of the degree counter's queue on two
branches of the tree. The worst hold path runs from
``u_degree_counter.queue_value[3][22]`` under ``clk_level2_7`` (clock at
103 ps, fast corner) to ``queue_value[3][54]`` under ``clk_level2_8``
(151 ps), with 50 ps of logic in between:

.. code-block:: text

   0.0860 ^ clk_level1_56/Y (BUFx12_ASAP7_75t_L)            launch branch
   0.1030 ^ u_degree_counter.queue_value[3][22]/CLK
   0.1525 v u_degree_counter.queue_value[3][54]/D           data arrival
   0.1253 ^ clk_level1_63/Y (BUFx12_ASAP7_75t_L)            capture branch
   0.1512 ^ u_degree_counter.queue_value[3][54]/CLK
   0.1610   data required time
  -0.0085   slack (VIOLATED)

Fifty-three endpoints missed hold at the fast corner (by 199 ps in all),
31 of them in the queue registers and 35 on scan inputs (SI), which the
shift mode times for hold as well. In all, 320 endpoints lay under the
flow's 10 ps hold margin. Three endpoints missed
setup at the slow corner (``u_scan.above[12]``, ``above[21]`` and
``u_degree_counter.queue_value[2][34]``, the last captured on the early
branch). One net, ``place3663`` (a BUFx2 over 58 um to three registers'
bit 20), reached 321.8 ps of slew at its far end against the 320 ps
limit.

3. ECO
======

``make eco-slice`` repairs the routed database in four OpenROAD
sessions. ``eco_extract.tcl`` extracts the layout in a session of its
own, since ``extract_parasitics`` drops the router's patches from the
database it runs on. ``eco.tcl`` reads that SPEF for each corner, takes
the global routes as the estimate for the nets it changes, and repairs
slew and capacitance to 90% of the limits, setup to 10 ps and hold to the
flow's 10 ps margin. The cells that kept their master and place are
locked while the new ones are legalized. ``eco_swap.tcl`` then repairs
setup on a new extraction by threshold swaps alone. The flavours of a
cell differ only in their implant layers, so the swaps need no routing.
The resizer removes the wires of the nets on each cell it swaps, though,
so the script makes the same swaps again with ``swapMaster`` on a fresh
copy of the routed database and writes that copy. A first version that
wrote the resizer's database left 11 nets unrouted, which a stopped
sign-off run reported as opens.

An incremental detailed route, with the wires of the changed nets and of
their neighbours removed, stopped three times with a pin of an untouched
net that had no access point (DRT-1231 on
``u_degree_counter.queue_value[2][38]/SE``, ``u_renumber.base[1][1]/SI``
and ``u_degree_counter.queue_row[3][9]/SE``). The ECO therefore removes
every signal wire and routes the whole slice again from the global
routes, which the changed nets renew. That route cleared its markers in
eight passes (11,360, 1,639, 1,212, 82, 47, 44, 44 and 0) in 34 min 46 s.
It moved setup by up to 12 ps against the estimate of the repair, which
the threshold swaps took back. The swap pass aims at 20 ps, since the
nets on a swapped cell are estimated from their global routes, and a
pass aimed at 10 ps came out at +0.4 ps after extraction.

The table lists what the ECO changed.

=============================== ========== =========================================
step                            cells      purpose
=============================== ========== =========================================
``repair_design``               5 added    slew over 288 ps on 5 nets (``place3663``
                                           among them)
``repair_timing -setup``        2 added,   12 endpoints under 10 ps at SS
                                4 swapped
``repair_timing -hold``         315 added  320 endpoints under 10 ps at FF
threshold swaps after the       15         34 endpoints under 20 ps at SS after the
route                           swapped    new route, worst -1.4 ps
=============================== ========== =========================================

The stage reports compare the layouts at each step.

======================== ============ ============ ============ ============
report                   setup SS     TNS SS       hold FF      cells
                         (ps)         (ps)         (ps)
======================== ============ ============ ============ ============
before the ECO           -4.4         -8.4         -8.5         27,591
after repair and route   -1.4         -1.4         +3.9         27,913
after threshold swaps    +21.0        0            +3.9         27,913
======================== ============ ============ ============ ============

The first row is the ECO's own extraction of the routed database, whose
setup and fast-corner hold equal those of the first final report. The
second is the extraction ahead of the swaps (``5_5_swap_input.rpt``), the
last the final report (``6_final_slice.rpt``).
Hold ended at +3.9 ps on ``u_scan.g_vertex[1].offset[23]/SI``, under the
10 ps margin that the repair aimed at, because the new route shortened
some repaired paths again. The margin allows for the 4 to 6 ps that flat
timing at the top can lose, so it is not met.

4. Final layout and GDS
=======================

``make final-slice`` on the ECO's database gives (``6_final_slice.rpt``):

.. code-block:: text

   cells           27913 (no taps, fill or decap)
   cell area       4193.6 um2
   utilization     56.1 % (cells and macros over the core)

   corner   setup (ps)     TNS (ps)  hold (ps)
   slow           21.0          0.0       27.7
   fast          229.4          0.0        3.9

The table compares the final layouts before and after the ECO. Latency
is the ``clk`` network delay at the registers, rising edge.

============================== ================== ==================
figure                         before the ECO     after the ECO
============================== ================== ==================
cells                          27,591             27,913
cell area (um2)                4,160.3            4,193.6
utilization (cells and macros) 55.9%              56.1%
setup, slow (ps)               -4.4 (TNS -8.4)    +21.0 (TNS 0)
hold, fast (ps)                -8.5               +3.9
``clk`` latency, slow (ps)     162.5 to 276.3     166.0 to 277.9
``clk`` skew, slow (ps)        113.7              111.9
``clk`` latency, fast (ps)     101.0 to 187.2     104.5 to 188.9
``ring_clk`` latency, slow     77.9 to 110.1      77.8 to 110.2
(ps)
wire length (um)               239,314            239,542
vias                           321,657            322,377
router markers                 0                  0
============================== ================== ==================

The GDS (``build/csr_slice/final/csr_slice.gds``) is streamed by the
flow with the fake macros as empty cells. In the whole sign-off run on
this GDS, the KLayout deck found no marker outside the rules that stock
blocks break (16,623 markers in 13 such rules, 41 of 204 windows read),
and the traced metal matched the database (see the sign-off record). The
latest ``clk`` arrival, 277.9 ps at the slow corner, is 27.9 ps over the
slice's 250 ps share of the insertion budget, and the skew stays over
100 ps. Both are judged over the two levels by flat timing.

5. Runtime
==========

The stages ran with 6 threads. Their times are given in the next table.

=============================== ===============
stage                           time
=============================== ===============
detailed route (``route5``)     37 min 34 s
filler cells                    13 s
final report and GDS            2 min 20 s
ECO extraction                  1 min 30 s
ECO repair and legalization     about 12 min
ECO detailed route              34 min 46 s
threshold swaps with extraction 1 min 30 s
views, four sessions            2 min 28 s
=============================== ===============

6. Open items
=============

Hold at the fast corner is +3.9 ps, under the flow's 10 ps margin for
flat timing at the top. The ``clk`` tree is the cause of the misses that
the ECO repaired, and its skew after routing (112 ps at the slow corner)
is not addressed here. The ECO's stamp in ``build/csr_slice/stamps`` was
written after its last two steps had been run on their own, since
``eco.tcl`` changed only in its file names after it had made
``5_4_eco.odb``.

7. Threshold swaps timed on the extraction
==========================================

The ECO's swap pass called the resizer's threshold-swap sequence, which
re-estimates the nets of the cells that it swaps from global routes.
The routed database holds none, so the estimate was optimistic: in the
rebuild from a clean checkout (run record of ``make signoff``) the pass
predicted +11.3 ps and the extraction afterwards read -14.0 ps. Since
commit a39e362, ``flow/csr_slice/eco_swap.tcl`` keeps every net's
extracted parasitics and swaps by its own loop. Each round takes the
200 worst paths under +5 ps at the slow corner and swaps every LVT or
RVT cell on them to SLVT, except latches, clock gates, cells that drive
a clock net and cells with under 5 ps of hold slack. It stops when no
path is under +5 ps or no cell may change, and fails if hold is negative
afterwards.

Run on the rebuild's ECO database (``5_4_eco.odb`` of that clean
checkout, commit a39e362's script), it gave:

.. code-block:: text

   ECO swap start: setup -28.9 ps at slow, hold 0.8 ps at fast
   ECO swap round 1: 46 cells, setup -8.2 ps, 32 paths were under 5.0 ps
   ECO swap round 2: 8 cells, setup -8.2 ps, 4 paths were under 5.0 ps
   ECO swap round 3: 0 cells, setup -8.2 ps, 3 paths were under 5.0 ps
   ECO swap end: 54 threshold swaps, setup -8.2 ps at slow, hold 0.8 ps at fast

A new extraction of the result read -8.2 ps at the slow corner and
+0.8 ps of hold at the fast corner, as the pass predicted (the resizer's
pass had left -14.0 ps). Every cell of the remaining path is SLVT: it
runs from the read data of degree-counter bank 0 (239.8 ps from the
clock at SS) through 16 gates to ``u_degree_counter.read_forward_value[31]``.
The RAM's clock arrives 251.4 ps after the clock port and the register's
217.9 ps, so 33 ps of the path's budget go to the tree. The slice's
tree builds the macros' clock pins into the same level of sinks as the
clock gates (``flow/csr_slice/cts.tcl``); clocking the degree counter's
RAMs earlier is the remedy that this path points to, and has not been
tried.


8. Late branches of the slice's tree
====================================

The clock latency of every register and macro of the slice was read on
the ``make signoff`` layout of commit a163c43: on its tree stage
(``4_cts.odb``, placement parasitics with the platform's wire figures)
and on its detailed route before the ECO (``5_2_route.odb``, extracted
with the kit's rules), at SS, with a short script in a scratch folder.

========================= ================ =================
figure (ps, SS)           tree stage       detailed route
========================= ================ =================
earliest register         240.5            199.4
median register           270.8            234.0
99th percentile           289.9            256.7
latest register           293.7            293.6
degree-counter bank 0     302.3            254.5
degree-counter bank 2     286.8            264.8
========================= ================ =================

Routing takes about 35 ps off most branches, since the platform's wire
figures are pessimistic, but not off about a dozen registers behind three
small clock-gate clones (``_41792__clone_5``, ``_41760__clone_8`` and
``_41820__clone_15``, two to four registers each). The clones stand at
x = 126.41 um, where legalization put them at the edge of a macro, and
their registers lie on both sides of it, up to 22 um apart. The level-2
buffer above them (``clk_level2_8``) takes 83 ps to its taps. These
registers set the slice's latest arrival (293.6 ps) 37 ps above the
99th percentile, so they set both the slice's share of the insertion
delay (250 ps) and the skew over both levels. The clone split in
``clock_gates`` bounds a group's span, but not what lies between its
registers. Keeping small groups with their parent gate, or splitting
along macro edges, is the next change to the slice's tree; it needs a
rebuild of the slice and has not been made.

9. Tap groups split at macros (trial)
=====================================

A trial tested the split along macro edges on the rebuild's placed
slice (six threads, scratch folder, not committed). ``clock_split``
also split a group of the first tree level whose centre lay inside a
macro, so that no tap had to stand at a macro's edge with sinks on both
sides. That gave 73 taps instead of 64, and the level above took up to ten taps a buffer to keep three levels. The
slice was routed and extracted as in the ECO's first step, and the
figures are compared with the same step of the rebuild at a163c43.

========================= ================ =================
figure (SS)               a163c43          trial
========================= ================ =================
earliest register         170.0 ps         196.3 ps
latest register           293.6 ps         320.5 ps
skew                      123.6 ps         124.2 ps
setup, before the ECO     -39.8 ps         -37.0 ps
========================= ================ =================

The whole tree moved 26 ps later. Buffer ``clk_level2_8`` now drove ten
taps and took 116 ps from the root buffer's output instead of 91 ps,
and ``_41792__clone_5`` stood alone behind a tap of its own whose
17.6 fF wire still crossed the macro (57.8 ps). The latest register
moved to ``u_degree_counter.queue_value[3][53]``. Splitting at the
centre only moves the long wire one level up, so the trial was
stopped before the ECO, and the taps keep their groups.

10. Clock-gate copies split at macros
=====================================

The second trial applied the same rule one level lower: a clock gate's
registers are split into another copy where their centre lies inside a
macro. On the same placed slice this made three more copies (351
instead of 348) and left the tree as before (604 sinks, 64 taps, 8 and
1 buffers above them). The slice was routed (0 violations) and
extracted as in the ECO's first step.

========================= ================ =================
figure (SS)               a163c43          copies split
========================= ================ =================
earliest register         170.0 ps         167.0 ps
latest register           293.6 ps         275.1 ps
skew                      123.6 ps         108.1 ps
setup, before the ECO     -39.8 ps         -13.0 ps
TNS, before the ECO       -432.4 ps        -20.9 ps
hold at FF, before the    -20.8 ps         -20.5 ps
ECO
========================= ================ =================

The latest register is now ``in_valid_q``, and the three registers'
branches no longer stand out. Against the flat insertion delay of
608.29 ps this would give about 590 ps. The setup figures are not a
like-for-like comparison: the trial's extraction step already read the
SDC again on the extraction (see the top's routing record), so its
port budgets count from the register that sign-off picks. The flow
takes the rule in ``clock_gates`` from commit 2a4ed3f. In ``make
signoff`` at that commit the slice's ECO, which then also read the
dont-use list and its SDC after the extraction, stopped in its global
route on congestion (run record of ``make signoff``); those two ECO
changes were taken back. Section 11 gives this slice's ECO and sign-off
in ``make signoff`` at the next commit.

11. Setup at degree-counter bank 0 through the ECO
===================================================

``make signoff`` at commit cfcb4e6 took the slice of section 10 through
its ECO with the ECO scripts of commit dc53994. The repair made 470 new
or resized cells on 938 nets and the route reached 0 violations in
seven passes. The swap pass then read::

  ECO swap start: setup -45.1 ps at slow, hold 0.6 ps at fast
  ECO swap end: 106 threshold swaps, setup -13.9 ps at slow, hold 0.6 ps at fast

The final report gives the slice's clock latency at SS as 163.0 to
274.3 ps (111.3 ps of skew), against 170.0 to 293.6 ps at the same step
of the slice of commit a163c43. The slice's whole sign-off read the
same -13.9 ps on three endpoints,
all from the read data of degree-counter bank 0 into
``u_degree_counter.read_forward_value[31]``, ``write_value[31]`` and
``read_forward_value[29]``. The path was timed in OpenSTA at SS on the
routed slice before the ECO (the ECO's own extraction) and on the final
slice (the views' slow extraction). The table gives its parts.

=================================== ============== ==============
figure (SS)                         before the ECO final
=================================== ============== ==============
RAM clock pin                       243.7 ps       241.2 ps
RAM clock to ``rd_out[33]``         239.8 ps       239.8 ps
data arrival at the register        1,165.8 ps     1,180.8 ps
register clock pin (next edge)      1,217.8 ps     1,213.0 ps
slack                               +6.0 ps        -13.9 ps
=================================== ============== ==============

The data path is 16 SLVT gates: the bank and half selects, the
forwarding select, the increment and the forwarding priority, with the
increment's carry as a chain of OR gates. After the ECO's full route
these gates take 699.8 ps against 682.3 ps, a few ps more at most of
them, and the capturing register's branch is 4.8 ps earlier. Synthesis sees a macro output arrive at the
clock edge, as a flop's would, and does not see the RAM's 240 ps clock
to output, so it maps this cone for area.

A useful-skew step was tried in a copy of the ECO: each register that a
macro read path misses, and whose own outputs keep 60 ps, gets its
clock through one ``BUFx2_ASAP7_75t_L``. At the ECO's start it picked
``read_forward_value[31]`` (+6.0 ps) and ``write_value[31]`` (+12.4 ps).
On the final slice the buffer adds 27.0 to 28.8 ps at SS, with the new
net estimated from placement. Inside the ECO the step did not run to
the end. ``insert_buffer`` stopped in its legalization (SIGFPE in the
detailed placer) once the incremental global route had started. A
buffer inserted before that start got no global route (EST-0005). One
made in the database after the start left the resizer's parasitics
inconsistent (EST-0104), and ending and starting the incremental route
again broke another net's route tree (RSZ-0074). The step is not in the
flow.

ABC maps this cone the same way whatever its delay target: the slice
synthesized with ``SYNTH_PERIOD_PS`` at 700 instead of 1000 gave a
netlist identical to the byte (24,443 cells). Its script restructures by
logic levels and sizes by the target, and sees the RAM's data at the
clock edge in both. Setting the skew after the clock tree, ahead of the
timing repair, or a carry structure that synthesis keeps, are the
remedies left.

12. Slice with the grouped increment, from clean clones
=======================================================

Three slices were built from clean clones on 2026-12-27, each with
``make views-slice`` at six threads, two of them side by side. The
first is the flow of commit 199cdaf, which is that of cfcb4e6, and was
stopped in its detailed route once the other two had started. The
second carries the degree counter's grouped increment of commit b8f8ed9
(run record of the RTL changes after the freeze, section 4). The third
adds ``SYNTH_KEEP_ARRAYS=1`` to the slice's synthesis, as commit 1e2e37e
does. The clone of the third was then brought to commit 1e2e37e, where
synthesis ran again and wrote a netlist identical to the byte, and
every later stage was skipped as unchanged. The table gives the worst
slack from the flow's reports (flow SDC, ``scan_en`` free) and, for the
finished slices, from their whole sign-off run.

=============================== ============== ============== ==============
figure                          199cdaf        b8f8ed9        1e2e37e
=============================== ============== ============== ==============
cells after synthesis           24,443         24,376         24,208
clock tree, setup / hold        +20.6 / +7.6   +29.9 / +7.7   +19.8 / +9.8
global route, setup             -17.9          -17.7          -4.6
global route, TNS               -35.4          -129.0         -9.7
route before the ECO, setup     not reached    -23.1          -9.0
ECO swap pass, setup / hold     \-             +9.4 / +5.1    +5.4 / +1.1
sign-off setup at SS            \-             +9.4           +5.4
sign-off hold at FF             \-             +5.1           +1.1
sign-off ``rtl``                \-             open (247)     pass
sign-off drop, VDD / VSS        \-             0.859% /       1.259% /
                                               0.907%         0.961%
clock latency at SS (final)     \-             195.9 to       160.9 to
                                               281.8 ps       265.5 ps
cells (final, no taps or fill)  \-             27,612         27,625
=============================== ============== ============== ==============

At the clock tree the forwarding loop from bank 0 is no longer among
the worst paths. At global route and before the ECO the worst endpoints
of the second slice are clock-gate test enables, which the flow SDC
times against the 400 ps budget that it gives ``scan_en``, and the
worst functional path runs through the scan unit's ``above`` registers
(-15.6 ps before the ECO). The third slice's worst path at global route
and before the ECO ends at a clock gate's enable behind the combining
buffer's lane registers. The ECO's repair and route brought both
slices to positive setup and hold, which their whole sign-off runs
confirm.

Both sign-off runs failed ``slack`` only on the pending row of the old
miss, which now matches nothing. The second slice also left ``rtl`` open
on the 247 renamed registers of the renumber unit, and the third passes
it, so the project takes the third. Its whole run, after the pending
rows were removed, is given in section 13. The drop share is missed by
both, at the same row end beside combining-buffer data bank 1, and the
third reads more on VDD (1.259% against 0.898% on the slice of
cfcb4e6).

The slices were not built into the top. The top's layout of cfcb4e6
holds the old slice, and the insertion delay, skew and flat timing over
both levels with the new slice are not known until ``make signoff``
builds the top on it. The new slice's latest register (265.5 ps at SS)
is 8.8 ps earlier than the old one's, and its span is 104.6 ps.

13. Whole sign-off of the slice of commit 1e2e37e
=================================================

With the slice's ``slack`` and ``rtl`` rows taken out of
``signoff/pending`` (commit f47a6ae), the whole run was made again on
the third slice with ``--record``, which renewed the slice's figures in
``runs/signoff.csv``::

  SIGNOFF OPEN csr_slice (not signed off): 25 passed; open: ir; not
  applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
  OPEN  ir   0 of 2 items passed
    fail drop/VDD: 1.2591 % (at most 0.5), 8.81 mV at place4088 (109.35, 38.61)
    fail drop/VSS: 0.96143 % (at most 0.5), 6.73 mV at hold4913 (109.593, 37.26)

The table compares the recorded figures with those of the hand-off
slice.

=============================== ================ ================
figure                          cfcb4e6          1e2e37e
=============================== ================ ================
setup at SS                     -13.9 ps         +5.4 ps
hold at FF                      +0.6 ps          +1.1 ps
cell area                       4,184.9 um2      4,177.2 um2
power over the full-load window 51.56 mW         51.42 mW
wire length                     239,542 um       235,767 um
cells after synthesis (count    24,546           24,198
of the sign-off)
=============================== ================ ================

The slice's drop share is its only open check. The clone has no locked
limits beside it, so the lock check was not applicable, and the
slice's views and the top were not part of this run.


14. Slice with straps at the row ends
=====================================

The slice was built again with the floorplan hook
``flow/csr_slice/pdn_row_ends.tcl`` (commits 79609e8 and ec3eb73), in a
clone of commit ec3eb73 whose synthesis was skipped as unchanged. The
first attempt stopped in the floorplan, because ORFS sources the hook
inside a procedure where the hook's global ``dbu`` did not exist
(``can't read "::dbu": no such variable``); commit ec3eb73 mends that.
The hook then laid 18 straps, a VDD and a VSS strap at each of nine row
ends, as in the trial of the static drop's run record. The table gives
the worst slack from the flow's reports (flow SDC, ``scan_en`` free),
beside the slice of commit 1e2e37e (section 12).

=============================== ============== ==============
figure                          1e2e37e        ec3eb73
=============================== ============== ==============
clock tree, setup / hold        +19.8 / +9.8   +21.2 / +6.6
global route, setup             -4.6           +16.5
global route overflow           0              0
detailed route violations       0              0
route before the ECO, setup     -9.0           -33.5
route before the ECO, hold      \-             -19.9
ECO hold buffers                \-             210
ECO swap pass, setup / hold     +5.4 / +1.1    +9.1 / +4.8
cells (no taps or fill)         27,625         27,930
cell area after the swap pass   4,177.2 um2    4,202.5 um2
=============================== ============== ==============

Before the ECO the worst endpoints are scan-enable pins of the renumber
unit, which the flow SDC times against the 400 ps budget that it gives
``scan_en``, and 372 endpoints miss setup in all (TNS -2.88 ns). The
clock latency at SS before the ECO runs from 159.7 to 271.8 ps.
The ECO repaired hold with 210 buffers (551 new or resized cells) and
routed again with no violation, and the swap pass took 46 cells to
SLVT::

  ECO swap start: setup -0.5 ps at slow, hold 4.8 ps at fast
  ECO swap end: 46 threshold swaps, setup 9.1 ps at slow, hold 4.8 ps at fast

On the extraction after the swaps, with the sign-off SDC, the slice
meets setup by 9.1 ps at SS and hold by 4.8 ps at FF, more than the
slice of commit 1e2e37e, so the straps cost no timing that the ECO
could not recover. The final stage and the views followed with the
same figures.

A first whole sign-off run of this slice was cut short with the session
that ran it. The slice's whole run inside ``make signoff`` at commit
c1480cc (run record of make signoff, section 2) then ended::

  OPEN  ir           0 of 2 items passed, 2061 s
          fail drop/VDD: 0.72386 % (at most 0.5), 5.07 mV at u_combining_buffer.u_tag.u_ram (153.763, 52.8)
          fail drop/VSS: 0.75929 % (at most 0.5), 5.32 mV at u_combining_buffer.u_tag.u_ram (153.763, 52.416)
  FAIL  record       23 of 24 items passed, 0 s
          fail excepted_endpoints: 3792, recorded as 3780 (within 0.02)
  SIGNOFF FAIL csr_slice (not signed off): 26 passed; failed: record; open: ir

Every other check passed, among them ``slack`` (36 of 36 items), DRC,
LVS, ``equiv``, ``rtl``, ``gatesim`` (14 of 14) and ``mutants`` (28 of
30 caught). The straps took the drop from 1.259% to 0.724% on VDD and
from 0.961% to 0.759% on VSS. The worst nodes are no longer row ends.
They are now the supply terminals of the macros in the combining
buffer: the tag macro at 5.07 mV and the four data banks at 3.92 mV,
while the worst standard cell lies at 2.12 mV (0.30%). The remaining
excess over the 0.5% share is therefore in the grid's path into the
east macros, which the next change of the slice's grid must address.

The ``record`` check failed on a count that had moved by 12 (0.3%),
which the command's help places within its 2% bar. The slice's layout
had changed, so the figures of that check were written anew with
``signoff run signoff/csr_slice.toml --only exceptions,record
--record`` in the same clone and committed. The table compares the
whole runs of the two slices.

=============================== ============== ==============
sign-off figure                 1e2e37e        ec3eb73
=============================== ============== ==============
setup at SS                     +5.4 ps        +9.1 ps
hold at FF                      +1.1 ps        +4.8 ps
drop, VDD                       1.259%         0.724%
drop, VSS                       0.961%         0.759%
worst node                      row end        tag macro
mutants caught                  28 of 30       28 of 30
=============================== ============== ==============

15. Slice with the denser grid and clock trims
==============================================

The slice was built from an empty build folder in ``make signoff``,
first at commit 43c45fc, which lays M6 straps at 2.7 um and macro M5
straps at 1.35 um (run record of the static drop, grid trials at the
slice's macros), and then, from its detailed route on, with the ECO of
the later commits. Synthesis to detailed route took about an hour at
six threads. The global route met no overflow, but setup read -63.0 ps
at SS (TNS -382.2 ps) on ``u_scan.above``:

.. code-block:: text

   place4164/Y -> _23755_/A   wire 65.3 ps, slew 205.5 ps (fanout 25)
   _23755_/Y NOR2x1           17.9 fF, 167.4 ps to _23759_/B
   launch clock 227.0 ps, capture clock 184.4 ps    slack -63.0

``_23755_`` and ``_23759_`` lie 33 um apart on either side of
degree-counter bank 1, and a horizontal wire cannot cross a macro on
M5 alone, so the net's global route runs round the bank's south end.
The path also loses 43 ps to the skew between its launch and capture
registers. A dump of every register's clock arrival on the global
route gave 207.3 to 278.8 ps at SS. Gates with one register take
28 ps and gates with sixteen 50 ps, and two taps stood 20 to 30 ps
behind the others.

The new ECO step ``flow/csr_slice/clock_trim.tcl`` (commits 3631ae8 and
563b3a6) changes the threshold flavour of the tree's cells on the
extracted routed slice. Its first version left every cell above a macro
clock alone and stopped after one round, because the latest registers
hang from a tap that also drives counter bank 2's clock buffer. The
second version may speed such a cell up but never slows it. Its log in
the run::

  clock_trim: before, registers from 191.2 to 273.3 ps at SS (82.1 ps), 101.1 to 159.5 ps at FF (58.4 ps)
  clock_trim: after 8 cells sped up, registers from 191.2 to 253.9 ps at SS (62.7 ps), 101.1 to 153.3 ps at FF (52.3 ps)
  clock_trim: after 63 cells slowed, registers from 203.4 to 253.9 ps at SS (50.6 ps), 106.2 to 153.3 ps at FF (47.1 ps)
  clock_trim: worst setup -40.0 ps at slow, hold -8.5 ps at fast

The ECO's repair then met setup (+12.0 ps) and hold, but its
incremental global route stopped on overflow::

  ECO: 466 new or resized cells, 893 new or changed nets
  [ERROR GRT-0116] Global routing finished with congestion.

Commit 95c10ff lets that route end with overflow (GRT-0115), and the
detailed route that follows cleared it with 0 violations. The
incremental route writes no congestion report, so where the overflow
lay is not known. The swap pass took 50 cells to SLVT::

  ECO swap start: setup -6.3 ps at slow, hold 8.5 ps at fast
  ECO swap end: 50 threshold swaps, setup 6.5 ps at slow, hold 8.5 ps at fast

The table compares the slice with that of commit ec3eb73 (section 14).
Latencies are from the slice's slow view, whose range includes the
on-chip variation.

=============================== ============== ==============
figure                          ec3eb73        95c10ff
=============================== ============== ==============
global route, setup             +16.5          -63.0
route before the ECO, setup     -33.5          -50.1
register spread at SS, routed   not read       82.1 to 50.6
clock latency, slow view        144.1 to 251.8 156.3 to 235.2
ECO swap pass, setup / hold     +9.1 / +4.8    +6.5 / +8.5
detailed route violations       0              0
cells (no taps or fill)         27,930         27,807
cell area after the swap pass   4,202.5 um2    4,191.3 um2
SLVT cells                      5.8%           5.9%
=============================== ============== ==============

The global-route figure moved with the placement, not with the trims,
which come later. Whether the macro straps at 1.35 um add to the
detour round bank 1 was not tested apart.
