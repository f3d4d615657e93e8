Moundou-DDC release 1.9
=======================

Moundou-DDC is the die-to-die scatter comparator of a wafer inspector's detection ASIC, built in IHP SG13G2,
which compares every pixel of a die with the same pixel of the previous die and sends an event for each run of
pixels whose difference exceeds a threshold learned per angular sector. It is delivered as the hard block
``ddc_top`` of 2726.88 x 2044.98 um, which holds nine SRAMs and four instances of the hardened partition
``ddc_chan`` with two SRAMs each.

Release 1.9 mends release 1.8's skid buffer, which still lost samples on steady scans that its sizing calls
lossless, and lays out the top again at the 130 MHz grade (7.69 ns), with release 1.8's outline, pins, memories,
spare plan and partition layout (route-19). The skid buffer keeps its 12 entries; the arbitration holds fewer
samples in it (Specification, Arbitration and Skid buffer).

Figures
-------

The figures come from the whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f1c6796 (layouts route-19 and top-54; sign-off runs signoff-37 and signoff-top-35), and the limits are the
specification's. Timing figures are the worst slack of the sign-off run over both modes and all three corners.
Release 1.8's figures come from signoff-top-34 and signoff-36.

==============================  ============  ============  ======================  ============  ============
Figure                          ddc_top 1.9   ddc_chan 1.9  Limit                   ddc_top 1.8   ddc_chan 1.8
==============================  ============  ============  ======================  ============  ============
Core clock (ns)                 7.69          7.69          7.69 (goal)             7.69          7.69
Sustained rate (MS/s)           260.1         260.1         260 (goal)              260.1         260.1
Power at the workload (mW)      70.38         7.28          89.2 and 8.66 (goals)   69.10         7.28
Energy per sample (pJ)          270.6         28.0                                  265.7         28.0
Setup slack (ns)                +0.023        +0.104        at least 0              +0.215        +0.104
Hold slack (ns)                 +0.086        +0.061        at least 0              +0.061        +0.061
Static IR drop (% of VDD)       0.30          0.078         2.0 and 1.0             0.30          0.078
Logic cells                     53,352        8,323         128,000 and 16,000      53,033        8,323
Die area (mm2)                  5.576         0.515         outline at RTL freeze   5.576         0.515
Line coverage                   99.0%         100%          90%                     99.0%         100%
Branch coverage                 98.2%         99.6%         90%                     98.7%         99.6%
Mutants caught                  26/30, 18/20  27/30, 18/20  85% and 70%             28/30, 19/20  27/30, 18/20
Faults caught                   3 of 3        4 of 4        all                     3 of 3        4 of 4
==============================  ============  ============  ======================  ============  ============

The energy per sample is the power on the workload over the sustained rate per channel. The top's power
includes its four partitions. The top's worst setup path runs in the event merge
(``u_merge.g_channel[3].open_last[1]`` to ``store[8][11]``), and its worst hold path between two registers of the
same store at the fast corner. The partition's worst setup path is the reference store's read into ``word_self``.
The top holds 319 more logic cells than release 1.8, for the arbiter's forward flags and reused place.

=================================  ======================  ==============  ===============================
Figure                             Measured                Limit           Run
=================================  ======================  ==============  ===============================
Skid buffer, steady scans          no drop up to +-8 at    release 1.7's   ``tests/unit/skid.mk``, target
                                   one hit a pixel, up to  sizing          skid-table; ``runs/skid.rst``
                                   +-16 at two or more;
                                   0.3 cycles a million
                                   at one hit with +-16
Skid buffer, the three scans of    0 of 24 runs lose a     none lost       ``tests/unit/skid.mk``, target
the test (8 seeds each)            sample (release 1.8:                    skid-steady
                                   8 of 24)
Pins against the committed plan    251 and 147 as planned  every pin       ``make pins-top pins-chan``
Registers behind a clock gate      12,739 of 13,835, with  every group     ``make gating-top gating-chan``
                                   94 spare flops
Flag latency (cycles)              11                      12              ``make benches``
Flat timing, setup and hold        +0.022, +0.061 ns       0               ``make flat-timing``
Least budget margins               +0.149, +0.042 ns       0               ``make flat-timing``
Longest scan chain (flops)         3,569                   none            ``make scan-top``
Event buffer, one-channel burst    2,235 cycles (17.2 us)  none stated     ``make evt-burst``
=================================  ======================  ==============  ===============================

