# Wellfleet-FEC ECO 1 sign-off configuration: the standard's Mode 3 carrier randomization table

include = "signoff/wellfleet_fec.limits.toml"
name = "wellfleet_fec-eco1"
design = "build/eco1/design.json"
patience = 3

# The patched RTL's netlist and the layout after the ECO
[files]
synth = "build/flow/eco1_synth/wellfleet_fec.v"
def = "build/flow/eco1_final/wellfleet_fec.def"
gds = "build/flow/eco1_final/wellfleet_fec.gds"

# Release 1.0's layout
[frozen]
start = "build/flow/final/wellfleet_fec.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = "only the fan-in cone of the frequency deinterleaver's position register changes"
# The cells of the old cone that drive nothing once the new cone is in, as the patch step sweeps them
# (build/flow/eco1_patch/removed.txt)
except = [
  "rebuffer11260", "rebuffer11091", "rebuffer3096", "rebuffer3103", "rebuffer3099", "rebuffer3098", "rebuffer3097", "rebuffer3095", "rebuffer3092", "fanout10158",
  "rebuffer3094", "rebuffer3093", "_28045_", "_28048_", "_28050_", "_28051_", "_28052_", "_28053_", "_28055_", "_28056_",
  "_28060_", "_28061_", "_28062_", "_28063_", "_28065_", "_28069_", "_28070_", "_28071_", "_28072_", "_28074_",
  "_28075_", "_28076_", "_28077_", "_28078_", "_28080_", "_28081_", "_28082_", "_28083_", "_28084_", "_28085_",
  "_28086_", "_28087_", "_28088_", "_28089_", "_28090_", "_28091_", "_28092_", "_28093_", "_28094_", "_28095_",
  "_28096_", "_28097_", "_28098_", "_28099_", "_28100_", "_28103_", "_28105_", "_28106_", "_28107_", "_28108_",
  "_28109_", "_28111_", "_28112_", "_28114_", "_28115_", "_28116_", "_28117_", "_28118_", "_28119_", "_28121_",
  "_28122_", "_28123_", "_28124_", "_28125_", "_28126_", "_28127_", "_28128_", "_28129_", "_28130_", "_28131_",
  "_28132_", "_28133_", "_28134_", "_28135_", "_28136_", "_28137_", "_28138_", "_28139_", "_28140_", "_28141_",
  "_28142_", "_28143_", "_28144_", "_28145_", "_28146_", "_28147_", "_28148_", "_28149_", "_28150_", "_28151_",
  "_28152_", "_28153_", "_28154_", "_28155_", "_28156_", "_28157_", "_28158_", "_28159_", "_28160_", "_28161_",
  "_28162_", "_28163_", "_28164_", "_28165_", "_28166_", "_28167_", "_28168_", "_28169_", "_28170_", "_28171_",
  "_28172_", "_28173_", "_28174_", "_28175_", "_28176_", "_28177_", "_28182_", "_28183_", "_28184_", "_28185_",
  "_28186_", "_28187_", "_28188_", "_28189_", "_28190_", "_28191_", "_28192_", "_28193_", "_28194_", "_28195_",
  "_28196_", "_28197_", "_28198_", "_28199_", "_28200_", "_28201_", "_28202_", "_28203_", "_28204_", "_28205_",
  "_28206_", "_28207_", "_28208_", "_28209_", "_28210_", "_28212_", "_28213_", "_28215_", "_28216_", "_28217_",
  "_28218_", "_28219_", "_28220_", "_28221_", "_28222_", "_28223_", "_28224_", "_28225_", "_28226_", "_28227_",
  "_28228_", "_28229_", "_28230_", "_28231_", "_28232_", "_28233_", "_28234_", "_28236_", "_28237_", "_28238_",
  "_28239_", "_28240_", "_28241_", "_28242_", "_28243_", "_28244_", "_28245_", "_28246_", "_28247_", "_28248_",
  "_28249_", "_28250_", "_28251_", "_28252_", "_28253_", "_28254_", "_28255_", "_28256_", "_28257_", "_28258_",
  "_28259_", "_28260_", "_28261_", "_28262_", "_28263_", "_28264_", "_28265_", "_28266_", "_28267_", "_28268_",
  "_28269_", "_28270_", "_28271_", "_28272_", "_28273_", "_28274_", "_28275_", "_28276_", "_28277_", "_28278_",
  "_28279_", "_28280_", "_28281_", "_28282_", "_28283_", "_28284_", "_28285_", "_28286_", "_28287_", "_28288_",
  "_28289_", "_28290_", "_28291_", "_28292_", "_28293_", "_28294_", "_28295_", "_28296_", "_28297_", "_28298_",
  "_28299_", "_28300_", "_28301_", "_28302_", "_28303_", "_28304_", "_28305_", "_28306_", "_28307_", "_28308_",
  "_28309_", "_28310_", "_28311_", "_28312_", "_28313_", "_28314_", "_28315_", "_28316_", "_28317_", "_28318_",
  "_28319_", "_28320_", "_28321_", "_28322_", "_28323_", "_28324_", "_28325_", "_28326_", "_28327_", "_28329_",
  "_28330_", "_28331_", "_28332_", "_28333_", "_28334_", "_28335_", "_28336_", "_28337_", "_28338_", "_28339_",
  "_28340_", "_28341_", "_28342_", "_28343_", "_28344_", "_28345_", "_28346_", "_28347_", "_28348_",
]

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
[[crossing]]
scheme = "other"
from = ["u_cfg_port.held_wdata[5]"]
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

# Power workload
[power]
workload = "test=sustained,cases=cases"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 189.77, 2705.26], ["TopMetal2", 948.84, 2705.26], ["TopMetal2", 1707.91, 2705.26],
               ["TopMetal2", 2466.985, 2705.26], ["TopMetal2", 3226.055, 2705.26]]
sources.VSS = [["TopMetal2", 650.16, 2705.26], ["TopMetal2", 1370.16, 2705.26], ["TopMetal2", 2090.16, 2705.26],
               ["TopMetal2", 2810.16, 2705.26], ["TopMetal2", 3530.16, 2705.26]]

# Own targets
# No cell that the ECO does not change may move
[[goal]]
figure = "cells_moved"
max = 0

# The first whole run added 892 cells: the cone's 883 and 9 repair buffers. The bound takes the
# cone and twice that many buffers, so that any growth of the change beyond its repairs fails.
[[goal]]
figure = "cells_added"
max = 901

# The first whole run routed 1,270 nets again, against 942 whose pins the patch changed and 17 on
# the repair's buffers. The rest are neighbours whose wires the router moved, and the bound allows
# about 10% more of those.
[[goal]]
figure = "nets_rerouted"
max = 1400
