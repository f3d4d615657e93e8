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

The top is 3.3 times its planned 19,000 cells at either value, and the lane count barely moves it. Its
flops alone number 12,195: the two rotation lanes carry the samples' channel values through their 13
stages (1,248 flops) besides the rotation itself, the bins hold 1,024 occupancy flags and a skid buffer of
eight samples, and the merge holds four flag FIFOs of 16 entries. The design is not padded or cut to meet
the estimate. The sign-off size check allows 1.5 times the locked 38,000 cells, or 57,000, so it fails at
the top and stands as an open item.

Cells by unit
-------------

The flow synthesizes the top flat, so its netlist has no cells by module. ``make units-top`` therefore
synthesizes the top a second time with the same script, constraints and libraries, but with every module built
in place within the borders of its text, and counts the logic cells and flops of each instance path. Logic
cannot be shared or moved across a unit's border in that run, which costs 537 cells and keeps 15 flops that
the flat netlist drops (the ``borders`` row). By register name, the flat netlist holds the same flops in every
unit but for those 15 (14 in ``u_bins.u_arb``, one in ``u_bins.u_sweep``). The occupancy flags lie in the
banks, not in the sweep.

.. include:: sizing_units.rst

The two rotation lanes and the merge take 36,700 of the 64,747 cells. Read against each unit's function, the
candidates below hold logic that the function does not need. Each figure comes from the run of the table or,
where marked, from the same flat synthesis without ``set_keep_registers``, which joins registers that are equal
from reset on and drops 974 flops and 2,830 logic cells (2.9 cells a flop). That run cannot be used for sign-off,
because the RTL comparison needs every register kept.

=======================================  ==========  ==============================================================
Candidate                                Flops       RTL
=======================================  ==========  ==============================================================
``u_rot1`` repeats ``valid_q``,          399         ``rot_lane.sv`` lines 29, 33, 34, 75, 76 and 92 to 101. Both
``origin_q`` and ``scale_q`` of                      lanes load on ``s_valid`` and copy the same ``cfg_origin``
``u_rot0``                                           and ``cfg_scale`` (``ddc_top.sv`` lines 177 and 196), so the
                                                     second lane's copies equal the first's (run without kept
                                                     registers, about 1,150 cells).
Per-sample copies of ``origin`` and      386 a lane  The same lines. Two loads are over 20 core cycles apart and a
``scale`` through 10 and 11 stages                   lane has 13 stages, so at most two configurations are in
                                                     flight, and one held copy chosen by the sample's epoch bit
                                                     would need 37 flops for both lanes. Untried.
``s0_data1`` and ``s1_data1`` in every   288         ``bin_bank.sv`` lines 33, 40, 154 and 159. The copies of
bank                                                 ``op_data1`` are equal in three of the four banks (run without
                                                     kept registers, about 830 cells).
Other equal registers                    287         ``s2_single`` and ``s2_pair`` in the banks, the relay stage's
                                                     ``relay_pixel``, ``relay_die``, ``relay_count`` and
                                                     ``relay_sector`` in ``ddc_top.sv``, ``x0_place``, ``x1_place``,
                                                     ``x0_pos`` and ``x1_pos`` in ``bin_arb.sv`` (run without kept
                                                     registers).
``pq_quad0`` and ``pq_quad1`` bits       14          ``bin_arb.sv`` lines 33, 35 and 432 are 17 bits wide, the
16 to 10                                             position queue keeps 10 an entry. The flat netlist drops them.
=======================================  ==========  ==============================================================

The merge's flag FIFOs (1,800 flops, 60 entries of 30 bits) and the lanes' channel values (1,248 flops) are
registers that could be SRAM, but the kit's smallest two-port macros (64x32 at 52,600 um2, 64x22 at 39,400 um2)
are larger than the 624 flops of one lane's values (30,600 um2 of flops), so neither is a gain in area. The
occupancy flags are read at three addresses in every cycle, which no two-port macro serves. None of the
candidates was changed or simulated, and the cell figures marked as estimates are the run's average cost of a
flop, not counts.
