Hand-off checks
===============

``make handoff`` reads the assembled top GDS back before it copies the views, and ends by writing
``build/handoff/MANIFEST.tsv``. Both checks fail the hand-off when they fail.

==========================  ===============================  ===============================================
Target                      Script                           Check
==========================  ===============================  ===============================================
``gds-readback``            ``scripts/gds_readback.py``      top cell, its box against the outline's
                                                             ``top_width`` and ``top_height``, the partition
                                                             cell against ``chan_width`` and ``chan_height``,
                                                             4 partitions and 17 SRAMs in the flattened
                                                             hierarchy
``gds-readback-bad``        ``scripts/gds_readback.py``      the partition's GDS read as the top must fail
``handoff`` (last step)     ``scripts/handoff_manifest.py``  every file of ``flow/handoff_files.tsv`` present
                                                             and not empty, each copy from a sign-off run
                                                             equal to its source, a verdict for every run
``handoff-manifest-bad``    ``scripts/handoff_manifest.py``  ``tests/cases/handoff_bad`` (one file missing,
                                                             one empty, a run without a verdict) must fail
==========================  ===============================  ===============================================

The readback runs in KLayout's Python module and reads the outline from ``flow/outline.tcl``. The manifest
gives, for every file, its level, corner or mode, kind, size in bytes, sha256, the commit of the hand-off
and whether the tree was clean. A netlist or SPEF file names the sign-off run it was copied from and the
run's verdict (the last line of its ``signoff.log``, or the verdict of its ``report.json``). Any other file
whose sha256 is among the inputs of its level's sign-off run is marked as read by that run.

GDS readback of top-15
----------------------

The file read was ``build/ddc_top/final.gds`` of layout run top-15 (commit 24b373a, 107,842,266 bytes, sha256
beginning 4284784397f79f2e), which is not yet signed off. The readback ran with the script of commit aad90df
and took 9 s on one core. Shortened output:

.. code-block:: text

   top cell   ddc_top
   box        (0, 0) to (2726.88, 2044.98) um, 2726.88 x 2044.98 um
   outline    2726.88 x 2044.98 um (flow/outline.tcl)

   ddc_top
     RM_IHPSG13_2P_256x32_c2_bm_bist x8
       u_bins.g_bank[0].u_bank.u_hi.u_macro  MX  origin (0, 838.79)  box (0, 701.82) to (702.83, 839.015)
       u_bins.g_bank[0].u_bank.u_lo.u_macro  R0  origin (0, 908.88)  box (0, 908.655) to (702.83, 1045.85)
       ... (banks 1 to 3 alike, banks 2 and 3 at x = 722.88)
     RM_IHPSG13_2P_512x32_c2_bm_bist x1
       u_evt_fifo.u_buffer.u_macro  R0  origin (1724.64, 912.24)  box (1724.64, 912.015) to (2410.13, 1132.01)
     ddc_chan x4
       u_chan0  R0  origin (722.88, 1530.9)  box (722.88, 1530.9) to (1724.64, 2044.98)
       u_chan1  R0  origin (1724.64, 1530.9)  box (1724.64, 1530.9) to (2726.4, 2044.98)
       u_chan2  MX  origin (722.88, 514.08)  box (722.88, 0) to (1724.64, 514.08)
       u_chan3  MX  origin (1724.64, 514.08)  box (1724.64, 0) to (2726.4, 514.08)
       each ddc_chan contains
         RM_IHPSG13_1P_512x64_c2_bm_bist x1
           u_store.u_ram.u_macro  R0  origin (2.4, 320.04)  box (2.4, 319.815) to (786.88, 511.38)
         RM_IHPSG13_2P_512x16_c2_bm_bist x1
           u_hist.u_ram.u_macro  MX  origin (2.4, 221.87)  box (2.4, 2.1) to (405.01, 222.095)
         standard cells x16,354 (49 kinds)
         via cells x89,803
     standard cells x132,071 (57 kinds)
     via cells x689,833

   standard cells, flattened: 197,487 (of which 72,525 fill and decap)
   PASS ddc_top: box equals the outline, 21 expected instances present

======================  ======================  ======================  ========
Figure                  Read back               Outline                 Result
======================  ======================  ======================  ========
top box (um)            2726.88 x 2044.98       2726.88 x 2044.98       equal
partition box (um)      1001.76 x 514.08        1001.76 x 514.08        equal
partitions              4                       4                       equal
SRAMs, flattened        8 + 1 + 4 + 4 = 17      17                      equal
======================  ======================  ======================  ========

