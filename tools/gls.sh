#!/usr/bin/env bash
# Timed gate-level simulation of a routed netlist
set -euo pipefail
cd "$(dirname "$0")/.."

test_name=${1:?test: traffic, scan or memory}
corner=${2:?corner: slow, typ or fast}
mode=${3:-checked}
netlist=${GLS_NETLIST:?netlist}
sdf=${GLS_SDF:?SDF of the corner}
timing=${GLS_TIMING:?clock arrivals of the corner}
bounds=${GLS_BOUNDS:?reset-to-output bounds of the corner}
out=${GLS_OUT:?run folder}
cases=${GLS_CASES:-}
seed=${GLS_SEED:-1}
threads=${THREADS:-4}
label="gls $test_name $corner"
failures=0

fail() {
  echo "$label: FAIL, $*"
  echo "$label: FAIL"
  exit 1
}

miss() {
  echo "$label: FAIL, $*"
  failures=$((failures + 1))
}

# Stop at once on a missing input
for file in "$netlist" "$sdf" "$timing" "$bounds"; do
  [ -f "$file" ] || fail "$file is missing"
done
case $corner in
  slow) delays=max ;;
  typ) delays=typ ;;
  fast) delays=min ;;
  *) fail "no SDF delays are chosen for corner $corner" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# List sources: the kit's SRAM models with their timing checks, the cell models, the netlist and the bench.
# GLS_SRAM_CORE takes another copy of the SRAM core, and GLS_EXTRA_FILES go ahead of it.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
list=$out/files.f
{
  for file in ${GLS_EXTRA_FILES:-}; do
    echo "$file"
  done
  echo "${GLS_SRAM_CORE:-$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v}"
  for macro in $(jq -r '.macros[]' design.json); do
    echo "$sram/verilog/$macro.v"
  done
  echo "-v $cells/verilog/sg13g2_udp.v"
  echo "-v $cells/verilog/sg13g2_stdcell.v"
  echo "$netlist"
  echo "tests/gls/gls_tb.sv"
} > "$list"

# Trace each reset through the netlist to the flip-flops, latches and SRAM pins that it clears or drives, and
# write the monitor of the synchronizers' release edges. Scan test bypasses the synchronizers.
resets=$(jq -r '.reset, .more_resets[]? | select(.active != "low") | .port' design.json)
[ -z "$resets" ] || fail "reset $resets is not active low"
resets=$(jq -r '.reset.port, .more_resets[]?.port' design.json)
reach_options=(--constant test_mode=0 --constant scan_en=0)
if [ "$test_name" = scan ]; then
  reach_options=(--constant test_mode=1 --constant scan_en=1 --bypassed)
