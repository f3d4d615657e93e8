Metal-only changes on the routed top
====================================

A metal-only change connects cells that are already placed, such as spare cells, into the logic of a routed
top, and routes only the nets that it touches, on Metal1 to Metal3. No cell is added, removed, moved or
resized, every other wire stays as it was, and no shape from Via3 up changes, so those masks are reused. The stage runs on the
final top's DEF (``6_1_eco.def``) and writes ``6_2_NAME.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` beside
it.

The stage
---------

A change named NAME lists its edits in ``eco/NAME/edits.tsv``, one a line, with tabs between the fields:

=============================  ==================================================================
Line                           Effect
=============================  ==================================================================
``connect INST PIN NET``       moves the pin onto the net, which is made if it does not exist
``disconnect INST PIN``        leaves the pin on no net
=============================  ==================================================================

Empty lines and lines that start with ``#`` are skipped, and any other line stops the stage. A touched net
is one that gains or loses a pin. The stage applies one of two rules to each:

=======================================  ==============================================================
Touched net                              Rule
=======================================  ==============================================================
new, or wired only on Metal1 to Metal3   its wiring is removed and the net is routed again whole
wired above Metal3 in the base           keeps its base wiring; pruned for each pin that it loses, and
                                         given a branch on Metal1 to Metal3 for the pins that it gains
=======================================  ==============================================================

A kept net is pruned by walking from the lost pin's vias along the wiring and removing each via, segment or
patch that has become a dead end, until a kept pin or a junction is reached. The stage stops, naming the net,
where this would remove a shape above Metal3, where the remaining wiring still reaches the lost pin, or where
the kept pins are no longer in one piece. The change must then take its load from another point. The new
pins of a kept net are routed together with one of its kept pins, the anchor, which is the kept pin nearest
the first new pin, so the branch runs from the new pins to the anchor and joins the base wiring there.

``make eco-metal ECO=NAME`` runs these steps, each of which stops the stage where it fails:

#. ``scripts/eco_prune.py`` reads the base DEF, the edits and the cells' LEF, sorts the touched nets by the
   rules above, prunes the kept nets that lose pins, and writes the pruned DEF and the kept nets with their
   anchors.
#. ``flow/eco_metal.tcl`` reads the pruned DEF and applies the edits. Nets routed again lose their wiring.
   Every untouched net is made special with its shapes as special wires. A kept net's wiring becomes
   special wiring of its own net, without its Metal1 shapes and Via1 cuts, which keep the router from its
   pins (``tools/README.rst``). A kept net without new pins is then held like an untouched net. On a kept net
   with new pins, every pin but the new ones and the anchor is taken off for routing and put back before the
   DEF is written. The touched nets are routed with Metal3 as the top layer. The router must leave no
   violation, and no routed wire may reach Via3.
#. ``scripts/eco_splice.py`` replaces the entries of the nets routed again by the routed ones. A kept net
   takes its pins from the routing session, and its wiring is the pruned base wiring followed by the
   branch, less the branch's copy of the anchor's via.
#. ``flow/eco_metal_finish.tcl`` reads the spliced DEF, runs the antenna check, the design rule check and
   the wiring check (opens, dead ends and rings) over the whole layout, and writes the layout files and the
   extraction.
#. ``scripts/eco_compare.py`` fails unless everything outside the NETS section of the result (rows, tracks,
   components, pins, supply nets) and every net that was not touched is the same text as in the base DEF.
   Every wire and via of a touched net that uses a layer from Via3 up must be the same as in the base, and
   a kept net whose pins include all of its base pins must keep every shape of its base wiring.
#. ``scripts/gds_merge.py`` makes the GDS as for the top's ``final.gds``.

``make eco-xor ECO=NAME`` then compares the GDS with the base's (``scripts/gds_xor.py``), layer by layer over
the flattened top cells, and fails where a layer other than those five differs. Where only the top cells
differ, which is the case when the cell, SRAM and partition layouts are unchanged, it XORs every layer within
the boxes of the differing shapes and instances alone. Otherwise it XORs the whole layout in tiles.