Both levels give SIGNOFF PASS in that run and in ``signoff run --release`` on its results, recorded in
``runs/signoff_ddc_top.rst`` and ``runs/signoff_ddc_chan.rst``. The project's own checks pass on both layouts
(``runs/own_checks.rst``). The kit's extra DRC rules were not run on release 1.9's top.

Changes since release 1.8
-------------------------

* A repeat hit reads port A only when neither of the two accesses ahead of it in its bank's pipeline writes its
  word, and only such a read waits for the sweep's read of the bank; one place of an entry served in a cycle takes
  a new entry in that cycle. Each skid entry and sample register keeps a flag of its match with the bank's first
  pipeline stage in the cycle before, since the second stage holds what the first held. No sample is lost on
  steady scans with up to 8 pixels of jitter at one hit per pixel and up to 16 at two or more, against 0.25 to
  0.95 cycles with a drop a million in release 1.8 (``runs/skid.rst``). The top synthesizes to 55,232 cells and
  instances against 55,212.
* ``make -f tests/unit/skid.mk skid-steady`` runs three steady scans in eight seeds each and fails on release
  1.8's RTL (8 of 24 runs lose samples); it and ``skid-steady-bad`` (a 4-entry buffer, which must lose samples)
  run in CI.
* The top's routed repairs keep the reset pins' nets as placed, hold slews and loads to the Liberty limits less
  20% and 15% instead of 1 ns edges everywhere, call the detailed router again while violations are left, and end
  with a pass that sizes up slow drivers on paths within the setup margin (``flow/eco.tcl``).
* The interface gives the ring edge on which the committed set takes its reset values after a ring reset (the
  18th after the port rises), and the floorplan document's chain table refers to the specification's lengths.
* The metal-only change stage stays in the tree outside the build and CI; it runs at tag ``v1.6``.

Hand-off views
--------------

``make handoff`` writes release 1.9's views into ``build/handoff``, and the manifest names the grade. The
netlists and parasitics are copied from the sign-off run of each level, and the constraints from the repository
at the commit of the hand-off.

========  ==============================================  ================  ==============================
Kind      Files                                           Corner or mode    Made by
========  ==============================================  ================  ==============================
GDS       ``ddc_top.gds``, ``ddc_chan.gds``                                 GDS merge of the routed layout
LEF       ``ddc_top.lef``, ``ddc_chan.lef``                                 router, abstract view
Liberty   ``ddc_top_slow.lib``, ``ddc_chan_slow.lib``     slow_1p08V_125C   router, timing model
          ``ddc_top_typ.lib``, ``ddc_chan_typ.lib``       typ_1p20V_25C
          ``ddc_top_fast.lib``, ``ddc_chan_fast.lib``     fast_1p32V_m40C
netlist   ``ddc_top.v``, ``ddc_chan.v``                                     sign-off run
SPEF      ``ddc_top_slow_1p08V_125C.spef``,               slow_1p08V_125C   sign-off run
          ``ddc_chan_slow_1p08V_125C.spef``
          ``ddc_top_typ_1p20V_25C.spef``,                 typ_1p20V_25C
          ``ddc_chan_typ_1p20V_25C.spef``
          ``ddc_top_fast_1p32V_m40C.spef``,               fast_1p32V_m40C
          ``ddc_chan_fast_1p32V_m40C.spef``
SDC       ``ddc_top.func.sdc``, ``ddc_chan.func.sdc``     func              repository
          ``ddc_top.shift.sdc``, ``ddc_chan.shift.sdc``   shift
========  ==============================================  ================  ==============================

The SRAMs of the fast Liberty views are timed at their kit's fast corner, ``fast_1p32V_m55C``. The Integration
notes (Hand-off views) describe how the timing models were made and what they leave out.

Two further files are written beside the views:

``MANIFEST.tsv``
   One line per view with its level, corner or mode, kind, size in bytes and sha256, the commit of the hand-off
   and whether the tree was clean. Its header names the grade (130 MHz, core clock period 7.69 ns) from the
   core clock period of the sign-off runs, which must agree. A file copied from a sign-off run names that run's folder and its verdict
   line. The hand-off fails when a view is missing or empty, or when a copy differs from its source.

