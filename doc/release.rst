Moundou-DDC release 1.5
=======================

Moundou-DDC is the die-to-die scatter comparator of a wafer inspector's detection ASIC, built in IHP SG13G2
for a 118 MHz core clock, which compares every pixel of a die with the same pixel of the previous die and sends
an event for each run of pixels whose difference exceeds a threshold learned per angular sector. It is
delivered as the hard block ``ddc_top`` of 2726.88 x 2044.98 um, which holds nine SRAMs and four instances of
the hardened partition ``ddc_chan`` with two SRAMs each.

Release 1.5 has release 1.4's function, rate and timing at about two thirds of its power. Both levels were
rebuilt from the sources, which now hold the NINTH correction that release 1.4 made as an ECO.

Figures
-------

The figures come from the whole run of ``make signoff`` on a clean checkout of commit 20916fc (layouts top-43 and
route-15, sign-off runs signoff-top-22 and signoff-21), and the limits are the specification's. Timing figures are
the worst slack of the sign-off run over both modes and all three corners.

==============================  ============  ============  ======================  ====================
Figure                          ddc_top       ddc_chan      Limit                   Run
==============================  ============  ============  ======================  ====================
Power at the workload (mW)      65.21         6.94          89.2 and 8.66 (goals)   sign-off runs
Release 1.4 (mW)                93.88         9.12                                  signoff-ninth-2, -17
Setup slack (ns)                +0.328        +0.681        at least 0              sign-off runs
Hold slack (ns)                 +0.051        +0.075        at least 0              sign-off runs
Static IR drop (% of VDD)       0.28          0.070         2.0 and 1.0             sign-off runs
Logic cells                     49,685        8,237         128,000 and 16,000      sign-off runs
Die area (mm2)                  5.576         0.515         outline at RTL freeze   sign-off runs
Line coverage                   98.7%         100%          90%                     sign-off runs
Branch coverage                 98.5%         99.6%         90%                     sign-off runs
Mutants caught                  30/30, 19/20  27/30, 19/20  85% and 70%             sign-off runs
Faults caught                   3 of 3        4 of 4        all                     sign-off runs
==============================  ============  ============  ======================  ====================

=================================  ==================  ==============  ===============================
Figure                             Measured            Limit           Run
=================================  ==================  ==============  ===============================
Sustained rate per channel         236.1 MS/s          236 MS/s        ``test=workload``, signoff-top-22
Power, active window, top          165.79 mW           none            power-13 (release 1.4: 179.88)
Power after the stream, top        24.72 mW            none            power-14 (release 1.4: 65.40)
Power, active window, partition    20.08 mW            none            power-11 (release 1.4: 19.95)
Power after the stream, partition  2.50 mW             none            power-12 (release 1.4: 6.34)
Registers behind a clock gate      12,507 of 13,498    every group     ``make gating-top gating-chan``
Flag latency (cycles)              11                  12              ``make benches``
Flat timing, setup and hold        +0.327, +0.051 ns   0               ``make flat-timing``
Least budget margin                +0.077 ns           0               ``make flat-timing``
Longest scan chain (flops)         3,502               none            ``make scan-top``
=================================  ==================  ==============  ===============================

Both levels give SIGNOFF PASS in that run and in ``signoff run --release`` on its results, recorded in
``runs/signoff_ddc_top.rst`` and ``runs/signoff_ddc_chan.rst``. The project's own checks pass on both levels
(``runs/own_checks.rst``). The kit's extra DRC rules are left out of the top's runs, as the command does at a
release of over 10,000 cells. The design is signed off with no item open.

Changes since release 1.4
-------------------------

* Power on the workload falls from 93.88 to 65.21 mW at the top and from 9.12 to 6.94 mW in each partition
  (``runs/power.rst``). Almost all of it was clock power of registers that loaded in every cycle.
* Every register group of eight bits or more that loads under an enable is clocked through a gate whose test
  enable is ``scan_en`` (Specification, Clock gating): the 1,024 occupancy flags a word of 16 at a time, the top's
  flag input registers, the ring and uplink groups, the status counters and the clear counters. Where synthesis
  leaves a group without a gate, the RTL places it. The top has 1,358 gates (868 in release 1.4), the partition 190
  (111).
* Stage registers load only with their stage's valid and hold between transfers: the bank access pipeline and its
  read data, the pair bus fields, the arbiter's sample words and the partition's stages 5 to 9.
* The RTL asserts the specification's rules on SRAM enables, snapshot loads and its own clock gates (Memory and
  register activity). Seven faults, among them release 1.4's partition mutants 108 and 110, must fail the bench.
* NINTH's correction of release 1.4 is in the RTL, so the top is built from the sources again; the ECO's stage
  and patches are gone from the build. The interface and the function are release 1.4's.
* The scan chains keep release 1.3's balance (3,501 to 3,502 flops in the core chains), and the reset trees are built as in release 1.3. The
  layout flow's tree flattening keeps logic that reads a net inverted behind one inverter.
* The testbench is the locked one, release 1.4's with its NINTH case; it runs ``multihit_ninth`` in place of
  ``multihit``.
* Every port keeps its edge and layers, but its position along the edge moved at both levels, since the
  floorplan places the pins from the netlist (``doc/pins.rst``, generated from release 1.5's layouts).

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

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff``. The netlists and parasitics are copied from the
sign-off run of each level, and the constraints from the repository at the commit of the hand-off.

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
   make handoff

``make signoff`` builds both levels to GDS, runs the whole sign-off of the partition and of the top, and runs the
project's own checks on both layouts. It ends with the hand-off itself, so the second command is needed only to
write the hand-off again from the layouts and sign-off runs in the build. The netlists and parasitics are taken
from ``build/signoff/ddc_top`` and ``build/signoff/ddc_chan``, or from the folders that ``SIGNOFF_TOP_OUT`` and
``SIGNOFF_CHAN_OUT`` name. Release 1.4 is rebuilt from tag ``v1.4`` the same way; its lock check fails there,
since the current lock holds release 1.5's testbench.

Open items
----------

* No list of open items stands: no item of the sign-off or of the own checks is open.
* The kit's extra DRC rules are left out of the top's sign-off runs, as the command does at a release of over
  10,000 cells, and were not run on release 1.5's top. The partition's sign-off run includes them. Density was not
  checked.
* The power check counts an SRAM access from its enables' probabilities as if they were independent, which
  gives less than the Liberty energy per access. From the enables' duty, release 1.4's SRAMs would take about
  20 mW more at the top, partitions included; release 1.5 changes no SRAM access, so the cut stands. This is an
  estimate, not checked on waveforms.
* In the active window each partition takes 20.08 mW, 0.6% over release 1.4's 19.95 mW, since its stage
  registers load in nearly every cycle there and the gates add their own power.
* The partition's mutant check leaves four survivors and the top's one (``runs/verification.rst``); the mutant
  check runs its mutants without the RTL's assertions, which catch two of them as faults.
* The pin positions along their edges are not release 1.4's (see above).
* The known weaknesses of the design are listed in the Integration notes (Known weaknesses and open items).

Release
-------

=======  ==========================================================================
Commit   20916fc, the commit of every figure above
Tag      ``v1.5``, on commit 20916fc; these notes were written after it
Before   release 1.4, commit cf18ad3, tag ``v1.4``; release 1.3, commit a51c7a8, tag ``v1.3``; release 1.2,
         commit 86435bf, tag ``v1.2``; release 1.1, commit 0a5dd5c, tag ``v1.1``; release 1.0, commit 953774c,
         tag ``v1.0``
=======  ==========================================================================
