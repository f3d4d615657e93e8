Moundou-DDC releases 1.6 and 1.6.1
==================================

Moundou-DDC is the die-to-die scatter comparator of a wafer inspector's detection ASIC, built in IHP SG13G2
for a 118 MHz core clock, which compares every pixel of a die with the same pixel of the previous die and sends
an event for each run of pixels whose difference exceeds a threshold learned per angular sector. It is
delivered as the hard block ``ddc_top`` of 2726.88 x 2044.98 um, which holds nine SRAMs and four instances of
the hardened partition ``ddc_chan`` with two SRAMs each.

Release 1.6 has release 1.5's function and is built to take metal-only changes: its pins come from committed
pin plans at release 1.5's positions, and both levels carry spare cells. Release 1.6.1 is its first metal-only
change. It keeps a position queue push when a pop of the same cycle frees its place, and it reuses every mask of
release 1.6 but Metal2, Metal3, Via1 and Via2.

Figures
-------

The figures come from the whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
36218b0 (layouts route-17, top-46 and posq-9; sign-off runs signoff-26, signoff-top-27 and signoff-posq-4), and the
limits are the specification's. Timing figures are the worst slack of the sign-off run over both modes and all
three corners.

==============================  ============  ============  ============  ======================  ==============
Figure                          ddc_top 1.6   ddc_top       ddc_chan      Limit                   Run
                                              1.6.1
==============================  ============  ============  ============  ======================  ==============
Power at the workload (mW)      65.25         65.26         6.93          89.2 and 8.66 (goals)   sign-off runs
Release 1.5 (mW)                65.21                       6.94                                  signoff-top-22,
                                                                                                  signoff-21
Setup slack (ns)                +0.368        +0.251        +0.558        at least 0              sign-off runs
Hold slack (ns)                 +0.076        +0.076        +0.076        at least 0              sign-off runs
Static IR drop (% of VDD)       0.28          0.28          0.063         2.0 and 1.0             sign-off runs
Logic cells                     49,456        49,413        8,237         128,000 and 16,000      sign-off runs
Die area (mm2)                  5.576         5.576         0.515         outline at RTL freeze   sign-off runs
Line coverage                   98.7%         99.0%         100%          90%                     sign-off runs
Branch coverage                 98.5%         98.7%         99.6%         90%                     sign-off runs
Mutants caught                  30/30, 19/20  30/30, 19/20  27/30, 19/20  85% and 70%             sign-off runs
Faults caught                   3 of 3        none listed   4 of 4        all                     sign-off runs
Cells added, removed, resized,                0             none listed   0 (metal-only)          frozen in
moved                                                                                             signoff-posq-4
Nets rerouted                                 21                                                  the same
==============================  ============  ============  ============  ======================  ==============

=================================  ======================  ==============  ===============================
Figure                             Measured                Limit           Run
=================================  ======================  ==============  ===============================
Sustained rate per channel         236.1 MS/s              236 MS/s        ``test=workload``, all three
Pins against the committed plan    251 and 147 as planned  every pin       ``make pins-top pins-chan``
Spare cells, share of cell area    1.4% and 2.5%           1 to 3%         floorplan document
Masks that 1.6.1 changes           Metal2, Metal3, Via1,   Metal1 to       ``make eco-xor`` (posq-9)
                                   Via2                    Metal3, vias
Registers behind a clock gate      12,507 of 13,592, with  every group     ``make gating-top gating-chan``
                                   94 spare flops
Flag latency (cycles)              11                      12              ``make benches``
Flat timing, setup and hold        +0.366, +0.077 ns       0               ``make flat-timing``
(1.6.1)                            +0.249, +0.077 ns
Least budget margin                +0.059 ns               0               ``make flat-timing``
Longest scan chain (flops)         3,502                   none            ``make scan-top``
Kit's extra DRC rules, base top    no marker               none            extra-drc-2 (34 minutes)
=================================  ======================  ==============  ===============================

All three give SIGNOFF PASS in that run and in ``signoff run --release`` on its results, recorded in
``runs/signoff_ddc_top.rst`` and ``runs/signoff_ddc_chan.rst``. The project's own checks pass on the three layouts
(``runs/own_checks.rst``). The kit's extra DRC rules are left out of the sign-off runs of the tops, as the command
does at a release of over 10,000 cells, and were run on release 1.6's released top GDS by themselves
(``runs/signoff_ddc_top.rst``), not on release 1.6.1's.

Changes since release 1.5
-------------------------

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

Hand-off views
--------------

``make handoff`` writes release 1.6's views into ``build/handoff`` and release 1.6.1's into
``build/handoff_posq``. The netlists and parasitics are copied from the sign-off run of each level, and the
constraints from the repository at the commit of the hand-off. Release 1.6.1's set holds the same files, with the
top's GDS, LEF, Liberty, netlist and parasitics of the changed top, the partition's files of release 1.6, and
``ddc_top_mask_changes.txt``, the per-layer XOR of the two tops' GDS.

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
masks     ``ddc_top_mask_changes.txt`` (1.6.1 only)                         GDS XOR of the two tops
========  ==============================================  ================  ==============================

The SRAMs of the fast Liberty views are timed at their kit's fast corner, ``fast_1p32V_m55C``. The Integration
notes (Hand-off views) describe how the timing models were made and what they leave out.

Two further files are written beside the views of each release:

``MANIFEST.tsv``
   One line per view with its level, corner or mode, kind, size in bytes and sha256, the commit of the hand-off
   and whether the tree was clean. A file copied from a sign-off run names that run's folder and its verdict
   line. The hand-off fails when a view is missing or empty, or when a copy differs from its source.

``gds_readback.txt``
   The top GDS read back: top cell, bounding box against the outline, cell tree with the placement and
   orientation of every partition and SRAM, and the standard cell count. The hand-off fails unless the box
   equals the outline and the 4 partitions and 17 SRAMs are present.

Rebuilding
----------

From a clean checkout, with ``PDK_ROOT`` and ``FLOW_HOME`` set and the tools installed (see Tools)::

   make signoff

builds both levels to GDS, signs off the partition, then the base top and the changed top side by side, runs
the project's own checks on the three layouts, and writes the hand-off of both releases. Release 1.5 is rebuilt
from tag ``v1.5`` the same way, and release 1.4 from ``v1.4`` (its lock check fails there, since the current lock
holds release 1.5's testbench).

Open items
----------

* No list of open items stands: no item of the sign-off or of the own checks is open.
* The power check's count of SRAM accesses, the partition's active-window power, the mutant survivors and the
  other known weaknesses stand as in release 1.5 and are listed in the Integration notes (Known weaknesses and
  open items).

Release
-------

=======  ==========================================================================
Commit   36218b0, the commit of every figure above
Tags     ``v1.6`` and ``v1.6.1``, both on commit 36218b0, since release 1.6.1 is release 1.6's layout with the
         ECO configuration's patches and edit list of the same commit; these notes were written after it
Before   release 1.5, commit 20916fc, tag ``v1.5``; release 1.4, commit cf18ad3, tag ``v1.4``; release 1.3, commit
         a51c7a8, tag ``v1.3``; release 1.2, commit 86435bf, tag ``v1.2``; release 1.1, commit 0a5dd5c, tag
         ``v1.1``; release 1.0, commit 953774c, tag ``v1.0``
=======  ==========================================================================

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
