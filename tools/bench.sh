#!/bin/sh
# Testbench runs

set -u
cd "$(dirname "$0")/.."

# pick the simulator and the runs
simulator=${1:-verilator}
[ $# -gt 0 ] && shift
runs=${*:-"workload small_o drain_hold abort psum_random shapes reset handoff registers extremes random"}
period=0.68

folder=build/bench/$simulator
mkdir -p "$folder"

# list the sources, models first
ls sim/cells/*.sv sim/macros/*.sv rtl/*.sv > "$folder/files.f"
printf '%s\n' tb/engine_reference.sv tb/engine_stimulus.sv tb/mlp_engine_tb.sv >> "$folder/files.f"

# build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "building the testbench in $folder"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 0 \
    --top-module mlp_engine_tb -f "$folder/files.f" -Mdir "$folder/obj_dir" -o bench \
    > "$folder/build.log" 2>&1 || { echo "build failed, see $folder/build.log"; exit 1; }
fi

passed=0
failed=0
for run in $runs; do
  log=$folder/$run.log
  start=$(date +%s.%N)
  case $simulator in
    verilator) "$folder/obj_dir/bench" "+test=$run" "+period_ns=$period" > "$log" 2>&1 ;;
    poppy) poppy sim -f "$folder/files.f" --top mlp_engine_tb --seed 1 "+test=$run" "+period_ns=$period" > "$log" 2>&1 ;;
    *) echo "unknown simulator $simulator"; exit 1 ;;
  esac
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # a run passes on a last BENCH line of BENCH PASS and no failure of any kind
  verdict=$(grep '^BENCH' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass  %6.2f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' "$log")
    printf '%-12s FAIL  %6.2f s  %s\n' "$run" "$seconds" "${first:-no BENCH PASS line}"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
