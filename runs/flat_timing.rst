..
   ------------------------------------------------------------------------
   flat_timing.rst            Flat timing over both levels
   ------------------------------------------------------------------------

==========================================
Run record: flat timing over both levels
==========================================

``scripts/flat_timing.py`` read the top's final netlist and SPEF and the
routed slice's netlist, with the slice SPEF under each of the eight
copies, and timed every corner in both modes, one session each (the
slice views before its ECO, the top after its third clock-tree run). Skew
is the latest late latency less the earliest early one over every
register on ``clk`` of both levels, so the 5% on-chip variation is
inside it; the spread of the late latencies alone is given beside it.

The table gives the functional mode. Shift mode gives the same clock
figures.

========================== ========= ========= ========= ===========
figure                     slow      fast      typical   limit
========================== ========= ========= ========= ===========
skew, all registers (ps)   242.9     152.0     184.7     100
skew, late latencies (ps)  180.8     111.5     136.6     \-
insertion, slice (ps)      627.7     409.3     489.0     600
insertion, top (ps)        570.4     409.7     467.5     \-
setup, worst (ps)          -150.4    +116.1    +22.9     0
hold, slice to top (ps)    +33.3     -24.1     -1.1      0
========================== ========= ========= ========= ===========

The check fails. The skew misses at every corner and the insertion
delay at the slow corner. Three causes add up, as the clock-tree record
sets out: the slice's own tree spans 111 ps, its trunks at the top take
about 414 ps at SS, and the top's registers spread over about 120 ps.
The worst setup path ends at a clock gate's enable of the top
(``wr0_awready`` to ``_61168__clone_4/ENA``), and the worst hold path
runs from a slice's drain output into the top's drain stage. Flat hold
there is about 15 ps worse than the top's sign-off reads from the slice's
timing view (-9.3 ps).

Register counts: 13,597 on ``clk`` in the top and 5,329 in each slice,
none without a clock.

Second pass
===========

The script was run again (``scripts/flat_timing.py --slice-views
build/csr_slice/fallback/views --top-views build/csr_top/views``) on the
top of the second pass, before its ECO, with the slice after its ECO. The
table compares both passes in the functional mode.

============================ =========== =========== =========== =========== ===========
figure                       SS, first   SS, second  FF, first   FF, second  TT, second
============================ =========== =========== =========== =========== ===========
skew, all registers (ps)     242.9       194.96      152.0       134.36      154.21
skew, late latencies (ps)    180.8       132.21      111.5       93.64       105.44
insertion, slice (ps)        627.7       597.75      409.3       399.13      471.67
insertion, top (ps)          570.4       512.79      409.7       350.44      406.14
setup, worst (ps)            -150.4      -5.75       +116.1      +171.50     +109.61
hold, slice to top (ps)      +33.3       +34.64      -24.1       -5.67       +12.28
hold, worst (ps)             \-          +10.56      \-          -30.32      +5.44
============================ =========== =========== =========== =========== ===========

The insertion delay now meets 600 ps at every corner, with 2.25 ps to
spare at SS, so the routed trunks (245.8 ps to the nearest slice pin at
SS in the top's final report) are within their share. The skew still
misses. The slice's own tree spans 109 ps at SS (146.0 to 255.4 ps in its
view run) and is now the largest part; the top's registers lie within
about 30 ps of each other. The worst setup path (-5.75 ps) is again a
ready input into a clock-gate enable, which the top's own sign-off, timed
on the slice's views, passes. The worst hold path at FF (-30.32 ps) runs
from slice 0's ring output straight into slice 1, in the ``ring_clk``
domain, whose slice pins the top's tree does not balance; the top's
sign-off, on the slice's timing views, sees it with positive slack. In
shift mode at TT the scan input of chain 33 misses hold by 4.34 ps, as in
the top's own sign-off.

On the third layout of the top (balance stages at the taps), the script
(``--out build/own/flat_timing_f3``) gives, in the functional mode:

