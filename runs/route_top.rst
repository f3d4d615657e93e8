Top layout runs
===============

The top is taken from its placed database to the final layout by ``make cts-top``, ``grt-top``,
``route-top`` and ``finish-top``, like the partition. Each stage reads the database of the one before and
writes its own (``4_cts``, ``5_1_grt``, ``5_route``, ``6_final``, each as ``.odb`` and ``.def``), and
``finish-top`` merges the SRAMs' and the partition's GDS (``build/ddc_chan/final.gds``) into
``build/ddc_top/final.gds``. The partition is read through its routed views, with the slow and fast
Liberty each in its own corner. All runs are on the fixed outline, the partition layout of route-4 and
the RTL of commit bf82fcc, with 8 threads. Figures are in :doc:`runs`, the sign-off reports in
:doc:`signoff_ddc_top`.

.. image:: ../doc/img/ddc_top_routed.png

Clock trees
-----------

The trees of ``clk``, ``ring_clk`` and ``up_clk`` are built with leaf clusters of 8 and a skew bound of
0.15 ns, after a buffer at every port and a new ``scan_en`` tree (2,009 placement buffers taken out,
12,226 enable pins tied to the port, then 2,077 buffers in the new tree). The tree builder counts the
partitions' clock tree delay from their views (``max_clock_tree_path``, about 0.8 ns at the slow corner),
so their clock pins are reached that much earlier than the top's registers. In top-4 at the slow corner:

=====================================  ====================
Clock pins                             Arrival (ns)
=====================================  ====================
``clk`` at the partitions              1.18 to 1.25
``clk`` at the bank and event SRAMs    2.01 to 2.07
``clk`` at the top's registers         1.12 to 2.05
``ring_clk`` at the partitions         0.78 to 0.83
``up_clk`` at the event SRAM (B_CLK)   0.62
``up_clk`` at the uplink registers     0.59 to 0.67
=====================================  ====================

The SRAMs' clock pins came out balanced with the registers that read them, so they were left on the tree
as built. The constraints are read again once the tree stands, setup is repaired and hold is repaired at
the fast corner with a margin of 0.1 ns, which the SRAMs' inputs need.

top-1: three bank tiles in the column
-------------------------------------

The first global route, on the floorplan with banks 0 to 2 stacked in the west column and bank 3 in the
band, overflowed by 32,535 tracks and kept 4,181 after 25 extra rounds, 1,966 of them on TopMetal1 and
1,443 on Metal2. Setup at global route fell from +0.029 ns after the tree to -8.854 ns, on wires that
the router had sent round the congestion::

   1.848    3.867 ^ u_bins.g_bank[2].u_bank.rdata_q[37]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   3.045    6.912 ^ rebuffer8453/X (sg13g2_buf_1)
   4.626   16.817 ^ _089484_/X (sg13g2_xor2_1)
   -8.854   slack (VIOLATED)

The congestion map, drawn over the macros, put 1,561 tracks of upright overflow over the column's SRAMs,
872 along the column's east edge beside ``u_chan0`` and 662 in the strip between the keep-out and
``u_chan2``. The placement picture showed why. The SRAMs block Metal1 to Metal4, so over them a wire
runs upright only on TopMetal1. The column's 70 um channels hold 30 um of rows, far less than a bank's
logic, which the placer spread into the band, so every SRAM pin of the column had a wire into the band.
Bank 0's channel faces ``u_chan0``, so its wires went down over the other banks' SRAMs or along the
20 um east edge. The strip south of the column had been filled with rotation logic.

Two further points came out of the map. TopMetal1 tracks lie 2.28 um apart while a wire and its spacing
take 3.28 um, so the router counted 44% more TopMetal1 capacity than there is, and the adjustment was
raised from 0.15 to 0.3. The pixel buses to ``u_chan1`` and ``u_chan3`` did not come near an SRAM.

top-2: the tiles in a block
---------------------------

The four tiles now form a block of two by two on the keep-out, banks 0 and 1 in the column and banks 2
and 3 in the band against it, with the channels of a row at one height. Every channel opens into the band,
and wires into the SRAMs run east along the channels and over the SRAMs on Metal5. The sample pins, input
registers and first rotation stages moved above the block, and a hard blockage keeps logic out of the
strip south of the column. The overflow fell to 2,157 tracks, and setup at global route held at
+0.122 ns. The map then showed the rotation's registers (``u_rot0.pol_q``, ``x_q``, ``y_q``) placed in
the tile channels, whose pipeline wires crossed the upper SRAMs upright.

top-3: channels kept for routing
--------------------------------

A soft blockage over each channel keeps placed logic out while repair buffers may still go in. The
overflow fell to 946 tracks, most of it from the rotation above the block, whose wires crossed the top
row of SRAMs on their way into the band through a strip only 41 um high above the block (100 um
channels).

top-4: 70 um channels
---------------------

