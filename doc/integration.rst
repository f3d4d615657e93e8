Integration notes
=================

``ddc_top`` is a hard block of 2726.88 x 2044.98 um with four instances of the hardened partition ``ddc_chan``
inside it. Pin positions are listed in the Pin plan, which is generated from the current layouts. The hand-off set
(``make handoff``) holds the GDS, LEF and Liberty views, netlists, parasitics per corner and the constraints of both
levels.

Clocks
------

=============  ==========  ===========  ==============================  =======================================
Port           Frequency   Period       Source                          Domain
=============  ==========  ===========  ==============================  =======================================
``clk``        130 MHz     7.69 ns      sample-clock PLL                samples, bins, sweep, partitions, merge,
                                                                        event FIFO write
``ring_clk``   25 MHz      40 ns        host, with the ring bytes       register ring, shadow and committed sets
``up_clk``     100 MHz     10 ns        uplink                          event FIFO read and ``evt_*``
=============  ==========  ===========  ==============================  =======================================

The three clocks are mutually asynchronous, and every crossing inside the block is synchronized. The chip needs no
phase relation between them and must not time paths between them. Release 1.7 is the 130 MHz grade, and releases
up to 1.6.1 run ``clk`` at 118 MHz (8.47 ns) with the same pins (Specification, Speed grades). The setup
uncertainty in the constraints is 0.2541 ns on ``clk``, the 118 MHz grade's 3%, and 3% of the ring and uplink
periods, and the hold uncertainty is 50 ps. In test all three ports carry one 20 MHz tester clock (see Scan).

Resets
------

Every reset port is active low, asserts asynchronously and is released through a two-flop synchronizer on its own
clock in the top, so the logic behind it leaves reset on the second rising edge of that clock after the port rises.
The partitions take the synchronized core and ring resets from the top. In scan mode the synchronizers are bypassed.
The core reset reaches the four partitions' ``rst_n`` pins through a trunk of ``sg13g2_buf_8`` repeaters of its
own, about every 400 um from the scan bypass multiplexer at the west edge, held against the layout's repairs; it
meets the partition budget with at least 2.36 ns to spare at every instance in release 1.3.

From release 1.3 each synchronized reset reaches the top's own registers, and the ring reset the partitions'
``ring_rst_n`` pins, through a buffer tree that the layout flow designs from the placed loads and holds against
its repairs (Floorplan, Clock trees and repairs): groups of at most eight loads, each with a buffer at its centre,
level by level up to one root, which the bypass multiplexer reaches through repeaters every 400 um. Up to release
1.2 the repairs built these trees as chains of small buffers. The registers without a reset (9,571 at the top)
are not on any tree. Flat timing of both levels gives the figures below, for release 1.2 on the rebuild of its
layouts (signoff-top-13's parasitics) and for release 1.3 on the whole run of commit a51c7a8 (signoff-top-19's).
The release time is the arrival at the registers' ``RESET_B`` after the multiplexer's output.

==================================  ======================  ======================  ======================
Figure (release 1.2 / 1.3)          ``rst_n``               ``ring_rst_n``          ``up_rst_n``
==================================  ======================  ======================  ======================
Registers                           1,936                   201 and 4 partitions    74
Buffers to a register               5 to 39 / 11            5 to 10 / 5             0 to 7 / 3
Release, slow corner (ns)           0.84-6.84 / 2.20-2.45   0.82-2.50 / 0.95-1.17   0.00-2.27 / 0.59-0.63
Release, fast corner (ns)           0.34-2.75 / 0.89-1.07   0.33-1.00 / 0.38-0.46   0.00-0.90 / 0.24-0.25
Recovery, func, slow (ns)           +0.598 / +4.614         +35.432 / +36.818       +6.310 / +8.077
Recovery, func, fast (ns)           +5.120 / +6.706         +37.461 / +38.018       +8.367 / +9.047
Recovery, shift, slow (ns)          +0.934 / +5.039         +5.276 / +6.417         +5.423 / +7.101
Recovery, shift, fast (ns)          +5.453 / +7.044         +7.211 / +7.672         +7.272 / +7.931
Removal, func, slow (ns)            +1.288 / +2.466         +1.284 / +1.445         +0.853 / +1.299
Removal, func, fast (ns)            +0.473 / +0.987         +0.486 / +0.543         +0.301 / +0.488
==================================  ======================  ======================  ======================

