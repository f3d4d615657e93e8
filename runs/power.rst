Power recovery (release 1.5)
============================

Release 1.4 signs off at 93.88 mW for the top on the sign-off workload (signoff-ninth-2) and at 9.12 mW for each
partition (signoff-17). Release 1.5 cuts that at its cause while keeping the function, the rate and the timing. Its
targets are 5% below release 1.4 at each level, at most 89.2 mW for the top and 8.66 mW for the partition, as
goals on ``power_mw`` in the project's configurations.

Every figure here comes from the sign-off command's power check: the workload run (``test=workload``) on the final
netlist with extracted parasitics, mode ``func``, corner ``typ_1p20V_25C``, all three clocks at their sign-off
periods. The check writes the power of every instance (``power/instances.tsv``), and ``scripts/power_breakdown.py``
sums that table by cell category, by unit, by clock domain and gating and by register group, and fails unless
the sums equal the check's own figures. The partitions count at the top with their own run's power, as the check
does by default.

The workload runs 141,203 ns: 28,604 ns from reset to the first sample, the active window of 6,000 core cycles
(``traffic_start_ns`` 28,604 to ``traffic_end_ns`` 79,424), and 61,779 ns of drain and register readout with every
clock running. The active and idle windows were measured in runs of their own with ``[power] from_ns`` and
``to_ns`` set to those figures (``signoff/ddc_chan-active.toml`` and the others below). In the top's window runs
each partition counts with its own run in the same window (``[power] macro_mw``), not with its whole-run power.
The time before the first sample has no run of its own.

Release 1.4
-----------

Runs: signoff-17 and signoff-ninth-2 (whole run, commit cf18ad3), and power-1 to power-4 (the windows, from the
same layouts).

=========================  ===========  ==========  ========
Top (mW)                   whole run    active      idle
=========================  ===========  ==========  ========
clock network              15.71        19.91       13.36
clock gates                2.01         2.84        1.54
registers                  33.12        51.31       25.07
SRAMs                      2.03         13.51       0.01
partitions (4)             36.48        79.81       25.36
combinational              4.54         12.51       0.07
total                      93.88        179.88      65.40
=========================  ===========  ==========  ========

=========================  ===========  ==========  ========
Partition (mW)             whole run    active      idle
=========================  ===========  ==========  ========
clock network              1.98         2.11        1.91
clock gates                0.24         0.35        0.17
registers                  4.50         5.59        4.23
SRAMs                      1.86         10.43       0.00
combinational              0.54         1.48        0.02
total                      9.12         19.95       6.34
=========================  ===========  ==========  ========

The registers and the clock network that never stops take most of the power. At the top, the 4,651 core
registers without a clock gate take 23.03 mW of the whole run's 33.12 mW, at 4.95 uW a bit, and the 6,661 gated
ones 8.81 mW, at 1.32 uW a bit; in the idle window an ungated register still takes 5.08 uW and a gated one 0.01
uW, so an ungated register's power is its clock pin, whatever its data. The clock trunk ahead of the gates takes
12.70 mW in every window. In the idle window, ungated registers and clock trees are 63 of the top's 65.4 mW,
partitions included. The partition shows the same: 828 ungated registers take 4.14 of its 4.50 mW of registers.

==============================================  =====  ======  ==========================================
Top register group (whole run)                  bits   mW      gated
==============================================  =====  ======  ==========================================
occupancy flags ``u_bins.g_bank[*].occ``        1024   5.09    no: each flag has its own enable
bank access pipeline, words, read data          2228   11.19   no: loads every cycle
status counters ``u_regs.counts``               208    1.05    no: adds its step every cycle
flag input registers ``flag_*_q``               208    0.93    no: the enable is a partition's output
uplink read side ``u_evt_fifo``                 270    1.06    no: behind the uplink reset's scan bypass
ring groups ``u_regs``, ``u_ring``              203    0.22    no: behind the ring reset's scan bypass
rotation ``u_rot*.pol_q``, ``x_q``, ``y_q``     2114   5.07    yes
==============================================  =====  ======  ==========================================

==========================================  =====  =====  ========================================
Partition register group (whole run)        bits   mW     gated
==========================================  =====  =====  ========================================
stage 5 to 9, normalization, comparison     537    2.66   no: loads every cycle
status counters ``u_regs``                  64     0.31   no: adds its step every cycle
clear and engine counters, sector ages      43     0.22   no: counters or single-bit enables
==========================================  =====  =====  ========================================

The SRAMs take 2.03 mW at the top and 1.86 mW in each partition over the whole run, almost all of it in the active
window. The clock tree's buffers behind the gates take 2.37 mW, repair buffers 2.26 mW and combinational logic
4.54 mW at the top.

Changes and their estimates
---------------------------

Each change was estimated from the release 1.4 breakdown before it was made. A gated register is taken at its
release 1.4 idle cost whenever its enable is low, and the trunk at 2.29 uW a sink (12.70 mW over 5,540 sinks).

Clock gating throughout
~~~~~~~~~~~~~~~~~~~~~~~

Every register group that loads under a common enable gets a clock gate (Specification, Clock gating). The
occupancy flags load a word of 16 at a time behind one gate per word, which opens only for an eviction or an issue
into that word. The top's flag input registers, the shadow and committed sets, the ring frame fields, the event
buffer's read side and the status counters of both levels get gates written in the RTL, since synthesis leaves
them without (see the specification for the reasons). Estimate: top 5.1 mW from the occupancy flags and 2.3 mW
from the trunk sinks that they leave, 1.1 mW from the counters, 0.9 mW from the flag input registers and 0.9 mW
from the ring and uplink groups; partition 0.5 mW each, 2.0 mW at the top. In all 12.3 mW at the top (81.6 mW) and
0.5 mW in the partition (8.6 mW).

