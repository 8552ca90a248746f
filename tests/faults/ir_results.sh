#!/usr/bin/env bash
# Static IR results for the power grid check
set -euo pipefail
cd "$(dirname "$0")/../.."

# Solve both supply nets side by side, each in its own session
out=${1:-build/faults/power_grid/ir}
mkdir -p "$out"
echo "ir results: solving VDD and VSS into $out"
start=$(date +%s)
pids=()
for net in VDD VSS; do
  IR_NET=$net IR_OUT=$out openroad -no_init -no_splash -threads 1 -exit tests/faults/ir_results.tcl > "$out/$net.log" 2>&1 &
  pids+=($!)
done
failed=0
for index in 0 1; do
  wait "${pids[$index]}" || failed=1
done
grep -h "^ir results:\|Worstcase IR drop\|Total power\|ERROR" "$out"/VDD.log "$out"/VSS.log || true
if [ $failed -ne 0 ]; then
  tail -n 5 "$out"/VDD.log "$out"/VSS.log
  echo "ir results: FAIL"
  exit 1
fi
echo "ir results: both nets solved in $(( $(date +%s) - start )) s"