In shift mode the reset ports are bounded to one core period, 7.69 ns, and have no removal check. In release 1.7
the core reset keeps +3.67 ns of recovery slack in functional mode and +4.09 ns in shift mode at the slow corner,
about half the core period, with its release 2.34 to 2.61 ns after the multiplexer (flat timing, ``make
flat-timing``). Its 11 buffers are seven repeaters over the 2.6 mm from the
synchronizer beside the ``rst_n`` pin on the west edge to the tree's root near the centre of its loads, and four
tree levels; the repeaters take about 1.2 ns of its 2.4 ns at the slow corner.

==============  ============  ==========================================================================
Reset           Clock         What it does alone
==============  ============  ==========================================================================
``rst_n``       ``clk``       Clears the core domain of both levels: bins, sweep, flag FIFOs, event FIFO
                              (both sides), counters, thresholds and the core's configuration copies.
                              After release the partitions clear their reference store and histogram
                              (512 cycles each) and the core reloads the committed configuration. Samples
                              are dropped and counted (NOTREADY) until STATUS bit 2 is 1. The ring keeps
                              running, and the snapshot registers keep the last snapshot.
``ring_rst_n``  ``ring_clk``  Clears every ring node, the shadow set and HIST_ADDR, and the committed set
                              once the load handshake is idle (Interface, Resets).
                              ``ring_out`` is 0x00 and a frame in the ring is lost. The snapshot registers
                              read 0 until the next snapshot. Traffic and the core's copies are not
                              affected. A header taken on the third rising edge of ``ring_clk`` after the
                              port rises, or later, is served.
``up_rst_n``    ``up_clk``    Empties the event FIFO, including a word in the output register, and counts
                              the lost words (EVTFLUSH). ``evt_valid`` is 0. The merge stalls until the
                              write side has seen the reset end, so flags wait and can be dropped
                              (FLAGDROP).
==============  ============  ==========================================================================

At power-up all three resets are asserted while the clocks start, and the clocks must run before a reset is
released. The order of release is free. A core reload requested while the ring is still in reset is served once
the ring reset ends. The testbench releases ``rst_n`` first, ``ring_rst_n`` 57 ns later and ``up_rst_n`` 24 ns
after that, and waits for STATUS bit 2 of the top before it sends samples. The interface specification (Resets)
gives the first cycle after each reset.

Ports and timing
----------------

==================================  ======  ===============  =============  ====================================
Ports                               Edge    Clock            Outside        Source or sink
==================================  ======  ===============  =============  ====================================
``smp_*``                           west    ``clk``          3.4 ns input   abutting capture block
``evt_data``, ``evt_valid``         east    ``up_clk``       5.0 ns output  uplink across the die
``evt_ready``                       east    ``up_clk``       5.0 ns input   uplink across the die
``ring_in``                         east    ``ring_clk``     18 ns input    host's register ring
``ring_out``                        east    ``ring_clk``     18 ns output   host's register ring
``rst_n``, ``ring_rst_n``,          west,   none             bounded to     reset sources, asynchronous
``up_rst_n``                        east                     7.69 ns
``scan_*``                          south   tester clock     15 ns          tester (shift mode), tied to 0
                                                                            in functional use
==================================  ======  ===============  =============  ====================================

Input and output delays are counted from the mean clock arrival at the top's port registers, and the minimum
delays are 0. The sample inputs come from the capture block that abuts the west edge above the PLL keep-out, so
3.4 ns of the 7.69 ns core period is spent outside, as in the 118 MHz grade, since the delay is the capture
block's own. The uplink sits across the die from the block's east edge, so
its wires take 5.0 ns of the 10 ns uplink period at ``evt_*``. Every input and output port has a buffer next to it
inside the block.

Scan
----

