..
   ------------------------------------------------------------------------
   csr_slice_rework.rst       Slice layouts tried for drop, naming and skew
   ------------------------------------------------------------------------

=========================================================
Run record: slice layouts tried for drop, naming and skew
=========================================================

The slice's whole sign-off run after its ECO missed two checks: ``ir``
(0.82% on VDD, 0.86% on VSS against the slice's 0.5%) and ``rtl``
(register names of widened arrays). Its tree also spans too much for the
skew over both levels. Three layouts were tried with fixes for all three.
None of them closed, so the slice that the top holds is still the one
from before these runs. The committed flow was meant to rebuild that
slice, but a rebuild from a clean checkout differs from it (run record of
``make signoff``).

1. Changes tried
================

============== ================================================================
change         content
============== ================================================================
drop           M5 straps of the core grid 2.7 um apart instead of 5.4 um, for
               twice the via stacks from the M2 rails
names          register arrays kept at their own width in synthesis
               (``memory -nomap -nowiden``)
skew           ``clock_balance`` (``flow/lib/clock.tcl``): BUFx2 stages in
               front of each early clock gate or leaf buffer, up to the
               latest, measured at the clock tree with placement parasitics
============== ================================================================

2. Runs
=======

The table gives the worst setup slack at SS and hold slack at FF from the
flow's reports, and the spread of the clock latency at SS. Run 3 stopped
at global route by design; runs 1 and 2 were stopped after the routed
report.

===== ========================== ============== ============== ============== =================
run   changes                    clock tree     global route   routed         clock spread (ps)
===== ========================== ============== ============== ============== =================
old   none (the slice in use)    +0.5 / +4.5    +0.6 / +10.0   -4.4 / -8.5    71.7 at the tree,
                                                                              94.6 at global
                                                                              route
1     drop, names, skew with     +23.3 / +8.5   -49.1 / \-     -61.3 / -21.9  63.2 at the tree,
      the macros balanced too                                                 101.9 routed
2     drop, names, skew without  +20.4 / +6.4   -106.7 / +5.2  -126.0 / -12.6 67.9 at the tree,
      the macros                                                              111.0 routed
3     names, skew without the    +20.0 / +9.7   +14.8 / +9.7   not routed     109.5 at global
      macros (5.4 um straps)                                                  route
4     names, M5 straps at 3.6    not read       +9.7 / +4.9    -62.4 / -55.7  89.4 at global
      um, no balance                                                          route
===== ========================== ============== ============== ============== =================

Run 1's tree figures come from a trial of the same scripts on the old
placement; its global-route hold was not read.

3. Findings
===========

The 2.7 um straps cost the slice about 120 ps at global route and after
routing. In run 2 the worst path ran through a NAND2x2 with 10.9 fF of
load that took 295 ps, with 194 ps of output slew, on a net that the
router took a long way round:

.. code-block:: text

   u_scan.bin_vertex[2]/QN -> _25187_ -> place4185 (fanout 32)
     -> _25295_ NAND2x2   slew 194.1   delay 295.4   ... u_scan.above[4]/D
   slack -126.0 (VIOLATED)

With the straps at 5.4 um and everything else as in run 2 (run 3), the
global route met timing again (+14.8 ps). The denser M2-to-M5 via stacks
are the cost, since each takes room on M3 and M4. The drop has to be
mended another way, which has not been tried yet.

Balancing the macros' clocks with the registers (run 1) made the
counter banks' read path to ``write_value`` miss by 61 ps, since the
macros had been clocked early, which that path needs. Without the macros
the balance holds at the tree (63 to 68 ps of spread) but not after
global route (109.5 ps in run 3, 94.6 ps in the old slice): the leaf nets'
routes, not the tree's structure, make most of the spread. A balance on
the routed database, or after global route, would be needed.

Keeping register arrays unwidened gave names that match the RTL
(``u_renumber.base[0][10]``) and met timing in run 3. It goes into the
slice with its next layout, together with a fix for the drop.

4. Straps at 3.6 um
===================

The grid trials on the routed slice (run record of the static drop) put
the slice's own drop at 0.717% on VDD and 0.625% on VSS with the core
M5 straps 3.6 um apart, against 1.019% and 1.075% at 5.4 um. Run 4 laid
the slice out with those straps and unwidened arrays, without the
balance stages, at six threads. It met timing at global route (+9.7 ps
at SS), but after routing and extraction setup read -62.4 ps at SS (TNS
-751.6 ps) and hold -55.7 ps at FF:

.. code-block:: text

   Endpoint                               Required  Actual   Slack
   _42010_/ENA (ICGx5_ASAP7_75t_L)         1058.34 1120.71  -62.37 (VIOLATED)
   u_scan.above[12]/D (SDFHx1_ASAP7_75t_L) 1114.62 1158.78  -44.16 (VIOLATED)

Run 2 was limited at ``u_scan.above[4]/D`` too, so half again as many
via stacks still cost the slice about 60 ps after routing. Denser straps
over the whole slice are ruled out. The drop's worst nodes lie at row
ends beside the macros, and straps at the macro halos are the next
remedy. Run 4 was not signed off and is not used.