fi
reach_libraries=(--liberty "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in $(jq -r '.macros[]' design.json); do
  reach_libraries+=(--liberty "$sram/lib/${macro}_typ_1p20V_25C.lib")
done
echo "$label: tracing $(echo $resets) in $netlist"
# shellcheck disable=SC2086
python3 tests/gls/reset_reach.py "$netlist" "$out/reach.txt" "$out/reset_monitor.sv" "${reach_libraries[@]}" \
  --resets $resets "${reach_options[@]}" > "$out/reach.log" 2>&1 \
  || { tail -5 "$out/reach.log"; fail "the resets could not be traced"; }
grep -E " -> |by clock" "$out/reach.log" | sed "s/^gls reset reach: /$label: /" || true
echo "$out/reset_monitor.sv" >> "$list"

# Give the bench its test's inputs
plusargs=("+test=$test_name" "+corner=$corner" "+windows=$out/windows.txt" "+releases=$out/releases.txt")
read -r -d '' -a arrivals < "$timing" || true
plusargs+=("${arrivals[@]}")
read -r -d '' -a limits < "$bounds" || true
plusargs+=("${limits[@]}")
if [ "$test_name" = traffic ]; then
  [ -f "$cases/gls.cfg" ] || fail "no case in '$cases'"
  plusargs+=("+cases=$cases")
elif [ "$test_name" = scan ]; then
  libraries=(--liberty "$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
  for macro in $(jq -r '.macros[]' design.json); do
    libraries+=(--liberty "$sram/lib/${macro}_typ_1p20V_25C.lib")
  done
  echo "$label: tracing the scan chains in $netlist"
  python3 tests/scan/scan_chains.py "$netlist" "${libraries[@]}" --chains "${SCAN_CHAINS:-8}" \
    --plusargs "$out/chains.args" --order "$out/chains.order" > "$out/chains.log" 2>&1 \
    || { tail -5 "$out/chains.log"; fail "the chains could not be traced"; }
  read -r -d '' -a chain_args < "$out/chains.args" || true
  plusargs+=("${chain_args[@]}")
fi

# Annotate the canary with a setup limit that its one data change breaks
canary=$out/canary.sdf
cat > "$canary" <<'EOF'
(DELAYFILE
 (SDFVERSION "3.0")
 (DESIGN "gls_tb")
 (DIVIDER .)
 (TIMESCALE 1ns)
 (CELL
  (CELLTYPE "sg13g2_dfrbpq_1")
  (INSTANCE timing_canary)
  (TIMINGCHECK
   (SETUP (posedge D) (posedge CLK) (0.5:0.5:0.5))
  )
 )
)
EOF

# Leave out the scan data pins' checks in the functional runs. scan_en holds every flip-flop on its D pin there,
# as the functional constraints' case analysis does, but the kit's models check SCD whatever scan_en is, and
# the first cfg_clk flip-flop of a chain takes its SCD from the lockup latch, which follows clk.
if [ "$test_name" != scan ]; then
  awk '$1 ~ /^\((SETUP|HOLD)$/ && $2 ~ /^\((posedge|negedge)$/ && $3 ~ /^SCD\)$/ { left++; next } { print }
       END { print "'"$label"': " left + 0 " scan data checks left out of the SDF" > "/dev/stderr" }' \
    "$sdf" > "$out/functional.sdf"
  sdf=$out/functional.sdf
fi

# Simulate with the corner's delays and every timing check of the SDF, negative limits included. Violations
# are reported, not turned into unknowns, and judged below. GLS_STOP_AFTER ends a run behind that many
# reported violations, and GLS_END_AT at that time in ps.
options=(-sdf_mtm "$delays" -neg_tchk -tchk_report "$out/violations.tsv" -initreg "random:$seed")
if [ "$test_name" = memory ]; then
  options+=(-D GLS_MEMORY_TEST)
fi
if [ -n "${GLS_STOP_AFTER:-}" ]; then
  options+=(-tchk_report_limit "$GLS_STOP_AFTER")
fi
if [ -n "${GLS_END_AT:-}" ]; then
  options+=(-timeout "$GLS_END_AT")
fi
case $mode in
  checked) options+=(-sdf "$delays:gls_tb.dut=$sdf") ;;
  probe)
    echo "$label: probe run, data changes are listed and not judged"
    options+=(-sdf "$delays:gls_tb.dut=$sdf") ;;
  nochecks)
    echo "$label: timing checks turned off on purpose"
    options+=(-sdf "$delays:gls_tb.dut=$sdf" +notimingchecks) ;;
  nosdf) echo "$label: the design's SDF left out on purpose" ;;
  *) fail "unknown mode $mode" ;;
esac
options+=(-sdf "$delays:gls_tb=$canary")
read -r -a extra <<< "${GLS_EXTRA_ARGS:-}"
options+=("${extra[@]}")
log=$out/sim.log
echo "$label: $netlist with $sdf ($delays delays), log in $log"
start=$(date +%s)
set +e
poppy sim -f "$list" --top gls_tb --top gls_reset_monitor --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
  "${options[@]}" "${plusargs[@]}" 2>&1 | tee "$log" | grep --line-buffered -E "^gls:|^GLS"
