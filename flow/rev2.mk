# Revision 2 settings

# These go over the main block's settings (flow/config.mk) when make runs with VARIANT=rev2, and the same
# flow scripts read them. The outline, pins, macro placement and grid are release 1.0's.
export FLOW_DIR = build/rev2/flow

# Design: revision 2's file list
RTL_FILES := $(shell jq -r '.files[]' design_rev2.json)

# Synthesis reads the kit's slow Liberty, as release 1.0's does. Layout times and repairs with the
# sign-off's cell Liberty and the kit's SRAM Liberty, whose output capacitance limits the timer reads.
export SYNTH_LIB_FILES := $(SLOW_LIB_FILES)
sram_libs = $(foreach macro,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(1).lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_libs,fast_1p32V_m55C)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_libs,typ_1p20V_25C)

# Reset tree behind u_clk_reset_sync: the synchronizer moves to the middle of its loads once they are
# placed, and the tree builder spreads its output over them after the clock tree's repairs, at most
# RESET_TREE_FANOUT loads a buffer
export RESET_TREE_FANOUT = 8
export RESET_TREE_BUFFERS = sg13g2_buf_8 sg13g2_buf_16

# The macros' clock lands this far ahead of the registers' mean latency, as on the derivative. With the test
# clock pins on the macro branch the registers' tree is faster, and with an aim of 0.3 ns the macros landed
# 0.380 ns ahead at the slow corner and the skew over every leaf came to 0.620 ns (run rev2-4).
export MACRO_CLOCK_OFFSET = 0.2

# Clock entry
export CTS_ENTRY_BUFFER = sg13g2_buf_16

# The SRAMs' A_BIST_CLK pins end on the macro branch, each on its A_CLK's net. The clock tree stage reads
# its wire values through flow/rev2_test_clock.tcl, which sets those pins aside before the tree and joins
# them once the macro branch stands. The script's hash is a setting of the stage, so that a change reruns it.
export CTS_RC_FILE := $(SETRC_FILE)
CTS_TEST_CLOCK_SCRIPT := flow/rev2_test_clock.tcl $(firstword $(shell sha256sum flow/rev2_test_clock.tcl))
$(FLOW_DIR)/cts/$(DESIGN_NAME).odb: private export SETRC_FILE = flow/rev2_test_clock.tcl

# Timed inputs whose pin nets would carry more than this, in pF, get a buffer at the pin
export PORT_NET_CAP = 0.03
export PORT_PIN_BUFFER = sg13g2_buf_8

# Noise cures on the routed layout, by rounds from the hold repair's layout. The flow built the tree.
export ECO3_START = eco
export ECO3_REBUILD_TREE = 0

# The tree's upper nets cross the macro columns on Metal5. With repeaters every 500 um, a run of up to
# 1,000 um took a single repeater next to its loads, which left the run itself as long as before, and
# the same net was named in every round. Every 300 um splits such runs.
override export ECO3_RUN_SPAN = 300

# The read buses are routed in this flow, so the cured nets may use Metal4 and Metal5 in the spine and
# the channel. Held to Metal2 and Metal3 there, a net from the channel to the spine must go round the
# column between them through a 40 um gap between macro rows, and it stayed named round after round.
export ECO3_CORRIDOR_LAYERS =

# Pictures. The routed one is drawn from the last stage (rev2.mk), so the flow's final stage, which
# revision 2 does not use, draws into its own folder.
PLACED_PICTURE = runs/rev2_placed.png
ROUTED_PICTURE = $(FLOW_DIR)/final/routed.png
REV2_PICTURE = runs/rev2_routed.png

# Sign-off
SIGNOFF_CONFIG = signoff/wellfleet_fec_rev2.toml
SIGNOFF_DIR = build/signoff/wellfleet_fec-rev2
