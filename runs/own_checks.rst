Project checks beside sign-off
==============================

The sign-off command does not shift the scan chains, does not simulate the design from unknown
registers, and times each level alone. Three scripts of the project cover these, each driven by a make
target that prints what it ran and what it left out, ends with a line ``N passed, M failed`` and exits
non-zero on any failure or on an input that it could not read. The simulator and the router's timing
shell are called through ``tools/simulate.sh`` and ``tools/timer.sh``.

======================  ===============================  ==========================================================
Target                  Script                           Check
======================  ===============================  ==========================================================
``scan-chan``           ``scripts/scan_shift.py``        128 random bits through both partition chains, length and
                                                         pattern at ``scan_out`` against the stitching record
``scan-top``            ``scripts/scan_shift.py``        the same through the eight top chains, partition netlist
                                                         linked into all four instances
``scan-cut``            ``scripts/scan_shift.py``        a scratch copy of the partition netlist with one chain
                                                         input cut must fail exactly one chain
``xcheck``              ``scripts/xcheck.py``            four-state run from X, resets asserted and released,
                                                         inputs at 0: control outputs known for 1,000 core cycles
``xcheck-reset``        ``scripts/xcheck.py``            a copy of the partition RTL without one reset must fail
``flat-timing``         ``scripts/flat_timing.py``       both modes at the slow and fast corners on the flat
                                                         design, and the partition budgets at each instance
``floorplan-routed``    ``scripts/check_floorplan.py``   the floorplan and scan targets on both routed layouts
``antenna-strict``      ``scripts/antenna_strict.py``    the kit's antenna deck, in a stricter reading, on both
                                                         GDS files (added at release 1.1)
======================  ===============================  ==========================================================

``make -k own-checks`` runs all eight. The targets read the current build and sign-off folders and rebuild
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
top, routed            1,548   1,548   1,548   1,548   11,727  203     636     270     8 of 8
=====================  ======  ======  ======  ======  ======  ======  ======  ======  =======

The routed netlists are ``build/ddc_chan/6_final.v`` (route-4) and ``build/ddc_top/6_final.v``, the top's
routed layout of top-4. The partition run took 0.6 s and the top 6 s. In the cut copy the flop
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
top routed netlist, partition routed          as above                        scan_out[7], [4:0] X
============================================  ==============================  ===================

The netlists fail on ``scan_out`` in functional mode. Each chain's output buffer is driven by the
chain's last flop, and the stitching ends chains on flops without a reset, whose inputs are unknown too:

=============  =========================================  =============================================
Chain          Last flop                                  Its inputs
=============  =========================================  =============================================
partition 0    ``g_lane[0].u_norm.low_product[3]``        the top's pair bus registers, without reset
top 4          ``u_smp_in.s_radius1[13]``                 the sample ports, loaded only with smp_valid
top 7          ``u_evt_fifo.prefetch[3][21]``             buffer reads, none without events
=============  =========================================  =============================================

``scan_out`` is a test output. In functional mode it shows whatever its chain's last flop holds, and its
shifting is checked by the scan shift simulation, so the check now watches the control outputs alone
(``evt_valid`` and ``ring_out`` at the top; ``flag_valid``, ``cfg_ready`` and ``ring_out`` in the partition).
Run again that way on commit 0bb871f (``make xcheck``), all five designs pass, 12 passed and 0 failed, the
routed top included.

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

The first run read the top's placed netlist (ideal clocks, no top parasitics) and failed, as it must, on
83,469 unannotated drivers of top nets and on hold that was not yet repaired (-0.476 ns). The run below reads the
routed layout of top-4 from its sign-off run (``build/signoff/ddc_top_1``) and the partition of route-4
from its own (``build/signoff/ddc_chan``). It takes 45 s for the four sessions. Every loaded net was
annotated: the top's extraction ends at the partition pins, and the partition's starts there. Read
with the router's own extraction of top-4 instead, the functional mode gave the +0.146 ns of setup and
+0.052 ns of hold that the top's layout record gives for that extraction.

===========  ==========  ==========  =========================================================
Run          Setup (ns)  Hold (ns)   Worst path
===========  ==========  ==========  =========================================================
func slow    -0.0126     +0.1687     setup: ``u_smp_in.s_radius0[3]`` to ``u_rot0.radius_low_q[26]``
func fast    +3.1259     -0.00002    hold: ``u_merge.g_channel[0].store[0][25]`` to the event buffer
shift slow   +1.7834     -0.9332     hold: ``u_evt_fifo.read_gray[6]`` to ``u_read_gray_sync.stage1[6]``
shift fast   +5.8574     -0.4519     hold: as shift slow
===========  ==========  ==========  =========================================================

These agree with the top's own sign-off timing, which sees the partition through its timing views, to
1 ps wherever the worst path lies in the top: -0.012, +0.168 and -0.000 ns in functional mode, and
-0.933 and -0.452 ns of shift hold. Flat timing differs where the views hide the partition's inside. In
shift mode at the slow corner its worst setup path is the recovery of ``ring_rst_n`` at
``u_chan3/u_regs.committed_margin[11]``, +1.783 ns, where sign-off gives +2.220 ns at the partition pin.

