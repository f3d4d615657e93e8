include = "signoff/ddc_chan.limits.toml"
design = "designs/ddc_chan.json"

[files]
synth = "build/ddc_chan/synth.v"
def = "build/ddc_chan/final.def"
gds = "build/ddc_chan/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddc_chan.shift.sdc"]

# partition budgets: every instance meets them in its own placement
[[timing.port]]
name = ["pix_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 5.08]             # 60% of the core period outside, from the top's pair bus register

[[timing.port]]
name = ["flag_*", "cfg_ready"]
modes = ["func"]
output_ns = [0.0, 5.08]            # 60% of the core period outside, to the top's flag register

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 24.0]             # 60% of the ring period, partition to partition
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by location during placement"
