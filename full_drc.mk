# Full DRC on the tape-out GDS

FULL_DRC_SETS = rev2
FULL_DRC_DIR ?= build/full_drc
# With eight cores the extra rules run in six parts beside the main rules' parts. On ECO 4's main block
# that took 59 minutes and 17.5 GB, against 93 minutes and 11.4 GB at two cores on ECO 3's.
FULL_DRC_CORES ?= 8

# Release 2.0's main block, revision 2. ECO 4's layouts ran the full DRC in release 1.6, and their GDS
# files are now compared with that release's sums.
FULL_DRC_CONFIG_rev2 = signoff/$(DESIGN_NAME)_rev2_full_drc.toml
FULL_DRC_GDS_rev2 = $(REV2_LAYOUT)/$(DESIGN_NAME).gds
FULL_DRC_RUN_rev2 ?= $(FULL_DRC_DIR)/rev2/run

FULL_DRC_CONFIG_eco4 = signoff/$(DESIGN_NAME)_eco4_full_drc.toml
FULL_DRC_GDS_eco4 = build/flow/eco4_final/$(DESIGN_NAME).gds
FULL_DRC_RUN_eco4 ?= $(FULL_DRC_DIR)/eco4/run

FULL_DRC_CONFIG_compact-eco4 = signoff/$(DESIGN_NAME)_compact_eco4_full_drc.toml
FULL_DRC_GDS_compact-eco4 = build/compact/flow/eco4_final/$(DESIGN_NAME).gds
FULL_DRC_RUN_compact-eco4 ?= $(FULL_DRC_DIR)/compact-eco4/run

# The GDS sums of each layout: revision 2's tie the full DRC, the sign-off and the hand-off together, ECO 4's tie
# the sign-off and the derivative's hand-off to release 1.6's recorded sums, and ECO 3's tie its sign-off to
# release 1.4's
GDS_SUMS_SETS = eco3 compact-eco3 eco4 compact-eco4 rev2
GDS_SUMS_GDS_eco3 = build/flow/eco3_final/$(DESIGN_NAME).gds
GDS_SUMS_SIGNOFF_eco3 ?= $(ECO3_SIGNOFF_DIR)
GDS_SUMS_RELEASE_eco3 = signoff/release-1.4.sha256
GDS_SUMS_GDS_compact-eco3 = build/compact/flow/eco3_final/$(DESIGN_NAME).gds
GDS_SUMS_SIGNOFF_compact-eco3 ?= $(COMPACT_ECO3_SIGNOFF_DIR)
GDS_SUMS_RELEASE_compact-eco3 = signoff/release-1.4.sha256
GDS_SUMS_GDS_eco4 = $(FULL_DRC_GDS_eco4)
GDS_SUMS_SIGNOFF_eco4 ?= $(ECO4_SIGNOFF_DIR)
GDS_SUMS_RELEASE_eco4 = signoff/release-1.6.sha256
GDS_SUMS_GDS_compact-eco4 = $(FULL_DRC_GDS_compact-eco4)
GDS_SUMS_SIGNOFF_compact-eco4 ?= $(COMPACT_ECO4_SIGNOFF_DIR)
GDS_SUMS_HANDOFF_compact-eco4 ?= $(call handoff_dir,compact_eco4)
GDS_SUMS_RELEASE_compact-eco4 = signoff/release-1.6.sha256
GDS_SUMS_GDS_rev2 = $(FULL_DRC_GDS_rev2)
GDS_SUMS_FULL_rev2 = $(FULL_DRC_RUN_rev2)
GDS_SUMS_SIGNOFF_rev2 ?= $(REV2_SIGNOFF_DIR)
GDS_SUMS_HANDOFF_rev2 ?= $(call handoff_dir,rev2)

# A dry run runs the lines that call make, so it writes no verdict over a real run's
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
FULL_DRC_VERDICT_FILE = /dev/null
else
FULL_DRC_VERDICT_FILE = $(FULL_DRC_RUN_$*)/verdict.txt
endif

.PHONY: full-drc gds-sums $(addprefix full-drc-,$(FULL_DRC_SETS)) $(addprefix full-drc-verdict-,$(FULL_DRC_SETS)) \
        $(addprefix gds-sums-,$(GDS_SUMS_SETS))

full-drc: $(addprefix full-drc-,$(FULL_DRC_SETS))

