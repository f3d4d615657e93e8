include = "signoff/ddc_chan.limits.toml"
design = "designs/ddc_chan.json"

[vars]
layout = "6_final"                 # -D layout=3_place judges the placed database

[files]
synth = "build/ddc_chan/synth.v"
def = "build/ddc_chan/$layout.def"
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
input_ns = [0.0, 4.61]             # 60% of the core period outside, from the top's pair bus register

[[timing.port]]
name = ["flag_*", "cfg_ready"]
modes = ["func"]
output_ns = [0.0, 4.61]            # 60% of the core period outside, to the top's flag register

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 24.0]             # 60% of the ring period, partition to partition
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.0, 5.76]             # no data on the chains in functional mode: 75% of the core period outside
output_ns = [0.0, 5.76]

[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.0, 24.0]             # the ring chain, with the ring ports' budget
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 30.0]             # 60% of the shift period outside, after the top's 15 ns scan ports
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the top's SRAMs, which the testbench around the partition needs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched by location during placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition's resets arrive synchronized from the top, so it has no reset bypass to drive; the port keeps one pin plan with the top's scan wiring"

# crossings between the core and ring clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_load.request", "u_regs.u_load.acknowledge", "u_regs.u_reload.request", "u_regs.u_reload.acknowledge",
        "u_regs.u_snap.request", "u_regs.u_snap.acknowledge", "u_regs.reload_done"]
reason = "toggle handshake requests and acknowledges, and the reload flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_shift", "u_regs.committed_min_count", "u_regs.committed_margin", "u_regs.snap_addr"]
reason = "committed ring copies are held while the load or snapshot handshake is busy, also through a ring reset, which clears the committed set only once the handshake is idle and leaves the snapshot address alone, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_transfers", "u_regs.snap_flags", "u_regs.snap_hdrops", "u_regs.snap_hist"]
reason = "snapshot registers are held once written, and the ring reads them only after the synchronized snapshot acknowledge"

# wasted activity, which no port shows: the RTL's own activity assertions fail the bench on it
[[fault]]
name = "mutant_108"
patch = "tests/faults/mutant_108.patch"
fails = "bench"

[[fault]]
name = "mutant_110"
patch = "tests/faults/mutant_110.patch"
fails = "bench"

# the 130 MHz grade of release 1.7
[[goal]]
figure = "period_ns"
max = 7.69

[[goal]]
figure = "bench_channel_msps"
min = 260.0

# release 1.5's power target: 5% below release 1.4's 9.12 mW on the workload (signoff-17)
[[goal]]
figure = "power_mw"
max = 8.66

# mutants of the mutant check that change no port, planted by hand: the RTL's assertions fail the bench on them,
# though the mutant check runs its mutants without assertions
[[fault]]
name = "hdrops_gate_open"
patch = "tests/faults/hdrops_gate_open.patch"
fails = "bench"

[[fault]]
name = "flags_gate_open"
patch = "tests/faults/flags_gate_open.patch"
fails = "bench"
