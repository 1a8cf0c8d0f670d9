..
   ------------------------------------------------------------------------
   csr_top_signoff.rst        First whole sign-off run of the top
   ------------------------------------------------------------------------

============================================
Run record: first whole sign-off of the top
============================================

``signoff run signoff/csr_top.toml --record`` was started on the routed
top (final database and GDS of the routing record), with the slice's
views from before its ECO (``-D slice_views``). The pending list then
still held the rows of the placed top, so every check that passed also
reported its stale row; those rows are gone. The table gives each
check's own outcome. The run took about an hour; drc alone 58 minutes.

============= ========= ================================================================
check         outcome   figure or cause
============= ========= ================================================================
lock          pass
design        pass      14 of 14 items
bench         pass      11 of 11 runs
coverage      pass      lines 99.5%, branches 99.1%
mutants       pass      both sets
size          pass      cells inside the slice not counted
placement     pass
grid          pass
macros        pass
routing       pass
parasitics    pass
corners       pass      one set of RC rules for both corners
power         pass      25.1 mW at TT over the full-load window; the slices count 0 mW
antenna       n/a       the kit has no antenna rules
structure     miss      13 constant outputs not listed (low address bits and fixed ID bits)
crossings     miss      32 scan inputs straight into the slices not listed
electrical    miss      slew 0.60 ns at the lockup latches' CLK pins (26 pins at SS)
slack         miss      setup -101.3 ps SS (266 endpoints), hold -9.3 ps FF (187)
equiv         miss      8 slice scan_in[4] inputs behind the lockup latches
rtl           miss      49 outputs and 963 registers differ; cause not traced
lvs           miss      the slice cell differs from its library view; not traced
ir            error     the bump feed points lay on no M9 wire (old outline)
gatesim       pass      synthesized and final netlists, three random starts and all ones
sdc           pass
constrained   pass
exceptions    pass
goals         pass      8,000 edges per 1,000 cycles in each pass
faults        pass      the planted power-on fault is caught
clocks        miss      clock slew 583 ps at TT at the lockup latches' CLK pins (8 pins)
drc           miss      the slice cell in the top's GDS differs from the slice's GDS
levels        miss      no whole slice run has judged the slice cell that the top holds
record        pass      runs/signoff.csv written by this run (--record)
============= ========= ================================================================

The drc, lvs and levels misses have one cause. The top's GDS was merged
while the slice still had its layout from before the ECO, and the
slice's GDS was replaced by the ECO's during this run, so the slice cell
inside the top differs from the slice's library view. Merging the top's
GDS again, after the slice's final run, is the fix.

Three misses were mended in the configuration after the run and checked
by runs of their own:

- structure and crossings: the constant outputs and the scan inputs
  were listed with their reasons; ``--only structure,crossings`` then
  found no item failing but the stale pending rows.
- ir: ``make bumps-top`` wrote the feed points again from the current
  floorplan; ``--only power,ir`` then gave 1.01% on VDD and 1.28% on VSS
  against the top's 1.9%, at 7.1 and 9.0 mV. The run notes that the
  slices' own power is not in that figure (macro power 0 mW), so the
  drop is low; the project's IR script, which adds each slice's power,
  has not been run over both levels yet.

The run's figures: setup -101.3 ps, hold -9.3 ps, 60,664 timed
endpoints, 9,154.9 um2 of cells, 969,060 um of wire, 40,027 cells at
synthesis, 25.1 mW at TT.

Second pass
===========

``make signoff-top TOP_VIEWS=build/csr_slice/fallback/views`` ran the
whole check on the second-pass top (run record of the routing of the
top), with the slice's views and GDS from its whole run after its ECO.
The verdict was ``SIGNOFF FAIL``. The table gives the checks that did not
pass and what changed from the first pass.

============= ========= ================================================================
check         status    item
============= ========= ================================================================
slack         open      hold -6.4 ps at FF, -3.5 ps at TT, 2 endpoints: ``scan_in[33]``
                        to ``u_write_port_1.wdata[149]/SI``; setup +7.8 ps at SS
                        (first pass -101.3 ps on 266 endpoints)
