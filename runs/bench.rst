..
   ------------------------------------------------------------------------
   bench.rst                  Bench, mutants and coverage on the RTL
   ------------------------------------------------------------------------

=======================================
Run record: bench, mutants and coverage
=======================================

The top-level bench was written from the interface specification and the
reference model, apart from the RTL. It runs through
``signoff run --only design,bench`` at both levels, the slice being
tested where it stands in the top.

1 Failures found on the RTL
===========================

The bench found the RTL faults below. Each was fixed in the RTL and the
check stays in the bench.

======================================================== ============== ========================================
failure                                                  run            fix
======================================================== ============== ========================================
``edge_tready`` high in the cycle after a tlast beat,    workload       ready falls with the accepted tlast
so the next pass's first beat was lost
``PASS1_CYCLES`` read 513 for 512 beats                  workload       count from the first accepted beat
B response in the cycle of its AW handshake taken as     errors         response matched against the
stray (``OUTSTANDING`` 1, ``ERR_STRAY_B`` one high)                     same-cycle AW
a word passing a node in the cycle that the node sends   ring           the response waits for the next free
its response was dropped                                                cycle
a core reset cleared the ring core's read data while     resets         read data load only on an access
the ring side still saw the old ack, so a read returned
ack 1 and data 0
======================================================== ============== ========================================

The first two were found while the top RTL was being written, the other
three by the bench in the runs of this record. Two bench faults were
found on the way: inputs written from class methods did not update
combinational logic in Verilator 5.046, and a store to ``ring_rst_n`` was
removed by Verilator's dead-store optimisation, so the ring reset never
reached the pins. Every pin is now driven from two clocked processes, and
monitors fail a run whose resets do not reach the pins at their length.

2 Results
=========

The figures below are from the CI command ``make ci-function`` on the RTL
with 24 buckets.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        11 of 11 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 160 s
   figures: bench_pass1_edges_per_kcycle=8000 bench_pass2_edges_per_kcycle=8000

The table gives mutant and coverage figures by level.

=============== ================= ===================== ======== ==========
level           mutants, all      mutants, control      lines    branches
=============== ================= ===================== ======== ==========
slice           28 of 30          20 of 20              99.4%    99.5%
top             28 of 30          20 of 20              99.5%    99.1%
=============== ================= ===================== ======== ==========

The survivors and why no test reaches them:

* ``OVERFLOW`` needs a position above 2^31 - 1, and a cursor bit 22 needs
  more than four million edges in one slice.
* The reset value of the ring node's held word is never read before the
  word is loaded.
* A wrong combining-buffer queue count costs one issue slot and changes
  timing alone, so only a cycle-exact check would see it.

The whole runs of ``make signoff`` at commit 67a58bd drew other
mutants and caught 27 of 30 at each level (90.0%). Three survivors
there are not of the kinds above:

* A stuck bit 8 in the degree counter's group term for its carry
  (``&read_old[4*g +: 2]``, written at commit b8f8ed9) needs a vertex
  whose count passes 1,023 in one window. The case ``high_degree`` in
  the ``random`` run now holds four, one in each of slices 0, 3, 4 and 7
  and in each counter bank, with 1,121 to 1,199 edges. Their counts pass
  1,023 in pass one and their cursors in pass two. The edge that carries
  into bit 10 reads its bank after a gap for two of them in each pass
  and takes a forwarded value within a run for the other two. With the
  bit stuck in a copy of the RTL, the ``random`` run fails at the closing
  row pointer (``00000fae``, expected ``00001fae``), while the other runs
  and the other cases pass. The slice's whole run at commit 24f0d87
  drew the same mutant and caught it in the ``random`` run, for 28 of 30
  (93.3%). The top's run at that commit caught 27 of 30 (90.0%), with
  the two survivors below and the queue count above.
* The slice's overflow flag with its reset inverted is not seen, since
  no case sets ``OVERFLOW``.
* The clock of the ring chain's last lockup latch stuck at 0 changes
  only the scan chain, which the functional bench does not shift. The
  project's scan shift simulation shifts through that latch on the
  final netlist, but it is not run on mutants.

Lines not covered are the ``PROTOCOL`` and ``OVERFLOW`` flags, counter
saturation and one state-machine default. No exclusion is used.

3 Not run
=========

Gate-level simulation, the resets run at lengths above the minimum, and
scan shift were not run on any netlist in this record.
