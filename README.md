# Dinslaken-CSR

Dinslaken-CSR is the graph reordering and CSR builder of an analytics
accelerator. It reads an edge list over a 512-bit AXI4-Stream port, eight
edges a cycle, and writes the row pointers, the column array and a
degree-bucket renumbering of each window of 8,192 vertices through two
AXI4 write ports. Eight hardened slices (`csr_slice`, placed as
`u_slice_0` to `u_slice_7`) sit in two rows about the spine of the top
(`csr_top`), in ASAP7 at 1.0 GHz.

**The design is not signed off.** The slice is signed off: its whole
`signoff run` gave SIGNOFF PASS on the layout of `make signoff` at
commit 95c10ff (run record `runs/make_signoff.rst`, section 1), with
setup +6.5 ps at SS, hold +8.5 ps at FF and a static drop of 0.304%
against its 0.5% share. The top on that slice was still being built at
the last landing. The last top built to the end is that of `make
signoff` at commit 4d267b9 (section 2), on an earlier slice. Over both
levels it met setup (+8.3 ps at SS), hold and insertion delay, and
missed skew at FF (106.9 ps) and its drop share (3.04% against 1.9%).
Its databases were lost with the machine that held them, and `make`
rebuilds them. The top's figures below come from the runs at 4d267b9
and 24f0d87. All misses are listed in `signoff/pending` and below. The
RTL is frozen at commit 7bc3732; four changes since then are listed
under RTL freeze.

![Routed top: two rows of four slices about the spine, top-level wiring shown](runs/csr_top_final.png)

## Targets and results

The table compares each target of the specification with the latest
measured figure and names the run that gave it. Slice figures come from
`make signoff` at commit 95c10ff, top and flat figures from the runs at
commits 4d267b9 and 24f0d87 (2026-12-28), each with its whole `signoff
run` and own checks. The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, pass one | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| throughput, pass two | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| bench runs | all pass | 11 of 11 at both levels | whole `signoff run`, each level |
| mutants | 85% of 30, 70% of 20 | slice 28 of 30 (93.3%), 20 of 20; top 27 of 30 (90.0%, 3 proved equivalent), 20 of 20 | whole `signoff run`, each level |
| coverage | 90% lines and branches | slice 99.4% / 99.5%, top 99.5% / 99.1% | whole `signoff run`, each level |
| gate-level runs | pass from random and all-ones starts | 14 of 14 at each level | whole `signoff run`, each level |
| top size | plan 17,000 cells, ceiling 34,000 x 1.5 | 40,108 cells after synthesis | whole `signoff run`, top |
| flops behind a clock gate | at least 95% each level | slice 98.9% (95c10ff), top 97.7% | `scripts/check_cells.py` on the final netlists |
| SLVT share | at most 28% each level | slice 5.9% (95c10ff), top 3.2% (4d267b9) | `scripts/check_cells.py` on the final netlists |
| slice setup | no negative slack | +6.5 ps at SS (make signoff at 95c10ff) | whole `signoff run`, slice |
| slice hold | no negative slack | +8.5 ps at FF (make signoff at 95c10ff) | whole `signoff run`, slice |
| top setup | no negative slack | +13.9 ps at SS | whole `signoff run`, top |
| top hold | no negative slack | +6.1 ps at FF | whole `signoff run`, top |
| top slew and clock slew | 0.32 ns (slice inputs 0.2 ns), 60 ps | met | whole `signoff run`, top |
| top global route | no overflow | 0 overflow | `make groute-top` in `make signoff` |
| clock skew, both levels | at most 100 ps | 86.7 ps SS, 106.9 ps FF (fails), 97.4 ps TT (spread of clock arrival, make signoff at 4d267b9) | `scripts/flat_timing.py` |
| insertion to slice flops | at most 600 ps | 582.5 ps SS, 416.0 ps FF, 474.8 ps TT (make signoff at 4d267b9) | `scripts/flat_timing.py` |
| flat setup and hold | no negative slack | setup +8.3 ps SS, hold +1.7 ps SS and +4.1 ps FF; across the boundary, hold +6.9 ps FF into the slices, +6.0 ps FF out of them (make signoff at 4d267b9) | `scripts/flat_timing.py` |
| DRC and LVS | clean | clean at both levels | whole `signoff run`, each level |
| static IR drop, sign-off basis | slice 0.5%, top 1.9% of 0.7 V | slice 0.304% VDD, 0.300% VSS (make signoff at 95c10ff); top 3.04% VDD, 3.32% VSS (make signoff at 4d267b9, on the earlier slice) | whole `signoff run`, each level |
| static IR drop over both levels | 3% at 1.25 x full load | 3.168% VDD, 2.734% VSS (2.215% and 2.056% in a trial with straps at the slice's row ends) | `scripts/ir_drop.tcl` |
| idle / two-slice power | 15% / 40% of full load | 7.6% / 32.6% (5.952 and 25.500 mW, make signoff at 4d267b9) | `scripts/power_ratios.py` on the final netlists with SPEF |
| control outputs known after reset | no unknown | none unknown | `scripts/fourstate.sh` (Icarus) |
| scan shift | every chain | slice 5 of 5, top 41 of 41 (57,035 flops) | `scripts/scan_shift.py` on the final netlists |

## Closed and open

Closed in the design review are the findings that the RTL runs cover,
the reset cases on the final netlists of both levels (R3 to R5, S1), the
top's routing congestion (R9) and the insertion delay (R11). Open are
the skew over both levels (R10) and the drop (R12). The misses are
listed with their figures and causes in `signoff/pending`. The main
ones are:

- Static drop: the top misses its share (3.04% and 3.32% against
  1.9%, run at 4d267b9), with the drop at the slices far from the
  spine's centre. Over both levels the project's script gave 3.168% on
  VDD against 3% at commit 24f0d87. The slice now meets its own share
  with M6 straps at 2.7 um and M5 straps at 1.35 um over its macros,
  which also double the slice pins that the top's M7 reaches. The top
  has not yet been built on that slice (`runs/ir_drop.rst`).
- Flat timing misses skew at FF (106.9 ps, run at 4d267b9), between
  registers inside slices 6 and 0, because that slice's own tree spans
  107.7 ps of latency at SS. Setup (+8.3 ps at SS), hold and insertion
  delay over both levels are met. With the slice's own clock trims and
  the top's trims balanced at SS and FF, an early run on the trimmed top
  of the run at 95c10ff, before its hold ECO, read 87.7 ps at SS and
  90.3 ps at FF. The final top has not yet been timed.
- The slice's timing views give each output its latest path, so at FF
  the top alone reads paths from a slice up to 21 ps better than flat
  timing does. The top's hold ECO derates the slice arcs early to 0.88
  for its repair, and a user of the views must allow the same margin.
- The slice's ECO script sets no dont-use list, so its hold repair took
  delay cells that the flow bars: the slice of 95c10ff holds 437
  `HB4xp67` cells, which sign-off passes. The top's ECO reads the list
  and its layout holds none.
- Mutants survive at each level, two in the slice and three in the
  top, with the reason for each in `runs/bench.rst`. The one that needed
  a vertex of 1,024 or more edges is now caught by the case
  `high_degree`.
- The top is 2.4 times its planned size, mostly in the drain chains.

The sign-off command's `record` check compares counts such as the
excepted endpoints as it compares slacks, within 0.02, not within 2%,
so it failed a move from 4,738 to 4,740 at commit ce91cd6. The top's
figures were recorded again on the layout of commit 24f0d87.

`make signoff` from an empty build folder ran at commit 95c10ff as far
as the slice's sign-off and the top's hold ECO before the last landing
(`runs/make_signoff.rst`, section 1). No `make signoff` has
ended at the final commit. `make ci` passed on commit ab0b1c9 in a
clean clone with an empty HOME (12 min 18 s).

## RTL freeze

The RTL is frozen at commit 7bc3732. The last change before the freeze
made the assertion-only check that arms the simulation checks wait for
nine reset cycles. From there on an RTL change needs a reason from a
report, a review or a failing test, given in its commit message and in
`runs/`. Coverage runs in CI. Four changes have been made since, all
recorded in `runs/rtl_after_freeze.rst`. In the top, the write port's
entry enables were split so that the ready inputs sit one gate ahead of
the clock gates (sign-off setup missed by 101 ps there; the port is
proved equal to its frozen version by `scripts/frozen_equiv.sh`),
the ring chain's lockup latches moved into the RTL (`equiv` and `rtl`
found them missing from it), and a ninth latch behind slice 7 lets the
top's ring flops close the chain, as the RTL connects latch 0 to
`scan_in[40]` (`equiv` found latch 0 fed by a top flop in the layout).
In the slice, the degree counter's increment is written by groups of
four bits with kept group terms (sign-off setup missed by 13.9 ps on
its forwarding loop, where synthesis had mapped the carry as a chain of
OR gates; proved equal to the frozen unit by the same script).

