include = "signoff/ddc_top.limits.toml"
# every tool's time-out, times four at this size
patience = 4

[vars]
chan = "build/ddc_chan"            # -D chan=FOLDER judges a kept copy of the partition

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
lef = "$chan/views/ddc_chan.lef"
gds = "$chan/final.gds"
lib = { slow = "$chan/views/ddc_chan_slow.lib", typical = "$chan/views/ddc_chan_typ.lib", fast = "$chan/views/ddc_chan_fast.lib" }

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

# the core reset, after its own synchronizer, also clears the uplink side of the event FIFO
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the synchronized core reset asserts at once on the uplink side and is released through a second two-flop synchronizer"

# crossings between the core, ring and uplink clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_evt_fifo.write_gray", "u_evt_fifo.write_hold", "u_evt_fifo.read_gray", "u_evt_fifo.read_hold", "u_evt_fifo.read_seen",
        "u_regs.u_load.request", "u_regs.u_load.acknowledge", "u_regs.u_reload.request", "u_regs.u_reload.acknowledge",
        "u_regs.u_snap.request", "u_regs.u_snap.acknowledge", "u_regs.core_ready"]
reason = "Gray pointers and hold states of the event FIFO, handshake requests and acknowledges and the ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_ofs", "u_regs.committed_origin", "u_regs.committed_scale", "u_regs.committed_lag"]
reason = "committed ring copies are held while the load handshake is busy, also through a ring reset, which clears them only once the handshake is idle, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_accepted", "u_regs.snap_counts"]
reason = "snapshot registers are held once written, and the ring reads them only after the synchronized snapshot acknowledge"