============================ =========== =========== ===========
figure                       SS          FF          TT
============================ =========== =========== ===========
skew, all registers (ps)     207.59      149.41      164.67
skew, late latencies (ps)    140.14      109.08      116.09
insertion, slice (ps)        597.62      405.12      471.55
insertion, top (ps)          500.88      348.42      401.84
setup, worst (ps)            -12.28      +173.32     +112.65
hold, slice to top (ps)      +39.49      -1.18       +14.59
hold, worst (ps)             +23.19      -29.62      +8.55
============================ =========== =========== ===========

Balancing the taps instead of every gate spreads the top's registers
more (507.6 to 555.2 ps at the tree, against 529.1 to 557.6 ps), so the
skew reads 12.6 ps more at SS. Insertion still meets 600 ps at every
corner. The worst hold path is the same ring path from slice 0 into
slice 1.


On the fourth layout of the top (ring chain in the RTL's order, slew
repaired to 60% at global route), the script (``--out
build/own/flat_timing_f4 --jobs 2``) gives, in the functional mode:

============================ =========== =========== ===========
figure                       SS          FF          TT
============================ =========== =========== ===========
skew, all registers (ps)     210.71      150.91      169.47
skew, late latencies (ps)    147.25      106.74      117.34
insertion, slice (ps)        597.21      413.35      477.62
insertion, top (ps)          503.93      347.46      404.16
setup, worst (ps)            -22.46      +162.72     +97.71
hold, slice to top (ps)      +28.68      -6.29       +10.81
hold, worst (ps)             +11.55      -30.79      +6.11
============================ =========== =========== ===========

The worst setup path runs from ``wr0_wready`` to a clock-gate enable
(``_61336__clone_34/ENA``), 10.2 ps worse than in the third layout, and
the worst hold path is still the ring path from slice 0 into slice 1.
A drain output of slice 5 into ``own_second[256]`` of its drain stage
misses hold by 6.29 ps at FF. Skew and flat timing stay open.

On the layouts of ``make signoff`` at commit a163c43 (slice and top
rebuilt from a clean clone, the top on the new grid; ``build/own/flat_timing``
of that clone, ``--jobs 2``), the script gives, in the functional mode:

============================ =========== =========== ===========
figure                       SS          FF          TT
============================ =========== =========== ===========
skew, all registers (ps)     226.63      162.35      182.90
skew, late latencies (ps)    163.79      122.33      133.94
insertion, slice (ps)        605.32      411.44      480.52
insertion, top (ps)          493.05      346.25      399.93
setup, worst (ps)            -66.57      +160.18     +96.13
hold, slice to top (ps)      +53.78      +4.36       +23.41
hold, worst (ps)             +17.92      -16.20      +6.41
============================ =========== =========== ===========