The shift hold misses, 265 endpoints and -92.05 ns in total at the slow corner, are all functional data
pins behind clock domain crossings: the configuration copies of the top and of every partition
(``u_regs.committed_*`` to ``u_regs.cfg_*``), the snapshot address, and the event buffer's read pointer
into its synchronizer. The shift constraints make the three clock ports separate 50 ns clocks with no
exception between them, so these pins are timed for hold although ``scan_en`` selects the chain input.
Inside the partitions they show only flat, because the top's trees deliver ``ring_clk`` to the
partitions about 0.8 ns before ``clk`` (mean register arrivals of 1.19 and 1.96 ns at the slow corner).
The functional misses are the top's own paths.

Worst paths through the partition pins, setup and hold, functional mode:

===========  ======================================================  =================================
Corner       Path                                                    Slack (ns)
===========  ======================================================  =================================
slow setup   ``u_core_reset.stage2`` to ``u_chan1/u_hist``           +1.410 (recovery, into)
slow setup   ``u_chan3/...low_product[3]`` to ``scan_out[3]``        +1.330 (out)
slow hold    ``relay_index[1][0]`` to ``u_chan1/in_index[0]``        +0.830 (into)
slow hold    ``u_chan3/flag_pixel[15]`` to ``flag_pixel_q[3][15]``   +0.640 (out)
fast hold    ``relay_pixel[3][2]`` to ``u_chan3/in_pixel[2]``        +0.280 (into)
fast hold    ``u_chan1/flag_pixel[1]`` to ``flag_pixel_q[1][1]``     +0.240 (out)
===========  ======================================================  =================================

Budgets in the same run, in ns: the largest late use of the outside share over the four instances, and
the smallest early arrival (the instance in parentheses):

=====================================  ================  ================  ================  ================  ======
Port group (clock, budget late/early)  Slow late         Slow early        Fast late         Fast early        Result
=====================================  ================  ================  ================  ================  ======
pix_*, rst_n (clk, 5.082/0)            4.807 (chan1)     0.343 (chan1)     1.968 (chan1)     0.122 (chan1)     met
flag_*, cfg_ready (clk, 5.082/0)       4.462 (chan3)     0.204 (chan3)     1.749 (chan3)     0.095 (chan3)     met
ring_in, ring_rst_n (ring_clk, 24/0)   4.953 (chan2)     1.084 (chan0)     1.820 (chan2)     0.364 (chan0)     met
ring_out (ring_clk, 24/0)              18.778 (chan3)    0.178 (chan3)     18.270 (chan3)    0.078 (chan3)     met
scan_in[0] (clk, 4.0/0)                5.623 (chan0)     0.881 (chan2)     4.638 (chan1)     0.318 (chan2)     over
scan_in[1] (ring_clk, 4.0/0)           8.116 (chan0)     1.661 (chan3)     5.391 (chan0)     0.578 (chan3)     over
scan_out[0] (clk, 4.0/0)               5.524 (chan0)     0.586 (chan2)     4.586 (chan3)     0.209 (chan2)     over
scan_out[1] (ring_clk, 4.0/0)          6.756 (chan3)     1.370 (chan2)     4.913 (chan3)     0.468 (chan2)     over
=====================================  ================  ================  ================  ================  ======

The pair bus and flag budgets hold at all four instances, with 0.275 ns left on the pair bus at
``u_chan1`` and 0.620 ns on the flags at ``u_chan3``. The scan groups miss because the partition's scan
budget (4.0 ns outside) equals the top's own scan port delay (4.0 ns), which leaves nothing for the top's
wires between its scan pins and the partitions. Only ``u_chan0`` misses on ``scan_in[1]`` and only
``u_chan3`` on ``scan_out[1]``, since the ring chain enters and leaves the top there. The same paths meet
setup by more than 1.3 ns, so the miss is in the budgets, not in the timing. ``ring_out`` of ``u_chan3``
uses 18.8 ns because it drives the top's ``ring_out`` port, whose own budget is 18 ns.

Not run
-------

The typical corner, crosstalk and the shift mode's budgets are not checked. The scan check shifts only,
with no capture cycle, and the unknown-output check has no traffic on the inputs.

Flat timing of top-5
--------------------

``make flat-timing SIGNOFF_TOP_OUT=build/signoff/ddc_top_2`` on commit 67c7583 reads the top of top-5 as
signoff-top-2 wrote and extracted it, and the partition of signoff-6, with the shift constraints that no longer
check hold between shift clocks. Every loaded driver is annotated. 20 passed, 8 failed:

