..
   ------------------------------------------------------------------------
   index.rst                  Table of runs
   ------------------------------------------------------------------------

====
Runs
====

The table lists every run that decided something, in order. Slack is at
the slow corner for setup and at the fast corner for hold, in ps, with
ideal clocks before the tree. Area is standard-cell area. A dash means
the figure does not exist at that stage.

==== =============================== ======== ============ ========= ========== ========= ========== ===== ============ ========================
no.  run                             level    stage        WNS (ps)  TNS (ps)   hold (ps) overflow   DRC   area (um2)   record
==== =============================== ======== ============ ========= ========== ========= ========== ===== ============ ========================
1    trial synthesis, 16/24/32       slice    synthesis    \-        \-         \-        \-         \-    2,810 to     ``trial_synthesis.rst``
     buckets                                                                                                3,630
2    placement, no early repair      slice    placement    -54 to    not kept   \-        \-         \-    not kept     ``csr_slice_place.rst``
                                                           -75
3    placement, 32 buckets           slice    placement    +28.2     0          \-        \-         \-    3,850        ``csr_slice_place.rst``
4    placement, 24 buckets           slice    placement    +27.9     0          \-        \-         \-    3,862        ``csr_slice_place.rst``
5    placement, no repair after      top      placement    -109      not kept   not kept  \-         \-    not kept     ``csr_top_place.rst``
     the resizer
6    placement, 32-bucket views      top      placement    +1.3      0          +1.1      \-         \-    8,045        ``csr_top_place.rst``
7    placement, 24 buckets           top      placement    -0.5      -0.5       +1.2      \-         \-    8,046        ``csr_top_place.rst``
8    clock tree, 24 buckets          slice    clock tree   +0.5      0          +4.5      \-         \-    4,191        ``csr_slice_cts.rst``
9    global route, 24 buckets        slice    global route +0.6      0          +10.0     0          \-    4,226        ``csr_slice_groute.rst``
10   detailed route and final,       slice    final        -4.4      -8.4       -8.5      \-         0     4,160        ``csr_slice_route.rst``
     extracted
11   slew, setup and hold ECO        slice    final        +21.0     0          +3.9      \-         \-    4,194        ``csr_slice_route.rst``
12   clock tree runs 1 and 2         top      clock tree   \-        \-         \-        \-         \-    \-           ``csr_top_cts.rst``
     (hold repair at its limit)
13   clock tree run 3                top      clock tree   -86.2     -13,606    +9.8      \-         \-    9,075        ``csr_top_cts.rst``
14   global route                    top      global route -111.0    -19,403    +9.9      0          \-    9,155        ``csr_top_route.rst``
15   detailed route and final,       top      final        -101.2    -15,504    -9.3      \-         0     9,155        ``csr_top_route.rst``
     extracted
16   whole sign-off, first pass      top      sign-off     -101.3    -15,540    -9.3      \-         \-    \-           ``csr_top_signoff.rst``
17   flat timing, both levels        both     sign-off     -150.4    \-         -24.1     \-         \-    \-           ``flat_timing.rst``
18   whole sign-off S1, before the   slice    sign-off     -4.4      -8.4       -8.5      \-         0     4,160        ``csr_slice_signoff.rst``
     ECO
19   whole sign-off S3, after the    slice    sign-off     +21.0     0          +3.9      \-         0     4,194        ``csr_slice_signoff.rst``
     ECO
20   layout 1: 2.7 um M5 straps,     slice    route        -61.3     -356.3     -21.9     0          \-    4,210        ``csr_slice_rework.rst``
     unwidened arrays, balance
21   layout 2: as 20, macros left    slice    route        -126.0    -2,382.4   -12.6     0          \-    4,204        ``csr_slice_rework.rst``
     out of the balance
22   layout 3: 5.4 um straps,        slice    global route +14.8     0          +9.7      0          \-    \-           ``csr_slice_rework.rst``
     unwidened arrays, balance
23   clock tree trials 1 to 6        top      clock tree   +17.6     0          +9.0      \-         \-    \-           ``csr_top_cts.rst``
24   detailed route and final,       top      final        +7.8      0          -2.8      0          0     9,723        ``csr_top_route.rst``
     second pass
25   ECO on the routed top           top      global route \-        \-         \-        congestion \-    \-           ``csr_top_route.rst``
26   flat timing, second pass        both     sign-off     -5.75     \-         -30.32    \-         \-    \-           ``flat_timing.rst``
27   static drop over both levels    both     sign-off     \-        \-         \-        \-         \-    \-           ``ir_drop.rst``
28   power ratios, second pass       both     sign-off     \-        \-         \-        \-         \-    \-           ``power_ratios.rst``
29   whole sign-off, second pass     top      sign-off     +7.8      0          -6.4      \-         0     9,723        ``csr_top_signoff.rst``
30   whole sign-off S4, refreshed    slice    sign-off     +21.0     0          +3.9      \-         0     4,194        ``csr_slice_signoff.rst``
31   clock tree trial 7, taps        top      clock tree   +19.2     0          +9.7      \-         \-    \-           ``csr_top_cts.rst``
     balanced
