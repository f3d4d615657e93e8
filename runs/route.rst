Partition layout runs
=====================

The partition is taken from its placed database to the final layout by ``make cts-chan``, ``grt-chan``,
``route-chan`` and ``finish-chan``, then ``views-chan``. Each stage reads the database of the one before
and writes its own (``4_cts``, ``5_1_grt``, ``5_route``, ``6_final``, each as ``.odb`` and ``.def``), so a
change reruns the flow from the stage that it touches. All runs are on the partition RTL of commit cff79b3,
with 8 threads. Figures are in :doc:`runs`, the sign-off reports in :doc:`signoff_ddc_chan`.

.. image:: ../doc/img/ddc_chan_routed.png

route-1: first clock tree and route
-----------------------------------

This run used the outline of 994.08 x 517.86 um. The scan enable is left free in every stage after
placement, so that the shift paths get hold repair. Timed that way, the placed database missed setup by
1.49 ns on the enable's own paths, through chains of small buffers that placement had left on a net that
was constant there::

   4.014 ^ scan_en (in)
   0.726    6.085 ^ rebuffer537/X (sg13g2_buf_1)
   0.820    6.905 ^ rebuffer538/X (sg13g2_buf_1)
   0.859    7.764 ^ rebuffer539/X (sg13g2_buf_1)
   0.529    8.293 ^ rebuffer540/X (sg13g2_buf_1)
   0.793    9.087 ^ rebuffer541/X (sg13g2_buf_1)
   9.151 ^ u_store.word_ahead[10]$_DFFE_PP_/SCE    -1.492 slack (VIOLATED)

``flow/scan_enable.tcl`` takes out the 299 cells of that tree and ties the 1,818 enable pins (1,707 flops
and 111 clock gates) to the port net, and ``repair_design`` builds a new tree of 292 buffers within the
fanout limit of 8. The worst enable path then met by 1.33 ns, and the design's worst slack was +0.810 ns.

The clock tree has clusters of 8 and a skew bound of 0.10 ns. Before hold repair, 210 endpoints missed hold
at the fast corner, the worst at the signature store's data inputs
(``u_store.u_ram.u_macro/A_DIN[56]``, -0.382 ns). Repair with a margin of 0.1 ns added 718 buffers (1.3%
of the area) and left +0.100 ns.

Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5. The first routes
overflowed by 1,702 tracks on 584 gcell edges, and three extra rounds brought that to 0, with the most
crowded 28.8 um square at 101% of its routing capacity. Every edge in the congestion report lay in the channel
between the two SRAMs' halos (about 60 um high, from y = 242 um), where the signature store's 64-bit
words fan out to their registers, and the placement picture shows the same band as the densest part. The
overflow was confined to that band and cleared in the router's own rounds, so floorplan and density were
kept. Detailed routing ended with no violation after six iterations, and the final layout met setup by
0.856 ns and hold by 0.090 ns on extracted wires.

route-2: the outline follows the top's area
--------------------------------------------

The outline is derived from both levels' synthesized cell areas. Commit cff79b3 raised the top's area
from 1,085,699 to 1,105,187 um\ :sup:`2`, and the rebuilt placement took the new outline of 1001.76 x
514.08 um. The channel between the SRAM halos narrowed from 61.9 to 58.2 um, the first routes overflowed by
1,891 tracks, and the router again cleared them (most crowded square at 99%). Detailed routing was clean.

The whole sign-off run (signoff-2) failed two checks that the layout flow could mend: 17 output ports met
registers or logic with no buffer (``flag_excess[0]`` and others), and ``scan_mode`` is an unread input.
The partition's resets arrive synchronized, so it has no reset bypass for ``scan_mode``, and the port
stays for the pin plan. It is now allowed, with that reason, in the sign-off configuration.

route-3: output buffers
-----------------------

``buffer_ports -outputs`` before the clock tree put a buffer on each of the 65 outputs. Sign-off (signoff-3)
then found four ring inputs (``ring_in[0]``, ``[1]``, ``[4]`` and ``[7]``) that met logic directly.

route-4: buffers on every port
------------------------------

``buffer_ports`` now buffers the 77 inputs as well. Each input then drives one buffer, so the diodes for
the top's wires fell from 196 to 170, and detailed routing cured 9 antenna violations with jumpers.
Sign-off (signoff-4) is open only on the items of the top's testbench.

=================================  ==========  ==========  ==========  ==========
Figure                             route-1     route-2     route-3     route-4
=================================  ==========  ==========  ==========  ==========
Outline (um)                       994 x 518   1002 x 514  1002 x 514  1002 x 514
Clock buffers (clk, ring_clk)      240, 28     250, 27     250, 27     251, 27
Hold buffers                       780         n/r         n/r         562
First-route overflow (tracks)      1,702       1,891       1,904       1,918
Router violations                  0           0           0           0
Flow setup slack, 6_final (ns)     +0.856      +0.874      +0.867      +0.834
Flow hold slack, 6_final (ns)      +0.090      +0.083      +0.089      +0.098
Sign-off setup slack (ns)          not run     +0.863      +0.846      +0.825
Sign-off hold slack (ns)           not run     +0.020      +0.019      +0.038
Sign-off port buffer misses        not run     17          4           0
=================================  ==========  ==========  ==========  ==========

The worst sign-off hold slack lies in shift mode at the fast corner, from the ring's committed copies to
the core's configuration registers (``u_regs.committed_margin`` to ``u_regs.cfg_margin``). The shift
constraints time both clocks as one 50 ns clock, while the flow repairs hold on the functional ones,
where that crossing has no hold check. In functional mode the worst hold slack at the fast corner is
+0.073 ns.

Power and static IR drop were not measured, since the sign-off workload fails in the top's testbench.

route-5: budgets by mode
------------------------

The partition was rebuilt from synthesis on commit 637b7b7 with the scan budgets of each mode (chain 0 at 75%
of the core period in functional mode, the ring chain at 24 ns, every port at 30 ns of the shift period) and
with ``scan_en`` timed in shift mode. Its timing views now keep the enable's setup and hold arcs against
``clk`` and ``ring_clk``, which the top's shift mode reads. Sign-off (signoff-7) passed every check but the
record of figures, since the setup slack fell from +0.825 ns to +0.560 ns, on the recovery paths from
``rst_n`` to the configuration registers, and the timed endpoints rose from 8,804 to 10,622 with the shift
mode's functional paths.

route-8 and route-9
-------------------

The whole runs of commits 6ffffad and 953774c from clean checkouts built the partition again with the shared
buffer-tree step of the clock tree stage, and both came out as route-5, with the same sign-off figures
(signoff-10 and signoff-11). route-9 is the partition of release 1.0.

route-10
--------

The whole run of commit 0a5dd5c from a clean checkout (release 1.1) built the partition again, from inputs that
had not changed since route-9; its ``6_final.def`` is route-9's byte for byte (sha256 7f9b46918b93...), and its
sign-off figures are route-9's (signoff-12). route-10 is the partition of release 1.1.
