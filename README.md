# Dinslaken-CSR

Dinslaken-CSR is the graph reordering and CSR builder of an analytics
accelerator. It reads an edge list over a 512-bit AXI4-Stream port, eight
edges a cycle, and writes the row pointers, the column array and a
degree-bucket renumbering of each window of 8,192 vertices through two
AXI4 write ports. Eight hardened slices (`csr_slice`, placed as
`u_slice_0` to `u_slice_7`) sit in two rows about the spine of the top
(`csr_top`), in ASAP7 at 1.0 GHz.

**The design is not signed off.** Both levels are at GDS. The hand-off
slice and top were built by `make signoff` at commit cfcb4e6 (run record
`runs/make_signoff.rst`). Since then the degree counter's increment was
rewritten (commit b8f8ed9) and the slice is synthesized with its
register arrays at their own width (commit 1e2e37e). The slice of
1e2e37e, built from a clean clone and signed off alone, meets setup
(+5.4 ps at SS), hold (+1.1 ps at FF), DRC, LVS, `equiv` and `rtl`, and
misses only its static drop share. `make signoff` has not yet run at
1e2e37e, so the top has not been built on that slice, and the top's
GDS holds the slice of cfcb4e6, which missed setup by 13.9 ps. The top
of cfcb4e6 meets setup (+2.0 ps) and hold (+7.0 ps) after its hold
ECO, together with slew, clock slew, DRC, LVS, `equiv`, `rtl` and the
power ratios, and misses its static drop share. Over both levels,
insertion delay, flat hold and the drop on the specification's basis
are met; skew and flat setup at one input miss. All misses are listed
in `signoff/pending` and below. The RTL is frozen at commit 7bc3732;
four changes since then are listed under RTL freeze.

![Routed top: two rows of four slices about the spine, top-level wiring shown](runs/csr_top_final.png)

## Targets and results

The table compares each target of the specification with the latest
measured figure and names the run that gave it. Layout figures come from
the run of `make signoff` at commit cfcb4e6 (2026-12-27) and the
sign-off runs on its layouts; the RTL figures from the same runs'
sign-off. Where the slice of commit 1e2e37e gives a figure of its own,
from its build in a clean clone and its whole sign-off run, that figure
follows. The run records are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, pass one | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| throughput, pass two | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| bench runs | all pass | 11 of 11 at both levels | whole `signoff run`, each level |
| mutants | 85% of 30, 70% of 20 | slice 28 of 30 (93.3%), 20 of 20; top 27 of 30 (90.0%, 3 proved equivalent), 20 of 20 | whole `signoff run`, each level |
| coverage | 90% lines and branches | slice 99.4% / 99.5%, top 99.5% / 99.1% | whole `signoff run`, each level |
| gate-level runs | pass from random and all-ones starts | 14 of 14 at each level | whole `signoff run`, each level |
| top size | plan 17,000 cells, ceiling 34,000 x 1.5 | 40,108 cells after synthesis | whole `signoff run`, top |
| flops behind a clock gate | at least 95% each level | slice 98.9%, top 97.7%; slice of 1e2e37e 98.9% | `scripts/check_cells.py` on the final netlists |
| SLVT share | at most 28% each level | slice 6.7%, top 3.2%; slice of 1e2e37e 5.8% | `scripts/check_cells.py` on the final netlists |
| slice setup | no negative slack | -13.9 ps at SS (3 endpoints); slice of 1e2e37e +5.4 ps | whole `signoff run`, slice |
| slice hold | no negative slack | +0.6 ps at FF; slice of 1e2e37e +1.1 ps | whole `signoff run`, slice |
| top setup | no negative slack | +2.0 ps at SS | whole `signoff run`, top |
| top hold | no negative slack | +7.0 ps at FF | whole `signoff run`, top |
| top slew and clock slew | 0.32 ns (slice inputs 0.2 ns), 60 ps | met | whole `signoff run`, top |
| top global route | no overflow | 0 overflow | `make groute-top` in `make signoff` |
| clock skew, both levels | at most 100 ps | 211.5 ps SS, 160.3 ps FF, 179.0 ps TT | `scripts/flat_timing.py` |
| insertion to slice flops | at most 600 ps | 599.0 ps SS, 422.1 ps FF, 487.3 ps TT | `scripts/flat_timing.py` |
| flat setup and hold | no negative slack | setup -34.3 ps SS (input `wr0_bvalid` into a write-port counter), hold +0.6 ps FF; across the boundary, setup +58.9 ps SS and hold +3.8 ps FF into the slices, +2.5 ps FF out of them | `scripts/flat_timing.py` |
| DRC and LVS | clean | clean at both levels | whole `signoff run`, each level |
| static IR drop, sign-off basis | slice 0.5%, top 1.9% of 0.7 V | slice 0.898% VDD, 1.096% VSS (slice of 1e2e37e 1.259%, 0.961%); top 3.05% VDD, 3.32% VSS | whole `signoff run`, each level |
| static IR drop over both levels | 3% at 1.25 x full load | 2.725% VDD, 2.912% VSS | `scripts/ir_drop.tcl` |
| idle / two-slice power | 15% / 40% of full load | 7.6% / 32.7% (5.97 and 25.78 mW against 78.92 mW) | `scripts/power_ratios.py` on the final netlists with SPEF |
| control outputs known after reset | no unknown | none unknown | `scripts/fourstate.sh` (Icarus) |
| scan shift | every chain | slice 5 of 5, top 41 of 41 (57,035 flops) | `scripts/scan_shift.py` on the final netlists |

