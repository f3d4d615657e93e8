ECO: NINTH counts every drop (release 1.4)
==========================================

Release 1.3's NINTH counter could lose drops. The bin arbiter stepped it by at most two a cycle and kept the rest
in a 3-bit waiting count, so three drops a cycle against two counted wrapped the count in the sixth cycle and 8
drops went uncounted. Release 1.4 corrects it as a functional ECO on release 1.3's routed top: the released RTL,
testbench and scripts stay as they were, ``make`` still rebuilds release 1.3's layouts, and the change is a stage
of its own on the routed database (``flow/eco_ninth.tcl``).

The patch
---------

``eco/ninth/rtl.patch`` changes four files. ``bin_arb`` adds the banks' eight drop bits into a 4-bit count of the
cycle's drops (0 to 8) and loses its waiting count ``ninth_pend``. ``bin_core``, ``ddc_top`` and ``top_regs``
widen the signal, and the NINTH counter steps by the count, up to its saturation as before.
``eco/ninth/tb.patch`` lets the testbench accept the run ``multihit_ninth``. ``make eco-src`` applies both to a
copy of ``rtl/`` and ``tb/`` in ``build/ddc_top-ninth/src``, and ``make eco-synth`` synthesizes that copy with
the top's own script and constraints, which gives the ECO's reference netlist.

The case
--------

``multihit_ninth`` (``tests/cases/multihit_ninth``, from the reference model) is the ``multihit`` stream
unchanged, then four bursts in which one bank drains 7 skid entries on full pixels while merged pairs on a full
pixel of another bank drop two samples a cycle: three drops in each of 7 consecutive cycles. It takes
``multihit``'s place among the twelve runs of the ECO's bench. The case asked for three drops a cycle over more
than eight cycles, which this arbiter cannot give: the samples of N cycles are the skid buffer's entries at the
start (at most 8) and two new ones a cycle, so at most 2N + 8 drops, and three a cycle last at most 8 cycles.
A buffer filled with 7 entries while its bank drains one a cycle reaches 8 only in a cycle in which the sweep holds
the bank back, and the case does not depend on the sweep's timing, so it stops at 7 (derivation in the case
notes, Ninth-hit bursts). Each burst is enough for the released counter: its waiting count wraps in the sixth
cycle.

================================================  ==============================================  =================
Run                                               Result                                          Target
================================================  ==============================================  =================
released RTL, ECO testbench, ``multihit_ninth``   BENCH FAIL, one error: NINTH reads 0x185 (389)  must fail
                                                  for 0x1A5 (421), 8 drops lost in each burst
patched RTL, ``multihit_ninth``                   BENCH PASS                                      must pass
drops a cycle at the banks, patched RTL           4 runs of 7 cycles with 3 drops, 421 drops in   runs of 7 cycles
                                                  all, at most 3 in a cycle
the same count on ``multihit``                    longest run 1 cycle, fails the limit of 7       must fail
================================================  ==============================================  =================

The rows come from ``make bench-ninth-frozen``, ``bench-ninth-rate`` (which also requires BENCH PASS of the case
on the patched RTL) and ``bench-ninth-rate-bad`` (``tb/benches.mk``, in ``make benches`` and CI), run on commit
cf18ad3. The lines of the failing run::

   ERROR 68843000 multihit_ninth: hop 0 register 12 reads 0185, 01a5 expected
   BENCH FAIL

The sign-off bench of the ECO's configuration runs the case on the patched RTL (bench 17 of 17) and the
gate-level runs on the reference netlist and on the changed layout's netlist (gatesim 24 of 24).

The ECO stage
-------------

The changed registers are the 16 bits of the NINTH counter (``eco/ninth/registers.txt``), and the removed ones
the waiting count's three (``eco/ninth/removed.txt``). Synthesis optimizes the whole design at once, so the
reference netlist differs from the released one well beyond the patch, and only these registers' cones are taken
from it. The equivalence check proves that the rest is unchanged. ``scripts/eco_cones.py`` walks back from each D
pin of the reference netlist through combinational cells to registers, macros and ports and writes the cone as
Tcl lists. Its 177 cells read 84 register outputs: the forwarded count bits of the four banks' read data and
write stages, their stage-2 flags, and the counter itself.

``flow/eco_ninth.tcl`` reads release 1.3's routed top (``build/ddc_top/6_1_eco.odb``) and

1. collects the old cones of the 19 registers (229 gates),
2. creates the 177 cells and their nets and moves the counter's D pins to them,
3. removes the three registers, joining the scan input of each to what its output fed on the chain, and writes a
   new stitching record (chains 2 and 3 lose them),
4. removes the gates of the old cones that drive nothing any more, until none is left (105 of 229),
5. locks every cell of the start, places the new cells where their connections pull them and legalizes them,
6. repairs slew and timing with everything but the new cells and their nets under dont_touch,
7. routes again the nets whose pins changed or moved, repairs antennas, fills, and writes the DEF, netlist,
   parasitics and database. ``make eco-layout`` then merges the GDS.

Results of the stage (ninth-1, in the development build, and ninth-2, the whole run of commit cf18ad3, which
gave the same figures):

=======================================  ========  ===============================================
Figure                                   Value     Bound and its derivation
=======================================  ========  ===============================================
start cells moved or resized             0         0
cells removed                            108       232: the old cones (229) and the 3 registers
cells added                              415       438: the new cones' 177 cells and one repair
                                                   cell for each of the 261 nets they touch