The comparison, the pruning and the XOR are run on small inputs that must fail them by ``make eco-cases``
(in CI): a held net's wire, a new Metal4 via on a touched net, a kept net that only gains pins but lost a
base via, and a moved cell in copies of a small DEF, a lost pin whose wiring runs through Metal4 in
``tests/cases/eco_metal/prune.def``, and a Metal4 wire changed in a cell and in the top cell of a small GDS.
The same target prunes a lost pin of ``prune.def`` that is reached on Metal1 and Metal2 alone and expects
three statements removed. ``make eco-stage-cases`` runs the stage on the built top with a disconnected pin
of ``_016038_`` whose wiring runs through Metal4, an edit list with a line that it cannot read, a spliced DEF
in which a Metal3 wire shorts two nets, and one in which a gate is left on 800 um of Metal3 without its
driver. Each failed with its own messages at commit 5c71d7a.

Run metal-1
-----------

metal-1 is ``make eco-demo`` on release 1.5's routed top (top-43) at commit 0c4357d, on 4 threads. It applies
``tests/cases/eco_metal/edits.tsv``, which has no logical purpose: it moves pin B of ``_040181_`` (a
``nand2_1``) onto net ``_002242_`` about 15 um away, moves pin B1 of ``_040264_`` onto net ``_002231_`` about
35 um away, and disconnects pin A1 of ``_040537_``. Five nets are touched. Three are left with one pin and
no wiring, and two were routed again.

=================================================  ===========================================
Check                                              metal-1
=================================================  ===========================================
router's violations (touched nets)                 0
antenna check, whole layout                        0 nets
design rule check, whole layout                    0 violations
wiring check, whole layout                         0 faults
layers of the touched nets                         Metal1, Via1, Metal2, Via2, Metal3
held nets the same as in the base DEF              71,871 of 71,871
outside NETS (placement, pins, supply nets)        the same as in the base DEF
GDS layers that differ (of 40)                     Metal2, Via1, Via2, Metal3 (allowed)
GDS layers from Via3 up                            equal
=================================================  ===========================================

The lines of the comparison and of the XOR::

   held nets: 71871, 71871 the same as in the base
   touched nets: 5, on Metal1, Metal2, Metal3, Via1, Via2
   PASS placement, pins, supplies and held nets unchanged; touched nets on allowed layers
   10/0     Metal2.drawing              11.7589  differs, allowed
   19/0     Via1.drawing                 0.1444  differs, allowed
   29/0     Via2.drawing                 0.3971  differs, allowed
   30/0     Metal3.drawing               6.9140  differs, allowed
   40 layers, 13.8 s, 3 changed areas of 19.6 um2
   PASS only allowed layers differ

``make eco-demo eco-cases`` took 76 s. Detailed routing took 13.5 s, the design rule check of the whole
layout 2.3 s and the XOR 13.8 s. The stage's DEF was the same file in all four runs of the stage (sha256
6ab863a97751...), three of them before the antenna check was added. The XOR of the whole layout in tiles of
200 um (``--whole``) gave the same table in 399 s on 4 threads, at a peak of 0.7 GB, on the first run's GDS.

The sign-off command's frozen check was run once on the second run's result with a configuration kept outside the
repository, since the change has no logical purpose: the top's configuration with a ``[frozen]`` table whose
start is ``6_1_eco.def``, keeping ``base_layers``, ``pins``, ``outline`` and ``clock_tree``, with the layers
Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1 and TopVia2, and ``-D layout=6_2_demo``. It gave
``PASS frozen 12 of 12 items passed, 174 s`` with cells_added, cells_removed, cells_resized and cells_moved at 0
and nets_rerouted at 5.

Run metal-2
-----------

