Partition budgets
=================

Every partition port carries one budget in each mode, written in the partition's constraints of that mode and met
by all four instances in their own placements. A budget is the share of the clock period that lies outside the
partition. The top and the partition both count it from the mean clock arrival at the partition's port registers,
so the budget splits the register-to-register path that crosses the partition edge and leaves clock skew between
the levels to the top's clock tree and to flat timing. Each path also loses its clock's setup uncertainty (0.2541
ns on the core clock, 3% of the ring and shift periods), and the inside share below is what remains after it. The
budgets below are release 1.7's, at the 130 MHz grade's core period of 7.69 ns, with the 118 MHz grade's figures
beside them where they differ.

Functional mode
---------------

Pixel bus and flags
~~~~~~~~~~~~~~~~~~~

Every ``pix_*`` and ``flag_*`` bit is registered on both sides of the edge. A path from the top's pair bus
register (or its relay register near the far instances) to the partition's input register has one core period,
7.69 ns, less the setup uncertainty (0.2541 ns), so 7.44 ns is shared between the levels (8.22 ns at 8.47 ns).

The top side is the longer one. Its wire runs from the bank tiles across the middle band to the partition's pin
edge, and the relay stage is placed for the far pair of instances, so the near pair sees the longer wire of the
two. The top therefore gets 60% of the period, 4.61 ns (5.08 ns at 8.47 ns), and the partition keeps 2.82 ns
(3.14 ns). Inside, that covers an input buffer, the wire from the pin to a register placed near the pin edge, and
that register's setup time, or the clock-to-output of a flag register and its wire to the pin, about 1 ns at the
slow corner. The top's 4.61 ns covers the clock-to-output of its launch register (about 0.4 ns), up to about 1 mm
of buffered Metal5 wire (1.5 to 2 ns) and the setup time of its capture register (about 0.35 ns). The shorter
period takes its 0.78 ns from both sides in the same proportion, and the 60% share is kept, since both sides keep
room for their own wire at 7.69 ns.

``rst_n`` is the core reset after the top's synchronizer. It is timed like the pixel bus, so the top and all four
partitions leave reset on the same edge, and the partition's own reset tree has the inside share for recovery.
``cfg_ready`` is timed like the flags.

Register ring
~~~~~~~~~~~~~

The ring runs at 40 ns and each node is one register stage. ``ring_in``, ``ring_out`` and ``ring_rst_n`` get the
same 60% share, 24.0 ns outside and 14.8 ns inside, which keeps the ring's entry and exit on one pin plan for
every instance, whatever the distance between neighbours.

Scan ports
~~~~~~~~~~

In functional mode ``scan_en`` and ``scan_mode`` are constant (case analysis 0) and have no budget.
``scan_mode`` is not read inside the partition.

``scan_in[0]`` and ``scan_out[0]`` are the ends of the core chain. They carry no data in functional mode, but their
paths stay in the timing views, so they are budgeted. The top's wires to them run from its scan pins on the south
edge to every instance and are the longest of the partition's core ports, so the top gets three quarters of the
core period, 5.77 ns (6.35 ns at 8.47 ns). From release 1.3 ``scan_out[0]`` ends at the first flip-flop of the
top's part of the chain rather than at a port, under the same budget. The partition keeps a quarter, 1.92 ns, of
which the setup uncertainty takes 0.25 ns, and the remaining 1.67 ns (1.87 ns) covers the port buffer and the
first flip-flop's setup, or the last flip-flop's clock-to-output and the buffer that drives ``scan_out[0]``.

``scan_in[1]`` and ``scan_out[1]`` are the ends of the ring chain on ``ring_clk`` and get the ring ports' budget,
24.0 ns.

=============================================  =========  ===========  ================  ===================
Ports                                          Clock      Period (ns)  Outside (budget)  Inside
=============================================  =========  ===========  ================  ===================
``pix_*``, ``rst_n`` (in)                      clk        7.69         4.61 ns (60%)     2.82 ns
``flag_*``, ``cfg_ready`` (out)                clk        7.69         4.61 ns (60%)     2.82 ns
``ring_in``, ``ring_rst_n`` (in)               ring_clk   40           24.0 ns (60%)     14.8 ns
``ring_out`` (out)                             ring_clk   40           24.0 ns (60%)     14.8 ns
``scan_in[0]`` (in), ``scan_out[0]`` (out)     clk        7.69         5.77 ns (75%)     1.67 ns
``scan_in[1]`` (in), ``scan_out[1]`` (out)     ring_clk   40           24.0 ns (60%)     14.8 ns
``scan_en``, ``scan_mode`` (in)                           constant 0   none              none
=============================================  =========  ===========  ================  ===================

Shift mode
----------

In shift every clock port carries the 50 ns shift clock, and ``scan_en`` and ``scan_mode`` are 1. Every port gets
60% of the shift period, 30.0 ns, outside the partition. The tester changes its inputs within 15 ns after its
clock edge, so the top's own scan ports take 15 ns of the period. The top's ``scan_en`` tree and its wires to the
partitions get the next 15 ns, and the partition keeps 18.5 ns after the setup uncertainty (1.5 ns) for its own
``scan_en`` tree and the setup of its flip-flops and clock gates. The same share applies to every other
port, so one rule covers the whole shift mode.

==================================================================  =========  ================  ==========
Ports                                                               Clock      Outside (budget)  Inside
==================================================================  =========  ================  ==========
``rst_n``, ``pix_*``, ``scan_en``, ``scan_mode``, ``scan_in[0]``    clk        30.0 ns (60%)     18.5 ns
``flag_*``, ``cfg_ready``, ``scan_out[0]``                          clk        30.0 ns (60%)     18.5 ns
``ring_rst_n``, ``ring_in``, ``scan_in[1]``                         ring_clk   30.0 ns (60%)     18.5 ns
``ring_out``, ``scan_out[1]``                                       ring_clk   30.0 ns (60%)     18.5 ns
==================================================================  =========  ================  ==========

Measured slack
--------------

Flat timing of the released layouts of both levels (``make flat-timing``) measures each instance against the
budgets of both modes at the slow and fast corners. An input's figure is the arrival at the partition's first
cells behind the pin, and an output's the required time at the partition's port driver, both against the mean
clock arrival at that instance's own registers. Each cell gives the margin to the budget's maximum and then to
its minimum, the least of the group's ports. All four instances meet every budget of release 1.7, at 7.69 ns. The
least margins are +0.563 ns to a maximum (``scan_en``, ``scan_in[0]`` and ``scan_mode`` of ``u_chan1``,
functional mode, slow corner; +0.202 ns in release 1.6) and +0.057 ns to a minimum (``scan_out[0]`` of
``u_chan0``, fast corner; +0.059 ns in release 1.6). The margins to a maximum of the pair bus and flags are
+1.81 ns and +2.37 ns at the least, so the 60% share leaves room on the partition's side at the shorter period.
``rst_n`` reaches the four partitions through a repeater trunk of its own since release 1.2, ``scan_out[0]`` meets
the first flip-flop of the top's part of its chain since release 1.3, and ``scan_en`` is constant in functional
mode and counts there only through ``scan_in[0]``.

.. include:: budgets_measured.rst

The table is generated by ``make budgets-table`` from the last flat timing run.
