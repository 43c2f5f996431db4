#!/usr/bin/env bash
# Runs the whole sign-off of both levels and the project's own checks on the
# built databases, one line per step and a closing count. RECORD=1 renews
# runs/signoff.csv.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff/logs
jobs=${SIGNOFF_JOBS:-8}
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/signoff/logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-28s %6d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL %-28s %6d s  (log: %s)\n' "$name" $((SECONDS - start)) "$log"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

# the command's verdict, which must be PASS to sign off
verdict() {
  signoff run "$@" -j "$jobs" "${record[@]}" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

slice=build/ppb_slice/results/asap7/ppb_slice/base
top=build/ppb_top/results/asap7/ppb_top/base

for target in ${SIGNOFF_STEPS:-slice top scan-slice scan-top reset-rtl reset-final final-sim clamp-list capture flat-timing targets ir-stackup metal-gaps-slice metal-gaps}; do
  case $target in
    slice)
      step signoff-slice verdict signoff/ppb_slice.toml
      ;;
    top)
      step signoff-top verdict signoff/ppb_top.toml
      ;;
    scan-slice)
      step scan-slice python3 scripts/scan_shift.py --design $slice/6_final.odb --work build/dft/scan_slice
      ;;
    scan-top)
      step scan-top python3 scripts/scan_shift.py --design $top/6_final.odb --block $slice/6_final.odb --work build/dft/scan_top
      ;;
    reset-rtl)
      step reset-rtl python3 scripts/reset_four_state.py --work build/dft/reset
      ;;
    reset-final)
      step reset-final python3 scripts/reset_four_state.py --top $top/6_final.odb --block $slice/6_final.odb --work build/dft/reset_final
      ;;
    final-sim)
      step final-sim python3 scripts/final_netlist_sim.py $top/6_final.odb $slice/6_final.odb
      ;;
    clamp-list)
      step clamp-list python3 scripts/clamp_list.py --design $top/6_final.odb --work build/dft/clamp --out build/dft/clamp/clamp-list.csv
      ;;
    capture)
      step capture python3 scripts/capture_sim.py --design $top/6_final.odb --block $slice/6_final.odb --work build/dft/capture --jobs 4
      ;;
    flat-timing)
      step flat-timing python3 scripts/flat_timing.py --out build/sta/flat
      ;;
    targets)
      step targets python3 scripts/check_targets.py --out build/sta/targets
      ;;
    metal-gaps-slice)
      step metal-gaps-slice python3 scripts/metal_gaps.py $slice/6_final.gds --top ppb_slice --threads 4 --work build/drc/metal_gaps \
        --report build/drc/metal_gaps/ppb_slice.txt
      ;;
    metal-gaps)
      step metal-gaps python3 scripts/metal_gaps.py $top/6_final.gds --top ppb_top --threads 4 --work build/drc/metal_gaps \
        --report build/drc/metal_gaps/ppb_top.txt
      ;;
    ir-stackup)
      step ir-stackup python3 scripts/ir_stackup.py --report build/sta/ir_stackup.csv
      ;;
    *)
      step "$target" false
      ;;
  esac
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