The partitions stand in two columns from x = 722.88 um (the outline's ``west_column``) and 1724.64 um, the
north row against the top edge in R0 and the south row against the bottom edge mirrored (MX). The SRAM boxes
reach 0.225 um past their placement origin in y, because the kit's SRAM layouts are that much taller than
their LEF (137.195 against 136.97 um for the 256x32). The standard cell
counts include fill and decap cells and both copies of the cell library, the top's and the partition's
(the partition's carry a ``$1`` suffix in the GDS).

Bad inputs
----------

``gds-readback-bad`` reads the partition's GDS (``build/ddc_chan/final.gds``) as the top. It fails on the
top cell, the box and every count::

   FAIL top cell is ddc_chan, not ddc_top
   FAIL box (0, 0) to (1001.76, 514.08) is not the outline (0, 0) to (2726.88, 2044.98)
   FAIL 0 instances of ddc_chan in the flattened hierarchy, expected 4
   FAIL 0 instances of RM_IHPSG13_2P_256x32_c2_bm_bist in the flattened hierarchy, expected 8

``handoff-manifest-bad`` fails on all three faults of its case and writes no manifest::

   FAIL sign-off run tests/cases/handoff_bad/signoff: no verdict in signoff.log or report.json
   FAIL tests/cases/handoff_bad/handoff/ddc_chan.shift.sdc: empty
   FAIL tests/cases/handoff_bad/handoff/ddc_chan.v: missing

Not checked
-----------

The manifest was run on a trial folder made with the layouts of top-15 and the sign-off folders then
in the build (top: verdict OPEN, partition: verdict PASS). The top's Liberty and LEF views
in that trial were those of an earlier hand-off, since the top's views were not rebuilt. The hand-off of
release 1.0 below is a real one. The readback compares boxes, cell names and counts only. It does not
compare the GDS with the DEF shape by shape, which LVS and DRC of the sign-off runs cover.

Hand-off of release 1.0 (top-27)
--------------------------------

``make handoff`` ran after the release run's ``make signoff`` on commit 953774c, with that run's layouts and
sign-off folders (signoff-11 and signoff-top-9, both SIGNOFF PASS). The manifest lists 22 files and notes the
tree as modified in one path, ``runs/signoff.csv``, which the run's ``--record`` had rewritten. The readback of
the top GDS (93,802,378 bytes), shortened:

.. code-block:: text

   top cell   ddc_top
   box        (0, 0) to (2726.88, 2044.98) um, 2726.88 x 2044.98 um
   outline    2726.88 x 2044.98 um (flow/outline.tcl)
     RM_IHPSG13_2P_256x32_c2_bm_bist x8
     RM_IHPSG13_2P_512x32_c2_bm_bist x1
       u_evt_fifo.u_buffer.u_macro  R0  origin (1724.64, 912.24)
     ddc_chan x4
       u_chan0  R0  origin (722.88, 1530.9)
       u_chan1  R0  origin (1724.64, 1530.9)
       u_chan2  MX  origin (722.88, 514.08)
       u_chan3  MX  origin (1724.64, 514.08)
       each ddc_chan contains
         RM_IHPSG13_1P_512x64_c2_bm_bist x1
         RM_IHPSG13_2P_512x16_c2_bm_bist x1
         standard cells x16,354 (49 kinds)
     standard cells x112,439 (57 kinds)
   standard cells, flattened: 177,855 (of which 64,266 fill and decap)
   ddc_chan, flattened: 4 (expected 4)
   SRAMs, flattened: 8 + 1 + 4 + 4 (expected 17)

Hand-off of release 1.1 (top-28)
--------------------------------

``make handoff`` ran at the end of the release run's ``make signoff`` on commit 0a5dd5c, with that run's layouts
and sign-off folders (signoff-12 and signoff-top-10, both SIGNOFF PASS). The manifest lists 22 files and notes
the tree as modified in one path, ``runs/signoff.csv``, which the run's ``--record`` had rewritten. The readback
of the top GDS (96,736,112 bytes), shortened:

.. code-block:: text

   top cell   ddc_top
   box        (0, 0) to (2726.88, 2044.98) um, 2726.88 x 2044.98 um
   outline    2726.88 x 2044.98 um (flow/outline.tcl)
     RM_IHPSG13_2P_256x32_c2_bm_bist x8
     RM_IHPSG13_2P_512x32_c2_bm_bist x1
       u_evt_fifo.u_buffer.u_macro  R0  origin (1724.64, 912.24)
     ddc_chan x4
       u_chan0  R0  origin (722.88, 1530.9)
       u_chan1  R0  origin (1724.64, 1530.9)
       u_chan2  MX  origin (722.88, 514.08)
       u_chan3  MX  origin (1724.64, 514.08)
       each ddc_chan contains
         RM_IHPSG13_1P_512x64_c2_bm_bist x1
         RM_IHPSG13_2P_512x16_c2_bm_bist x1
         standard cells x16,354 (49 kinds)
     standard cells x113,211 (55 kinds)
   standard cells, flattened: 178,627 (of which 64,984 fill and decap)
   PASS ddc_top: box equals the outline, 21 expected instances present

Hand-off of release 1.2 (top-30)
--------------------------------

``make handoff`` ran at the end of the release run's ``make signoff`` on commit 86435bf, with that run's layouts
and sign-off folders (signoff-13 and signoff-top-11, both SIGNOFF PASS). The manifest lists 22 files and notes
the tree as modified in one path, ``runs/signoff.csv``, which the run's ``--record`` had rewritten. The readback
of the top GDS (97,101,054 bytes) found the box equal to the outline and all 21 expected instances at the places
of release 1.1; the top now holds 113,819 standard cells of 55 kinds (113,211 in release 1.1: the 12 trunk
repeaters, and the rest from the repairs and fill of the new layout), and 179,235 when flattened, of which
65,458 are fill and decap. The partition's cells are those of release 1.1. The whole run of commit 2d42aa3
wrote the hand-off again from the same layouts, with that commit in its manifest.

Hand-off of release 1.3 (top-36)
--------------------------------

``make handoff`` ran at the end of the release run's ``make signoff`` on commit a51c7a8, with that run's layouts
and sign-off folders (signoff-16 and signoff-top-19, both SIGNOFF PASS). The manifest lists 22 files and notes the
tree as clean: ``runs/signoff.csv``, which the run's ``--record`` had rewritten, had been committed as c46c022 and
the checkout set back to a51c7a8 before the hand-off step. The readback of the top GDS (95,967,220 bytes) found
the box equal to the outline and all 21 expected instances at the places of release 1.2; the top now holds
114,274 standard cells of 57 kinds (113,819 in release 1.2: the reset trees, the 718 tie cells beside the SRAM
inputs, and the repairs and fill of the new layout), and 179,690 when flattened, of which 64,932 are fill and
decap. The partition's cells are those of release 1.2.

Hand-off of release 1.4 (ninth-2)
---------------------------------

``make handoff`` ran at the end of the release run's ``make signoff`` on commit cf18ad3, with that run's layouts
and sign-off folders. The top's views come from the changed top (ninth-2) and its sign-off run, and the
manifest names that run::

   # commit cf18ad3, tree clean
   # sign-off run of ddc_chan: build/signoff/ddc_chan, SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   # sign-off run of ddc_top: build/signoff/ddc_top-ninth, SIGNOFF PASS ddc_top-ninth: 31 passed; not applicable: rebuilt, faults, record

The manifest lists 22 files and notes the tree as clean, since the run's ``--record`` left ``runs/signoff.csv``
unchanged. The readback of the top GDS (96,338,190 bytes) found the box equal to the outline and all 21 expected
instances at the places of release 1.3; the top now holds 114,441 standard cells of 57 kinds (114,274 in release
1.3: the ECO's 416 cells in and 108 out, and fewer fill cells), and 179,857 when flattened, of which 64,791 are
fill and decap. The partition's cells are those of release 1.3.

Release 1.5
-----------

``make handoff`` ran at the end of the whole run's ``make signoff SIGNOFF_FLAGS=--record`` on commit 20916fc,
with that run's layouts (top-43, route-15) and sign-off folders. The top's views come from the top's own layout
and sign-off run again, since the NINTH ECO is part of the sources. The manifest names both runs::

   # commit 20916fc, tree modified (1 paths)
   # sign-off run of ddc_chan: build/signoff/ddc_chan, SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
   # sign-off run of ddc_top: build/signoff/ddc_top, SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, record

The manifest lists 22 files. The one modified path is ``runs/signoff.csv``, which the run's ``--record`` rewrote with
release 1.5's figures and which a later commit holds (1d68cb1). The readback of the top GDS found the box equal to
the outline and all 21 expected instances; flattened, the top holds 175,736 standard cells, of which 59,128 are
fill and decap.

Releases 1.6 and 1.6.1
----------------------

``make handoff`` ran at the end of the second whole run's ``make signoff SIGNOFF_FLAGS=--record`` on commit
36218b0 (``runs/runs.rst``), with that run's layouts (route-17, top-46 and posq-9) and sign-off folders. It wrote
release 1.6's views into ``build/handoff`` and release 1.6.1's into ``build/handoff_posq``. The two manifests
name these runs::

   # commit 36218b0, tree modified (1 paths)
   # sign-off run of ddc_chan: build/signoff/ddc_chan, SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
   # sign-off run of ddc_top: build/signoff/ddc_top, SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, record

   # sign-off run of ddc_top: build/signoff/ddc_top-posq, SIGNOFF PASS ddc_top-posq: 31 passed; not applicable: rebuilt, faults, record

Release 1.6's manifest lists 22 files and release 1.6.1's 23, the same kinds with ``ddc_top_mask_changes.txt``
added. The one modified path is ``runs/signoff.csv``, which the run's ``--record`` rewrote with the figures of
both releases and which a later commit holds. The readback of each top GDS found the box equal to the outline and
all 21 expected instances; flattened, each top holds 174,424 standard cells, of which 55,599 are fill and decap,
since release 1.6.1 uses spare cells already placed. Release 1.6's top GDS is 99,767,696 bytes (sha256
27cd2aa936e3...) and release 1.6.1's 99,797,902 bytes (sha256 764cc9ed2b24...). The mask change list reads::

   10/0     Metal2.drawing             265.6553  differs, allowed
   19/0     Via1.drawing                 0.7106  differs, allowed
   29/0     Via2.drawing                 6.8229  differs, allowed
   30/0     Metal3.drawing             144.9230  differs, allowed
   40 layers, 6.5 s, 1 changed areas of 414.7 um2

with the other 36 layers equal.

Release 1.7
-----------

``make handoff`` ran at the end of the whole run of ``make signoff SIGNOFF_FLAGS=--record`` on commit fa2f147
(``runs/runs.rst``), with that run's layouts (route-18 and top-47) and sign-off folders, into ``build/handoff``.
From this release the manifest's header names the grade from the sign-off runs' core clock period::

   # commit fa2f147, tree modified (1 paths)
   # grade: 130 MHz, core clock period 7.69 ns
   # sign-off run of ddc_chan: build/signoff/ddc_chan, SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
   # sign-off run of ddc_top: build/signoff/ddc_top, SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, record

The manifest lists 22 files. The one modified path is ``runs/signoff.csv``, which the run's ``--record`` rewrote
with release 1.7's figures and which a later commit holds. The readback of the top GDS found the box equal to the
outline and all 21 expected instances; flattened, the top holds 174,044 standard cells, of which 50,135 are fill
and decap. The top GDS is 100,641,024 bytes (sha256 f410136eeb71...). The manifest check fails, as it must, on
sign-off runs that give two core clock periods or none (``make handoff-manifest-bad``).

Release 1.8
-----------

``make handoff`` ran at the end of the whole run of release 1.8 (``runs/runs.rst``), at commit 09f9553, with that
run's layouts (route-19 and top-53) and sign-off folders, into ``build/handoff``::

   # commit 09f9553, tree modified (1 paths)
   # grade: 130 MHz, core clock period 7.69 ns
   # sign-off run of ddc_chan: build/signoff/ddc_chan, SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
   # sign-off run of ddc_top: build/signoff/ddc_top, SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, record

The manifest lists 22 files. The one modified path is ``runs/signoff.csv``, which the run's ``--record`` rewrote
with release 1.8's figures and which a later commit holds. The readback of the top GDS found the box equal to the
outline and all 21 expected instances; flattened, the top holds 171,365 standard cells, of which 46,810 are fill
and decap. The top GDS is 102,082,648 bytes (sha256 f0199daa89b6...).

Release 1.9
-----------

``make handoff`` ran at the end of the whole run of release 1.9 (``runs/runs.rst``), at commit f1c6796, with that
run's layouts (route-19 and top-54) and sign-off folders, into ``build/handoff``::

   # commit f1c6796, tree modified (1 paths)
   # grade: 130 MHz, core clock period 7.69 ns
   # sign-off run of ddc_chan: build/signoff/ddc_chan, SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record
   # sign-off run of ddc_top: build/signoff/ddc_top, SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, record

The manifest lists 22 files. The one modified path is ``runs/signoff.csv``, which the run's ``--record`` rewrote
with release 1.9's figures and which a later commit holds. The readback of the top GDS found the box equal to the
outline and all 21 expected instances; flattened, the top holds 169,584 standard cells, of which 42,705 are fill
and decap. The top GDS is 108,297,190 bytes (sha256 2b53c456bdc1...).