With the 70 um channels of the plan, the block is 60 um lower and the strip above it 101 um high. The
first routes overflowed by 25,334 tracks and the router's rounds left 514 (164 on TopMetal1, 260 on
Metal2), with the most crowded 28.8 um square at 110% of its capacity in the band under the block.
Detailed routing cleared every violation in the router's own iterations, its antenna repair put 326
jumpers and 2 diodes in, and no pixel bus wire of ``u_chan1`` or ``u_chan3`` lies over an SRAM. This
layout went to sign-off (signoff-top-1).

=====================================  ==========  ==========  ==========  ==========
Figure                                 top-1       top-2       top-3       top-4
=====================================  ==========  ==========  ==========  ==========
Bank tiles                             column      block       block       block
Channel (um)                           70, 50      100         100         70
Placed setup slack (ns)                +0.735      +0.508      +0.917      +1.185
Setup slack after the tree (ns)        +0.029      +0.397      +0.441      +0.390
First-route overflow (tracks)          32,535      36,434      29,328      25,334
Overflow after the rounds (tracks)     4,181       2,157       946         514
Setup slack at global route (ns)       -8.854      +0.122      +0.071      +0.189
Hold slack at global route (ns)        +0.018      +0.070      +0.075      +0.098
Utilization of the rows                74.9%       80.1%       79.8%       79.8%
Router violations                      not run     not run     not run     0
=====================================  ==========  ==========  ==========  ==========

top-2 onward use the TopMetal1 adjustment of 0.3, so their overflow counts the true TopMetal1 capacity.
On extracted wires the final layout of top-4 met setup by 0.146 ns at the slow corner and hold by
0.052 ns at the fast corner, and the router's antenna check found nothing.

top-5: margins for sign-off and repairs on the routed layout
------------------------------------------------------------

Sign-off of top-4 (signoff-top-1) missed setup by 0.012 ns at the slow corner, on a path of 30 logic levels
from ``u_smp_in.s_radius0[3]`` to ``u_rot0.radius_low_q[26]``, where the flow had read +0.146 ns. Sign-off
extracts the slow corner at 1.12 times the nominal RC that the flow uses. Repair on the routed layout
found no move worth its cost on that path, so setup is now repaired with 0.25 ns in hand up to global
routing, where logic can still be rebuilt. It also missed hold by 22 fs at the event SRAM's
``A_DIN[25]`` at the fast corner, and by up to 0.93 ns in shift mode between the shift clocks, whose
trees differ by up to 1.4 ns in latency. The shift constraints have since dropped the hold check
between shift clocks, whose paths reach only functional data pins while ``scan_en`` is high.

``make eco-top`` then works on the routed layout (``6_1_eco``). It times both modes on extracted wires,
repairs setup with 0.2 ns in hand and hold with 0.1 ns, takes the old wires off every net whose pins
changed, and routes those nets again. In top-5 it found 7 ends under the hold margin, put in 162 hold
buffers and routed 353 nets again, with no router violation and no antenna violation after it. Two trials
outside the build folder ran with the earlier shift constraints. On top-4's routed layout the stage
repaired the 89 ends under the hold margin, most of them between the shift clocks, with 1,015 buffers. On
top-5 it needed 522 buffers for 25 ends, and a partial sign-off of that layout (slack, clocks and
electrical) passed.

=====================================  ==========  ==========
Figure                                 top-4       top-5
=====================================  ==========  ==========
Setup margin to global routing (ns)    0.1         0.25
Placed setup slack (ns)                +1.185      +0.952
Setup slack after the tree (ns)        +0.390      +0.401
Setup slack at global route (ns)       +0.189      +0.443
Overflow after the rounds (tracks)     514         528
Flow setup slack, 6_final (ns)         +0.146      +0.362
Flow hold slack, 6_final (ns)          +0.052      +0.072
Flow setup slack, 6_1_eco (ns)         not run     +0.360
Flow hold slack, 6_1_eco (ns)          not run     +0.080
Router violations                      0           0
=====================================  ==========  ==========

In the final layout of top-5 five wire pieces of the pixel buses to ``u_chan1`` and ``u_chan3`` cross an
SRAM, all over the event buffer and all on Metal5 or TopMetal1.

Congestion under the bank block
-------------------------------

top-5 entered detailed routing with 528 tracks of overflow after the router's rounds, 258 on Metal2, 195 on
TopMetal1, 34 on Metal4, 33 on Metal3 and 8 on Metal5, and the most crowded 28.8 um square at 110% of its
capacity, at (1569.6, 691.2) um. Its congestion report, drawn over the placement, puts 507 of the 528 tracks
between the lower bank tiles' channels and the strip under the block, the 168 um of band between the lower
SRAMs and ``u_chan2``: 188 in the 20 um gap between the lower SRAMs of banks 0 and 2, 159 over those SRAMs,
79 around the block's south-east corner, 47 in the strip and 34 in the halo above the keep-out. The strip
held 88,600 um\ :sup:`2` of cells, of which 59,300 were registers of banks 0 and 2 (their read data, write
words and read-modify-write stages). Their SRAM pins face the channels on the far side of the lower SRAMs,
over which only TopMetal1 runs upright, and the report lists the nets that cross as those registers' wires
to the SRAM pins or to the repair buffers in the channels. Banks 1 and 3 sit in the band east of the
block. The strip is a dead end, closed by the keep-out to the west, so the placer had filled it with the
logic nearest to it by wire length, the lower banks'. The partitions' pin spans begin east of the strip, and
``u_chan2``'s pixel bus shares only the block's south-east corner with the lower banks' wires. At mid-height
of the lower SRAMs the demand exceeded the capacity by only 14 wires, each counted again on every gcell of
the 137 um crossing.

