#!/bin/bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $1 passed"
  else
    failed=$((failed + 1))
    failures="$failures $1"
    echo "ci: $1 FAILED"
  fi
}

# Start the function checks beside the flow
echo "ci: starting signoff lock, design, bench, coverage and mutants"
signoff run signoff/cmsrx.toml -j 6 --only lock,design,bench,coverage,mutants \
  --out build/signoff/function > build/signoff_function.log 2>&1 &
function_job=$!

# The CORDIC's angle over every first half of 256 or more, on one core beside the rest
echo "ci: starting the CORDIC angle bench"
make --no-print-directory check-cordic > build/check_cordic.log 2>&1 &
cordic_job=$!

# Check the model and that the committed cases are what it writes
echo "ci: model self-test"
python3 model/check_model.py > build/check_model.log 2>&1
record "model self-test" $?
tail -1 build/check_model.log

echo "ci: regenerating the test cases"
make --no-print-directory check-cases > build/check_cases.log 2>&1
record "test cases up to date" $?

echo "ci: bench runs beyond the sign-off"
make --no-print-directory bench-repairs > build/bench_repairs.log 2>&1
record "bench runs beyond the sign-off" $?
tail -1 build/bench_repairs.log

echo "ci: frequency loop on the RTL against the model"
make --no-print-directory loop-rtl THREADS=6 > build/loop_rtl.log 2>&1
record "frequency loop on the RTL" $?
grep '^loop_rtl: [0-9]* frames' build/loop_rtl.log

echo "ci: status bundle crossing"
make --no-print-directory check-status-sync > build/check_status_sync.log 2>&1
record "status bundle crossing" $?
tail -2 build/check_status_sync.log

# Run the flow through global placement
echo "ci: flow through global placement"
make --no-print-directory flow-gp FLOW_CORES=6 > build/flow_gp.log 2>&1
status=$?
record "flow through global placement" $status
tail -5 build/flow_gp.log

if [ $status -eq 0 ]; then
  echo "ci: signoff early on the placed database"
  signoff run signoff/cmsrx.toml -j 6 --early build/flow/results/asap7/cmsrx/base/3_3_place_gp.odb \
    --out build/signoff/early > build/signoff_early.log 2>&1
  record "signoff early" $?
  tail -12 build/signoff_early.log

  echo "ci: floorplan and scan targets"
  make --no-print-directory flow-check > build/flow_check.log 2>&1
  record "floorplan and scan targets" $?
  tail -12 build/flow_check.log
else
  record "signoff early (no placed database)" 1
  record "floorplan and scan targets (no placed database)" 1
fi

# Collect the CORDIC angle bench
wait $cordic_job
record "CORDIC angle" $?
cat build/check_cordic.log

# Collect the function checks
wait $function_job
status=$?
record "signoff function checks" $status
cat build/signoff_function.log

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
test $failed -eq 0
