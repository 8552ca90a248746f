# Compact derivative settings

# These go over the main block's settings (flow/config.mk) when make runs with VARIANT=compact, and the
# same flow scripts read them
export FLOW_DIR = build/compact/flow

# Design: release 1.0's RTL with ECO 1's carrier table patch, from the patched copy that ECO 1 makes
RTL_FILES := $(addprefix build/eco1/src/,$(shell jq -r '.files[]' design.json))
SYNTH_SOURCE = build/eco1/source.done

# Synthesis reads the kit's slow Liberty, as the main block's does. Layout times and repairs with the
# sign-off's cell Liberty and the kit's SRAM Liberty. The platform's SRAM views give the output pins'
# capacitance limit in farads, which the timer reads as zero, so that repair would keep only the
# smallest cell at each SRAM output.
export SYNTH_LIB_FILES := $(SLOW_LIB_FILES)
sram_libs = $(foreach macro,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(1).lib)
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call sram_libs,slow_1p08V_125C)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call sram_libs,fast_1p32V_m55C)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call sram_libs,typ_1p20V_25C)

# Floorplan
# The outline is derived from the first synthesized netlist at 65% utilization and 1:1 on the die, with
# release 1.0's margins of 20.16 um west and east, 22.68 um south and 60.48 um north
export CORE_UTILIZATION = 65
export CORE_ASPECT_RATIO = 1.0
export DIE_AREA =
export CORE_AREA =
export CORE_MARGINS = 20.16 22.68 20.16 60.48

# Macros
# The delay-line stack keeps its columns, spine and channel and stands against the north edge of the
# core, so that the decoder chain has the band south of it, next to the clock entry and the register
# port. The east band's memories stand on the core's south edge beside the decoder band's east end,
# from the Viterbi decoder's up to the carrier-order buffer's. The carrier-order buffer is 336 um wide
# turned, more than the band has, so it stands upright with its pins north, towards the free end of
# the band.
export MACRO_STACK_FRACTION = 1.0
export MACRO_EAST_BASE = core
export MACRO_EAST_STACK = RM_IHPSG13_1P_256x64_c2_bm_bist u_viterbi R90 \
                          RM_IHPSG13_1P_512x32_c2_bm_bist u_byte_deint R90 \
                          RM_IHPSG13_1P_512x16_c2_bm_bist u_rs_decoder R90 \
                          RM_IHPSG13_1P_1024x16_c2_bm_bist u_carrier_order R180
export MACRO_FLAT = u_carrier_order.*

# Power grid
# Sized for 1.25 times the derivative's measured peak of 27.2 mW, 28.3 mA a rail. The decoder band
# draws most of it at the south end of the straps, 2.8 mm from the taps, and with release 1.0's grid
# the drop there was 1.99% at 1.25 times peak. The TopMetal1 straps run unbroken only in the spine, the
# channel and the bands, so four times as many TopMetal2 ties hand the current between them and the
# straps over each macro. The ties stay 4 um wide, under the width at which the 5 um spacing applies.
# Twice as wide straps over the macros add a little. The core straps keep their width, since a wider
# strap's via stacks close Metal2 to Metal5 tracks in every row it crosses.
export PDN_TM2_PITCH = 45.0
export PDN_MACRO_WIDTH = 12.0
export PDN_MACRO_SPARSE_WIDTH = 20.0

# Placement
# The macros' clock lands this far ahead of the registers' mean latency. The skew budget counts the
# macros' pins, and with 0.3 ns the routed skew came within 0.02 ns of it.
export MACRO_CLOCK_OFFSET = 0.2

# Reset tree behind u_clk_reset_sync: the synchronizer moves to the middle of its loads once they are
# placed, and the tree builder spreads its output over them after the clock tree's repairs, at most
# RESET_TREE_FANOUT loads a buffer, from the buffers listed (the last at the root)
export RESET_TREE_FANOUT = 8
export RESET_TREE_BUFFERS = sg13g2_buf_8 sg13g2_buf_16

# Clock tree
# A strong buffer beside the clk pin drives both clock roots
export CTS_ENTRY_BUFFER = sg13g2_buf_16

# The macros' branch is padded in steps of the pad cells. Without the longest delay cell the steps are
# small enough to land within about 0.05 ns of the aim, where one such cell overshot it by 0.13 ns.
export CTS_PAD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Timed inputs whose pin nets would carry more than this, in pF, get a buffer at the pin
export PORT_NET_CAP = 0.03
export PORT_PIN_BUFFER = sg13g2_buf_8

# Pictures
PLACED_PICTURE = runs/compact_placed.png
ROUTED_PICTURE = runs/compact_routed.png

# Sign-off
SIGNOFF_CONFIG = signoff/wellfleet_fec_compact.toml
SIGNOFF_DIR = build/signoff/wellfleet_fec-compact
EXTRA_DRC_CONFIG = signoff/compact_extra_rules.toml
EXTRA_DRC_DIR = build/compact/extra_drc

# ECO 3
# The derivative's flow built its reset tree, so ECO 3 starts from its final layout and only cures
export ECO3_START = final
export ECO3_REBUILD_TREE = 0
export ECO3_CORRIDOR_LAYERS =
ECO3_PICTURE = runs/compact_eco3.png
ECO4_PICTURE = runs/compact_eco4.png