Insertion to the slice's registers now misses 600 ps at SS by 5.3 ps,
at ``u_slice_6/u_degree_counter.write_value[23]``. The worst setup path
runs from ``gen_spine[3].u_spine.down2_data[9]`` into
``u_slice_3/in_data_q[9]``. Its report (the script's session with
``report_checks -format full_clock_expanded`` added, run by hand on the
clone's views) shows the spine's buffer ``place17747`` driving 50.9 fF
through the top's wire into the slice, where the first cell, the hold
buffer ``hold7523`` (HB4xp67), sees 761.6 ps of slew and takes 331.4 ps.
The top's own sign-off, on the slice's Liberty view, meets setup there.
The worst hold path is still the ring path from slice 0 into slice 1.
On the fourth layout its report showed the top's ``ring_clk`` tree
reaching slice 0's ring buffer at 138.7 ps and slice 1's at 342.5 ps at
FF, a difference that the top's hold buffers on the path cover only on
the slices' views. Skew, insertion and flat timing stay open.

Slew limit at the slice inputs, trunk ends and ring balance
===========================================================

Three changes followed from the reports of the layouts above (commit
a06f9c7). Every data input of the slice's timing views carries a
``max_transition`` of 200 ps, which the top's repair meets with 20% in
hand (``flow/lib/liberty.tcl``), because the views take their arcs with
an ideal edge at the pin. The last repeater of each ``clk`` trunk stands
at the slice's pin, where it stopped up to 120 um short before. The
``ring_clk`` balance takes in the slices' ``ring_clk`` pins. A session
of the script with paths and arrivals added (run by hand on the clone's
views) gave the causes and the effects at SS:

=========================================== ================ ================
figure (SS)                                 a163c43          e5a7025
=========================================== ================ ================
edge at a slice's first clock buffer        72.6 to 128.2 ps 30.4 to 32.2 ps
arrival there, eight slices                 288.7 to 318.6   313.6 to 339.8
``ring_clk`` at the slices' first buffer    231.2 to 457.5   417.9 to 490.7
=========================================== ================ ================

On the layouts of ``make signoff`` at commit e5a7025 (slice of a163c43
with new views, top rebuilt; ``build/own/flat_timing`` of the clone,
``--jobs 2``), the script gives, in the functional mode:

============================ =========== =========== ===========
figure                       SS          FF          TT
============================ =========== =========== ===========
skew, all registers (ps)     227.13      170.57      189.05
skew, late latencies (ps)    164.14      129.87      138.99
insertion, slice (ps)        608.09      427.83      494.03
insertion, top (ps)          509.25      361.02      415.83
setup, top to slice (ps)     +88.90      +458.96     +327.56
setup, worst (ps)            -37.38      +163.23     +95.01
hold, top to slice (ps)      +32.36      +8.49       +16.38
hold, slice to top (ps)      +43.93      -8.62       +10.93
hold, worst (ps)             +19.46      -8.62       +6.41
============================ =========== =========== ===========

The path into slice 3 now has +88.90 ps where it had -66.57 ps, and the
ring words from slice 0 into slice 1 no longer miss hold (the worst
top-to-slice hold is +8.49 ps at FF). The check still fails:

- The worst setup path at SS runs from the input ``wr0_wready`` into
  the enable of the clock gate ``_61336__clone_31``, inside the top. Its
  external delay counts from the SDC's reference register, which in the
  flat netlist is a slice register at 519.5 ps
  (``u_slice_7/u_degree_counter.seq_read_data[53]``), later than the
  top's own mean, so flat timing
  reads this port path about 33 ps worse than the top's final report
  (-4.1 ps). The same path type read -5.75 to -22.46 ps on earlier
  layouts.
- A drain output of slice 3 into ``own_second[218]`` of its drain stage
  misses hold by 8.62 ps at FF, with no hold buffer on the path. The top's
  registers are aimed at the latest slice pin plus the slice's earliest
  register, and the latest pin rose by 11.5 ps in the tree's estimate
  with the extra trunk stage, so they are clocked later.
- The extra trunk stage took about 21 ps more to each slice's first
  buffer, of which the sharper edge won back most inside the slice; the
  insertion delay rose from 605.32 to 608.09 ps at SS. The trunk arrivals
  still spread by 26 ps after routing, since they are balanced on the
  tree stage's estimate.
- The skew is unchanged (227.13 ps): the slice's late branches (run
  record of the slice's routing, section 8) and the top's spread remain.

In shift mode at TT the scan input of ``u_write_port_1.wdata[88]``
misses hold by 0.14 ps from ``scan_in[33]``.

Hold from the slices and arrival by level
=========================================

The layouts of ``make signoff`` at e5a7025 were probed with a copy of
the script's reading and linking steps that adds path reports (kept
outside the repository), and the top's sign-off path was reported in
OpenROAD with sign-off's libraries, database and parasitics.

The drain output ``dr_data[218]`` of slice 3 reaches the top's drain
stage at FF as follows.

=============================== =============== ===============
item                            top alone       flat
=============================== =============== ===============
clock at ``u_slice_3/clk``      175.5 ps        173.5 ps
slice clock pin to the output   203.8 ps        184.9 ps
arrival at the capturing D pin  379.6 ps        358.4 ps
hold slack                      +12.49 ps       -8.62 ps
=============================== =============== ===============

