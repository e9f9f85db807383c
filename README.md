# Fowler-DNR

Fowler-DNR is the RGBW low-light denoise and remosaic engine of the camera ISP.
It splits the white samples of a raw 10-bit RGBW stripe into a three-level
Laplacian pyramid, denoises each level with a 3x3 range filter, rebuilds the
white plane and remosaics it with the colour differences to a 10-bit RGGB
Bayer stream, one pixel a cycle. It is one flat block on ASAP7 at 1.0625 GHz
with seven SRAM macros and about 90,000 standard cells.

![Routed layout of run signoff-2](runs/final.png)

The design is **not signed off**. The second pass has rebuilt it from the
frozen RTL to a routed, filled GDS with a new grid, port buffers and a
mended clock tree, and `signoff run signoff/fowler_dnr.toml` judged all of
it (run signoff-2): **SIGNOFF FAIL**, with 25 checks passed and three
failed by small margins: `slack` (hold -4.1 ps at FF on five pins of one
macro), `clocks` (one register's clock slew) and `electrical` (slew in two
weight units). `signoff/pending` now lists those three with their figures; they were
not listed when the run was made, which is why it reads FAIL rather than
OPEN. CI takes the layout through placement.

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

## Targets and results

The layout figures come from `make signoff SIGNOFF_ARGS=--record` at commit
e1f05e8 (run signoff-2, `runs/signoff.csv`) on the database that `make final`
built through runs place-4, cts-6, grt-3 and route-3
(`runs/second_pass.rst`), and the clock, utilisation and SLVT figures from
`scripts/check_targets.tcl` in the same make run. The run table is in
`runs/index.rst`; the worst paths at SS and FF are in `runs/worst_paths.rst`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 input pixel a cycle | 1.0 (24,576 pixels in 24,576 cycles) | sign-off `goals` |
| bit-exact with the model | every output pixel | 12 of 12 bench runs on the RTL, the synthesised and the final netlist | sign-off `bench`, `gatesim` |
| core clock at SS | 941.18 ps, 5% OCV, 28 ps uncertainty | +0.4 ps worst setup, extracted | sign-off `slack` |
| hold, every corner and mode | no negative slack | -4.1 ps at FF on five data and address pins of `u_lap_delay.u_lap_delay1` (missed) | sign-off `slack` |
| size | about 50,000 cells planned; at most 150,000 synthesised | 92,538 cells (89,666 as sign-off counts the flat netlist) | synth-4, sign-off `size` |
| outline | 1.5:1, 54% utilisation at the start | 223.452 x 148.770 um die, 54.0% at synthesis, 58.5% routed | sign-off `placement`, `scripts/check_targets.tcl` |
| SLVT share | at most 32% of cells | 3.8% (3,685 of 97,304) | `scripts/check_targets.tcl` |
| insertion delay at SS | at most 350 ps (`clk`), 420 ps (`ctrl_clk`) | `clk` 341.6 ps latest, 292.7 ps mean; `ctrl_clk` 318.2 ps latest | `scripts/check_targets.tcl` |
| core skew at SS | at most 80 ps | 79.5 ps spread of `clk` arrivals over every register and macro | `scripts/check_targets.tcl` |
| clock-pin slew at TT | at most 60 ps | 136.8 ps at one register, `u_csr.ctrl_rst_q` (missed); every other pin within | sign-off `clocks` |
| routing | M1 to M7, grid on M8 and M9, no violation | 0 router violations, no open or short; LVS clean | sign-off `routing`, `lvs` |
| DRC | no rule beyond a stock block's | none (69 windows of 345 drawn) | sign-off `drc` |
| static IR drop at SS | at most 3% on each rail | VDD 2.10% (13.3 mV), VSS 1.63% | sign-off `ir` |
| slew, capacitance, fanout | Liberty limits | slew up to 0.364 ns at FF against 0.32 on 20 pins of two weight units, 17 of them in `u_filter_fine.g_unit[7].u_weight` (missed) | sign-off `electrical` |
| power at SS, workload | not limited | 81.5 mW (estimate: typical-only SRAM views) | sign-off `power` |
| scan | full scan, 16 chains, one clock each | all 16 chains shift end to end on the final database | `scripts/scan_sim.sh` |
| line and branch coverage | at least 90% | pass (99.9% and 99.4% in run signoff-1) | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | pass; 4 survivors analysed in `doc/verification.rst` | sign-off `mutants` |
| equivalence | final netlist against synthesis and RTL | `equiv` and `rtl` pass | sign-off `equiv`, `rtl` |

## What is closed and what is open

Closed at this commit:
- The specification, interface specification, design review table (R1 to
  R17) and integration notes (`doc/`).
- The bit-exact Python model, its test-case generator and the stripe-seam
  analysis (`model/`, `tests/cases/`).
- The RTL (frozen), and the self-checking testbench with twelve runs (`tb/`);
  coverage and mutants run in CI.
- Constraints for the `func` and `shift` modes (`constraints/`), and the flow
  from synthesis to GDS (`flow/`): floorplan, grid, scan, placement with
  port buffers, clock trees with cloned clock gates and the ungated
  registers moved onto gate leaves, global and detailed routing, fill and
  the GDS stream.
- From the first pass: `rtl` (register names), `drc` (grid via stacks), `ir`
  (denser mesh), the ten unbuffered ports, the scan-enable slew, the clock
  slew on the ungated branch of `clk`, and the hold miss on `rst_n`.
- The project's own checks: the four-state reset simulation, the scan shift
  simulation through all 16 chains (on the final database too), the
  floorplan check, and the clock, utilisation and SLVT check.

Open:
- `slack`: hold -4.1 ps at FF on five pins of `u_lap_delay.u_lap_delay1`,
  whose clock arrives 30 to 40 ps after the register mean; setup meets by
  0.4 ps.
- `clocks`: the clock slew of `u_csr.ctrl_rst_q`, the one `ctrl_clk`
  register on a long leaf, is 136.8 ps at TT.
- `electrical`: the weight arithmetic of one fine weight unit reaches
  0.364 ns of slew at FF on 17 pins, and that of one coarse unit 0.6 ps over
  the limit on three.
- `flow/eco.tcl` (`make eco`, not in `make final`) answers the first two on
  the routed database (a buffer at each clock pin over 80 ps at SS, hold
  buffers, SLVT twins on near-critical paths) and then routes the block
  again. Its slew repair does not see the third: with the extracted wires
  read from SPEF, the resizer judges slew by wire load models. One trial on
  a copy of the routed database (`runs/second_pass.rst`, not recorded) left
  no slew miss and +31.1 ps of setup, but its buffer made `ctrl_rst_q`'s
  clock later still, so the `ctrl_clk` port skew (95.5 ps against 94.1) and
  the reset input's hold (-11.5 ps) failed there.
- The clock skew target is met by 0.5 ps; the same delay-line macro sets the
  latest arrival.
- The hand-off views (LEF, Liberty at each corner) are not built yet.
- Four mutants survive; `doc/verification.rst` gives each one's analysis.
- LEVELS stays at 3 although an estimate puts LEVELS = 2 about 7% nearer the
  planned 50,000 cells (`runs/synth_first.rst`).
- The bench runs take 38 to 48 s together, against the 40 s that the
  sign-off bench rules ask for.

`signoff/pending` gives each open check with its figure. No check is listed
with a `tool:` reason.

The block is flat, so the sign-off's flat timing across a hierarchy has
nothing to judge.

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
