Partition sign-off runs
=======================

Each run is ``signoff run signoff/ddc_chan.toml`` over the whole configuration, on the layout of the run
named in :doc:`route`. The lines below are taken from the command's summary.

signoff-1, on route-1
---------------------

Stopped about a minute in, after the structure, design, equivalence and crossing checks, because the
layout files were rebuilt under it (route-2). Its results were not used.

signoff-2, on route-2
---------------------

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 17 ports meet logic with no buffer or pad between: flag_excess[0], flag_excess[11], ...
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=1.9229e+05 setup_slack_ns=0.86283 hold_slack_ns=0.019522
   SIGNOFF FAIL ddc_chan (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, structure, power, ir, electrical, record

signoff-3, on route-3
---------------------

::

   PASS  structure    7 of 7 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: ring_in[0], ring_in[1], ring_in[4], ring_in[7]
   figures: ... cell_area_um2=1.9214e+05 setup_slack_ns=0.84606 hold_slack_ns=0.019403
   SIGNOFF FAIL ddc_chan (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, electrical

This run wrote the first figures to ``runs/signoff.csv``, and signoff-4 renewed them.

signoff-4, on route-4
---------------------

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: density was not checked
   OPEN  bench        11 of 16 items passed
   OPEN  gatesim      14 of 24 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   figures: ... cell_area_um2=1.9238e+05 setup_slack_ns=0.82519 hold_slack_ns=0.037679
   SIGNOFF OPEN ddc_chan (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir

===============================  ===========  ===========  ===========
Figure (signoff-4)               Slow         Typical      Fast
===============================  ===========  ===========  ===========
Setup slack, functional (ns)     +0.825       +1.857       +2.310
Hold slack, functional (ns)      +0.274       +0.153       +0.073
Setup slack, shift (ns)          +30.482      +31.657      +32.336
Hold slack, shift (ns)           +0.198       +0.103       +0.038
Mean clk arrival (ns)            0.841        0.532        0.360
===============================  ===========  ===========  ===========

Clock skew was 0.084 ns, port skew 0.032 ns and the largest clock slew 54 ps. The layout has 10,517 placed
cells with 192,384 um\ :sup:`2` of cell area, 85.2% of the core with the SRAMs, 481,702 um of signal wire
and 82,127 vias. The router's checker, the antenna check, DRC and LVS found nothing. Every open item
comes from the top's testbench, whose register checks fail on the RTL as on both netlists (for example
``workload: hop 0 register 13 reads 0331, 0000 expected``), so the workload gives no activity and power
and static IR drop were not measured.

The kit's KLayout antenna deck was also run on the route-4 GDS in a stricter copy, in which a gate counts
as protected only by a diode on its own net. It found no marker. That copy is made at run time and is not
kept in the project.

signoff-5, on route-4
---------------------

The same layout as signoff-4, after the top's bins and testbench were fixed (every testbench run passes from
commit 4771235 on) and the partition's open items were dropped. Run with ``--record`` on commit 250a82d::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 13 pin shapes on TopMetal1; VSS over its 14 pin shapes on TopMetal1
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_channel_msps=236.1 ... power_mw=9.2099 period_ns=8.47 setup_slack_ns=0.82519 hold_slack_ns=0.037679
   SIGNOFF PASS ddc_chan: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The static drop is 0.058% (0.70 mV) of the supply against the partition's share of 1.0%, at 9.21 mW from the
top's workload run. The testbench cases were being extended for the mutant survivors while this run read them,
so signoff-6 repeats it on committed files.

signoff-6, on route-4
---------------------

The same layout on commit ebca90f, with the final testbench cases and the shift-mode hold exceptions between
the two clocks (the exception figures were recorded first with ``--only exceptions --record``)::

   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: ... power_mw=9.2099 period_ns=8.47 setup_slack_ns=0.82519 hold_slack_ns=0.072888 ... exceptions=8
   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Setup slack is +0.825 ns at the slow corner and hold +0.073 ns at the fast corner in functional mode; in shift
mode setup is +30.48 ns and hold +0.073 ns. The static drop is 0.058%, as in signoff-5.

signoff-7, on route-5
---------------------

The partition with the budgets of each mode and ``scan_en`` timed in shift mode (commit 24b373a; the run read
the RTL of that commit)::

   PASS  slack        42 of 42 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  record       16 of 18 items passed
           fail setup_slack_ns: 0.55966, recorded as 0.82519 (within 0.169)
           fail timed_endpoints: 10622, recorded as 8804 (within 176)
   SIGNOFF FAIL ddc_chan (not signed off): 29 passed; failed: record

Setup is +0.560 ns at the slow corner (recovery from ``rst_n`` to ``u_regs.cfg_margin``) and hold +0.065 ns at
the fast corner; in shift mode, with ``scan_en`` now timed, setup is +15.33 ns and hold +0.065 ns. The static
drop is 0.069%. The record fails because the figures moved with the new constraints; the next whole run
records them.

signoff-8, on route-6
---------------------

route-6 is route-5 built again by the content-stamped Makefile on commit a2a22cd, with the same settings and
thread count, and it gave the same figures. The run was made with ``--record``::

   PASS  slack        42 of 42 items passed
   PASS  rtl          7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.560 ns and hold +0.065 ns, as in signoff-7.

signoff-9, on route-7
---------------------

The release candidate: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit e9214ed, which holds
each port net that drives one buffer against the repairs after the clock tree. The partition's layout came out as
in route-5 and route-6::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.560 ns and hold +0.065 ns; the static drop is 0.069% (0.83 mV) at 9.20 mW; mutants: 90% of all and
80% of the control mutants caught.

signoff-10 and signoff-11, on route-8 and route-9
-------------------------------------------------

signoff-10 is the partition's run in the whole run of commit 6ffffad, and signoff-11 in that of commit 953774c,
the release. Both give::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================  ==============  ==============  ==============
Worst slack (ns)       Slow            Typical         Fast
=====================  ==============  ==============  ==============
Setup, functional      +0.560          +1.279          +1.493
Hold, functional       +0.299          +0.160          +0.065
Setup, shift           +15.327         +16.573         +17.292
Hold, shift            +0.299          +0.160          +0.065
=====================  ==============  ==============  ==============

The static drop is 0.069% (0.83 mV) at 9.20 mW. Coverage is 100% of lines and 99.6% of branches on the
partition's RTL; mutants: 27 of 30 and 16 of 20 caught (90% and 80%). The partition has 7,965 logic cells and
fills 53.4% of its free area.

signoff-12, on route-10
-----------------------

The partition's run in the whole run of commit 0a5dd5c from a clean checkout, the release 1.1::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals signoff-11's (setup +0.560 ns, hold +0.065 ns, 0.069% static drop at 9.20 mW, 7,965 logic
cells), since the layout is the same. The first start of this run, from a checkout outside the project's
folder, had no locked limits to compare (``lock`` not applicable); it was stopped during the top's run and
started again from a checkout beside them, and only that second run is recorded.

signoff-13, on route-10
-----------------------

The partition's run in the whole run of commit 86435bf from a clean checkout, the release 1.2. The partition's
tree stage ran again on the changed ``flow/scan_enable.tcl``, whose new reset trunk acts only at the top, and
gave route-10's DEF byte for byte::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals signoff-12's (setup +0.560 ns, hold +0.065 ns, 0.069% static drop at 9.20 mW, 7,965 logic
cells; coverage 100% of lines and 99.6% of branches). Mutants: 27 of 30 and 16 of 20 caught (90% and 80%); the
seven survivors are those of the earlier runs. Tests added after this run catch three of them (commit 18c20b0,
``runs/verification.rst``).

``signoff run --release`` on its results (commit 3f39894, which holds the figures that the run recorded, its
own ``--out``)::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

with its figures equal to those recorded (record: 18 of 18) and the locked limits compared (lock: 2 of 2).

signoff-14, on route-10
-----------------------

The partition's run in the whole run of commit 2d42aa3 from a clean checkout (``make signoff
SIGNOFF_FLAGS=--record``), which holds release 1.2's design and layouts with the tests added after it (commit
18c20b0) and the corrected specification text on a COMMIT across a core reset. The flow gave route-10's DEF again::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Timing, drop, size and coverage equal signoff-13's. Mutants: 29 of 30 and 17 of 20 caught, the survivors 4, 90,
108 and 110. The power on the workload run reads 9.12 mW against 9.20 mW in signoff-13: the layout is the same,
and the workload run lasts 141,203 ns against 138,803 ns, with the ring writes added after each histogram
snapshot, for 0.8% more energy.

