#!/bin/sh
# Slice width check

set -u
cd "$(dirname "$0")/.."

lanes=${1:-2}
run=${2:-small_o}
folder=build/lanes/$lanes
passed=0
failed=0

report() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    printf '%-22s pass\n' "$1"
  else
    failed=$((failed + 1))
    printf '%-22s FAIL  %s\n' "$1" "$3"
  fi
}

# Copy the sources with the slice's lane count changed
# The frozen files stay as they are. The engine sets no lane count of
# its own, so its four slices take the copy's default.
echo "lanes $lanes: copying the sources to $folder"
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
sed -i "s/^  parameter int LANES = 4\$/  parameter int LANES = $lanes/" "$folder/rtl/mlp_slice.sv"
if [ "$(grep -c "^  parameter int LANES = $lanes\$" "$folder/rtl/mlp_slice.sv")" -ne 1 ]; then
  echo "lanes $lanes: the slice's LANES default was not found"
  exit 1
fi
files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json" | sed "s#rtl/#$2/#g"
}

# Lint each level against the four-lane sources
# Both take the same waivers, and a warning that the frozen sources do
# not give counts as a fault of the changed width.
for top in mlp_slice mlp_engine; do
  for source in rtl "$folder/rtl"; do
    name=$([ "$source" = rtl ] && echo frozen || echo changed)
    verilator --lint-only -Wno-fatal flow/lint.vlt --top-module "$top" -y sim/macros -y sim/cells \
      $(files "$top" "$source") > "$folder/lint_${top}_$name.log" 2>&1
    echo $? > "$folder/lint_${top}_$name.status"
    grep '^%Warning\|^%Error' "$folder/lint_${top}_$name.log" | sed -e "s#$source/##" -e 's/:[0-9]*:[0-9]*:/:/' \
      | sort > "$folder/lint_${top}_$name.messages"
  done
  new=$(comm -13 "$folder/lint_${top}_frozen.messages" "$folder/lint_${top}_changed.messages")
  if [ "$(cat "$folder/lint_${top}_changed.status")" -ne 0 ]; then
    report "lint/$top" FAIL "$(grep -m 1 '^%Error' "$folder/lint_${top}_changed.log")"
  elif [ -n "$new" ]; then
    report "lint/$top" FAIL "$(echo "$new" | head -n 1)"
  else
    report "lint/$top" pass
  fi
done

# Elaborate each level in the four-state simulator
for top in mlp_slice mlp_engine; do
  if poppy elab -y sim/macros -y sim/cells +libext+.sv --top "$top" $(files "$top" "$folder/rtl") \
      > "$folder/elaborate_$top.log" 2>&1; then
    report "elaborate/$top" pass
  else
    report "elaborate/$top" FAIL "$(grep -m 1 -i 'error' "$folder/elaborate_$top.log")"
  fi
done

# Run one testbench run on the changed sources
ls sim/cells/*.sv sim/macros/*.sv "$folder"/rtl/*.sv > "$folder/files.f"
printf '%s\n' tb/engine_reference.sv tb/engine_stimulus.sv tb/mlp_engine_tb.sv >> "$folder/files.f"
log=$folder/bench_$run.log
poppy sim -f "$folder/files.f" --top mlp_engine_tb --seed 1 "+test=$run" +period_ns=0.68 > "$log" 2>&1
status=$?
verdict=$(grep '^BENCH' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' "$log"; then
  report "bench/$run" pass
else
  first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e 'ERROR:' -e 'Assertion failed' "$log")
  report "bench/$run" FAIL "${first:-no BENCH PASS line}"
fi

echo "lanes $lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
