Floorplan
=========

The die is a 4:3 rectangle that holds the top's logic, nine SRAMs, four copies of the partition and the
PLL keep-out. Its size follows from the measured cell area of both levels. ``scripts/outline.py`` derives
it, and the result is committed as ``flow/outline.tcl`` (with a JSON copy, ``flow/outline.json``), which
the layout scripts of both levels read. The outline is fixed, so a change of the RTL no longer moves the
partition's outline. ``make outline-check`` derives it again from the current cell areas and prints any
difference from the committed one.

Outline
-------

The partition's core is its free area at 54% utilization plus its two SRAMs:

.. math::

   A_{chan} = \frac{a_{chan}}{0.54} + A_{sig} + A_{hist}

where :math:`a_{chan}` is the synthesized cell area of the partition, :math:`A_{sig}` = 150,102 um\ :sup:`2`
(784.48 x 191.34 um) and :math:`A_{hist}` = 88,482 um\ :sup:`2` (402.61 x 219.77 um).

The top's core is its free area at 52% plus its SRAMs, the four partitions and the keep-out. With a die
of width :math:`W = 4H/3` and a keep-out square of :math:`H/3`:

.. math::

   \tfrac{4}{3}H^2 - \tfrac{1}{9}H^2 = \tfrac{11}{9}H^2 = \frac{a_{top}}{0.52} + 8A_{bank} + A_{event} + 4A_{chan}

with :math:`A_{bank}` = 96,267 um\ :sup:`2` (702.83 x 136.97 um) and :math:`A_{event}` = 150,650 um\ :sup:`2`
(685.49 x 219.77 um). :math:`H` is rounded up to whole rows (3.78 um) and :math:`W` to whole sites
(0.48 um).

The west column is one bank SRAM and its halo wide (722.88 um). The two partitions of a row abut east of
it, which sets the partition's width, and its height follows from :math:`A_{chan}`:

.. math::

   w_{chan} = \frac{W - 722.88}{2}, \qquad h_{chan} = \frac{A_{chan}}{w_{chan}}

The middle band is what the two rows leave, :math:`H - 2h_{chan}`. It must hold a bank tile with a
50 um channel and 20 um halos (363.94 um). Above the keep-out the column must hold three bank tiles with
70 um channels and 20 um gaps between tiles (1,071.82 um) and leave a foot for the sample pins and the
first rotation stages. ``outline.py`` stops when either does not fit.

Fixed outline
-------------

The committed outline comes from the synthesized cell areas of commit 2d0edb1, with the partition as a
black box at the top:

=====================================  ==========================================================
Quantity                               Value
=====================================  ==========================================================
:math:`a_{chan}`                       147,507.1 um\ :sup:`2`
:math:`a_{top}`                        1,105,187.3 um\ :sup:`2`
:math:`A_{chan}`                       147,507.1 / 0.54 + 150,102 + 88,482 = 511,745 um\ :sup:`2`
Top core, right-hand side              2,125,360 + 770,133 + 150,650 + 4 x 511,745 = 5,093,125 um\ :sup:`2`
:math:`H`                              sqrt(9/11 x 5,093,125) = 2,041.35 um, 541 rows: 2,044.98 um
:math:`W`                              4/3 x 2,044.98 = 2,726.64 um, 5,681 sites: 2,726.88 um
Keep-out                               2,044.98 / 3 = 681.66 um, 1,421 sites: 682.08 um
:math:`w_{chan}`                       (2,726.88 - 722.88) / 2 = 1,002.00 um, 2,087 sites: 1,001.76 um
:math:`h_{chan}`                       511,745 / 1,001.76 = 510.85 um, 136 rows: 514.08 um
Middle band                            2,044.98 - 2 x 514.08 = 1,016.82 um (a bank tile needs 363.94)
Column foot                            2,044.98 - 682.08 - 3 x 343.94 - 2 x 20 = 291.08 um
Partition free-area utilization        147,507.1 / (514,985 - 238,584) = 0.534
Top free-area utilization              1,105,187.3 / 2,130,460 = 0.519
=====================================  ==========================================================

These two utilizations are the starting utilizations of the specification, and the floorplan check
(``scripts/check_floorplan.py``) holds every placed or routed layout to them: its die must equal the outline
in ``flow/outline.json`` and the areas named there must fill the layout's free area to within 0.02 of 52%
and 54%. The outline is fixed, so later size fixes lower the utilization of the current cells; the check
prints that as a figure (top 0.462, partition 0.534 in releases 1.1 and 1.2) and does not judge it.

