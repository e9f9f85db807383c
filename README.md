# Fowler-DNR

Fowler-DNR is the RGBW low-light denoise and remosaic engine of the camera ISP.
It splits the white samples of a raw 10-bit RGBW stripe into a three-level
Laplacian pyramid, denoises each level with a 3x3 range filter, rebuilds the
white plane and remosaics it with the colour differences to a 10-bit RGGB
Bayer stream, one pixel a cycle. It is one flat block on ASAP7 at 1.0625 GHz
with seven SRAM macros and about 90,000 standard cells.

![Routed layout of the third-pass side build](runs/final.png)

The design is **not signed off**. The last recorded sign-off is run
signoff-2 (commit e1f05e8): **SIGNOFF FAIL**, with `slack`, `clocks` and
`electrical` failed. The third pass fixed those three at their causes and was
built through sign-off in a side build (not recorded), where `slack`,
`clocks`, `electrical`, `drc`, `lvs` and the rest of the layout checks passed
with +36.1 ps of setup at SS and +1.1 ps of hold at FF. That sign-off also
found a fault that the new placement step had made in the netlist (the tied
scan outputs shared a constant net with logic), so `equiv`, `rtl` and
`gatesim` failed there, and `power` and `ir` could not run, because they
simulate the workload on that netlist. The fault is fixed (commit 30f00f4,
`runs/third_pass.rst`). A recorded run of the fixed flow from a clean
checkout stopped at global route on a hold margin that was then put back,
so no recorded run covers the third pass yet.

## Targets and results

Two builds give the figures. Run signoff-2 is `make signoff
SIGNOFF_ARGS=--record` at commit e1f05e8 (`runs/signoff.csv`,
`runs/second_pass.rst`). The third-pass side build ran the flow files of
commit 382aacd in `build/flow3` and was judged with `signoff run -D
flow=build/flow3`, not recorded (runs place-5 to eco-1,
`runs/third_pass.rst`); its netlist carries the scan-output fault, so its
functional results stand for nothing. Clock, utilisation and SLVT figures
come from `scripts/check_targets.tcl` on each build. A margin is the side
build's distance to the target. The run table is in `runs/index.rst`.

| target | specification | signoff-2 | third-pass side build | margin | source |
|---|---|---|---|---|---|
| throughput | at least 1.0 input pixel a cycle | 1.0 | 1.0 (24,576 pixels in 24,576 cycles, RTL) | 0 | sign-off `goals` |
| bit-exact with the model | every output pixel | 12 of 12 runs on the RTL and both netlists | 12 of 12 on the RTL; 12 of 24 netlist runs failed (scan-output fault) | | sign-off `bench`, `gatesim` |
| setup at SS, extracted | 941.18 ps, 5% OCV, 28 ps uncertainty | +0.4 ps | +36.1 ps | 36.1 ps (aim 10) | sign-off `slack` |
| hold, every corner and mode | no negative slack | -4.1 ps at FF (missed) | FF +1.1 ps, TT +7.5 ps, SS +15.2 ps | 1.1 ps | sign-off `slack` |
| size | at most 150,000 synthesised | 89,666 flat | 89,666 flat, 98,161 placed | | sign-off `size` |
| outline | 1.5:1, 54% at the start, die 33,240 to 33,250 um2 | 223.452 x 148.770 um | 223.452 x 148.770 um (33,243 um2), 54.0% at synthesis, 58.3% routed | | sign-off `placement`, `goals`, `scripts/check_targets.tcl` |
| SLVT share | at most 32% of cells | 3.8% | 3.7% (3,668 of 98,161) | 28.3 points | `scripts/check_targets.tcl` |
| insertion delay at SS, `clk` | at most 350 ps | 341.6 ps | 325.8 ps latest, 299.1 ps mean | 24.2 ps | `scripts/check_targets.tcl` |
| insertion delay at SS, `ctrl_clk` | at most 420 ps | 318.2 ps | 271.9 ps latest, 3.3 ps spread over 195 pins | 148.1 ps | `scripts/check_targets.tcl` |
| core skew at SS | at most 80 ps | 79.5 ps | 60.9 ps | 19.1 ps | `scripts/check_targets.tcl` |
| clock-pin slew at TT | at most 60 ps | 136.8 ps at `u_csr.ctrl_rst_q` (missed) | 31.7 ps worst | 28.3 ps | sign-off `clocks` |
| port skew at SS | sign-off's limits | pass | `clk` 18.6 ps (limit 47.1), `ctrl_clk` 1.3 ps (limit 94.1) | 28.5 ps | sign-off `clocks` |
| slew, capacitance | Liberty limits | 0.364 ns at FF on 20 pins (missed) | worst 0.245 ns against 0.32 | 75 ps | sign-off `electrical` |
| routing | M1 to M7, grid on M8 and M9, no violation | 0 violations | 0 violations, 0 opens, 445,648 um | | sign-off `routing`, `lvs` |
| DRC | no rule beyond a stock block's | pass | pass | | sign-off `drc` |
| static IR drop at SS | at most 3% on each rail | VDD 2.10%, VSS 1.63% | not run (workload failed on the netlist) | 0.90 points (signoff-2) | sign-off `ir` |
| power at SS, workload | not limited | 81.5 mW (estimate: typical-only SRAM views) | not run | | sign-off `power` |
| scan | full scan, 16 chains, one clock each | 16 chains shift | not run on the side build; 16 chains shift on the fixed flow's placement | | `scripts/scan_sim.sh` |
| line and branch coverage | at least 90% | pass | 99.9% and 99.4% | 9.9 and 9.4 points | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | pass | 90% (27 of 30), 95% (19 of 20) | 5 and 25 points | sign-off `mutants` |
| equivalence | final netlist against synthesis and RTL | pass | failed (scan-output fault) | | sign-off `equiv`, `rtl` |
| random backpressure | bit-exact, no pixel lost or repeated | pass | 12,288 in and 11,520 out in each seed, equal to the model; `m_axis_tready` low 50.3% and 49.1% of cycles, longest stall 447 and 408 cycles (RTL and synthesised netlist) | | sign-off `bench`, `runs/backpressure.rst` |
| stall and broadcast nets | worst setup at SS and tree depth reported | +70.2 ps worst (coarse reciprocal), advance trees 2 to 3 deep | not run | | `scripts/report_broadcast.tcl`, `runs/broadcast.rst` |

