#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/reset_sim
mkdir -p "$out"
rm -f "$out"/fowler_dnr_gates.v "$out"/reset_xcheck.vvp "$out"/sim.log

for tool in python3 yosys iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_sim: $tool not found" >&2
    exit 1
  fi
done

# RTL FILES
# Arguments replace the file list of design.json, for example to try a modified copy of one module.
if [ $# -gt 0 ]; then
  files=("$@")
else
  list=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t files <<< "$list"
fi
models=(
  tb/models/fakeram7_128x64.sv
  tb/models/fakeram_256x128.sv
  tb/models/fakeram_256x64.sv
  tb/models/fakeram7_256x32.sv
  tb/models/icg_model.v
)
for file in "${files[@]}" "${models[@]}" tb/reset_xcheck.v; do
  if [ ! -f "$file" ]; then
    echo "reset_sim: missing file '$file'" >&2
    exit 1
  fi
done

# GATE NETLIST
# The RTL is mapped to Yosys generic gates with every flop a plain D flop, so that an
# unknown select or reset propagates as it would in silicon instead of taking an if-branch.
yosys -q -l "$out/yosys.log" -p "
  read_verilog -sv -lib ${models[*]}
  read_slang --top fowler_dnr --ignore-assertions -D SYNTHESIS ${files[*]}
  setattr -unset init
  hierarchy -check -top fowler_dnr
  synth -flatten -top fowler_dnr
  dfflegalize -cell \$_DFF_P_ x
  opt_clean
  write_verilog -noattr $out/fowler_dnr_gates.v
"

# SIMULATION
iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck "$out/fowler_dnr_gates.v" "${models[@]}" tb/reset_xcheck.v
timeout 600 vvp -n "$out/reset_xcheck.vvp" | tee "$out/sim.log"

if grep -q "RESET XCHECK FAIL" "$out/sim.log" || ! grep -qx "RESET XCHECK PASS" "$out/sim.log"; then
  echo "reset_sim: FAIL" >&2
  exit 1
fi
echo "reset_sim: PASS"
