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
# Chain 7 ends on one of the cfg_clk flip-flops, which one depends on placement
[[crossing]]
scheme = "other"
from = ["*"]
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
reason = "held while the request level is high; the clk side reads them only after its request synchronizer shows the level"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held while the acknowledge level is high; the cfg_clk side loads cfg_rdata only after its acknowledge synchronizer shows the level"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ack_reset_sync.first_stage", "u_ack_reset_sync.second_stage", "u_clk_reset_sync.first_stage", "u_clk_reset_sync.second_stage"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through a reset synchronizer in each domain it clears"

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
reason = "cfg_rst_n reaches the clk domain through a two-flop synchronizer on both edges and clears the request side synchronously"

# Power workload. The taps are release 1.0's, since revision 2 keeps its floorplan and grid.
[power]
workload = "test=sustained"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 189.77, 2705.26], ["TopMetal2", 948.84, 2705.26], ["TopMetal2", 1707.91, 2705.26],
               ["TopMetal2", 2466.985, 2705.26], ["TopMetal2", 3226.055, 2705.26]]
sources.VSS = [["TopMetal2", 650.16, 2705.26], ["TopMetal2", 1370.16, 2705.26], ["TopMetal2", 2090.16, 2705.26],
               ["TopMetal2", 2810.16, 2705.26], ["TopMetal2", 3530.16, 2705.26]]

