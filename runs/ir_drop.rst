..
   ------------------------------------------------------------------------
   ir_drop.rst                Static drop over both levels
   ------------------------------------------------------------------------

========================================
Run record: static drop over both levels
========================================

``scripts/ir_drop.tcl`` computed the static drop on the specification's
basis (1.25 times the cells' power over the workload's full-load window,
each macro at its stated figure or 0.3 mW when disabled) for the slice
after its ECO and for the top of the second pass before its own ECO
attempt, with the 50 um bump array as sources. The slice's power came
from its whole sign-off run, the top's from the top's whole sign-off run
of the second pass. It was run as

.. code-block:: text

   IR_SLICE_POWER=build/signoff/csr_slice.record/power/instances.tsv \
   IR_SLICE_ACTIVITY=build/signoff/csr_slice.record/activity/activity.tcl \
   IR_SLICE_ODB=build/csr_slice/fallback/final/csr_slice.odb \
   openroad -exit -no_splash -threads 4 scripts/ir_drop.tcl

and set this power:

.. code-block:: text

   ir_drop: slice: 30.132 mW set (cells x 1.25 8.332 mW, macros 21.800 mW, slices 0.000 mW),
            disabled macros: u_renumber.u_map.u_ram
   ir_drop: top: 282.057 mW set (cells x 1.25 41.002 mW, macros 0.000 mW, slices 241.056 mW)

The table gives the worst slice of each rail. The drop over both levels
is the top's drop at the slice's supply pins plus the slice's own worst.

====== ======= ================ ============ =========== =========
rail   slice   top at its pins  slice alone  both levels limit
====== ======= ================ ============ =========== =========
VDD    6       2.065%           1.019%       3.084%      3%
VSS    4       2.061%           1.075%       3.135%      3%
====== ======= ================ ============ =========== =========

The check fails on three slices of each rail, by up to 0.135 points; the
other slices lie between 2.39% and 2.93%. Most of the drop is the top's,
at the slices' pins (``ir_top_VSS.png``): the 241 mW of the eight slices
pass from the M8/M9 mesh through the top's M7 straps into the slices' M6
straps, and the slices far from the spine's centre drop most. The slice's
own share (``ir_slice_VSS.png``) peaks at row ends beside its macros.

The sign-off ``ir`` check of the top, at the workload's power with the
bumps as sources, read 4.04% on VDD and 4.30% on VSS against the top's
1.9%. The slice's own check read 0.82% and 0.86% against its 0.5%. Both
misses stand in ``signoff/pending``. Denser M7 straps over the slices, or
more cuts between the slices' M6 straps and the top's M7, are the next
steps; neither has been tried.

Third layout
============

The script was run again on the top's third layout (``IR_OUT=
build/own/ir_drop_f3``, the same slice and slice power), whose cells set
31.967 mW at 1.25 times full load against 41.002 mW before. The top's
drop at the slices' pins changed little, and the result over both levels
is 3.070% on VDD (slice 6) and 3.108% on VSS (slice 4) against 3%. Three
slices miss on VDD and two on VSS; the rest lie between 2.39% and 2.99%.
``ir_top_VSS.png`` is the map of this run.


Fourth layout
=============

On the top's fourth layout (``IR_OUT=build/own/ir_drop_f4``, the same
slice and slice power, the top's power from its fourth whole sign-off
run) the drop over both levels is 3.069% on VDD (slice 6) and 3.111% on
VSS (slice 4), within 0.003 points of the third layout.

Layouts of make signoff
=======================

