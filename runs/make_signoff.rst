..
   ------------------------------------------------------------------------
   make_signoff.rst           Rebuild and sign-off from a clean checkout
   ------------------------------------------------------------------------

==============================================
Run record: make signoff from a clean checkout
==============================================

Ten runs are recorded here, the latest one first. The slice and top
of the run at 24f0d87 (section 1) are the layouts that the project
hands off.

1. Run at commit 24f0d87 (stages and checks one at a time)
==========================================================

The clone of section 2, with its build, was copied and brought to
commit 24f0d87, which adds the top's clock trims (stage ``trim-top``,
commit 957529a), the skew of the flat timing script as the spread of
clock arrival, and the bench's case ``high_degree``. Every slice stage
and the top's stages up to its detailed route were skipped as unchanged
in content, so the slice is that of commit 1e2e37e and the top's route
is that of section 3. The steps of ``make signoff`` were then run one at
a time, by their make targets, so that the slice's sign-off could start
while the top was still in its ECO: ``make views-top``, ``make
signoff-slice``, the top's sign-off, the own checks and ``make
ir-drop``. The top's sign-off was the command of ``make signoff-top``
with ``--record`` added, because the trims and the new hold ECO moved
its recorded figures. A link to the locked limits stood beside the
clone, so the lock check compared them at both levels (it was not
applicable in the earlier clones).

=================================== ============== ==========================
stage                               minutes        result
=================================== ============== ==========================
top clock trims (extraction, swaps) 8              95 cells swapped
top hold ECO (extraction, route)    76             423 hold buffers, 0 violations
top swap pass                       11             30 cells to SLVT
top final stage                     15
top views                           10
slice sign-off, beside the above    35             OPEN, ir only
top sign-off, beside own checks     108            OPEN, ir and levels
own checks                          73             flat timing fails
drop over both levels               6              FAIL, 3.168% on VDD
=================================== ============== ==========================

The trim stage read the extracted routed top::

  clock_trim: slice clk pins at 344.5 330.8 330.1 304.8 326.5 325.6 323.3 309.1 ps, aimed at 326.1 ps
  clock_trim: slice clk pins at 324.5 326.2 326.2 323.3 326.5 325.6 323.3 326.7 ps after 9 swaps
  clock_trim: slice registers up to 570.6 ps, top registers lifted to 485.6 ps
  clock_trim: 86 top clock cells slowed, top registers from 485.6 to 511.8 ps
  clock_trim: worst setup -6.7 ps at slow, hold -1.0 ps at fast, 8.3 ps in shift

and the swap pass after the hold ECO::

  ECO swap start: setup -7.4 ps at slow, hold 6.1 ps at fast
  ECO swap end: 30 threshold swaps, setup 13.9 ps at slow, hold 6.1 ps
                at fast, 6.1 ps in shift

The slice's whole run ended ``SIGNOFF OPEN csr_slice (not signed off):
27 passed; open: ir``, with the lock check passing and the figures of
section 3 (setup +5.4 ps at SS, hold +1.1 ps at FF, 1.259% and 0.961%
of drop). Its ``mutants`` check caught 28 of 30 (93.3%), where it had
caught 27 of 30: the degree counter's group carry is now caught by the
``random`` run. The top's whole run ended ``SIGNOFF OPEN csr_top (not
signed off): 28 passed; open: ir, levels``, where ``levels`` is open
because the slice's run is open. Its ``record`` check wrote the new
figures (22, among them 4,740 excepted endpoints), and the command
noted that nothing now fails under the pending row of the record
check, which was therefore taken out. DRC took 106 minutes. The table
gives the top's worst slack by mode and corner.

====== ======= ============ ============
mode   corner  setup (ps)   hold (ps)
====== ======= ============ ============
func   SS      +13.9        +18.7
func   FF      +192.4       +6.1
shift  SS      +226.2       +18.7
shift  FF      +604.7       +6.1
====== ======= ============ ============

The own checks gave: gated flops 98.9% and 97.7%, SLVT 5.8% and 3.3%
(1,874 cells of 56,738 in the top) (pass); power ratios 7.7% idle
(5.990 mW) and 32.7% two slices (25.483 mW) of the full-load
78.004 mW (pass); scan shift 5 of 5 and 41 of 41 chains (pass);
four-state reset (pass). Flat timing met skew at every corner (89.8 ps
at SS, 99.1 ps at FF, 90.7 ps at TT), insertion (573.8 ps at SS) and
hold, and failed on setup at SS from ``wr1_wready`` (-8.4 ps, run
record of flat timing). The drop over both levels failed with the
figures of section 2, 3.168% on VDD at slice 6 and 2.734% on VSS,
since neither level's grid or power changed enough to move it. The
steps ran from 00:33 to 04:33 UTC on 2026-12-28.

The table compares the layouts with those of section 2.

=================================== ================== ==================
figure                              ce91cd6            24f0d87
=================================== ================== ==================
top cells (no taps, fill)           56,831             56,738
top cell area (sign-off)            9,534.6 um2        9,527.8 um2
top setup at SS (sign-off)          +16.0 ps           +13.9 ps
top hold at FF (sign-off)           +5.5 ps            +6.1 ps
skew over both levels, SS           128.7 ps           89.8 ps
insertion to slice flops, SS        592.0 ps           573.8 ps
flat setup at SS                    -11.2 ps           -8.4 ps
flat hold at FF                     +1.1 ps            +1.1 ps
=================================== ================== ==================

