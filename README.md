# Fowler-DNR

Fowler-DNR is the RGBW low-light denoise and remosaic engine of the camera ISP.
It splits the white samples of a raw 10-bit RGBW stripe into a three-level
Laplacian pyramid, denoises each level with a 3x3 range filter, rebuilds the
white plane and remosaics it with the colour differences to a 10-bit RGGB
Bayer stream, one pixel a cycle. It is one flat block on ASAP7 at 1.0625 GHz
with seven SRAM macros and about 90,000 standard cells.

![Routed layout at commit 35e0b21](runs/final.png)

The design is **not signed off**. The first full pass has taken it from the
frozen RTL to a routed, filled GDS, and `signoff run signoff/fowler_dnr.toml`
has judged all of it: **SIGNOFF FAIL**, with 22 checks passed, `rtl` failed
and `ir`, `drc`, `slack`, `clocks` and `electrical` open. `signoff/pending`
lists every check that fails, with its figure. CI takes the layout through placement.

## RTL freeze

The RTL is frozen at commit 7bc8f31. Its synthesis has 92,594 cells
(89,733 once flattened; run synth-3). The outline that 54% utilisation and a
1.5:1 aspect give is a die of 223.506 x 148.770 um (33,251 um2) around a core
of 219.186 x 144.450 um. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Targets and results

The layout figures come from `make signoff SIGNOFF_ARGS=--record` at commit
35e0b21 (run signoff-1, `runs/signoff.csv`) on the database that `make final`
built through runs cts-5, grt-2 and route-2 (`runs/first_pass.rst`), and the
clock, utilisation and SLVT figures from `scripts/check_targets.tcl` in the
same make run. "cts-5" and the others are
rows of the run table in `runs/index.rst`; the worst paths at SS and FF are in
`runs/worst_paths.rst`.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1.0 input pixel a cycle | 1.0 (24,576 pixels in 24,576 cycles) | sign-off `goals` |
| bit-exact with the model | every output pixel | 12 of 12 bench runs on the RTL, the synthesised and the final netlist | sign-off `bench`, `gatesim` |
| core clock at SS | 941.18 ps, 5% OCV, 28 ps uncertainty | +27.5 ps worst setup, extracted | sign-off `slack` |
| hold, every corner and mode | no negative slack | -4.2 ps at FF on `rst_n` into `rst_in_q`, two endpoints (missed) | sign-off `slack` |
| size | about 50,000 cells planned; at most 150,000 synthesised | 92,594 cells (89,726 as sign-off counts the flat netlist) | synth-3, sign-off `size` |
| outline | 1.5:1, 54% utilisation at the start | 223.506 x 148.770 um die, 54.0% at synthesis, 58.4% routed | sign-off `placement`, `scripts/check_targets.tcl` |
| SLVT share | at most 32% of cells | 3.8% (3,676 of 96,969) | `scripts/check_targets.tcl` |
| insertion delay at SS | at most 350 ps (`clk`), 420 ps (`ctrl_clk`) | `clk` 319.8 ps latest, 293.8 ps mean; `ctrl_clk` 259.5 ps | `scripts/check_targets.tcl` |
| core skew at SS | at most 80 ps | 56.5 ps spread of `clk` arrivals over every register and macro | `scripts/check_targets.tcl` |
| clock-pin slew at TT | at most 60 ps | 115 ps at 25 registers of the ungated branch (missed) | sign-off `clocks` |
| routing | M1 to M7, grid on M8 and M9, no violation | 0 router violations, no open or short; LVS clean | sign-off `routing`, `lvs` |
| DRC | no rule beyond a stock block's | M6.W.2 (102) and V7.M7.EN.1 (11), in the grid's via stacks (missed) | sign-off `drc` |
| static IR drop at SS | at most 3% on each rail | VDD 3.08% (missed), VSS within | sign-off `ir` |
| power at SS, workload | not limited | 81.5 mW (macros 30.1 mW, estimates: typical-only SRAM views) | sign-off `power` |
| scan | full scan, 16 chains, one clock each | 10,932 SDFH flops, all 16 chains shift end to end on the final database | `scripts/scan_sim.sh` |
| line and branch coverage | at least 90% | 99.9% and 99.4% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 95% | sign-off `mutants` |
| equivalence | final netlist against synthesis and RTL | `equiv` passes; `rtl` finds 20 registers that differ (failed, not yet explained) | sign-off `equiv`, `rtl` |

## What is closed and what is open

Closed at this commit:
- The specification, interface specification, design review table (R1 to
  R17) and integration notes (`doc/`).
- The bit-exact Python model, its test-case generator and the stripe-seam
  analysis (`model/`, `tests/cases/`).
- The RTL (frozen), and the self-checking testbench with twelve runs (`tb/`);
  coverage and mutants run in CI.
- Constraints for the `func` and `shift` modes (`constraints/`), and the flow
  from synthesis to GDS (`flow/`): floorplan, grid, scan, placement, clock
  trees with cloned clock gates, global and detailed routing, an ECO stage,
  fill and the GDS stream.
- The project's own checks: the four-state reset simulation, the scan shift
  simulation through all 16 chains (on the final database too), the
  floorplan check, and the clock, utilisation and SLVT check.

Open:
- `rtl`: the check finds 20 registers fed from bits 23:18 of `LEVEL0`
  whose next state differs from its reading of the RTL, while `equiv`
  against the synthesised netlist and every gate-level bench run pass. The
  cause is not found yet. It was not listed when the recorded run was made,
  which is why that run reads FAIL rather than OPEN.
- DRC: the grid's via stacks from the M5 straps up to the M8 straps leave M6
  pads 1.536 um tall (limit 0.64) and short V7 enclosures. The next pass
  gives the grid M6 and M7 straps, which means a new placement and route.
- Static IR drop on VDD is 3.08% against 3%, at the south-west fine line
  macro.
- Clock-pin slew at TT reaches 115 ps on the long leaves of the ungated
  branch, the scan enable into four clock-gate clones is 4 ps over its slew
  limit, ten ports meet logic with no buffer, and `rst_n` misses hold by
  4.2 ps at FF. `flow/eco.tcl` (`make eco`) answers all four on the routed
  database, but its full reroute has not yet run to completion in the flow,
  so `make final` still reads the routed database directly.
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

It runs `signoff run signoff/fowler_dnr.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check
`scripts/reset_sim.sh`, the flow through placement, `signoff run --early` on
the placed database, `scripts/check_floorplan.tcl` and the scan shift
simulation through all 16 chains, `scripts/scan_sim.sh`. It takes 40 to 55
minutes, most of it in global placement.

    make signoff

builds every result from the RTL to the GDS (`make final`: synthesis,
floorplan, grid, scan, placement, clock trees, global and detailed routing,
fill, views and the GDS), then runs the whole sign-off and the
project's own checks: `scripts/reset_sim.sh`, `scripts/check_floorplan.tcl`,
`scripts/scan_sim.sh` on the final database and `scripts/check_targets.tcl`.
It takes about two and a half hours on eight threads. `make signoff
SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. Each stage also has its own
target (`make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`final`). `make eco` runs the ECO stage on the routed database on its own; it
is not yet part of `make final`. Results go to `build/`, which is never
committed.

`python3 model/gen_cases.py` writes the test cases, `python3
model/test_model.py` checks the model, and `python3 model/seams.py` measures
the stripe seams.
