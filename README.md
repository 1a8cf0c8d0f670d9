# Dinslaken-CSR

Dinslaken-CSR is the graph reordering and CSR builder of an analytics
accelerator. It reads an edge list over a 512-bit AXI4-Stream port, eight
edges a cycle, and writes the row pointers, the column array and a
degree-bucket renumbering of each window of 8,192 vertices through two
AXI4 write ports. Eight hardened slices (`csr_slice`, placed as
`u_slice_0` to `u_slice_7`) sit in two rows about the spine of the top
(`csr_top`), in ASAP7 at 1.0 GHz.

**The design is not signed off.** Both levels are at GDS. The slice in
hand-off is the layout of the first full pass after its ECO: its whole
`signoff run` passes 25 checks and misses static drop over its share and
the RTL match of the renumber unit's renamed registers. The top is in
its fourth layout, on those slice views. It meets setup, insertion
delay, DRC, LVS, `equiv`, `rtl` and the power ratios, and its whole run
misses hold on four scan inputs by up to 3.2 ps, slew on one pin, clock
slew on two leaf pins by 1.1 ps, static drop and the slice cell's own
open items. Skew over both levels also misses. All are listed in
`signoff/pending` and below. A rebuild of both levels by `make signoff`
from a clean checkout did not reproduce the slice in hand-off (see
below). The RTL is frozen at commit 7bc3732; three top-level changes
since then are listed under RTL freeze.

![Routed top: two rows of four slices about the spine, top-level wiring shown](runs/csr_top_final.png)

## Targets and results

The table compares each target of the specification with the latest
measured figure and names the run that gave it. Slice figures come from
its routed layout after the hold and slew ECO, top figures from the
top's fourth routed layout, built on those slice views. The run records
are in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| throughput, pass one | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| throughput, pass two | at least 7,920 edges / 1,000 cycles | 8,000 | bench `workload` (RTL) |
| bench runs | all pass | 11 of 11 at both levels | `signoff run --only bench` |
| mutants | 85% of 30, 70% of 20 | slice 28 of 30, 20 of 20; top 27 of 30 (90.0%, 3 proved equivalent), 20 of 20 | whole `signoff run`, each level |
| coverage | 90% lines and branches | slice 99.4% / 99.5%, top 99.5% / 99.1% | whole `signoff run`, each level |
| gate-level runs | pass from random and all-ones starts | 14 of 14 at each level | whole `signoff run`, each level |
| top size | plan 17,000 cells, ceiling 34,000 x 1.5 | 40,108 cells after synthesis | whole `signoff run`, top |
| flops behind a clock gate | at least 95% each level | slice 98.9%, top 97.7% | `scripts/check_cells.py` on the final netlists |
| SLVT share | at most 28% each level | slice 5.9%, top 3.4% | `scripts/check_cells.py` on the final netlists |
| slice setup and hold | no negative slack | setup +21.0 ps SS, hold +3.9 ps FF | whole `signoff run`, slice |
| top setup | no negative slack | +5.2 ps at SS | whole `signoff run`, top |
| top hold | no negative slack | -3.2 ps at FF (4 scan inputs) | whole `signoff run`, top |
| top slew | 0.32 ns | 0.328 ns, 1 pin at SS | whole `signoff run`, top |
| top clock slew | 60 ps | 61.1 ps at TT, 2 leaf pins | whole `signoff run`, top |
| top global route | no overflow | 0 overflow | `make groute-top` |
| clock skew, both levels | at most 100 ps | 210.71 ps SS, 150.91 ps FF, 169.47 ps TT | `scripts/flat_timing.py` |
| insertion to slice flops | at most 600 ps | 597.21 ps SS, 413.35 ps FF, 477.62 ps TT | `scripts/flat_timing.py` |
| flat setup and hold across levels | no negative slack | setup -22.46 ps SS (`wr0_wready` to a clock gate), hold -30.79 ps FF (slice 0 to slice 1, ring) | `scripts/flat_timing.py` |
| DRC and LVS | clean | clean at both levels | whole `signoff run`, each level |
| static IR drop, sign-off basis | slice 0.5%, top 1.9% of 0.7 V | slice 0.82% VDD, 0.86% VSS; top 4.03% VDD, 4.26% VSS | whole `signoff run`, each level |
| static IR drop over both levels | 3% at 1.25 x full load | 3.069% VDD, 3.111% VSS | `scripts/ir_drop.tcl` |
| idle / two-slice power | 15% / 40% of full load | 7.7% / 32.8% (6.06 and 25.73 mW against 78.42 mW) | `scripts/power_ratios.py` on the final netlists with SPEF |
| control outputs known after reset | no unknown | none unknown | `scripts/fourstate.sh` (Icarus) |
| scan shift | every chain | slice 5 of 5, top 41 of 41 (57,035 flops) | `scripts/scan_shift.py` on the final netlists |

## Closed and open

Closed in `doc/design_review.rst` are the findings that the RTL runs
cover, the reset cases on the final netlists of both levels (R3 to R5,
S1), the top's routing congestion (R9) and the insertion delay (R11),
which the flat timing script now finds within 600 ps at every corner.
Still open are the skew over both levels (R10) and the static drop
(R12). The misses are listed with their figures and causes in
`signoff/pending`. The main ones are:

- Skew over both levels misses by about 111 ps at SS. The slice's own
  tree spans 109 ps after routing; a balance of its branches at the tree
  stage did not survive global routing (run record of the slice layouts
  tried).
- Static drop misses at both levels and over both (3.111% against 3%).
  Most of it is the top's, at the pins of the slices far from the spine's
  centre. Grid trials on the routed databases (run record of the static
  drop) put the drop over both levels at 2.640% with the widest M8/M9
  mesh and doubled M7 straps. Denser M5 straps over the whole slice cost
  60 to 120 ps of setup after routing; its worst nodes lie at row ends
  beside the macros.
- The top's hold on four scan inputs (-3.2 ps) and slew on one pin need
  a repair on the routed top; an ECO tried for it stopped at its global
  route. Two leaf clock pins read 61.1 ps of slew against 60 ps at TT.
- `equiv` and `rtl` pass at the top since the ring chain runs in the
  RTL's order (fourth layout). The slice's `rtl` miss is the register
  naming of widened arrays; unwidened arrays met timing at global route
  in trial layouts but not after routing with denser straps.
- The top is 2.4 times its planned size, mostly in the drain chains.
- `make signoff` from a clean checkout rebuilt a slice that differs from
  the one in hand-off. Its ECO's threshold-swap pass widened one cell
  over a filler (placement, routing, DRC and LVS failed there), and
  setup missed by 14.0 ps. The swap pass now keeps threshold changes
  only (commit 7c540ff), which has not yet been through a whole rebuild.

`make signoff` was run once from a clean checkout (commit b153cc3 for
the slice, 763cc02 for the rest, run record `runs/make_signoff.rst`).
The rebuilt slice ended `SIGNOFF FAIL` (the cell over a filler, setup
-14.0 ps), the top on it `SIGNOFF FAIL` only on rows and figures
recorded for the fourth layout, with equiv, rtl, DRC and LVS passing.
Flat timing and the power ratios could not run on the rebuilt slice's
open nets, and the drop over both levels read 3.524%. A whole run at the
final commit is still to be made. `make ci` passed on commit d686c57 in
a clean clone with an empty HOME (12 min 18 s).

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
`final-` and `views-` with `slice` or `top`, and `eco-slice`.
