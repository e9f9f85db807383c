# Fowler-DNR

Fowler-DNR is the RGBW low-light denoise and remosaic engine of the camera ISP.
It splits the white samples of a raw 10-bit RGBW stripe into a three-level
Laplacian pyramid, denoises each level with a 3x3 range filter, rebuilds the
white plane and remosaics it with the colour differences to a 10-bit RGGB
Bayer stream, one pixel a cycle. It is one flat block on ASAP7 at 1.0625 GHz
with seven SRAM macros and about 90,000 standard cells.

![Routed layout of run signoff-5](runs/final.png)

**This is release 1.1.** It is release 1.0's layout with a new ECO stage,
which leaves at least 6 ps of hold slack at every corner and mode so that a
chip can time the block flat at its top. Run signoff-5, `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 04e4fae with an empty
build folder and an empty `HOME`, gave **SIGNOFF PASS** (28 checks passed,
among them `goals` with the hold goal and `frozen`; `lock`, `antenna`,
`rebuilt`, `levels`, `faults` and `record` not applicable, `lock` because the
clean clone had no locked limits beside it to compare with), and every project
script in the same make passed, in 3 h 23 min. `signoff run
signoff/fowler_dnr.toml --release` on the same build then gave **SIGNOFF
PASS** (30 passed, `lock` compared, every recorded figure within 2%, nothing
open) in 25 minutes. The release record ("Release 1.1", in `runs/`) gives both
runs, their step times, the ECO stage's figures and what stays open.

Release 1.0 (run signoff-3) builds again from its commit: `git checkout
1841acb`, then `make signoff`; its documents stand at commit 966110a
("Release 1.0", in `runs/`).

## What changed since release 1.0, and why

Release 1.0 left +3.5 ps of hold at FF, with 373 endpoints under 6 ps. The
sign-off command's notes on closing (`signoff help closing`, section "asap7,
at 20,000 cells and more") record hold inside a block reading 4 to 6 ps
worse in flat timing at a top than in the block alone, and advise leaving
that margin in the block; the chip carries two instances and times them
flat. So:

- The ECO stage (`flow/eco.tcl`, `make eco`) has a new hold rule and two
  passes. Every endpoint under a window of hold slack, at FF or SS on the
  extracted routed wires, gets a BUFx2 at its pin, and further BUFx2 in series
  (up to three) while it stays under 12 ps; a buffer stays only where the
  endpoint keeps 10 ps of setup at SS with it, and an endpoint that can't pay
  is listed. The first pass takes every endpoint under 14 ps and routes the
  block again, as release 1.0 did; the second takes what is still under 7 ps
  and routes only the nets of its own edits, or passes the database through
  when there is none. In signoff-5: the first pass buffered 8,313 endpoints
  with 8,633 BUFx2 and routed the block in 3,398 s; the second found no
  endpoint under 7 ps and passed the database through.
- The project's sign-off configuration holds `hold_slack_ns` to at least 0.006
  ns as a goal, and its `[frozen]` section judges the final layout against the
  routed database before the ECO: no cell moved or removed, the same pins and
  outline, only buffers added (signoff-5: 8,633 cells added, none moved or
  removed, 62,078 nets rerouted).
- `flow/floorplan.tcl` takes the frozen die and core as numbers (223.452 x
  148.770 um, core 219.132 x 144.450 um), prints the netlist's utilisation
  in them and stops if it is over 54.5%. Its floorplan written as DEF was
  byte for byte release 1.0's in run signoff-4.
- The route stage renames the six `ctrl_clk_balance` nets, which carry an
  instance's name, after detailed routing (the final stage did so before),
  so that the `[frozen]` start reads as a netlist.
- `scripts/eco_branches.sh` (`make eco-branches`) runs the ECO stage's
  pass-through and retry branches on a copy of a routed database, and
  `scripts/hold_counts.py` prints the hold table of a sign-off run.

The RTL, the bench, the synthesis, the grid, placement, the clock trees and
global and detailed routing are release 1.0's: in signoff-5 the placement,
clock-tree and global-route reports give signoff-3's figures, and the
`[frozen]` check found no start cell moved or removed. In the first
clean-clone run of 1.1 (signoff-4, cut off later in its ECO stage by a
machine stop) the routed database, written as DEF, differed from 1.0's only
by the six renamed nets.

## Targets and results

Every figure below comes from run signoff-5 (commit 04e4fae,
`runs/signoff.csv`, "Release 1.1"); the column for release 1.0 gives run
signoff-3 (commit 1841acb). Later commits change documents and records
only. Clock, utilisation and SLVT figures come from
`scripts/check_targets.tcl` in the same make, on the final database with the
sign-off's SS extraction, and the hold counts from `scripts/hold_counts.py`
on the sign-off's timing. A margin is the distance to the target. Timing
into and out of the macros, power and IR drop rest on the macros'
typical-only views, so those figures are estimates. Every run is listed in
the run table ("Runs").

| target | specification | signoff-5 (1.1) | signoff-3 (1.0) | margin (1.1) | source |
|---|---|---|---|---|---|
| throughput | at least 1.0 input pixel a cycle | 1.0 (24,576 pixels in 24,576 cycles) | 1.0 | 0 | sign-off `goals` |
| bit-exact with the model | every output pixel | every bench run on the RTL; 24 of 24 runs on the synthesised and final netlists, each from three random starts and from all ones | the same | | sign-off `bench`, `gatesim` |
| setup at SS, extracted | 941.18 ps, 5% OCV, 28 ps uncertainty | +35.7 ps | +24.3 ps | 35.7 ps (aim 10) | sign-off `slack` |
| hold, every corner and mode | no negative slack | FF +11.6 ps, TT +20.5 ps, SS +26.3 ps, in `func` and `shift` | FF +3.5 ps, TT +8.8 ps, SS +4.8 ps | 11.6 ps | sign-off `slack` |
| hold margin for flat timing at the top | at least +6 ps at every corner and mode (the project's goal on `hold_slack_ns`) | +11.6 ps; no endpoint under 10 ps at any corner or mode (23,414 each) | +3.5 ps; 6, 373 and 2,976 endpoints under 4, 6 and 10 ps at FF | 5.6 ps | sign-off `goals`, `scripts/hold_counts.py` |
| ECO leaves the layout as signed off | no start cell moved or removed, pins, outline and logic kept (`[frozen]`) | pass: 8,633 cells added, 0 moved, 0 removed, 62,078 nets rerouted | | | sign-off `frozen` |
| size | at most 150,000 synthesised | 89,666 flat, 106,656 placed | 89,666 flat, 98,187 placed | 60,334 | sign-off `size` |
| outline | 1.5:1, 54% at the start, die 33,240 to 33,250 um2 | 223.452 x 148.770 um (33,243 um2), 54.0% at synthesis, 60.3% routed | 58.3% routed | | sign-off `placement`, `goals`, `scripts/check_targets.tcl` |
| SLVT share | at most 32% of cells | 3.7% (3,908 of 106,656) | 4.0% (3,908 of 98,187) | 28.3 points | `scripts/check_targets.tcl` |
| insertion delay at SS, `clk` | at most 350 ps | 317.5 ps latest, 294.4 ps mean | 316.5 ps latest, 295.2 ps mean | 32.5 ps | `scripts/check_targets.tcl` |
| insertion delay at SS, `ctrl_clk` | at most 420 ps | 279.6 ps latest, 3.4 ps spread over 195 pins | 278.4 ps latest | 140.4 ps | `scripts/check_targets.tcl` |
| core skew at SS | at most 80 ps | 54.7 ps | 52.8 ps | 25.3 ps | `scripts/check_targets.tcl` |
| clock-pin slew at TT | at most 60 ps | 46.7 ps worst | 47.7 ps | 13.3 ps | sign-off `clocks` |
| port skew at SS | sign-off's limits | `clk` 27.1 ps (limit 47.1), `ctrl_clk` 1.5 ps (limit 94.1) | `clk` 25.5 ps, `ctrl_clk` 2.0 ps | 20.0 ps | sign-off `clocks` |
| slew, capacitance | Liberty limits | worst 0.265 ns against 0.32 (SS), 17.2 fF against 23.0 (FF) | 0.233 ns, 16.1 fF | 55 ps | sign-off `electrical` |
| routing | M1 to M7, grid on M8 and M9, no violation | 0 violations, 0 opens, 452,491 um | 0, 0, 446,047 um | | sign-off `routing`, `lvs` |
| DRC | no rule beyond a stock block's | pass | pass | | sign-off `drc` |
| static IR drop at SS | at most 3% on each rail | VDD 2.10%, VSS 1.63% (estimate) | the same | 0.90 points | sign-off `ir` |
| power at SS, workload | not limited | 82.3 mW (estimate) | 81.3 mW | | sign-off `power` |
| scan | full scan, 16 chains, one clock each | 16 chains shift end to end on the final database: 15 chains of 715 or 716 flops on `clk` and one of 195 on `ctrl_clk` | the same, on signoff-3's final database | | `scripts/scan_sim.sh` |
| line and branch coverage | at least 90% | 99.9% and 99.4% | the same | 9.9 and 9.4 points | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | the same | 5 and 25 points | sign-off `mutants` |
| equivalence | final netlist against synthesis and RTL | pass: 10,932 registers, 62 outputs and 619 macro inputs against synthesis; 62 outputs and 619 macro inputs against the RTL, where 76 of 33,810 compare points rest on 64 random runs of 20,000 cycles and not on a proof | pass; 75 of 33,810 points on random runs | | sign-off `equiv`, `rtl` |
| random backpressure | bit-exact, no pixel lost or repeated | 12,288 in and 11,520 out in each seed, equal to the model, on the RTL and both netlists; `m_axis_tready` low 50.3% and 49.1% of cycles, longest stall 447 and 408 cycles | the same | | sign-off `bench`, `gatesim`, "Random backpressure runs" |
| stall and broadcast nets | worst setup at SS and tree depth reported | advance trees 2 to 3 deep, +119.6 ps worst; worst of all trees +47.9 ps (coarse reciprocal) | advance trees 2 to 3 deep, +119.4 ps worst; worst of all trees +44.3 ps | | `scripts/report_broadcast.tcl`, "Stall and broadcast nets" |

## What is closed and what is open

Closed:
- The specification, interface specification, design review table (R1 to
  R17) and integration notes (`doc/`). The integration notes give release
  1.1's hold margin ("Hold margin at the top").
- The bit-exact Python model, its test-case generator and the stripe-seam
  analysis (`model/`, `tests/cases/`).
- The RTL (frozen), and the self-checking testbench with twelve runs (`tb/`).
  The backpressure runs print pixels in and out against the model's counts,
  the share of stalled cycles and the longest stall, and fail on a count
  mismatch ("Random backpressure runs").
- Constraints for the `func` and `shift` modes (`constraints/`), and the flow
  from synthesis to GDS (`flow/`), with the ECO stage's two passes inside
  `make final`.
- Hold of at least +6 ps at every corner and mode: +11.6 ps at FF in
  signoff-5, with no endpoint under 10 ps.
- The ECO stage's pass-through and retry branches, each seen to work once on
  a copy of signoff-5's routed database (`make eco-branches`, "Release
  1.1"); the build's own second pass took the pass-through branch. The first
  pass's retry, with every wire taken up again, ran once after the record
  (run eco-10, 3,111 s), and so did the second pass's fallback on a stage
  that exits non-zero; its fallback on a time-out has not run.
- The hand-off views (`make views`, in `make signoff`), and the stall and
  broadcast report (`scripts/report_broadcast.tcl`, in `make signoff`).
- The project's own checks: the four-state reset simulation, the scan shift
  simulation through all 16 chains, the floorplan check, and the clock,
  utilisation and SLVT check, which prints its margins.
- `signoff/pending` is empty.

Open, none of them a sign-off miss:
- The aim of an ECO that routes only the nets it touches in 20 minutes or
  less is missed. The first pass routes every net again (3,398 s in
  signoff-5), because the router's incremental mode sweeps the whole block
  in its pin access and first passes on this block: three trials (eco-3 to
  eco-5) missed it, and the branch test's incremental route of 28 nets took
  2,968 s at four threads.
- The first pass's full reroute moved some figures against release 1.0
  while every target still holds: `clk` insertion 317.5 ps against 316.5,
  core skew 54.7 ps against 52.8, `clk` port skew 27.1 ps against 25.5, the
  worst signal slew 0.265 ns against 0.233 ns, and power 82.3 mW against
  81.3 mW (8,633 more cells; utilisation 60.3% against 58.3%).
- The worst clock-pin slew is 46.7 ps, 13.3 ps under the limit.
- Four mutants survive; the verification plan gives each one's analysis.
- LEVELS stays at 3 although an estimate puts LEVELS = 2 about 7% nearer the
  planned 50,000 cells ("First synthesis and the choice of LEVELS").
- The bench's twelve runs took 29.4 s of simulation in signoff-5, against an
  aim of 30 s (20.6 s in signoff-3).

No check is listed with a `tool:` reason. The block is flat, so the
sign-off's flat timing across a hierarchy has nothing to judge.

## RTL freeze

The RTL is frozen at commit 7bc8f31. The freeze was declared with a
synthesis of 92,594 cells (89,733 flat) and a die of 223.506 x 148.770 um.
The synthesis script has changed since, without any RTL change: the level
register array is mapped to flops before optimisation, so that its flops
carry the names of the bits they hold (commit 7bedd4d, for the `rtl` check;
"Second pass: grid, register names, port buffers and clock leaves"). The frozen RTL now synthesises to 92,538 cells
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

`.ci/run` from a clean clone of commit b1c951b with an empty `HOME` passed in
7 minutes (438 s), at low priority, with no other run on the machine. Its
steps took: synthesis 77 s, floorplan 9 s, grid 50 s, scan 5 s, placement
161 s, `signoff run --early` 61 s, floorplan check 6 s and scan simulation
65 s on one branch, and the RTL checks 147 s and the reset simulation 66 s on
the other. Beside `make eco-branches` (eight threads), commit d6c1d5b took
18 minutes (1,068 s). Commits after b1c951b change records only.

    make signoff

builds every result from the RTL to the GDS (`make final`: synthesis,
floorplan, grid, scan, placement, clock trees, global and detailed routing,
the ECO stage, fill and the GDS), then runs the whole sign-off, builds the
hand-off views (`make views`) and runs the project's own checks:
`scripts/reset_sim.sh`, `scripts/check_floorplan.tcl`, `scripts/scan_sim.sh`
on the final database, `scripts/check_targets.tcl` and
`scripts/report_broadcast.tcl`. `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. Each stage also has its own target (`make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco` (both passes), `final`,
`views`). `make eco-branches` runs the ECO stage's pass-through and retry
branches on a copy of `build/flow/route.odb` (about an hour), and the
second pass's fallback rule on another copy (seconds), and
`python3 scripts/hold_counts.py` prints the hold table of the last sign-off
run, and `python3 scripts/clock_arrivals.py` its clock arrivals at each
corner with the views' clock tree paths. `CORNER=SS openroad -no_init -exit scripts/report_ports.tcl` (with
`FLOW_HOME`, `FLOW_DIR`, `LIB_DIR` and `DESIGN_TOP` set as the Makefile sets
them) prints the port and crossing slacks that a top sees through the views
of one corner.
Results go to `build/`, which is never committed. `FLOW_DIR` builds into
another folder, and `signoff run signoff/fowler_dnr.toml -D flow=FOLDER`
judges it. `signoff run signoff/fowler_dnr.toml --release --out
build/signoff_release` judges the release bars on the same build, with
nothing allowed to stay open.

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