## What is closed and what is open

Closed at this commit:
- The specification, interface specification, design review table (R1 to
  R17) and integration notes (`doc/`).
- The bit-exact Python model, its test-case generator and the stripe-seam
  analysis (`model/`, `tests/cases/`).
- The RTL (frozen), and the self-checking testbench with twelve runs (`tb/`).
  The backpressure runs print pixels in and out against the model's counts,
  the share of stalled cycles and the longest stall, and fail on a count
  mismatch (`runs/backpressure.rst`).
- Constraints for the `func` and `shift` modes (`constraints/`), and the flow
  from synthesis to GDS (`flow/`), with the ECO stage inside `make final`.
- The three misses of signoff-2, each at its cause (`runs/third_pass.rst`):
  the late macro clock by a two-sided macro balance in the tree stage, the
  control reset register's clock slew by moving `ctrl_rst_n` to the north
  edge, and the slew of the weight units' 48-load select nets by a fanout
  limit of 20 and a fifth of slew margin in design repair. In the side
  build all three checks passed.
- The hand-off views (`make views`, in `make signoff`) and the stall and
  broadcast report (`scripts/report_broadcast.tcl`, in `make signoff`).
- CI in 19 minutes (two branches side by side), and the bench runs: 42.1 s
  to 30.6 s under load, with the same coverage and mutant scores.
- The project's own checks: the four-state reset simulation, the scan shift
  simulation through all 16 chains, the floorplan check, and the clock,
  utilisation and SLVT check, which now prints its margins.

Open:
- No recorded sign-off of the third pass. The side build's sign-off found
  the scan-output fault, which the fixed flow (commit 30f00f4) no longer
  makes: on its placement every chain ends on its own port and the shift
  simulation passes, and the comparator of `u_reduce0.vertical_last_q` reads
  a tie cell again. Its recorded run from a clean checkout, with its
  `equiv`, `rtl`, `gatesim`, `ir` and `power` results, has not been made.
- A clean-clone run of the fixed flow with 15 ps of hold margin at global
  route stopped there: hold repair reached the 5% buffer cap (RSZ-0060).
  The margin is back at 5 ps (commit ad0b586), as in the side build, whose
  ECO stage buffered 142 endpoints and routed the block again (55 minutes).
  The fixed flow has run through global route in a side build (grt-6: no
  overflow, setup +15.1 ps, hold +5.0 ps on estimates); routing and sign-off
  of it are the next step.
- Hold at FF in the side build was +1.1 ps after the ECO stage, less than
  the 4 to 6 ps that flat timing at a top can take (`doc/integration.rst`).
- The integration notes quote the side build, and IR drop from signoff-2.
- Release 1.0 is not declared: it needs the recorded run and `signoff run
  --release` on it.
