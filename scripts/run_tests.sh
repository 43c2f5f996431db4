#!/usr/bin/env bash
# Runs the landing checks in order and prints one line per step and a closing count.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/tests
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/tests/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-28s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-28s %5d s  (log: %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# a step that must end on a sign-off verdict other than FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'set -o pipefail; signoff "$@" -j "${SIGNOFF_JOBS:-8}" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

for target in ${TEST_STEPS:-tools lock-design-bench-top lock-design-bench-slice mutants-top coverage-top coverage-slice slice-place floorplan-slice early-slice top-synth early-top}; do
  case $target in
    tools)
      step tools bash -c 'for tool in signoff verilator yosys openroad python3; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done; test -n "${FLOW_HOME:-}" && test -d "$FLOW_HOME/platforms/asap7"'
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
    *)
      step "$target" false
      ;;
  esac
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