``outline.py`` still checks the first tiling, with three tiles in the column. The layout places the
tiles as a block of two by two instead (see Top), which takes 2 x 343.94 + 20 um above the keep-out and
its halos, so the block's upper halo ends at 1,429.96 um, under the band's top at 1,530.90 um.

Partition
---------

The signature store lies along the edge away from the band with its pins facing down into the logic,
and the histogram lies in the corner on the band side, flipped (FS) so that its pins face up. Both keep
2.4 um from the edge, so that their Metal5 straps stay inside. Between them runs the pixel pipeline,
from the input registers near the pins to the comparison against the store's read data.

All partition pins lie on the edge that faces the middle band, in the span from 722.88 um to 10 um short
of the corner. In the north row the band's bank tile covers the first 722.88 um of ``u_chan0``'s edge,
and the event buffer sits under ``u_chan1`` at the same offset, so that the one pin plan faces open band
in all four places. The pins take every track of Metal2 and Metal4.

The partition routes signals on Metal2 to Metal5. Its grid is Metal1 rails joined to TopMetal1 straps
(2.2 um wide, 75.6 um pitch), which are its supply pins, and Metal5 straps (2 um wide, 30 um pitch)
across each SRAM's upright Metal4 supply pins.

Partition clock tree and routing
--------------------------------

The trees of ``clk`` and ``ring_clk`` are built after placement with leaf clusters of at most 8 registers,
the cells' fanout limit, and a skew bound of 0.10 ns. The bound keeps the registers on port paths close to
the mean clock arrival that the port budgets count from, and the constraints are read again once the tree
stands, so that the budgets take that arrival. Before the tree every port gets a buffer, and ``scan_en``
gets a buffer tree of its own within the fanout limit. Hold is repaired at the fast corner to a margin of
0.1 ns, which the SRAMs' address and data inputs need.

The partition's abstract carries no antenna areas, so the top's wires into an input would be judged
without the gates behind it. A diode (``sg13g2_antennanp``) therefore stands at each input pin and beside
each gate that an input drives. Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5. The most crowded region is the channel between the two SRAMs' halos, where the signature
store's words meet their registers. Fill cells without decap cells go in before detailed routing, which
keeps to Metal2 to Metal5 with Metal1 for pin access.

Top
---

==============================  =========================================================================
Region                          Contents
==============================  =========================================================================
PLL keep-out                    lower-left square of :math:`H/3`: no cells, rows, wires or straps on any layer
Bank block, on the keep-out     four bank tiles, two by two: banks 0 and 1 in the west column, banks 2
                                and 3 in the band against it; each tile an upper SRAM N, a 70 um channel
                                and a lower SRAM FS, the channels of a row at one height
West column, above the block    sample pins, core clock and reset on the west edge, input registers and
                                first rotation stages
North row                       ``u_chan0``, ``u_chan1`` in N, abutted, pins facing south
South row                       ``u_chan2``, ``u_chan3`` in FS, abutted, pins facing north
Middle band                     rest of the rotation, arbitration, bank logic, sweep and relay registers
Middle band, under u_chan1      event buffer (N)
Middle band, east end           merge, event FIFO logic, ring node; event, uplink and ring pins on the
                                east edge
Strip south of the column       scan pins between the keep-out and ``u_chan2``, with no logic above their
                                port buffers (a hard placement blockage from 40 um up)
Strip under the block           no logic (a hard placement blockage between the lower SRAMs' halo and
                                ``u_chan2``)
==============================  =========================================================================

The bank SRAMs block Metal1 to Metal4, so over them a wire can run upright only on TopMetal1, whose
tracks are 2.28 um apart while a wire and its spacing take 3.28 um. A bank tile beside ``u_chan0`` has
its channel closed to the east by the partition, and the first route of the top with three tiles in the
column sent that bank's wires down over the other banks' SRAMs, where the global router was left with
4,181 tracks of overflow. In the block every channel opens east into the band, and wires into the
SRAMs run along the channels and over the SRAMs on Metal5. The channels carry a soft placement
blockage, so that the rotation's logic, which the placer had spread into them, stays out and the repair
buffers can still go in. The bank tiles and the event buffer keep the pin spans of the partitions open:
the block ends at 1,445.71 um, where ``u_chan0``'s pins begin at 1,445.76 um.

