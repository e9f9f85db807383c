#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:-build/flow/place.odb}
chain_report=${2:-build/flow/reports/scan_chains.txt}
out=${SCAN_SIM_DIR:-build/scan_sim}
mkdir -p "$out"
rm -rf "$out"/netlist.v "$out"/masters.txt "$out"/chains.txt "$out"/cells.v "$out"/args.txt "$out"/sim.log "$out"/obj

fail() {
  echo "scan_sim: $*" >&2
  exit 1
}

for tool in openroad yosys verilator python3 gunzip timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=(
  tb/models/icg_model.v
  tb/models/fakeram7_128x64.sv
  tb/models/fakeram_256x128.sv
  tb/models/fakeram_256x64.sv
  tb/models/fakeram7_256x32.sv
)
for file in "$database" "$chain_report" scripts/scan_netlist.tcl tb/scan_shift_tb.sv "${models[@]}"; do
  [ -f "$file" ] || fail "missing file '$file'"
done

# NETLIST AND CHAIN TRACE
start=$SECONDS
SCAN_DATABASE="$database" SCAN_OUT_DIR="$out" timeout 600 \
  openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$out/openroad.log" 2>&1 ||
  fail "OpenROAD failed, see $out/openroad.log"
for file in netlist.v masters.txt chains.txt; do
  [ -s "$out/$file" ] || fail "OpenROAD wrote no $file"
done
echo "scan_sim: netlist of $database written in $((SECONDS - start)) s"

# CELL MODELS
# The kit has no Verilog for its cells, so models come from the typical Liberty. Yosys leaves out the clock gates,
# which have no output function, and SDFHx1 comes from our own model file with the clock gate.
start=$SECONDS
mkdir -p "$out/lib"
libraries=()
for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
  [ -f "$library" ] || fail "missing Liberty '$library'"
  name=$(basename "$library" .gz)
  if [[ $library == *.gz ]]; then
    gunzip -c "$library" > "$out/lib/$name"
  else
    cp "$library" "$out/lib/$name"
  fi
  libraries+=("$out/lib/$name")
done
[ ${#libraries[@]} -eq 15 ] || fail "expected 15 Liberty files, found ${#libraries[@]}"
yosys -q -l "$out/yosys.log" -p "
  read_liberty -ignore_miss_func ${libraries[*]}
  delete SDFHx1_ASAP7_75t_L
  write_verilog -noattr $out/cells.v
" || fail "Yosys failed, see $out/yosys.log"

# Every cell of the netlist needs a model.
python3 - "$out" "${models[@]}" <<'EOF' || fail "the netlist holds cells without a model"
import re, sys
out, files = sys.argv[1], sys.argv[2:]
modules = set()
for name in [out + "/cells.v"] + files:
    modules.update(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M))
missing = []
for line in open(out + "/masters.txt"):
    master, count = line.split()
    if master not in modules:
        missing.append(f"{master} ({count})")
if missing:
    print("no model for " + ", ".join(missing), file=sys.stderr)
    sys.exit(1)
EOF
echo "scan_sim: cell models built in $((SECONDS - start)) s"

# CHAIN LENGTHS
# Lengths come from the stitching report, and the expected polarity from the length and the inverters that the trace
# found between the stages. A chain whose trace disagrees with the report still goes to simulation, so that the
# result shows how it shifts.
structure=0
python3 - "$chain_report" "$out/chains.txt" "$out/args.txt" <<'EOF' || structure=$?
import re, sys
report, trace, args_file = sys.argv[1:]
chains = 16
lengths = {}
lines = open(report).read().splitlines()
if not lines or lines[0].split()[:3] != ["chain", "domain", "length"]:
    print(f"{report}: no header line", file=sys.stderr)
    sys.exit(1)
for line in lines[1:]:
    if not line.strip():
        continue
    match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$", line)
    if not match:
        print(f"{report}: unparsed line '{line}'", file=sys.stderr)
        sys.exit(1)
    lengths[int(match.group(1))] = int(match.group(3))
if sorted(lengths) != list(range(chains)):
    print(f"{report}: chains {sorted(lengths)}, expected 0 to {chains - 1}", file=sys.stderr)
    sys.exit(1)
problems = 0
args = []
seen = set()
for line in open(trace):
    number, traced, inverters, end = line.split()
    number, traced, inverters = int(number), int(traced), int(inverters)
    seen.add(number)
    length = lengths[number]
    if traced != length or end != f"scan_out[{number}]":
        print(f"chain {number}: report {length} flops, trace {traced} flops ending at {end}", file=sys.stderr)
        problems += 1
    args += [f"+length{number}={length}", f"+invert{number}={(length + inverters) % 2}"]
if seen != set(range(chains)):
    print(f"{trace}: chains {sorted(seen)}", file=sys.stderr)
    sys.exit(1)
open(args_file, "w").write(" ".join(args) + "\n")
sys.exit(3 if problems else 0)
EOF
case $structure in
  0) ;;
  3) echo "scan_sim: chain trace disagrees with $chain_report" >&2 ;;
  *) fail "chain report or trace unreadable" ;;
esac

# SIMULATION
# The C++ is compiled without optimisation, because the build is most of the run and the shift takes under a second.
start=$SECONDS
timeout 1200 verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module scan_shift_tb \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/obj" \
  "$out/netlist.v" "$out/cells.v" "${models[@]}" tb/scan_shift_tb.sv > "$out/verilator.log" 2>&1 ||
  fail "Verilator failed, see $out/verilator.log"
echo "scan_sim: simulator built in $((SECONDS - start)) s"

start=$SECONDS
read -r -a plusargs < "$out/args.txt"
status=0
timeout 300 "$out/obj/Vscan_shift_tb" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep "^SCAN SHIFT" "$out/sim.log" || true
echo "scan_sim: shift simulation ran in $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
if grep -q "FAIL\|ERROR" "$out/sim.log" || ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
  fail "FAIL"
fi
[ $structure -eq 0 ] || fail "FAIL"
echo "scan_sim: PASS"