On the layouts of ``make signoff`` at commit a163c43 (both levels
rebuilt from a clean clone, the top with the M8 and M9 mesh at 2.0 um
and the M7 straps at 5.4 um; ``build/own/ir_drop`` of that clone, the
power of both levels from that run's sign-off), the script gives:

========= ===== ============================= ========== =========
level     rail  where                         drop (mV)  drop (%)
========= ===== ============================= ========== =========
slice     VDD   worst node                    8.632      1.233
slice     VSS   worst node                    10.374     1.482
top       VDD   worst node (slice 6's pins)   11.228     1.604
top       VSS   worst node (slice 0's pins)   10.828     1.547
both      VDD   slice 6                       19.860     2.837
both      VSS   slice 0                       21.202     3.029
both      VSS   slice 4                       21.161     3.023
========= ===== ============================= ========== =========

The top's drop fell as the grid trials predicted (1.604% and 1.547%
against 1.599% and 1.539% in the trial), but the rebuilt slice drops
more than the slice of the trials (1.233% and 1.482% against 1.019% and
1.075%), so VSS misses 3% over both levels at slices 0 and 4 by 0.03
points. The slice's sign-off reads 0.99% and 1.19% for the same slice.

On the layouts of ``make signoff`` at commit e5a7025 (the same slice and
grids, the top rebuilt), the script gives 2.840% on VDD (slice 6) and
3.027% on VSS (slice 0; slice 4 3.022%) over both levels, the slice alone
1.233% and 1.482% and the top 1.606% and 1.545%. The top's 1,375 added
cells change the drop by less than 0.01 points, and VSS still misses 3%
at slices 0 and 4.

On the layouts of ``make signoff`` at commit dc53994 (the same slice,
the top after its hold ECO) the script gives the same worst figures:
2.840% on VDD (slice 6) and 3.027% on VSS (slice 0; slice 4 3.022%),
the slice alone 1.233% and 1.482%, the top 1.606% and 1.545%.

Two grid trials on that slice were run with the script in a scratch
folder. With the macro grid's halo at 0, so that the core grid's M5
straps may run up to the macros, the drop did not change at all. The
worst node of both rails lies at the end of a row beside combining
buffer data bank 1 (``place4083`` at x = 109.35 um, y = 37.26 um), where
the rows stop at the macro's 2 um keep-out and the nearest M5 strap
feeds the rail from one side only. A ring around each macro on M5 and
M6 over the row ends left the VDD pins of three macros unconnected, and
the script stopped on PSM-0069, as it must. Straps at those row ends
remain the remedy to try; neither trial is in the flow.

Grid trials on the third layout
===============================

Before another layout, variants of both grids were tried on the routed
databases by the IR script alone. Each trial removed the grid of the
routed top (third layout) or slice (after its ECO) with ``pdngen
-ripup``, built it again from the level's ``pdn.tcl`` with one change,
and ran ``scripts/ir_drop.tcl`` with the same power as above
(``IR_TOP_ODB`` or ``IR_SLICE_ODB`` set to the trial's database). The
signal wires were left in place, so these databases serve the drop only
and were not checked for DRC or timing. The rebuilt grid without a change
gave exactly the figures of the third layout.

The table gives the worst drop of each level on its own and over both
levels, in percent of 0.7 V.

============================================= ============= ============= ============= ============= ============
trial                                         top VDD       top VSS       slice VDD     slice VSS     both levels
============================================= ============= ============= ============= ============= ============
as built (M7 0.544 um at 10.8 um, mesh 1.6    2.050         2.033         1.019         1.075         3.108
um, slice core M5 at 5.4 um)
top M7 straps 1.088 um wide                   1.875         1.838         1.019         1.075         2.913
top M7 straps at 5.4 um                       1.876         1.889         1.019         1.075         2.964
top M8 and M9 mesh 2.0 um wide (the layer     1.774         1.633         1.019         1.075         2.793
maximum)
top M7 1.088 um and mesh 2.0 um               1.621         1.462         1.019         1.075         2.640
top M7 0.544 um at 5.4 um and mesh 2.0 um     1.599         1.539         1.019         1.075         2.618
slice core M5 straps at 2.7 um                2.050         2.033         0.447         0.603         2.636
slice core M5 straps at 3.24 um               2.050         2.033         0.807         0.588         2.857
slice core M5 straps at 3.6 um                2.050         2.033         0.717         0.625         2.768
============================================= ============= ============= ============= ============= ============

The top's drop falls most with the M8 and M9 mesh at its widest, and
the M7 straps add about as much again. Together they bring the drop over
both levels to 2.64%. The slice's drop does not fall steadily with the
strap pitch: its worst node is at a row end beside a macro (a filler
beside ``clk_level1_28`` at x = 58.1 um, y = 87.8 um in the built slice,
the write clock buffer of combining buffer bank 0 at 3.24 and 3.6 um),
where the core grid's M5 straps stop at the macro halo and the rail
carries the current of a clock buffer alone. On this basis only the
2.7 um straps bring the slice's VDD drop under 0.5%, and they cost about
120 ps of setup (run record of the slice layouts). Straps at the macro halos,
where the rows end, would serve those nodes without crowding M3 and M4
elsewhere. That has not been laid out.

M7 lines may be at most 0.64 um wide (rule M7.W.2 of the kit's deck),
so the 1.088 um straps of the trial above cannot be drawn. The last
trial keeps them 0.544 um wide and halves their pitch, with the mesh at
2.0 um (``build/whatif/m7p_mesh.odb`` from ``pdn.tcl`` as changed, on
the third layout). It reads 2.618% on VDD (slice 6) and 2.613% on VSS
(slice 0) over both levels. That grid went into the top's flow; its
layout is recorded in the run record of ``make signoff``.

Layouts of make signoff at cfcb4e6
==================================

The script ran in ``make signoff`` at commit cfcb4e6 on that run's slice
and top, with the power of their whole sign-off runs:

.. code-block:: text

   ir_drop: slice: 30.176 mW set (cells x 1.25 8.376 mW, macros 21.800 mW, slices 0.000 mW),
            disabled macros: u_renumber.u_map.u_ram
   ir_drop: top: 274.301 mW set (cells x 1.25 32.890 mW, macros 0.000 mW, slices 241.411 mW)
   IR PASS: drop at most 3.0% of 0.7 V on both rails over both levels

The table gives the worst slice of each rail.

====== ======= ================ ============ =========== =========
rail   slice   top at its pins  slice alone  both levels limit
====== ======= ================ ============ =========== =========
VDD    6       1.603%           1.123%       2.725%      3%
VSS    0       1.542%           1.370%       2.912%      3%
====== ======= ================ ============ =========== =========

The drop over both levels now meets 3% on both rails. The top's part is
within 0.01 points of the run at dc53994, and the slice's own drop fell
from 1.233% and 1.482% to 1.123% and 1.370%. The slice was placed and
routed again with its clock-gate copies split at macros; which change in
its layout lowered the drop was not analysed. The sign-off
``ir`` checks still miss their shares of the budget at both levels
(slice 0.898% and 1.096% against 0.5%, top 3.05% and 3.32% against
1.9%), and those rows stay in ``signoff/pending``.

Layouts of make signoff at 67a58bd
==================================

The script ran in ``make signoff`` at commit 67a58bd on the slice of
commit 1e2e37e and the top built on it, with the power of their whole
sign-off runs:

.. code-block:: text

   ir_drop: slice: 30.001 mW set (cells x 1.25 8.201 mW, macros 21.800 mW, slices 0.000 mW),
            disabled macros: u_renumber.u_map.u_ram
   ir_drop: top: 273.101 mW set (cells x 1.25 33.093 mW, macros 0.000 mW, slices 240.007 mW)
   IR FAIL: drop above 3.0% of 0.7 V on some rail

The table gives the worst slice of each rail.

====== ======= ================ ============ =========== =========
rail   slice   top at its pins  slice alone  both levels limit
====== ======= ================ ============ =========== =========
VDD    6       1.594%           1.574%       3.168%      3%
VSS    0       1.533%           1.202%       2.734%      3%
====== ======= ================ ============ =========== =========

The top's part is within 0.01 points of the run at cfcb4e6, and the
slice's own VDD drop rose from 1.123% to 1.574%, so VDD misses over both
levels at four slices (0, 2, 4 and 6, 3.063% to 3.168%). The slice's
worst node lies at the row end beside combining-buffer data bank 1, as
its sign-off ``ir`` check also reports (1.259% there, with the pins as
sources). The slice was placed again after the RTL change of commit
b8f8ed9 and with its arrays at their own width, and the drop at that
row end depends on the cells that land there. The maps
``ir_slice_VDD.png``, ``ir_slice_VSS.png``, ``ir_top_VDD.png`` and
``ir_top_VSS.png`` in ``runs/`` are those of this run.

Grid trial at the slice's row ends
==================================

The slice's worst node (``place4088`` at x = 109.35 um, y = 38.61 um)
lies at the east end of the rows between combining-buffer data banks 0
and 1. Those rows stop 2 um short of bank 1, at x = 109.89 um, and the
nearest core M5 strap that crosses them is at x = 105.25 um. The next
one, at x = 110.65 um, was cut over bank 1's halo from y = 17.0 um to
49.9 um. The slice's final database was given a new grid in a scratch
session (its supply wires removed, ``pdn.tcl`` sourced, ``pdngen``), once
as committed and once with the macro grid's halo at 0.5 um, and the
script was run on each with the power of the whole sign-off run of the
slice of commit 1e2e37e (``IR_SLICE_ODB`` set, ``IR_OUT`` in a scratch
folder).

A third copy kept the committed grid and added M5 straps over the rows'
ends, with the core grid's own via stacks, by the script that became
``flow/csr_slice/pdn_row_ends.tcl``. It found nine row ends beside
macros with no strap within 1 um and gave each a VDD and a VSS strap.
The table gives the slice's worst node and the worst slice over both
levels, with the top of the same run unchanged.

==================================== ============ ============ ============ ============
grid                                 slice VDD    slice VSS    both, VDD    both, VSS
==================================== ============ ============ ============ ============
as committed, laid again             1.574%       1.202%       3.168%       2.734%
macro grid halo 0.5 um               1.574%       1.202%       3.168%       2.734%
straps at the row ends               0.621%       0.523%       2.215%       2.056%
==================================== ============ ============ ============ ============

With the smaller halo the strap at x = 110.65 um runs past bank 1
unbroken, but no rail reaches it, because the rows end at the placement
halo, so the drop does not move. The straps at the row ends cut the
slice's own drop by 60% on both rails, and the drop over both levels
passes 3% with 0.8 points to spare. The grid laid again from
``pdn.tcl`` gives the committed figure, which shows that the scratch
session rebuilds the flow's grid. These figures rest on the placed and
routed slice of commit 1e2e37e with straps added after routing, which
the flow cannot do. The flow lays them at the floorplan, after
``pdngen``, so the slice must be placed and routed again around them
before its sign-off can confirm the figure.

Grid trials at the slice's macros
=================================

The slice built with the row-end straps (commit ec3eb73) dropped 0.724%
on VDD and 0.759% on VSS in its whole sign-off run, against its 0.5%
share. Its worst nodes are the supply terminals of the tag macro
(5.07 mV) and of the four combining-buffer data banks (3.92 mV), while
no standard cell drops more than 2.12 mV. The current files of the
``ir`` check show the macro's current running along its own M4 pin
stripes, which are 0.096 um wide (about 5 ohm per um), to the macro
grid's M5 straps at a 2.7 um pitch, and from there to the M6 straps at
5.4 um, which are the slice's supply pins and the check's sources.

Two changes were added in turn to a copy of the slice's final database
by scratch scripts, and ``signoff run signoff/csr_slice.toml --only ir``
was run on each with its own output folder. The first adds an M6 pair
midway between each two pairs of the core grid (2.7 um pitch), each
strap also a supply pin, with a VIA56 at every M5 strap of its net
that it crosses (38 straps, 1,461 vias). The second adds, on top of
the first, an M5 pair midway between each two pairs of the macro grid
over every macro (1.35 um pitch), with a VIA45 to each M4 pin stripe of
its net and a VIA56 to each M6 strap that it crosses (94 straps, 5,866
vias). The table gives the worst node of each rail.

=================================== ============ ============ ===========================
grid                                VDD          VSS          worst node
=================================== ============ ============ ===========================
as built (sign-off of ec3eb73)      0.724%       0.759%       tag macro
M6 at 2.7 um                        0.526%       0.523%       tag macro
M6 at 2.7 um, macro M5 at 1.35 um   0.304%       0.304%       tag macro; VSS a filler
=================================== ============ ============ ===========================

With both changes the slice meets its 0.5% share with 0.2 points to
spare, and the check noted that nothing failed under the slice's pending
row. M6 carries no signal in the slice, so the denser M6 straps cost no
routing. The denser M5 straps over the macros take M5 tracks that
signals use over the macros, and they were added here after routing,
over existing wires, so the database was not legal. The flow must lay
both in ``pdn.tcl`` and route the slice again before its sign-off can
confirm the figure and show what the M5 straps cost in timing. The
slice's supply pins would also double, which gives the top's M7 twice
as many connections into each slice.

Both changes went into ``flow/csr_slice/pdn.tcl`` with commit 43c45fc.
The slice built on it in ``make signoff`` at commit 95c10ff (run record
of make signoff, section 1) dropped 0.304% on VDD and 0.300% on VSS,
worst at the tag macro (2.13 mV), and its whole run passed. Its
global route read -63.0 ps on a path that detours round counter bank 1,
and the ECO ended at +6.5 ps (run record of the slice's routing,
section 15). What the macro straps alone cost in timing was not
measured apart. The top has not yet been built on this slice, so the
drop over both levels is not known.
