# Dinslaken-CSR

Dinslaken-CSR is the graph reordering and CSR builder of an analytics
accelerator. It reads an edge list over a 512-bit AXI4-Stream port, eight
edges a cycle, and writes the row pointers, the column array and a
degree-bucket renumbering of each window of 8,192 vertices through two
AXI4 write ports. Eight hardened slices (`csr_slice`, placed as
`u_slice_0` to `u_slice_7`) sit in two rows about the spine of the top
(`csr_top`), in ASAP7 at 1.0 GHz.

**The design is not signed off.** Both levels are at GDS. The hand-off
top was built by `make signoff` at commit dc53994, on the slice that the
same clone built at commit a163c43 (inputs of the same content) and whose
views it renewed at e5a7025 (run record `runs/make_signoff.rst`). One
later change to the flow is kept: clock-gate copies are split at
macros, which took the slice's latest register from 293.6 to 275.1 ps
in a routed trial. `make signoff` at commit 2a4ed3f, which also gave the
slice's ECO the dont-use list and the SDC read after the extraction,
stopped in that ECO's global route on congestion (GRT-0116); those two
ECO changes were taken back, and `make signoff` on the newest flow had
not finished when this was written. So `make` at the newest commit
builds a slice and top that differ from the hand-off layouts. Other later commits change records, documents and
`signoff/pending` only. The
slice's whole `signoff run` ends `SIGNOFF OPEN`: 24 checks pass, and it
misses setup by 8.2 ps on two endpoints, static drop over its share and
the RTL match of the renumber unit's renamed registers. The top meets
setup (+5.0 ps) and hold (+5.3 ps) since its hold ECO, together with
slew, clock slew, DRC, LVS, `equiv`, `rtl` and the power ratios; it
misses its static drop share, and it holds the slice cell with the
slice's open items. Over both levels, skew, insertion delay, flat setup
at one input and the drop on VSS miss; flat hold is met. All are listed
in `signoff/pending` and below. The RTL is frozen at commit 7bc3732;
three top-level changes since then are listed under RTL freeze.

![Routed top: two rows of four slices about the spine, top-level wiring shown](runs/csr_top_final.png)

## Targets and results