``gds_readback.txt``
   The top GDS read back: top cell, bounding box against the outline, cell tree with the placement and
   orientation of every partition and SRAM, and the standard cell count. The hand-off fails unless the box
   equals the outline and the 4 partitions and 17 SRAMs are present.

Rebuilding
----------

From a clean checkout, with ``PDK_ROOT`` and ``FLOW_HOME`` set and the tools installed (see Tools)::

   make signoff

builds both levels to GDS, signs off the partition and then the top, runs the project's own checks on both
layouts, and writes the hand-off. Release 1.8 is rebuilt from tag ``v1.8`` the same way (not run for this
release), and older releases from their tags, whose sign-off runs fail the lock check on the testbench's list of
run names.

Open items
----------

* Nothing is open against the specification's targets. The known weaknesses, among them the top's small setup
  slack and the mutants of the skid logic that survive the sign-off bench, are listed in the Integration notes
  (Known weaknesses and open items).

Release
-------

=======  ==========================================================================
Commit   f1c6796, the commit of every figure above; these notes were written after it
Tag      ``v1.9``
Before   release 1.8, commit 09f9553, tag ``v1.8``; release 1.7, commit fa2f147, tag ``v1.7``; releases 1.6
         and 1.6.1, commit 36218b0, tags ``v1.6`` and ``v1.6.1``; release 1.5, commit 20916fc, tag ``v1.5``; release 1.4, commit cf18ad3, tag ``v1.4``; release
         1.3, commit a51c7a8, tag ``v1.3``; release 1.2, commit 86435bf, tag ``v1.2``; release 1.1, commit 0a5dd5c,
         tag ``v1.1``; release 1.0, commit 953774c, tag ``v1.0``
=======  ==========================================================================

Release 1.8
-----------

Release 1.8 mended three faults of release 1.7's RTL and laid out both levels again at 7.69 ns, with release
1.7's outline, pins, memories and spare plan. Its figures are those of the table above, from the whole run of
commit cd00fff carried on at commits ce9c476 and 09f9553 (layouts route-19 and top-53; sign-off runs signoff-36
and signoff-top-34, both SIGNOFF PASS and PASS with ``--release``). Its skid buffer of 12 entries still dropped
0.25 to 0.95 cycles a million at one hit per pixel with 2 to 8 pixels of jitter, which release 1.9 mends.

Changes from release 1.7 to 1.8
-------------------------------

* The skid buffer holds 12 entries (``SKID_DEPTH``). Release 1.7's 8 entries lost samples on steady scans at one
  hit per pixel with two pixels of jitter, which the specification's earlier hand calculation called lossless. 12
  entries drop 0.25 to 0.95 cycles in a million at one hit per pixel with two to eight pixels of jitter; 16 would
  drop none at two and four pixels but do not fit the top's routing (``runs/skid.rst``). The specification's skid
  sizing now gives the measurements.
* A ring reset leaves the committed sets of the top and of each partition as they are while the load handshake is
  busy, and returns them to their reset values on the first ring edge at which it is idle, so a COMMIT's load that
  the reset cuts short reaches the core copies with the committed values or not at all. The partition's snapshot
  address has no reset. The crossing waivers of both levels say so.
* ``evt_valid`` comes from the output register. A core reset clears that register on the first rising edge of
  ``up_clk`` after ``rst_n`` falls, and only the ``up_rst_n`` pin lowers the port at once.
* New benches in ``make benches``, each failing on release 1.7 and passing now: ``bench-skid-jitter``,
  ``bench-ring-reset-load`` and ``bench-evt-valid-reset``, with the cases ``skid_jitter`` and
  ``ring_reset_load``. ``make -f tests/unit/skid.mk`` measures the skid buffer on the bins unit.
* The routed repairs run in two passes, the second on the first pass's extracted wires, with buffers before SRAM
  inputs whose edges are slow and behind SRAM outputs whose load is high (``runs/faults_1_8.rst``).
