..
   ------------------------------------------------------------------------
   rtl_after_freeze.rst       RTL changes after the freeze
   ------------------------------------------------------------------------

=====================================
Run record: RTL changes after freeze
=====================================

Two changes were made to the top's RTL after the freeze at commit
7bc3732, each for a miss in the top's first whole sign-off run. The
slice's RTL is unchanged.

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
``scripts/write_port_equiv.sh``: both versions have the same registers,
and Yosys's equivalence passes showed equal next states and outputs at
all 2,818 points. The same script on the case in
``tests/cases/write_port_equiv`` (one load term inverted) reported 296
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
