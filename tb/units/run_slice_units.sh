#!/bin/sh
# Slice unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/slice_rtl
tests="fp32_add dot_lane psum_store mlp_slice"
passed=0
failed=0

# Write the vectors from the model
echo "run_slice_units: writing vectors"
python3 "$root/tb/units/make_slice_vectors.py" "$work/vectors" || exit 1

# Run each test in two-state and four-state simulation
for mode in two-state four-state; do
  for test in $tests; do
    echo "run_slice_units: $test, $mode"
    if "$root/tools/sim_unit_slice.sh" "$mode" "$test" "$work/vectors" > "$work/$test.$mode.log" 2>&1; then
      grep "_tb: PASS" "$work/$test.$mode.log"
      passed=$((passed + 1))
    else
      tail -15 "$work/$test.$mode.log"
      echo "run_slice_units: $test, $mode, FAILED"
      failed=$((failed + 1))
    fi
  done
done

# Check that a wrong expected value is caught
# Each test must fail on vectors with one expected bit flipped.
echo "run_slice_units: writing vectors with one wrong expected value"
python3 "$root/tb/units/make_slice_vectors.py" --corrupt "$work/bad_vectors" > /dev/null || exit 1
for test in $tests; do
  echo "run_slice_units: $test on the wrong vectors"
  if "$root/tools/sim_unit_slice.sh" two-state "$test" "$work/bad_vectors" > "$work/$test.bad.log" 2>&1; then
    echo "run_slice_units: $test PASSED on wrong vectors"
    failed=$((failed + 1))
  else
    grep -m 1 "MISMATCH" "$work/$test.bad.log"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
