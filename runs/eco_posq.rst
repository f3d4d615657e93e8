ECO: the position queue keeps a push that a pop makes room for (release 1.6.1)
================================================================================

In release 1.6 a push into the position queue judges the room from the count at the start of its cycle. A push
that finds 8 entries is lost and counted as POSQ even when the sweep pops an entry in the same cycle. The sector
of that push never reaches the sweep, and because the queue's last sector is taken from the sample and not from
the kept entry, the quads after it carry the previous sector until the next change. Release 1.6.1 keeps such a
push, as a functional ECO on release 1.6's routed top. The released RTL, model, testbench and cases stay as they
were, and the change is carried as patches to a copy of them.

The patch
---------

``eco/posq/rtl.patch`` changes two lines of ``pos_queue``. Push 0 is lost only to a full queue that pops nothing,
and push 1 takes its room from ``kept``, the count after the cycle's pop:

.. code-block:: systemverilog

   assign keep0 = new0 && (clear || pop || count != CW'(DEPTH));
   assign keep1 = new1 && (clear ? 1'b1 : kept + CW'(keep0) < CW'(DEPTH));

Push 0's term could equally be written with ``kept != CW'(DEPTH)``. The two forms differ only at a count of 9,
which the queue never reaches. The form with ``pop`` and ``count`` is the one that the netlist takes by adding
"and no pop" to its full test alone, and the equivalence check compares the spare gates with exactly this RTL.

The entry indices already used ``kept``, so the write positions do not change. ``eco/posq/model.patch`` makes the
same change in the reference model, whose queue has the 8 entries, one pop a cycle and the POSQ count of release
1.6. ``eco/posq/tb.patch`` lets the testbench accept the run ``posq_pop_push``. ``make eco-posq-src`` applies the
three to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/ddc_top-posq/src``, and ``make eco-posq-synth``
synthesizes that copy with the top's own script and constraints for the ECO's reference netlist (51,270 cells,
11,791 registers).

The case
--------

``posq_pop_push`` is the ``turn`` stream followed by four rising lines with two bursts each. In a burst the line
stops, the sweep settles 16 quads behind the head, and seven cycles each put a sample of sector 9 and one of
sector 8 into the quad where the sweep waits. Every entry of the burst is then due, so the queue pops one entry a
cycle while two are pushed, and it holds 7 entries at the start of the seventh cycle. There the second push
meets a pop. Release 1.6 loses it, and release 1.6.1 keeps it and reaches 8 entries. Since all pushes and pops
of a burst happen at the waiting sweep's quad, the model's one pop a cycle gives the design's counts exactly.
The case runs in place of ``turn`` among the twelve runs of the ECO's bench.

``tests/cases/posq_pop_push`` holds the stimulus and the expectation of the patched model (``expect.hex``,
``counts.hex``) and that of the released model (``expect_base.hex``, ``counts_base.hex``). The generator writes
the latter under the released model and fails the case if the released rule loses no push or the fixed rule
loses any.

=====================================  ===========  =============
Figure (model)                         release 1.6  release 1.6.1
=====================================  ===========  =============
POSQ, pushes lost                      8            0
queue peak                             7            8
quads emitted as sector 9              384          0
flagged pixels                         67           67
=====================================  ===========  =============

Both sectors have a threshold by the time of the bursts, so the flagged pixels are the same. The lost sectors show
in POSQ and in the histogram words of sectors 8 and 9.

Results
-------

======================================================  =====================================================
Run                                                     Result
======================================================  =====================================================
patched RTL, ``posq_pop_push``                          BENCH PASS, POSQ reads 0
released RTL, ECO testbench, release 1.6 expectation    BENCH PASS, POSQ reads 8
released RTL, ECO testbench, release 1.6.1 expectation  BENCH FAIL, 13 errors (POSQ and 12 histogram words)
model claiming the fixed rule with the released one     generator fails: 8 pushes lost
patched model, the 14 locked cases                      all files unchanged
patched RTL, the 14 locked cases                        14 of 14 BENCH PASS
sign-off, lock, design and bench                        2 of 2, 14 of 14, 17 of 17 passed
======================================================  =====================================================

The rows come from ``make eco-posq-bench``, ``eco-posq-bench-released``, ``eco-posq-bench-released-bad``,
``eco-posq-cases-bad``, ``eco-posq-model-locked``, ``eco-posq-bench-locked`` and
``signoff run signoff/ddc_top-posq.toml --only lock,design,bench``, run on commit 0419042. The first lines of the
failing run::

   ERROR 108083000 posq_pop_push: hop 0 register 18 reads 0008, 0000 expected
   ERROR 118883000 posq_pop_push: hop 1 register 14 reads 019d, 02f6 expected
   BENCH FAIL

No locked case changes its expected output with the fix. Each keeps the queue at six entries or fewer, as the
rules of the streams require, so no push meets a full queue under either rule.

The patch on the netlist
------------------------

``scripts/eco_posq_patch.py`` (``make eco-posq-patch``) reads release 1.6's routed netlist and layout (top-46). It
takes the queue's registers and the POSQ counter's, with their clock gates, and the combinational cone that
feeds them, assigns 8,192 random states to the cone's registers (the count drawn mostly from 6 to 9, so that the
queue is often near full), and evaluates every net. It first checks that the netlist follows release 1.6's rule
at all 35 changed registers' next states, and then finds by function the nets that the new rule needs: the full
test (count 8 and no clear), pop and not pop, new0, the count bits, and the room test of push 1 (an XNOR of the
count's top bit and the carry from its low bits and push 0). Of several nets that carry one function, the one
after the fewest gates is taken. The edit list is then simulated on the same states and must give the new rule at
every register, or the script fails. The list is committed (``eco/posq/edits.tsv``), and the flow compares it
with the one that the rebuilt base gives. On the patched top the script must fail (``make eco-posq-patch-bad``),
since that netlist no longer follows release 1.6's rule.

=============================  =================================================================================
Term                           Spare cells (all of cluster x13y7 but one mux of x13y8)
=============================  =================================================================================
full test and no pop           ``o21ai_1`` of the two inputs of the OR that makes not pop and the full test,
                               ``inv_4``; the keep and loss gates of push 0 read it in place of the full test
carry without push 0           ``nor3_1`` (low count bits empty), ``inv_1`` (not new0), ``nand2_1``
room test after a pop          ``xnor2_1``, a copy of the room test on the new carry
room test of the cycle         two ``mux2_1``: the early input of not pop selects first, the late one second
=============================  =================================================================================

The spares stand 52 to 146 um (Manhattan) from the cells that they connect to, within the reach of 226 um that the floorplan
document derives. A first list (posq-3) put the pop's OR, a NAND and an inverter in the path from the pop to the
POSQ counter's carry chain, and sign-off's slow corner found -0.540 ns to ``u_regs.counts[97]`` (signoff-posq-1).
The pop comes from the queue's distance compare at 5.45 ns, and the counter's carry chain takes 3.9 ns after the
loss term, so the final list keeps the pop off the OR: the OAI reads the OR's inputs, and the second mux the
later of them. Lists that moved the loss and keep nets' loads, or their drivers, were refused by the stage, since
both nets run on Metal4 from their gates (posq-4, posq-6, posq-7).

Layout
------

``make eco-posq-layout`` runs the metal-only stage (``runs/eco_metal.rst``) on top-46 with the edit list, at 4
threads. 21 nets gain or lose pins, 8 of them new. Those wired on Metal1 to Metal3 alone are routed again on those
layers, and four nets wired up to Metal4 (not pop's OR output, new0 and two count bits) keep their wiring and
take a branch on Metal2 and Metal3. Every other net, the placement, the pins and the supplies are the base's
byte for byte, the router and the checks of the whole layout find no violation and no antenna, and the GDS
differs from the base's on four layers:

==============  ====================  ==============
Layer           Area of change (um2)  Result
==============  ====================  ==============
Metal2          265.66                differs
Via1            0.71                  differs
Via2            6.82                  differs
Metal3          144.92                differs
36 others       0                     equal
==============  ====================  ==============

Metal1 and every layer from Via3 up, the front-end layers and the cells' own layers are equal to release 1.6's
(``make eco-xor``, 28 s on 4 threads, posq-9).

Layout runs
-----------

======  ==================================================================  =====================================
Run     Edit list                                                           Result
======  ==================================================================  =====================================
posq-1  first list                                                          stopped: count bits wired on Metal4
posq-2  the same, names compared without DEF escapes in the stage           stopped: count bits held as special
posq-3  the same, fixed in the stage's Tcl                                  routed; sign-off -0.540 ns setup
posq-4  keep and loss nets' loads moved to new gates                        refused: keep net pruned on Metal4
posq-5  full test and no pop by NAND and inverter                           routed; flow +0.314 ns
posq-6  keep gate's driver replaced by a spare                              refused: keep net pruned on Metal4
posq-7  loss gate's driver replaced by a spare                              refused: loss net pruned on Metal4
posq-8  OAI on the OR's inputs                                              routed; flow +0.317 ns (room mux)
posq-9  OAI and two muxes (final)                                           routed; flow +0.480 ns
======  ==================================================================  =====================================

The flow's figures come from OpenSTA on the stage's own extraction at the slow corner, worst path through a spare.

Sign-off
--------

The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 36218b0 built top-46 and
posq-9 again byte for byte (the same DEFs and edit list as in the working build) and signed off both tops side by
side::

   SIGNOFF PASS ddc_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS ddc_top-posq: 31 passed; not applicable: rebuilt, faults, record

===========================  =====================  =====================
Figure                       release 1.6            release 1.6.1
                             (signoff-top-27)       (signoff-posq-4)
===========================  =====================  =====================
Setup slack, worst           +0.368 ns              +0.251 ns
Worst setup path             bin arbiter state to   ``pq_clear`` to the
                             ``accepted[31]``       POSQ counter, bit 1
Hold slack, worst            +0.076 ns              +0.076 ns
Power at the workload        65.25 mW               65.26 mW
Static drop                  0.28%                  0.28%
Lines, branches covered      98.7%, 98.5%           99.0%, 98.7%
Mutants caught               30/30, 19/20           30/30, 19/20
Cells added, removed         none listed            0, 0
Cells resized, moved         none listed            0, 0
Nets rerouted                none listed            21
DRC, LVS                     clean                  clean
===========================  =====================  =====================

The frozen check compares posq-9 with top-46 (``build/ddc_top/6_1_eco.def``) and keeps the base layers (the same
cells in the same places, fill included), the pins, the outline and the clock tree, and the wires, vias and fill
of Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2: all 12 items passed with no change.
``equiv`` proves the changed netlist against the patched RTL's own synthesis (11,791 of 11,791 registers' next
states), and ``rtl`` compares it with the patched RTL itself (11,707 of 11,799 next states proved, 92 compare
points of the rotation's multipliers on 20,000 random cycles, as at the base). The gate-level runs include
``posq_pop_push``. The new worst setup path runs from the clear of the queue through the new room test into the
POSQ counter's carry chain, 0.117 ns below the base's worst. The ECO's configuration lists no faults: the three faults of
the top stand in the base's configuration and fail the base's bench (signoff-top-27); they were not tried on the
patched copy. ``signoff run
--release`` on the results is recorded in ``runs/signoff_ddc_top.rst``.

The project's own checks of the changed top (``make own-checks-posq``) are given in ``runs/own_checks.rst``.

After the release
-----------------

From release 1.7 the rule is part of the RTL, and the ECO's configuration, patches and edit list stay at tag
``v1.6``. Three questions about release 1.6.1 were settled afterwards on a rebuild of that tag in a clean checkout
(``make eco-posq-layout eco-posq-synth``), whose XOR gave the same mask change list as the release (Metal2
265.66 um2, Via1 0.71, Via2 6.82, Metal3 144.92).

* The frozen layers hold Via3 to TopMetal2 but not Metal1. The stage may route on Metal1, so Metal1 was left out
  of the list, and the XOR shows it unchanged in this change. Metal1 is therefore held by the XOR alone, not by the
  command's frozen check; the configuration at the tag stays as released.
* The command counts logic cells in the configuration's synthesized netlist, buffers aside. The base's is the
  synthesis of release 1.6's RTL (49,456) and the changed top's the new synthesis of the patched RTL, made as the
  reference of the equivalence proof (49,413), so the 43 cells are the difference between two syntheses, not
  between the layouts. Counted from ``build/ddc_top/synth.v`` and ``build/ddc_top-posq/synth.v`` of the rebuild,
  the two netlists differ in 44 of 51 cell types although the RTL differs in two lines:

  ====================  ==========  ==========
  Cell                  Base        Patched
  ====================  ==========  ==========
  ``sg13g2_inv_2``      278         198
  ``sg13g2_a22oi_1``    7,003       6,927
  ``sg13g2_nor2_1``     2,230       2,188
  ``sg13g2_a21oi_1``    1,665       1,737
  ``sg13g2_nand2b_1``   1,007       1,075
  buffers, all sizes    1,526       1,593
  all but buffers       49,456      49,413
  ====================  ==========  ==========

  The layout of release 1.6.1 holds release 1.6's cells, with eight spares connected.
* The kit's extra DRC rules ran once on release 1.6.1's GDS of the rebuild (extra-drc-3, ``--only drc -j 3``,
  7,007 s). A partition cannot pass its own sign-off at that tag any more, since the lock now holds release 1.7's
  testbench, so the command read the partitions flat. Every rule passed but ``metal1_pin_Offgrid``, with 4,096
  markers reported, all of them inside the eight SRAM macros of the partitions (the kit's own layout, as the
  Integration notes describe); the top's own SRAMs were black boxes. Density was not checked::

     FAIL  drc          3 of 4 items passed, 7007 s
             fail rule/metal1_pin_Offgrid: 4096 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid ...
