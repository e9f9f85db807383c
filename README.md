# Fowler-DNR

Fowler-DNR is the RGBW low-light denoise and remosaic engine of the camera ISP.
It splits the white samples of a raw 10-bit RGBW stripe into a three-level
Laplacian pyramid, denoises each level with a 3x3 range filter, rebuilds the
white plane and remosaics it with the colour differences to a 10-bit RGGB
Bayer stream, one pixel a cycle. It is one flat block on ASAP7 at 1.0625 GHz
with seven SRAM macros and about 90,000 standard cells.

![Placement at commit 64bdd35](runs/place.png)

The design is **not signed off**. CI takes the layout through placement. The
clock-tree and global-route stages have run once from a copy of the placed
database (runs cts-3 and grt-1); detailed routing, GDS and the full sign-off
run are still to come.

## Targets and results

The placement figures come from commit 64bdd35 and the clock-tree and
global-route figures from commit d024af2 ("place-2", "cts-3" and the others
are rows of the run table in `runs/index.rst`). The bench, coverage and
mutant figures come from the commits their rows name. The RTL has not changed
since commit 8205d0f.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1.0 input pixel a cycle | 1.0 (24,576 pixels in 24,576 cycles) | bench `workload` at 553029a |
| bit-exact with the model | every output pixel | 12 of 12 bench runs pass | `signoff run --only design,bench` at 553029a |
| core clock at SS | 941.18 ps, 5% OCV, 28 ps uncertainty | +54 ps worst setup slack, placed, ideal clocks | place-2 |
| size | about 50,000 cells planned; at most 150,000 synthesised | 92,594 cells | synth-2 |
| outline | 1.5:1, 54% utilisation | 223.506 x 148.770 um die, 54.0% | place-2 floorplan |
| SLVT share | at most 32% of cells | 0% | place-2 |
| signal layers | M1 to M7, grid on M8 and M9 | held by `scripts/check_floorplan.tcl` | place-2 |
| scan | full scan, 16 chains, one clock each | 10,932 SDFH flops in 16 chains (15 on `clk`, 1 on `ctrl_clk`), each shifting end to end in simulation | place-2, `scripts/scan_sim.sh` |
| line and branch coverage | at least 90% | 99.9% and 99.4% | `signoff run --only coverage` at 174ad73 |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7% and 95% | `signoff run --only mutants` at 553029a |
| insertion delay at SS | at most 350 ps (`clk`), 420 ps (`ctrl_clk`) | `clk` 366 ps mean, 410 ps latest register (missed); `ctrl_clk` 340 ps | cts-3 |
| core skew at SS | at most 80 ps | 98 ps spread of `clk` arrivals over the registers (missed) | cts-3 |
| setup and hold, SS and FF | no negative slack, both modes | after the tree +14.6 ps setup, +4.2 ps hold at FF; on global-route estimates -38.5 ps setup and -37.1 ps hold, not yet repaired | cts-3, grt-1 |
| routing congestion | routable on M1 to M7 | no global-route overflow, 41% on M2 | grt-1 |
| static IR drop | at most 3% on each rail | not measured: no routed layout yet | |

## What is closed and what is open

Closed at this commit:
- The specification, interface specification, design review table and
  integration notes (`doc/`).
- The bit-exact Python model, its test-case generator and the stripe-seam
  analysis (`model/`, `tests/cases/`).
- The RTL of every unit of the plan (`rtl/`), and the self-checking testbench
  with twelve runs (`tb/`).
- Constraints for the `func` and `shift` modes (`constraints/`), and the flow
  through synthesis, floorplan, grid, scan and placement (`flow/`).
- The early sign-off check of the constraints and taps on the placed database.

Open:
- Timing repair after global routing, detailed routing, fill, GDS, the
  hand-off views and the full `signoff run` in both modes. The first clock
  tree misses the insertion and skew targets of `clk` (`runs/cts_first.rst`). `signoff/pending` lists every check that needs
  the final netlist or a routed layout; none of them has been run yet.
- The project's own script for insertion delay and skew. The scan shift
  simulation (`scripts/scan_sim.sh`) runs on the placed netlist; it has not
  run on a routed one.
- LEVELS stays at 3 although an estimate puts LEVELS = 2 about 7% nearer the
  planned 50,000 cells (`runs/synth_first.rst`).
- Four mutants survive; `doc/verification.rst` gives each one's analysis
  (one is not analysed yet).

The block is flat, so the sign-off's flat timing across a hierarchy has
nothing to judge.

## Tools

The project needs, on the machine:
- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the block off.
- Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, GNU make and
  Python 3 with NumPy.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
  (default `/opt/orfs/flow`), read in place.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/fowler_dnr.toml --only lock,design,bench,mutants`,
the four-state reset check `scripts/reset_sim.sh`, the flow through placement,
`signoff run --early` on the placed database, `scripts/check_floorplan.tcl`
and the scan shift simulation through all 16 chains, `scripts/scan_sim.sh`.
It takes about 40 minutes, most of it in global placement. Other targets: `make synth`, `make floorplan`,
`make place`, and the first versions of `make cts`, `make grt` and
`make route`. Results go to `build/`, which is never committed.

`python3 model/gen_cases.py` writes the test cases, `python3
model/test_model.py` checks the model, and `python3 model/seams.py` measures
the stripe seams.
