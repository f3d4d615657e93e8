Project checks beside sign-off
==============================

The sign-off command does not shift the scan chains, does not simulate the design from unknown
registers, and times each level alone. Three scripts of the project cover these, each driven by a make
target that prints what it ran and what it left out, ends with a line ``N passed, M failed`` and exits
non-zero on any failure or on an input that it could not read. The simulator and the router's timing
shell are called through ``tools/simulate.sh`` and ``tools/timer.sh``.

=================  ===========================  ==========================================================
Target             Script                       Check
=================  ===========================  ==========================================================
``scan-chan``      ``scripts/scan_shift.py``    128 random bits through both partition chains, length and
                                                pattern at ``scan_out`` against the stitching record
``scan-top``       ``scripts/scan_shift.py``    the same through the eight top chains, partition netlist
                                                linked into all four instances
``scan-cut``       ``scripts/scan_shift.py``    a scratch copy of the partition netlist with one chain
                                                input cut must fail exactly one chain
``xcheck``         ``scripts/xcheck.py``        four-state run from X, resets asserted and released,
                                                inputs at 0: control outputs known for 1,000 core cycles
``xcheck-reset``   ``scripts/xcheck.py``        a copy of the partition RTL without one reset must fail
``flat-timing``    ``scripts/flat_timing.py``   both modes at the slow and fast corners on the flat
                                                design, and the partition budgets at each instance
=================  ===========================  ==========================================================

``make -k own-checks`` runs all six. The targets read the current build and sign-off folders and rebuild
nothing.

Scan shift
----------

The testbench holds ``scan_en`` and ``scan_mode`` high, pulses the resets, and clocks every clock port
with one 20 MHz tester clock. Each chain gets its own 128-bit random pattern whose first bit is 1, and the
chain length is the cycle at which that bit reaches ``scan_out``. The expected lengths come from the
stitching lines of the placement log (``build/LEVEL/place.log``). At the top, chains 0 to 3 are the
partitions' core chains and chain 6 threads their four ring chains, as the top's scan wiring states.

=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======
Netlist                0       1       2       3       4       5       6       7       Result
=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======
partition, routed      1,548   159                                                     2 of 2
top, placed            1,548   1,548   1,548   1,548   11,727  203     636     270     8 of 8
=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======

The partition run took 0.6 s and the top 6 s. In the cut copy the flop
``u_hist.thr[12][7]$_DFFE_PN1P_`` lost its chain input, chain 0 never showed the pattern, and chain 1
passed (``1 passed, 1 failed``), which ``scan-cut`` requires.

Unknown outputs after reset
---------------------------

All registers start at X. The resets are held for 400 ns with every clock running and released apart,
away from clock edges, and each watched output is sampled at every falling core clock edge for 1,000
cycles after the last release.

============================================  ==============================  ===================
Design                                        Outputs watched                 Result
============================================  ==============================  ===================
partition RTL                                 flag_valid, cfg_ready,          4 of 4
                                              ring_out, scan_out
partition routed netlist                      as above                        4 of 4
top RTL                                       evt_valid, ring_out, scan_out   3 of 3
top synthesized netlist, partition routed     as above                        scan_out[3:0] X
top placed netlist, partition routed          as above                        scan_out[4:0] X
============================================  ==============================  ===================

The netlists fail on ``scan_out`` in functional mode. Each chain's output buffer is driven by the
chain's last flop, and the stitching ends chains on flops without a reset: partition chain 0 ends on
``g_lane[0].u_norm.low_product[3]``, whose inputs come from the top's pair bus registers, which have no
reset either, and top chain 4 ends on the bank read data register ``u_bins.g_bank[0].u_bank.rdata_q[31]``
behind an SRAM that is never read. The partition alone passes because its own inputs are held at 0.
Ending every chain on a flop with a reset, or gating the chain outputs with ``scan_mode``, would
remove the unknown value.