* The documents take the corrections of the one-channel event burst (2,235 cycles at 130 MHz), the position
  queue's interface row, the scan chain lengths, the NOTREADY row, the first sample counted after a core reset
  and the bit ranges of MIN_COUNT and MARGIN.
* The metal-only change stage stays in the tree outside the build and CI; it runs at tag ``v1.6``.

Release 1.7
-----------

Release 1.7 is the 130 MHz grade: the core clock runs at 7.69 ns and each channel takes 260 MS/s, with release
1.6's function, outline, pins, memories, partitions and spare cells, and release 1.6.1's position queue rule in
its RTL, model and specification. Its figures are those of the table above, from the whole run of commit fa2f147
(layouts route-18 and top-47; sign-off runs signoff-29 and signoff-top-30, both SIGNOFF PASS and PASS with
``--release``). Its top's worst setup path was the bin arbiter's ``state`` into ``x1_occ`` and the partition's the
reference store's read into ``word_self``. The kit's extra DRC rules passed on its top GDS (extra-drc-4). An
earlier whole run, of commit db72c0a, built the same layouts byte for byte.

Changes from release 1.6.1 to 1.7
---------------------------------

* The core clock is 7.69 ns in both levels' constraints and designs, with the setup uncertainty held at 0.2541 ns,
  the crossing and reset bounds at one core period and the partition budgets at 60% and 75% of it (Specification,
  Speed grades). Both configurations hold the goals ``period_ns`` at most 7.69 and ``bench_channel_msps`` at
  least 260.
* The position queue keeps a push that a pop of its cycle makes room for, in the RTL (``rtl/pos_queue.sv``) and
  the reference model, as release 1.6.1 did by its metal-only change. The testbench takes ``posq_pop_push``, which
  the sign-off bench of both levels runs in place of ``turn``, since the command takes at most twelve runs;
  ``make benches`` runs all fifteen cases with the activity checkers. No other RTL changed: at 7.69 ns no placed
  report named a failing path (``runs/freeze.rst``).
* Both levels were synthesized, placed and routed again for 7.69 ns with the same scripts, pin plans and spare
  plan. Synthesis for the shorter period gives 50,177 and 8,291 logic cells against 49,456 and 8,237.
* Release 1.6.1's configuration, patches and edit list, its own checks and its hand-off stay at tag ``v1.6``. The
  metal-only stage stays and takes a change by name (``make eco-metal eco-xor ECO=NAME``).
* New studies: the SRAMs' timing against the period (``make sram-timing``), setup endpoints by unit and path class
  (``make endpoints-chan endpoints-top``), the macros' clock arrival and read and write paths (``make
  memory-paths-chan memory-paths-top``) and the event buffer's burst model (``make evt-burst``).

Releases 1.6 and 1.6.1
----------------------

Release 1.6 has release 1.5's function and is built to take metal-only changes: its pins come from committed pin
plans at release 1.5's positions, and both levels carry spare cells. Release 1.6.1 is its first metal-only change,
which keeps a position queue push when a pop of the same cycle frees its place and reuses every mask of release
1.6 but Metal2, Metal3, Via1 and Via2. Their figures come from the whole run of commit 36218b0 (signoff-26,
signoff-top-27 and signoff-posq-4): the top's setup slack +0.368 ns (1.6.1: +0.251 ns), hold +0.076 ns, power
65.25 mW (1.6.1: 65.26 mW) and the partition's +0.558 ns, +0.076 ns and 6.93 mW.

Found after their release, and recorded here:

* Release 1.6.1's configuration holds Via3 to TopMetal2 in its ``[frozen]`` layers but not Metal1, although the
  GDS XOR shows Metal1 unchanged (the metal-only stage routes on Metal1 to Metal3 but laid no Metal1 in that
  change). Metal1 was therefore checked by the XOR alone, not by the command's frozen check. The configuration
  stays at tag ``v1.6`` unchanged.