.. figure:: ../doc/img/ddc_top_congestion_top5.png

   top-5 after the router's rounds: cell density in grey, gcell edges over capacity in orange to red,
   SRAMs and partitions in blue, the keep-out in brown. Generated by ``scripts/congestion_map.py`` from
   the run's ``5_1_grt.def`` and its last congestion report of the rounds.

Each run below is ``make place-top cts-top grt-top`` with 4 threads, from the netlist and partition views
of top-5. The same command on top-5's scripts gave top-5's figures exactly.
No run went on to detailed routing or sign-off.

top-6: the strip closed for the first placement only
   A placement blockage over the strip held for the wire-length placement and was taken off before the
   timing-driven one, to let the lower banks' registers settle east of their channels. The timing-driven
   placement moved them back (52,970 um\ :sup:`2` in the strip). The overflow fell to 393 tracks, and setup
   at global route rose to +0.720 ns.

top-7: the lower channels opened
   Without the soft blockage over the lower row's channels, the placer put 18,300 um\ :sup:`2` of the lower
   banks' registers into them, which took the tracks that the SRAMs' wires need on their way east, and the
   strip kept 51,600. The overflow rose to 771 tracks, and setup fell to -0.862 ns. Rejected.

top-8: the strip closed
   A placement blockage over the whole strip (x 722.88 to 1445.71 um, y 514.08 to 682.08 um) sent all four
   banks' registers into the band east of the block, and the crossing of the lower SRAMs cleared. It also
   took 103,800 um\ :sup:`2` of rows, and the placer's density rose from 0.89 to 0.95. The column above
   the block filled to 97% of its rows. The overflow after the rounds fell to 193 tracks, but the repairs
   at global route left 403, at the sample pins on the west edge (246) and in the strip between the block
   and ``u_chan0`` (57). Setup at global route fell to +0.297 ns, on the first rotation stage in the
   column.

top-9: the lower banks' registers held
   The strip closed for the first placement, with the registers of banks 0 and 2 then held in place
   through the timing-driven one, drew the registers of banks 1 and 3 into the strip instead, whose wires
   cross three SRAMs. The first routes overflowed by 48,385 tracks, and 7,145 were left. Rejected.

top-10: rows back along the partitions' edges without pins
   With the strip closed, the rows that the partitions' 20 um halos had cut were put back where no wire
   enters a partition: along ``u_chan0``'s west edge and along the band edges outside the pin spans. The
   row against a band edge stays out, since its rail stops where the TopMetal1 straps end at the partition
   (the power grid found no strap to join it to). The column cleared, but of the 268 tracks left, most
   (193 after the repairs) lay in the strip between the block and ``u_chan0``, whose rows had been put back
   too. That strip is the only route below ``u_chan0`` between the column and the band, and its added
   cells crowded Metal3.

top-11: the strip half open
   A partial blockage at 50% kept half the strip for placement. The legaliser took it as a full blockage
   and moved every cell out of it, by up to 848 um, and the overflow rose to 3,541 tracks. Rejected.

top-12: the strip half open to global placement
   The same partial blockage, taken off after global placement so that the legaliser keeps the cells where
   they are, left 43,000 um\ :sup:`2` in the strip, 24,300 of them registers of banks 0 and 2. The overflow
   after the rounds was 399 tracks, 194 of them still in the gap between the lower SRAMs, and setup at
   global route +0.711 ns. Any logic in the strip is the lower banks', since they are nearest to it.

top-13: the strip closed, rows back outside the strip above the block
   The strip closed as in top-8, with the rows put back along ``u_chan0``'s west edge and the band edges
   of ``u_chan1`` and ``u_chan3`` only. The overflow fell to 232 tracks, 92 of them horizontal, in the strip
   between the block and ``u_chan0``. The column held 417,100 um\ :sup:`2` against top-5's 381,100, and the
   wires between it and the band crowd that strip.

top-14: the column capped for global placement
   As top-13, with a partial blockage at 92% over the column above the block, for global placement alone.
   In top-5 the column held 381,100 um\ :sup:`2`. With the rows put back it has 438,700 um\ :sup:`2`, and
   at top-13's final placement density of 0.946 that cell area takes 92% of them. It held
   384,600 um\ :sup:`2`. The overflow after the router's rounds is 69 tracks, setup at global route
   +0.593 ns and hold +0.100 ns. This is the committed floorplan.