``scan_mode`` is held at 1 for the whole test. It bypasses the reset synchronizers, so the tester drives each reset
port directly. The tester drives one 20 MHz clock onto ``clk``, ``ring_clk`` and ``up_clk``, in phase. In shift
``scan_en`` is 1 and all three clocks pulse together. In capture the tester lowers ``scan_en``, pulses exactly
one of the three clocks once and raises ``scan_en`` again. It changes ``scan_en``, ``scan_in`` and the resets
within 15 ns after its clock edge and samples ``scan_out`` at the end of the period. ``scan_en`` also drives the
test enable of every clock gate.

The chains with their clocks and lengths are given in the specification (Scan test, Chains), together with the
shift cycles of a pattern load and the timing rules of the protocol. Every chain stays within one clock domain and
holds no lockup latch. In functional mode ``scan_out`` shows whatever its chain's last flip-flop holds, which can
be unknown after reset.

Power
-----

The top is fed from the ends of its TopMetal2 straps (4 um wide, 75.6 um pitch) on the east and west edges, 90
pin shapes per net, which the Pin plan lists with their positions. The partitions carry their grid on Metal5 and
TopMetal1, and the top's TopMetal2 straps join their TopMetal1 straps from above. The supply pins of the top also
carry Metal5 strap ends on the west edge, from the straps over the bank SRAMs.

The specification's static drop limit is 3% per rail, shared as 2.0% in the top and 1.0% in the partition.

===========  ==============================  =================  ===============
Level        Static drop                     Limit              Run
===========  ==============================  =================  ===============
top          0.28% (3.4 mV)                  2.0%               signoff-top-22
partition    0.070% (0.84 mV)                1.0%               signoff-21
===========  ==============================  =================  ===============

Sign-off takes the strap ends as ideal supplies, so the drop in the chip's own grid up to the strap ends is not
in these figures. The top's power on the workload is 65.2 mW, of which the four partitions take 27.7 mW and the
top's nine SRAMs 1.9 mW (signoff-top-22); ``runs/power.rst`` breaks it down.

PLL keep-out
------------

The lower-left corner of the block is a square of one third of the die height on a side, 682.08 um, reserved for
the sample-clock PLL. It holds no cell, row, wire or strap on any layer of the block, and the layout carries an
obstruction on every routing layer over it. The floorplan check found it empty on the routed top of release 1.3 (top-36, ``make floorplan-routed``). The
scan pins lie on the south edge between the keep-out and ``u_chan2``, and the sample pins on the west edge above
it.

SRAMs
-----

The 17 SRAMs are the kit's macros with BIST. Their BIST is not used, and no BIST pin reaches a port of the block:

======================================  =====================================================================
Pins                                    Tied to
======================================  =====================================================================
``*_BIST_EN``                           0, so the macro takes its functional inputs
``*_BIST_CLK``, ``*_BIST_MEN``,         0
``*_BIST_WEN``, ``*_BIST_REN``
``*_BIST_ADDR``, ``*_BIST_DIN``,        0 on every bit
``*_BIST_BM``
``A_DLY``, ``B_DLY``                    1
``A_BM``, ``B_BM``                      1 on every bit (write every bit)
write enable of a read-only port,       0
read enable of a write-only port,
data input of a read-only port
======================================  =====================================================================

==============================  ======  =================================  ==========================================
Macro                           Count   Port A                             Port B
==============================  ======  =================================  ==========================================
``RM_IHPSG13_2P_256x32``        8       read on ``clk`` (bank half)        write on ``clk``
``RM_IHPSG13_2P_512x32``        1       write on ``clk`` (event buffer)    read on ``up_clk``
``RM_IHPSG13_1P_512x64``        4       read and write on ``clk``
                                        (reference store)
``RM_IHPSG13_2P_512x16``        4       read on ``clk`` (histogram)        write on ``clk``
==============================  ======  =================================  ==========================================

The reference store and the histogram hold arbitrary data after power-up or a scan shift, and each core reset
clears both before ``cfg_ready`` rises. Each row's macro names end in ``_c2_bm_bist``.

At 130 MHz the reference store's read is the partition's worst path (+0.104 ns at sign-off in releases 1.8 and
1.9), and the partition's timing view gives it as a minimum period at the partition's clock pin (7.568 ns at the
slow corner in release 1.7). The floorplan document (Memory paths) gives each memory path and where the clock trees clock each macro.

