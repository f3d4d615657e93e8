Partition budgets
=================

Every partition port carries one budget, written in the partition's functional constraints and met by all four
instances in their own placements. The top and the partition both count the budget from the mean clock arrival
at their registers, so the budget splits the register-to-register path that crosses the partition edge and leaves
clock skew between the levels to the top's clock tree and to flat timing.

Pixel bus and flags
-------------------

Every ``pix_*`` and ``flag_*`` bit is registered on both sides of the edge. A path from the top's pair bus
register (or its relay register near the far instances) to the partition's input register has one core period,
8.47 ns, less the setup uncertainty of 3% (0.25 ns), so 8.22 ns is shared between the levels.

The top side is the longer one. Its wire runs from the bank tiles across the middle band to the partition's pin
edge, and the relay stage is placed for the far pair of instances, so the near pair sees the longer wire of the
two. The top therefore gets 60% of the period and the partition the rest:

=========================  ============  =================  ================================
Port group                 Direction     Outside (budget)   Inside the partition
=========================  ============  =================  ================================
``pix_*``, ``rst_n``       input         5.08 ns (60%)      3.14 ns to the input register
``flag_*``, ``cfg_ready``  output        5.08 ns (60%)      3.14 ns from the flag register
``ring_*``                 both          24.0 ns (60%)      14.8 ns of the 40 ns ring period
``scan_*``                 both          4.0 ns             rest of the core period
=========================  ============  =================  ================================

Inside the partition 3.14 ns covers an input buffer, the wire from the pin to a register placed near the pin
edge, and that register's setup time, or the clock-to-output of a flag register and its wire to the pin. The
top's 5.08 ns covers clock-to-output of its launch register, up to about 1 mm of buffered Metal5 wire, and the
setup time of its capture register.

``rst_n`` is the core reset after the top's synchronizer. It is timed like the pixel bus, so the top and all four
partitions leave reset on the same edge, and the partition's own reset tree has the inside share for recovery.

The ring runs at 40 ns and each node is one register stage, so its budget is generous. The same 60% share keeps
the ring's entry and exit on one pin plan for every instance, whatever the distance between neighbours.

Shift mode
----------

In shift every port has 15 ns of the 50 ns shift period outside the partition, as at the top.