* The command counts 49,413 logic cells in the changed top against 49,456 in the base, although the layouts hold
  the same cells. The count is taken from each configuration's synthesized netlist, buffers aside: the base's is
  the synthesis of release 1.6's RTL, and the changed top's is the synthesis of the patched RTL, made anew as the
  reference of the equivalence check. The two netlists differ in 44 of their 51 cell types, although the RTL
  differs in two lines (for example ``sg13g2_a22oi_1`` 7,003 against 6,927, ``sg13g2_nand2b_1`` 1,007 against 1,075,
  buffers 1,526 against 1,593), since synthesis restructures the whole top for a local change. The layout of
  release 1.6.1 holds release 1.6's cells with eight spares connected. Counted from the two netlists of a rebuild
  of tag ``v1.6`` (``build/ddc_top/synth.v`` and ``build/ddc_top-posq/synth.v``).
* The kit's extra DRC rules ran once on release 1.6.1's GDS, rebuilt from tag ``v1.6`` (extra-drc-3). The partitions can no longer pass their own sign-off at that tag, so the command read them flat:
  every rule passed but ``metal1_pin_Offgrid``, whose 4,096 reported markers all lie inside the partitions' SRAM
  macros, the kit's own layout (``runs/eco_posq.rst``). Density was not checked.

Changes from release 1.5 to 1.6 and 1.6.1
-----------------------------------------

* Release 1.6: each floorplan places its ports from a committed pin plan (``flow/pins``), written from release
  1.5's routed layouts and now the source of the pins, so every pin keeps release 1.5's edge, layer, shape and
  position. ``scripts/pin_check.py`` compares the final layout of each level, and the partition's abstract, with
  its plan (``make pins-top pins-chan``) and fails on a moved, missing or extra pin.
* Release 1.6: spare cell clusters of 23 cells (inverters and buffers of two strengths, NAND2, NOR2, NAND3, NOR3,
  AOI21, OAI21, XOR2, XNOR2, MUX2, a flop and tie cells), 74 at the top and 20 in each partition, placed after
  global placement on a grid of 160 and 125 um, every input tied, outputs open, ``dont_touch``, kept out of the
  scan chains and listed by the clock gating check. The floorplan document (Spare cells) derives the plan. They
  take 1.4% of the top's standard-cell area and 2.5% of the partition's, and their leakage is 0.0008% of the
  partition's power on the workload.
* Release 1.6: the top and the partition were built again with the pin plans and spares. The top's netlist comes
  from a new synthesis against the partition's new views, with the same RTL.
* Release 1.6.1: the position queue's push rule (Specification, Position queue), by eight spare cells of the top
  and new wiring on Metal2, Metal3, Via1 and Via2 (``runs/eco_posq.rst``). The ECO carries its RTL, model and
  testbench changes as patches (``eco/posq``), with a configuration of its own whose bench runs the new case
  ``posq_pop_push`` in place of ``turn``. None of the fourteen locked cases changes its expected output, since
  none keeps more than six entries in the queue.
* The metal-only stage (``make eco-metal``) routes only the nets that an edit list touches, with every other net
  held, keeps the upper wiring of touched nets that have it, and fails on any change outside Metal1 to Metal3; a
  per-layer XOR of the GDS (``make eco-xor``) gives the mask change list.

Changes from release 1.4 to 1.5
-------------------------------

* Power on the workload fell from 93.88 to 65.21 mW at the top and from 9.12 to 6.94 mW in each partition
  (``runs/power.rst``), by clock gates throughout and stage registers that load only with their valid. The
  RTL asserts the specification's rules on SRAM enables and snapshot loads. NINTH's correction of release 1.4
  became part of the RTL. The pins' positions along their edges moved, since the floorplan placed them from the
  netlist.

Changes from release 1.3 to 1.4
-------------------------------

* NINTH counts every ninth-hit drop in the cycle of its access, up to 8 a cycle, until it saturates (Interface,
  arbitration cases). Release 1.3 stepped it by at most 2 a cycle and kept the rest in a 3-bit count that
  wrapped, so three drops a cycle for six cycles lost 8 of them. The change was made as a functional ECO on
  release 1.3's routed top: 177 cells from the patched RTL's netlist in, 105 gates and the three registers of
  the old count out, 238 repair cells on the new cones only, 530 nets routed again, no cell of the start moved.
* The three removed registers leave scan chains 2 and 3, now 3,499 and 3,500 flops long. The ports are unchanged.
* The top's worst setup slack is +0.280 ns (+0.319 ns in release 1.3), on the same bin arbiter path. The path
  lost most of the 39 ps at its launching register's output (+24 ps), whose own wires are unchanged, to wires
  that the router laid again nearby, and the rest in the clock tree's arrival. Its hold slack is +0.098 ns
  (+0.097 ns).