## Closed and open

Closed in `doc/design_review.rst` are the findings that the RTL runs
cover, the reset cases on the final netlists of both levels (R3 to R5,
S1), the top's routing congestion (R9) and the insertion delay (R11),
which the layouts of commit cfcb4e6 meet at 599.0 ps. Open are the skew
over both levels (R10) and the sign-off drop shares (R12). The misses
are listed with their figures and causes in `signoff/pending`. The main
ones are:

- Skew over both levels misses by about 112 ps at SS. The slice's own
  tree spans 111.3 ps after routing, and the top's drain-chain
  registers run ahead of the slices' median latency (run records of
  flat timing and of the slice's routing, section 10).
- Flat timing meets hold at every corner and in both modes. It misses
  setup by 34.3 ps at SS on the input `wr0_bvalid` into a write-port
  counter, whose budget counts from a slice register in the flat
  netlist; the top alone meets it by 2.0 ps.
- The hand-off slice misses setup by 13.9 ps from degree-counter bank
  0, where synthesis had mapped the increment's carry as a chain of OR
  gates because it sees the RAM's data at the clock edge. The increment
  is now written by groups of four with kept group terms, and the slice
  of 1e2e37e meets setup and hold in its own whole run (run records of
  the RTL changes after the freeze, section 4, and of the slice's
  routing, section 12). The top has not been built on it yet.
- Static drop: the project's script meets 3% over both levels (2.725%
  on VDD, 2.912% on VSS). The sign-off shares are missed: the top's is
  3.05% and 3.32% against 1.9%, the slice's 0.898% and 1.096% against
  0.5%, at row ends beside the macros; denser M5 straps over the whole
  slice cost 60 to 120 ps of setup after routing.
- The slice's timing views give each output its latest path, so at FF
  the top alone reads paths from a slice up to 21 ps better than flat
  timing does. The top's hold ECO derates the slice arcs early to 0.88
  for its repair, and a user of the views must allow the same margin.
- The slice's ECO script sets no dont-use list, so its hold repair took
  delay cells that the flow bars: the hand-off slice holds 459
  `HB4xp67` cells and the slice of 1e2e37e 385, which sign-off passes.
  The top's ECO reads the list and its layout holds none.
- `equiv` and `rtl` pass at the top. The hand-off slice's `rtl` miss is
  the register naming of widened arrays. The slice is now synthesized
  with its arrays at their own width, and the slice of 1e2e37e passes
  `rtl`.
- The top is 2.4 times its planned size, mostly in the drain chains.

`make signoff` ran at commit cfcb4e6 (run record `runs/make_signoff.rst`)
in the clone of the earlier runs, where every stage whose inputs were
unchanged in content was skipped. It rebuilt the slice from its ECO and
the top from synthesis (about 5 h of run time over two starts,
since the first was cut), ran the slice's and the top's whole
`signoff run` and every own check. It failed on flat timing (skew and
one input's setup) and on the top's sign-off, whose only failure was
the `record` check on one recorded count. The recorded figures of both
levels were renewed from these layouts. The top's whole run on them was
started again but did not finish before its machine was replaced, so
its verdict is not known. At commit 1e2e37e only the slice has been
built (`make views-slice` in a clean clone) and signed off, and its
recorded figures were renewed from that run.
`make ci` passed on commit f47a6ae in a clean clone with an empty HOME
(20 min 30 s, beside a slice sign-off and a top build on the same
machine).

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
`final-` and `views-` with `slice` or `top`, and `eco-slice`, `eco-top` and
`swap-top`.
