include = "signoff/retry_decoder.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]
# about 135,000 placed cells and 24,500 flops: every tool time-out is tripled
patience = 3

[vars]
# the folder of the routed layout; '-D route=FOLDER' judges another copy of it
route = "build/route"

[files]
synth = "build/flow/synth/synth.v"
def = "$route/final.def"
gds = "$route/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a chain passes from clk to axi_clk flops"

[[allow]]
what = "unread_input"
names = ["s_axi_arprot", "s_axi_awprot", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the slave ignores the AXI protection attributes, and no register field lies in write data bits 22, 23, 30 and 31"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through a two-flop synchronizer in its own domain"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["scan_in*", "scan_out*", "smp_*", "dec_*", "s_axi_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# supply bumps on a 50 um pitch for each rail, written by scripts/feed_points.py from the placed DEF
[power]
sources.VDD = [["M9", 8.100, 12.500], ["M9", 62.100, 12.500], ["M9", 116.100, 12.500], ["M9", 159.300, 12.500], ["M9", 213.300, 12.500], ["M9", 267.300, 12.500], ["M9", 310.500, 12.500], ["M9", 364.500, 12.500], ["M9", 407.700, 12.500], ["M9", 8.100, 62.500], ["M9", 62.100, 62.500], ["M9", 116.100, 62.500], ["M9", 159.300, 62.500], ["M9", 213.300, 62.500], ["M9", 267.300, 62.500], ["M9", 310.500, 62.500], ["M9", 364.500, 62.500], ["M9", 407.700, 62.500], ["M9", 8.100, 112.500], ["M9", 62.100, 112.500], ["M9", 116.100, 112.500], ["M9", 159.300, 112.500], ["M9", 213.300, 112.500], ["M9", 267.300, 112.500], ["M9", 310.500, 112.500], ["M9", 364.500, 112.500], ["M9", 407.700, 112.500], ["M9", 8.100, 162.500], ["M9", 62.100, 162.500], ["M9", 116.100, 162.500], ["M9", 159.300, 162.500], ["M9", 213.300, 162.500], ["M9", 267.300, 162.500], ["M9", 8.100, 212.500], ["M9", 62.100, 212.500], ["M9", 116.100, 212.500], ["M9", 159.300, 212.500], ["M9", 213.300, 212.500], ["M9", 267.300, 212.500], ["M9", 8.100, 262.500], ["M9", 62.100, 262.500], ["M9", 116.100, 262.500], ["M9", 159.300, 262.500], ["M9", 213.300, 262.500], ["M9", 267.300, 262.500]]
sources.VSS = [["M9", 35.100, 37.500], ["M9", 89.100, 37.500], ["M9", 132.300, 37.500], ["M9", 186.300, 37.500], ["M9", 240.300, 37.500], ["M9", 283.500, 37.500], ["M9", 337.500, 37.500], ["M9", 391.500, 37.500], ["M9", 434.700, 37.500], ["M9", 35.100, 87.500], ["M9", 89.100, 87.500], ["M9", 132.300, 87.500], ["M9", 186.300, 87.500], ["M9", 240.300, 87.500], ["M9", 283.500, 87.500], ["M9", 337.500, 87.500], ["M9", 391.500, 87.500], ["M9", 434.700, 87.500], ["M9", 35.100, 137.500], ["M9", 89.100, 137.500], ["M9", 132.300, 137.500], ["M9", 186.300, 137.500], ["M9", 240.300, 137.500], ["M9", 283.500, 137.500], ["M9", 337.500, 137.500], ["M9", 391.500, 137.500], ["M9", 434.700, 137.500], ["M9", 35.100, 187.500], ["M9", 89.100, 187.500], ["M9", 132.300, 187.500], ["M9", 186.300, 187.500], ["M9", 240.300, 187.500], ["M9", 35.100, 237.500], ["M9", 89.100, 237.500], ["M9", 132.300, 237.500], ["M9", 186.300, 237.500], ["M9", 240.300, 237.500], ["M9", 35.100, 287.500], ["M9", 89.100, 287.500], ["M9", 132.300, 287.500], ["M9", 186.300, 287.500], ["M9", 240.300, 287.500]]
