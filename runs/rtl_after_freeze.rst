..
   ------------------------------------------------------------------------
   rtl_after_freeze.rst       RTL changes after the freeze
   ------------------------------------------------------------------------

=====================================
Run record: RTL changes after freeze
=====================================

Four changes were made to the RTL after the freeze at commit 7bc3732.
The first three change the top, each for a miss in the top's first
whole sign-off runs. The fourth changes the slice's degree counter, for
the slice's setup miss after its ECO.

1. Write port enables
=====================

The sign-off slack report of the top listed 266 setup misses at SS, all
at enables of the top's clock gates, and every one started at a ready
input of a write port:

.. code-block:: text

   slack  max  setup  -0.101299  _61168__clone_4/ENA  wr0_awready
   count by start:  133 wr1_wready   88 wr0_awready   45 wr0_wready

The ready inputs arrive 450 ps into the cycle. In the write port they
formed ``slot_free``, which fed ``load``, the pick of the next line and
then the load conditions of the four 296-bit entries, about twelve gates
and 300 ps of logic ahead of some 75 clock-gate clones. Each load
condition is now written as early terms from registers and late terms
that ``slot_free`` selects (``own_head_load = own_head_early ||
(slot_free && own_head_late)`` and so on), and those wires carry the
``keep`` attribute, so synthesis keeps ``slot_free`` one gate ahead of
the gates.

The new port was proved equal to the frozen one by
``scripts/frozen_equiv.sh``: both versions have the same registers,
and Yosys's equivalence passes showed equal next states and outputs at
all 2,818 points. The same script on the case in
``tests/cases/frozen_equiv`` (one load term inverted) reported 296
unproven points and failed, as it must.

The bench gives the same cycle count as before (29,409 cycles over all
runs), and coverage and mutants pass at the top (``signoff run --only
lock,design,bench,coverage,mutants``). At the top's clock tree, on the
same placement method and the slice views from before the slice's ECO,
setup went from -86.2 ps (TNS -13.6 ns) to +16.1 ps at SS with placement
parasitics.

2. Lockup latches of the ring chain
===================================

``equiv`` and ``rtl`` both reported the slices' ring chain inputs as
different from the netlist that they were compared with:

.. code-block:: text

   equiv  macros  8 of 848 macro inputs differ from the synthesised netlist:
                  u_slice_7/scan_in[4], u_slice_6/scan_in[4], ...

The flow had put a lockup latch in front of each slice's ring chain input
after synthesis, so neither the RTL nor the synthesized netlist had them.
The top's RTL now holds the eight latches (``csr_lockup``, a wrapper of
the kit's ``DLLx1``), and ``flow/csr_top/stitch.tcl`` moves them into the
spine and joins the top's own ring chain to the first one instead of
creating them. The bench, coverage and mutants pass. Whether ``equiv`` and
``rtl`` now pass is shown by the next whole sign-off run of the top.

3. Tail latch of the ring chain
===============================

The whole sign-off run of the third top layout (run record of the top's
sign-off) found one register of ``equiv`` different:

.. code-block:: text

   equiv  registers  lockup latch 0 of the ring chain: D differs
                     (layout: the top's last ring flop, RTL: scan_in[40])

The flow stitched the top's own ring-domain flops between ``scan_in[40]``
and the first lockup latch, while the RTL connects that latch to the pin.
The chain now runs as in the RTL from ``scan_in[40]`` through slices 0
to 7, and the top's ring flops close it. Since the chain again passes
between levels there, the top's RTL gains a ninth latch,
``u_ring_tail_lockup``, between slice 7's ring chain output and
``scan_out[40]``, and ``flow/csr_top/stitch.tcl`` puts the top's ring
flops between that latch and the pin. The tail latch is clocked like the
top flop that it feeds, and the slice latches, latch 0 included, from
the ring_clk net of the slice that each feeds. The scan shift simulation
expects the new order.

The top's bench passes all 11 runs with the same cycle count (29,409
cycles, ``signoff run --only lock,design,bench``), and coverage and
mutants pass at the top. On the fourth layout of the top, built with
this change, ``equiv`` and ``rtl`` pass and the scan shift simulation
passes all 41 chains (run record of the top's sign-off).

4. Increment of the degree counter
==================================

The slice's whole sign-off run in ``make signoff`` at commit cfcb4e6
missed setup by 13.9 ps at SS on three endpoints of the degree
counter's forwarding loop (run record of the slice's routing, section
11). The timing report of the slice's clock tree on the same flow shows
the increment's carry as a chain of OR gates behind the bank's read
data:

.. code-block:: text

   u_degree_counter.g_bank[0].u_bank.u_ram/rd_out[35]   239.8  496.1 ^
   _27489_/Y (OR5x1_ASAP7_75t_SL)                        55.6  691.3 v
   _27490_/Y (OR5x1_ASAP7_75t_SL)                        48.6  739.8 v
   ... four more OR5, then OR3, OR2, OR4, OR2, OR3
   _37435_/Y (XNOR2x2_ASAP7_75t_SL)                      30.4 1121.3 ^
   u_degree_counter.read_forward_value[31]/D                  1141.8 ^

Synthesis takes the macro's read data as arriving at the clock edge,
not 240 ps after it, so this cone is not critical to it and is mapped
for area. The increment ``read_old + 1`` is now written by groups of
four bits: each group's all-ones term and each group's carry (the AND of
the all-ones terms below it) carry the ``keep`` attribute, so synthesis
maps them as written and the carry is three gate levels deep.

The new degree counter was proved equal to the frozen one by
``scripts/frozen_equiv.sh csr_degree_counter`` (68,419 points proven, 0
unproven). On ``tests/cases/frozen_equiv/wrong_carry.sv`` (the carry
into bit 2 of each upper group taken from bit 1 alone) the script found
7 unproven points and failed, as it must. The script is the former
write port proof with the unit's name as an argument. The bench,
coverage and mutants pass at both levels (``make ci-function``).

A slice built from a clean clone at commit b8f8ed9 met setup at its
clock tree by +29.9 ps, against +20.6 ps for the flow of cfcb4e6 built
the same way, and the forwarding loop was no longer among its worst
paths. Its whole sign-off run met setup (+9.4 ps at SS) and hold
(+5.1 ps at FF). The slice of commit 1e2e37e, which also keeps register
arrays at their own width in synthesis, met +5.4 ps and +1.1 ps and
passes ``rtl`` (run record of the slice's routing, section 12).