Skew in the first column is counted as in the second, the spread of
clock arrival (the run of section 2 reported 194.3 ps with the on-chip
variation of the whole tree inside it).

2. Run at commit ce91cd6
========================

The clone of section 3, with its build, was copied, brought to commit
ce91cd6 and ``make swap-top`` run there, then ``make signoff`` was
started at 21:33 UTC on 2026-12-27. Every stage before the swap pass
was skipped as unchanged in content, so the slice and the top up to its
hold ECO are those of section 3. The swap pass read the ECO's database
on its own extraction::

  ECO swap start: setup -3.0 ps at slow, hold 5.5 ps at fast
  ECO swap round 1: 26 cells, setup 16.1 ps, 13 paths were under 5.0 ps
  ECO swap end: 26 threshold swaps, setup 16.1 ps at slow, hold 5.5 ps
                at fast, 5.5 ps in shift

The top's whole run now meets setup and hold in both modes. The table
gives its worst slack by mode and corner.

====== ======= ============ ============
mode   corner  setup (ps)   hold (ps)
====== ======= ============ ============
func   SS      +16.0        +20.4
func   FF      +188.8       +5.5
shift  SS      +222.9       +20.4
shift  FF      +601.9       +5.5
====== ======= ============ ============

The slice's whole run ended ``SIGNOFF OPEN`` with ``ir`` alone open, as
in section 3. SLVT at the top rose from 3.2% to 3.3% (1,865 cells), and
the flops behind clock gates stay at 97.7%. Flat timing gave the
figures of section 3 at every corner, to 0.1 ps, and failed on the same
skew and the same input's setup.

The run ended at 23:55 (2 h 22 min). The top's whole run ended
``SIGNOFF FAIL csr_top (not signed off): 27 passed; failed: record;
open: ir, levels``, where ``record`` failed on the same count as in
section 3 (4,740 excepted endpoints against a recorded 4,738), which
is listed as a fault of the command. DRC took 97 minutes of it. The own
checks gave: gated flops 98.9% and 97.7%, SLVT 5.8% and 3.3% (pass);
power ratios 7.7% idle (6.009 mW) and 32.7% two slices (25.500 mW) of
the full-load 78.021 mW (pass); scan shift 5 of 5 and 41 of 41 chains
(pass); four-state reset (pass); flat timing (fail, as in section 3);
the drop over both levels (fail, 3.168% on VDD at slice 6 and 2.734%
on VSS, as in section 3). The target failed on ``flat-timing``,
``signoff-top`` and ``ir-drop``.

3. Run at commit 67a58bd
========================

