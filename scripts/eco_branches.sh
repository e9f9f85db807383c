#!/usr/bin/env bash
# Runs the ECO stage's two branches that a build seldom takes, each once, on a copy of a routed database:
# - pass-through: with the hold window set below every endpoint's slack, no cell is new or moved, so the stage must
#   write its database without routing, with 0 nets rerouted;
# - retry: ECO_FAULT=retry makes the first detailed route stop as if on DRT-1231 for one net of the edits, so the
#   stage must take up that net's wires, route it again and finish in its second attempt.
# The retry run takes a hold window of -4 ps, so that only the few endpoints that miss hold by more than 4 ps at the
# start get buffers and its routing stays short.
# - fallback: the Makefile's second-pass rule, run by make in a scratch flow folder that holds only a copy of the
#   database as the first pass's result, with OPENROAD=false, so that the stage exits non-zero at once; the rule must
#   then put the first pass's database in its place, byte for byte, and say "SECOND PASS FAILED" in its summary.
# The two ECO runs both run with ECO_ROUTE=incremental, as the build's second hold pass does, which is where a build meets these
# branches: the pass-through when the first pass left no endpoint in the second's window, the retry when the
# incremental detailed route stops on a pin. ECO_BRANCH_ROUTE=full runs them as the first pass would.
# Usage: scripts/eco_branches.sh [ROUTED_ODB] [OUT_DIR]
#        scripts/eco_branches.sh --check pass-through|retry|fallback DIR   (judges a finished run's folder again)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "eco_branches: $*" >&2
  exit 1
}

# A branch's run is judged from its summary and its log; a missing file is a failure.
check_pass_through() {
  local dir=$1
  [ -f "$dir/reports/eco_summary.txt" ] || { echo "pass-through: FAIL (no eco_summary.txt in $dir)"; return 1; }
  [ -f "$dir/eco.log" ] || { echo "pass-through: FAIL (no eco.log in $dir)"; return 1; }
  [ -f "$dir/eco.odb" ] || { echo "pass-through: FAIL (no eco.odb in $dir)"; return 1; }
  if ! grep -q "no cell new or moved: the routed wires pass through unchanged; 0 nets rerouted" \
       "$dir/reports/eco_summary.txt"; then
    echo "pass-through: FAIL (the summary does not say that the wires passed through)"
    return 1
  fi
  if grep -q "DRT-" "$dir/eco.log"; then
    echo "pass-through: FAIL (the detailed router ran)"
    return 1
  fi
  echo "pass-through: PASS ($(head -1 "$dir/reports/eco_summary.txt"))"
}

check_retry() {
  local dir=$1
  [ -f "$dir/reports/eco_summary.txt" ] || { echo "retry: FAIL (no eco_summary.txt in $dir)"; return 1; }
  [ -f "$dir/eco.log" ] || { echo "retry: FAIL (no eco.log in $dir)"; return 1; }
  [ -f "$dir/eco.odb" ] || { echo "retry: FAIL (no eco.odb in $dir)"; return 1; }
  if ! grep -q "injected by ECO_FAULT" "$dir/eco.log"; then
    echo "retry: FAIL (the injected stop is not in the log)"
    return 1
  fi
  if ! grep -q "named nets lose their wires and are routed again" "$dir/eco.log"; then
    echo "retry: FAIL (the stage did not take up the named net's wires)"
    return 1
  fi
  if ! grep -q "in 2 attempts" "$dir/reports/eco_summary.txt"; then
    echo "retry: FAIL (the summary does not give a second attempt)"
    return 1
  fi
  if [ -s "$dir/reports/eco_drc.rpt" ]; then
    echo "retry: FAIL (the second route left violations in eco_drc.rpt)"
    return 1
  fi
  echo "retry: PASS ($(sed -n 2p "$dir/reports/eco_summary.txt"))"
}

# The fallback's folder is a scratch flow folder: eco.odb is the first pass's database, eco2/ what the rule made.
check_fallback() {
  local dir=$1
  [ -f "$dir/make.out" ] || { echo "fallback: FAIL (no make.out in $dir)"; return 1; }
  [ -f "$dir/eco.odb" ] || { echo "fallback: FAIL (no first-pass eco.odb in $dir)"; return 1; }
  [ -f "$dir/eco2/eco.odb" ] || { echo "fallback: FAIL (the rule left no eco2/eco.odb in $dir)"; return 1; }
  [ -f "$dir/eco2/reports/eco_summary.txt" ] || { echo "fallback: FAIL (no eco2/reports/eco_summary.txt in $dir)"; return 1; }
  if ! cmp -s "$dir/eco.odb" "$dir/eco2/eco.odb"; then
    echo "fallback: FAIL (eco2/eco.odb is not the first pass's database)"
    return 1
  fi
  if ! grep -q "^SECOND PASS FAILED (exit [1-9]" "$dir/eco2/reports/eco_summary.txt"; then
    echo "fallback: FAIL (the summary does not say SECOND PASS FAILED with the stage's exit status)"
    return 1
  fi
  if ! grep -q "eco2: SECOND PASS FAILED" "$dir/make.out"; then
    echo "fallback: FAIL (make's output does not say SECOND PASS FAILED)"
    return 1
  fi
  echo "fallback: PASS ($(head -1 "$dir/eco2/reports/eco_summary.txt"))"
}