# Run the drc check alone with the extra rules. The layout is not rebuilt here, so build it first. The
# sign-off command reads the GDS in place, so its sum is taken before and after the run.
$(addprefix full-drc-,$(FULL_DRC_SETS)): full-drc-%: check-tools
	@gds=$(FULL_DRC_GDS_$*); run=$(FULL_DRC_RUN_$*); \
	test -f $$gds || { echo "full-drc-$*: FAIL, $$gds is missing"; exit 1; }; \
	before=$$(sha256sum < $$gds | cut -d' ' -f1); \
	echo "full-drc-$*: the kit's extra rules on $$gds (sha256 $$before), into $$run"; \
	mkdir -p $$run; \
	start=$$(date +%s); \
	set -o pipefail; $(SIGNOFF) run $(FULL_DRC_CONFIG_$*) --only drc -j $(FULL_DRC_CORES) --out $$run 2>&1 | tee $$run.log; \
	status=$$?; \
	end=$$(date +%s); \
	after=$$(sha256sum < $$gds | cut -d' ' -f1); \
	{ echo "gds: $$gds"; echo "gds_sha256_before: $$before"; echo "gds_sha256_after: $$after"; \
	  echo "exit: $$status"; echo "seconds: $$((end - start))"; } > $$run/full_drc.txt
	@set -o pipefail; $(MAKE) --no-print-directory full-drc-verdict-$* | tee $(FULL_DRC_VERDICT_FILE)

# Judge a full-DRC run from its report. It passes only where the drc check passed with 0 markers, the
# extra rules ran, and the GDS that the report names is the file summed before and after.
$(addprefix full-drc-verdict-,$(FULL_DRC_SETS)): full-drc-verdict-%:
	@run=$(FULL_DRC_RUN_$*); report=$$run/report.json; record=$$run/full_drc.txt; gds=$(FULL_DRC_GDS_$*); \
	for file in $$report $$record; do \
	  test -f $$file || { echo "full-drc-$*: FAIL, $$file is missing"; exit 1; }; \
	done; \
	check=$$(jq -r '.checks.drc.status // "missing"' $$report); \
	markers=$$(jq -r '.checks.drc.figures.drc_violations.value // "missing"' $$report); \
	rules=$$(jq -r '.checks.drc.items[]? | select(.name == "deck") | .text' $$report | sed -n 's/^ran \([0-9][0-9]*\) KLayout rules.*/\1/p'); \
	skipped=$$(jq -r '.checks.drc.notes[]? | select(test("extra rules"))' $$report); \
	seconds=$$(jq -r '.checks.drc.seconds // "missing"' $$report); \
	read_sum=$$(jq -r --arg gds "$$gds" '.inputs[$$gds] // "missing"' $$report); \
	before=$$(sed -n 's/^gds_sha256_before: //p' $$record); \
	after=$$(sed -n 's/^gds_sha256_after: //p' $$record); \
	exit_code=$$(sed -n 's/^exit: //p' $$record); \
	wall=$$(sed -n 's/^seconds: //p' $$record); \
	echo "full-drc-$*: GDS $$gds"; \
	echo "full-drc-$*:   sha256 before the run  $${before:-missing}"; \
	echo "full-drc-$*:   sha256 after the run   $${after:-missing}"; \
	echo "full-drc-$*:   sha256 in report.json  $$read_sum"; \
	echo "full-drc-$*: drc check $$check, $${rules:-unknown} rules, $$markers markers, $$seconds s in the check, $${wall:-unknown} s in all"; \
	test -z "$$skipped" || echo "full-drc-$*: $$skipped"; \
	reasons=""; \
	add_reason() { reasons="$${reasons:+$$reasons, }$$1"; }; \
	[ "$$check" = pass ] || add_reason "drc check $$check"; \
	[ "$$markers" = 0 ] || add_reason "$$markers markers"; \
	[ -n "$$rules" ] || add_reason "no count of rules"; \
	[ -z "$$skipped" ] || add_reason "extra rules left out"; \
	[ "$$exit_code" = 0 ] || add_reason "sign-off exit $${exit_code:-missing}"; \
	[ -n "$$before" ] && [ "$$before" = "$$after" ] || add_reason "GDS changed or unread"; \
	[ "$$read_sum" = "$$before" ] || add_reason "report names another GDS"; \
	if [ -z "$$reasons" ]; then \
	  echo "full-drc-$*: PASS"; \
	else \
	  echo "full-drc-$*: FAIL, $$reasons"; exit 1; \
	fi

# Compare two GDS files with the dates of the library and structure headers blanked. The sign-off writes
# its checked copy with the time of writing there, so two runs never match byte for byte, while every other
# byte must.
define GDS_COMPARE
import sys
first, second = (bytearray(open(path, "rb").read()) for path in sys.argv[1:3])
if len(first) != len(second):
    sys.exit(f"different, {len(first)} and {len(second)} bytes")