The strip under the block is closed to placement. It is a dead end behind the lower SRAMs, so the placer
filled it with the registers of banks 0 and 2, whose wires then crossed those SRAMs to the pins in the
channels, and global routing overflowed there (top-5, in Top layout runs, Congestion under the bank block).
To make up part of its rows, those that the partitions' halos cut along edges without pins are put back:
along ``u_chan0``'s west edge and along the band edges of ``u_chan1`` and ``u_chan3`` west of their pin
spans, all but the row against the edge, whose rail no TopMetal1 strap reaches. The rows along
``u_chan0``'s west edge stop 1.44 um short of it, since their Metal1 rails would touch the partition's blocked
Metal1. The strip between the block and ``u_chan0`` keeps its halo, since it is the only route below
``u_chan0`` between the column and the band, and global placement fills it to 30% of its rows, since the
arbiter's and banks' registers placed there overflowed that route (top-16 to top-20). The column above the
block is open to global placement at 92% of its rows, which keeps it at the cell area it held with the strip
open, and the band takes the rest.

The keep-out is a hard placement blockage with an obstruction on every routing layer, and rows that
reach into it are cut back to its east side.

The top routes signals up to TopMetal1. Its grid is Metal1 rails, TopMetal1 straps outside the
partitions and TopMetal2 straps (4 um wide, 75.6 um pitch) across the whole die. Metal5 straps cross the
bank and event buffer SRAMs, and each partition's TopMetal1 straps are joined from the TopMetal2 straps
above them. The supply pins are the TopMetal2 strap ends on the east and west edges, 6 um long.

Pins
----

The signal ports of both levels are placed from committed pin plans, ``flow/pins/ddc_chan.pins`` for the
partition (147 ports) and ``flow/pins/ddc_top.pins`` for the top (251 ports), and no longer from the netlist.
Each plan lists every port with its layer, its shape and its location in database units. Both plans were
extracted by ``scripts/pin_plan_extract.py`` from the routed layouts of release 1.5 (commit 20916fc), so the
pins keep the edges, layers, shapes and positions that release 1.5 handed off, and one partition abstract
still serves all four instances. The floorplan places each port with ``place_pin`` as a fixed pin, and it
stops with an error on a port that has no entry, an entry that names no port, or a pin whose shape differs
from its entry. The supply pins are not in the plans, because the power grid draws them.

A pin is moved by editing its plan, which redoes placement. The pin check (``make pins-chan`` and
``make pins-top``) holds the routed layouts and the partition's abstract to the plans, and CI holds the
placed partition to its plan. The Pin plan document lists the positions by edge.

Top clock trees, routing and repairs
------------------------------------

The trees of ``clk``, ``ring_clk`` and ``up_clk`` are built with leaf clusters of at most 8 sinks and a skew
bound of 0.15 ns. The tree builder takes each partition's clock tree delay from its view, so a partition's
clock pin is reached about 0.8 ns (slow corner) before the top's registers, and the bank SRAMs' clock pins
come out with the registers. Setup is repaired with 0.25 ns in hand up to global routing, and hold at the
fast corner with 0.1 ns, which the SRAMs' inputs need. Before the trees every port gets a buffer and
``scan_en`` a buffer tree of its own.

A diode (``sg13g2_antennanp``) stands just outside each partition input and beside each top gate that a
partition output drives, besides those at the top's own inputs. Global routing holds back 65% of Metal2,
50% of Metal3, 15% of Metal4 and Metal5 and 30% of TopMetal1, since a TopMetal1 wire and its spacing take
3.28 um of its 2.28 um track pitch. Fill cells without decap cells go in before detailed routing, which
runs on Metal2 to TopMetal1.

A last stage on the routed layout (``make eco-top``) times both modes on extracted wires, repairs setup
with 0.6 ns in hand, because sign-off extracts the slow corner at 1.12 times the nominal RC and a 2 mm wire
lost 0.37 ns to that (top-26) and a path of slow edges 0.45 ns (top-34), and hold with 0.1 ns, routes the
changed nets again and fills the rows anew. Before the timing repairs it holds every edge to 1 ns, with 30% in
hand, since slow edges lose the most to the wider RC.
Before the repairs it puts two delay cells before each partition's ``scan_en``, so that the enable reaches
the partitions no earlier than their registers' clock, as their shift budget asks.