Pins
----

From release 1.6 the pins of both levels come from committed pin plans, one for each level, which hold release
1.5's positions as handed off: the same edge, layer, shape and position for each of the top's 251 signal pins, and
the same offsets for the partition's 147. The floorplans place every port from its plan and stop on a port
without an entry or an entry without a port, so a new netlist no longer moves a pin. The project's pin check
compares each routed layout, and the partition's abstract, with its plan and fails on a moved, missing or extra
pin or a changed layer or shape (``make pins-top pins-chan``). The Pin plan document lists the positions.

Spare cells
-----------

Both levels carry clusters of spare cells for metal-only changes: 74 clusters of 23 cells at the top, outside the
partitions, their halos and the PLL keep-out, and 20 in each partition, over its own logic. A cluster holds
inverters and buffers of two strengths, NAND2, NOR2, NAND3, NOR3, AOI21, OAI21, XOR2, XNOR2, MUX2, one flop and
its tie cells. Every input is tied, every output is open, the gates are ``dont_touch``, and all of them are named
``spare_*``. The spare flops are on no scan chain and their clocks are tied low, so the scan and clock gating
checks list them with that reason. The floorplan document (Spare cells) derives the reach, pitch, mix and count;
the spares take 1.4% of the top's standard-cell area and 2.5% of the partition's.

Metal-only change of release 1.6.1
----------------------------------

From release 1.7 the change is part of the RTL, and release 1.6.1 is rebuilt from tag ``v1.6``. Release 1.6.1
changes the position queue's push rule on release 1.6's routed top with eight of the top's spare
cells and new wiring on Metal2, Metal3, Via1 and Via2 alone. No cell is added, removed, moved or resized, every
other net keeps its wiring, and the partitions are release 1.6's. The GDS of the two releases differ on those four
layers only, which the hand-off's mask change list (``ddc_top_mask_changes.txt``) gives with the area of change of
each layer; every other mask of release 1.6 serves release 1.6.1 unchanged. The ECO's run record gives the spares
used, the rerouted nets and the timing.

Hand-off views
--------------

The Liberty views are timing models written from the routed layouts by OpenROAD's ``write_timing_model``, one
per corner, at both levels:

=========  ==========================  ==========================
Corner     Standard cells              SRAMs
=========  ==========================  ==========================
slow       ``slow_1p08V_125C``         ``slow_1p08V_125C``
typical    ``typ_1p20V_25C``           ``typ_1p20V_25C``
fast       ``fast_1p32V_m40C``         ``fast_1p32V_m55C``
=========  ==========================  ==========================

Each model is timed with the level's functional constraints and its extracted parasitics, with propagated clocks
and without the driving cells that the constraints place at the inputs, since the chip's own drivers stand there.
It holds timing arcs: setup and hold of each input against its clock, and clock to output. Timing exceptions given with ``-through`` or ``-to`` are left out of the model. The top's port
exceptions (the reset bounds) are given with ``-from`` only, and its ``-to`` exceptions lie between its own clocks,
inside the model. The views hold no power data, and there is no view of the shift mode. The partition's view keeps the
setup and hold arcs of ``scan_en`` against ``clk`` and ``ring_clk``, which the top's shift mode times. Scan timing at chip level
uses the netlists, parasitics and shift constraints of the hand-off set. The top's view reads the partition's view
of the same corner. The LEF views are abstracts with every occupied layer blocked over the whole macro.

Known weaknesses and open items
-------------------------------

* Sign-off status, the figures of each level and what stays open are given in the README and the release notes,
  with their runs.
* DRC of the top leaves out the kit's extra rules, as the sign-off command does at a release of over 10,000
  cells. Their own runs on the tops of releases 1.7, 1.6, 1.3 and 1.2 and on release 1.6.1's GDS are recorded in
  ``runs/signoff_ddc_top.rst``, with the partitions taken as the blocks that their own sign-off passed where
  that run exists. Run on a copy of the layouts without the
  partition's sign-off, the command checks the partitions flat, and the kit's SRAMs inside them then break
  ``metal1_pin_Offgrid`` with boxes 1 nm off the 5 nm grid in the kit's own layout. Density was not checked.