32   detailed route and final,       top      final        +9.9      0          -0.9      0          0     9,055        ``csr_top_route.rst``
     third layout
33   whole sign-off, third layout    top      sign-off     +15.9     0          -1.8      \-         0     9,055        ``csr_top_signoff.rst``
34   flat timing, power ratios and   both     sign-off     -12.28    \-         -29.62    \-         \-    \-           ``flat_timing.rst``,
     static drop, third layout                                                                                          ``power_ratios.rst``,
                                                                                                                        ``ir_drop.rst``
35   detailed route and final,       top      final        +2.3      0          -3.2      0          0     9,301        ``csr_top_route.rst``
     fourth layout
36   whole sign-off, fourth layout   top      sign-off     +5.2      0          -3.2      \-         0     9,301        ``csr_top_signoff.rst``
37   flat timing, power ratios and   both     sign-off     -22.46    \-         -30.79    \-         \-    \-           ``flat_timing.rst``,
     static drop, fourth layout                                                                                         ``power_ratios.rst``,
                                                                                                                        ``ir_drop.rst``
38   grid trials on the routed       both     sign-off     \-        \-         \-        \-         \-    \-           ``ir_drop.rst``
     databases (drop only)
39   layout 4: 3.6 um straps,        slice    route        -62.4     -751.6     -55.7     0          \-    4,175        ``csr_slice_rework.rst``
     unwidened arrays
40   ``make signoff``, slice rebuilt slice    sign-off     -14.0     -44.6      +0.8      \-         10    4,218        ``make_signoff.rst``
     from a clean checkout
41   threshold swaps on the          slice    final        -8.2      -9.6       +0.8      \-         \-    4,218        ``csr_slice_route.rst``
     extraction, rebuild's ECO
42   grid trial: M7 at 5.4 um,       both     sign-off     \-        \-         \-        \-         \-    \-           ``ir_drop.rst``
     mesh 2.0 um (drop only)
43   hold margin 20 ps trial         top      clock tree   +19.0     0          -34.5     \-         \-    9,720        ``csr_top_route.rst``
44   ``make signoff`` at a163c43     slice    sign-off     -8.2      -9.6       +0.8      \-         0     4,217        ``make_signoff.rst``
45   ``make signoff`` at a163c43     top      sign-off     +2.2      0          -2.4      0          0     9,255        ``make_signoff.rst``
46   flat timing, power ratios and   both     sign-off     -66.57    \-         -16.20    \-         \-    \-           ``flat_timing.rst``,
     static drop, ``make signoff``                                                                                      ``power_ratios.rst``,
                                                                                                                        ``ir_drop.rst``
47   views with an input slew limit, top      global route +5.0      0          +9.6      0          \-    9,466        ``flat_timing.rst``
     top trunks to the pin,
     ``ring_clk`` balanced
48   hold ECO trials on the routed   top      route        \-        \-         +3.3 and  \-         0, 1  \-           ``csr_top_route.rst``
     top (a163c43 and e5a7025                                                   +2.3,                and 0
     layouts)                                                                   estimated
49   ``make signoff`` at e5a7025     top      sign-off     +2.7      0          -4.7      0          0     9,466        ``make_signoff.rst``
50   flat timing, power ratios and   both     sign-off     -37.38    \-         -8.62     \-         \-    \-           ``flat_timing.rst``,
     static drop, ``make signoff``                                                                                      ``power_ratios.rst``,
     at e5a7025                                                                                                         ``ir_drop.rst``
51   hold from the slices and clock  both     sign-off     \-        \-         -8.62     \-         \-    \-           ``flat_timing.rst``
     arrival by level (probe)
52   hold ECO, 8 ps margin, slice    top      route        \-        \-         +3.3,     \-         457   9,553        ``csr_top_route.rst``
     arcs derated (withdrawn)                                                   estimated
53   whole top routed again after    top      route        -22.24    not kept   +2.9      \-         0     9,553        ``csr_top_route.rst``
     the ECO's repair (trial)
54   ``make signoff`` at f8afe0c     top      sign-off     +2.7      0          -4.7      0          0     9,466        ``make_signoff.rst``
     (ECO withdrawn, layouts of
     e5a7025)
55   dont-use list and whole top     top      route        -6.23     not kept   +5.18     \-         0     9,531        ``csr_top_route.rst``
     routed again after the ECO's
     repair (trial)
56   ``make signoff`` at dc53994:    top      sign-off     +5.0      0          +5.3      0          0     9,504        ``make_signoff.rst``,
     hold ECO with the dont-use                                                                                         ``csr_top_route.rst``
     list, SDC read on the
     extraction, whole top routed
     again
57   flat timing, power ratios and   both     sign-off     -35.63    \-         +0.76     \-         \-    \-           ``flat_timing.rst``,
     static drop, ``make signoff``                                                                                      ``ir_drop.rst``
     at dc53994