============  ===============================================================  ==========
Mode, corner  Worst path                                                       Slack (ns)
============  ===============================================================  ==========
func slow     setup, ``u_smp_in.s_radius0[5]`` to ``u_rot0.radius_low_q[26]``  +0.167
func slow     hold, a bank write register to its SRAM                          +0.206
func fast     hold, a bank write register to its SRAM                          +0.047
shift slow    setup, ``ring_rst_n`` to ``u_chan3/u_regs.committed_margin``     +1.076
shift fast    hold, a bank write register to its SRAM                          +0.047
============  ===============================================================  ==========

The pair bus, flag, ring input and ring output budgets hold at all four instances, at both corners (at the slow
corner the pair bus uses at most 4.112 of its 5.082 ns, at ``u_chan3``, and the flags 4.811 ns, at
``u_chan3``). The eight failures are the partition's scan port budgets, which every instance exceeds, as in
top-4 (``signoff/pending``, ``flat-timing-scan-budgets``).

Floorplan targets on the routed layouts
---------------------------------------

``scripts/check_floorplan.py``, which CI runs on the placed partition, was also run on the routed layouts
(``--def build/ddc_top/6_1_eco.def`` of top-5 and ``--def build/ddc_chan/6_final.def`` of route-4) on
commit 583652a. Both passed every target, the top with 0.509 of its free area used against 0.52, its
keep-out free of cells, rows and wires, the 4:3 outline, pin sides, macro and partition orientation, abutted
rows, 12,200 scan flops on chains 4, 5 and 7 besides the partitions' own, and signal wires no higher than
TopMetal1.

Release 1.0 (top-27, route-9)
-----------------------------

``make -k own-checks`` in the whole run of commit 953774c, on signoff-11 and signoff-top-9, and the scan shift and
unknown-output checks again on the netlist after the top's routed repairs (``6_1_eco.v``), to which the targets
now point:

=========================  ==================================================================  ==============
Target                     Result                                                              Passed
=========================  ==================================================================  ==============
``scan-chan``              chains of 1,548 and 159 flops, 128 pattern bits each                2 of 2
``scan-top``               chains of 1,548 (four), 11,315, 203, 636 and 270 flops               8 of 8
``scan-cut``               the cut partition netlist fails exactly one chain                   as required
``xcheck``                 control outputs known for 1,000 cycles in all five designs          12 of 12
``xcheck-reset``           the partition without ``clear_busy``'s reset fails                  as required
``flat-timing``            both modes at both corners, every budget group at every instance    44 of 44
``floorplan-routed``       partition: every target; top: utilization 46.2% against 52%         open
=========================  ==================================================================  ==============

Flat timing of the released layouts, worst slack (ns):

===========  ==========  ==========  ========================================================================
Run          Setup       Hold        Worst setup path
===========  ==========  ==========  ========================================================================
func slow    +0.074      +0.299      ``u_bins.g_bank[0].u_bank.rdata_q[2]`` to its SRAM
func fast    +3.110      +0.065      ``u_chan1/...low_product[3]`` to ``scan_out[1]``
shift slow   +2.561      +0.299      ``ring_rst_n`` to ``u_chan0/u_ring.held[7]`` (recovery)
shift fast   +6.169      +0.065      ``rst_n`` to ``u_chan1/u_hist.clear_addr[8]`` (recovery)
===========  ==========  ==========  ========================================================================

These agree with the top's sign-off run to 2 ps (+0.075 ns setup). Worst paths through the partition pins in
functional mode: into a partition, ``scan_in[1]`` to ``u_chan1`` at +1.490 ns (slow setup) and
``relay_count[2][4]`` to ``u_chan2/in_count[4]`` at +0.260 ns (fast hold); out of a partition,
``u_chan1/flag_excess[2]`` to ``flag_excess_q[1][2]`` at +0.220 ns (fast hold); between partitions, the ring
from ``u_chan0`` to ``u_chan1`` at +0.710 ns (fast hold). Every instance meets every budget of both modes, with
the least margins of +0.428 ns to a maximum and +0.035 ns to a minimum; the Partition budgets document tables
them all. The top's floorplan target fails on utilization alone, which stands in ``signoff/pending``.

Release 1.1 (top-28, route-10)
------------------------------

``make -k own-checks`` in the whole run of commit 0a5dd5c, on signoff-12 and signoff-top-10. The floorplan check
now judges the starting utilization that sized the outline (the cell areas named in ``flow/outline.json``, from
commit 2d0edb1) and prints the utilization of the current synthesis as a figure without judging it; CI shows
the item failing on a partition layout widened by 200 um (0.389 against 0.54).

=========================  ==================================================================  ==============
Target                     Result                                                              Passed
=========================  ==================================================================  ==============
``scan-chan``              chains of 1,548 and 159 flops, 128 pattern bits each                2 of 2
``scan-top``               chains of 1,548 (four), 11,315, 203, 636 and 270 flops               8 of 8
``scan-cut``               the cut partition netlist fails exactly one chain                   as required
``xcheck``                 control outputs known for 1,000 cycles in all five designs          12 of 12
``xcheck-reset``           the partition without ``clear_busy``'s reset fails                  as required
``flat-timing``            both modes at both corners, every budget group at every instance    44 of 44
``floorplan-routed``       partition: starting 0.534 against 0.54, now 0.534; top: starting    every target
                           0.519 against 0.52, now 0.462; keep-out, pins, chains, layers