* Flat timing covers the slow and fast corners in both modes. The typical corner and crosstalk are not checked.
* The scan check shifts the chains only, with no capture cycle, and the unknown-output check runs without traffic
  on the inputs.
* The flag latency is 11 cycles against the limit of 12 on the RTL (``make benches``). It is not measured on a
  netlist.
* The NINTH case ``multihit_ninth`` holds three drops a cycle for 7 consecutive cycles, four times. With the
  12-entry skid buffer and two samples a cycle a stream could hold three a cycle for up to 12 cycles, which no case
  reaches. Seven suffice for the 3-bit waiting count of release 1.3 to wrap, so each burst tests its correction.
* Two configuration loads can mix in one window when no sample arrives between one COMMIT and a sample that
  enters the rotation just before the next load: that sample takes the old rotation values and the new lag, and
  samples under the new values then join its window without a restart.
* In release 1.6 and earlier a position queue pop frees its place only in the next cycle, so a push in the same
  cycle can be lost (counted as POSQ) although there would be room, and the quads after it take the previous
  sector. Release 1.6.1 keeps such a push by its metal-only change, and release 1.7 in its RTL. The case
  ``posq_pop_push`` is exact only where pushes and pops meet at the waiting sweep's quad, since the model's sweep
  runs ahead of the design's.
* At 130 MHz the flags arrive 10% faster against the same 100 MHz uplink. A burst of separate defects in one
  channel fills the 512-word event buffer after 2,235 cycles (17.2 us) against 3,372 cycles (28.6 us) at 118 MHz,
  and the buffer holds the merge's excess over the uplink for 17.0 us instead of 28.3 us (Specification, Flag FIFOs
  and event buffer). The 118 MHz grade's single-channel burst therefore does not fit at 130 MHz. Bursts in two or
  more channels are bounded by the flag FIFOs in the same number of cycles at both clocks, and runs are lossless
  at any length. The memory is unchanged.
* The pin plans keep the bus bits in the order that release 1.5's netlist left them. Along the east edge
  ``evt_data`` runs 10, 4, 21, 8, 14, ... rather than 0 to 31, and the sample buses, ``scan_in``, ``scan_out`` and
  ``ring_in`` at the top and eight of the partition's fifteen buses (``pix_sum`` and ``flag_pixel`` among them) are
  out of order too. The 130 MHz grade keeps the plans, so that its pins stand where release 1.6's do. A later
  revision of the plans would put each bus in bit order, which costs a neighbour's wiring a change.
* At 130 MHz the partition's worst path is the reference store's read into ``word_self``, +0.104 ns at sign-off
  (signoff-36).
  The macro's read alone needs 7.33 ns at the slow corner with the late derate, so this layout allows about
  7.58 ns, and a faster grade would need the hold multiplexer taken off the macro's output or another register
  stage behind it.
* A defect in die ``n`` is flagged again when die ``n + 1`` is compared with it. Every event carries its die
  index, so the host pairs the two events.
* The sign-off's power figure counts each SRAM access from the probabilities of its enables as if they were
  independent, so an access with both the macro enable and the read or write enable high counts for less than
  the Liberty energy of one access. Multiplied out from the enables' duty in the workload, the Liberty energies
  give about 8 mW more for the top's SRAMs and 3 mW more for each partition's over the whole run (release 1.4's
  layouts, power-1 to power-4). This is an estimate from the figures, not checked on waveforms.
* Release 1.6's pins stand at release 1.5's positions, from the committed pin plans. Against release 1.4 the
  positions along the edges differ at both levels (release 1.5 placed them from its netlist), on the same edges
  and layers, so a neighbour wired to release 1.4 must take the positions of the Pin plan document.
* The clock gates add power of their own: 3.4 mW at the top and 0.46 mW in each partition on the workload. In the
  active window each partition takes 20.1 mW against release 1.4's 20.0 mW, since its stage registers load in
  nearly every cycle there; the saving lies in the time without samples.
