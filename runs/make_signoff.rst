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
slice stage as unchanged, then ``make signoff-top`` and ``make
own-checks``.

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
