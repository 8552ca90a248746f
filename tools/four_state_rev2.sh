#!/usr/bin/env bash
# Four-state simulation of revision 2 from an unknown start
set -euo pipefail
cd "$(dirname "$0")/.."

# Cases, one for each interleave length above 0, from ECO 1's vectors, and the build folder
cases=${*:-16qam_r23_i1 64qam_r34_i2 qpsk_r56_i4}
cases_dir=${FOUR_STATE_CASES:-build/eco1/src/tests/cases}
out=${FOUR_STATE_DIR:-build/rev2_four_state}
threads=${THREADS:-4}
mkdir -p "$out"

# List sources: the kit's memory and cell models, revision 2's files, the macro pin rules and the bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$out/files.f
{
  echo "-DFUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in $(jq -r '.macros[]' design_rev2.json); do
    echo "$sram/$macro.v"
  done
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  jq -r '.files[]' design_rev2.json
  echo "tests/rev2/macro_pins_pkg.sv"
  echo "tests/rev2/macro_pin_rules.sv"
  echo "tests/rev2/macro_pin_watch.sv"
  echo "tests/rev2/macro_pin_binds.sv"
  echo "tests/four_state/four_state_rev2_tb.sv"
} > "$list"

# Run each case in four states with no register start values, so every flop and memory word starts unknown
failed=0
for case_name in $cases; do
  log=$out/$case_name.log
  echo "four-state rev2: case $case_name, log in $log"
  start=$(date +%s)
  set +e
  poppy sim -f "$list" --top four_state_rev2_tb --timescale 1ns/1ps -nospecify --threads "$threads" \
    --build-threads "$threads" +case="$case_name" +cases="$cases_dir" 2>&1 | tee "$log" \
    | grep --line-buffered -E "^four-state|^FOUR-STATE|^BENCH FAIL|^macro pins"
  status=${PIPESTATUS[0]}
  set -e
  echo "four-state rev2: $case_name took $(( $(date +%s) - start )) s"

  # Pass only on the bench's own verdict
  if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS" "$log"; then
    grep -iE "error|fatal" "$log" | head -20 || true
    echo "four-state rev2: $case_name FAIL"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "four-state rev2: FAIL"
  exit 1
fi
echo "four-state rev2: PASS"
