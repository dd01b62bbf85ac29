#!/usr/bin/env bash
# The steps of `make ci`, each a make target, and their count.
#
# The model checks and the hand-off constraints text check run first, one
# after another. The function checks (signoff lock, design, bench, coverage,
# mutants) and the flow through placement then run side by side, and the
# checks on the placed design after the flow. Each step that exits non-zero
# counts as failed, and a step that is not reached because an earlier one
# failed counts as failed too. The last line is "N passed, N failed", and the
# script exits 1 on any failure.
set -u
cd "$(dirname "$0")/.."

make_cmd=${MAKE:-make}
passed=0
failed=0
failed_steps=""

count() {  # count STEP STATUS
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1)); echo "ci step $1: passed"
  else
    failed=$((failed + 1)); failed_steps="$failed_steps $1"; echo "ci step $1: FAILED (exit $2)"
  fi
}

for step in model-test check-cases check-model-cases lint check-handoff-lint; do
  $make_cmd --no-print-directory "$step"; count "$step" $?
done

# The function checks go to the background; the flow steps run meanwhile.
mkdir -p build
$make_cmd --no-print-directory ci-function > build/ci-function.log 2>&1 &
function_pid=$!

flow_ok=1
for step in ci-place check-placed early xcheck ci-spares; do
  if [ $flow_ok -eq 1 ]; then
    $make_cmd --no-print-directory "$step"; status=$?
    count "$step" $status
    [ $status -eq 0 ] || flow_ok=0
  else
    count "$step" 125
    echo "ci step $step: not run, since an earlier flow step failed"
  fi
done

wait $function_pid; status=$?
cat build/ci-function.log
count ci-function $status

[ -z "$failed_steps" ] || echo "ci failed steps:$failed_steps"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