The view's arc is 213.5 ps before the 5% early derate. It equals the
latest arrival at the output, 212.5 ps, that the slice alone gives
without any derate, while the earliest arrival is 201.6 ps: the model
writer takes the late path, and the early derate of the top cannot
bring it down to the flat figure. Flat timing finds 121 endpoints under
3 ps of hold at FF, 112 of them from a slice into the top, nearly all on
slice 3's drain outputs. With the slices' arcs derated early to 0.86,
the top alone reads 257 endpoints below zero and -14.74 ps on this path,
so 0.88 matches the flat figure. The top's hold ECO uses 0.88 since
commit fab7a96.

The late clock latency of every register on ``clk`` at SS, in ps:

=========== ======== ======= ======= ======= ======= =======
group       count    min     1st %   median  99th %  max
=========== ======== ======= ======= ======= ======= =======
top         13,597   443.9   457.9   479.8   503.9   509.2
slice 0     5,329    512.8   519.7   543.9   570.9   608.1
slice 3     5,329    486.4   493.3   517.5   544.5   581.7
all slices  42,632   486.4   498.3   531.9   565.6   608.1
=========== ======== ======= ======= ======= ======= =======

The top's registers run about 52 ps ahead of the slices' median, the
slices' trunks differ by 26 ps (slice 3 earliest, slice 0 latest), and
the slice's late branches add 37 ps above its 99th percentile. The spread
of late latencies (164 ps) runs from the top's earliest register to
slice 0's latest, and each of the three takes part. The insertion miss
lies on slices 0, 1 and 2, whose latest registers are reached at 608.1,
604.6 and 606.0 ps (slices 3 to 7 between 581.7 and 596.6 ps). With
slice 0's trunk as short as slice 3's, its latest register would be at
about 582 ps.

Layout of make signoff at dc53994
=================================

