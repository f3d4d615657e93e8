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