offset = 0
dates = 0
while offset + 4 <= len(first):
    length = int.from_bytes(first[offset:offset + 2], "big")
    record = first[offset + 2]
    if length < 4:
        sys.exit(f"no GDS record at byte {offset} of {sys.argv[1]}")
    if record in (0x01, 0x05):
        first[offset + 4:offset + length] = bytes(length - 4)
        second[offset + 4:offset + length] = bytes(length - 4)
        dates += 1
    offset += length
    if record == 0x04:
        break
else:
    sys.exit(f"no end of library in {sys.argv[1]}")
same = first == second
print(f"{'equal' if same else 'different'}, with the dates of {dates} headers blanked")
sys.exit(0 if same else 1)
endef
export GDS_COMPARE

# Tie the GDS files together: for revision 2, the file that the full DRC read, the file that the sign-off read,
# the hand-off set's file and the checked copy that each DRC deck read; for ECO 3 and ECO 4, the sign-off's
# file, the derivative's hand-off file and the recorded sum of the release that first signed the layout off
gds-sums:
	@status=0; \
	for set in $(GDS_SUMS_SETS); do \
	  $(MAKE) --no-print-directory gds-sums-$$set || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "gds-sums: PASS"; else echo "gds-sums: FAIL"; fi; \
	exit $$status

$(addprefix gds-sums-,$(GDS_SUMS_SETS)): gds-sums-%:
	@gds=$(GDS_SUMS_GDS_$*); full=$(GDS_SUMS_FULL_$*); signoff_run=$(GDS_SUMS_SIGNOFF_$*); handoff=$(GDS_SUMS_HANDOFF_$*); \
	release=$(GDS_SUMS_RELEASE_$*); \
	sum_of() { test -f "$$1" && sha256sum < "$$1" | cut -d' ' -f1; }; \
	input_sum() { test -f "$$1" && jq -r --arg gds "$$gds" '.inputs[$$gds] // empty' "$$1"; }; \
	echo "gds-sums-$*: $$gds"; \
	entries=("sign-off's input=$$(input_sum $$signoff_run/report.json)"); \
	echo "gds-sums-$*:   sign-off's input         $$(input_sum $$signoff_run/report.json || true)  ($$signoff_run/report.json)"; \
	if [ -n "$$full" ]; then \
	  entries+=("full DRC's input=$$(input_sum $$full/report.json)"); \
	  echo "gds-sums-$*:   full DRC's input         $$(input_sum $$full/report.json || true)  ($$full/report.json)"; \
	fi; \
	if [ -n "$$handoff" ]; then \
	  manifest_sum=$$(test -f $$handoff/manifest.txt && awk '$$2 == "$(DESIGN_NAME).gds" { print $$1 }' $$handoff/manifest.txt); \
	  entries+=("hand-off manifest=$$manifest_sum" "hand-off file=$$(sum_of $$handoff/$(DESIGN_NAME).gds)"); \
	  echo "gds-sums-$*:   hand-off manifest        $$manifest_sum  ($$handoff/manifest.txt)"; \
	  echo "gds-sums-$*:   hand-off file            $$(sum_of $$handoff/$(DESIGN_NAME).gds || true)  ($$handoff/$(DESIGN_NAME).gds)"; \
	fi; \
	if [ -n "$$release" ]; then \
	  reference=$$(test -f $$release && awk -v path=$$gds '$$2 == path { print $$1 }' $$release); \
	  echo "gds-sums-$*:   recorded release         $$reference  ($$release)"; \
	else \
	  reference=$$(input_sum $$full/report.json); \
	fi; \
	differs=""; \
	[[ "$$reference" =~ ^[0-9a-f]{64}$$ ]] || differs="no reference sum"; \
	for entry in "$${entries[@]}"; do \
	  [ "$${entry#*=}" = "$$reference" ] || differs="$${differs:+$$differs, }$${entry%%=*}"; \
	done; \
	if [ -n "$$full" ]; then \
	  full_checked=$$(sum_of $$full/drc/checked.gds); signoff_checked=$$(sum_of $$signoff_run/drc/checked.gds); \
	  if [ -n "$$full_checked" ] && [ -n "$$signoff_checked" ]; then \
	    echo -n "gds-sums-$*:   checked.gds compared: "; \
	    python3 -c "$$GDS_COMPARE" $$full/drc/checked.gds $$signoff_run/drc/checked.gds || differs="$${differs:+$$differs, }checked.gds"; \
	  else \
	    differs="$${differs:+$$differs, }checked.gds"; \
	  fi; \
	fi; \
	if [ -z "$$differs" ]; then \
	  echo "gds-sums-$*: PASS, every sum listed is $$reference"; \
	else \
	  echo "gds-sums-$*: FAIL, missing or different: $$differs"; exit 1; \
	fi