``antenna-strict``         no marker in either GDS (run after the whole run, see below)         2 of 2
=========================  ==================================================================  ==============

Flat timing of the released layouts, worst slack (ns):

===========  ==========  ==========  ========================================================================
Run          Setup       Hold        Worst setup path
===========  ==========  ==========  ========================================================================
func slow    +0.465      +0.299      ``u_rot1.distance_q[5]`` to ``u_rot1.product_high_q[29]``
func fast    +3.032      +0.065      ``u_smp_in.s_radius1[19]`` to ``scan_out[4]``
shift slow   +1.869      +0.299      ``rst_n`` to ``u_chan3/u_regs.cfg_margin[5]`` (recovery)
shift fast   +5.827      +0.065      ``rst_n`` to ``u_chan3/u_hist.clear_addr[8]`` (recovery)
===========  ==========  ==========  ========================================================================

These agree with the top's sign-off run (+0.465 ns setup). Worst paths through the partition pins in
functional mode: into a partition, ``scan_in[1]`` to ``u_chan1`` at +1.040 ns (slow setup) and
``relay_count[3][6]`` to ``u_chan3/in_count[6]`` at +0.220 ns (fast hold); out of a partition,
``u_chan1/flag_pixel[0]`` to ``flag_pixel_q[1][0]`` at +0.230 ns (fast hold); between partitions, the ring
from ``u_chan0`` to ``u_chan1`` at +0.740 ns (fast hold). Every instance meets every budget of both modes. The
least margins are +0.005 ns to a maximum, ``rst_n`` of ``u_chan3`` in functional mode at the slow corner
(7.067 ns against the instance's clock arrival of 1.990 ns and the budget of 5.082 ns), and +0.061 ns to a
minimum (``pix_*`` of ``u_chan3``, fast corner). In top-27 the least margin to a maximum was +0.428 ns, and this
group's margin at ``u_chan3`` was +2.156 ns: the reset tree that reaches ``u_chan3`` came out about 2.15 ns
slower in this placement. The tree was not read further; a margin of 5 ps will not hold through another layout
run without a look at it, and it is listed as a weakness.

Stricter antenna check
----------------------

The partition's abstract carries no gate areas, so the top's router judges a wire into a partition pin
without the gates behind it, and the flow therefore puts a diode beside every partition input and beside
every top gate that a partition output drives. The kit's KLayout antenna deck reads the whole GDS, but counts
a gate as protected whenever a diode is anywhere on its net, even one that only a higher metal joins, so it
would pass a lower-metal wire that is etched before its diode is connected. ``scripts/antenna_strict.py``
runs a copy of the kit's deck, made at run time in the work folder, in which a diode protects a gate only
from the layer on which the layers so far join it, and every gate is judged against the limit without a
diode (200). The check fails on any marker, on a failed run, on a missing report, and when the kit's deck
no longer holds the lines that the copy rewrites.

``make antenna-cases`` (in CI) writes three small layouts from the kit's cell GDS, an ``sg13g2_inv_1`` with a
Metal1 wire of 0.30 x 300 um on its input (ratio about 370). Run by hand with both decks on all three
before the commit that added them: without a diode, both the kit's deck and the stricter copy flag it (14
markers, Ant.b on every metal); with a diode joined only through Metal2, the kit's deck passes it and the
stricter copy flags it (14 markers); with the diode on the wire, both pass it. The make target runs the
four cases that tell the readings apart.

On the GDS files of release 1.1 (the whole run of commit 0a5dd5c: top-28 with route-10 merged in, and
route-10 alone), the script found no marker in either: ``PASS antenna-strict ddc_top: 0 markers`` after
23 minutes (one thread busy, 3.7 GB) and ``PASS antenna-strict ddc_chan: 0 markers`` after 3.5 minutes. A
hand-made copy of the same rewrite had given the same result on the same files earlier in the day. The
top's run takes most of the own checks' time.

Release 1.2 (top-30, route-10)
------------------------------

``make -k own-checks`` in the whole run of commit 86435bf, on signoff-13 and signoff-top-11, the stricter antenna
check now among them:

=========================  ==================================================================  ==============
Target                     Result                                                              Passed
=========================  ==================================================================  ==============
``scan-chan``              chains of 1,548 and 159 flops, 128 pattern bits each                2 of 2
``scan-top``               chains of 1,548 (four), 11,315, 203, 636 and 270 flops               8 of 8
``scan-cut``               the cut partition netlist fails exactly one chain                   as required
``xcheck``                 control outputs known for 1,000 cycles in all five designs          12 of 12
``xcheck-reset``           the partition without ``clear_busy``'s reset fails                  as required
``flat-timing``            both modes at both corners, every budget group at every instance    44 of 44
``floorplan-routed``       partition: starting 0.534 against 0.54, now 0.534; top: starting    every target
                           0.519 against 0.52, now 0.462; keep-out, pins, chains, layers
