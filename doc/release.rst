Moundou-DDC release 1.0
=======================

Moundou-DDC is the die-to-die scatter comparator of a wafer inspector's detection ASIC, built in IHP SG13G2
for a 118 MHz core clock, which compares every pixel of a die with the same pixel of the previous die and sends
an event for each run of pixels whose difference exceeds a threshold learned per angular sector. It is
delivered as the hard block ``ddc_top`` of 2726.88 x 2044.98 um, which holds nine SRAMs and four instances of
the hardened partition ``ddc_chan`` with two SRAMs each.

Figures
-------

The limits are the specification's. Timing figures are the worst slack of the sign-off run over both modes and
all three corners.

==============================  ==========  ==========  ==========  ==========
Figure                          ddc_top     ddc_chan    Limit       Run
==============================  ==========  ==========  ==========  ==========
Setup slack (ns)                TBD         TBD         TBD         TBD
Hold slack (ns)                 TBD         TBD         TBD         TBD
Static IR drop (% of VDD)       TBD         TBD         TBD         TBD
Cells                           TBD         TBD         TBD         TBD
Area (um2)                      TBD         TBD         TBD         TBD
Line coverage                   TBD         TBD         TBD         TBD
Branch coverage                 TBD         TBD         TBD         TBD
Mutants caught                  TBD         TBD         TBD         TBD
==============================  ==========  ==========  ==========  ==========

==============================  ==========  ==========  ==========
Figure                          Measured    Limit       Run
==============================  ==========  ==========  ==========
Sustained rate per channel      TBD         TBD         TBD
Flag latency (cycles)           TBD         TBD         TBD
==============================  ==========  ==========  ==========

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

* TBD

Release
-------

=======  ==================
Commit   TBD
Tag      ``v1.0``, TBD
=======  ==================