electrical    open      42 pins over 0.32 ns of slew at SS, worst ``_57693_/Y`` at
                        0.433 ns, in the write ports and drain stages (first pass:
                        the lockup latches' clock pins, now mended)
ir            fail      4.04% on VDD and 4.30% on VSS against 1.9%, 30.1 mV at
                        ``u_slice_4``; the first figure with the bumps as sources and
                        the slices' power at their pins
equiv         open      1 of 13,715 registers: lockup latch 0 of the ring chain (first
                        pass: 8 slice scan inputs)
rtl           open      1 of 746 outputs (``wr1_awid[2]``) and 53 of 15,011 registers
                        (first pass: 49 outputs and 963 registers)
levels        open      the slice's whole run predates the top RTL that its bench
                        reads
record        fail      ``runs/signoff.csv`` holds the first pass's figures
drc, lvs,     fail      only for their stale pending rows: DRC found 0 judged
clocks                  markers, LVS traced every net, clock slew peaked at 47.6 ps
============= ========= ================================================================

Bench, coverage (99.5% of lines, 99.1% of branches), mutants (93.3%),
gatesim (14 of 14), placement, routing, power, parasitics, corners,
sdc, constrained, exceptions, goals and faults passed. The run's figures:
setup +7.8 ps, hold -6.4 ps, 60,634 timed endpoints, 9,723.4 um2 of
cells, 968,425 um of wire, 39,950 cells at synthesis, 445.0 mW with the
slices' macros. The DRC run took 46 minutes.

Third layout
============

The whole check ran again on the third layout (taps balanced, run record
of the routing of the top) with the same command and the slice's
refreshed whole run (``--record``, 25 checks pass, ``rtl`` and ``ir``
open). The verdict was ``SIGNOFF OPEN``: 24 checks pass and every miss
stands in ``signoff/pending``.

============= ========= ================================================================
check         status    item
============= ========= ================================================================
slack         open      hold -1.8 ps at SS and -0.9 ps at FF, at most 4 scan inputs;
                        setup +15.9 ps at SS
electrical    open      21 pins over 0.32 ns of slew at SS, worst ``_58616_/Y`` at
                        0.407 ns
ir            open      4.03% on VDD and 4.26% on VSS against 1.9%
equiv         open      lockup latch 0, as in the second layout
rtl           open      ``wr1_awid[2]`` and 53 registers, as in the second layout
levels        open      the slice's own run is OPEN
record        open      ``runs/signoff.csv`` held the first pass's figures
============= ========= ================================================================

DRC (0 judged markers), LVS and clocks (slew peak 51.1 ps at TT) pass.
The run's figures: setup +15.9 ps, hold -1.8 ps, 9,054.6 um2 of cells,
437.7 mW with the slices' macros, 39,950 cells at synthesis. After the
run, ``signoff run --only exceptions,power,slack,placement --record``
wrote the layout's figures into ``runs/signoff.csv``.

Fourth layout
=============

The fourth layout (ring chain in the RTL's order, slew repaired to 60%
of the limit at global route, run record of the routing of the top) was
checked whole on the same slice views with ``--out
build/signoff/csr_top_f4``. The verdict was ``SIGNOFF FAIL``: 23 checks
passed, and four failed on the configuration rather than the layout.

============= ========= ================================================================
check         status    item
============= ========= ================================================================
equiv         pass      every register and output proved equal to the synthesized
                        netlist (third layout: lockup latch 0)
rtl           fail      only for its pending row, which nothing failed any more
crossings     fail      one unlisted crossing, ``scan_in[40]`` into lockup latch 0,
                        which now has an entry of its own
clocks        fail      61.1 ps of clock slew against 60 ps at TT on 2 leaf pins of
                        drain stage 7 (third layout: 51.1 ps), now listed
record        fail      cell area 9,301.4 um2 and 4,742 excepted endpoints against the
                        third layout's recorded figures
slack         open      hold -3.2 ps at FF on 4 scan inputs; setup +5.2 ps at SS
electrical    open      1 pin over 0.32 ns of slew at SS, ``place17637/Y`` at 0.328 ns
                        (third layout: 21 pins, 0.407 ns)
ir            open      4.03% on VDD and 4.26% on VSS against 1.9%, as before
levels        open      the slice's whole run is OPEN and predates the top's RTL
                        change, which the slice's bench reads
============= ========= ================================================================

The 53 registers and one output that ``rtl`` found different in the
third layout no longer differ. The pending row had put them down to
constant bits that synthesis drops; since the same synthesis now
matches, that cause is not borne out, and what changed besides lockup
latch 0 has not been traced. DRC (0 judged markers, 67 minutes), LVS,
routing, bench, coverage, mutants and gatesim pass. The run's figures: setup +5.2 ps, hold -3.2 ps,
9,301.4 um2 of cells, 54,884 placed cells, 963,950 um of wire, 438.2 mW
with the slices' macros, 40,108 cells at synthesis. The pending list and
the crossing entry were brought up to date after the run, and
``signoff run --only exceptions,power,slack,placement --record`` wrote
the layout's figures into ``runs/signoff.csv``. The whole check has not
been run again since.