metal-2 is the second half of ``make eco-demo`` on the same top at commit 5c71d7a, on 4 threads. It applies
``tests/cases/eco_metal/edits_branch.tsv``, which again has no logical purpose. Besides the three edits of
metal-1, it moves pin A of ``_054019_`` (an ``inv_1``) onto ``_016038_``, about 17 um from that net's
wiring, and moves pin A1 of ``_057616_`` (an ``o21ai_1``) off ``_003530_`` onto ``_016038_``, about 6 um
away. Both nets carry Metal4 in the base. Eight nets are touched:

=====================  ===================================  =============================================
Net                    Base wiring                          Rule
=====================  ===================================  =============================================
``_016038_``           8 pins, Metal1 to Metal4              kept, gains 2 pins, anchor ``_053981_`` Y
``_003530_``           5 pins, Metal1 to Metal4              kept, loses ``_057616_`` A1, 6 statements pruned
``_002242_``           Metal1 to Metal3                      routed again
``_002231_``           Metal1 to Metal3                      routed again
four others            left with one pin                     wiring removed
=====================  ===================================  =============================================

The pruning of ``_003530_`` removed the Via1 on the lost pin, a Metal2 wire, a Via2 and three Metal3 wires,
and stopped at a junction on Metal3. Its Metal4 wire and both of its Via3 are kept, and the remaining four
pins stay in one piece. The branch of ``_016038_`` is about 66 um of Metal2 and Metal3 from both new pins
to the anchor, since the new pins are routed as one tree with the anchor. It lands on the anchor with the
base's own Via1, whose copy the splice dropped.

=================================================  ===========================================
Check                                              metal-2
=================================================  ===========================================
router's violations (touched nets)                 0
antenna check, whole layout                        0 nets
design rule check, whole layout                    0 violations
wiring check, whole layout                         0 faults
shapes from Via3 up of the touched nets            the same as in the base DEF (2 nets)
base shapes of ``_016038_``                        all kept
held nets the same as in the base DEF              71,868 of 71,868
outside NETS (placement, pins, supply nets)        the same as in the base DEF
GDS layers that differ (of 40)                     Metal2, Via1, Via2, Metal3 (allowed)
GDS layers from Via3 up                            equal
=================================================  ===========================================

The lines of the pruning, the comparison and the XOR::

   _003530_: 6 statements pruned for _057616_/A1
   held nets: 71868, 71868 the same as in the base
   touched nets: 8, on Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3, 2 with their shapes above Metal3 kept
   PASS placement, pins, supplies and held nets unchanged; touched nets changed on allowed layers only
   10/0     Metal2.drawing              15.1704  differs, allowed
   19/0     Via1.drawing                 0.1805  differs, allowed
   29/0     Via2.drawing                 0.5776  differs, allowed
   30/0     Metal3.drawing              17.7300  differs, allowed
   40 layers, 14.2 s, 4 changed areas of 34.9 um2
   PASS only allowed layers differ

metal-2 took 69 s, of which detailed routing took 10.5 s and the design rule check of the whole layout 2.1 s.
Its DEF was the same file in both runs of the stage at that code (sha256 d1a556bbba1b...). The first half of
``make eco-demo`` at the same commit gave metal-1's DEF again (sha256 6ab863a97751...) in 76 s, so the rule
for nets wired below Metal4 is unchanged.

The frozen check was run on metal-2's first run as on metal-1, with ``-D layout=6_2_branch``. It gave
``PASS frozen 12 of 12 items passed, 163 s`` with cells_added, cells_removed, cells_resized and cells_moved at
0 and nets_rerouted at 8.

Not checked
-----------

Timing of the changed nets and the kit's DRC, LVS and antenna decks were not run on metal-1 or metal-2. The
XOR compares shapes, not texts. The anchor is the kept pin nearest the first new pin, so a kept net that
gains pins far apart gets a longer branch than a branch to the nearest wiring would need. A branch that
meets the base wiring of its own net away from the anchor would make a ring, which only the wiring check
would catch. A lost pin whose wiring reaches Metal4 before a junction stops the stage, and the change must
then choose another point. The pruning and the choice of the anchor know only the standard cells' Metal1
pins, so a kept net with a port or a macro pin stops the stage as well. A kept net that gains pins and has a
port is refused by the routing session.
