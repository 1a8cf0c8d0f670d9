..
   ------------------------------------------------------------------------
   design_review.rst          Failing cases found on the plan
   ------------------------------------------------------------------------

===========================
Dinslaken-CSR design review
===========================

The plan was reviewed before design work by readers who had no part in it,
and the table gives each case that failed on the plan as it then stood
(R1 to R12 from the first reading, S1 to S5 from a second one), with the
fix and the run that must pass before the row is closed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 6 34 22 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A far slice goes idle and its gate closes while a BASE word from the
       combine is still in the spine stages, so the word and its credit are
       lost. A ``dr_credit`` owed after the last flush line meets a stopped
       clock in the same way. The window hangs.
     - high
     - The gate stays open while a word to the slice is in flight or a
       ``dr_credit`` to it is owed (plan, section 7).
     - ``two_slice`` (six idle slices receive END and BASE words),
       ``workload``
     - closed: ``two_slice`` and ``workload`` pass on the RTL
   * - R2
     - After pass one the pipeline empties and ``busy`` falls, so the gate
       closes early in the scan. No total is sent and the combine waits
       forever. The bucket exchange, map writing and flush stop the same
       way.
     - high
     - ``busy`` stays high from the END of pass one to the last map line,
       and during the bank clear, flush and drain (plan, section 7).
     - all runs, each of which must complete its windows
     - closed: every run completes its windows on the RTL
   * - R3
     - The reset term of the enable ends as the synchronizer releases, so
       the slices never clock the released reset in. ``edge_tready`` rises
       and a beat is accepted with all slices in reset.
     - high
     - ``busy`` is 1 in reset and falls after the bank clear.
       ``edge_tready`` and core-side ring accesses wait until all slices
       have dropped ``busy`` once. The minimum reset lengths are derived in
       the plan, section 6.2.
     - ``resets`` (first beat in the first cycle that ``edge_tready``
       allows, no port accepting in reset)
     - closed: ``resets`` and every other run pass on the synthesized and
       final netlists of both levels, from three random starts and all ones
       (whole sign-off runs, gatesim)
   * - R4
     - Window 1 starts pass one from the counts of window 0, and the first
       window from random SRAM contents, so offsets, totals, positions and
       buckets are wrong.
     - high
     - Pass two writes ``{0, cursor + 1}``, and after each reset the banks
       are cleared for 256 cycles before ``busy`` falls.
     - ``workload`` (two windows back to back), gatesim from random and
       all-ones starts, ``resets`` (a full window after each reset)
     - closed: ``workload`` (two windows) and ``resets`` pass on the
       synthesized and final netlists of both levels, from random and
       all-ones starts (whole sign-off runs, gatesim)
   * - R5
     - AW is accepted and ``wready`` is low when ``rst_n`` drops
       ``wvalid``. The stack controller pairs the next data with the old
       address and all later lines land one address off. Stray B responses
       wrap the outstanding counter.
     - high
     - A write port completes an open AW or W handshake before it honours
       ``rst_n``. The counter stops at zero, and a stray B is dropped and
       counted in ``ERR_STRAY_B``.
     - ``resets`` (``rst_n`` between AW and W in both orders, stray B after
       a reset), ``errors``
     - closed: ``resets`` and ``errors`` pass on the synthesized and final
       netlists of both levels (whole sign-off runs, gatesim)
   * - R6
     - With eight edges of one vertex in pass two, the second reads the
       cursor before the first writes it, so two edges take one position,
       or the read waits and pass two runs at 2.7 to 4 edges a cycle. In
       pass one the follower's read meets the leader's write on one bank,
       giving about 4,300 to 5,300 edges per 1,000 cycles.
     - high
     - An edge whose vertex is in a stage ahead skips its bank read and
       takes the forwarded value, in both passes.
     - ``workload`` FIGURE lines, ``random`` (runs of one vertex)
     - closed: ``workload`` gives 8,000 and 8,000 edges per 1,000 cycles on the RTL
   * - R7
     - Near slices have fewer spine stages than far ones, so the combine
       adds bucket ``b`` of slice 0 to bucket ``b`` - 4 of slice 3 and new
       IDs collide.
     - medium
     - Two stages each way on all channels, and the combine forms the bases
       of a bucket only when all eight slices have sent its count.
     - ``workload`` and ``random`` (map against the model)
     - closed: ``workload`` and ``random`` match the model's map on the RTL
   * - R8
     - The loop to the far slice is 8 cycles against 8 buffer entries. With
       dispatch by beat a one-cycle stall in one slice stalls all eight, and
       one more register gives 7,111 edges per 1,000 cycles.
     - medium
     - 12 entries in each slice and a 4-entry queue for each slice at the
       dispatch. The loop is counted in the plan, section 8.4.
     - ``workload`` FIGURE lines, ``random`` (loss from bank conflicts)
     - closed: ``workload`` gives 8,000 edges per 1,000 cycles on the RTL
   * - R9
     - Eight 295-bit drain channels put about 3,100 signals at the west end
       of the spine, 91% of the horizontal tracks in 60 um, and 1,477 pins
       do not fit the 1,250 M4 tracks of a 60 um edge.
     - high
     - One drain chain per row, a spine of about 80 um, and pins on M4 and
       M6 over the spine and the west ends of both rows.
     - top global route without overflow
     - closed: the top's global route has no overflow on any layer, and
       its usage peaks at 62% on M4 along the spine's edges (run record
       of the routing of the top, congestion map)
   * - R10
     - With the top's registers balanced to the slice pins, the skew
       between levels is 230 ps at SS against 100 ps, and slice output
       paths lose 230 ps in the top.
     - high
     - The top's registers hang from leaf trees balanced to the slice
       flops, so both levels have one mean arrival.
     - flat timing script (skew at each corner, boundary paths)
     - open: on the layouts of ``make signoff`` at commit 4d267b9, the
       last top built to the end, the flat timing script reads 106.9 ps
       of skew at FF against the specification's 100 ps, with 86.7 ps
       at SS and 97.4 ps at TT. The miss comes from the slice's own
       tree, which spans 107.7 ps of latency at SS. Setup over both
       levels is +8.3 ps at SS, and hold and the boundary paths are met.
       With clock trims inside the slice and the top's trims balanced at
       SS and FF, an early run on the trimmed top of ``make signoff`` at
       commit 95c10ff, before its hold ECO, reads 87.7 ps at SS and
       90.3 ps at FF. The row stays open until the final top is timed
       (run records of ``make signoff``, sections 1 and 2, and of flat
       timing).
   * - R11
     - With the root at the west end, the trunk to slice 3 is about 627 um.
       The top needs at least 374 ps, and the total is about 604 ps, or
       634 ps derated, against 600 ps.
     - high
     - ``clk`` pin on the north edge above the channel between slices 1 and
       2, root and gates at the centre of the spine, trunks of at most about
       300 um, and a split of 250 ps top, 250 ps slice and 100 ps held back.
     - flat timing script (insertion from the top pin to each slice flop,
       each corner)
     - closed: the flat timing script reads 599.0 ps at SS, 422.1 ps at
       FF and 487.3 ps at TT on the layouts of ``make signoff`` at
       commit cfcb4e6, with 1.0 ps to spare at SS (run records of flat
       timing and of ``make signoff``), 592.0 ps, 411.5 ps and
       477.5 ps on those of commit 67a58bd, and 573.8 ps, 405.0 ps and
       465.0 ps on those of commit 24f0d87
   * - R12
     - Liberty already gives each macro clock pin 2.69 mW. Adding the full
       stated figures on top analyses a slice at about 73 mW instead of
       29 mW, so a grid that meets the limit fails the check.
     - medium
     - 1.2 mW is added to the 256x64 and 256x128 only, and a project script
       computes the drop on the specification's basis.
     - ``signoff`` ir at both levels, project IR script at 1.25 times full
       load
     - open: on the layouts of the runs at commits 67a58bd and
       24f0d87, sign-off ir reads 1.259% and 0.961% in the slice against
       0.5%, and 3.04% and 3.31% in the top against 1.9% with the bumps
       as sources; the project's script reads 3.168% on VDD and 2.734% on
       VSS over both levels against 3%, where the layouts of commit
       cfcb4e6 passed with 2.725% and 2.912%; straps at the slice's row
       ends gave 2.215% and 2.056% in a trial on the routed slice; the
       slice of ``make signoff`` at commit 95c10ff, with denser M6 and
       macro M5 straps, meets its share with 0.304% and 0.300%, and the
       top has not yet been measured on it (run records of the static
       drop and of ``make signoff``)
   * - S1
     - At power-up a write port starts from a random state with a valid
       high and can complete that handshake as a false transfer.
     - high
     - Both resets low together are the power-on reset, which clears both
       valids without finishing a handshake (interface specification,
       section 7.3). No new port is needed.
     - gatesim from random starts, ``resets`` (both together)
     - closed: ``resets`` passes on the synthesized and final netlists of
       both levels from three random starts and all ones (whole sign-off
       runs, gatesim), and the four-state simulation passes
   * - S2
     - With interleaved sources (0, 2, 4, 6, one edge each) each write meets
       the next read on its single-port bank. The input stalls, and pass one
       runs at about 5.3 edges a cycle.
     - high
     - A two-entry write queue per bank, searched by the forwarding.
     - ``workload`` (sources in steps of two)
     - closed: ``workload`` runs the step-by-two pattern at 8,000 edges per 1,000 cycles on the RTL
   * - S3
     - The slice clock can stop before the ring handshake has returned to
       zero. The core side then holds ``ack`` and the next access hangs.
     - high
     - ``busy`` includes the synchronized ``req`` and the slice's ``ack``.
     - ``resets`` (ring reset at each cycle of a handshake)
     - closed: ``resets`` passes on the RTL with the ring reset at every cycle of a handshake
   * - S4
     - Bucket counts stream on ``sum_`` without flow control. A slice that
       sends its counts ahead of the others overruns the combine, which
       takes a bucket only when all eight slices have its count.
     - high
     - Fixed differently. Bucket counting is done in the scan, and each
       count is sent only in answer to the BASE of the bucket before it, so
       a slice has one ``sum_`` word outstanding and the combine holds one
       register per slice.
     - ``random`` (with write-port back-pressure)
     - closed: ``random`` passes on the RTL with write-port back-pressure
   * - S5
     - B responses to writes from before a core reset arrive after it and
       are counted against new writes, so the window can end before its
       lines are written.
     - high
     - The outstanding counters keep counting through ``rst_n`` alone and
       clear only at power-on, and ``edge_tready`` waits for both counts to
       reach zero.
     - ``resets`` (B responses delayed across a reset)
     - closed: ``resets`` passes on the RTL with responses delayed across a core reset