The buffer trees that placement's repairs leave on ``scan_en`` and, at the top, on the three synchronized resets
are taken out before the clock tree stage's repair_design. ``scan_en`` is then built again by repair_design. The
repairs build reset trees as chains of small buffers with a few loads each (up to 39 deep in release 1.2), so the
resets take trees of their own, designed from the placed loads and held against the repairs
(``flow/reset_tree.tcl``). The partitions' core reset pins take a trunk of ``sg13g2_buf_8`` repeaters, placed
every 400 um from the scan bypass multiplexer along its row to each pin's column and then to the pin (top-30).
The other loads of each reset, the partitions' ring reset pins among them, are split in halves across the longer
side of their bounding box until each group holds at most eight, the cells' fanout limit, and each group gets a
buffer at its centre, the smallest of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose estimated load (pins and
0.173 fF/um of star wire) stays within an eighth of its capacitance limit. A group that no cell takes within
that is split again, and a partition pin counts twice, since a diode joins it later. The buffers are grouped the
same way level by level up to one root, which the multiplexer reaches through ``sg13g2_buf_8`` repeaters every
400 um, the first beside the multiplexer. Every constant input of the top's SRAMs then takes a tie cell of its own
beside the pin (``flow/macro_ties.tcl``), since the repairs had hung them on buffer trees behind one tie cell,
which ran over the SRAM row below the column and broke an SRAM pin's slew limit at sign-off (top-32, top-33).
Each port's net that drives one buffer after ``buffer_ports`` is then held against the repairs, so that no
register or gate is moved onto a port's wire.

Scan
----

Every flop is swapped to its scan twin after the floorplan, under the same name, and the clock gates
that synthesis inferred get ``scan_en`` on their test enable. After the first global placement the flops
of each clock domain are ordered in 20 um stripes of alternating direction and shared among the chains of
that clock, each flop to the chain that is shortest so far, counting the partition chains that a chain runs
through first. The order is cut into one piece a chain, and the pieces go from the bottom up to the chains in
the order of their entry points' heights (a partition's ``scan_out[0]`` or the scan input pin). A piece behind a
partition starts at its end nearer the partition's pin. Each chain ends on a buffer that drives the scan output
in place of the RTL's constant or the partition's output.

=====  ================================================  =========  ==========================================
Chain  Flops                                             Clock      Stitched
=====  ================================================  =========  ==========================================
0-3    partition ``K`` core, then the top's core flops   clk        in each partition, chain 0, then at the
                                                                    top behind ``u_chanK/scan_out[0]``
4      the other core flops of the top                   clk        at the top
5      the top's ring flops                              ring_clk   at the top
6      partition ring flops                              ring_clk   in each partition (chain 1), daisy-chained
                                                                    by the RTL
7      the top's uplink flops                            up_clk     at the top
=====  ================================================  =========  ==========================================

The specification gives the chain lengths (Scan test, Chains). No chain crosses a clock domain, so none needs a
lockup latch, and no chain ends on a synchronizer's first stage. The layout log records each chain with its parts
and its length, which the scan shift check expects.

The spare flops (see Spare cells) are placed after the stitch and stay plain ``sg13g2_dfrbp_1`` on no chain.

Memory paths
------------

The SRAMs set the floor of the core period. Their slow-corner Liberty (1.08 V, 125 C) gives these clock-to-output
times at the smallest clock slew and load, and sign-off adds the 5% late derate (``make sram-timing``). A read into
one scan flop also needs that flop's setup on D (0.342 ns for ``sg13g2_sdfrbpq_1`` at the fastest slews) and the
setup uncertainty.

===========================  ==========  ===========  =========  ==============================  ===========
Macro                        Read clock  Clock to Q   Derated    Period with no wire or skew     Left at 7.69
===========================  ==========  ===========  =========  ==============================  ===========
2P 256x32 (bins, top)        ``clk``     5.25 ns      5.52 ns    6.11 ns                         1.58 ns
2P 512x16 (histogram)        ``clk``     6.36 ns      6.68 ns    7.27 ns                         0.42 ns
1P 512x64 (reference store)  ``clk``     6.42 ns      6.74 ns    7.33 ns                         0.36 ns
2P 512x32 (event buffer)     ``up_clk``  6.56 ns      6.88 ns    7.53 ns (0.3 ns uncertainty)    2.47 ns of 10
===========================  ==========  ===========  =========  ==============================  ===========