Stage registers load with their valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank access pipeline, its read data and port A address, the pair bus fields, the arbiter's sample words and
the partition's stage registers load in every cycle, valid or not, so they are clocked through the 90 us of the
workload without samples as well. They now load only with their stage's valid and hold between transfers, and
synthesis gates them. Estimate, with the registers clocked in the active window as before and idle outside it
(36% of the run): top 7.2 mW from the bank pipeline and 1.0 mW from the pair bus and the arbiter, partition 1.7 mW
each, 6.8 mW at the top.

Measured
--------

Each change was built through the whole flow at both levels and measured with the power check alone
(``signoff run --only power``): gating throughout on route-11 and top-38 (power-5, power-6), then the stage
registers with their valid on route-12 and top-39 (power-7, power-8). The partitions had no whole sign-off run of
their own in those builds, so the check counted them at 0 in the top's figure, and their own runs are added here
four times each. Release 1.5 is the whole run of commit 20916fc (signoff-21, signoff-top-22), which also holds the
later changes to the RTL's clock gates and assertions. Release 1.4 is signoff-17 and signoff-ninth-2. All figures
in mW.

======================  =========  ==========  =========  =========  ========
Partition               1.4        gating      valids     1.5        change
======================  =========  ==========  =========  =========  ========
clock network           1.98       1.93        1.60       1.56
clock gates             0.24       0.26        0.46       0.46
registers               4.50       4.05        2.53       2.54
SRAMs                   1.86       1.87        1.87       1.87
combinational           0.54       0.52        0.54       0.52
total                   9.12       8.63        7.00       6.94       -23.9%
======================  =========  ==========  =========  =========  ========

======================  =========  ==========  =========  =========  ========
Top                     1.4        gating      valids     1.5        change
======================  =========  ==========  =========  =========  ========
clock network           15.71      13.56       11.01      11.41
clock gates             2.01       2.32        3.44       3.44
registers               33.12      25.26       16.16      16.20
SRAMs                   2.03       2.03        1.94       1.94
combinational           4.54       4.57        4.27       4.47
own cells               57.41      47.73       36.81      37.46
partitions (4)          36.48      34.52       27.99      27.75
total                   93.88      82.25       64.80      65.21      -30.5%
======================  =========  ==========  =========  =========  ========

Clock gating throughout took 11.6 mW off the top (estimate 12.3) and 0.49 mW off the partition (estimate 0.5).
Loading the stage registers with their valid took another 17.5 mW off the top (estimate 15.0) and 1.63 mW off the
partition (estimate 1.7). Both targets are met: the top at 65.21 mW against 89.2, the partition at 6.94 mW
against 8.66, as goals of both sign-off runs.

The gates cost power of their own. The top's gates take 3.44 mW against 2.01 mW, for 1,358 gates in place of 868,
and the partition's 0.46 mW against 0.24. An idle gate costs about 1.8 uW, less than one ungated register's 5 uW,
and every gate holds eight registers or more. The SRAMs and the combinational logic hardly moved: the stage
registers now hold their values between transfers, but the logic behind them was already quiet there, since
their inputs held too.

Windows
~~~~~~~

=======================  =============  =============  ============================================
Window (mW)              Release 1.4    Release 1.5    Runs (1.4, 1.5)
=======================  =============  =============  ============================================
top, whole run           93.88          65.21          signoff-ninth-2, signoff-top-22
top, active window       179.88         165.79            power-3, power-13
top, after the stream    65.40          24.72               power-4, power-14
partition, whole run     9.12           6.94           signoff-17, signoff-21
partition, active        19.95          20.08          power-1, power-11
partition, after         6.34           2.50           power-2, power-12
=======================  =============  =============  ============================================

The saving lies in the time without samples. After the stream the partition falls from 6.34 to 2.50 mW and the
top from 65.40 to 24.72      mW, since the stage registers and their trunk sinks stop there. In the active window
the top gains 14.09 mW (7.8%), from the occupancy flags and the counters, while each partition takes 0.6% more: its
stage registers load in nearly every cycle of the stream, and the gates add their own power. The time before the
first sample (28.6 us) has no run of its own; it behaves like the time after the stream.

In the window runs each partition counts with its own run in the same window (``[power] macro_mw`` in
``signoff/ddc_top-active.toml`` and ``ddc_top-idle.toml``, the figures of power-11 and power-12; power-9 and
power-10 on the same partition DEF gave the same figures). ``make power-windows`` runs all four and writes their
breakdown tables beside the own checks.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The power check counts an SRAM access from the probabilities of its enables as if they were independent, so an
  access with both the macro enable and the read or write enable high counts for less than the Liberty energy of
  one access. Multiplied out from the enables' duty in release 1.4's workload, the Liberty energies give about
  7.6 mW more for the top's SRAMs and 3.2 mW more for each partition's over the whole run. Release 1.5 changes no
  SRAM access, so the comparison stands; the figure is an estimate from the duties, not checked on waveforms.
* Glitch power is left out, as the power check notes. The breakdown shares the power of synthesized cells
  without names among the units that they feed, so the unit figures are approximate.
* No change to the clock tree's buffers or levels and no change to the repair buffers was tried. The top's clock
  network fell from 15.71 to 11.41 mW with the sinks that the gates took off the trunk; the split between trunk and
  branches was not measured for release 1.5.