* The testbench runs ``multihit_ninth`` in place of ``multihit``: the same stream, then four bursts of three drops
  a cycle. Release 1.3's RTL fails it on NINTH alone (389 counted of 421).

Changes from release 1.2 to 1.3
-------------------------------

* Each of the top's synchronized resets reaches its registers through a buffer tree that the layout flow designs
  from the placed loads and holds against the repairs, in place of the repairs' chains
  (``flow/reset_tree.tcl``). The core reset passes 11 buffers (seven repeaters and four tree levels) instead of 5
  to 39, is released 2.20 to 2.45 ns after the bypass multiplexer at the slow corner instead of 0.84 to 6.84 ns,
  and its recovery slack rose from +0.598 to +4.614 ns in functional mode and from +0.934 to +5.039 ns in shift
  mode (flat timing, slow corner). The figures of all three resets in both modes at both corners are in the
  Integration notes (Resets). The partitions' ``rst_n`` trunk of release 1.2 stays.
* The top's core-domain flops are shared among the five core scan chains: chains 0 to 3 run through a partition's
  core chain and then through 1,953 or 1,954 of the top's flops, and chain 4 holds the other 3,501, so a pattern
  load takes 3,502 shift cycles instead of 11,315 (Specification, Scan test). The scan ports are unchanged. The
  scan shift check takes each chain's length from the stitching record and fails on a misstated one
  (``scan-misstated``).
* Every constant input of the top's SRAMs takes a tie cell of its own beside the pin. The repairs had hung them on
  buffer trees that ran over the SRAM row below the column and took a BIST data pin past its slew limit in the
  trials, and the overflow before detailed routing fell to 479 tracks (585 in release 1.2).
* The routed repairs of the top hold edges to 1 ns and keep 0.6 ns of setup in hand, since a path of slow edges
  lost 0.45 ns between the flow's extraction and sign-off's in a trial. The top's setup slack is +0.319 ns
  (+0.410 ns in release 1.2), on the same bin arbiter path; its hold slack is +0.097 ns (+0.093 ns).
* The unit synthesis checks in ``tests/unit`` run on the team's synthesis tool (``tools/README.rst``).
* The partition is unchanged (route-10, the same DEF).

Changes from release 1.1 to 1.2
-------------------------------

* The partitions' core reset ``rst_n`` reaches them through a trunk of its own: ``sg13g2_buf_8`` repeaters every
  400 um from the synchronizer's output to each partition pin, held against the repairs (top-30,
  ``runs/route_top.rst``). In release 1.1 it shared the repaired tree of the top's registers and met
  ``u_chan3``'s budget by 5 ps; the least margin of that port group is now +1.790 ns, and the least margin of
  any budget is +0.213 ns to a maximum (``scan_en``, ``scan_in[0]`` and ``scan_mode`` of ``u_chan1``) and +0.074
  ns to a minimum (``doc/budgets_measured.rst``).
* The top was placed and routed again with that trunk. Its worst setup slack is +0.410 ns (+0.465 ns in release
  1.1) and its worst hold slack +0.093 ns (+0.073 ns). The top's own core reset tree, rebuilt by the repairs
  without the partition pins, came out deeper: its worst recovery slack fell from +1.309 to +0.598 ns in
  functional mode and from +1.869 to +0.928 ns in shift mode. The overflow before detailed routing is 585
  tracks (566); detailed routing cleared it. The partition is unchanged (route-10).
* The project's own checks include the kit's antenna deck in a stricter reading (``make antenna-strict``), with
  small layouts in CI that must tell the two readings apart.

Changes from release 1.0 to 1.1
-------------------------------

* The rows put back along ``u_chan0``'s west edge continue the column's rows without a gap (the kit's extra DRC
  rules had found 10 pSD.b markers in release 1.0).
* The floorplan check judges the starting utilization that sized the outline (51.9% of the top's free area
  from the cell areas of commit 2d0edb1, against 52%) and prints the utilization of the current cells (46.2%)
  as a figure.