The fastest core period that the memories allow is therefore 7.33 ns, set by the reference store, with nothing
left for wire or clock skew; the histogram allows 7.27 ns. At 7.69 ns these two reads keep 0.36 and 0.42 ns for
the wire from the macro's pins to the flop, a flop's setup above the fastest slew, and the clock arriving at the
flop earlier than at the macro. The event buffer is read on the 10 ns uplink clock and is far from its floor. The
inputs' setup times, by contrast, are small: address, data and byte mask need between -0.9 and -0.3 ns (they may
change after the edge), and the enables between 0.25 and 0.74 ns, depending on the slews.

Each read is taken into a register with as little logic before it as the RTL allows, and each write comes from
registers with the logic below:

=======================  ========================================================  =========================================
Macro and port           Read side, macro to first flop                            Write side, last flop to macro
=======================  ========================================================  =========================================
bins, port A (read)      ``A_DOUT``, a buffer, the read-data register ``rdata_q``  ``port_a_en`` and the sweep or arbiter
                                                                                   address registers, a few gates
bins, port B (write)     none                                                      read-data register, address compare,
                                                                                   forward mux and 15-bit add into
                                                                                   ``B_DIN`` (31 to 42 cells)
reference store, port A  ``A_DOUT``, the hold multiplexer of ``word_self`` (an     stage 6 registers of the pixel pipeline
                         AOI and an inverter), ``word_self``                       into ``A_DIN`` (about 19 cells)
histogram, port A        ``A_DOUT`` straight into ``read_data``                    the engine's address and the sector shift
                                                                                   into ``A_ADDR`` (about 13 cells)
histogram, port B        none                                                      the update's match and forward logic and
                                                                                   the increment into ``B_DIN`` (about 21)
event buffer, port A     none                                                      the merge's entry count and word select
                                                                                   into ``A_DIN`` (about 27 cells)
event buffer, port B     ``B_DOUT``, a buffer, ``data_q`` (``up_clk``)              ``read_hold`` into ``B_MEN``
=======================  ========================================================  =========================================

The cell counts are those of each port's worst path on release 1.7's routed layouts (``make memory-paths-chan
memory-paths-top``). The reference store's read is the only one with gates before its first flop, since
``word_self`` holds its value while no reference is read. It is the partition's worst path at every stage of
release 1.7 (see ``runs/grade_130.rst``).

Macro clock latency
~~~~~~~~~~~~~~~~~~~

The clock trees clock every SRAM with its own level's registers. No macro is clocked early on purpose, because a
read that starts earlier ends earlier only by what its write side and its address registers can give up, and every
read path above closes with the tree as built. The table gives, for each SRAM, its clock pin's arrival at the slow corner against the mean arrival at the level's
flops (0.935 ns in the partition and 1.850 ns at the top, nearly all of them on ``clk``), and the worst read and
write slack of its ports, on release 1.7's routed layouts with the flow's own extraction (route-18 and top-47,
``make memory-paths-chan memory-paths-top``). A macro clocked early gains that time on its read and loses it on
its write and address paths, and one clocked late the reverse.

====================================  ==============  =================  ================  ======================
Macros                                Clock pin (ns)  Against the flops  Read slack (ns)   Write slack (ns)
====================================  ==============  =================  ================  ======================
reference store, port A (partition)   0.906           0.029 early        +0.125            +1.846
histogram, ports A and B (partition)  0.905           0.030 early        +0.380 (A)        +1.675 (B), +2.960 (A)
bins, eight macros, ports A and B     1.884 to 1.956  0.03 to 0.11 late  +0.503 to +0.959  +0.774 to +1.154 (B)
event buffer, port A (``clk``)        1.876           0.025 late         none              +1.683
event buffer, port B (``up_clk``)     0.927           on ``up_clk``      +1.477            +5.715
====================================  ==============  =================  ================  ======================

In the partition both macros are clocked 30 ps early, which the reads take and the writes, with 1.7 ns and more,
do not miss. At the top the bank macros are clocked up to 0.11 ns late, which costs their reads that much and
leaves them +0.50 ns, and gives the read-modify-write into port B that much more. The tree builder takes the
partition's clock pin about 0.8 ns before the top's registers, from the latency in the partition's view, so the
partition's own macros and registers meet the top's at the same time. The tightest memory path of the design is
the reference store's read into ``word_self``, +0.125 ns here and +0.109 ns at sign-off (signoff-29). An earlier
clock at the reference store would help it only by as much as its write path, with +1.8 ns, and its address
registers could give up; the tree was left as built, since the path closes.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fix found after tape-out costs metal masks only. The top's
clusters lie outside the partitions and the partitions' own lie over their logic. The first such change
planned is in the top's position queue (``u_bins.u_sweep.u_pos_queue``), a few gates rerouted on Metal1 to
Metal3 with the top's spares.