## Repository

| folder | content |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design-review table |
| `rtl/` | SystemVerilog of both levels, one module per file, with wrappers for macros, clock gates and synchronizers |
| `sim/macros/` | behavioural models of the four SRAM macros |
| `model/` | Python reference model and the generator of the bench's cases |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, bad inputs of the project's checks, the four-state and scan shift benches, planted faults |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl library (`flow/lib`), the stage scripts of each level, make rules |
| `signoff/` | sign-off configurations, the specification's limits, pending items |
| `designs/` | design descriptions of both levels for the sign-off command |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, layout pictures, congestion map |

## Tools

The build needs the installed tools alone: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of both
levels, the model's own test, the four-state reset simulation, the slice
flow through placement with its floorplan check and gating check, and
the early sign-off of the placed slice and of the top's netlist.

`make all` builds every result from the committed files. `build/` is
made afresh; a stage is skipped only when the content of its inputs is
unchanged. `make views` builds the hand-off views of both levels (GDS,
LEF, Liberty for each corner, netlist, SPEF and SDC), and `make signoff`
rebuilds both levels, runs `signoff run` at each level and the project's
own checks (`make own-checks`). The slice's run goes beside the top's
build, and the own checks beside the top's run; the drop over both
levels comes last, since it reads both runs' power. It runs all of them
and fails at the end if any failed. The stage targets
are `synth-`, `floorplan-`, `place-`, `cts-`, `groute-`, `route-`,
`final-` and `views-` with `slice` or `top`, and `eco-slice`, `trim-top`,
`eco-top` and `swap-top`.