if [ "${1:-}" = "--check" ]; then
  [ $# -eq 3 ] || fail "usage: $0 --check pass-through|retry|fallback DIR"
  case $2 in
    pass-through) check_pass_through "$3" ;;
    retry) check_retry "$3" ;;
    fallback) check_fallback "$3" ;;
    *) fail "unknown branch '$2'" ;;
  esac
  exit $?
fi

database=${1:-build/flow/route.odb}
out=${2:-build/eco_branches}
for tool in openroad; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for variable in FLOW_HOME FLOW_DIR LIB_DIR SDC_FILE; do
  [ -n "${!variable:-}" ] || fail "$variable is not set (run it through make eco-branches)"
done
[ -f "$database" ] || fail "missing database '$database'"
mkdir -p "$out"

run_branch() {
  local name=$1 window=$2 fault=$3
  # Each branch starts from an empty folder of its own, so that nothing of an earlier run is judged.
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  cp "$database" "$out/$name/start.odb"
  local start=$(date +%s)
  local status=0
  ECO_START="$out/$name/start.odb" ECO_OUT="$out/$name/eco.odb" ECO_HOLD_WINDOW_PS=$window ECO_FAULT=$fault \
    ECO_ROUTE=${ECO_BRANCH_ROUTE:-incremental} \
    FLOW_THREADS=${ECO_BRANCH_THREADS:-4} timeout 7200 \
    openroad -no_init -exit -log "$out/$name/eco.log" flow/eco.tcl > "$out/$name/eco.out" 2>&1 || status=$?
  echo "eco_branches: $name run took $(($(date +%s) - start)) s (exit $status)"
  rm -f "$out/$name/start.odb" "$out/$name"/*.spef
  return $status
}

# The fallback runs the Makefile's own rule. make must not remake the copied database or the unpacked libraries
# (-o), and OPENROAD=false makes the stage's command exit 1 at once.
run_fallback() {
  local dir=$out/fallback status=0
  rm -rf "${out:?}/fallback"
  mkdir -p "$dir"
  cp "$database" "$dir/eco.odb"
  ${MAKE:-make} --no-print-directory FLOW_DIR="$dir" OPENROAD=false -o "$dir/eco.odb" -o "$LIB_DIR/.unpacked" \
    "$dir/eco2/eco.odb" > "$dir/make.out" 2>&1 || status=$?
  echo "eco_branches: fallback's make exited $status"
  return $status
}

# The runs are independent and go side by side, four threads each. ECO_BRANCHES may name some of them.
branches=${ECO_BRANCHES:-pass-through retry fallback}
for name in $branches; do
  case $name in pass-through|retry|fallback) ;; *) fail "unknown branch '$name' in ECO_BRANCHES" ;; esac
done
pass_status=skipped
retry_status=skipped
fallback_status=skipped
case " $branches " in *" pass-through "*) run_branch pass-through -1000 "" & pass_pid=$! ;; esac
case " $branches " in *" retry "*) run_branch retry -4 retry & retry_pid=$! ;; esac
case " $branches " in *" fallback "*) fallback_status=0; run_fallback || fallback_status=$? ;; esac
if [ -n "${pass_pid:-}" ]; then pass_status=0; wait $pass_pid || pass_status=$?; fi
if [ -n "${retry_pid:-}" ]; then retry_status=0; wait $retry_pid || retry_status=$?; fi

# A branch that was not asked for is reported as not run, never as passed.
result=0
case $pass_status in
  skipped) echo "pass-through: NOT RUN (not in ECO_BRANCHES)"; result=1 ;;
  0) check_pass_through "$out/pass-through" || result=1 ;;
  *) echo "pass-through: FAIL (the stage exited with $pass_status)"; result=1 ;;
esac
case $retry_status in
  skipped) echo "retry: NOT RUN (not in ECO_BRANCHES)"; result=1 ;;
  0) check_retry "$out/retry" || result=1 ;;
  *) echo "retry: FAIL (the stage exited with $retry_status)"; result=1 ;;
esac
case $fallback_status in
  skipped) echo "fallback: NOT RUN (not in ECO_BRANCHES)"; result=1 ;;
  0) check_fallback "$out/fallback" || result=1 ;;
  *) echo "fallback: FAIL (make exited with $fallback_status)"; result=1 ;;
esac
exit $result