.. figure:: ../doc/img/ddc_top_congestion_top14.png

   top-14 after the router's rounds, drawn as top-5's.

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 top-5       top-8       top-12      top-13      top-14
=====================================  ==========  ==========  ==========  ==========  ==========
Strip under the block                  open        closed      50%         closed      closed
Rows back along partition edges        no          no          no          yes         yes
Column capped at 92%                   no          no          no          no          yes
Cells in the strip (um2)               88,600      45          42,960      105         232
Cells in the column (um2)              381,100     415,100     396,600     417,100     384,600
Placed setup slack (ns)                +0.952      +0.371      +0.837      +0.944      +1.055
Setup slack after the tree (ns)        +0.401      +0.393      +0.279      +0.416      +0.290
First-route overflow (tracks)          24,812      23,964      24,124      24,700      25,158
Overflow after the rounds (tracks)     528         193         399         232         69
Of it on Metal2                        258         30          198         24          13
Of it on Metal3                        33          66          41          100         21
Of it on Metal4                        34          2           17          3           1
Of it on Metal5                        8           25          11          44          8
Of it on TopMetal1                     195         70          132         61          26
Overflow after the repairs (tracks)    528         403         263         226         91
Most crowded square                    110%        108%        104%        108%        111%
Setup slack at global route (ns)       +0.443      +0.297      +0.711      +0.395      +0.593
Hold slack at global route (ns)        +0.101      +0.101      +0.100      +0.100      +0.100
Utilization of the core                79.8%       80.0%       79.9%       80.1%       79.9%
=====================================  ==========  ==========  ==========  ==========  ==========

The strip's 50% in top-12 and the column's cap hold for global placement alone. The overflow after the
repairs is that of the incremental route after timing and hold repair at global route. The utilization
counts the macros, as the legaliser reports it. Of top-14's 69 tracks, 46 lie at the event buffer: registers
of banks 1 and 3 and of the arbitration above it (y 1,150 to 1,230 um) are fed from logic below it (y 816 to
888 um), and their wires cross the SRAM on TopMetal1. The most crowded square, (1828.8, 806.4) um at 111%,
is at its south-west corner. The rest are single tracks at the column's sample pins and in the band. Closing
the strip moved all four banks' registers around the event buffer's west end, which top-5 did not show (3
tracks there).

In top-14 the legaliser moved cells by up to 695 um after placement and lengthened the wires by 17%,
against 266 um and 6% in top-5, because the rows that remain are fuller. Detailed routing and sign-off of
top-14 were not run, and whether the 69 tracks route clean in the router's own iterations, as top-4's 514
did, is open.

top-16: the gated netlist on the floorplan of top-14
----------------------------------------------------

top-16 is the whole flow of commit a2a22cd: the netlist with one configuration pipeline for both lanes and 868
clock gates (``runs/sizing.rst``), 49,569 logic cells where top-14 had 62,738, on the floorplan of top-14. The
router's rounds left 1,034 tracks (528 on Metal3, 248 on TopMetal1, 134 on Metal5, 111 on Metal2, 13 on
Metal4), and the map put most of them in the strip between the bank block and ``u_chan0`` and over the upper
SRAMs below it:

.. figure:: ../doc/img/ddc_top_congestion_top16.png
   :width: 50%

   top-16 after the router's rounds, drawn as top-5's.

With fewer cells the column held 341,600 um2 against top-14's 384,600, and the strip under ``u_chan0`` held
registers of the arbiter (181 flops) and the banks (126 flops), whose wires run down over the upper SRAMs into
the tile channels and east through the strip into the band, the route that the column's wires also take.
Setup at global route was +0.393 ns and hold +0.101 ns. Detailed routing cleared the overflow but left 139
shorts and spacing faults, all on Metal1 at ``u_chan0``'s west edge (x = 722.88 um), where the rails of the rows
put back along that edge touched the partition's blocked Metal1. Those rows now stop 1.44 um short of the edge.

Four trials of place, tree and global route then capped the strip under ``u_chan0`` for global placement (top-17
to top-20, 3 threads, from the same netlist):

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 top-16      top-17      top-18      top-19      top-20
=====================================  ==========  ==========  ==========  ==========  ==========
Strip under ``u_chan0``                open        closed      50%         30%         15%
Overflow after the rounds (tracks)     1,034       n/r         844         150         434
Of it on Metal2                        111         n/r         149         12          78
Of it on Metal3                        528         5,569       203         69          134
Of it on Metal4                        13          n/r         19          4           14
Of it on Metal5                        134         n/r         84          30          37
Of it on TopMetal1                     248         2,074       389         35          171
Setup slack at global route (ns)       +0.393      -2.960      +0.765      +0.445      +0.481
Hold slack at global route (ns)        +0.101      -0.156      +0.100      +0.100      +0.100
=====================================  ==========  ==========  ==========  ==========  ==========

