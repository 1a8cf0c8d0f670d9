..
   ------------------------------------------------------------------------
   power_ratios.rst           Idle and two-slice power against full load
   ------------------------------------------------------------------------

============================================
Run record: idle and two-slice power ratios
============================================

``scripts/power_ratios.py`` ran the workload, idle and two_slice runs of
the bench on the final netlists of both levels (the slice after its ECO,
the top of its first routed pass) in Verilator from a random start,
dumped each run's activity over the window that the bench prints, and
computed power in OpenSTA at the typical corner with the top's SPEF and
the slice's SPEF under each copy. All three gate-level runs ended with
BENCH PASS, and every pin had activity.

The table gives the power of the standard cells of both levels; the 80
SRAM macros are left out of the ratios.

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    77.490           310.699      1.000   \-
idle         1159.9 to 4159.8      5.470            10.312       0.071   0.15
two_slice    4737.5 to 5248.5      25.018           85.407       0.323   0.40
============ ===================== ================ ============ ======= =======

Both targets are met. The simulation has no cell delays, so glitch power
is left out; that lowers mostly the full-load figure, so the ratios lean
high. The full-load window is 511 cycles. The bench prints it for the
second of three windows of the workload run, while the plan speaks of
pass two of the last window; the two should be made to agree.

Second pass
===========

The script was run again (``scripts/power_ratios.py build/own/power_ratios
--jobs 3``) on the top of the second pass, whose tree balanced each clock
gate and leaf buffer with BUFx2 stages ahead of it, with the same slice.

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    85.176           310.700      1.000   \-
idle         1159.9 to 4159.8      12.963           10.312       0.152   0.15
two_slice    4737.5 to 5248.5      32.556           85.407       0.382   0.40
============ ===================== ================ ============ ======= =======

The idle target is missed by 0.2 points. Each run's cell power rose by
about 7.5 mW, the same in all three, which is what the tree's 5,427
balance stages cost: they stand ahead of the clock gates and switch on
every edge of ``clk``, also when the gates are shut. The tree now
balances its 128 taps instead, which takes 416 stages.

Third layout
============

On the top laid out with its balance stages at the taps (run record of
the routing of the top, third layout), the script
(``scripts/power_ratios.py build/own/power_ratios_f3 --jobs 3``) gives:

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    77.948           310.700      1.000   \-
idle         1159.9 to 4159.8      6.056            10.312       0.078   0.15
two_slice    4737.5 to 5248.5      25.556           85.407       0.328   0.40
============ ===================== ================ ============ ======= =======

Both targets are met again, with idle cell power 6.9 mW below the second
layout's.


Fourth layout
=============

On the fourth layout of the top (run record of the routing of the top),
the script (``scripts/power_ratios.py build/own/power_ratios_f4 --jobs
4``) gives:

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    78.419           310.700      1.000   \-
idle         1159.9 to 4159.8      6.063            10.312       0.077   0.15
two_slice    4737.5 to 5248.5      25.731           85.407       0.328   0.40
============ ===================== ================ ============ ======= =======

The fourth layout's 2,157 more cells change the ratios by less than 0.1
points.

On the layouts of ``make signoff`` at commit a163c43 (both levels
rebuilt from a clean clone; ``build/own/power_ratios`` of that clone,
``--jobs 4``):

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    78.951           310.699      1.000   \-
idle         1159.9 to 4159.8      5.997            10.312       0.076   0.15
two_slice    4737.5 to 5248.5      25.802           85.407       0.327   0.40
============ ===================== ================ ============ ======= =======

Both ratios are met, as on the fourth layout.

On the layouts of ``make signoff`` at commit e5a7025 (the slice of
a163c43, the top rebuilt with 1,375 more cells; ``build/own/power_ratios``
of that clone, ``--jobs 4``):

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    79.285           310.699      1.000   \-
idle         1159.9 to 4159.8      5.976            10.312       0.075   0.15
two_slice    4737.5 to 5248.5      25.852           85.407       0.326   0.40
============ ===================== ================ ============ ======= =======

Both ratios are met. The idle figure is 0.021 mW below that of the run
at a163c43, so the 163 balance buffers that ``ring_clk`` now carries do
not raise it measurably.

On the layouts of ``make signoff`` at commit cfcb4e6 (the slice with its
clock-gate copies split at macros, the top rebuilt on its views;
``build/own/power_ratios`` of that clone):

============ ===================== ================ ============ ======= =======
run          window (ns)           cells (mW)       macros (mW)  ratio   limit
============ ===================== ================ ============ ======= =======
workload     15047.5 to 15558.5    78.922           310.699      1.000   \-
idle         1159.9 to 4159.8      5.972            10.312       0.076   0.15
two_slice    4737.5 to 5248.5      25.778           85.407       0.327   0.40
============ ===================== ================ ============ ======= =======

Both ratios are met.