The top's hold ECO of commit dc53994 repaired the routed top to 8 ps
of hold with the slices' arcs derated early to 0.88 and routed it
again whole (run record of the top's routing). The script on that
layout, in ``make signoff``:

============================== ============ ============
figure                         e5a7025      dc53994
============================== ============ ============
skew at SS / FF / TT (ps)      227.13 /     227.28 /
                               170.57 /     170.13 /
                               189.05       189.23
insertion at SS (ps)           608.09       608.29
setup, worst at SS (ps)        -37.38       -35.63
hold, worst at FF (ps)         -8.62        +0.76
hold, slice to top at FF (ps)  -8.62        +7.37
hold, worst at TT, shift (ps)  -0.14        +12.78
============================== ============ ============

Hold is met at every corner and in both modes; the worst path now lies
inside slice 4 (``u_renumber.id[3][29]`` into its map RAM's data
input). Setup still misses only at ``wr0_wready`` into
``_61336__clone_31/ENA``. Skew and insertion moved by less than 0.5 ps,
since the repair works on data paths and the clock nets were only
routed again.

Layout of make signoff at cfcb4e6
=================================

The slice of this run has its clock-gate copies split at macros (run
record of the slice's routing, section 10), and the top was built again
on its views, hold ECO included. The script on that layout, in ``make
signoff``:

============================== ============ ============
figure                         dc53994      cfcb4e6
============================== ============ ============
skew at SS / FF / TT (ps)      227.28 /     211.5 /
                               170.13 /     160.3 /
                               189.23       179.0
insertion at SS (ps)           608.29       599.0
setup, worst at SS (ps)        -35.63       -34.3
hold, worst at FF (ps)         +0.76        +0.6
hold, slice to top at FF (ps)  +7.37        +2.5
hold, top to slice at FF (ps)  +7.08        +3.8
============================== ============ ============

The insertion delay now meets 600 ps at every corner. The latest
register is ``u_slice_0/in_valid_q`` at 599.0 ps at SS, and the earliest
is a drain-chain register of the top at 387.5 ps, so skew misses by
111.5 ps. The slice's own span (111.3 ps) is nearly the whole limit.
Setup misses at SS only from the input ``wr0_bvalid`` into
``u_write_port_0.outstanding[4]``, where the top's own sign-off reads
+2.0 ps, for the same reason as before: the port's input delay counts
from a slice register in the flat netlist. Hold is met at every corner
and in both modes.

Clock trims at commit 24f0d87
=============================

Skew now counts the spread of clock arrival at each corner, the latest
late latency less the earliest late latency (commit 24f0d87). The old
figure, with the on-chip variation of the whole tree inside it and no
common path removed, stays in the table as information. On the layouts
of ``make signoff`` at commit ce91cd6 the new measure read 128.7 ps at
SS, so the tree itself missed the limit. A dump of every register's
latency at SS showed why. The eight slice ``clk`` pins, balanced within
13 ps on estimated wires, spread over 39.7 ps once routed (slice 0
latest, slices 3 and 7 earliest), and the top's registers arrived 40 ps
earlier than the clock tree stage had aimed (463 to 512 ps, against 501
to 592 ps for the slice registers).

The new stage ``trim-top`` (``flow/csr_top/clock_trim.tcl``) changes
threshold flavours in the routed tree on the extraction: nine trunk
cells brought the slice pins to 323.3 to 326.7 ps, and 86 cells of the
top's tree, slowed to RVT, lifted the top's earliest registers to
485.6 ps. The hold ECO and the swap pass then ran on the trimmed top.
The script on the result, with the slice of commit 1e2e37e
(``build/own/flat_timing`` of the run in ``make_signoff.rst``,
section 3):

================================= ============ ============
figure                            ce91cd6      24f0d87
================================= ============ ============
skew at SS / FF / TT (ps)         128.7 /      89.8 /
                                  105.5 /      99.1 /
                                  111.4        90.7
skew with on-chip variation, SS   194.3        160.6
insertion at SS / FF / TT (ps)    592.0 /      573.8 /
                                  411.5 /      405.0 /
                                  477.5        465.0
setup, worst at SS (ps)           -11.2        -8.4
hold, worst at FF (ps)            +1.1         +1.1
hold, top to slice at FF (ps)     +7.9         +4.9
hold, slice to top at FF (ps)     +7.0         +8.6
================================= ============ ============

Skew meets 100 ps at every corner in both modes, with 0.9 ps to spare
at FF. The trims were aimed at SS, and at FF the spread runs from slice
6's earliest register to slice 0's latest, since the SLVT cells of slice
0's trunk and the RVT cells of slices 3 and 7 scale differently with
the corner. Setup still misses at SS from ``wr1_wready`` into the clock
gate ``_61394__clone_32``, which the top's own sign-off meets (its worst
setup path at SS, +13.9 ps, lies in the combine logic).
The port's input delay counts from the register nearest the mean clock
arrival, which over both levels lies about 28 ps after the top's own
mean, and the gate's clock pin lies one cell ahead of its registers. The
threshold swaps of the swap pass could not reach 40 ps on these input
paths (a trial on the database of commit ce91cd6 changed two cells and
left them at +16.1 ps). Slowing the clock branch of the gates that
these inputs enable, as the trims do for the early registers, is the
remedy that is left. It has not been run.

Trims for the stack inputs
==========================

Commit 4d267b9 adds a third part to ``clock_trim.tcl``. It times the
stack inputs (``edge_`` and the write-port inputs) from an estimate of
the mean clock arrival over both levels rather than from the SDC's
reference register, and slows to RVT the clock cell nearest each top
register or clock gate that such an input reaches with less than 25 ps
of setup slack. A cell is passed over when a register under it would
come within 15 ps of the latest slice register. The estimate takes
every slice register at its ``clk`` pin plus the middle of the slice's
latency range from its slow view, with the count of scan registers in
the slice's netlist.

The stage was run by hand on the routed top of commit 24f0d87 (its
``csr_top.route.odb`` and the extraction of its trim stage), in several
versions. The first versions kept the SDC's input delays, which count
from the register nearest the top's own mean. Read once, before the
lifts, that reference stayed put while the lifts moved the mean, so
the slack they showed was about 10 ps too high. Read again in every
round, the reference followed each lift, and 61 swaps left the worst
setup of the top at -30.8 ps. The committed version counts from the
estimate over both levels, which the top's lifts hardly move. Its log on
that database::

  clock_trim: mean clock arrival 512.9 ps over both levels (estimate), 495.7 ps over the top
  clock_trim: input round 1, 49 endpoints under 25.0 ps, worst 0.4 ps
  clock_trim: input round 2, 26 endpoints under 25.0 ps, worst 8.9 ps
  clock_trim: input round 3, 12 endpoints under 25.0 ps, worst 15.3 ps
  clock_trim: input round 4, 2 endpoints under 25.0 ps, worst 22.8 ps
  clock_trim: 35 clock cells slowed for the inputs, 2 endpoints under 25.0 ps, worst 22.8 ps
  clock_trim: worst setup -6.7 ps at slow, hold -7.0 ps at fast, 1.7 ps in shift

The table compares the stage's end with and without the new part, on
the same database and before the hold ECO.

================================= ============ ============
figure                            24f0d87      4d267b9
================================= ============ ============
cells changed                     95           130
worst input path, estimate (ps)   +0.4         +22.8
worst setup at SS (ps)            -6.7         -6.7
worst hold at FF (ps)             -1.0         -7.0
================================= ============ ============

The two paths left under 25 ps end at the outstanding-write counters,
whose clock cells are RVT already. The estimate puts the mean over both
levels 17 ps after the top's own, where flat timing found 28 ps on the
final layout, so the margin of 25 ps is meant to cover that error as
well. The new hold misses lie on scan paths between drain-chain
registers, which the hold ECO repairs. Flat timing after the ECO is
the only test of the change. The stage first runs in ``make signoff``
at commit 4d267b9 (run record of make signoff, section 2).

In ``make signoff`` at commit 4d267b9 the stage started from -17.9 ps
on the estimate and left 15.7 ps after 40 swaps, and flat timing met
setup at SS with +8.3 ps, the worst path now inside the ingress. Skew
at FF failed there, by the slice's own tree (run record of make
signoff, section 2).

