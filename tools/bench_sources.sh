#!/bin/sh
# Testbench runs on a source copy

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: bench_sources.sh verilator|poppy SOURCES TOP RUN..." >&2
  echo "  SOURCES holds rtl, sim and tb; TOP is mlp_engine_tb or mlp_slice_pins_tb;" >&2
  echo "  a RUN is a run name, with further plusargs after commas (saturate,saturate_case=nan)" >&2
  exit 2
}

[ $# -ge 4 ] || usage
simulator=$1
sources=$2
top=$3
shift 3
threads=${THREADS:-4}
period=0.68
[ -f "$sources/tb/$top.sv" ] || { echo "no testbench $sources/tb/$top.sv"; exit 1; }

folder=$(dirname "$sources")/bench/$(basename "$sources")/$simulator/$top
mkdir -p "$folder"

# list the sources, models first
ls "$sources"/sim/cells/*.sv "$sources"/sim/macros/*.sv "$sources"/rtl/*.sv > "$folder/files.f"
printf '%s\n' "$sources/tb/engine_reference.sv" "$sources/tb/engine_stimulus.sv" "$sources/tb/$top.sv" >> "$folder/files.f"

# build once for Verilator
if [ "$simulator" = verilator ]; then
  echo "building $top from $sources in $folder"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module "$top" -f "$folder/files.f" -Mdir "$folder/obj_dir" -o bench \
    > "$folder/build.log" 2>&1 || { echo "build failed, see $folder/build.log"; exit 1; }
fi

passed=0
failed=0
for run in "$@"; do
  name=$(echo "$run" | tr ',=' '._')
  log=$folder/$name.log
  plusargs=$(echo "+test=$run" | sed 's/,/ +/g')
  start=$(date +%s.%N)
  case $simulator in
    # shellcheck disable=SC2086
    verilator) "$folder/obj_dir/bench" $plusargs "+period_ns=$period" > "$log" 2>&1 ;;
    # shellcheck disable=SC2086
    poppy) poppy sim -f "$folder/files.f" --top "$top" --seed 1 --threads "$threads" $plusargs "+period_ns=$period" \
             > "$log" 2>&1 ;;
    *) echo "unknown simulator $simulator"; exit 1 ;;
  esac
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # a run passes on a last BENCH line of BENCH PASS and no failure of any kind
  verdict=$(grep '^BENCH' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass  %6.2f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' "$log")
    printf '%-28s FAIL  %6.2f s  %s\n' "$run" "$seconds" "${first:-no BENCH PASS line}"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