Closing the strip outright (a hard blockage, top-17) sent its registers into the band and over the block, and
both overflow and setup failed. A cap of 30% (top-19) gave the least overflow, with its most crowded square
at 115% by the event buffer's south-west corner, and is the floorplan from commit a589f23 on.

top-21 to top-25: the release candidate and the partition budgets
-----------------------------------------------------------------

top-21 is the whole flow of commit e9214ed from a clean checkout (``make signoff``): the strip under ``u_chan0``
capped at 30%, the rows beside ``u_chan0`` stopping short of it, and the port nets held against the repairs.
Global routing left 192 tracks after the rounds (98 on Metal3, 51 on TopMetal1, 26 on Metal5, 13 on Metal2,
4 on Metal4) against 1,034 in top-16, detailed routing ended with no violation, and both levels passed sign-off
(signoff-9, signoff-top-7). Flat timing was clean in both modes at both corners, but three budget groups were
missed at every instance (``runs/own_checks.rst``): ``rst_n`` reached the partitions up to 5.824 ns after their
registers' clock against 5.08 ns, and in shift mode ``scan_en`` reached them up to 0.831 ns before it against a
minimum of 0.0. The reset path ran through 29 buffers that the repairs after placement had strung from the
synchronizer, and the enable came from the port through a short tree while the partitions' registers sit
behind the top's clock tree and their own.

The next four runs, from top-21's partition and netlist, were judged by flat timing on the flow's own
extraction, not sign-off's:

=====================================  ==========  ==========  ==========  ==========  ==========
Figure                                 top-21      top-22      top-23      top-24      top-25
=====================================  ==========  ==========  ==========  ==========  ==========
Reset trees rebuilt from the root      no          yes         yes         yes         yes
Delay cells before scan_en             none        none        one         two         two, held
``rst_n`` into a partition, worst      5.824       4.041       n/r         n/r         n/r
(ns after the partition's clock)
``scan_en`` into a partition, least    -0.831      -0.635      -0.461      n/r         +0.415
at the slow corner (ns)
The same at the fast corner (ns)       -0.328      -0.238      -0.151      n/r         +0.215
Budget groups missed                   3           2           2           n/r         0
Overflow after the rounds (tracks)     192         161         161         161         161
=====================================  ==========  ==========  ==========  ==========  ==========

top-22 takes the buffer trees of the synchronized resets that reach the partitions out before repair_design,
as was already done for ``scan_en``, so that repair_design builds an even tree (438 buffers taken off the core
reset and 48 off the ring reset). top-23 put one delay cell before each partition's ``scan_en`` and chain head in
the ECO stage; the chain heads had 1.5 ns to spare and no longer take one. In top-24 the repairs of the ECO
stage sized the two delay cells down to ``sg13g2_buf_1``, because the flow's functional mode left ``scan_en``
free and saw the cells on a crossing bound; in top-25 the ECO stage holds the cells and, as sign-off does,
holds ``scan_en`` at 0 in functional mode, since its shift mode times the enable. ``rst_n`` was not read out of
top-23 to top-25, whose reset trees are those of top-22, and their budget groups all passed in top-25.

top-26 and top-27: the release
------------------------------

top-26 is the whole flow of commit 6ffffad from a clean checkout, with the reset trees rebuilt and the delay
cells before ``scan_en``. Its sign-off run (signoff-top-8) missed setup by 0.047 ns at the slow corner, on the
2 mm wire from the configuration copies in the band to the rotation in the column
(``u_regs.cfg_ofs[6]`` to ``u_rot0.theta_q[19]``), which a chain of six ``sg13g2_buf_1`` drove in 3.2 ns. The
flow had read +0.32 ns on that layout. Sign-off's slow extraction is 1.12 times the flow's RC, and on a wire
this long the difference reached 0.37 ns, beyond the ECO stage's margin of 0.2 ns. With a margin of 0.45 ns
the ECO stage sizes such chains up, and a trial on top-26's routed layout gave +0.075 ns at sign-off.

top-27 is the whole flow of commit 953774c from a clean checkout (``make signoff SIGNOFF_FLAGS=--record``), the
layout of release 1.0:

=====================================  ==========
Figure                                 top-27
=====================================  ==========
Overflow after the rounds (tracks)     161
Of it on Metal2, 3, 4, 5               12, 90, 3, 24
Of it on TopMetal1                     32
Most crowded square                    114%
Flow setup slack, 6_1_eco (ns)         +0.557
Flow hold slack, 6_1_eco (ns)          +0.132
Router violations                      0
Utilization of the core                77.7%
=====================================  ==========

Its most crowded square lies at the event buffer's south-west corner, where top-14 had shown the crossing of
the banks' registers over the buffer. The overflow left before detailed routing is 161 tracks against 528 in
top-5, and the router cleared it in its own rounds.

top-28: the rows beside ``u_chan0`` continued without a gap
------------------------------------------------------------

The kit's extra DRC rules found 10 pSD.b markers on top-27 (``runs/signoff_ddc_top.rst``), at x 702.8 to
703.1 um, on the line where the rows put back along ``u_chan0``'s west edge meet the column's rows. In
top-27's floorplan each column row ends at x = 702.72 um (rounded down to the site at the partition's halo)
and the row put back beside it starts at 703.20 um (rounded up), so a gap of one site (0.48 um) lay in no row;
no filler can stand there, and the pSD shapes of the cells on either side, which reach past the cell edges,
stood 0.25 um apart against the rule's 0.31 um. All 140 rows put back along that edge had the gap. The flow
now starts each such row where the row it continues ends (``flow/ddc_top_floorplan.tcl``), and the floorplan
of top-28 has no gap of one or two sites between rows. The earlier account of the cause, a site grid 0.04 um
off, was wrong: both rows lie on the same grid.

