Sizing by pixel lanes
=====================

The pixel lanes (``LANES``, 1 or 2) are the sizing parameter of the partition and of the sweep. Both levels
were synthesized at both values, with the same script and constraints, and the count is of logic cells
(buffers and ties aside), as ``scripts/netlist_cells.py`` reports it.

=========  ==================  =================  ============================================
Level      ``LANES = 2``       ``LANES = 1``      Plan
=========  ==================  =================  ============================================
ddc_chan   7,965               5,569              13,000
ddc_top    64,108              63,633             19,000
=========  ==================  =================  ============================================

All four figures come from ``make lanes-count`` on commit 16e67e0, which synthesizes a copy of the RTL with
the parameter's default set to each value. At one lane the partition loses one normalization and comparison
lane, while the top's sweep reads the banks one after another and its merge takes one flag per channel, which
leaves the top about the same.

Two lanes come nearest the plan for the partition (7,965 against 13,000, where one lane gives 5,569), so
``LANES`` stays at 2, as planned. One lane also halves eviction and throughput, which would miss the
236 MS/s goal.

The top was 3.3 times its first estimate of 19,000 cells at either value, and the lane count barely moves it.
Its flops alone numbered 12,195: the two rotation lanes carry the samples' channel values through their 13
stages (1,248 flops) besides the rotation itself, the bins hold 1,024 occupancy flags and a skid buffer of
eight samples, and the merge holds four flag FIFOs of 16 entries. The design was not padded or cut to meet the
estimate. The planned sizes were corrected to the first synthesis at two lanes, 64,000 cells for the top and
8,000 for the partition, and the locked cell limits are twice those, 128,000 and 16,000. The size check, which
allows 1.5 times the limit, passes at both levels (signoff-top-9 and signoff-11, with 49,569 and 7,965 logic
cells).

Cells by unit
-------------

The flow synthesizes the top flat, so its netlist has no cells by module. ``make units-top`` therefore
synthesizes the top a second time with the same script, constraints and libraries, but with every module built
in place within the borders of its text, and counts the logic cells and flops of each instance path. Logic
cannot be shared or moved across a unit's border in that run, which costs 1,146 cells and keeps 15 flops that
the flat netlist drops (the ``borders`` row). By register name, the flat netlist holds the same flops in every
unit but for those 15 (14 in ``u_bins.u_arb``, one in ``u_bins.u_sweep``), as in the first run. The occupancy flags lie in the
banks, not in the sweep.

.. include:: sizing_units.rst

The two rotation lanes and the merge take 24,531 of the 50,715 cells of the units. The table above is the
present design. Read against each unit's function, the first synthesis by module (commit 7112c07, 64,747 cells)
held two kinds of logic that the function does not need, and both were fixed at their cause:

* ``u_rot1`` repeated the stage valids, epoch, ``origin`` and ``scale`` of ``u_rot0`` (399 flops), since both
  lanes load on the same valid. They now run once in ``rot_config``, which both lanes read (``runs/freeze.rst``).
  The flat netlist fell from 64,210 to 62,738 logic cells and from 12,200 to 11,788 flops.
* Almost every enabled register kept a hold multiplexer (``sg13g2_a22oi_1``, about 12,450 of them), because
  synthesis gated only 176 bits with 22 clock gates. The enables read registers whose clear passes the reset
  synchronizers' scan bypass, and under the reset ports' delay bound synthesis took that clear as untimed, which
  keeps an enable's multiplexer. Synthesis now times each reset port to its synchronizer's clock
  (``tools/README.rst``), and the top gets 868 clock gates for 6,661 bits. The flat netlist fell to 49,569 logic
  cells with the same 11,788 flops under the same names.

The other candidates of that run were kept, for these reasons:

=======================================  ==========  ==============================================================
Candidate                                Flops       Reason kept
=======================================  ==========  ==============================================================
Per-sample copies of ``origin`` and      386         The configuration travels with each sample pair, so a load
``scale`` through 10 and 11 stages                   applies between two pairs without a stall or a rule on the
(now in ``rot_config``, once)                        load rate. A held copy chosen by the epoch bit (37 flops)
                                                     would need a rule that no third load starts while two are in
                                                     flight. Not tried.
``s0_data1`` and ``s1_data1`` in every   288         Every bank receives the pair's second sample (``x1_pol``) and
bank                                                 registers it in its own tile, a quarter of the block away
                                                     from the arbiter, so the copies are the pipeline across the
                                                     floorplan, not a repeat of it.
``relay_*`` registers of the four        in 287      The relay stage of the plan: each copy sits at its own
partitions                                           partition's pins, up to 1 mm from the others.
``x0_place``, ``x1_place``, ``x0_pos``,  in 287      Not examined further.
``x1_pos`` in ``bin_arb``; bank
``s2_single`` and ``s2_pair``
``pq_quad0`` and ``pq_quad1`` bits       14          Synthesis drops them, so they cost no cell.
16 to 10
=======================================  ==========  ==============================================================

Still without clock gates are the ``ring_clk`` and ``up_clk`` registers (the shadow and committed sets, the event
FIFO's fetch and output registers, about 300 bits), whose resets pass the scan bypass that the constraints time to
``clk``; the top's flag input registers (208 bits), whose enable comes from the partitions' outputs, from which
synthesis takes no enable; and the 1,024 occupancy flags, single-bit enables below the eight-bit minimum.

The merge's flag FIFOs (1,800 flops, 60 entries of 30 bits) and the lanes' channel values (1,248 flops) are
registers that could be SRAM, but the kit's smallest two-port macros (64x32 at 52,600 um2, 64x22 at 39,400 um2)
are larger than the 624 flops of one lane's values (30,600 um2 of flops), so neither is a gain in area. The
occupancy flags are read at three addresses in every cycle, which no two-port macro serves.