status=${PIPESTATUS[0]}
set -e
echo "$label: simulation took $(( $(date +%s) - start )) s"

# The bench's own verdict. A probe run may end at its limit of reported violations before the bench ends.
stopped=$(grep -oE "stopped at time [0-9]+: [0-9]+ report rows" "$log" || true)
if [ -n "$stopped" ]; then
  echo "$stopped" | awk -v label="$label" '{ print label ": timing checks stopped the run at " $4 + 0 " ps, behind " $5 " reported violations" }'
fi
# A run that reaches its end time exits 1 with its summary of checks and no error of its own
ended_early=${stopped:+1}
if [ -n "${GLS_END_AT:-}" ] && [ "$status" -eq 1 ] && grep -q "^\[tchk\] timing checks" "$log" \
    && ! grep -qE "^GLS (PASS|FAIL)|^poppy: error" "$log"; then
  echo "$label: the run ended at its end time, $GLS_END_AT ps"
  ended_early=1
fi
if [ "$status" -ne 0 ] || ! grep -q "^GLS PASS" "$log"; then
  if [ "$mode" = probe ] && [ -n "$stopped" ] && ! grep -q "^gls: ERROR" "$log"; then
    echo "$label: the bench had no error before the stop"
  else
    grep -iE "error|fatal" "$log" | grep -v "^gls:" | head -10 || true
    miss "the bench did not pass"
  fi
fi

# Every entry of the design's SDF must be applied, but for the wires that end at the block's output ports,
# which the simulator leaves to the bench. They are under 2 ps.
port_wires=$(awk '$1 == "(INTERCONNECT" && $3 !~ /[.\/]/' "$sdf" | wc -l)
annotation=$(grep -F "[sdf] $sdf (" "$log" || true)
if [ -z "$annotation" ]; then
  miss "the simulator reports no annotation of $sdf"
else
  echo "$label: annotation ${annotation#*: }" | cut -c1-300
  echo "$annotation" | awk -v label="$label" -v port_wires="$port_wires" '
    {
      if (!match($0, /cells [0-9]+\/[0-9]+ matched \(0 not found, 0 CELLTYPE mismatch\)/)) {
        print label ": cells of the SDF are missing in the netlist"; bad = 1
      } else {
        split(substr($0, RSTART + 6), cell, /[\/ ]/)
        if (cell[1] != cell[2]) { print label ": " cell[2] - cell[1] " cells of the SDF are not matched"; bad = 1 }
      }
      n = split("IOPATH INTERCONNECT/PORT TIMINGCHECK", kind, " ")
      for (i = 1; i <= n; i++) {
        if (!match($0, kind[i] " [0-9]+ \\([0-9]+ applied")) { print label ": unparsed annotation report, no " kind[i]; bad = 1; continue }
        split(substr($0, RSTART + length(kind[i]) + 1), value, /[ (]+/)
        if (value[1] - value[2] != (kind[i] == "INTERCONNECT/PORT" ? port_wires : 0)) {
          print label ": " value[1] - value[2] " of " value[1] " " kind[i] " entries not applied"; bad = 1
        }
        if (kind[i] == "TIMINGCHECK" && value[1] == 0) { print label ": the SDF holds no timing checks"; bad = 1 }
      }
      if (!match($0, /, 0 unresolved\)/)) { print label ": unresolved INTERCONNECT entries"; bad = 1 }
      if (!match($0, /parse errors 0/)) { print label ": the SDF has parse errors"; bad = 1 }
      if (match($0, /[0-9]+ partial, [0-9]+ not,/)) {
        split(substr($0, RSTART), value, /[ ,]+/)
        if (value[3] != 0) { print label ": " value[3] " instances have no annotation"; bad = 1 }
      }
    }
    END { exit bad }' || miss "the SDF was not fully annotated"
fi

# The canary's violation shows that the simulator applied the checks
canary_at=$(awk '$1 == "canary" { print $2 }' "$out/windows.txt" 2>/dev/null || true)
if [ ! -f "$out/violations.tsv" ] || [ -z "$canary_at" ]; then
  miss "the simulator wrote no violation report, or the bench no canary time"
