Moundou-DDC release 1.4
=======================

Moundou-DDC is the die-to-die scatter comparator of a wafer inspector's detection ASIC, built in IHP SG13G2
for a 118 MHz core clock, which compares every pixel of a die with the same pixel of the previous die and sends
an event for each run of pixels whose difference exceeds a threshold learned per angular sector. It is
delivered as the hard block ``ddc_top`` of 2726.88 x 2044.98 um, which holds nine SRAMs and four instances of
the hardened partition ``ddc_chan`` with two SRAMs each.

Release 1.4's top is release 1.3's routed top with the NINTH correction applied as a functional ECO
(``runs/eco_ninth.rst``). The partition is release 1.3's (route-10, the same DEF).

Figures
-------

The figures come from the whole run of ``make signoff`` on a clean checkout of commit cf18ad3 (layouts ninth-2
on top-37 and route-10, sign-off runs signoff-ninth-2 and signoff-17), and the limits are the specification's.
top-37 is release 1.3's top rebuilt from that checkout, the same DEF as top-36, signed off again by
signoff-top-20 with release 1.3's figures. Timing figures are the worst slack of the sign-off run over both
modes and all three corners.

==============================  ============  ============  ======================  ====================
Figure                          ddc_top       ddc_chan      Limit                   Run
==============================  ============  ============  ======================  ====================
Setup slack (ns)                +0.280        +0.560        at least 0              sign-off runs
Hold slack (ns)                 +0.098        +0.065        at least 0              sign-off runs
Static IR drop (% of VDD)       0.42          0.069         2.0 and 1.0             sign-off runs
Logic cells                     49,800        7,965         128,000 and 16,000      sign-off runs
Die area (mm2)                  5.576         0.515         outline at RTL freeze   sign-off runs
Power at the workload (mW)      93.88         9.12          none                    sign-off runs
Line coverage                   98.6%         100%          90%                     sign-off runs
Branch coverage                 98.4%         99.6%         90%                     sign-off runs
Mutants caught                  30/30, 19/20  29/30, 17/20  85% and 70%             sign-off runs
==============================  ============  ============  ======================  ====================

=================================  ==================  ==============  ===============================
Figure                             Measured            Limit           Run
=================================  ==================  ==============  ===============================
Sustained rate per channel         236.1 MS/s          236 MS/s        ``test=workload``, signoff-ninth-2
NINTH on ``multihit_ninth``        421, every drop     421 (model)     signoff-ninth-2, bench and gatesim
Start cells moved by the ECO       0                   0               frozen, signoff-ninth-2
Flag latency (cycles)              11                  12              ``make benches``
Flat timing, setup and hold        +0.280, +0.065 ns   0               ``make flat-timing-eco``
Least budget margin                +0.085 ns           0               ``make flat-timing-eco``
Core reset recovery, func, shift   +4.604, +5.024 ns   4.235 ns (aim)  ``make flat-timing-eco``
Longest scan chain (flops)         3,502               none            ``make scan-eco``
Starting utilization, top          51.9%               52%             ``make floorplan-eco``
=================================  ==================  ==============  ===============================

All three configurations give SIGNOFF PASS in that run, and the ECO's configuration in ``signoff run --release`` on
its results too (32 checks, record 18 of 18), recorded in ``runs/signoff_ddc_top.rst``,
``runs/signoff_ddc_chan.rst`` and ``runs/eco_ninth.rst``. The project's own checks pass on both levels and on
the changed top (``runs/own_checks.rst``). The kit's extra DRC rules, which the top's runs leave out, found no
marker on release 1.3's top (``runs/signoff_ddc_top.rst``) or on the changed top (``runs/eco_ninth.rst``) in runs
of their own. The design is signed off with no item open.

Changes since release 1.3
-------------------------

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

``make signoff`` builds both levels of release 1.3 to GDS, applies the NINTH ECO to the routed top, runs the
whole sign-off of the partition, of release 1.3's top and of the changed top, and runs the project's own checks
on all three layouts. It ends with the hand-off itself, so the second command is needed only to write the
hand-off again from the layouts and sign-off runs in the build. The top's views come from the changed top
(``build/ddc_top-ninth``), and the netlists and parasitics are taken from ``build/signoff/ddc_top-ninth`` and
``build/signoff/ddc_chan``, or from the folders that ``SIGNOFF_ECO_OUT`` and ``SIGNOFF_CHAN_OUT`` name.

Open items
----------

* ``signoff/pending`` is gone: no item of the sign-off or the own checks stands open.
* The kit's extra DRC rules are left out of the top's sign-off runs, as the command does at a release of over
  10,000 cells. Their own run on release 1.3's top found no marker in any of the six parts
  (``runs/signoff_ddc_top.rst``), nor their run on the changed top, in three parts of 862 rules
  (``runs/eco_ninth.rst``). The partition's sign-off run includes them. Density was not checked.
* The NINTH case holds three drops a cycle for 7 consecutive cycles, not for more than 8 as the change asked:
  with an 8-entry skid buffer and two samples a cycle no stream can give more than 8, and 8 needs a sweep hold
  in one exact cycle (``runs/eco_ninth.rst``).
* The ECO's detailed route laid 393 nets again beyond the 530 that the stage freed, and the top's worst setup
  path, which the ECO did not touch, lost 39 ps to it.
* The known weaknesses of the design are listed in the Integration notes (Known weaknesses and open items),
  among them the 2.6 mm from the core reset synchronizer to its tree and an overflow of 479 tracks before
  detailed routing.
* The release run caught 29 of 30 and 17 of 20 of the partition's mutants; the other four show at the ports only
  as a shift of less than one core cycle against a handshake latency that the specification leaves open, or not
  at all (``runs/verification.rst``).

Release
-------

=======  ==========================================================================
Commit   cf18ad3, the commit of every figure above
Tag      ``v1.4``, on commit cf18ad3; these notes were written after it
Before   release 1.3, commit a51c7a8, tag ``v1.3``; release 1.2, commit 86435bf, tag ``v1.2``; release 1.1,
         commit 0a5dd5c, tag ``v1.1``; release 1.0, commit 953774c, tag ``v1.0``
=======  ==========================================================================
