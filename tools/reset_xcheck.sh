#!/bin/bash
# Four-state reset simulation of the engine RTL

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/reset_xcheck.sh [RTL_FOLDER]" >&2
  exit 2
}

[ $# -le 1 ] || usage
sources=${1:-rtl}
seed=${RESET_SEED:-1}
time_limit=${RESET_TIME_LIMIT_S:-300}
checks=${CHECKS_DIR:-build/checks}

fail() {
  echo "reset-xcheck: FAIL, $*"
  exit 1
}

# List the sources, models first
work=$checks/reset
mkdir -p "$work"
ls "$sources"/*.sv > /dev/null 2>&1 || fail "no RTL in $sources"
{
  ls sim/cells/*.sv sim/macros/*.sv "$sources"/*.sv
  echo tests/reset/reset_xcheck_tb.sv
} > "$work/files.f"
echo "reset-xcheck: engine RTL from $sources"

# Simulate from the unknown state
start=$(date +%s)
timeout "$time_limit" poppy sim -f "$work/files.f" --top reset_xcheck_tb --seed "$seed" --threads 4 \
  --timescale 1ns/1ps > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^RESET' "$work/sim.log" | grep -v -e '^RESET PASS' -e '^RESET FAIL' | sed 's/^RESET /reset-xcheck: /'
if [ $status -eq 0 ] && grep -q '^RESET PASS' "$work/sim.log" && ! grep -q -e '^ERROR' -e 'RESET FAIL' "$work/sim.log"; then
  echo "reset-xcheck: PASS, $(grep -m 1 '^RESET PASS' "$work/sim.log" | sed 's/^RESET PASS //') in $seconds s"
else
  grep -m 5 -e '^ERROR' -e 'error' -e 'RESET FAIL' "$work/sim.log"
  fail "exit $status after $seconds s, see $work/sim.log"
fi