nets rerouted (sign-off's count)         923       1,500: the nets on the pins of the cells
                                                   added and removed (one output each, the cones'
                                                   84 inputs and the removed registers' scan,
                                                   clock and reset nets, about 750), twice over
                                                   for the neighbours that the router rips up
nets whose wires the stage destroyed     530       none
=======================================  ========  ===============================================

Of the 415 cells added, 177 are the cones, 220 setup buffers and inverter pairs, 16 slew buffers, 2 hold
buffers and one antenna diode that the router added. The cones run from the four banks to the counter in the
register block, and the synthesized gates drive those wires too weakly: in a trial of the stage without the
repairs, the routed path from bank 3 to the counter missed setup by 5.39 ns on the flow's extraction. With them
it has +0.684 ns. The router laid 393 nets again beyond the 530 whose wires the stage destroyed, to clear its
own violations around the new cells. The frozen figures and the bounds are sign-off's (frozen and goals in the
ECO's run).

Timing before and after
-----------------------

====================================  ======================  ======================
Figure                                release 1.3             release 1.4 (ECO)
====================================  ======================  ======================
flow, worst setup and hold            +0.496, +0.112 ns       +0.463, +0.110 ns
flow, setup into the NINTH counter    +2.030 ns               +0.684 ns
flow, hold into the NINTH counter     +0.237 ns               +0.260 ns
sign-off, setup and hold              +0.319, +0.097 ns       +0.280, +0.098 ns
sign-off, power at the workload       93.85 mW                93.88 mW
sign-off, wire length                 4.393 m                 4.431 m
====================================  ======================  ======================

The flow's figures come from the stage's own extraction at its start and end (both modes, slow corner for setup,
fast for hold). Sign-off's release 1.3 figures are signoff-top-19's, and release 1.4's come from signoff-ninth-1,
the first whole run of the ECO's configuration (SIGNOFF PASS, 31 checks), and are the same in the whole run
of commit cf18ad3.

Sign-off and own checks
-----------------------

``signoff/ddc_top-ninth.toml`` includes the top's locked limits and modes through ``signoff/ddc_top.checks.toml``,
which the top's own configuration includes too. Its ``[frozen]`` start is release 1.3's routed top, and it keeps
ports, pins, pin order, outline, clock tree and placement, except the 108 removed cells (the three registers also
under the clock tree). ``equiv`` compares the changed layout with the reference netlist (11,785 of 11,785 registers
proved) and ``rtl`` with the patched RTL (91 registers of the rotation's multiplier rest on the random runs, as
in release 1.3). The whole run of commit cf18ad3 ended::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ddc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ddc_top-ninth: 31 passed; not applicable: rebuilt, faults, record

``signoff run signoff/ddc_top-ninth.toml --release`` on the same results (its own ``--out``, on 7 threads) gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ddc_top-ninth: 32 passed; not applicable: rebuilt, faults

with the locked limits compared (lock: 1 of 1). The frozen check of the whole run gave::

   PASS  frozen       7 of 7 items passed, 679 s
           note: clock_tree: frozen.except allows 3 changes
           note: placement: frozen.except allows 108 changes

with the figures of the table above in its report (cells_added 415, cells_removed 108, cells_resized 0,
cells_moved 0, nets_rerouted 923).

The own checks on the changed top (``make own-checks-eco``) passed in the development build and again in the
whole run of commit cf18ad3: the scan shift through all eight chains at the new record's lengths (chains 2 and 3
at 3,499 and 3,500 flops), the unknown-output check on the patched RTL, the reference netlist and the changed
layout (6 of 6), the floorplan and scan targets, the stricter antenna reading (no marker), and flat timing in
both modes at both corners against the unchanged partition budgets (44 of 44).

=============  ======================  ======================  ===============================
Flat timing    setup, 1.3 and 1.4      hold, 1.3 and 1.4       least budget margin, 1.4
=============  ======================  ======================  ===============================
func slow      +0.319, +0.280 ns       +0.299, +0.299 ns       +0.876 ns to a maximum
func fast      +3.113, +3.140 ns       +0.065, +0.065 ns       +0.085 ns to a minimum
shift slow     +4.063, +4.056 ns       +0.299, +0.299 ns
shift fast     +6.716, +6.713 ns       +0.065, +0.065 ns
=============  ======================  ======================  ===============================

The core reset reaches 1,933 registers, three fewer, with recovery slack of +4.604 ns (functional) and +5.024 ns
(shift) at the slow corner, against +4.614 and +5.039 ns.

.. image:: ../doc/img/ddc_top_eco_ninth.png
   :alt: the changed top: cells added by the ECO in red, the places of removed cells in blue, over the macros and partitions

The picture (``make doc/img/ddc_top_eco_ninth.png``, from the DEF files of top-37 and ninth-2) shows the cells
that the ECO added in red and the places of those it removed in blue. The new cones run from the banks' stage
registers, below the 512 x 32 SRAM at the right of the centre, to the NINTH counter's registers at the upper right
(``u_regs.counts[3]`` at 2162.9, 1391.0 um), about 1 mm of wire that the repairs buffered.

The kit's extra DRC rules
-------------------------

The ECO's sign-off runs leave the kit's extra rules out, as the top's do. ``signoff/ddc_top-ninth.extra_drc.toml``
runs them alone (``signoff run signoff/ddc_top-ninth.extra_drc.toml --only drc -j 3``) on ninth-1's GDS, which
equals ninth-2's record for record but for the structures' dates. The run took 71 minutes and found no marker::

   PASS  drc          3 of 3 items passed, 4265 s
           note: black boxes, not checked inside: ddc_chan (passed in build/signoff/ddc_chan/report.json)
   deck: ran 862 KLayout rules

Density was not checked.

Not checked and open
--------------------

* Three drops a cycle last 7 cycles in the case, not more than 8 as asked, for the reason above.
* The ECO copies the banks' forwarding logic for the count bits instead of reusing the released gates, because
  the cones end only at registers. That is why it adds 177 cells where the old step had about 105.