Trims at both corners and inside the slice
==========================================

Two changes aim at the skew that failed at FF in ``make signoff`` at
commit 4d267b9. The slice's ECO now trims its own tree (commits 3631ae8
and 563b3a6, run record of the slice's routing, section 15), which took
the slice's register spread from 82.1 to 50.6 ps at SS and from 58.4 to
47.1 ps at FF. The top's trims balance the slice pins at SS and FF
together (commit 1e2b389), which took the pins' spread at FF from 36.2
to 25.8 ps in ``make signoff`` at commit 95c10ff (run record of make
signoff, section 1).

The script was run on that run's trimmed top before its hold ECO, with
the signed-off slice's views. The top's netlist was written from
``5_3_trim.odb`` and its SPEF was the route's extraction, read at both
corners. Only ``func`` at SS and FF was run, so the script's verdict is
FAIL by design, and the figures are an early reading, not a sign-off::

  Corner slow (SS), mode func
    skew, all registers                  87.7     <= 100  pass
    insertion, slice registers          570.3     <= 600  pass
    setup, worst overall                -10.9       >= 0  fail
    hold, worst overall                 -10.4       >= 0  fail
  Corner fast (FF), mode func
    skew, all registers                  90.3     <= 100  pass
    insertion, slice registers          408.6     <= 600  pass
    hold, slice to top                  -28.3       >= 0  fail

=============================== ============== ==============
figure                          4d267b9        95c10ff, early
=============================== ============== ==============
skew at SS (ps)                 86.7           87.7
skew at FF (ps)                 106.9          90.3
insertion at SS (ps)            582.5          570.3
insertion at FF (ps)            416.0          408.6
=============================== ============== ==============

Skew at FF now meets the limit with 9.7 ps to spare. The hold misses
lie on paths from the slices' drain registers into the drain stages,
which the hold ECO that follows repairs, and the setup miss is a clock
gate's enable, which the ECO and the swap pass repair. The hold ECO
adds buffers on data paths only, so the clock arrival should change
little, but the script has not yet run on the final top.