A spare set must serve three kinds of change:

* a few gates of new logic in any unit, such as a missed condition or a corrected compare,
* an inverted or an added term in an existing expression, which takes an inverter, a NAND2/NOR2 or an
  AOI/OAI gate inserted in one net,
* a register's reset value. Every flop of the kit resets to 0, so a register that must reset to 1 stores its
  complement, with a spare inverter before D and one after Q. A new register takes a spare flop.

A constant input that the change needs comes from a spare tie cell.

Reach
~~~~~

The spare gate stands away from the logic that it changes, so a changed net runs out to the cluster and back,
two wires of length :math:`L` on the lower metals. The reach is the longest :math:`L` at which a typical path
still meets the period at the slow corner. Each wire is timed from the slow Liberty tables of its driver at a
load of the wire and one input (2.8 fF), plus its Elmore delay :math:`rL(cL/2 + C_{in})`. The wire takes the
higher resistance of Metal2 and the higher capacitance of Metal3 from the platform's RC settings, both raised
by the 1.12 that sign-off's slow extraction applies.

=====================================  ===================================================================
Quantity                               Value
=====================================  ===================================================================
NAND2 drive, ``sg13g2_nand2_1``        6.8 kOhm falling, 4.3 kOhm rising (delay slope from 23 to 108 fF)
Buffer drive, ``sg13g2_buf_4``         1.1 kOhm rising, 0.9 kOhm falling (from 94 to 432 fF)
Metal2 resistance                      2.54 Ohm/um, 2.84 at sign-off
Metal3 capacitance                     0.183 fF/um, 0.205 at sign-off
Endpoint setup slack, lower decile     1.58 ns in the partition (route-15), 1.72 ns at the top (top-43)
Budget of the change                   1.58 - 0.6 = 1.0 ns
Reach, NAND2 on both wires             226 um (0.90 ns added at 200 um, 1.10 ns at 250 um)
Reach, ``sg13g2_buf_4`` on the return  323 um (0.94 ns added at 300 um, 1.07 ns at 350 um)
Lower decile at 7.69 ns (release 1.7)  1.377 ns in the partition (route-18), 1.376 ns at the top (top-47)
Budget at 7.69 ns                      1.377 - 0.6 = 0.78 ns
Reach at 7.69 ns, NAND2                170 um, ``sg13g2_buf_4`` on the return 238 um
=====================================  ===================================================================

The lower decile of the endpoint slacks is taken as a typical path, so that nine endpoints in ten can take a
change. The slacks were read from the release layouts on the flow's own extraction, in functional mode. The change
keeps the 0.6 ns that the top's routed repairs keep for sign-off's wider RC range, so it may add 1.0 ns. The
driver of the changed net is taken as a NAND2 of the smallest size, and the spare gate too. The reach is
therefore 226 um, and a spare ``sg13g2_buf_4`` on the return wire stretches it to 323 um.

At the 130 MHz grade the lower decile falls by 0.2 to 0.35 ns (``make endpoints-chan endpoints-top
STAGE=6_final`` and ``STAGE=6_1_eco`` with ``ENDPOINTS_MARGIN=100``, which list every endpoint), so a change may add
0.78 ns. The added delay above grows by about 4 ps per um of NAND2 wire and 2.6 ps per um with a ``sg13g2_buf_4``
on the return, so the reach falls to 170 um, and to 238 um with the buffer; both are extrapolated from the same
points, not timed again. The pitches of 125 um in the partition and 160 um at the top stay below 170 um, so the
spare plan holds at 7.69 ns, with 10 um to spare at the top. A change far from the square's centre at the top
should take a buffer on its return wire.

Spacing, mix and count
~~~~~~~~~~~~~~~~~~~~~~

Each square of a grid over the level's core takes one cluster, at the fitting place nearest the square's
centre. A cell of logic then lies at most one pitch (Manhattan) from its square's cluster. The pitch stays
below the reach, which leaves room for clusters that the halos and blockages push off centre and for squares
with no fitting place, and the area rule below sets it at 125 um in the partition and 160 um at the top.