For the failing case, ``clear_busy <= 1'b1`` was taken out of the reset branch of a copy of
``sig_store.sv``. ``cfg_ready`` then went unknown once the other clear passes had ended (489 of 1,000
samples, first at 4,748.8 ns), and ``xcheck-reset`` requires that failure.

Flat timing
-----------

Each mode and corner runs in a session of its own. The partition's netlist and parasitics come from its
sign-off run (``build/signoff/ddc_chan``), read under each instance path with ``read_spef -path``. The
top's come from its sign-off run once it has one. Until then the top's placed netlist is timed with
ideal clocks and without top parasitics, so the run fails on the missing parasitics and the unannotated
top nets by design. The top's functional and shift constraints are read as committed.

The budget check takes every group of partition ports that shares a clock and a budget in the partition's
functional constraints. For each instance it measures the late and early arrival at the partition's first
cells behind each input pin, and the late and early required time at the driver of each output pin,
against the mean clock arrival at that instance's own registers. The driver that the partition's
constraints assume at its inputs is not credited, so the figures read slightly pessimistic.

Placed top (``build/ddc_top/3_place.v``, the placement ahead of the top's first route) with the routed partition
of route-4, as its sign-off run exported it:

===========  ================  ================  ==============================================
Run          Setup WNS (ns)    Hold WNS (ns)     Worst hold endpoint
===========  ================  ================  ==============================================
func slow    +0.819            -0.476            ``u_evt_fifo.prefetch_head[0]`` (removal)
func fast    +3.408            -0.190            ``u_evt_fifo.prefetch_head[0]`` (removal)
shift slow   +2.698            -0.476            ``u_bins.g_bank[2].u_bank.u_hi.u_macro``
shift fast   +6.065            -0.190            ``u_bins.g_bank[2].u_bank.u_hi.u_macro``
===========  ================  ================  ==============================================

Hold at the placed top is not yet repaired and its clocks are ideal, so those figures only show that the
script reads both levels. The budgets measured there, in ns (late use of the outside share, the largest
of the four instances, then the smallest early arrival):

=====================================  ==========  ===========  ============  ===========  ======
Port group (clock, budget late/early)  Slow late   Slow early   Fast late     Fast early   Result
=====================================  ==========  ===========  ============  ===========  ======
pix_*, rst_n (clk, 5.082/0)            3.789       0.277        1.618         0.119        met
flag_*, cfg_ready (clk, 5.082/0)       3.152       0.284        1.316         0.113        met
ring_in, ring_rst_n (ring_clk, 24/0)   1.710       0.584        0.703         0.243        met
ring_out (ring_clk, 24/0)              18.243      0.126        18.102        0.052        met
scan_in[0] (clk, 4.0/0)                5.011       0.538        4.430         0.229        over
scan_in[1] (ring_clk, 4.0/0)           4.952       0.778        4.401         0.331        over
scan_out[0] (clk, 4.0/0)               4.921       0.439        4.394         0.184        over
scan_out[1] (ring_clk, 4.0/0)          4.955       0.843        4.407         0.360        over
=====================================  ==========  ===========  ============  ===========  ======

The scan groups miss because the partition's scan budget (4.0 ns outside) equals the top's own scan port
delay (4.0 ns), which leaves nothing for the top's wires between its scan pins and the partitions. Only
``u_chan0`` misses on ``scan_in[1]`` and only ``u_chan3`` on ``scan_out[1]``, since the ring chain enters
and leaves the top there. The same paths meet setup by more than 2 ns, so the miss is in the budgets, not
in the timing. ``ring_out`` of ``u_chan3`` uses 18.2 ns because it drives the top's ``ring_out`` port,
whose own budget is 18 ns.

Not run
-------

The typical corner, crosstalk and the shift mode's budgets are not checked. The scan check shifts only,
with no capture cycle, and the unknown-output check has no traffic on the inputs.