elif ! awk -F'\t' -v at="$canary_at" '$2 == "gls_tb.timing_canary" && $4 == "$setup" && $5 == at { found = 1 }
    END { exit !found }' "$out/violations.tsv"; then
  miss "the canary's setup violation at $canary_at ps is not reported, so the simulator applied no timing checks"
fi

# Judge the design's violations. A listed synchronizer stage is exempt for the checks that its line names. A
# reset's window runs from its assertion to its release where the reset clears a flip-flop itself, and to the
# edge at which a synchronizer's output rose again where the flip-flop is behind that synchronizer. It exempts
# the flip-flops, latches and SRAM pins that the reset clears or drives, and for two periods of the domain's
# clock after the assertion the data pins in that domain that the cleared outputs reach through logic. The
# first period of each clock is exempt too, since every register starts at a random value at time zero.
if [ ! -f "$out/violations.tsv" ]; then
  :
elif [ ! -f "$out/windows.txt" ] || [ ! -f "$out/releases.txt" ]; then
  miss "the bench wrote no reset times, or the monitor no release edges"
else
  set +e
  awk -F'\t' -v label="$label" -v checks="$out/checks.txt" -v ended_early="${ended_early:-0}" '
    BEGIN { for (i = 1; i < ARGC; i++) position[ARGV[i]] = i }
    { file = position[FILENAME] }
    file == 1 {
      if ($0 !~ /^#/ && NF >= 3) { stage[++stages] = $1; kinds[$1] = " " $2 " "; reason[$1] = $3 }
      next
    }
    file == 2 {
      split($0, field, " ")
      if (field[1] == "window") { source[++sources] = field[2]; reset[field[2]] = field[3]; domain[field[2]] = field[4]; kind[field[2]] = field[5] }
      else if (field[1] == "cleared" || field[1] == "driven") member[field[2], field[3]] = 1
      else if (field[1] == "behind") behind[field[2], field[3]] = 1
      else if (field[1] == "domain") clock_of[field[2]] = field[3]
      else { print label ": unparsed line of the reset trace: " $0; bad = 1 }
      next
    }
    file == 3 {
      split($0, field, " ")
      if (field[1] == "canary") next
      else if (field[1] == "period") period[field[2]] = field[3]
      else if (field[1] == "assert") { count = ++asserts[field[2]]; asserted[field[2], count] = field[3]; released[field[2], count] = -1 }
      else if (field[1] == "release" && asserts[field[2]]) released[field[2], asserts[field[2]]] = field[3]
      else { print label ": unparsed line of the bench reset times: " $0; bad = 1 }
      next
    }
    file == 4 {
      split($0, field, " ")
      if (field[1] != "release" || field[4] == "") { print label ": unparsed line of the release edges: " $0; bad = 1; next }
      count = ++rises[field[2]]; rise_edge[field[2], count] = field[3]; rise_at[field[2], count] = field[4]
      next
    }
    file == 5 && FNR == 1 {
      for (clock in period) if (shortest == "" || period[clock] + 0 < shortest + 0) shortest = period[clock]
      for (i = 1; i <= sources; i++) {
        name = source[i]
        if (!(domain[name] in period)) { print label ": the bench gives no period of " domain[name]; bad = 1 }
        for (k = 1; k <= asserts[reset[name]]; k++) {
          from = asserted[reset[name], k]; until = released[reset[name], k]
          if (until < 0) until = 1e18
          else if (kind[name] == "stage") {
            ends = ""
            for (r = 1; r <= rises[name]; r++) if (rise_at[name, r] + 0 > until + 0) { ends = rise_edge[name, r]; break }
            if (ends == "" && ended_early) ends = 1e18
            else if (ends == "") { print label ": no release edge of " name " after " reset[name] " rose at " until " ps"; bad = 1; ends = until }
            until = ends
          }
          window[++windows] = name; opens[windows] = from; closes[windows] = until
          settles[windows] = from + 2 * period[domain[name]]
          printf "%s: window of %s in %s through %s from %.0f to %s\n", label, reset[name], domain[name], name, from, \
            until < 1e18 ? sprintf("%.0f ps", until) : "the end of the run"
        }
      }
      next
    }
    file == 5 && (NF != 8 || $4 !~ /^\$[a-z]+$/ || $1 $5 $6 $7 !~ /^[0-9]+$/) {
      print label ": unparsed line of the violation report: " $0; bad = 1; next
    }
    file == 5 && $2 == "gls_tb.timing_canary" { print $1, "timing_canary", $4, $6, $5, $7, "canary" > checks; next }
    file == 5 {
      total++
      instance = $2; sub(/^gls_tb\.dut\./, "", instance); sub(/^\\/, "", instance)
      check = $4; sub(/^\$/, "", check)
      fires = $5 + 0 > $6 + 0 ? $5 + 0 : $6 + 0
      for (i = 1; i <= stages; i++) {
        if (index(instance, stage[i]) == 1 && (kinds[stage[i]] ~ / all / || index(kinds[stage[i]], " " check " "))) {
          synchronized[stage[i]]++
          print $1, instance, $4, $6, $5, $7, "synchronizer" > checks
          next
        }
      }
      verdict = ""
      for (j = 1; j <= windows && verdict == ""; j++) {
        name = window[j]
        if (((name, instance) in member) && fires >= opens[j] && fires <= closes[j]) verdict = name "/cleared"
      }
      for (j = 1; j <= windows && verdict == ""; j++) {
        name = window[j]
        if (((name, instance) in behind) && fires >= opens[j] && fires <= settles[j]) verdict = name "/behind"
      }
      if (verdict != "") {
        split(verdict, part, "/")
        exempt[reset[part[1]] " in " domain[part[1]]]++
        by_source[verdict]++
        print $1, instance, $4, $6, $5, $7, verdict > checks
        next
      }
      clock = instance in clock_of && clock_of[instance] in period ? clock_of[instance] : ""
      if (fires <= (clock != "" ? period[clock] : shortest) + 0) {
        started[clock != "" ? clock : "an unknown clock"]++
        print $1, instance, $4, $6, $5, $7, "start" > checks
        next
      }
      failed++
      print $1, instance, $4, $6, $5, $7, "judged" > checks
      if (failed <= 20) {
        times = $4 ~ /setup|hold/ ? "data at " $6 " ps, clock at " $5 : "reference at " $5 " ps, event at " $6
        print label ": violation " $4 " on " instance " (" $3 ") at " $1 " ps, " times " ps, limit " $7 " ps, short by " $8 " ps"
      }
    }
    END {
      for (i = 1; i <= stages; i++) if (synchronized[stage[i]]) print label ": " synchronized[stage[i]] " exempt on " stage[i] ", " reason[stage[i]]
      for (verdict in by_source) {
        split(verdict, part, "/")
        print label ": " by_source[verdict] " exempt " (part[2] == "cleared" ? "cleared or driven by " : "behind flip-flops cleared by ") part[1]
      }
      for (pair in exempt) print label ": " exempt[pair] " exempt in windows of " pair
      for (clock in started) print label ": " started[clock] " exempt in the first period of " clock
      print label ": " total + 0 " violations in the design, " failed + 0 " judged outside the exemptions"
      exit bad ? 2 : failed > 0
    }' tests/gls/synchronizers.txt "$out/reach.txt" "$out/windows.txt" "$out/releases.txt" "$out/violations.tsv"
  status=$?
  set -e
  if [ "$status" -eq 1 ] && [ "$mode" != probe ]; then
    miss "timing violations outside the exemptions"
  elif [ "$status" -gt 1 ]; then
    miss "the violations could not be judged"
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "$label: FAIL"
  exit 1
fi
echo "$label: PASS"
