# Wellfleet-FEC revision 2 sign-off configuration

include = "signoff/wellfleet_fec.limits.toml"
name = "wellfleet_fec-rev2"
design = "design_rev2.json"
patience = 3

# Revision 2's layout folder
[vars]
layout = "build/rev2/flow/finish"

[files]
synth = "build/rev2/flow/synth/wellfleet_fec.v"
def = "$layout/wellfleet_fec.def"
gds = "$layout/wellfleet_fec.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Scan lockup
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch between the clk and cfg_clk parts of scan chain 7 holds data for half a cycle in shift"

# Register-port write data
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
         "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "no register of the map has bits 15 to 7, so those bits of a write are not stored"

# Crossings
# Chain 7 ends on the cfg_clk flip-flop that the stitch by location reaches last
[[crossing]]
scheme = "other"
from = ["u_ack_reset_sync.second_stage"]
to = ["scan_out"]
modes = ["func"]
reason = "scan chain 7 ends in the cfg_clk domain; scan_out carries chain data only in the shift mode, where both clocks run in phase"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_level", "u_registers.ack_level"]
reason = "request and acknowledge levels of the four-phase register-port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_write"]
reason = "held while the request level is high; the clk side reads them only after its request synchronizer shows the level, the memory test controller's TEST_CONTROL fields and start included"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held while the acknowledge level is high; the cfg_clk side loads cfg_rdata only after its acknowledge synchronizer shows the level, the memory test's status registers included"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset_sync.first_stage", "u_clk_reset_sync.second_stage"]
gated_by = ["u_memory_test.phase"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the data path's reset synchronizer in clk; the memory test controller's phase, a clk register, holds its second stage low while a test runs, so the data path leaves a test as it leaves a reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ack_reset_sync.first_stage", "u_ack_reset_sync.second_stage", "u_control_reset_sync.first_stage",
      "u_control_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through a reset synchronizer in each domain it clears; in clk the control's synchronizer clears the registers, the memory test controller and its register stages, which keep working while a test holds the data path"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.second_stage"]
modes = ["func"]
reason = "cfg_rst_n asserts asynchronously and is released through the cfg_clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_to_clk.first_stage"]
modes = ["func"]
reason = "cfg_rst_n reaches the clk domain through a two-flop synchronizer on both edges and clears the request side synchronously; the synchronizer itself is cleared by the control's reset"

# Power workload. The taps are release 1.0's, since revision 2 keeps its floorplan and grid.
[power]
workload = "test=sustained,cases=cases"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 189.77, 2705.26], ["TopMetal2", 948.84, 2705.26], ["TopMetal2", 1707.91, 2705.26],
               ["TopMetal2", 2466.985, 2705.26], ["TopMetal2", 3226.055, 2705.26]]
sources.VSS = [["TopMetal2", 650.16, 2705.26], ["TopMetal2", 1370.16, 2705.26], ["TopMetal2", 2090.16, 2705.26],
               ["TopMetal2", 2810.16, 2705.26], ["TopMetal2", 3530.16, 2705.26]]


# Faults
# A fault's copy of the build holds no sign-off run, so the own checks that read one take the layout's own
# results instead. The clock tree reads the flow's slow parasitics, the power grid a static solve of the
# copied layout at the default activity, and the reset tree its pin loads alone.
[[fault]]
name = "stretched_die"
build = "python3 tests/faults/stretch_die.py build/rev2/flow/floorplan/wellfleet_fec.def"
needs = ["build/rev2/flow/floorplan/wellfleet_fec.def", "build/rev2/flow/synth/wellfleet_fec.v"]
command = "make rev2-own-utilization"
says = "utilization: FAIL: outline ratio"

[[fault]]
name = "delay_cell_in_clock_branch"
build = "python3 tests/faults/slow_clock_leaf.py build/rev2/flow/finish/wellfleet_fec.def"
needs = ["build/rev2/flow/finish/wellfleet_fec.def", "build/rev2/flow/finish/wellfleet_fec_slow.spef"]
command = "CHECK_MODES=func=constraints/func.sdc CHECK_CORNERS=slow CHECK_SPEF=build/rev2/flow/finish/wellfleet_fec_slow.spef make rev2-own-clock_tree"
says = "clk skew"

# Revision 2's decaps join the rails through their Metal1 in the solve, so release 1.0's window of 550 um
# left the worst rail at 62% of the limit. The rails are cut over 1,050 um instead.
[[fault]]
name = "rails_cut_from_straps"
build = "python3 tests/faults/cut_rail_vias.py build/rev2/flow/finish/wellfleet_fec.def 2400 3450"
needs = ["build/rev2/flow/finish/wellfleet_fec.def"]
command = "IR_DEF=build/rev2/flow/finish/wellfleet_fec.def tests/faults/ir_results.sh build/faults/power_grid/ir && make rev2-own-power_grid REV2_SIGNOFF_DIR=build/faults/power_grid"
says = "FAIL: VDD Metal1 at"

