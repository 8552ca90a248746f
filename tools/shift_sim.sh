#!/usr/bin/env bash
# Scan shift workload simulation
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${SHIFT_NETLIST:?netlist}
out=${SHIFT_SIM_DIR:?simulation folder}
patterns=${SHIFT_PATTERNS:-5}
load_patterns=${SHIFT_LOAD_PATTERNS:-1}
seed=${SHIFT_SEED:-1}
start_state=${SHIFT_REGISTER_START:-random}
threads=${THREADS:-4}
label="shift sim"

fail() {
  echo "$label: $*"
  echo "$label: FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "$netlist is missing"
rm -rf "$out"
mkdir -p "$out"

# Trace the chains, for their length and the flops that activity extraction reads
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
libraries=(--liberty "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $(jq -r '.macros[]' design.json); do
  libraries+=(--liberty "$sram/lib/${macro}_typ_1p20V_25C.lib")
done
echo "$label: tracing the scan chains in $netlist"
python3 tests/scan/scan_chains.py "$netlist" "${libraries[@]}" --chains "${SCAN_CHAINS:-8}" \
  --plusargs "$out/chains.args" --order "$out/chains.order" > "$out/chains.log" 2>&1 \
  || { tail -5 "$out/chains.log"; fail "the chains could not be traced"; }
grep -h "scan flops" "$out/chains.log"
read -r -d '' -a chain_args < "$out/chains.args" || true

# List sources: the kit's functional memory and cell models, the netlist and the bench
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
  echo "tests/shift/shift_tb.sv"
  for file in ${SHIFT_SIM_FILES:-}; do
    echo "$file"
  done
} > "$list"
tops=(--top shift_tb)
for top in ${SHIFT_SIM_TOPS:-}; do
  tops+=(--top "$top")
done

# Start every flip-flop and latch at a random value, as at power-up, drawn from the run's seed. From unknown
# starts, the partly loaded chains of the first pattern write words with unknown bits into the memories
# (about 30 of every 2048), and their reads spread unknowns through every later pattern.
case $start_state in
  random) options=(-initreg "random:$seed") ;;
  unknown)
    echo "$label: registers start unknown on purpose"
    options=() ;;
  *) fail "unknown register start $start_state" ;;
esac

# Simulate in four states with zero delay. Every net then settles once at each clock edge, so a change in
# the dump is a functional toggle and no glitch is counted.
plusargs=("+seed=$seed" "+patterns=$patterns" "+load_patterns=$load_patterns" "+windows=$out/windows.txt"
          "+dump=$out/shift.vcd" "${chain_args[@]}")
if [ -n "${SHIFT_PLUSARGS:-}" ]; then
  read -r -a extra <<< "$SHIFT_PLUSARGS"
  plusargs+=("${extra[@]}")
fi
log=$out/sim.log
echo "$label: $patterns patterns, seed $seed, registers start $start_state, log in $log"
start=$(date +%s)
set +e
poppy sim -f "$list" "${tops[@]}" --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" \
  "${options[@]}" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered -E "^shift:|^SHIFT"
status=${PIPESTATUS[0]}
set -e
echo "$label: simulation took $(( $(date +%s) - start )) s"

# The bench must reach its end
if [ "$status" -ne 0 ] || ! grep -q "^SHIFT DONE" "$log"; then
  grep -iE "error|fatal" "$log" | head -10 || true
  fail "the simulation did not run to its end"
fi
[ -s "$out/shift.vcd" ] || fail "the simulation wrote no dump"
echo "$label: dump $out/shift.vcd, $(du -m "$out/shift.vcd" | cut -f1) MB"
echo "$label: PASS"