- Four mutants survive; `doc/verification.rst` gives each one's analysis.
- LEVELS stays at 3 although an estimate puts LEVELS = 2 about 7% nearer the
  planned 50,000 cells (`runs/synth_first.rst`).
- The bench took 30.6 s under load against the 30 s aim; run side by side
  under the same load, the old and new bench programs took 39.0 s and
  26.5 s for the twelve runs.

`signoff/pending` lists the three misses of signoff-2 and the five checks
that the side build's fault failed or stopped, each with its figure, its fix
and the build that last judged it. They stay there until a recorded run
passes them. No check is listed with a `tool:` reason.

The block is flat, so the sign-off's flat timing across a hierarchy has
nothing to judge.

## RTL freeze

The RTL is frozen at commit 7bc8f31. The freeze was declared with a
synthesis of 92,594 cells (89,733 flat) and a die of 223.506 x 148.770 um.
The synthesis script has changed since, without any RTL change: the level
register array is mapped to flops before optimisation, so that its flops
carry the names of the bits they hold (commit 7bedd4d, for the `rtl` check;
`runs/second_pass.rst`). The frozen RTL now synthesises to 92,538 cells
(89,673 once flattened; run synth-4), and 54% utilisation at a 1.5:1 aspect
gives a die of 223.452 x 148.770 um (33,243 um2) around a core of 219.132 x
144.450 um. An RTL change needs a reason from a report, a review or a
failing test, written in its commit.

## Tools

The project needs, on the machine:
- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the block off.
- Yosys (with `read_slang`), OpenROAD, KLayout, Verilator, Icarus Verilog,
  GNU make and Python 3 with NumPy.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
  (default `/opt/orfs/flow`), read in place.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs two branches side by side (`make -j2`), each target's output kept
together and every step timed (`time:` lines):
- `ci-checks`: `signoff run signoff/fowler_dnr.toml --only
  lock,design,bench,coverage,mutants`, then the four-state reset check
  `scripts/reset_sim.sh`;
- `ci-flow`: the flow through placement, `signoff run --early` on the placed
  database, `scripts/check_floorplan.tcl` and the scan shift simulation
  through all 16 chains, `scripts/scan_sim.sh`.

`.ci/run` from a clean clone of commit 3badd4a with an empty `HOME` passed in
19 minutes (1,139 s), at low priority beside a full build on the same
machine. Its steps took: synthesis 231 s, floorplan 27 s, grid 139 s, scan
14 s, placement 442 s, `signoff run --early` 135 s, floorplan check 16 s and
scan simulation 124 s on one branch, and the RTL checks 319 s and the reset
simulation 253 s on the other. Placement took 18 minutes of the 35 to 55
that CI used to take, until the synthesis buffers were removed ahead of it
(`runs/third_pass.rst`).

    make signoff

builds every result from the RTL to the GDS (`make final`: synthesis,
floorplan, grid, scan, placement, clock trees, global and detailed routing,
the ECO stage, fill and the GDS), then runs the whole sign-off, builds the
hand-off views (`make views`) and runs the project's own checks:
`scripts/reset_sim.sh`, `scripts/check_floorplan.tcl`, `scripts/scan_sim.sh`
on the final database, `scripts/check_targets.tcl` and
`scripts/report_broadcast.tcl`. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Each stage also has its own target (`make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views`).
Results go to `build/`, which is never committed. `FLOW_DIR` builds into
another folder, and `signoff run signoff/fowler_dnr.toml -D flow=FOLDER`
judges it.

`python3 model/gen_cases.py` writes the test cases, `python3
model/test_model.py` checks the model, and `python3 model/seams.py` measures
the stripe seams.

## Hand-off views

`make views` (run by `make signoff`) writes into `build/flow/views/`, from
the final database and the sign-off's extraction:

| view | file |
|---|---|
| layout | `fowler_dnr.gds` (the final stage's GDS) |
| abstract | `fowler_dnr.lef` (pins and obstructions, M1 to M9) |
| netlist | `fowler_dnr.v` |
| parasitics | `fowler_dnr_SS.spef`, `_TT.spef`, `_FF.spef` |
| timing models | `fowler_dnr_SS.lib`, `_TT.lib`, `_FF.lib`, each written in an OpenROAD session with that corner alone and without a driving cell on the ports |
| constraints | `fowler_dnr_func_SS.sdc` and so on, one for each mode and corner, with the port budgets as numbers |

Each view is read back by OpenROAD (LEF and Liberty beside the kit's, the
SDCs against the netlist with no unmatched object), and a view that fails to
build or read fails `make views`. Timing through the macros rests on their
typical-only views, so those figures are estimates. The integration notes
give the rest.