top-28 is the whole flow of commit 0a5dd5c from a clean checkout (``make signoff SIGNOFF_FLAGS=--record``).
The same flow in the working build gave the same ``6_1_eco.def`` byte for byte, and the kit's extra rules ran
on a kept copy of that layout (``build/frozen/top28``).

=====================================  ==========  ==========
Figure                                 top-27      top-28
=====================================  ==========  ==========
Overflow after the rounds (tracks)     161         566
Of it on Metal2, 3, 4, 5               12, 90,     87, 259,
                                       3, 24       8, 77
Of it on TopMetal1                     32          135
Of it in the strip under ``u_chan0``   126         421
Cells in that strip (um2)              16,255      19,263
Most crowded square                    114%        106%
Setup slack at global route (ns)       +0.730      +0.386
Flow setup slack, 6_1_eco (ns)         +0.557      +0.523
Flow hold slack, 6_1_eco (ns)          +0.132      +0.135
Router violations                      0           0
Utilization of the core                77.7%       77.6%
=====================================  ==========  ==========

The change adds one site to each of 140 rows and moves nothing else, yet global placement came out
differently, and the overflow after the router's rounds rose from 161 to 566 tracks, 421 of them in the strip
between the bank block and ``u_chan0`` (y 1,360 to 1,531 um), 309 of those horizontal: the wires between the
column and the band that this strip carries, with 3,000 um\ :sup:`2` more cells in it than in top-27. The
region counts are from the router's last congestion report (``5_1_congestion.rpt``) of each run, read by
position. As in top-19 and top-20 (150 and 434 tracks at caps of 30% and 15%), the strip's overflow moves by
hundreds of tracks with placement changes that do not touch it; it is a weakness of this floorplan, whose
only route between the column and the band below ``u_chan0`` is this strip. The detailed router cleared it
with no violation, as in every run since top-21, and no further change was tried.

.. figure:: ../doc/img/ddc_top_congestion_top28.png
   :width: 50%

   top-28 after the router's rounds, drawn as top-5's (the map's report holds 546 tracks).

top-29: a net of its own for the partitions' resets (rejected at global route)
------------------------------------------------------------------------------

In top-28 ``rst_n`` reaches ``u_chan3`` 5.077 ns after that instance's clock, against the partition budget of
5.082 ns (``runs/own_checks.rst``). Read in flat timing at the slow corner, the path leaves the core reset
synchronizer at 2.111 ns (its clock latency), passes the scan bypass multiplexer and then 22 buffers that
repair_design inserted for slew and load (fanouts of 4 to 9, several ``sg13g2_buf_1``), which also serve the
top's own registers on the way, and arrives at 7.061 ns, while ``u_chan3``'s registers are clocked at 1.990 ns.
The flow does not see the budget: it times the pin against the recovery arc of the partition's timing view,
which read +1.462 ns at global route, so no repair works on it.

top-29 (``make cts-top grt-top`` from top-28's placement, 4 threads) gave the four partition pins of each
synchronized reset a net of their own, driven by one buffer beside the synchronizer's output, so that the far
pins would no longer wait on the top's loads. repair_design then strung 33 repeaters of one load each
(``sg13g2_buf_2`` and ``sg13g2_buf_8``, 0.11 to 0.17 ns apiece) along that net, and ``rst_n`` reached
``u_chan3``'s pin at 7.533 ns at global route against 6.915 ns in top-28 (flow timing, the same script on both
databases). Overflow after the rounds was 621 tracks. The trial was rejected and no part of it was kept; the
margin stays a listed weakness. A fix would give the flow the partition budgets as its own targets on the
partitions' pins, which it does not have.

top-30: a held repeater trunk for the partitions' core reset (release 1.2)
--------------------------------------------------------------------------

top-29 showed that repair_design, left to buffer the partitions' reset on a net of its own, spaces its
repeaters at about 100 um with one load each, so the delay grows with the 3.4 mm from the synchronizer at the
west edge to ``u_chan3``'s pin. A wire of 400 um on Metal2 or Metal3 has an RC delay of a few picoseconds and
about 80 fF, which one ``sg13g2_buf_8`` drives in 0.12 to 0.25 ns at the slow corner, so ten such repeaters
cover that distance in about 2 ns. top-30 builds that trunk in the tree stage (``flow/scan_enable.tcl``):
after the reset trees are flattened, the four ``rst_n`` pins of the partitions leave the reset net, and a chain
of ``sg13g2_buf_8`` starts beside the scan bypass multiplexer that drives it, runs east along the
multiplexer's row with a repeater every 400 um and one at each pin's column (x = 1,533.6 and 2,535.4 um), and
from there runs straight to the pins, with a repeater every 400 um on the way down to ``u_chan2`` and
``u_chan3``. The trunk's cells and nets are set dont_touch once connected, so that no repair rebuilds them;
the legaliser moved its 12 repeaters by up to 20 um. The ring reset, with 40 ns, keeps its repaired tree.

``make cts-top grt-top`` from top-28's placement (8 threads; the partition's stages ran again on the changed
script and gave route-10's DEF byte for byte, and so did the top's synthesis and placement), then ``make
finish-top``. Flow timing at the slow corner on the global routes, with the same script on both databases:

================================  ==========  ==========
``rst_n`` at the pin of (ns)      top-28      top-30
================================  ==========  ==========
``u_chan0``                       3.731       4.342
``u_chan1``                       5.995       4.863
``u_chan2``                       7.016       4.750
``u_chan3``                       6.915       5.247
================================  ==========  ==========

The path to ``u_chan3`` now leaves the synchronizer at 2.629 ns, passes the multiplexer and four buffers of the
top's own reset tree, which the repairs put ahead of the trunk's first repeater, and then the trunk's ten
repeaters (0.135 to 0.248 ns each). ``u_chan0`` is reached later than before, still 2.7 ns inside its budget.

=====================================  ==========  ==========
Figure                                 top-28      top-30
=====================================  ==========  ==========
Overflow after the rounds (tracks)     566         585
Setup slack at global route (ns)       +0.386      +0.406
Hold slack at global route (ns)        +0.100      +0.101
Flow setup slack, 6_1_eco (ns)         +0.523      +0.450
Flow hold slack, 6_1_eco (ns)          +0.135      +0.124
Router violations                      0           0
Utilization of the core                77.6%       77.6%
=====================================  ==========  ==========

The first whole run of the change stopped at sign-off: its netlist reader refused the layout's netlist, since
each repeater and its output net had the same name (``Cannot add cell `\reset_trunk_rst_n_0' because a signal
with the same name was already created``), and the rtl, structure, equiv and crossings checks could not run.
The nets are now named ``reset_trunk_rst_n_netN``. The whole run of commit 86435bf from a clean checkout
(``make signoff SIGNOFF_FLAGS=--record``, 8 threads) gave top-30's layout again, the same DEF but for the 12
renamed nets, with route-10 unchanged; it is release 1.2, signed off by signoff-top-11 and signoff-13
(``runs/signoff_ddc_top.rst``). In its flat timing the least margin of the ``rst_n`` port group at ``u_chan3``
rose from +0.005 to +1.790 ns (``runs/own_checks.rst``).

Release 1.3: designed reset trees and balanced core chains (top-31 to top-34)
------------------------------------------------------------------------------

In top-30 the top's three synchronized resets reach their registers through the trees that the repairs grew: the
core reset reaches its 1,936 registers through 5 to 39 buffers, and chain 4 holds all 11,315 core-domain flops
of the top against 1,548 in each partition's core chain, so a pattern load shifts 11,315 cycles. Flat timing of
the rebuilt release 1.2 (signoff-top-13's parasitics; ``runs/own_checks.rst``) reads the core reset's release
0.841 to 6.837 ns after the bypass multiplexer at the slow corner, a recovery slack of +0.598 ns in functional
mode and +0.934 ns in shift mode. 9,571 further registers of the top have no reset, and their reset pins sit on
the tie-high net.

The tree stage now builds each reset's distribution itself (``flow/reset_tree.tcl``). The repairs' trees are
taken out, the partitions' ``rst_n`` pins keep the trunk of top-30, and the other loads are split in halves
across the longer side of their bounding box until each group holds at most eight, with a buffer at each
group's centre sized by its estimated load, level by level up to one root, which the multiplexer reaches
through ``sg13g2_buf_8`` repeaters every 400 um. The trees are held against the later repairs. The placement
stage shares the core domain's flops among chains 0 to 4, each flop to the chain that is shortest so far,
counting the partition chain that chains 0 to 3 run through first (``flow/scan_stitch.tcl``). Each run below is
``flow/place.tcl`` and the later stages run directly on the synthesized netlist of commit 81786d7, with route-10's
partition; top-31 ran on 3 threads, the others on 3 to 7.

top-31 stitched chains of 3,502, 3,502, 3,501, 3,501 and 3,501 flops and built the trees, with the first
repeater 400 um from the multiplexer. Its sign-off run (signoff-top-14) failed the structure check on
``scan_out[0]`` to ``[3]`` (``nets with drivers that can fight``): the stitch had moved each port to a new net
and left the partition's output on the net named after the port, which a netlist writer merges with the port.
The run was stopped after the timing checks. From top-32 the partition's ``scan_out[0]`` takes a net of its own
and the port keeps its net. The repairs had also put two buffers on the multiplexer's output, which drove the
400 um wire to the first repeater; from top-32 that repeater sits beside the multiplexer.

In signoff-top-15 top-32 failed, among the checks that ended, only on the slew at three SRAM BIST data pins at
the slow corner (0.734 ns at ``u_bins.g_bank[1].u_bank.u_hi.u_macro/A_BIST_DIN[26]``, against 0.595 ns), which
the flow's extraction met. Its LVS stopped at the partitions, whose own sign-off was not in that scratch folder,
and the run was stopped before DRC. The flow also reported three ring reset leaves with a fanout of 9, since a
diode joins each partition pin after the tree is built. top-33 counted a partition pin twice in its group and
gave the routed repairs a slew margin of 30%. Its partial sign-off (signoff-top-16: electrical, slack and
structure) still failed on the same pin, now at 0.953 ns. The pin is tied to 0 in the RTL, and the repairs had
hung it with other constant SRAM inputs on a tree of 287 buffers behind one tie cell, on which the flow checks
no slew.From
top-34 every constant SRAM input takes a tie cell of its own beside the pin (``flow/macro_ties.tcl``), 783 pins in
all, and the 167 buffers left without a load are removed. The overflow before detailed routing, which had risen to 843 and 868
tracks in top-32 and top-33 with vertical congestion over the SRAM row below the column, where those trees ran,
fell to 507.

.. figure:: ../doc/img/ddc_top_congestion_top33.png
   :width: 50%

   top-33 after the router's rounds, drawn as top-5's: the columns of overflow over the SRAM row below the
   column are the constant SRAM inputs' buffer trees.

.. figure:: ../doc/img/ddc_top_congestion_top36.png
   :width: 50%

   top-36, the released top, with every constant SRAM input on a tie cell of its own (the map's report holds 478
   tracks).

================================================  ==========  ==========  ==========  ==========
Figure                                            top-30      top-32      top-33      top-34
================================================  ==========  ==========  ==========  ==========
Longest core chain (flops)                        11,315      3,502       3,502       3,502
Core reset: buffers to a register                 5 to 39     11          11          11
Overflow after the rounds (tracks)                585         843         868         507
Setup slack at global route (ns)                  +0.406      +0.791      +0.620      +0.768
Hold slack at global route (ns)                   +0.101      +0.101      +0.100      +0.100
Flow setup slack, 6_1_eco (ns)                    +0.450      +0.498      +0.683      +0.559
Flow hold slack, 6_1_eco (ns)                     +0.124      +0.134      +0.125      +0.111
Router violations                                 0           0           n/r         0
Utilization of the core                           77.6%       77.4%       n/r         77.6%
================================================  ==========  ==========  ==========  ==========

In top-34 the core reset's 11 buffers are seven repeaters from the multiplexer at the west edge, beside the
``rst_n`` pin, to the root near the centre of its loads at (2,090, 888) um, and four tree levels (193
``sg13g2_buf_2``, 60 ``sg13g2_buf_4``, 26 ``sg13g2_buf_8`` with the repeaters, and 9 ``sg13g2_buf_16``). The ring
reset passes two repeaters and three levels, the uplink reset three levels. The 2.6 mm from the synchronizer to
the tree take about half of the core reset's insertion (1.2 of 2.5 ns at sign-off's slow corner); a synchronizer
at the loads' centre would save most of the repeaters, but it drives the partitions' trunk as well, which runs
east from it.

top-34 passed every check of its sign-off run (signoff-top-17) but the comparison with release 1.2's recorded
figures, and its setup slack fell to +0.109 ns at the slow corner, on a path of the bin arbiter from
``u_bins.u_arb.state[0]`` to ``x1_occ``, which the flow's own extraction had put above +0.53 ns. The path passes a
``sg13g2_nor4_1`` that drives 53 fF with a 1.43 ns edge, an ``sg13g2_inv_2`` on 241 fF and a ``sg13g2_buf_1`` on 66
fF; slow edges on long wires lose the most to sign-off's 1.12 times wider RC. top-35 is the routed repairs again on
top-34's ``6_final`` database with edges held to 1 ns (``set_max_transition`` before repair_design, with the 30%
margin) and 0.6 ns of setup in hand instead of 0.45 ns: repair_design resized 450 cells and added 158 buffers on
149 nets, hold repair added 668 buffers, and the flow's slack rose to +0.811 ns. Sign-off's electrical and slack
checks on top-35 (signoff-top-18) read +0.595 ns of setup and +0.120 ns of hold.

The whole run of the release takes these changes from a clean checkout (:doc:`signoff_ddc_top`).