The table compares each target of the specification with the latest
measured figure and names the run that gave it. Layout figures come from
the run of `make signoff` at commit dc53994 (2026-12-27), which rebuilt
the top from its hold ECO on in the clone where the slice had been built
at commit a163c43 and its views renewed at e5a7025; the RTL figures from
the same runs' sign-off. The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, pass one | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| throughput, pass two | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| bench runs | all pass | 11 of 11 at both levels | whole `signoff run`, each level |
| mutants | 85% of 30, 70% of 20 | slice 28 of 30 (93.3%), 20 of 20; top 27 of 30 (90.0%, 3 proved equivalent), 20 of 20 | whole `signoff run`, each level |
| coverage | 90% lines and branches | slice 99.4% / 99.5%, top 99.5% / 99.1% | whole `signoff run`, each level |
| gate-level runs | pass from random and all-ones starts | 14 of 14 at each level | whole `signoff run`, each level |
| top size | plan 17,000 cells, ceiling 34,000 x 1.5 | 40,108 cells after synthesis | whole `signoff run`, top |
| flops behind a clock gate | at least 95% each level | slice 98.9%, top 97.7% | `scripts/check_cells.py` on the final netlists |
| SLVT share | at most 28% each level | slice 6.6%, top 3.3% | `scripts/check_cells.py` on the final netlists |
| slice setup | no negative slack | -8.2 ps at SS (2 endpoints) | whole `signoff run`, slice |
| slice hold | no negative slack | +0.8 ps at FF | whole `signoff run`, slice |
| top setup | no negative slack | +5.0 ps at SS | whole `signoff run`, top |
| top hold | no negative slack | +5.3 ps at FF | whole `signoff run`, top |
| top slew and clock slew | 0.32 ns (slice inputs 0.2 ns), 60 ps | met | whole `signoff run`, top |
| top global route | no overflow | 0 overflow | `make groute-top` in `make signoff` |
| clock skew, both levels | at most 100 ps | 227.28 ps SS, 170.13 ps FF, 189.23 ps TT | `scripts/flat_timing.py` |
| insertion to slice flops | at most 600 ps | 608.29 ps SS, 427.99 ps FF, 494.20 ps TT | `scripts/flat_timing.py` |
| flat setup and hold | no negative slack | setup -35.63 ps SS (input `wr0_wready` into a top clock gate's enable), hold +0.76 ps FF; across the boundary, setup +94.36 ps SS and hold +7.08 ps FF into the slices, +7.37 ps FF out of them | `scripts/flat_timing.py` |
| DRC and LVS | clean | clean at both levels | whole `signoff run`, each level |
| static IR drop, sign-off basis | slice 0.5%, top 1.9% of 0.7 V | slice 0.99% VDD, 1.19% VSS; top 3.05% VDD, 3.33% VSS | whole `signoff run`, each level |
| static IR drop over both levels | 3% at 1.25 x full load | 2.840% VDD, 3.027% VSS | `scripts/ir_drop.tcl` |
| idle / two-slice power | 15% / 40% of full load | 7.5% / 32.6% (5.98 and 25.86 mW against 79.31 mW) | `scripts/power_ratios.py` on the final netlists with SPEF |
| control outputs known after reset | no unknown | none unknown | `scripts/fourstate.sh` (Icarus) |
| scan shift | every chain | slice 5 of 5, top 41 of 41 (57,035 flops) | `scripts/scan_shift.py` on the final netlists |

## Closed and open

Closed in `doc/design_review.rst` are the findings that the RTL runs
cover, the reset cases on the final netlists of both levels (R3 to R5,
S1) and the top's routing congestion (R9). Open are the skew over both
levels (R10), the insertion delay (R11), which the fourth layout met at
597.21 ps and this one misses by 8.3 ps, and the static drop (R12). The
misses are listed with their figures and causes in `signoff/pending`.
The main ones are:

- Skew over both levels misses by about 127 ps at SS. The slice's own
  tree spans 124 ps after routing, and its latest dozen registers sit
  behind three small clock-gate clones at a macro edge, 37 ps above the
  99th percentile (run record of the slice's routing, section 8). A
  trial that split the tree's tap groups at the macros moved the whole
  slice tree 26 ps later and was dropped (section 9 there).
- The insertion delay misses at slices 0, 1 and 2, whose trunks arrive
  up to 26 ps after slice 3's after routing, on top of the slice's late
  branches.
- Flat timing meets hold at every corner and in both modes since the
  top's hold ECO. It misses setup by 35.63 ps at SS on the input
  `wr0_wready` into a top clock gate's enable, whose budget counts from
  a slice register in the flat netlist; the top alone meets it by
  5.0 ps.
- The slice misses setup by 8.2 ps from a degree-counter RAM through 16
  SLVT gates; the RAM's clock arrives 33 ps after the capturing
  register's.
- Static drop: the top's share is 3.05% and 3.33% against 1.9%, the
  drop over both levels 2.840% on VDD and 3.027% on VSS against 3%. The
  slice misses its own share (0.99% and 1.19% against 0.5%) at row ends
  beside the macros; denser M5 straps over the whole slice cost 60 to
  120 ps of setup after routing.
- The slice's timing views give each output its latest path, so at FF
  the top alone reads paths from a slice up to 21 ps better than flat
  timing does. The top's hold ECO derates the slice arcs early to 0.88
  for its repair, and a user of the views must allow the same margin.
- The slice's ECO script sets no dont-use list, so its hold repair took
  delay cells that the flow bars: the hand-off slice holds 575
  `HB4xp67` cells, which sign-off passes. The top's ECO reads the list
  since commit dc53994.
- `equiv` and `rtl` pass at the top. The slice's `rtl` miss is the
  register naming of widened arrays; unwidened arrays met timing at
  global route in trial layouts but not after routing with denser straps.
- The top is 2.4 times its planned size, mostly in the drain chains.

`make signoff` ran at commit dc53994 (run record `runs/make_signoff.rst`)
in the clone where the slice had been built at commit a163c43, as it had
at e5a7025 and f8afe0c. It took 1 h 55 min: the top's hold ECO (515
cells, the whole top routed again to 0 violations), final stage and
views, the slice's sign-off beside them, the top's sign-off beside the
own checks, and the drop over both levels. It failed on flat timing, the
drop over both levels and the top's sign-off, whose `slack` check failed
only on a pending row left from the earlier layout. With that row
removed (commit 1ebb109), the top's whole run ends `SIGNOFF OPEN`: 28
checks pass, and `ir` and `levels` are open.
`make ci` passed on commit cfcb4e6 in a clean clone with an empty HOME
(14 min 9 s).

## RTL freeze

The RTL is frozen at commit 7bc3732. The last change before the freeze
made the assertion-only check that arms the simulation checks wait for
nine reset cycles. From there on an RTL change needs a reason from a
report, a review or a failing test, given in its commit message and in
`runs/`. Coverage runs in CI. Three changes to the top have been made
since, all recorded in `runs/rtl_after_freeze.rst`: the write port's
entry enables were split so that the ready inputs sit one gate ahead of
the clock gates (sign-off setup missed by 101 ps there; the port is
proved equal to its frozen version by `scripts/write_port_equiv.sh`),
the ring chain's lockup latches moved into the RTL (`equiv` and `rtl`
found them missing from it), and a ninth latch behind slice 7 lets the
top's ring flops close the chain, as the RTL connects latch 0 to
`scan_in[40]` (`equiv` found latch 0 fed by a top flop in the layout).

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
`final-` and `views-` with `slice` or `top`, and `eco-slice` and `eco-top`.
