Moundou-DDC release 1.0
=======================

Moundou-DDC is the die-to-die scatter comparator of a wafer inspector's detection ASIC, built in IHP SG13G2
for a 118 MHz core clock, which compares every pixel of a die with the same pixel of the previous die and sends
an event for each run of pixels whose difference exceeds a threshold learned per angular sector. It is
delivered as the hard block ``ddc_top`` of 2726.88 x 2044.98 um, which holds nine SRAMs and four instances of
the hardened partition ``ddc_chan`` with two SRAMs each.

Figures
-------

The figures come from the whole run of ``make signoff`` on a clean checkout of commit 953774c (layouts top-27 and
route-9, sign-off runs signoff-top-9 and signoff-11), and the limits are the specification's. Timing figures are
the worst slack of the sign-off run over both modes and all three corners.

==============================  ============  ============  ======================  ====================
Figure                          ddc_top       ddc_chan      Limit                   Run
==============================  ============  ============  ======================  ====================
Setup slack (ns)                +0.075        +0.560        at least 0              sign-off runs
Hold slack (ns)                 +0.123        +0.065        at least 0              sign-off runs
Static IR drop (% of VDD)       0.41          0.069         2.0 and 1.0             sign-off runs
Logic cells                     49,569        7,965         128,000 and 16,000      sign-off runs
Die area (mm2)                  5.576         0.515         outline at RTL freeze   sign-off runs
Power at the workload (mW)      95.1          9.20          none                    sign-off runs
Line coverage                   98.6%         100%          90%                     sign-off runs
Branch coverage                 98.4%         99.6%         90%                     sign-off runs
Mutants caught                  30/30, 19/20  27/30, 16/20  85% and 70%             sign-off runs
==============================  ============  ============  ======================  ====================

==============================  ==================  ==============  ===============================
Figure                          Measured            Limit           Run
==============================  ==================  ==============  ===============================
Sustained rate per channel      236.1 MS/s          236 MS/s        ``test=workload``, signoff-top-9
Flag latency (cycles)           11                  12              ``make benches``
Flat timing, setup and hold     +0.074, +0.065 ns   0               ``make flat-timing``
Least budget margin             +0.035 ns           0               ``make flat-timing``
Top utilization of free area    46.2%               52% at start    ``make floorplan-routed`` (open)
==============================  ==================  ==============  ===============================

Both levels give SIGNOFF PASS in that run and in ``signoff run --release`` on its results, recorded in
``runs/signoff_ddc_top.rst`` and ``runs/signoff_ddc_chan.rst``. The project's own checks pass but for the top's
utilization against its starting target, and the kit's extra DRC rules, which the release leaves out, find 10
markers in the top, so the design is not signed off in full.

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

``make signoff`` builds both levels to GDS, runs the whole sign-off of the partition and then of the top, and
runs the project's own checks. It ends with the hand-off itself, so the second command is needed only to write
the hand-off again from the layouts and sign-off runs in the build. The netlists and parasitics are taken from
``build/signoff/ddc_top`` and ``build/signoff/ddc_chan``, or from the folders that ``SIGNOFF_TOP_OUT`` and
``SIGNOFF_CHAN_OUT`` name.

Open items
----------

* The top's cells fill 46.2% of its free area against the starting utilization of 52%. The outline was fixed at
  RTL freeze at 52% and is a locked goal, and the clock gates and the shared rotation configuration later took
  14,641 logic cells out of the top (``signoff/pending``).
* The kit's extra DRC rules are left out of the top's sign-off run, as the command does at a release of over
  10,000 cells. Their run on the released layout found 10 pSD.b markers at ``u_chan0``'s west edge, where the
  rows put back there start 0.04 um off the column rows' site grid; four of its six parts ended, and parts 3 and
  5 had not (``runs/signoff_ddc_top.rst``). The fix, rows on the grid of the rows they continue, was not built.
* The known weaknesses of the design are listed in the Integration notes (Known weaknesses and open items).

Release
-------

=======  ==========================================================================
Commit   953774c, the commit of every figure above
Tag      ``v1.0``, on commit 953774c; these notes were written after it
=======  ==========================================================================
