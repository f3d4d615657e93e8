Metal-only changes on the routed top
====================================

A metal-only change connects cells that are already placed, such as spare cells, into the logic of a routed
top, and routes only the nets that it touches, on Metal1 to Metal3. No cell is added, removed, moved or
resized, and every other wire stays as it was, so the masks from Via3 up are reused. The stage runs on the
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
is one that gains or loses a pin. ``make eco-metal ECO=NAME`` runs these steps, each of which stops the
stage where it fails:

#. ``flow/eco_metal.tcl`` reads the base DEF and applies the edits. A touched net that the base wires above
   Metal3 is refused, because its old wiring would be removed from a held layer. The touched nets lose their
   wiring, every other net is made special with its shapes as special wires, and the touched nets are routed
   with Metal3 as the top layer. The router must leave no violation, and no touched net may reach Via3.
#. ``scripts/eco_splice.py`` replaces the touched nets' entries in the base DEF by the routed ones.
#. ``flow/eco_metal_finish.tcl`` reads the spliced DEF, runs the antenna check, the design rule check and
   the wiring check (opens, dead ends and rings) over the whole layout, and writes the layout files and the
   extraction.
#. ``scripts/eco_compare.py`` fails unless everything outside the NETS section of the result (rows, tracks,
   components, pins, supply nets) and every net that was not touched is the same text as in the base DEF,
   and unless the touched nets use only Metal1, Via1, Metal2, Via2 and Metal3.
#. ``scripts/gds_merge.py`` makes the GDS as for the top's ``final.gds``.

``make eco-xor ECO=NAME`` then compares the GDS with the base's (``scripts/gds_xor.py``), layer by layer over
the flattened top cells, and fails where a layer other than those five differs. Where only the top cells
differ, which is the case when the cell, SRAM and partition layouts are unchanged, it XORs every layer within
the boxes of the differing shapes and instances alone. Otherwise it XORs the whole layout in tiles.

The comparison and the XOR are run on small inputs that must fail them by ``make eco-cases`` (in CI): a held
net's wire, a touched net on Metal4 and a moved cell in copies of a small DEF, and a Metal4 wire changed in a
cell and in the top cell of a small GDS. ``make eco-stage-cases`` runs the stage on the built top with an
edit onto a net wired on Metal4, an edit list with a line that it cannot read, a spliced DEF in which a
Metal3 wire shorts two nets, and one in which a gate is left on 800 um of Metal3 without its driver. Each
failed with its own messages at commit 0c4357d.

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

Not checked
-----------

Timing of the changed nets and the kit's DRC, LVS and antenna decks were not run on metal-1. The XOR
compares shapes, not texts. A change whose touched nets are wired above Metal3 in the base is refused, not
rerouted around its upper wiring.
