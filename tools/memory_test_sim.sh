#!/usr/bin/env bash
# Memory test simulation with the March step count
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${MEMORY_SIM_NETLIST:?netlist}
out=${MEMORY_SIM_DIR:?simulation folder}
macro=${MEMORY_SIM_MACRO:-}
sample_cycles=${MEMORY_SIM_SAMPLE_CYCLES:-256}
period=${MEMORY_SIM_PERIOD_NS:-11.43}
seed=${MEMORY_SIM_SEED:-1}
threads=${THREADS:-4}
label="memory test sim"

fail() {
  echo "$label: FAIL, $*"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist is missing"
rm -rf "$out"
mkdir -p "$out"

# List sources: the kit's functional memory and cell models, the netlist, the bench and the counter
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
list=$out/files.f
{
  echo "-DFUNCTIONAL"
  echo "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for name in $(jq -r '.macros[]' design_rev2.json); do
    echo "$sram/verilog/$name.v"
  done
  echo "-v $cells/verilog/sg13g2_udp.v"
  echo "-v $cells/verilog/sg13g2_stdcell.v"
  echo "$netlist"
  echo "tests/memory_power/march_count.sv"
  echo "tests/memory_power/march_count_bind.sv"
  echo "tests/memory_power/memory_test_power_tb.sv"
} > "$list"

# Run the test with zero delay from random register starts, and dump a sample of each March step
plusargs=("+period_ns=$period" "+sample_cycles=$sample_cycles" "+dump=$out/steps.vcd")
if [ -n "$macro" ]; then
  plusargs+=("+macro=$macro")
fi
log=$out/sim.log
echo "$label: ${macro:+macro $macro of }$netlist, samples of $sample_cycles cycles, log in $log"
start=$(date +%s)
set +e
poppy sim -f "$list" --top memory_test_power_tb --top march_count_bind --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" -initreg "random:$seed" --seed "$seed" "${plusargs[@]}" > "$log" 2>&1
status=$?
set -e
echo "$label: simulation took $(( $(date +%s) - start )) s"
grep -h "^memory power:\|^BENCH" "$log" || true
[ "$status" -eq 0 ] || { tail -5 "$log"; fail "the simulation ended with status $status"; }
grep -q "^BENCH PASS" "$log" || fail "the bench did not pass"
[ -s "$out/steps.vcd" ] || fail "the simulation wrote no dump"
echo "$label: $(grep -c '^MARCH STEP' "$log") steps reported, dump $(du -m "$out/steps.vcd" | cut -f1) MB"