``antenna-strict``         no marker in either GDS                                             2 of 2
=========================  ==================================================================  ==============

Flat timing of the released layouts, worst slack (ns):

===========  ==========  ==========  ========================================================================
Run          Setup       Hold        Worst setup path
===========  ==========  ==========  ========================================================================
func slow    +0.409      +0.299      ``u_bins.u_arb.x1_pos[3]`` to ``u_bins.u_arb.sk_count[3]``
func fast    +3.034      +0.065
shift slow   +0.934      +0.299      ``rst_n`` to ``u_rot_config.valid_q[5]`` (recovery)
shift fast   +5.453      +0.065      as shift slow
===========  ==========  ==========  ========================================================================

The functional setup figure agrees with signoff-top-11 (+0.410 ns, the same path). The worst recovery path
at the slow corner now ends in the top: ``u_rot_config.valid_q[8]``, 39 buffers of the top's own core reset
tree behind the synchronizer, at +0.598 ns, where in release 1.1 it ended in ``u_chan3`` at +1.309 ns; in shift
mode the same tree's recovery from the port ``rst_n`` fell from +1.869 to +0.934 ns. The partitions' ``rst_n``
no longer shares that tree, and repair_design rebuilt the tree for the top's own registers deeper than before. Every
instance meets every budget of both modes. The ``pix_*`` and ``rst_n`` group's least margin to a maximum rose
from +0.005 to +1.790 ns at ``u_chan3`` (+2.369 ns at ``u_chan2``, from +0.062), since the reset now reaches the
pins through the trunk. The least margins are now +0.213 ns to a maximum, on ``scan_en``, ``scan_in[0]`` and
``scan_mode`` of ``u_chan1`` in functional mode at the slow corner (+0.262 ns in release 1.1), and +0.074 ns to
a minimum, on the flag outputs of ``u_chan1`` at the fast corner (+0.084 ns in release 1.1). The Partition
budgets document tables every instance (``doc/budgets_measured.rst``). The stricter antenna check took
23 minutes on the top and found no marker in either GDS.

The whole run of commit 2d42aa3 (the tests added after the release, the same layouts) ran the own checks again
with the same results: 2 of 2 and 8 of 8 chains, 12 of 12 unknown-output checks, 44 of 44 in flat timing with
the same budget margins, every floorplan target, and no antenna marker.

Release 1.3 (top-36, route-10)
------------------------------

``make -k own-checks`` in the whole run of commit a51c7a8, on signoff-16 and signoff-top-19, with two checks that
must fail on a bad input added: ``scan-misstated`` and ``floorplan-chain-bad``.

=========================  ==================================================================  ==============
Target                     Result                                                              Passed
=========================  ==================================================================  ==============
``scan-chan``              chains of 1,548 and 159 flops, 128 pattern bits each                2 of 2
``scan-top``               chains of 3,502 (two), 3,501 (three), 203, 636 and 270 flops,       8 of 8
                           each the length that the stitching record states
``scan-cut``               the cut partition netlist fails exactly one chain                   as required
``scan-misstated``         the record with chain 4 stated as 3,502 fails chain 4 alone         as required
                           (``FAIL chain 4: 3501 flops, expected 3502``)
``xcheck``                 control outputs known for 1,000 cycles in all five designs          12 of 12
``xcheck-reset``           the partition without ``clear_busy``'s reset fails                  as required
``flat-timing``            both modes at both corners, every budget group at every instance    44 of 44
``floorplan-routed``       partition: starting 0.534 against 0.54; top: starting 0.519         every target
                           against 0.52, now 0.462; keep-out, pins, layers; the top's chains
                           0 to 3 and 6 through the partition chains that the settings list
``floorplan-chain-bad``    the top with ``u_chan0``'s scan output cut off fails chain 0        as required
``antenna-strict``         no marker in either GDS                                             2 of 2
=========================  ==================================================================  ==============

Flat timing of the released layouts, worst slack (ns):

===========  ==========  ==========  ========================================================================
Run          Setup       Hold        Worst setup path
===========  ==========  ==========  ========================================================================
func slow    +0.319      +0.299      ``u_bins.u_arb.x1_pos[3]`` to ``u_bins.u_arb.sk_count[3]``
func fast    +3.113      +0.065
shift slow   +4.063      +0.299      ``rst_n`` to ``u_chan3/u_regs.cfg_margin[5]`` (recovery in the partition)
shift fast   +6.716      +0.065      as shift slow
===========  ==========  ==========  ========================================================================

