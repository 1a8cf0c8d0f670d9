..
   ------------------------------------------------------------------------
   make_signoff.rst           Rebuild and sign-off from a clean checkout
   ------------------------------------------------------------------------

==============================================
Run record: make signoff from a clean checkout
==============================================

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

1. Slice
========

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

2. Top
======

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

3. Own checks
=============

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

4. Outcome
==========

The run is the first rebuild of both levels from committed files. It
showed that the flow does not reproduce the slice in hand-off, that its
ECO could leave a cell over a filler, and that the target stopped at the
first failing level. The last two are mended in the commits named above.
The hand-off layouts remain the slice after its ECO of 2026-12-25 and
the top's fourth layout. A whole ``make signoff`` at the final commit is
still to be run.