[[fault]]
name = "wide_tm2_bus"
build = "python3 tests/faults/widen_tm2_bus.py build/rev2/flow/finish/wellfleet_fec.gds"
needs = ["build/rev2/flow/finish/wellfleet_fec.gds"]
command = "make rev2-own-tm2_spacing"
says = "places closer than 5 um"

[[fault]]
name = "unreset_pkt_error"
patch = "tests/faults/rev2_unreset_pkt_error.patch"
command = "make rev2-own-four_state"
says = "pkt_error is unknown"

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py build/rev2/flow/finish/wellfleet_fec.v"
needs = ["build/rev2/flow/finish/wellfleet_fec.v"]
command = "make rev2-own-scan_shift"
says = "chain 2 is broken"

# The flow checks run on the stitched database as it stands (-o), since a patched constraint file would
# otherwise rerun the flow from synthesis
[[fault]]
name = "unconstrained_pkt_error"
patch = "tests/faults/unconstrained_pkt_error.patch"
needs = ["build/rev2/flow/stitch/wellfleet_fec.odb"]
command = "make VARIANT=rev2 check-flow -o build/rev2/flow/stitch/wellfleet_fec.odb"
says = "pkt_error is not constrained"

[[fault]]
name = "mirrored_line_macro"
build = "make VARIANT=rev2 --eval 'mirror-line-macro: ; $(LAYOUT_RUN) tests/faults/flip_line_macro.tcl' mirror-line-macro"
needs = ["build/rev2/flow/stitch/wellfleet_fec.odb"]
command = "make VARIANT=rev2 check-floorplan -o build/rev2/flow/stitch/wellfleet_fec.odb"
says = "floorplan check: FAIL  column 1 faces east"

# The hold repair's layout, before the cure rounds, stands in the final layout's place, with the parasitics
# that OpenROAD extracts from it, as the rounds read them. The estimate named four nets there.
[[fault]]
name = "cures_taken_back"
build = "cp build/rev2/flow/eco/wellfleet_fec.def build/rev2/flow/finish/wellfleet_fec.def && make --eval 'extract-before-cures: ; EXTRACT_DEF=build/rev2/flow/eco/wellfleet_fec.def EXTRACT_DIR=build/rev2/flow/finish/openroad $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/eco3_extract.tcl' extract-before-cures"
needs = ["build/rev2/flow/eco/wellfleet_fec.def", "build/rev2/flow/finish/wellfleet_fec.def",
         "build/rev2/flow/finish/openroad/wellfleet_fec_slow.spef", "build/rev2/flow/finish/openroad/wellfleet_fec_fast.spef"]
command = "CHECK_SPEF=build/rev2/flow/finish/openroad/wellfleet_fec_%c.spef make rev2-own-noise"
says = "noise: FAIL"

[[fault]]
name = "overloaded_reset_buffer"
build = "python3 tests/faults/overloaded_reset_buffer.py build/rev2/flow/finish/wellfleet_fec.def"
needs = ["build/rev2/flow/finish/wellfleet_fec.def"]
command = "CHECK_SPEF= make rev2-own-reset_tree"
says = "drives 16 loads"

# The sign-off's bench sees the macros only through the block's ports, and the kit's model takes the test
# port whenever A_BIST_EN is high, so a missing quiet cycle changes no read and no test length there. The
# macro pin rules of the own bench judge every edge of A_BIST_EN.
[[fault]]
name = "bist_enable_with_access"
patch = "tests/faults/rev2_bist_enable_with_access.patch"
command = "make rev2-bench"
says = "A_BIST_EN changed to 1"

# The count that the RS decoder reports for a packet, loaded in every cycle but the one that releases it. The
# change shows only while a packet's last byte waits in the block with the next packet's corrections loaded,
# which the count pass of the noisy_stalls run sets up for every packet.
[[fault]]
name = "corrected_count_unheld"
patch = "tests/faults/rev2_corrected_count_unheld.patch"
command = "make rev2-bench"
says = "of the count pass, expected"

# The survivor RAM's wrapper with its test_mode inputs tied to their functional values, so that its macro
# takes whatever scan state reaches its enables. The shift access count on the edited netlist must name it;
# the check prints its first miss, the macro's port accesses in the first window, and counts them in its
# window lines.
[[fault]]
name = "macro_accessed_in_scan_test"
build = "python3 tests/faults/rev2_ungated_macro.py build/rev2/flow/finish/wellfleet_fec.v build/rev2/flow/finish/ungated.v && mv build/rev2/flow/finish/ungated.v build/rev2/flow/finish/wellfleet_fec.v"
needs = ["build/rev2/flow/finish/wellfleet_fec.v"]
command = "make rev2-own-shift_access"
says = "u_viterbi.u_survivor_ram.u_macro has port_access"
