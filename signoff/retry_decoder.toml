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

# hand-off views, held to the ones that make views builds
[[rebuilt]]
committed = "views/retry_decoder.lef"
built = "$route/views/retry_decoder.lef"

[[rebuilt]]
committed = "views/retry_decoder_slow.lib"
built = "$route/views/retry_decoder_slow.lib"

[[rebuilt]]
committed = "views/retry_decoder_typical.lib"
built = "$route/views/retry_decoder_typical.lib"

[[rebuilt]]
committed = "views/retry_decoder_fast.lib"
built = "$route/views/retry_decoder_fast.lib"

[[rebuilt]]
committed = "views/retry_decoder_func.sdc"
built = "$route/views/retry_decoder_func.sdc"

[[rebuilt]]
committed = "views/retry_decoder_shift.sdc"
built = "$route/views/retry_decoder_shift.sdc"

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

# supply bumps on a 50 um pitch for each rail, each a 16 um pad over the rail's M9 straps, written by
# scripts/feed_points.py from the placed DEF
[power]
sources.VDD = [
  ["M9", 18.900, 4.500], ["M9", 18.900, 8.500], ["M9", 18.900, 12.500], ["M9", 18.900, 16.500], ["M9", 18.900, 20.500], ["M9", 8.100, 4.500],
  ["M9", 8.100, 8.500], ["M9", 8.100, 12.500], ["M9", 8.100, 16.500], ["M9", 8.100, 20.500], ["M9", 62.100, 4.500], ["M9", 62.100, 8.500],
  ["M9", 62.100, 12.500], ["M9", 62.100, 16.500], ["M9", 62.100, 20.500], ["M9", 116.100, 4.500], ["M9", 116.100, 8.500], ["M9", 116.100, 12.500],
  ["M9", 116.100, 16.500], ["M9", 116.100, 20.500], ["M9", 105.300, 4.500], ["M9", 105.300, 8.500], ["M9", 105.300, 12.500], ["M9", 105.300, 16.500],
  ["M9", 105.300, 20.500], ["M9", 170.100, 4.500], ["M9", 170.100, 8.500], ["M9", 170.100, 12.500], ["M9", 170.100, 16.500], ["M9", 170.100, 20.500],
  ["M9", 159.300, 4.500], ["M9", 159.300, 8.500], ["M9", 159.300, 12.500], ["M9", 159.300, 16.500], ["M9", 159.300, 20.500], ["M9", 213.300, 4.500],
  ["M9", 213.300, 8.500], ["M9", 213.300, 12.500], ["M9", 213.300, 16.500], ["M9", 213.300, 20.500], ["M9", 267.300, 4.500], ["M9", 267.300, 8.500],
  ["M9", 267.300, 12.500], ["M9", 267.300, 16.500], ["M9", 267.300, 20.500], ["M9", 256.500, 4.500], ["M9", 256.500, 8.500], ["M9", 256.500, 12.500],
  ["M9", 256.500, 16.500], ["M9", 256.500, 20.500], ["M9", 310.500, 4.500], ["M9", 310.500, 8.500], ["M9", 310.500, 12.500], ["M9", 310.500, 16.500],
  ["M9", 310.500, 20.500], ["M9", 364.500, 4.500], ["M9", 364.500, 8.500], ["M9", 364.500, 12.500], ["M9", 364.500, 16.500], ["M9", 364.500, 20.500],
  ["M9", 418.500, 4.500], ["M9", 418.500, 8.500], ["M9", 418.500, 12.500], ["M9", 418.500, 16.500], ["M9", 418.500, 20.500], ["M9", 407.700, 4.500],
  ["M9", 407.700, 8.500], ["M9", 407.700, 12.500], ["M9", 407.700, 16.500], ["M9", 407.700, 20.500], ["M9", 18.900, 54.500], ["M9", 18.900, 58.500],
  ["M9", 18.900, 62.500], ["M9", 18.900, 66.500], ["M9", 18.900, 70.500], ["M9", 8.100, 54.500], ["M9", 8.100, 58.500], ["M9", 8.100, 62.500],
  ["M9", 8.100, 66.500], ["M9", 8.100, 70.500], ["M9", 62.100, 54.500], ["M9", 62.100, 58.500], ["M9", 62.100, 62.500], ["M9", 62.100, 66.500],
  ["M9", 62.100, 70.500], ["M9", 116.100, 54.500], ["M9", 116.100, 58.500], ["M9", 116.100, 62.500], ["M9", 116.100, 66.500], ["M9", 116.100, 70.500],
  ["M9", 105.300, 54.500], ["M9", 105.300, 58.500], ["M9", 105.300, 62.500], ["M9", 105.300, 66.500], ["M9", 105.300, 70.500], ["M9", 170.100, 54.500],
  ["M9", 170.100, 58.500], ["M9", 170.100, 62.500], ["M9", 170.100, 66.500], ["M9", 170.100, 70.500], ["M9", 159.300, 54.500], ["M9", 159.300, 58.500],
  ["M9", 159.300, 62.500], ["M9", 159.300, 66.500], ["M9", 159.300, 70.500], ["M9", 213.300, 54.500], ["M9", 213.300, 58.500], ["M9", 213.300, 62.500],
  ["M9", 213.300, 66.500], ["M9", 213.300, 70.500], ["M9", 267.300, 54.500], ["M9", 267.300, 58.500], ["M9", 267.300, 62.500], ["M9", 267.300, 66.500],
  ["M9", 267.300, 70.500], ["M9", 256.500, 54.500], ["M9", 256.500, 58.500], ["M9", 256.500, 62.500], ["M9", 256.500, 66.500], ["M9", 256.500, 70.500],
  ["M9", 310.500, 54.500], ["M9", 310.500, 58.500], ["M9", 310.500, 62.500], ["M9", 310.500, 66.500], ["M9", 310.500, 70.500], ["M9", 364.500, 54.500],
  ["M9", 364.500, 58.500], ["M9", 364.500, 62.500], ["M9", 364.500, 66.500], ["M9", 364.500, 70.500], ["M9", 418.500, 54.500], ["M9", 418.500, 58.500],
  ["M9", 418.500, 62.500], ["M9", 418.500, 66.500], ["M9", 418.500, 70.500], ["M9", 407.700, 54.500], ["M9", 407.700, 58.500], ["M9", 407.700, 62.500],
  ["M9", 407.700, 66.500], ["M9", 407.700, 70.500], ["M9", 18.900, 104.500], ["M9", 18.900, 108.500], ["M9", 18.900, 112.500], ["M9", 18.900, 116.500],
  ["M9", 18.900, 120.500], ["M9", 8.100, 104.500], ["M9", 8.100, 108.500], ["M9", 8.100, 112.500], ["M9", 8.100, 116.500], ["M9", 8.100, 120.500],
  ["M9", 62.100, 104.500], ["M9", 62.100, 108.500], ["M9", 62.100, 112.500], ["M9", 62.100, 116.500], ["M9", 62.100, 120.500], ["M9", 116.100, 104.500],
  ["M9", 116.100, 108.500], ["M9", 116.100, 112.500], ["M9", 116.100, 116.500], ["M9", 116.100, 120.500], ["M9", 105.300, 104.500], ["M9", 105.300, 108.500],
  ["M9", 105.300, 112.500], ["M9", 105.300, 116.500], ["M9", 105.300, 120.500], ["M9", 170.100, 104.500], ["M9", 170.100, 108.500], ["M9", 170.100, 112.500],
  ["M9", 170.100, 116.500], ["M9", 170.100, 120.500], ["M9", 159.300, 104.500], ["M9", 159.300, 108.500], ["M9", 159.300, 112.500], ["M9", 159.300, 116.500],
  ["M9", 159.300, 120.500], ["M9", 213.300, 104.500], ["M9", 213.300, 108.500], ["M9", 213.300, 112.500], ["M9", 213.300, 116.500], ["M9", 213.300, 120.500],
  ["M9", 267.300, 104.500], ["M9", 267.300, 108.500], ["M9", 267.300, 112.500], ["M9", 267.300, 116.500], ["M9", 267.300, 120.500], ["M9", 256.500, 104.500],
  ["M9", 256.500, 108.500], ["M9", 256.500, 112.500], ["M9", 256.500, 116.500], ["M9", 256.500, 120.500], ["M9", 310.500, 104.500], ["M9", 310.500, 108.500],
  ["M9", 310.500, 112.500], ["M9", 310.500, 116.500], ["M9", 310.500, 120.500], ["M9", 364.500, 104.500], ["M9", 364.500, 108.500], ["M9", 364.500, 112.500],
  ["M9", 364.500, 116.500], ["M9", 364.500, 120.500], ["M9", 418.500, 104.500], ["M9", 418.500, 108.500], ["M9", 418.500, 112.500], ["M9", 418.500, 116.500],
  ["M9", 418.500, 120.500], ["M9", 407.700, 104.500], ["M9", 407.700, 108.500], ["M9", 407.700, 112.500], ["M9", 407.700, 116.500], ["M9", 407.700, 120.500],
  ["M9", 18.900, 154.500], ["M9", 18.900, 158.500], ["M9", 18.900, 162.500], ["M9", 18.900, 166.500], ["M9", 18.900, 170.500], ["M9", 8.100, 154.500],
  ["M9", 8.100, 158.500], ["M9", 8.100, 162.500], ["M9", 8.100, 166.500], ["M9", 8.100, 170.500], ["M9", 62.100, 154.500], ["M9", 62.100, 158.500],
  ["M9", 62.100, 162.500], ["M9", 62.100, 166.500], ["M9", 62.100, 170.500], ["M9", 116.100, 154.500], ["M9", 116.100, 158.500], ["M9", 116.100, 162.500],
  ["M9", 116.100, 166.500], ["M9", 116.100, 170.500], ["M9", 105.300, 154.500], ["M9", 105.300, 158.500], ["M9", 105.300, 162.500], ["M9", 105.300, 166.500],
  ["M9", 105.300, 170.500], ["M9", 170.100, 154.500], ["M9", 170.100, 158.500], ["M9", 170.100, 162.500], ["M9", 170.100, 166.500], ["M9", 170.100, 170.500],
  ["M9", 159.300, 154.500], ["M9", 159.300, 158.500], ["M9", 159.300, 162.500], ["M9", 159.300, 166.500], ["M9", 159.300, 170.500], ["M9", 213.300, 154.500],
  ["M9", 213.300, 158.500], ["M9", 213.300, 162.500], ["M9", 213.300, 166.500], ["M9", 213.300, 170.500], ["M9", 267.300, 154.500], ["M9", 267.300, 158.500],
  ["M9", 267.300, 162.500], ["M9", 267.300, 166.500], ["M9", 267.300, 170.500], ["M9", 256.500, 154.500], ["M9", 256.500, 158.500], ["M9", 256.500, 162.500],
  ["M9", 256.500, 166.500], ["M9", 256.500, 170.500], ["M9", 18.900, 204.500], ["M9", 18.900, 208.500], ["M9", 18.900, 212.500], ["M9", 18.900, 216.500],
  ["M9", 18.900, 220.500], ["M9", 8.100, 204.500], ["M9", 8.100, 208.500], ["M9", 8.100, 212.500], ["M9", 8.100, 216.500], ["M9", 8.100, 220.500],
  ["M9", 62.100, 204.500], ["M9", 62.100, 208.500], ["M9", 62.100, 212.500], ["M9", 62.100, 216.500], ["M9", 62.100, 220.500], ["M9", 116.100, 204.500],
  ["M9", 116.100, 208.500], ["M9", 116.100, 212.500], ["M9", 116.100, 216.500], ["M9", 116.100, 220.500], ["M9", 105.300, 204.500], ["M9", 105.300, 208.500],
  ["M9", 105.300, 212.500], ["M9", 105.300, 216.500], ["M9", 105.300, 220.500], ["M9", 170.100, 204.500], ["M9", 170.100, 208.500], ["M9", 170.100, 212.500],
  ["M9", 170.100, 216.500], ["M9", 170.100, 220.500], ["M9", 159.300, 204.500], ["M9", 159.300, 208.500], ["M9", 159.300, 212.500], ["M9", 159.300, 216.500],
  ["M9", 159.300, 220.500], ["M9", 213.300, 204.500], ["M9", 213.300, 208.500], ["M9", 213.300, 212.500], ["M9", 213.300, 216.500], ["M9", 213.300, 220.500],
  ["M9", 267.300, 204.500], ["M9", 267.300, 208.500], ["M9", 267.300, 212.500], ["M9", 267.300, 216.500], ["M9", 267.300, 220.500], ["M9", 256.500, 204.500],
  ["M9", 256.500, 208.500], ["M9", 256.500, 212.500], ["M9", 256.500, 216.500], ["M9", 256.500, 220.500], ["M9", 18.900, 254.500], ["M9", 18.900, 258.500],
  ["M9", 18.900, 262.500], ["M9", 18.900, 266.500], ["M9", 18.900, 270.500], ["M9", 8.100, 254.500], ["M9", 8.100, 258.500], ["M9", 8.100, 262.500],
  ["M9", 8.100, 266.500], ["M9", 8.100, 270.500], ["M9", 62.100, 254.500], ["M9", 62.100, 258.500], ["M9", 62.100, 262.500], ["M9", 62.100, 266.500],
  ["M9", 62.100, 270.500], ["M9", 116.100, 254.500], ["M9", 116.100, 258.500], ["M9", 116.100, 262.500], ["M9", 116.100, 266.500], ["M9", 116.100, 270.500],
  ["M9", 105.300, 254.500], ["M9", 105.300, 258.500], ["M9", 105.300, 262.500], ["M9", 105.300, 266.500], ["M9", 105.300, 270.500], ["M9", 170.100, 254.500],
  ["M9", 170.100, 258.500], ["M9", 170.100, 262.500], ["M9", 170.100, 266.500], ["M9", 170.100, 270.500], ["M9", 159.300, 254.500], ["M9", 159.300, 258.500],
  ["M9", 159.300, 262.500], ["M9", 159.300, 266.500], ["M9", 159.300, 270.500], ["M9", 213.300, 254.500], ["M9", 213.300, 258.500], ["M9", 213.300, 262.500],
  ["M9", 213.300, 266.500], ["M9", 213.300, 270.500], ["M9", 267.300, 254.500], ["M9", 267.300, 258.500], ["M9", 267.300, 262.500], ["M9", 267.300, 266.500],
  ["M9", 267.300, 270.500], ["M9", 256.500, 254.500], ["M9", 256.500, 258.500], ["M9", 256.500, 262.500], ["M9", 256.500, 266.500], ["M9", 256.500, 270.500],
]
sources.VSS = [
  ["M9", 35.100, 29.500], ["M9", 35.100, 33.500], ["M9", 35.100, 37.500], ["M9", 35.100, 41.500], ["M9", 35.100, 45.500], ["M9", 89.100, 29.500],
  ["M9", 89.100, 33.500], ["M9", 89.100, 37.500], ["M9", 89.100, 41.500], ["M9", 89.100, 45.500], ["M9", 143.100, 29.500], ["M9", 143.100, 33.500],
  ["M9", 143.100, 37.500], ["M9", 143.100, 41.500], ["M9", 143.100, 45.500], ["M9", 132.300, 29.500], ["M9", 132.300, 33.500], ["M9", 132.300, 37.500],
  ["M9", 132.300, 41.500], ["M9", 132.300, 45.500], ["M9", 186.300, 29.500], ["M9", 186.300, 33.500], ["M9", 186.300, 37.500], ["M9", 186.300, 41.500],
  ["M9", 186.300, 45.500], ["M9", 240.300, 29.500], ["M9", 240.300, 33.500], ["M9", 240.300, 37.500], ["M9", 240.300, 41.500], ["M9", 240.300, 45.500],
  ["M9", 229.500, 29.500], ["M9", 229.500, 33.500], ["M9", 229.500, 37.500], ["M9", 229.500, 41.500], ["M9", 229.500, 45.500], ["M9", 294.300, 29.500],
  ["M9", 294.300, 33.500], ["M9", 294.300, 37.500], ["M9", 294.300, 41.500], ["M9", 294.300, 45.500], ["M9", 283.500, 29.500], ["M9", 283.500, 33.500],
  ["M9", 283.500, 37.500], ["M9", 283.500, 41.500], ["M9", 283.500, 45.500], ["M9", 337.500, 29.500], ["M9", 337.500, 33.500], ["M9", 337.500, 37.500],
  ["M9", 337.500, 41.500], ["M9", 337.500, 45.500], ["M9", 391.500, 29.500], ["M9", 391.500, 33.500], ["M9", 391.500, 37.500], ["M9", 391.500, 41.500],
  ["M9", 391.500, 45.500], ["M9", 380.700, 29.500], ["M9", 380.700, 33.500], ["M9", 380.700, 37.500], ["M9", 380.700, 41.500], ["M9", 380.700, 45.500],
  ["M9", 445.500, 29.500], ["M9", 445.500, 33.500], ["M9", 445.500, 37.500], ["M9", 445.500, 41.500], ["M9", 445.500, 45.500], ["M9", 434.700, 29.500],
  ["M9", 434.700, 33.500], ["M9", 434.700, 37.500], ["M9", 434.700, 41.500], ["M9", 434.700, 45.500], ["M9", 35.100, 79.500], ["M9", 35.100, 83.500],
  ["M9", 35.100, 87.500], ["M9", 35.100, 91.500], ["M9", 35.100, 95.500], ["M9", 89.100, 79.500], ["M9", 89.100, 83.500], ["M9", 89.100, 87.500],
  ["M9", 89.100, 91.500], ["M9", 89.100, 95.500], ["M9", 143.100, 79.500], ["M9", 143.100, 83.500], ["M9", 143.100, 87.500], ["M9", 143.100, 91.500],
  ["M9", 143.100, 95.500], ["M9", 132.300, 79.500], ["M9", 132.300, 83.500], ["M9", 132.300, 87.500], ["M9", 132.300, 91.500], ["M9", 132.300, 95.500],
  ["M9", 186.300, 79.500], ["M9", 186.300, 83.500], ["M9", 186.300, 87.500], ["M9", 186.300, 91.500], ["M9", 186.300, 95.500], ["M9", 240.300, 79.500],
  ["M9", 240.300, 83.500], ["M9", 240.300, 87.500], ["M9", 240.300, 91.500], ["M9", 240.300, 95.500], ["M9", 229.500, 79.500], ["M9", 229.500, 83.500],
  ["M9", 229.500, 87.500], ["M9", 229.500, 91.500], ["M9", 229.500, 95.500], ["M9", 294.300, 79.500], ["M9", 294.300, 83.500], ["M9", 294.300, 87.500],
  ["M9", 294.300, 91.500], ["M9", 294.300, 95.500], ["M9", 283.500, 79.500], ["M9", 283.500, 83.500], ["M9", 283.500, 87.500], ["M9", 283.500, 91.500],
  ["M9", 283.500, 95.500], ["M9", 337.500, 79.500], ["M9", 337.500, 83.500], ["M9", 337.500, 87.500], ["M9", 337.500, 91.500], ["M9", 337.500, 95.500],
  ["M9", 391.500, 79.500], ["M9", 391.500, 83.500], ["M9", 391.500, 87.500], ["M9", 391.500, 91.500], ["M9", 391.500, 95.500], ["M9", 380.700, 79.500],
  ["M9", 380.700, 83.500], ["M9", 380.700, 87.500], ["M9", 380.700, 91.500], ["M9", 380.700, 95.500], ["M9", 445.500, 79.500], ["M9", 445.500, 83.500],
  ["M9", 445.500, 87.500], ["M9", 445.500, 91.500], ["M9", 445.500, 95.500], ["M9", 434.700, 79.500], ["M9", 434.700, 83.500], ["M9", 434.700, 87.500],
  ["M9", 434.700, 91.500], ["M9", 434.700, 95.500], ["M9", 35.100, 129.500], ["M9", 35.100, 133.500], ["M9", 35.100, 137.500], ["M9", 35.100, 141.500],
  ["M9", 35.100, 145.500], ["M9", 89.100, 129.500], ["M9", 89.100, 133.500], ["M9", 89.100, 137.500], ["M9", 89.100, 141.500], ["M9", 89.100, 145.500],
  ["M9", 143.100, 129.500], ["M9", 143.100, 133.500], ["M9", 143.100, 137.500], ["M9", 143.100, 141.500], ["M9", 143.100, 145.500], ["M9", 132.300, 129.500],
  ["M9", 132.300, 133.500], ["M9", 132.300, 137.500], ["M9", 132.300, 141.500], ["M9", 132.300, 145.500], ["M9", 186.300, 129.500], ["M9", 186.300, 133.500],
  ["M9", 186.300, 137.500], ["M9", 186.300, 141.500], ["M9", 186.300, 145.500], ["M9", 240.300, 129.500], ["M9", 240.300, 133.500], ["M9", 240.300, 137.500],
  ["M9", 240.300, 141.500], ["M9", 240.300, 145.500], ["M9", 229.500, 129.500], ["M9", 229.500, 133.500], ["M9", 229.500, 137.500], ["M9", 229.500, 141.500],
  ["M9", 229.500, 145.500], ["M9", 294.300, 129.500], ["M9", 294.300, 133.500], ["M9", 294.300, 137.500], ["M9", 294.300, 141.500], ["M9", 294.300, 145.500],
  ["M9", 283.500, 129.500], ["M9", 283.500, 133.500], ["M9", 283.500, 137.500], ["M9", 283.500, 141.500], ["M9", 283.500, 145.500], ["M9", 337.500, 129.500],
  ["M9", 337.500, 133.500], ["M9", 337.500, 137.500], ["M9", 337.500, 141.500], ["M9", 337.500, 145.500], ["M9", 391.500, 129.500], ["M9", 391.500, 133.500],
  ["M9", 391.500, 137.500], ["M9", 391.500, 141.500], ["M9", 391.500, 145.500], ["M9", 380.700, 129.500], ["M9", 380.700, 133.500], ["M9", 380.700, 137.500],
  ["M9", 380.700, 141.500], ["M9", 380.700, 145.500], ["M9", 445.500, 129.500], ["M9", 445.500, 133.500], ["M9", 445.500, 137.500], ["M9", 445.500, 141.500],
  ["M9", 445.500, 145.500], ["M9", 434.700, 129.500], ["M9", 434.700, 133.500], ["M9", 434.700, 137.500], ["M9", 434.700, 141.500], ["M9", 434.700, 145.500],
  ["M9", 35.100, 179.500], ["M9", 35.100, 183.500], ["M9", 35.100, 187.500], ["M9", 35.100, 191.500], ["M9", 35.100, 195.500], ["M9", 89.100, 179.500],
  ["M9", 89.100, 183.500], ["M9", 89.100, 187.500], ["M9", 89.100, 191.500], ["M9", 89.100, 195.500], ["M9", 143.100, 179.500], ["M9", 143.100, 183.500],
  ["M9", 143.100, 187.500], ["M9", 143.100, 191.500], ["M9", 143.100, 195.500], ["M9", 132.300, 179.500], ["M9", 132.300, 183.500], ["M9", 132.300, 187.500],
  ["M9", 132.300, 191.500], ["M9", 132.300, 195.500], ["M9", 186.300, 179.500], ["M9", 186.300, 183.500], ["M9", 186.300, 187.500], ["M9", 186.300, 191.500],
  ["M9", 186.300, 195.500], ["M9", 240.300, 179.500], ["M9", 240.300, 183.500], ["M9", 240.300, 187.500], ["M9", 240.300, 191.500], ["M9", 240.300, 195.500],
  ["M9", 229.500, 179.500], ["M9", 229.500, 183.500], ["M9", 229.500, 187.500], ["M9", 229.500, 191.500], ["M9", 229.500, 195.500], ["M9", 35.100, 229.500],
  ["M9", 35.100, 233.500], ["M9", 35.100, 237.500], ["M9", 35.100, 241.500], ["M9", 35.100, 245.500], ["M9", 89.100, 229.500], ["M9", 89.100, 233.500],
  ["M9", 89.100, 237.500], ["M9", 89.100, 241.500], ["M9", 89.100, 245.500], ["M9", 143.100, 229.500], ["M9", 143.100, 233.500], ["M9", 143.100, 237.500],
  ["M9", 143.100, 241.500], ["M9", 143.100, 245.500], ["M9", 132.300, 229.500], ["M9", 132.300, 233.500], ["M9", 132.300, 237.500], ["M9", 132.300, 241.500],
  ["M9", 132.300, 245.500], ["M9", 186.300, 229.500], ["M9", 186.300, 233.500], ["M9", 186.300, 237.500], ["M9", 186.300, 241.500], ["M9", 186.300, 245.500],
  ["M9", 240.300, 229.500], ["M9", 240.300, 233.500], ["M9", 240.300, 237.500], ["M9", 240.300, 241.500], ["M9", 240.300, 245.500], ["M9", 229.500, 229.500],
  ["M9", 229.500, 233.500], ["M9", 229.500, 237.500], ["M9", 229.500, 241.500], ["M9", 229.500, 245.500], ["M9", 35.100, 279.500], ["M9", 35.100, 283.500],
  ["M9", 35.100, 287.500], ["M9", 35.100, 291.500], ["M9", 35.100, 295.500], ["M9", 89.100, 279.500], ["M9", 89.100, 283.500], ["M9", 89.100, 287.500],
  ["M9", 89.100, 291.500], ["M9", 89.100, 295.500], ["M9", 143.100, 279.500], ["M9", 143.100, 283.500], ["M9", 143.100, 287.500], ["M9", 143.100, 291.500],
  ["M9", 143.100, 295.500], ["M9", 132.300, 279.500], ["M9", 132.300, 283.500], ["M9", 132.300, 287.500], ["M9", 132.300, 291.500], ["M9", 132.300, 295.500],
  ["M9", 186.300, 279.500], ["M9", 186.300, 283.500], ["M9", 186.300, 287.500], ["M9", 186.300, 291.500], ["M9", 186.300, 295.500], ["M9", 240.300, 279.500],
  ["M9", 240.300, 283.500], ["M9", 240.300, 287.500], ["M9", 240.300, 291.500], ["M9", 240.300, 295.500], ["M9", 229.500, 279.500], ["M9", 229.500, 283.500],
  ["M9", 229.500, 287.500], ["M9", 229.500, 291.500], ["M9", 229.500, 295.500],
]