======================================  ======  ====================================================
Cell                                    Count   Use
======================================  ======  ====================================================
``sg13g2_inv_1``                        2       inverted term, or a register's complement at D and Q
``sg13g2_inv_4``, ``sg13g2_buf_4``      1 each  driving a long return wire or a larger load
``sg13g2_buf_1``                        1       delay or isolation in a changed net
``sg13g2_nand2_1``, ``sg13g2_nor2_1``   2 each  added terms
``sg13g2_nand3_1``, ``sg13g2_nor3_1``   1 each  wider terms
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``  1 each  a term added to an existing AND or OR
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``   1 each  compares and conditional inversion
``sg13g2_mux2_1``                       1       a select between an old and a new value
``sg13g2_dfrbp_1``                      1       a new register
``sg13g2_tielo``                        5       spare inputs low, constants for a change
``sg13g2_tiehi``                        1       the flop's reset high, constants for a change
======================================  ======  ====================================================

A cluster holds 23 cells in four rows of 21.12 um. Every input is tied, and the ties keep within the
Liberty fanout limit of 8, so 34 low inputs take five ``sg13g2_tielo``. Clock and D of the flop are tied low
and its reset high. Outputs are left open.

A spare flop is the costly part of a change. Its clock pin joins a leaf net of a built clock tree, which moves
that leaf's skew and load, and a leaf that already drives eight sinks exceeds the fanout limit, so the flop
goes on a leaf with fewer or takes a spare ``sg13g2_buf_4`` as a new leaf. The change must then be timed again
for setup and hold at both corners. The flop is on no scan chain, so the new register is not tested by scan,
and its reset pin joins a reset net that the flow holds against repair at the top.

=================================  ====================  ======================
Figure                             ``ddc_chan``          ``ddc_top``
=================================  ====================  ======================
Pitch                              125 um                160 um
Clusters                           20                    74
Spare cells                        460                   1,702
Spare area                         5,044 um\ :sup:`2`    18,663 um\ :sup:`2`
Standard-cell area, fill left out  202,090 um\ :sup:`2`  1,367,697 um\ :sup:`2`
Share of the standard-cell area    2.5%                  1.4%
Leakage, slow corner (Liberty)     252 nW                934 nW
Leakage, typical corner (Liberty)  62 nW                 231 nW
=================================  ====================  ======================

The partition's areas are those of its routed layout in route-16, the top's those of its placed layout in
top-45. A cluster takes 252.2 um\ :sup:`2`, with a leakage of 12.6 nW at the slow corner and 3.1 nW at the
typical one from the Liberty files. The usual share of spares is 1 to 3% of a level's standard-cell area. In
the partition's sign-off power run (signoff-23, workload, typical corner) the spares leak 56 nW, 1.8% of the
partition's 3.06 uW of leakage and under 0.001% of its 6.94 mW.

In top-45 the position queue's 129 cells lie in a box of 140 x 144 um in the middle band. None of them is more
than 155 um from the nearest cluster, and seven clusters lie within the reach of at least one of them.
Release 1.6 (route-17 and top-46, with the pin plans) has the same clusters and counts, and its standard cells take
204,492 and 1,365,160 um\ :sup:`2` at sign-off (signoff-26, signoff-top-27). Release 1.6.1's change used eight spares
of clusters ``x13y7`` and ``x13y8``, 52 to 146 um from the cells that they connect to.

Insertion
~~~~~~~~~

``flow/spares.tcl`` runs in the place stage after the first global placement and the scan stitch, so the
stitch never sees a spare flop, and the scan swap in the floorplan stage has already passed. A cluster fits
where all four of its rows lie in placement rows and clear of every macro and partition with its 20 um halo and
of every placement blockage, the PLL keep-out and the bank channels among them. Of the top's density caps for
global placement, the column's (92%) admits spares, while the strip between the bank block and ``u_chan0``,
filled to 30% to keep it for routing, takes none. The number of clusters must equal the level's setting, or the
stage stops. The clusters are held in place through the incremental global placement and legalized with the
rest by the detailed placement.