The clone in which the slice of commit 1e2e37e had been built (run
record of the slice's routing, section 12) was brought to commit
67a58bd, whose flow and RTL equal those of 1e2e37e, and ``make
signoff`` was started at 16:31 UTC on 2026-12-27. Every slice stage and
the top's stages up to the clock tree were skipped as unchanged in
content. A second ``make signoff`` was started at the same time in a
fresh clone with an empty build folder, to show a rebuild from
nothing. It reached the top's global route at 20:41 and was then
stopped, since the top's setup miss below called for a new stage. Its
slice netlist and Liberty views, and the top's synthesized netlist,
placed and clock-tree databases, were byte for byte those of the first
clone. The first run ended at 21:59 (5 h 28 min).

=================================== ============== ==========================
stage                               minutes        result
=================================== ============== ==========================
top global route                    42             0 overflow
top detailed route                  67             0 violations
top hold ECO (extraction, route)    80             339 hold buffers, 0 violations
top final stage                     14
top views                           21
slice sign-off, beside the above    32             OPEN, ir only
top sign-off, beside own checks     96             FAIL (slack, record)
drop over both levels               6              FAIL, 3.168% on VDD
=================================== ============== ==========================

The slice's whole run, under version 1.6d of the sign-off command,
ended ``SIGNOFF OPEN csr_slice (not signed off): 26 passed; open: ir``,
with setup +5.4 ps at SS, hold +1.1 ps at FF, and the drop at 1.259% on
VDD and 0.961% on VSS, as in its own run. ``record`` passed all 24
items. The top's whole run failed on setup, besides the open ``ir``
and ``levels``::

  FAIL  slack        29 of 30 items passed, 622 s
          fail setup/func/SS: -0.003038 ns (at least 0),
          u_ingress.beat_lanes_rdreg[0]_q/QN to
          u_ingress.queue_data_entry[3][74]/D; 4 of 29567 endpoints
          miss, by 0.007747 ns in all

and ``record`` failed on one count, which the previous run had given
as 4,738 and this one gives as 4,740 (the run at dc53994 gave 4,740)::

  FAIL  record       23 of 24 items passed, 0 s
          fail excepted_endpoints: 4740, recorded as 4738 (within 0.02)

The two counts lie 0.04% apart, within the 2% that the command's help
and its own message give for the record, so this failure is listed as
a fault of the command (``signoff/pending``). The top's DRC took 100
minutes of the run, beside the own checks.

The flow's final report read the same -3.0 ps, so the setup miss is real and
not a difference of views. The four endpoints are ingress queue entries
behind a select that fans out to 18 loads. The top met setup by 15.7 ps
after its clock tree, came out of detailed routing 9.9 ps short on its
extraction, and the hold ECO's repair (685 new or resized cells) and
full route left 3.0 ps. The fix is a threshold-swap pass after the
hold ECO, as the slice has had since its rework: commit ce91cd6 adds
it as the stage
``swap-top``, which on this run's ECO database swapped 26 cells to SLVT
and took setup at SS to +16.1 ps on the extraction, with hold at FF
unchanged at +5.5 ps in both modes.

The table compares the layouts with those of the run at cfcb4e6.

=================================== ================== ==================
figure                              cfcb4e6            67a58bd
=================================== ================== ==================
slice cells (no taps, fill)         27,775             27,625
slice setup at SS (sign-off)        -13.9 ps           +5.4 ps
slice hold at FF (sign-off)         +0.6 ps            +1.1 ps
slice clock latency at SS           163.0 to 274.3 ps  160.9 to 265.5 ps
top cells (no taps, fill)           56,852             56,831
top cell area                       9,542.7 um2        9,534.6 um2
top setup at SS (sign-off)          +2.0 ps            -3.0 ps
top hold at FF (sign-off)           +7.0 ps            +5.5 ps
flat setup at SS                    -34.3 ps           -11.2 ps
flat hold at FF                     +0.6 ps            +1.1 ps
skew over both levels, SS           211.5 ps           194.3 ps
insertion delay, SS                 599.0 ps           592.0 ps
drop over both levels, VDD / VSS    2.725% / 2.912%    3.168% / 2.734%
idle and two-slice power ratios     7.6% / 32.7%       7.7% / 32.7%
=================================== ================== ==================

The own checks gave: gated flops 98.9% and 97.7%, SLVT 5.8% and 3.2%
(pass); power ratios 7.7% idle (6.008 mW) and 32.7% two slices (25.498
mW) of the full-load 78.017 mW (pass); scan shift 5 of 5 and 41 of 41
chains (pass); four-state reset (pass); flat timing (fail). Flat timing
meets insertion at every corner (592.0 ps at SS, at
``u_slice_0/u_degree_counter.queue_value[1][30]``) and hold everywhere
(+1.1 ps at FF inside slice 0; +7.9 ps into the slices and +7.0 ps out
of them). It misses skew (194.3, 145.8 and 162.5 ps at SS, FF and TT),
between a top drain-chain register at 397.7 ps and that slice register,
and setup at SS by 11.2 ps from the input ``wr1_wready`` into a clock
gate's enable in write port 1, whose input delay counts from a slice
register in the flat netlist. The top's own sign-off meets that path.

The drop over both levels now fails on VDD: the slice's own worst node
reads 1.574% (11.0 mV, against 1.123% on the slice of cfcb4e6), and
with the top's 1.594% at the pins of slice 6 the sum is 3.168% against
3%. VSS is at 2.734% (slice alone 1.202%, against 1.370%). The slice's hot spot is the row end beside
combining-buffer data bank 1 that its sign-off ``ir`` check also names.
The target failed on ``flat-timing``, ``signoff-top`` and ``ir-drop``.

4. Run at commit cfcb4e6
========================

The clone of section 5 was brought to commit cfcb4e6, whose slice ECO
scripts are those of commit dc53994 again, and ``make signoff`` was
started at 04:04 UTC on 2026-12-27. Every slice stage before the ECO was
skipped as unchanged in content, so the slice is the routed trial
layout with clock-gate copies split at macros (run record of the
slice's routing, section 10). The run was cut at 05:46, while the top's
global route was under way, and started again in the same clone at
05:46 with every finished stage skipped. It ended at 09:04.

=================================== ============== ==========================
stage                               minutes        result
=================================== ============== ==========================
slice ECO (repair, route, swaps)    45             0 violations, -13.9 ps at SS
slice final stage and views         6
top synthesis to clock tree         25
top global route                    32             0 overflow
top detailed route                  41             0 violations
top hold ECO                        45             1,136 cells, 0 violations
top final stage and views           17
top sign-off, beside own checks     55             DRC 55 minutes
drop over both levels               7              pass
=================================== ============== ==========================

The slice's whole run, made twice in this run (beside each start of the
top's build), ended ``SIGNOFF OPEN`` with 24 checks passed, and
``slack`` (-13.9 ps at SS on three endpoints from degree-counter bank
0), ``ir`` (0.898% and 1.096%) and ``rtl`` open. The top's whole run
ended ``SIGNOFF FAIL`` with 27 checks passed, ``ir`` and ``levels`` open,
and ``record`` failed on one recorded count::

  FAIL  record       23 of 24 items passed, 0 s
          fail excepted_endpoints: 4738, recorded as 4740 (within 0.02)

The recorded figures of both levels in ``runs/signoff.csv`` were renewed
from these layouts (``--only exceptions,power,slack,placement
--record``), and the top's whole run was started again in the same
clone (``--out build/signoff/csr_top.rerun``) at 09:26. That run did
not finish, because the machine that held the clone was replaced before
its end, and its verdict is not known. The renewed recorded counts of
the top have therefore not been read back by a whole run.

The table compares the layouts with those of the run at dc53994.

=================================== ================== ==================
figure                              dc53994            cfcb4e6
=================================== ================== ==================
slice cells (no taps, fill)         28,052             27,775
slice setup at SS (sign-off)        -8.2 ps            -13.9 ps
slice hold at FF (sign-off)         +0.8 ps            +0.6 ps
slice clock latency at SS           170.0 to 293.6 ps  163.0 to 274.3 ps
top cells (no taps, fill)           56,211             56,852
top cell area                       9,503.5 um2        9,542.7 um2
top setup at SS (sign-off)          +5.0 ps            +2.0 ps
top hold at FF (sign-off)           +5.3 ps            +7.0 ps
flat setup at SS                    -35.63 ps          -34.3 ps
flat hold at FF                     +0.76 ps           +0.6 ps
skew over both levels, SS           227.28 ps          211.5 ps
insertion delay, SS                 608.29 ps          599.0 ps
drop over both levels, VDD / VSS    2.840% / 3.027%    2.725% / 2.912%
idle and two-slice power ratios     7.5% / 32.6%       7.6% / 32.7%
=================================== ================== ==================

The own checks gave: gated flops 98.9% and 97.7%, SLVT 6.7% and 3.2%
(pass); power ratios 7.6% idle (5.972 mW) and 32.7% two slices (25.778
mW) of the full-load 78.922 mW (pass); scan shift 5 of 5 and 41 of 41
chains (pass); four-state reset (pass); the drop over both levels
(pass, worst VSS 2.912% at slice 0); flat timing (fail). Flat timing
now meets the insertion limit at every corner (599.0 ps at SS, at
``u_slice_0/in_valid_q``) and hold everywhere (+0.6 ps at FF inside
slice 1). It misses skew (211.5, 160.3 and 179.0 ps at SS, FF and TT)
and setup at SS by 34.3 ps from the input ``wr0_bvalid`` into
``u_write_port_0.outstanding[4]``, the endpoint where the top's own
sign-off reads its worst setup, +2.0 ps. The target failed on
``flat-timing`` and ``signoff-top``.

5. Run at commit 2a4ed3f (stopped in the slice's ECO)
=====================================================

The clone of section 6 was brought to commit 2a4ed3f, which splits
clock-gate copies at macros and gave the slice's ECO the dont-use list
and the SDC read after the extraction. ``make signoff`` started at 02:18
UTC on 2026-12-27. The slice's tree, global route and detailed route ran
again (0 violations). The ECO's repair made 516 new or resized cells
(186 hold buffers), and its incremental global route then stopped::

  ECO: 516 new or resized cells, 1017 new or changed nets
  [ERROR GRT-0116] Global routing finished with congestion.

so the target failed at 04:03 on ``views-slice``. The repair without
the barred ``HB4xp67`` cells takes larger cells into the same places;
which of the two ECO changes caused the congestion was not separated.
Both were taken back in the next commit, which keeps the clock-gate
split, and ``make signoff`` was started again in the clone from the
slice's ECO. That run had not finished when this record was written.

6. Run at commit dc53994
========================

The clone of the run at f8afe0c (section 7) was brought to commit
dc53994, whose top ECO reads the dont-use list, routes the whole top
again and reads the SDC on the extraction (run record of the top's
routing, hold ECO with the dont-use list and a full route). ``make
signoff`` started at 23:07 UTC on 2026-12-26 and ended at 01:02 on
2026-12-27 (1 h 55 min). Every stage before the top's ECO was skipped
as unchanged in content, so the slice is that of the run at e5a7025.
The ECO took 37 minutes, the final stage 10 and the views 6; the
slice's sign-off ran beside them, and the top's sign-off took 55
minutes (DRC 54).

The ECO repaired hold with 515 new or resized cells and its route
reached 0 violations, so this is the first hand-off top that carries
the ECO. The table compares the top with the run at e5a7025.

=================================== ================ ================
figure                              e5a7025          dc53994
=================================== ================ ================
placed cells (no taps, fill)        55,696           56,211
cell area                           9,466.0 um2      9,503.5 um2
SLVT share                          3.4%             3.3%
setup at SS (sign-off)              +2.7 ps          +5.0 ps
hold at FF (sign-off)               -4.7 ps          +5.3 ps
flat setup at SS                    -37.38 ps        -35.63 ps
flat hold at FF                     -8.62 ps         +0.76 ps
skew over both levels, SS           227.13 ps        227.28 ps
insertion delay, SS                 608.09 ps        608.29 ps
drop over both levels, VDD / VSS    2.840% / 3.027%  2.840% / 3.027%
=================================== ================ ================

The target failed on ``flat-timing``, ``signoff-top`` and ``ir-drop``.
The slice's whole run ended ``SIGNOFF OPEN`` as before (24 checks
passed; ``slack``, ``ir`` and ``rtl`` open). The top's whole run ended
``SIGNOFF FAIL`` with 27 checks passed, ``ir`` and ``levels`` open, and
``slack`` failed on its pending row alone::

  FAIL  slack        30 of 31 items passed, 396 s
          fail pending/*: nothing fails under the pending row csr_top:slack: remove the row

The row went at commit 1ebb109, which changes ``signoff/pending``
only, and the top's whole run was started again in the same clone at
that commit (``--out build/signoff/csr_top.rerun``) from 01:08 to
02:04. It ended ``SIGNOFF OPEN csr_top (not signed off): 28 passed;
open: ir, levels``, with ``slack`` passing 30 of 30 items. The recorded
figures in ``runs/signoff.csv`` were then renewed from this layout
(``--only exceptions,power,slack,placement --record``): cell area
9,503.52 um2, setup +5.001 ps, hold +5.32 ps, power 439.185 mW.

The own checks gave: gated flops 98.9% and 97.7%, SLVT 6.6% and 3.3%
(pass); power ratios 7.5% idle (5.978 mW) and 32.6% two slices
(25.860 mW) of the full-load 79.312 mW (pass); scan shift 5 of 5 and 41
of 41 chains (pass); four-state reset (pass); flat timing (fail: skew
at every corner, insertion at SS and setup at SS into the clock gate
behind ``wr0_wready``, whose input delay counts from a slice register
in the flat netlist; hold is met at every corner); drop over both
levels (fail: VSS 3.027% at slice 0 and 3.022% at slice 4).

7. Run at commit f8afe0c
========================

The clone of the run at e5a7025 (section 8) was brought to commit
fab7a96, which widened the top's hold ECO (run record of the top's
routing, hold ECO with a wider margin), and ``make signoff`` was started
at 17:43 UTC on 2026-12-26. Every stage before the ECO was skipped as
unchanged in content. The ECO was withdrawn, and the run was started
again in the same clone at three later commits:

================= ======== ==================================================================
commit            started  ended
================= ======== ==================================================================
fab7a96           17:43    stopped by hand at 18:22 in the own checks, after the ECO's route
                           had stopped on a pin without access (DRT-1231) and the ECO was
                           withdrawn
feb7361           18:24    stopped by hand at 18:49 in the final stage, after the same stop
16e3aaf           18:57    stopped by hand at 19:12 in the views, after the ECO had failed
                           before routing on a scripting fault
f8afe0c           19:12    ECO withdrawn at 20:14 after three route attempts; then the final
                           stage, the views, both sign-off runs, the own checks and the drop
                           over both levels
================= ======== ==================================================================

With the ECO withdrawn, the final stage wrote the routed top of the run
at e5a7025 again, so the layouts, and every figure of section 8, are
unchanged. The run ended at 21:18 (2 h 6 min from its last start, of
which the ECO took 62 minutes and the top's sign-off about 51, set by
DRC at 50.5).

The target failed on ``flat-timing`` and ``ir-drop`` with the figures of
section 8.3. The slice's whole run ended ``SIGNOFF OPEN`` as before (24
checks passed; ``slack``, ``ir`` and ``rtl`` open). The top's whole run
now ends ``SIGNOFF OPEN``: 27 checks passed, and ``slack`` (hold
-4.7 ps at FF on 11 scan inputs, setup +2.7 ps at SS), ``ir`` (3.05% and
3.33%) and ``levels`` are open on their pending rows. ``record`` passes,
since the recorded figures were renewed from the run at e5a7025.

8. Run at commit e5a7025
========================

The run took place in the clone of the run at a163c43 (section 9),
whose ``build/`` folder still held that run's slice and top. The clone
was brought to commit a06f9c7 and ``make signoff`` was started at 13:07
UTC on 2026-12-26: every slice stage before the views was skipped as
unchanged in content, the slice's views were written again with the new
input slew limit, and the top was rebuilt from synthesis on them. The
run was started again in the same clone three times, each time at a
later commit:

================= ======== ==================================================================
commit            started  ended
================= ======== ==================================================================
a06f9c7           13:07    stopped by hand at 13:19 in the top's placement, to add the top's
                           hold ECO stage
95a1002           13:19    failed at 13:26 in the top's placement: a buffer between a lockup
                           latch and its slice's ``scan_in[4]`` (run record of the top's
                           routing)
78e0424           13:27    stopped by hand at 14:47 in the ECO's extraction, after placement,
                           tree, global route and detailed route, to change the ECO's route
e5a7025           14:48    ended at 16:29: every top stage up to the route skipped as
                           unchanged, then the ECO, the final stage, the views, the slice's
                           sign-off beside them, the top's sign-off beside the own checks,
                           and the drop over both levels
================= ======== ==================================================================

Commits after e5a7025 change records, documents and ``signoff/pending``
only. The clone has no locked limits beside it, so the lock check was
not applicable there. At eight threads the top's placement took 14 minutes,
the tree 6, the global route 27, the detailed route 32, the ECO 34, the
final stage 8 and the views 5; the top's sign-off took 53 minutes, of
which DRC 47.5.

The target failed on ``flat-timing``, ``signoff-top`` and ``ir-drop``.

8.1 Slice
---------

The slice is the layout of the run at a163c43; only its views were
written again, with a 200 ps ``max_transition`` on each data input. Its
whole run ended ``SIGNOFF OPEN``: 24 checks passed, and ``slack``
(-8.2 ps at SS on 2 endpoints), ``ir`` (0.99% and 1.19%) and ``rtl``
(247 registers under other names) are open on their pending rows.

8.2 Top
-------

The table compares the top with the one of the run at a163c43.

=================================== ================ ================
figure                              a163c43          e5a7025
=================================== ================ ================
cells after synthesis               40,108           40,108
placed cells (no taps, fill)        54,321           55,696
cell area                           9,255.3 um2      9,466.0 um2
global route overflow               0                0
detailed route markers              0                0
ECO                                 none             withdrawn
setup at SS (sign-off)              +2.2 ps          +2.7 ps
hold at FF (sign-off)               -2.4 ps, 5       -4.7 ps, 11
                                    endpoints        endpoints
drop, VDD / VSS (sign-off)          3.05% / 3.33%    3.05% / 3.33%
power over the full-load window     438.81 mW        439.16 mW
=================================== ================ ================

The ECO stage read -11.6 ps of hold at FF on its extraction, inserted
251 hold buffers and was withdrawn because its route kept one M2 spacing
violation beside ``u_slice_7`` (run record of the top's routing). The
whole run ended ``SIGNOFF FAIL``: 26 checks passed, ``record`` failed on
the cell area (9,466 um2 against 9,255.3 recorded) and the excepted
endpoints (4,740 against 4,738), and ``slack``, ``ir`` and ``levels`` are
open. ``electrical`` now holds the slice pins to their 200 ps limit and
passes. ``equiv``, ``rtl``, ``crossings``, DRC, LVS, routing, bench,
coverage, mutants and gatesim pass. The recorded figures were renewed
from this run afterwards (``signoff run signoff/csr_top.toml --only
exceptions,power,slack,placement --record``).

8.3 Own checks
--------------

======================= ============ ==============================================================
check                   result       figure
======================= ============ ==============================================================
gated flops, SLVT       pass         slice 98.9% and 6.6%, top 97.7% and 3.4%
flat timing             fail         skew 227.13 ps at SS, 170.57 ps at FF, 189.05 ps at TT
                                     (limit 100); insertion 608.09 ps at SS (limit 600); setup
                                     -37.38 ps at SS from ``wr0_wready`` into a clock gate's
                                     enable of the top; hold -8.62 ps at FF from slice 3's drain
                                     output into its drain stage; boundary setup into slice 3
                                     +88.90 ps and ring hold from slice 0 into slice 1 met
power ratios            pass         idle 7.5% (5.976 mW), two slices 32.6% (25.852 mW) of the
                                     full-load 79.285 mW
static drop, both       fail         2.840% on VDD (slice 6), 3.027% on VSS (slice 0) and 3.022%
levels                               (slice 4) against 3%; the slice alone 1.233% and 1.482%,
                                     the top 1.606% and 1.545%
scan shift              pass         slice 5 of 5 chains, top 41 of 41 chains (57,035 flops)
four-state reset        pass         no control output unknown
======================= ============ ==============================================================

8.4 Outcome
-----------

The two flat misses that this run was aimed at are gone: the spine's
path into slice 3 and the ring words from slice 0 into slice 1. The top
holds every slice pin's edge under 200 ps at sign-off. Three figures are
worse than in the run at a163c43: the top's hold on scan inputs (-4.7
against -2.4 ps), since the ECO that should have mended it was withdrawn;
flat hold from slice 3's drain outputs (-8.62 ps), since the top's
registers now sit later; and the insertion delay (608.09 against
605.32 ps), from the trunks' added stage. The layouts of this run are the
hand-off. ``runs/csr_top_final.png`` is drawn from it (``make
picture-final-top`` in the clone).

9. Run at commit a163c43
========================

A fresh clone of commit 32387e0 was made on 2026-12-26 with an empty
``build/`` folder, and ``make views-slice`` was started there at
07:57 UTC. While it ran, the clone was brought forward to commit a39e362
(the swap pass timed on the extraction) before the slice's ECO stage
began, and then to a163c43. None of the later commits changes an input
of the slice's stages before the ECO. The slice's build ended at 09:19
(1 h 21 min at six threads). ``make signoff`` was then started in the
same clone at commit a163c43 and ended at 11:42 (2 h 22 min): every
slice stage was skipped as unchanged in content, the slice's sign-off
ran beside the top's build (1 h 26 min at eight threads), and the own
checks beside the top's sign-off (56 min, of which DRC 51 min). Commits
after a163c43 change records, documents, ``signoff/pending`` and the
bump list that ``make bumps-top`` writes into ``signoff/csr_top.toml``,
none of them an input of a build stage. The clone has no locked limits
beside it, so the lock check was not applicable there.

The target failed on ``flat-timing``, ``signoff-top`` and ``ir-drop``.

9.1 Slice
---------

The slice's whole run ended ``SIGNOFF OPEN``: 23 checks passed, and
``slack``, ``ir``, ``rtl`` and ``record`` failed on pending rows. The
ECO left no cell over a filler, and placement, routing, DRC, LVS and
parasitics passed.

============================ ================= ================= =================
figure                       earlier rebuild   this run          limit
============================ ================= ================= =================
setup at SS                  -14.0 ps          -8.2 ps           0
hold at FF                   +0.8 ps           +0.8 ps           0
drop, VDD / VSS              0.99% / 1.19%     0.99% / 1.19%     0.5%
cells (placed)               28,052            28,052
cell area                    4,217.6 um2       4,217.5 um2
============================ ================= ================= =================

The stages up to the ECO's route gave the same figures as the earlier
rebuild, and the new swap pass (run record of the slice's route, section 7)
made 54 swaps, which left -8.2 ps on 2 endpoints. ``record`` failed only
because ``runs/signoff.csv`` still held the earlier slice's figures; they
were recorded from this slice afterwards (``signoff run
signoff/csr_slice.toml --only exceptions,power,slack,placement
--record``).

9.2 Top
-------

The top was built on the new grid (M8 and M9 mesh 2.0 um, M7 straps at
5.4 um). Its global route had no overflow, setup +2.4 ps and hold
+9.5 ps on estimated parasitics, and the detailed route ended with no
marker. Its whole run ended ``SIGNOFF FAIL``: 24 checks passed, and the
failing ones were:

============= ========= ================================================================
check         status    item
============= ========= ================================================================
electrical    fail      only for its pending row: no pin is over the slew limit
clocks        fail      only for its pending row: no clock pin is over 60 ps
record        fail      4,738 excepted endpoints against 4,742 recorded for the fourth
                        layout
slack         open      hold -2.4 ps at FF on 5 scan inputs (worst
                        ``u_write_port_0.link_head[208]`` to
                        ``gen_drain[1].gen_stage.u_stage.own_second[130]/SI``);
                        setup +2.2 ps at SS
ir            open      3.05% on VDD and 3.33% on VSS against 1.9% (fourth layout
                        4.03% and 4.26%)
levels        open      the slice's own run says ``SIGNOFF OPEN``
============= ========= ================================================================

``equiv``, ``rtl``, ``crossings``, DRC (258 rules, no judged marker),
LVS, routing, bench, coverage (99.5% of lines, 99.1% of branches),
mutants (90.0% and 100%) and gatesim pass. The top has 40,108 cells
after synthesis, 54,321 placed cells and 9,255.3 um2 of cell area. Its
pending rows and recorded figures were brought to this layout afterwards.

9.3 Own checks
--------------

======================= ============ ==============================================================
check                   result       figure
======================= ============ ==============================================================
gated flops, SLVT       pass         slice 98.9% and 6.6%, top 97.7% and 3.5%
flat timing             fail         skew 226.63 ps at SS, 162.35 ps at FF, 182.90 ps at TT
                                     (limit 100); insertion 605.32 ps at SS (limit 600), 411.44
                                     ps at FF, 480.52 ps at TT; setup -66.57 ps at SS from
                                     ``gen_spine[3].u_spine.down2_data[9]`` into slice 3; hold
                                     -16.20 ps at FF from slice 0's ring output into slice 1
power ratios            pass         idle 7.6% (5.997 mW), two slices 32.7% (25.802 mW) of the
                                     full-load 78.951 mW
static drop, both       fail         2.837% on VDD (slice 6), 3.029% on VSS (slice 0) and 3.023%
levels                               (slice 4) against 3%; the slice alone 1.233% and 1.482%,
                                     the top 1.604% and 1.547%
scan shift              pass         slice 5 of 5 chains, top 41 of 41 chains (57,035 flops)
four-state reset        pass         no control output unknown
======================= ============ ==============================================================

The flat setup miss lies at slice 3's input: in flat timing, the
spine's buffer ``place17747`` drives 50.9 fF through the top's wire into
the slice, where the first cell, a hold buffer (HB4xp67), sees 762 ps of
slew and takes 331 ps. The top's own run, on the slice's Liberty view,
sees neither that slew nor that delay. The flat hold miss comes from the
top's ``ring_clk`` tree, which reached slice 1's pin about 200 ps after
slice 0's at FF in the fourth layout (the same path read -30.79 ps
there); the top's hold buffers on the path cover the difference on the
slices' views, not in flat timing.

The slice's own tree reaches its latest register 293.1 ps after its
``clk`` pin at SS (168.8 ps for the earliest), against the slice's
250 ps share of the insertion budget; that miss is listed as
``slice_insertion``.

9.4 Outcome
-----------

The slice and the top of this run were the hand-off layouts until the
run at e5a7025, which keeps this slice: ``make`` rebuilds them from
committed files, and they replaced the slice of 2026-12-25 and the top's
fourth layout. ``runs/csr_slice_final.png``
and ``runs/csr_top_final.png`` are drawn from them (``make
picture-final-slice`` and ``make picture-final-top`` in the clone). Against the fourth layout the top
gained the slew and clock slew limits and 1 point of drop at each rail,
and lost 44 ps of flat setup and 8 ps of insertion delay.

10. Earlier run at commit b153cc3
=================================

``make signoff`` was started in a fresh clone of commit b153cc3, with an
empty ``build/`` folder, on 2026-12-26 at 02:51 UTC. It rebuilt the
slice from its RTL to GDS in 1 h 20 min at six threads (synthesis,
floorplan, placement, clock tree, global and detailed route, the ECO and
the final stage) and ran the slice's whole ``signoff run``, which ended
``SIGNOFF FAIL``. The target then stopped, so the top and the project's
own checks did not run. Commit 763cc02 changed the target to run every
level and every own check and to fail only at the end. The clone was
brought forward to 763cc02, which changes no input of the slice, and
the rest was run there: ``make views-top bumps-top``, which skipped every
slice stage as unchanged and built the top on the rebuilt slice in 1 h
34 min, then ``make signoff-top`` and ``make own-checks`` side by side.
Before those two, ``signoff/csr_top.toml`` and ``signoff/pending`` were
taken from commit bb732ec, which lists the crossing into lockup latch 0
and the fourth layout's pending rows; neither file is an input of the
build. The top's sign-off took 48 minutes and the own checks 35.

Slice
-----

The rebuilt slice differs from the slice that the top's fourth layout
holds, which was built on 2026-12-25 with the same scripts as far as the
records show. Its ECO left one cell over a decap filler, and setup misses:

.. code-block:: text

   FAIL  placement  overlap (1): _29433_ (AND3x4_ASAP7_75t_L) overlaps FILLER_209_1604 (DECAPx10_ASAP7_75t_SL)
   FAIL  lvs        1 shorts: _13200_ to _13202_ to _13208_ to the inside of FILLER_209_1604
   FAIL  slack      setup/func/SS: -0.013997 ns, u_combining_buffer.lanes_rdreg[0]_q[1]/QN to _41791_/ENA;
                    8 of 12460 endpoints miss
   OPEN  ir         drop/VDD: 0.98643 % (at most 0.5); drop/VSS: 1.1856 %
   OPEN  rtl        247 of 5191 registers' next states differ from the RTL

The overlap also fails ``routing``, ``drc`` and ``parasitics`` at the
same four nets, and ``record`` fails because the setup slack and the
count of excepted endpoints differ from the recorded figures. The ECO's
threshold-swap pass had changed ``_29433_`` from AND3x2 (SLVT) to AND3x4
(LVT), a wider cell, on the routed and filled slice. Commit 7c540ff keeps
only changes of the threshold suffix in that pass. Run again on this
rebuild's ECO database, it kept 46 swaps, left 2 other changes out, and
``check_placement`` passed, where the rebuild's own output failed on the
overlap. That fix has not been through a whole ``make signoff``.

============================ ================= ================= =================
figure                       slice in the top  rebuilt slice     limit
============================ ================= ================= =================
setup at SS                  +21.0 ps          -14.0 ps          0
hold at FF                   +3.9 ps           +0.8 ps           0
drop, VDD / VSS              0.82% / 0.86%     0.99% / 1.19%     0.5%
DRC markers judged           0                 10                0
============================ ================= ================= =================

Why the rebuild differs has not been traced. The synthesized netlist of
the slice in the top was not kept, so the two cannot be compared before
placement.

Top
---

The top built on the rebuilt slice is the fourth layout's flow on other
slice views. Its whole run ended ``SIGNOFF FAIL``: 24 checks passed, and
the three that failed did so on figures or rows recorded for the fourth
layout:

============= ========= ================================================================
check         status    item
============= ========= ================================================================
electrical    fail      only for its pending row: no pin is over the slew limit
clocks        fail      only for its pending row: no clock pin is over 60 ps
record        fail      cell area 9,287.6 um2 and 4,740 excepted endpoints against the
                        third layout's figures, which the checkout's
                        ``runs/signoff.csv`` held
slack         open      hold -6.3 ps at FF on 24 endpoints, worst from
                        ``u_slice_0/ring_out_data[2]`` to ``u_slice_1/ring_in_data[2]``
                        on the slices' timing views; setup +17.3 ps at SS
ir            open      4.04% on VDD and 4.27% on VSS against 1.9%
levels        open      the slice's own run says ``SIGNOFF FAIL``
============= ========= ================================================================

``equiv``, ``rtl``, ``crossings``, DRC (0 judged markers, 47 minutes),
LVS, routing, bench, coverage, mutants and gatesim pass. The top's LVS
traces its wiring to the slice's pins and does not look inside the
slice, so the slice's short does not show at the top.

Own checks
----------

======================= ============ ==============================================================
check                   result       figure
======================= ============ ==============================================================
gated flops, SLVT       pass         slice 98.9% and 6.6%, top 97.7% and 3.5%
flat timing             cannot run   32 drivers without parasitics in the slices, the rebuilt
                                     slice's four open nets in each copy
power ratios            cannot run   the parasitics report listed the slices' partially annotated
                                     drivers with their loads, which the script did not parse
static drop, both       fail         3.291% on VDD (slice 6), 3.524% on VSS (slice 4); the slice
levels                               alone 1.233% and 1.482%
scan shift              pass         slice 5 of 5 chains, top 41 of 41 chains (57,035 flops)
four-state reset        pass         no control output unknown
======================= ============ ==============================================================

Both checks that could not run stopped as they must. The power ratio
script reads such reports since commit f260605. Run again in the same
checkout with that script (``build/own/power_ratios_fixed``), it gives
idle 7.7% (6.116 mW) and two slices 32.8% (25.930 mW) of the full-load
79.026 mW, both within their limits, with 32 drivers partly without
parasitics.

Outcome
-------

The run is the first rebuild of both levels from committed files. It
showed that the flow does not reproduce the slice in hand-off, that its
ECO could leave a cell over a filler, and that the target stopped at the
first failing level. The last two are mended in the commits named above.
The hand-off layouts remain the slice after its ECO of 2026-12-25 and
the top's fourth layout. A whole ``make signoff`` at the final commit is
still to be run.