signoff-15, on route-10
-----------------------

The partition's run in a clean rebuild of commit 81786d7 (``make finish-top``, then ``make signoff-chan
signoff-top``, 8 threads), made to take the before figures of release 1.3. The flow gave route-10's DEF byte for
byte::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals signoff-14's (setup +0.560 ns, hold +0.065 ns, 0.069% static drop at 9.12 mW, 7,965 logic
cells, 29 of 30 and 17 of 20 mutants caught).

signoff-16, on route-10 (release 1.3)
-------------------------------------

The partition's run in the whole run of commit a51c7a8 from a clean checkout (``make signoff
SIGNOFF_FLAGS=--record``, 12 threads). The partition's placement and tree stages ran again on the changed
stitching, tree and reset scripts, whose new work acts only at the top, and gave route-10's DEF byte for byte
(sha256 7f9b46918b93...)::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals signoff-15's (setup +0.560 ns, hold +0.065 ns, 0.069% static drop at 9.12 mW, 7,965 logic
cells, 100% of lines and 99.6% of branches covered, 29 of 30 and 17 of 20 mutants caught). Three earlier whole
runs of release 1.3 were stopped and are not counted: that of commit 134a238 during the partition's run, since
the floorplan check did not yet follow chains through the partitions (commit 2307bd8); that of commit 2307bd8
after the partition's run, since its partition DEF differed from route-10's, the balanced stitch having kept a
buffer on the partition's scan output (commit f18fe86); and that of commit f18fe86 during the top's layout, once
top-34's sign-off had shown the setup loss at the routed repairs (commit a51c7a8).

