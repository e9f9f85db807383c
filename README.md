# Fowler-DNR

Fowler-DNR is the RGBW low-light denoise and remosaic engine of the camera ISP.
It splits the white samples of a raw 10-bit RGBW stripe into a three-level
Laplacian pyramid, denoises each level with a 3x3 range filter, rebuilds the
white plane and remosaics it with the colour differences to a 10-bit RGGB
Bayer stream, one pixel a cycle. It is one flat block on ASAP7 at 1.0625 GHz
with seven SRAM macros and about 90,000 standard cells.

![Routed layout of run signoff-3](runs/final.png)

The block is **signed off**. Run signoff-3, `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 1841acb with an empty
build folder, gave **SIGNOFF PASS** (28 checks passed; `frozen`, `antenna`,
`rebuilt`, `levels`, `faults` and `record` not applicable), and every project
script in the same make passed. `signoff run signoff/fowler_dnr.toml
--release` on the same build then gave **SIGNOFF PASS** (29 passed, every
recorded figure within 2%, nothing open) in 26 minutes.

**This is release 1.0.** The release record ("Release 1.0", in `runs/`)
gives both runs, their times and what stays open.

## Targets and results

Every figure below comes from run signoff-3 (commit 1841acb,
`runs/signoff.csv`, "Third pass: closure of the signoff-2 misses"). Later commits change documents
and records only. Clock, utilisation and SLVT figures come from
`scripts/check_targets.tcl` in the same make, on the final database with the
sign-off's SS extraction. A margin is the distance to the target. Timing into
and out of the macros, power and IR drop rest on the macros' typical-only
views, so those figures are estimates. Every run is listed in the run table ("Runs").

| target | specification | signoff-3 | margin | source |
|---|---|---|---|---|
| throughput | at least 1.0 input pixel a cycle | 1.0 (24,576 pixels in 24,576 cycles) | 0 | sign-off `goals` |
| bit-exact with the model | every output pixel | every bench run on the RTL; 24 of 24 runs on the synthesised and final netlists, each from three random starts and from all ones | | sign-off `bench`, `gatesim` |
| setup at SS, extracted | 941.18 ps, 5% OCV, 28 ps uncertainty | +24.3 ps | 24.3 ps (aim 10) | sign-off `slack` |
| hold, every corner and mode | no negative slack | FF +3.5 ps, TT +8.8 ps, SS +4.8 ps | 3.5 ps | sign-off `slack` |
| size | at most 150,000 synthesised | 89,666 flat, 98,187 placed | 60,334 | sign-off `size` |
| outline | 1.5:1, 54% at the start, die 33,240 to 33,250 um2 | 223.452 x 148.770 um (33,243 um2), 54.0% at synthesis, 58.3% routed | | sign-off `placement`, `goals`, `scripts/check_targets.tcl` |
| SLVT share | at most 32% of cells | 4.0% (3,908 of 98,187) | 28.0 points | `scripts/check_targets.tcl` |
| insertion delay at SS, `clk` | at most 350 ps | 316.5 ps latest, 295.2 ps mean | 33.5 ps | `scripts/check_targets.tcl` |
| insertion delay at SS, `ctrl_clk` | at most 420 ps | 278.4 ps latest, 3.9 ps spread over 195 pins | 141.6 ps | `scripts/check_targets.tcl` |
| core skew at SS | at most 80 ps | 52.8 ps | 27.2 ps | `scripts/check_targets.tcl` |
| clock-pin slew at TT | at most 60 ps | 47.7 ps worst | 12.3 ps | sign-off `clocks` |
| port skew at SS | sign-off's limits | `clk` 25.5 ps (limit 47.1), `ctrl_clk` 2.0 ps (limit 94.1) | 21.6 ps | sign-off `clocks` |
| slew, capacitance | Liberty limits | worst 0.233 ns against 0.32, 16.1 fF against 23.0 | 87 ps | sign-off `electrical` |
| routing | M1 to M7, grid on M8 and M9, no violation | 0 violations, 0 opens, 446,047 um | | sign-off `routing`, `lvs` |
| DRC | no rule beyond a stock block's | pass | | sign-off `drc` |
| static IR drop at SS | at most 3% on each rail | VDD 2.10%, VSS 1.63% (estimate) | 0.90 points | sign-off `ir` |
| power at SS, workload | not limited | 81.3 mW (estimate) | | sign-off `power` |
| scan | full scan, 16 chains, one clock each | 16 chains shift end to end on the final database: 15 chains of 715 or 716 flops on `clk` and one of 195 on `ctrl_clk` | | `scripts/scan_sim.sh` |
| line and branch coverage | at least 90% | 99.9% and 99.4% | 9.9 and 9.4 points | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | 5 and 25 points | sign-off `mutants` |
| equivalence | final netlist against synthesis and RTL | pass: 10,932 registers and 62 outputs against synthesis; 62 outputs and 619 macro inputs against the RTL | | sign-off `equiv`, `rtl` |
| random backpressure | bit-exact, no pixel lost or repeated | 12,288 in and 11,520 out in each seed, equal to the model, on the RTL and both netlists; `m_axis_tready` low 50.3% and 49.1% of cycles, longest stall 447 and 408 cycles | | sign-off `bench`, `gatesim`, "Random backpressure runs" |
| stall and broadcast nets | worst setup at SS and tree depth reported | advance trees 2 to 3 deep, +119.4 ps worst; worst of all trees +44.3 ps (coarse reciprocal) | | `scripts/report_broadcast.tcl`, "Stall and broadcast nets" |

## What is closed and what is open

Closed:
- The specification, interface specification, design review table (R1 to
  R17) and integration notes (`doc/`), with the figures of run signoff-3.
- The bit-exact Python model, its test-case generator and the stripe-seam
  analysis (`model/`, `tests/cases/`).
- The RTL (frozen), and the self-checking testbench with twelve runs (`tb/`).
  The backpressure runs print pixels in and out against the model's counts,
  the share of stalled cycles and the longest stall, and fail on a count
  mismatch ("Random backpressure runs").
- Constraints for the `func` and `shift` modes (`constraints/`), and the flow
  from synthesis to GDS (`flow/`), with the ECO stage inside `make final`.
- The misses of signoff-2, each at its cause ("Third pass: closure of the signoff-2 misses"): the
  late macro clock, the control reset register's clock slew and the slew of
  the weight units' select nets, and then the scan-output fault that the
  placement change had made. All passed in signoff-3.
- The hand-off views (`make views`, in `make signoff`), and the stall and
  broadcast report (`scripts/report_broadcast.tcl`, in `make signoff`).
- The project's own checks: the four-state reset simulation, the scan shift
  simulation through all 16 chains, the floorplan check, and the clock,
  utilisation and SLVT check, which prints its margins.
- `signoff/pending` is empty.

Open, none of them a sign-off miss:
- Hold at FF is +3.5 ps, with 6 endpoints under 4 ps and 373 under 6 ps.
  Flat timing at a chip top has been seen 4 to 6 ps worse than the block
  alone, so the top should time the block flat or hold this margin
  (integration notes, "Hold margin at the top"). The ECO stage buffers FF endpoints within 3 ps of
  a miss; a wider window was not tried.
- The worst clock-pin slew rose from 31.7 ps in the unrecorded side build to
  47.7 ps, 12.3 ps under the limit.
- The ECO stage routes the whole block again, 41 minutes in signoff-3.
  Routing only the touched nets was not tried. Its pass-through branch (no
  cell new or moved) and its retry on DRT-1231 or DRT-0222 have not run in a
  build.
- Four mutants survive; the verification plan gives each one's analysis.
- LEVELS stays at 3 although an estimate puts LEVELS = 2 about 7% nearer the
  planned 50,000 cells ("First synthesis and the choice of LEVELS").
- The bench's twelve runs took 20.6 s of simulation in signoff-3 and 32.8 s
  in the side build's sign-off under heavier load, against an aim of 30 s.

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

`.ci/run` from a clean clone of commit d204079 with an empty `HOME` passed in
20 minutes (1,170 s), at low priority, sharing its first twelve minutes with
the release run. Its steps took: synthesis 424 s, floorplan 21 s, grid 104 s,
scan 12 s, placement 304 s, `signoff run --early` 132 s, floorplan check 17 s
and scan simulation 120 s on one branch, and the RTL checks 528 s and the
reset simulation 201 s on the other. Commits after d204079 change the README
and records only.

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
