include = "signoff/ddc_top.limits.toml"
design = "designs/ddc_top.json"

[vars]
layout = "final"                   # -D layout=3_place judges the placed database

[files]
synth = "build/ddc_top/synth.v"
def = "build/ddc_top/$layout.def"
gds = "build/ddc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the hardened partition, four instances
[[macro]]
name = "ddc_chan"
lef = "build/ddc_chan/views/ddc_chan.lef"
gds = "build/ddc_chan/final.gds"
lib = { slow = "build/ddc_chan/views/ddc_chan_slow.lib", typical = "build/ddc_chan/views/ddc_chan_typ.lib", fast = "build/ddc_chan/views/ddc_chan_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by location during placement"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "up_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "up_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, so the tester drives every reset directly"
