# Wellfleet-FEC ECO 2 sign-off configuration: a buffered clock entry and a planned reset tree

include = "signoff/wellfleet_fec.limits.toml"
name = "wellfleet_fec-eco2"
design = "build/eco1/design.json"
patience = 3

# Release 1.1's netlist, and the layout after ECO 2
[files]
synth = "build/flow/eco1_synth/wellfleet_fec.v"
def = "build/flow/eco2_final/wellfleet_fec.def"
gds = "build/flow/eco2_final/wellfleet_fec.gds"

# Release 1.1's layout. The clock tree is not kept, since the entry buffers join it ahead of its root on
# clk and ahead of the driver on cfg_clk.
[frozen]
start = "build/flow/eco1_final/wellfleet_fec.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia2", "TopMetal2"]
reason = "only buffers change: the clock entry buffers and the reset tree behind u_clk_reset_sync"
# The buffers between u_clk_reset_sync's output and its reset pins, which the patch step traces and
# removes (build/flow/eco2_patch/removed.txt)
except = [
  "rebuffer5906", "rebuffer5786", "rebuffer5803", "load_slew10475", "rebuffer5809", "load_slew10366", "rebuffer6040", "load_slew10367",
  "rebuffer5933", "rebuffer5937", "rebuffer5938", "rebuffer5721", "rebuffer5668", "rebuffer5953", "rebuffer5955", "rebuffer5875",
  "rebuffer5847", "rebuffer5722", "rebuffer5837", "rebuffer5951", "rebuffer5699", "rebuffer5701", "rebuffer5856", "rebuffer5740",
  "rebuffer5818", "rebuffer5838", "rebuffer5676", "rebuffer5944", "rebuffer5947", "rebuffer5678", "rebuffer5677", "rebuffer5780",
  "rebuffer5873", "rebuffer5703", "rebuffer5768", "rebuffer5942", "rebuffer5698", "rebuffer5851", "rebuffer6041", "rebuffer5861",
  "rebuffer5922", "rebuffer6063", "rebuffer5666", "rebuffer6056", "rebuffer5948", "rebuffer6057", "rebuffer5862", "rebuffer5843",
  "rebuffer5860", "rebuffer5858", "rebuffer5857", "rebuffer5941", "rebuffer5767", "rebuffer5855", "rebuffer5708", "rebuffer6007",
  "rebuffer5799", "rebuffer5705", "fanout10464", "rebuffer5664", "load_slew13418", "rebuffer5846", "load_slew13419", "rebuffer5854",
  "load_slew10247", "rebuffer5679", "fanout10457", "rebuffer5686", "rebuffer5684", "rebuffer5683", "rebuffer5696", "rebuffer5702",
  "rebuffer5853", "rebuffer5709", "rebuffer5753", "rebuffer5888", "rebuffer5806", "rebuffer5812", "rebuffer5754", "rebuffer5910",
  "rebuffer5691", "rebuffer5849", "rebuffer5845", "rebuffer5685", "load_slew10493", "rebuffer5835", "rebuffer5872", "rebuffer5874",
  "rebuffer5680", "rebuffer5717", "rebuffer5681", "rebuffer6003", "load_slew10495", "rebuffer6068", "rebuffer6073", "rebuffer6005",
  "rebuffer6006", "rebuffer5945", "rebuffer5840", "rebuffer5834", "fanout10480", "rebuffer5713", "rebuffer6018", "rebuffer5881",
  "rebuffer5876", "rebuffer5832", "rebuffer6071", "rebuffer5926", "rebuffer6070", "rebuffer6066", "rebuffer6069", "rebuffer6077",
  "rebuffer5714", "rebuffer6090", "rebuffer5960", "rebuffer6036", "fanout10481", "rebuffer6004", "fanout10483", "rebuffer5925",
  "fanout10484", "fanout10482", "rebuffer6091", "rebuffer6086", "rebuffer5913", "rebuffer5755", "rebuffer5802", "rebuffer5785",
  "rebuffer5782", "rebuffer5784", "rebuffer5889", "rebuffer5748", "rebuffer5902", "fanout10502", "rebuffer5900", "rebuffer5734",
  "rebuffer5870", "rebuffer5720", "rebuffer5716", "rebuffer5772", "rebuffer6037", "rebuffer5833", "rebuffer5736", "rebuffer5848",
  "rebuffer5718", "rebuffer5747", "rebuffer6081", "rebuffer5885", "rebuffer5911", "rebuffer5793", "rebuffer5752", "fanout10497",
  "rebuffer5828", "rebuffer5825", "load_slew10487", "rebuffer5763", "load_slew10488", "fanout10492", "rebuffer5839", "rebuffer5746",
  "rebuffer5801", "fanout10491", "rebuffer5773", "rebuffer5776", "rebuffer5827", "rebuffer5968", "rebuffer5971", "rebuffer5814",
  "rebuffer5988", "rebuffer5989", "rebuffer5991", "rebuffer5974", "rebuffer5821", "rebuffer5978", "rebuffer5972", "rebuffer5979",
  "rebuffer5816", "fanout10499", "rebuffer5967", "rebuffer5992", "rebuffer5796", "rebuffer5795", "rebuffer5775", "rebuffer6013",
  "fanout10504", "rebuffer5998", "rebuffer5897", "rebuffer5999", "rebuffer6000", "rebuffer5762", "rebuffer5997", "rebuffer5958",
  "rebuffer5996", "rebuffer5990", "rebuffer6002", "rebuffer6001", "rebuffer5995", "rebuffer6011", "rebuffer6008", "rebuffer6009",
  "rebuffer5993", "rebuffer5994", "rebuffer5975", "rebuffer5813", "rebuffer5811", "rebuffer5815", "rebuffer6010", "rebuffer5852",
  "rebuffer5777", "rebuffer5744", "rebuffer5859", "rebuffer5949", "fanout10461", "rebuffer6059", "rebuffer5952", "rebuffer5844",
  "rebuffer5943", "rebuffer5864", "rebuffer5866", "rebuffer5882", "rebuffer5883", "rebuffer5884", "rebuffer5749", "rebuffer5726",
  "rebuffer5707", "rebuffer5706", "rebuffer5669", "rebuffer6075", "load_slew13416", "rebuffer5700", "rebuffer5704", "rebuffer5783",
  "fanout10465", "rebuffer5932", "rebuffer5831", "rebuffer5959", "rebuffer5963", "rebuffer5921", "rebuffer5962", "rebuffer5868",
  "load_slew13417", "rebuffer5765", "rebuffer5927", "rebuffer5723", "rebuffer5719", "rebuffer5939", "rebuffer5724", "rebuffer5934",
  "rebuffer5770", "rebuffer5931", "rebuffer5865", "rebuffer6083", "rebuffer5867", "rebuffer6088", "rebuffer5928", "rebuffer5766",
  "load_slew10474", "load_slew10477", "rebuffer5871", "rebuffer5878", "rebuffer5877", "rebuffer5880", "rebuffer5879", "rebuffer5771",
  "rebuffer5869", "rebuffer5956", "rebuffer5954", "rebuffer5728", "rebuffer6055", "rebuffer6058", "rebuffer5667", "rebuffer5912",
  "rebuffer5930", "rebuffer6084", "rebuffer5727", "rebuffer5745", "rebuffer6048", "rebuffer5751", "rebuffer5794", "rebuffer5733",
  "rebuffer5756", "rebuffer5800", "rebuffer5797", "rebuffer5757", "rebuffer5690", "rebuffer5759", "rebuffer5742", "rebuffer5730",
  "rebuffer5892", "rebuffer5760", "rebuffer5737", "rebuffer5697", "rebuffer5695", "rebuffer5798", "rebuffer5920", "rebuffer5909",
  "rebuffer5936", "rebuffer5774", "rebuffer5973", "rebuffer5823", "rebuffer5957", "rebuffer5819", "fanout10490", "rebuffer5961",
  "rebuffer6067", "rebuffer6045", "rebuffer5970", "rebuffer6052", "rebuffer5732", "rebuffer6051", "rebuffer6044", "rebuffer5935",
  "rebuffer6085", "rebuffer5826", "rebuffer5822", "rebuffer6092", "rebuffer5863", "rebuffer5965", "rebuffer5739", "rebuffer5817",
  "rebuffer5779", "load_slew10476", "rebuffer6072", "rebuffer6089", "rebuffer6043", "rebuffer5672", "rebuffer5665", "rebuffer5743",
  "rebuffer6042", "rebuffer5850", "load_slew10472", "rebuffer5820", "rebuffer5946", "rebuffer5841", "rebuffer5735", "rebuffer5731",
  "rebuffer5687", "rebuffer5682", "fanout10478", "rebuffer6079", "fanout10494", "rebuffer5741", "rebuffer6065", "rebuffer6047",
  "rebuffer6046", "rebuffer5923", "rebuffer6074", "rebuffer5940", "rebuffer5824", "rebuffer6039", "rebuffer6076", "rebuffer5929",
  "rebuffer5950", "load_slew10468", "rebuffer5908", "rebuffer6053", "load_slew10467", "rebuffer6049", "rebuffer6078", "rebuffer6050",
  "rebuffer6060", "rebuffer5750", "rebuffer6012", "fanout10498", "rebuffer5790", "rebuffer5810", "load_slew13415", "rebuffer5808",
  "rebuffer5807", "fanout10501", "rebuffer5788", "rebuffer5964", "rebuffer5886", "rebuffer5791", "rebuffer5792", "rebuffer5789",
  "rebuffer5977", "rebuffer5805", "rebuffer5804",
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

# Faults
# A fault's copy of the build holds no sign-off run, so the own checks that read one take the layout's own
# results instead, as in release 1.0's configuration. The reset tree of an edited layout is timed without
# wires.
[[fault]]
name = "overloaded_reset_buffer"
build = "python3 tests/faults/overloaded_reset_buffer.py build/flow/eco2_final/wellfleet_fec.def"
needs = ["build/flow/eco2_final/wellfleet_fec.def"]
command = "CHECK_SPEF= make eco2-own-reset_tree"
says = "drives 16 loads"

[[fault]]
name = "delay_cell_in_clock_branch"
build = "python3 tests/faults/slow_clock_leaf.py build/flow/eco2_final/wellfleet_fec.def"
needs = ["build/flow/eco2_final/wellfleet_fec.def", "build/flow/eco2_final/wellfleet_fec_slow.spef"]
command = "CHECK_MODES=func=constraints/func.sdc CHECK_CORNERS=slow CHECK_SPEF=build/flow/eco2_final/wellfleet_fec_slow.spef make eco2-own-clock_tree"
says = "FAIL: clk skew"

[[fault]]
name = "rails_cut_from_straps"
build = "python3 tests/faults/cut_rail_vias.py build/flow/eco2_final/wellfleet_fec.def"
needs = ["build/flow/eco2_final/wellfleet_fec.def"]
command = "IR_DEF=build/flow/eco2_final/wellfleet_fec.def tests/faults/ir_results.sh build/faults/power_grid/ir && make eco2-own-power_grid ECO2_SIGNOFF_DIR=build/faults/power_grid"
says = "FAIL: VDD Metal1 at"

[[fault]]
name = "wide_tm2_bus"
build = "python3 tests/faults/widen_tm2_bus.py build/flow/eco2_final/wellfleet_fec.gds"
needs = ["build/flow/eco2_final/wellfleet_fec.gds"]
command = "make eco2-own-tm2_spacing"
says = "places closer than 5 um"

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py build/flow/eco2_final/wellfleet_fec.v"
needs = ["build/flow/eco2_final/wellfleet_fec.v"]
command = "make eco2-own-scan_shift"
says = "chain 2 is broken"

# Own targets
# No cell that the ECO does not change may move
[[goal]]
figure = "cells_moved"
max = 0

# The first whole run of the final layout added 321 cells: the clk and cfg_clk entry buffers, eight
# buffers at input pins, and the reset tree's 311 buffers, 68 fewer than the chain that it replaced.
# The repair added none. The bound allows seven repair buffers, so that a tree grown beyond its plan
# fails.
[[goal]]
figure = "cells_added"
max = 328

# That run routed 878 nets again: 332 whose pins the patch changed, the 379 nets of the removed chain,
# and 167 neighbours whose wires the router moved. The bound allows about 10% more.
[[goal]]
figure = "nets_rerouted"
max = 970