* The top's core reset synchronizer sits beside the ``rst_n`` pin on the west edge, 2.6 mm from the centre of
  the registers it resets, and seven repeaters take about half of the tree's insertion delay. The synchronizer
  also drives the partitions' trunk, which runs east from it, so it was not moved.
* The strip between the bank block and ``u_chan0`` is the only route below ``u_chan0`` between the column and
  the band. The global router's overflow there moves with placement changes that do not touch it (479 tracks in
  all before detailed routing in release 1.3, 585 in release 1.2, 102 in release 1.5 and 232 in release 1.6,
  top-46, and 181 in release 1.7, top-47); the detailed router cleared it in every run since top-21. With the spare clusters, builds of the top
  that differed only in the partition's views gave between 232 and 825 tracks (top-44 to top-46).
* The spares' reach is an estimate from the Liberty tables and an Elmore delay of the lower metals, not a routed
  trial. At 130 MHz it falls to about 170 um against the top's pitch of 160 um (floorplan document, Spare cells). Release 1.6.1's change used spares 52 to 146 um (Manhattan) from the cells they connect to, inside it.
* The metal-only stage keeps the wiring of a touched net that runs above Metal3 and routes only a branch to its
  new pins, but it refuses such a net if it has a port or a macro pin, and it prunes a lost pin's wiring only on
  Metal1 to Metal3. A later change on such a net needs another connection point.
* One mutant of the testbench survives: the reset taken off the acknowledge register of the top's configuration
  load handshake, which no check at the ports can detect (commit b115e44; mutant 92 of release 1.9's draw at the
  top, and 90 of the partition's).
* Four mutants of the top's skid logic survive in release 1.9, whose top catches 26 of 30 and 18 of 20
  (signoff-top-35): mutant 0 inverts the age test of one pair of skid slots, mutant 29 holds one entry's need of
  a port A read at 1 (that entry then waits for the sweep without need, which costs occupancy and no result),
  mutant 30 clears the candidate's need (a repeat read issued while the sweep reads port A, which the bank's
  assertion ``read_port_free`` fails but the mutant check runs without assertions), mutant 31 frees a bank's
  oldest entry without its access, and control mutant 104 steers a new entry to the wrong place. The sign-off
  bench's streams put at most 7 entries in the skid buffer and rarely hold a repeat hit against the sweep. The
  changes of mutants 30, 31 and 104, written by hand into development copies of the RTL, fail the bins unit bench
  of ``skid-steady`` on one seed of its first scan (30 and 104 on the bank's assertion, 31 on lost hits); mutants
  0 and 29 were not tried there. The sign-off's mutant check does not run that bench, so the survivors stand.
* The top's setup slack is +0.023 ns at sign-off (signoff-top-35), on a path in the event merge beside the band's
  crowded east end, where the routed repairs stop short of their margin; flat timing reads +0.022 ns.
* ``tests/unit/bin_core.mk``'s bench on the stand-in memory (stub2) fails three of its random phases on the count
  of hits evicted against hits accepted, on releases 1.5, 1.7, 1.8 and 1.9 alike; the cause was not traced. It
  runs outside CI, and the sign-off bench and ``skid-steady`` check the same count on their streams and pass.
* Five mutants of the partition survive its mutant check, which catches 27 of 30 and 18 of 20 (signoff-37).
  Mutants 12 and 90 move a load at a line start and the end of a commit across a core reset by less than one
  core cycle, against a handshake whose latency the specification leaves open (release 1.4's mutants 4 and 90).
  Mutants 10 and 17 hold a counter's clock gate open, which changes no register. Mutant 112 is the change of the
  fault ``mutant_108`` (the reference store's quad fetch without a valid transfer), which the draws of releases
  1.8 and 1.9 number anew and counts among the control mutants. The RTL's assertions catch mutants 10, 17 and 112 as
  faults of the configuration, but the mutant check runs its mutants without assertions (Verification runs,
  Activity checks).
* The unit bench of the event FIFO in ``tests/unit/front.mk`` (outside CI) does not build, since its file list
  lacks the clock gate that the FIFO has held since release 1.5.