Every spare instance is named ``spare_<cluster>_<cell>_<index>``, where the cluster is its grid square
(``x3y1``), and every tie net ``spare_<cluster>_tielo_<index>_net`` or ``..._tiehi_...``. Gates and tie cells are
set dont_touch at once. The flops are set dont_touch only after the clock tree, since the tree builder
stops on a dont_touch register. The cleanup of unloaded buffers after the top's SRAM ties leaves
dont_touch cells alone, so the spare buffers and inverters stay.

The gating report wants a reason for every register on a tied clock, and the reasons list names the spare
flops at both levels. The floorplan check takes the spare flops out of the scan count and fails unless each
has its clock and D on a spare ``sg13g2_tielo`` and its reset on a spare ``sg13g2_tiehi``, and unless every
spare tie cell drives at most eight pins.

Spare cell runs
~~~~~~~~~~~~~~~

route-16 is the partition with its spares, signed off by signoff-23 (SIGNOFF PASS). Its first sign-off run,
signoff-22, passed every check but the record of release 1.5's figures, which the spares' 2.4% of cell area
had moved beyond the 2% it allows. signoff-23 recorded the new figures. top-44 was the first top with spares
(78 clusters, with spares in the strip between the bank block and ``u_chan0``) and top-45 the second (74
clusters, the strip kept clear). Both tops were synthesized again against route-16's views. The release
figures are those of route-15 and top-43, read from their stage logs. Slacks are in ns, the setup slack at the
slow corner and the hold slack at the fast one, on the flow's own parasitics.

==========================  ===============  ===============  ===============  ===============  ===============
Stage                       route-15         route-16         top-43           top-44           top-45
==========================  ===============  ===============  ===============  ===============  ===============
Placement, setup            +0.803           +0.819           +0.964           +0.703           +0.858
Clock tree, setup / hold    +0.254 / +0.101  +0.262 / +0.101  +0.323 / +0.100  +0.272 / +0.100  +0.203 / +0.100
Global route, setup         +0.241           +0.371           +0.721           +0.750           +0.692
Final, setup / hold         +0.239 / +0.101  +0.371 / +0.094  +0.662 / +0.061  +0.761 / +0.125  +0.792 / +0.100
Overflow (tracks)           2                0                102              525              825
Router DRC markers          0                0                0                0                0
Sign-off, setup / hold      +0.681 / +0.075  +0.702 / +0.066  +0.328 / +0.051  n/r              +0.749 / +0.057
==========================  ===============  ===============  ===============  ===============  ===============

The final stage is ``6_final`` in the partition and ``6_1_eco`` at the top. The top's global routing overflow
rose from 102 to 525 and 825 tracks. Its worst edges lie between 600 and 900 um across and 1,200 and 1,500 um
up, at the foot of the column and the strip beside it, and only seven (top-44) and four (top-45) of them carry
a spare net. Keeping the strip clear of spares did not lower the overflow, and the rise is not yet separated
from the new synthesis. Both tops still routed without a DRC marker. The top's sign-off figures for top-45 come from signoff-top-23,
which ran the slack and electrical checks alone and passed both. The top's whole sign-off has not been run
with spares.

Figures
-------

These figures come from ``make place-top`` on the RTL of commit b2b0b8b, the first at which the top
synthesized. They are estimates on placement parasitics with ideal clocks, before clock tree synthesis
and routing.

=====================================  =====================  =====================
Figure                                 ``ddc_chan``           ``ddc_top``
=====================================  =====================  =====================
Cells after synthesis                  8,153                  65,152
Logic cells (buffers and ties aside)   7,965                  62,400
Flops                                  1,707                  11,982
Cell area after synthesis              147,507 um\ :sup:`2`   1,085,699 um\ :sup:`2`
Outline                                994.08 x 517.86 um     2711.52 x 2033.64 um
Free-area utilization                  0.534                  0.523
Worst setup slack, slow corner         +0.81 ns               +0.67 ns
=====================================  =====================  =====================

The keep-out is 678.24 um square, the middle band 997.92 um high against the 363.94 um that its bank
tile needs, and the west column leaves 283.58 um above the keep-out for the sample pins and the first
rotation stages. The outline used the top's area from a synthesis with the partition as a black box
(1,083,656 um\ :sup:`2`).

The top's cell count was 3.4 times the first estimate of 19,000, so the die is larger than the plan's
2.6 x 1.95 mm and the partitions flatter. The planned sizes were then corrected to this synthesis (see the
specification, Size). The figures above are those of the outline's synthesis, and the present design has
fewer cells in the same outline (``runs/sizing.rst``).