58   slice tap groups split at       slice    route        -37.0     -891.4     -22.6     \-         0     4,147        ``csr_slice_route.rst``
     macros (trial, before the ECO)
59   slice grid trials at the row    slice    sign-off     \-        \-         \-        \-         \-    \-           ``ir_drop.rst``
     ends (halo 0, macro rings)
60   slice clock-gate copies split   slice    route        -13.0     -20.9      -20.5     \-         0     4,137        ``csr_slice_route.rst``
     at macros (trial, before the
     ECO)
61   ``make signoff`` at 2a4ed3f     slice    ECO          -17.9     -35.4      +9.7      GRT-0116   \-    \-           ``make_signoff.rst``
     (stopped in the slice's ECO
     global route)
62   ``make signoff`` at cfcb4e6:    slice    sign-off     -13.9     -24.0      +0.6      \-         0     4,185        ``make_signoff.rst``,
     clock-gate copies split at                                                                                         ``csr_slice_route.rst``
     macros, ECO of dc53994
63   ``make signoff`` at cfcb4e6     top      sign-off     +2.0      0          +7.0      0          0     9,543        ``make_signoff.rst``
64   flat timing, power ratios and   both     sign-off     -34.3     \-         +0.6      \-         \-    \-           ``flat_timing.rst``,
     static drop, ``make signoff``                                                                                      ``power_ratios.rst``,
     at cfcb4e6                                                                                                         ``ir_drop.rst``
65   useful skew at a macro read     slice    ECO          \-        \-         \-        \-         \-    \-           ``csr_slice_route.rst``
     path in the ECO (trial, did
     not run to the end)
66   slice flow of cfcb4e6 from a    slice    global route -17.9     -35.4      +9.7      0          \-    4,137        ``csr_slice_route.rst``
     clean clone (stopped in its
     detailed route)
67   grouped increment (b8f8ed9),    slice    sign-off     +9.4      0          +5.1      \-         0     4,151        ``csr_slice_route.rst``,
     clean clone                                                                                                        ``rtl_after_freeze.rst``
68   grouped increment and arrays    slice    sign-off     +5.4      0          +1.1      \-         0     4,177        ``csr_slice_route.rst``
     at their own width (1e2e37e),
     clean clone
69   make signoff at 67a58bd         top      sign-off     -3.0      -7.7       +5.5      0          0     9,535        ``make_signoff.rst``
70   threshold swaps after the hold  top      final        +11.8     0          +5.5      \-         \-    9,535        ``make_signoff.rst``
     ECO (ce91cd6), flow's report
71   make signoff at ce91cd6         top      sign-off     +16.0     0          +5.5      0          0     9,535        ``make_signoff.rst``
72   straps at the slice's row ends, slice    IR trial     \-        \-         \-        \-         \-    4,177        ``ir_drop.rst``
     added to the routed slice of
     1e2e37e (0.621% VDD alone)
73   clock trims, stages and checks  top      sign-off     +13.9     0          +6.1      0          0     9,528        ``make_signoff.rst``,
     of make signoff at 24f0d87                                                                                          ``flat_timing.rst``
74   straps at the row ends in the   slice    sign-off     +9.1      0          +4.8      0          0     4,203        ``csr_slice_route.rst``
     flow (ec3eb73), whole run in
     make signoff at c1480cc
     (0.724% VDD)
75   top clock trims with the stack  top      detailed     -6.7      not kept   -7.0      \-         \-    not kept     ``flat_timing.rst``
     inputs, trial on the routed              route
     top of 24f0d87
76   slice grid trials at the        slice    sign-off     \-        \-         \-        \-         \-    4,203        ``ir_drop.rst``
     macros on its final database             (ir only)
     (0.304% with M6 at 2.7 um and
     macro M5 at 1.35 um)
77   make signoff at 4d267b9 (top    top      sign-off     +7.4      0          +4.1      0          \-    9,697        ``make_signoff.rst``,
     on the row-end slice, input              (partial)                                                                 ``flat_timing.rst``
     trims)
78   slice on the denser grid        slice    global route -63.0     -382.2     +9.7      0          \-    4,145        ``csr_slice_route.rst``
     (43c45fc), from an empty
     build
79   slice ECO after the clock       slice    ECO          +12.0     0          +8.9      nonzero    \-    not kept     ``csr_slice_route.rst``
     trims (563b3a6), stopped on
     GRT-0116
80   make signoff at 95c10ff         slice    sign-off     +6.5      0          +8.5      0          0     4,191        ``make_signoff.rst``,
     (denser grid, clock trims),                                                                                        ``csr_slice_route.rst``
     slice signed off
81   top on the signed-off slice     top      trims        -10.9     not kept   -20.1     0          0     not kept     ``make_signoff.rst``,
     (95c10ff), trims at SS and                                                                                         ``flat_timing.rst``
     FF, hold ECO stopped on
     GRT-0116
==== =============================== ======== ============ ========= ========== ========= ========== ===== ============ ========================
