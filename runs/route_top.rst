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