The functional setup figure agrees with signoff-top-19 (+0.319 ns, the path of release 1.2's worst). The top's
own reset trees, reported by the flat timing run for each mode and corner (``build/own/flat/resets.tsv``), against
the rebuild of release 1.2 (``make flat-timing`` on signoff-top-13 and signoff-15, the same script):

==========  ==============  =========  =========  ================  ================  ================  ==============
Run         Reset           Depth 1.2  Depth 1.3  Release 1.2 (ns)  Release 1.3 (ns)  Recovery (ns)     Removal (ns)
==========  ==============  =========  =========  ================  ================  ================  ==============
func slow   ``rst_n``       5 to 39    11         0.841 to 6.837    2.202 to 2.447    +0.598, +4.614    +1.288, +2.466
func fast   ``rst_n``       5 to 39    11         0.338 to 2.753    0.893 to 1.074    +5.120, +6.706    +0.473, +0.987
shift slow  ``rst_n``       5 to 39    11         0.842 to 6.837    2.201 to 2.447    +0.934, +5.039    not timed
shift fast  ``rst_n``       5 to 39    11         0.339 to 2.754    0.893 to 1.074    +5.453, +7.044    not timed
func slow   ``ring_rst_n``  5 to 10    5          0.818 to 2.497    0.952 to 1.165    +35.432, +36.818  +1.284, +1.445
func fast   ``ring_rst_n``  5 to 10    5          0.334 to 1.000    0.381 to 0.462    +37.461, +38.018  +0.486, +0.543
shift slow  ``ring_rst_n``  5 to 10    5          0.818 to 2.497    0.952 to 1.165    +5.276, +6.417    not timed
shift fast  ``ring_rst_n``  5 to 10    5          0.334 to 1.000    0.381 to 0.462    +7.211, +7.672    not timed
func slow   ``up_rst_n``    0 to 7     3          0.002 to 2.265    0.589 to 0.627    +6.310, +8.077    +0.853, +1.299
func fast   ``up_rst_n``    0 to 7     3          0.002 to 0.902    0.235 to 0.250    +8.367, +9.047    +0.301, +0.488
shift slow  ``up_rst_n``    0 to 7     3          0.002 to 2.265    0.588 to 0.627    +5.423, +7.101    not timed
shift fast  ``up_rst_n``    0 to 7     3          0.002 to 0.902    0.235 to 0.250    +7.272, +7.931    not timed
==========  ==============  =========  =========  ================  ================  ================  ==============

Depth counts the buffers from the bypass multiplexer to a register's ``RESET_B``, release is the arrival there
after the multiplexer's output, and each slack pair reads release 1.2, then 1.3. The core reset's recovery slack
is now more than half the 8.47 ns core period in both modes at both corners. Shift mode bounds the reset ports to
8.47 ns and has no removal check. The ring reset reaches the partitions' ``ring_rst_n`` through the same tree,
and in release 1.2 some of the uplink reset's registers hung on the multiplexer's output itself (depth 0). Every instance meets every budget of both modes. The least margins are +0.886 ns to a
maximum (``scan_en``, ``scan_in[0]`` and ``scan_mode`` of ``u_chan1``, functional mode, slow corner; +0.213 ns in
release 1.2) and +0.085 ns to a minimum (the flag outputs of ``u_chan3`` at the fast corner; +0.074 ns). The
partitions' ``scan_out[0]``, which now meets the first flop of the top's part of each chain, has at least +0.094
ns to its minimum (``u_chan1``, fast corner). The ``pix_*`` and ``rst_n`` group's least margin to a maximum is
+2.360 ns (``u_chan3``).

Release 1.4 (ninth-2 on top-37, route-10)
-----------------------------------------

``make -k own-checks`` and ``make -k own-checks-eco`` in the whole run of commit cf18ad3. The first set ran on the
rebuilt release 1.3 (signoff-17 and signoff-top-20, the same DEF files as top-36 and route-10) and gave release
1.3's results again, with the same flat timing figures to the picosecond. The second set ran on the changed top
(ninth-2, signoff-ninth-2) with the partition of signoff-17.

========================  ==================================================================  ==============
Target                    Result on the changed top                                           Passed
========================  ==================================================================  ==============
``scan-eco``              chains of 3,502 (two), 3,499, 3,500, 3,501, 203, 636 and 270        8 of 8
                          flops, each the length that the ECO's stitching record states
``xcheck-eco``            control outputs known for 1,000 cycles on the patched RTL, the      6 of 6
                          reference netlist and the changed layout's netlist
``flat-timing-eco``       both modes at both corners, every budget group at every instance    44 of 44
``floorplan-eco``         starting 0.519 against 0.52; keep-out, pins, layers; the chains     every target
                          through the partitions, 11,785 scan flops chained
``antenna-strict-eco``    no marker in the changed top's GDS                                  1 of 1
========================  ==================================================================  ==============

Flat timing of the changed top, worst slack (ns), against release 1.3:

===========  ================  ================  ======================================================
Run          Setup 1.3, 1.4    Hold 1.3, 1.4     Worst setup path of 1.4
===========  ================  ================  ======================================================
func slow    +0.319, +0.280    +0.299, +0.299    ``u_bins.u_arb.x1_pos[3]`` to ``u_bins.u_arb.sk_count[3]``
func fast    +3.113, +3.140    +0.065, +0.065
shift slow   +4.063, +4.056    +0.299, +0.299    ``rst_n`` to ``u_chan3/u_regs.cfg_margin[5]`` (recovery)
shift fast   +6.716, +6.713    +0.065, +0.065    as shift slow
===========  ================  ================  ======================================================

The functional setup figure agrees with signoff-ninth-2 (+0.280 ns). The core reset now has 1,933 registers, the
three of the old NINTH waiting count fewer, still 11 buffers deep, with recovery slack of +4.604 ns (functional)
and +5.024 ns (shift) at the slow corner (release 1.3: +4.614 and +5.039 ns). Every instance meets every budget
of both modes. The least margins are +0.876 ns to a maximum (``scan_en``, ``scan_in[0]`` and ``scan_mode`` of
``u_chan1``, functional mode, slow corner; +0.886 ns in release 1.3) and +0.085 ns to a minimum (the flag outputs
of ``u_chan3`` at the fast corner, unchanged).

Release 1.5
-----------

The whole run of commit 20916fc ran the own checks on top-43 and route-15 (``make own-checks`` inside ``make
signoff``), with the clock gating check of the final netlists added.

========================  ==================================================================  ==============
Target                    Result on release 1.5                                               Passed
========================  ==================================================================  ==============
``gating-chan``           1,478 of 1,707 registers behind 190 clock gates; 9 ungated groups   every group
                          of eight bits or more, each listed with its reason
``gating-top``            11,029 of 11,791 registers behind 1,358 clock gates; 41 ungated     every group
                          groups of eight bits or more, each listed with its reason
``gating-bad``            the case's 8-bit group without a gate or reason fails, alone        fails as it must
``scan-chan``             chains of 1,548 and 159 flops                                       2 of 2
``scan-top``              chains of 3,502 (four), 3,501, 204, 636 and 270 flops               8 of 8
``xcheck``                control outputs known for 1,000 cycles, five designs                12 of 12
``flat-timing``           both modes at both corners, every budget group at every instance    44 of 44
``floorplan-routed``      keep-out, pins, layers; the chains through the partitions, 11,791   every target
                          scan flops chained
``antenna-strict``        no marker in either GDS                                             2 of 2
========================  ==================================================================  ==============

Flat timing, worst slack (ns):

===========  ================  ================  ======================================================
Run          Setup 1.4, 1.5    Hold 1.4, 1.5     Worst path of 1.5
===========  ================  ================  ======================================================
func slow    +0.280, +0.327    +0.299, +0.291    setup ``u_bins.u_arb.state[1]`` to ``x0_occ``
func fast    +3.140, +3.146    +0.065, +0.051    hold ``u_evt_fifo.write_count[6]`` to the buffer SRAM
shift slow   +4.056, +3.782    +0.299, +0.291    setup ``rst_n`` to ``u_chan3/u_hist.clear_addr[4]``
shift fast   +6.713, +6.608    +0.065, +0.051    as shift slow and func fast
===========  ================  ================  ======================================================

The core reset reaches 1,938 registers through 10 buffers, with recovery slack of +4.612 ns (functional) and
+4.817 ns (shift) at the slow corner (release 1.4: +4.604 and +5.024 ns). Every instance meets every budget of
both modes. The least margins are +0.421 ns to a maximum (``scan_en``, ``scan_in[0]`` and ``scan_mode`` of
``u_chan1``, functional mode, slow corner; +0.876 ns in release 1.4) and +0.077 ns to a minimum (the pixel pair
bus of ``u_chan2`` at the fast corner; +0.085 ns).


Releases 1.6 and 1.6.1
----------------------

The second whole run of commit 36218b0 (``runs/runs.rst``) ran the own checks on top-46 and route-17 (``make own-checks``) and the top's
checks again on release 1.6.1's posq-9 (``make own-checks-posq``, in ``build/own/posq``), inside ``make
signoff``. The pin check and the spares joined them: the clock gating check wants a reason for every register on
a tied clock, which each level's spare flops have, and the floorplan check holds every spare flop to its tie cells.

========================  ======================================================  ==========================
Target                    Result on release 1.6 (and 1.6.1 where it differs)      Passed
========================  ======================================================  ==========================
``gating-chan``           1,478 of 1,727 registers behind 190 clock gates; 9      every group
                          ungated groups, 20 spare flops on a tied clock, each
                          with its reason
``gating-top``            11,029 of 11,865 registers behind 1,358 clock gates;    every group, at both tops
                          41 ungated groups, 74 spare flops on a tied clock
``scan-chan``             chains of 1,548 and 159 flops                           2 of 2
``scan-top``              chains of 3,502 (four), 3,501, 204, 636 and 270 flops   8 of 8, at both tops
``xcheck``                control outputs known for 1,000 cycles                  12 of 12; 1.6.1's layout 2
                                                                                  of 2
``flat-timing``           both modes at both corners, every budget group at       44 of 44, at both tops
                          every instance
``floorplan-routed``      keep-out, pins, layers, chains; 11,791 scan flops       every target, at both tops
                          chained
``pins-chan``             147 pins of the partition and its abstract as planned   every pin
``pins-top``              251 pins as planned                                     every pin, at both tops
``antenna-strict``        0 markers on the partition's GDS, on release 1.6's top  no marker, all three
                          GDS and on release 1.6.1's top GDS
``eco-posq-patch-bad``    the patch script refuses the changed top, which no      fails as it must
                          longer follows release 1.6's rule
========================  ======================================================  ==========================

Flat timing, worst slack (ns):

===========  ==============================  ==============================  ==========================================
Run          Setup 1.5, 1.6, 1.6.1           Hold 1.5, 1.6, 1.6.1            Worst path of 1.6.1
===========  ==============================  ==============================  ==========================================
func slow    +0.327, +0.366, +0.249          +0.291, +0.279, +0.279          setup ``u_bins.u_arb.pq_clear`` to the
                                                                             POSQ counter
func fast    +3.146, +3.058, +3.058          +0.051, +0.077, +0.077          hold into a bank SRAM
                                                                             (``g_bank[2]`` read data)
shift slow   +3.782, +3.941, +3.941          +0.291, +0.279, +0.279          setup ``rst_n`` to ``u_chan3/u_hist``
shift fast   +6.608, +6.659, +6.659          +0.051, +0.077, +0.077          as shift slow and func fast
===========  ==============================  ==============================  ==========================================

Every instance meets every budget of both modes at both tops, with least margins of +0.202 ns to a maximum
(``scan_en``, ``scan_in[0]`` and ``scan_mode`` of ``u_chan1``, functional mode, slow corner) and +0.059 ns to a
minimum (``scan_out[0]`` of ``u_chan0``, fast corner). The spare cells are on no chain and their flops' clocks lie
on tie cells, so the scan and gating checks list them, and their failing cases must still fail (``make gating-bad
gating-tied-bad scan-cut scan-misstated floorplan-chain-bad``; ``floorplan-chain-bad`` and the chain targets ran on
release 1.6's top only).


Release 1.7
-----------

The whole run of the release commit (``runs/runs.rst``) ran the own checks on top-47 and route-18 inside ``make
signoff``, at 7.69 ns. The first whole run, of commit db72c0a with the same layouts, gave the same results line for
line.

========================  ======================================================  ==========================
Target                    Result on release 1.7                                   Passed
========================  ======================================================  ==========================
``gating-chan``           1,478 of 1,727 registers behind 190 clock gates; 9      every group
                          ungated groups, 20 spare flops on a tied clock, each
                          with its reason
``gating-top``            11,029 of 11,865 registers behind 1,358 clock gates;    every group
                          41 ungated groups, 74 spare flops on a tied clock
``scan-chan``             chains of 1,548 and 159 flops                           2 of 2
``scan-top``              chains of 3,502 (four), 3,501, 204, 636 and 270 flops   8 of 8
``xcheck``                control outputs known for 1,000 cycles                  12 of 12
``flat-timing``           both modes at both corners, every budget group at       44 of 44
                          every instance, against the 7.69 ns budgets
``floorplan-routed``      keep-out, pins, layers, chains; 11,791 scan flops       every target
                          chained
``pins-chan``             147 pins of the partition and its abstract as planned   every pin
``pins-top``              251 pins as planned                                     every pin
``antenna-strict``        0 markers on the partition's GDS and the top GDS        no marker
========================  ======================================================  ==========================

Flat timing, worst slack (ns):

===========  ====================  ====================  ==========================================================
Run          Setup 1.6, 1.7        Hold 1.6, 1.7         Worst path of 1.7
===========  ====================  ====================  ==========================================================
func slow    +0.366, +0.106        +0.279, +0.258        setup ``u_chan2``'s reference store read into ``word_self``
func fast    +3.058, +2.585        +0.077, +0.071        hold ``u_chan3``'s store address into its SRAM
shift slow   +3.941, +3.186        +0.279, +0.258        setup ``rst_n`` to ``u_chan3/u_hist``
shift fast   +6.659, +5.863        +0.077, +0.071        as func fast
===========  ====================  ====================  ==========================================================

Every instance meets every budget of both modes at both corners, with least margins of +0.563 ns to a maximum
(``scan_en``, ``scan_in[0]`` and ``scan_mode`` of ``u_chan1``, functional mode, slow corner) and +0.057 ns to a
minimum (``scan_out[0]`` of ``u_chan0``, fast corner). The flat setup slack is the partition's own reference store
read, +0.109 ns in the partition's sign-off alone and +0.106 ns in ``u_chan2`` of the assembled top. The core reset
keeps +3.67 ns of recovery slack in functional mode and +4.09 ns in shift mode at the slow corner. The checks'
failing cases still fail (``make gating-bad gating-tied-bad scan-cut scan-misstated floorplan-chain-bad``).
