#!/usr/bin/env bash
# SRAM access count in the sustained run
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${ACCESS_NETLIST:?netlist}
source_dir=${ACCESS_SOURCE:?source tree with the bench and its cases}
reference=${ACCESS_REFERENCE:?workload log of the sign-off run}
bench=${ACCESS_BENCH:-$source_dir/tb/wellfleet_fec_tb.sv}
bench_include=${ACCESS_BENCH_INCLUDE:-$source_dir/tb}
out=${ACCESS_DIR:?run folder}
threads=${THREADS:-4}
label="macro access"

fail() {
  echo "$label: FAIL, $*"
  exit 1
}

for file in "$netlist" "$reference" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out"

# Take the peak window that the sign-off's power counted
from=$(sed -n 's/^FIGURE peak_from_ns \([0-9.]*\)$/\1/p' "$reference")
to=$(sed -n 's/^FIGURE peak_to_ns \([0-9.]*\)$/\1/p' "$reference")
[ -n "$from" ] && [ -n "$to" ] || fail "$reference gives no peak window"
echo "$label: peak window $from to $to ns, from $reference"

# List sources: the kit's functional memory and cell models, the netlist, the bench and the counter
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
list=$out/files.f
{
  echo "-DFUNCTIONAL"
  echo "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for macro in $(jq -r '.macros[]' design.json); do
    echo "$sram/verilog/$macro.v"
  done
  echo "-v $cells/verilog/sg13g2_udp.v"
  echo "-v $cells/verilog/sg13g2_stdcell.v"
  echo "$netlist"
  echo "-I $bench_include"
  echo "$bench"
  echo "tests/power/macro_access.sv"
  echo "tests/power/macro_access_bind.sv"
} > "$list"

# Run the sustained test on the netlist at the sign-off's period, zero delay
log=$out/sim.log
echo "$label: $netlist, log in $log"
start=$(date +%s)
set +e
poppy sim -f "$list" --top wellfleet_fec_tb --top macro_access_bind --timescale 1ns/1ps -nospecify \
  --threads "$threads" --build-threads "$threads" -initreg random:1 --seed 1 \
  +test=sustained "+cases=$source_dir/tests/cases" +period_ns=11.43 "+access_from_ns=$from" "+access_to_ns=$to" \
  > "$log" 2>&1
status=$?
set -e
echo "$label: simulation took $(( $(date +%s) - start )) s"
grep -h "^FIGURE peak\|^BENCH" "$log" || true
[ "$status" -eq 0 ] || { tail -5 "$log"; fail "the simulation ended with status $status"; }
grep -q "^BENCH PASS" "$log" || fail "the bench did not pass"
echo "$label: $(grep -c '^MACRO ACCESS' "$log") macros counted"
