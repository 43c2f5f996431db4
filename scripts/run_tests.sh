#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/tests
results=build/tests/results
: >"$results"

all_steps="tools metal-gaps lock-design-bench-top lock-design-bench-slice mutants-top coverage-top coverage-slice slice-place floorplan-slice early-slice top-synth early-top"
selected=" ${TEST_STEPS:-$all_steps} "

# Steps end in both lanes at once, so each result is printed and recorded under a lock.
# The lock file is opened anew for every step, because a descriptor that lanes inherit
# shares one lock and would exclude nothing.
step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$SECONDS
  local verdict=PASS
  local line
  "$@" >"$log" 2>&1 || verdict=FAIL
  line=$(printf '%s %-28s %5d s' $verdict "$name" $((SECONDS - start)))
  if [ $verdict = FAIL ]; then
    line+="  (log: $log)"$'\n'$(tail -n 25 "$log" | sed 's/^/    /')
  fi
  {
    flock 9
    printf '%s\n' "$line"
    echo "$verdict $name" >>"$results"
  } 9>>build/tests/.lock
}

# a step that must end on a sign-off verdict other than FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'set -o pipefail; signoff "$@" -j "${SIGNOFF_JOBS:-8}" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

run_step() {
  case $1 in
    tools)
      step tools bash -c 'for tool in signoff verilator yosys openroad python3 flock; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done; test -n "${FLOW_HOME:-}" && test -d "$FLOW_HOME/platforms/asap7"'
      ;;
    metal-gaps)
      step metal-gaps python3 scripts/metal_gaps.py --self-test-only --work build/drc/metal_gaps
      ;;
    lock-design-bench-top)
      signoff_step lock-design-bench-top run signoff/ppb_top.toml --only lock,design,bench --out build/signoff/ppb_top.rtl
      ;;
    lock-design-bench-slice)
      signoff_step lock-design-bench-slice run signoff/ppb_slice.toml --only lock,design,bench --out build/signoff/ppb_slice.rtl
      ;;
    mutants-top)
      signoff_step mutants-top run signoff/ppb_top.toml --only mutants --out build/signoff/ppb_top.mutants
      ;;
    coverage-top)
      signoff_step coverage-top run signoff/ppb_top.toml --only coverage --out build/signoff/ppb_top.coverage
      ;;
    coverage-slice)
      signoff_step coverage-slice run signoff/ppb_slice.toml --only coverage --out build/signoff/ppb_slice.coverage
      ;;
    slice-place)
      step slice-place make slice-place
      ;;
    floorplan-slice)
      step floorplan-slice make floorplan-check-slice
      ;;
    early-slice)
      signoff_step early-slice run signoff/ppb_slice.toml --early build/ppb_slice/results/asap7/ppb_slice/base/3_place.odb --out build/signoff/ppb_slice.early
      ;;
    top-synth)
      step top-synth make top-synth SLICE_EARLY_SOURCE=3_place
      ;;
    early-top)
      signoff_step early-top run signoff/ppb_top.toml --early build/ppb_top/results/asap7/ppb_top/base/1_2_yosys.v --out build/signoff/ppb_top.early
      ;;
  esac
}

# the chosen steps of a lane, in the lane's order
lane() {
  local name
  for name in "$@"; do
    if [[ $selected == *" $name "* ]]; then
      run_step "$name"
    fi
  done
}

# unknown names
for name in $selected; do
  if [[ " $all_steps " != *" $name "* ]]; then
    step "$name" bash -c 'echo "unknown step: $0"; exit 1' "$name"
  fi
done

lane tools metal-gaps

# Each lane runs in its own process group, so that an interrupt can stop the lanes
# with everything they started.
set -m
lanes=()
trap 'kill -TERM -- "${lanes[@]/#/-}" 2>/dev/null; exit 130' INT TERM

# sources
# Their sign-off runs take SIGNOFF_JOBS (8) beside the flow's 4 threads, which fits 15 cores.
lane lock-design-bench-top lock-design-bench-slice mutants-top coverage-top coverage-slice &
lanes+=($!)

# slice flow and the top
# The top's synthesis waits for the slice's placement, because its make would place the slice
# again in the same work folder. The floorplan check and early sign-off only read that
# placement, so they run beside the top's synthesis.
{
  lane slice-place
  lane floorplan-slice early-slice &
  lane top-synth early-top
  wait
} &
lanes+=($!)

wait
trap - INT TERM

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=($(sed -n 's/^FAIL //p' "$results"))

# a chosen step without a result has failed too
for name in $selected; do
  if ! grep -Fqx -e "PASS $name" -e "FAIL $name" "$results" && [[ " ${failures[*]} " != *" $name "* ]]; then
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