``signoff run --release`` on its results (commit c46c022, which holds the figures that the run recorded, its own
``--out``)::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, faults

with its figures equal to those recorded (record: 18 of 18) and the locked limits compared (lock: 2 of 2).

signoff-17 (release 1.4's whole run)
------------------------------------

The whole run of ``make signoff`` on a clean checkout of commit cf18ad3 rebuilt the partition as route-10, the
same DEF byte for byte (sha256 7f9b46918b93...), and signed it off::

   SIGNOFF PASS ddc_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the figures of signoff-16 (setup +0.560 ns, hold +0.065 ns), which ``--record`` left unchanged.

signoff-18 to signoff-20 (release 1.5 trials)
---------------------------------------------

Release 1.5 gates every register group that loads under an enable and loads the stage registers only with their
valid (``runs/power.rst``). The first whole runs on the new RTL failed, and each failure was mended in the RTL's
clock gates or assertions, not in the testbench:

* signoff-18, on route-12: gatesim failed from one of the three random starts in every run. The top's status
  counters sit behind clock gates written in the RTL, and in a start from random values the core reset reached
  them with no edge, so they kept their random values. The gates now open while their registers' reset is
  asserted, as synthesis builds its own (commit 80c70b5 and, at the top, with a register of each domain in place
  of the reset net, commit 6526faf).
* signoff-19, on route-14: gatesim failed at the first clock edge of the random starts on an activity assertion
  of the top's RTL that compared with a value from before that edge, and the faults check refused a patch named
  twice. The assertions now compare two sampled cycles, and every fault has a name.
* signoff-20, on route-15 (the first clean checkout, commit 7e49407): gatesim failed at the first edge on the
  skid assertion, a one-cycle invariant, which now checks from the second cycle on. The faults check failed the
  activity bench's variants of mutants 108 and 110, which the simulator's unknown stage fields hide; those
  variants went.

signoff-21 (release 1.5's whole run)
------------------------------------

The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 20916fc (12 threads) built
the partition as route-15 (sha256 d95d8814ae9e...), the DEF that the two builds before it gave too, and signed it
off::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record

===========================  ==============  ==============
Figure                       signoff-17      signoff-21
===========================  ==============  ==============
Power at the workload        9.12 mW         6.94 mW
Setup slack                  +0.560 ns       +0.681 ns
Hold slack                   +0.065 ns       +0.075 ns
Static drop                  0.069%          0.070%
Logic cells                  7,965           8,237
Cell area                    194,160 um2     198,697 um2
Lines, branches covered      100%, 99.6%     100%, 99.6%
Mutants caught               29/30, 17/20    27/30, 19/20
Faults                       none listed     4 of 4
===========================  ==============  ==============

The power goal of at most 8.66 mW passes. The 272 more logic cells are the 79 more clock gates and the enables of
the stage registers.

``signoff run --release`` on signoff-21's results, in the same checkout with the figures that the whole run recorded
(its own ``--out``)::

   SIGNOFF PASS ddc_chan: 31 passed; not applicable: frozen, rebuilt, levels

with its figures equal to those recorded (record: 18 of 18) and the locked files compared (lock).

Release 1.6
-----------

The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 36218b0 built the partition
with its pins from the committed plan and 20 spare clusters (route-17, the same DEF as signoff-24's in the working
build) and signed it off. This is the second whole run of that commit: the first (signoff-25) recorded the same
figures line for line, but the machine was shut down before its own checks and release runs ended
(``runs/runs.rst``)::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record

===========================  ==============  ==============
Figure                       signoff-21      signoff-26
===========================  ==============  ==============
Power at the workload        6.94 mW         6.93 mW
Setup slack                  +0.681 ns       +0.558 ns
Hold slack                   +0.075 ns       +0.076 ns
Static drop                  0.070%          0.063%
Logic cells                  8,237           8,237
Cell area                    198,697 um2     204,492 um2
Lines, branches covered      100%, 99.6%     100%, 99.6%
Mutants caught               27/30, 19/20    27/30, 19/20
Faults                       4 of 4          4 of 4
===========================  ==============  ==============

The power goal of at most 8.66 mW passes. The cell area grew by the spares (5,044 um2, 2.5%) and the repairs of
the new placement, and the spares leak 56 nW by the power check's table of signoff-23. The worst setup path fell
by 0.123 ns with the new placement. The mutant survivors are release 1.5's (10, 12, 17 and 90).

``signoff run --release`` on signoff-26's results, in the same checkout with the figures that the whole run
recorded (its own ``--out``)::

   SIGNOFF PASS ddc_chan: 31 passed; not applicable: frozen, rebuilt, levels

with its figures equal to those recorded (record: 18 of 18) and the locked files compared (lock: 3 of 3).

Release 1.7
-----------

The 130 MHz grade at 7.69 ns. The working build's run on route-18, signoff-27, passed every check but the record,
which held release 1.6's figures. The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit db72c0a built route-18 again byte for byte and passed (signoff-28), and the whole run of the release commit
fa2f147 did the same with the same figures (signoff-29)::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record

===========================  ==============  ==============
Figure                       signoff-26      signoff-29
===========================  ==============  ==============
Core clock                   8.47 ns         7.69 ns
Sustained rate               236.1 MS/s      260.1 MS/s
Power at the workload        6.93 mW         7.39 mW
Setup slack                  +0.558 ns       +0.109 ns
Hold slack                   +0.076 ns       +0.071 ns
Static drop                  0.063%          0.065%
Logic cells                  8,237           8,291
Cell area                    204,492 um2     207,651 um2
Lines, branches covered      100%, 99.6%     100%, 99.6%
Mutants caught               27/30, 19/20    27/30, 19/20
Faults                       4 of 4          4 of 4
===========================  ==============  ==============

The goals of at most 7.69 ns, at least 260 MS/s and at most 8.66 mW pass. The worst setup path is the reference
store's read into ``word_self`` (``u_store.u_ram.u_macro/A_DOUT[21]``), which passes the hold multiplexer of the
register after the macro's 6.74 ns derated read (the floorplan document, Memory paths). The worst hold path is
the store's address register into the macro at the fast corner. The power rose by 6.6% for 10.1% more clock, so the
energy per sample fell from 29.4 to 28.4 pJ. The mutant survivors are release 1.5's (10, 12, 17 and 90).

``signoff run --release`` on the results of both whole runs, each in its own checkout and ``--out``, with the
figures that the run recorded::

   SIGNOFF PASS ddc_chan: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.8
-----------

The partition of release 1.8 changes in ``chan_regs`` alone: the committed set keeps its values through a ring
reset until the load handshake is idle, and the snapshot address has no reset. route-19 is its layout. The
working build's first run (signoff-30) failed the gate-level runs, all of them from one random start and from all
ones, on ``evt_valid`` of the top's RTL at the first uplink edge of the reset::

   FAIL  gatesim      0 of 24 items passed, 222 s
         fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR 7000 workload: evt_valid high
         during a reset

which the top's mend answered (``runs/faults_1_8.rst``). signoff-31 then failed only the record of release 1.7's
figures, signoff-32 passed and recorded, and signoff-33 passed with the top's 13-entry RTL. The whole run of
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit cd00fff built route-19 again byte for byte
(DEF sha256 8a8291bddac4...) and passed (signoff-35). The release commit ce9c476 changes the top's routed repairs
alone, so the run carried on there kept this result::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record

===========================  ==============  ==============
Figure                       signoff-29      signoff-35
===========================  ==============  ==============
Core clock                   7.69 ns         7.69 ns
Sustained rate               260.1 MS/s      260.1 MS/s
Power at the workload        7.39 mW         7.28 mW
Setup slack                  +0.109 ns       +0.104 ns
Hold slack                   +0.071 ns       +0.061 ns
Static drop                  0.065%          0.078%
Logic cells                  8,291           8,323
Cell area                    207,651 um2     208,077 um2
Lines, branches covered      100%, 99.6%     100%, 99.6%
Mutants caught               27/30, 19/20    27/30, 18/20
Faults                       4 of 4          4 of 4
===========================  ==============  ==============

The goals of at most 7.69 ns, at least 260 MS/s and at most 8.66 mW pass. The worst setup path is again the
reference store's read into ``word_self`` (``u_store.u_ram.u_macro/A_DOUT[14]``), and the worst hold path at the
slow corner the histogram's clear flag into the macro's ``B_DIN[6]``. The energy per sample is 28.0 pJ. The draw
of release 1.8 adds mutant 112 to the survivors 10, 12, 17 and 90; it is the change of the fault ``mutant_108``,
which the RTL's assertion catches (Integration notes, Known weaknesses).

At commit 09f9553 the run signed the partition off again on the same layout (signoff-36), with the same figures,
and ``signoff run --release`` on its results gave::

   SIGNOFF PASS ddc_chan: 31 passed; not applicable: frozen, rebuilt, levels

with its figures equal to those recorded (record: 18 of 18) and the locked files compared (lock: 3 of 3).

Release 1.9
-----------

Release 1.9 changes only the top's RTL, so the partition's flow rebuilt route-19 (DEF sha256 8a8291bddac4..., the
same as release 1.8's). The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
f1c6796 signed it off (signoff-37)::

   SIGNOFF PASS ddc_chan: 30 passed; not applicable: frozen, rebuilt, levels, record

with every figure of signoff-36: setup +0.104 ns (the reference store's read into ``word_self``), hold +0.061 ns
(the reference store's write address into its macro at the fast corner), 7.28 mW, 0.078% static drop, 8,323 logic
cells, 100% and 99.6% covered, 27 of 30 and 18 of 20 mutants caught (survivors 10, 12, 17, 90 and 112 of this
draw) and 4 of 4 faults. ``signoff run --release`` on its results, in the run's checkout with its own ``--out``::

   SIGNOFF PASS ddc_chan: 31 passed; not applicable: frozen, rebuilt, levels

with its figures equal to those recorded (record: 18 of 18) and the locked files compared (lock: 3 of 3).
