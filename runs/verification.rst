Verification runs
=================

The top-level testbench has twelve runs on cases that the reference model generates. Every figure below comes
from the sign-off command's function checks on the top (``signoff run signoff/ddc_top.toml --only
lock,design,bench,coverage,mutants``).

==========================  ===============  ===========================================================
Figure                      Value            Run
==========================  ===============  ===========================================================
Runs passing                12 of 12         CI rehearsal on a fresh clone of commit 524d338
Sustained rate per channel  236.1 MS/s       the same run, ``test=workload`` (goal: at least 236)
Lines covered               98.6%            the same run (bar: 90%)
Branches covered            98.4%            the same run (bar: 90%)
Mutants caught, all         30 of 30         commit b115e44, after the survivors got better tests
Mutants caught, control     19 of 20         the same run; one survivor, below
==========================  ===============  ===========================================================

The ECO's configuration (``signoff/ddc_top-ninth.toml``) runs the same bench on the patched RTL, with
``multihit_ninth`` in place of ``multihit``. In signoff-ninth-2, the whole run of commit cf18ad3, its bench passed
17 of 17 (twelve runs), the gate-level runs 24 of 24 on the reference netlist and the changed layout's netlist,
coverage reached 98.6% of lines and 98.4% of branches, and the mutants of the patched RTL were caught 30 of 30
and 19 of 20, with mutant 91 again the survivor.

Mutant survivors
----------------

Six survivors of earlier draws were answered by stimulus, never by a change of the RTL: a position queue that
loses its waiting entries on a pop (``sector_die``), a snapshot handshake acknowledged early in partition 2 and
a lost pending snapshot in partition 1 (``ring_traffic``), a wrong histogram bin from lane 1 (``window``,
``rst_up``), a sweep that ignores the arbiter's hazard and a repeat hit issued against the sweep's read of port
A (``window``), and engine settings loaded in every cycle instead of at the slot transfer (``sector_die``).

One survivor stays. Mutant 91 takes the reset off the acknowledge register of the top's configuration load
handshake. It only lets an acknowledgement that the core gave just before a core reset still reach the ring, so
the commit completes during the reset, which the design itself does when the reset comes one core cycle later.
A sweep of the core reset in 1 ns steps after a COMMIT showed a difference at the ports only for resets 258.0
to 259.9 ns after the COMMIT header, where STATUS bit 0 clears during the reset instead of after it. No check at
the ports can fail it without fixing the handshake's internal latency, which the specification leaves open.
This is listed as a weakness of the testbench.

Partition mutant survivors
--------------------------

The partition's mutant check (``signoff run signoff/ddc_chan.toml --only bench,mutants``) mutates ``ddc_chan``
in all four instances and runs the top's twelve runs. Release 1.1 caught 27 of 30 mutants over all modules and
16 of 20 in control logic, and commit 86435bf gave the same verdicts with the same seven survivors. Three of them
are answered by stimulus, with no change to the RTL or the draw:

======  ===============================================  ==============  =========================================
Mutant  Change                                           Caught by       Test added
======  ===============================================  ==============  =========================================
13      bit 11 of the HDROP snapshot stuck at 0          ``hist``        a line of 68,000 pixels in sector 2, so
        (``chan_regs.sv:222``)                                           that HDROP reads 2,137 (0x859)
16      the ring node's write strobe also raised on the  ``rst_ring``    every histogram snapshot followed, one
        D1 byte of a served write (``ring_node.sv:65``)                  idle byte behind its SNAP frame, by a
                                                                         write of another word to HIST_ADDR
100     the core copy of HIST_SHIFT loaded in every      ``sector_die``  a ring reset after the partitions'
        core cycle (``chan_regs.sv:181``)                                commit, before the line start that
                                                                         applies it
======  ===============================================  ==============  =========================================

HDROP rises by one in 16 transfers at most, so bit 11 needs 32,768 transfers with an update in every engine
slot. The busiest case, ``workload``, had 6,032 transfers and an HDROP of 312. The ``hist`` case now ends with a
falling line of 68,000 pixels in sector 2 and HDROP reads 0x859, which mutant 13 reads as 0x059.

Mutant 16 writes every register twice, one ring cycle early with the data of the previous write and then as
written. The second copy of a COMMIT or SNAP finds the handshake busy with the first, so it is held and served
after it, with whatever was written in between. The host's frames normally wait for each other, so nothing is
written in between. Each snapshot of a histogram word is now sent as a SNAP frame and, one idle byte behind it,
a write of another listed word's address to HIST_ADDR, with the same address as the SNAP frame's data. The
design reads the word listed, since the snapshot takes HIST_ADDR when it starts. The mutant serves a second
snapshot of the other word (``rst_ring``: hop 1 register 14 reads 0x02E9 for 0x0331).

With mutant 100 the core copy of HIST_SHIFT follows the committed set in every core cycle. Between loads the
committed set changes only with a ring reset, and the copy counts only at a line start after a load. In
``sector_die`` ``ring_rst_n`` is now pulsed after the partitions' commit in the pause (ended at cycle 1,310 of
the stream, the pause ends at 1,661), so the line start that applies the load meets the committed set at its
reset value. The mutant applies HIST_SHIFT 4 instead of 2 from there (hop 1 register 14 reads 0x0004 for
0x0065).

On commit 18c20b0 the partition's check catches 29 of 30 over all modules and 17 of 20 in control logic. The
top's twelve runs pass on that commit, with 98.6% of lines and 98.4% of branches covered
(``signoff run signoff/ddc_top.toml --only bench,coverage``), and its ``hist`` run takes 0.7 s of the bench.
The top's mutant check on the same commit still catches 30 of 30 and 19 of 20, with mutant 91 the one survivor,
and ``make benches`` passes, with the ring reset of ``sector_die`` inside its flag latency run. The gate-level
runs on release 1.2's layouts (``signoff run --only gatesim`` at both levels, commit 0a7f17c) pass with the new
cases, 24 of 24 items at each level, in 185 s at the top and 79 s in the partition.

Four survivors stay. Mutants 4 and 90 show at the ports only as a shift of less than one core cycle against a
handshake whose latency the specification leaves open, and mutants 108 and 110 reach no port under any input that
the top gives:

* Mutant 4 drops ``load_pending`` from ``apply_load`` (``ddc_chan.sv:193``), so every line start takes the core
  copies. The copies and ``cfg_load`` are loaded on the same edge from ``load_pulse`` (``chan_regs.sv:180-186``),
  and ``load_pending`` follows ``cfg_load`` one edge later (``ddc_chan.sv:207-211``). In every other cycle a line
  start finds either the copies equal to the active set or ``load_pending`` set. The mutant therefore differs only
  for a line start at the partition input in the one core cycle in which ``cfg_load`` is high: it takes the new
  values there, where the design leaves them to the next line start. The design does the same when the load arrives
  one core cycle earlier. That cycle is set by the load handshake's synchronizer from ``ring_clk``
  (``cdc_toggle.sv:49-54``), whose latency the specification leaves open and no port shows, so no check at the ports
  can tell the mutant from a load one cycle earlier. A one-off variant of ``sector_die`` (not kept) sent the
  partitions' COMMIT in the line after the pause, from stream entry 1,908 to 1,914, and delayed the stream by 0 to
  40 ns in 1 ns steps, 287 runs on commit 18c20b0. The events and counters read differed from the design's in 45
  runs, those in which the line start met ``cfg_load`` (delays of 18 to 26 ns, entries 1,910 to 1,914). The design
  gives one of two results in every run, with the load taken at that line start (161 runs) or at the next one (126
  runs), and the mutant gives the first of them in those 45 runs. It moves the boundary between the two by one core
  cycle.
* Mutant 90 takes the asynchronous reset off ``acknowledge`` of the load handshake (``cdc_toggle.sv:56-67``). In a
  core reset ``request_seen`` is held at 0 by its synchronizer, so the first ``clk`` edge in the reset clears
  ``acknowledge`` through its own logic (``cdc_toggle.sv:62``). An acknowledge given just before the reset thus
  stays for at most one more core cycle, as it does in the design when the reset comes one core cycle later. It is
  the same change as the top's mutant 91 above, in the same module. A one-off bench at the top's ports (not kept)
  sent a COMMIT to hop 1, read STATUS in back-to-back frames every five ring cycles, and pulsed ``rst_n`` for 1 us
  at a delay after the COMMIT header swept from 0 to 2,000 ns in 1 ns steps, and from 250.0 to 262.0 ns in 0.1 ns
  steps, on commit 18c20b0. The reads differed only for resets 252.5 to 259.9 ns after the header, where the mutant
  clears bit 0 during the reset and the design after it. The design clears it during the reset for every reset from
  260.0 ns on, so the mutant moves that boundary by 7.5 ns, less than one core cycle, and only a check that knows
  the handshake's latency could fail it.
* Mutant 108 drops ``fetch_valid & !clear_busy`` from ``quad_fetch`` (``sig_store.sv:89``), so the reference store
  also reads in a cycle without a transfer whose held fields show index 0 or a line start. The top's relay registers
  load only with a transfer (``ddc_top.sv:290``), every quad ends with index 1 (``bin_sweep.sv:244``) and only index
  0 carries a line start (``bin_sweep.sv:272``), so between transfers the partition holds index 1 and no line start.
  The held fields can show index 0 or a line start only before the first transfer after power-up, or after a core
  reset that falls between the two transfers of a quad. The clear pass has then written 0xFFFF to every word, it
  keeps the port's address and write enable while it runs (``sig_store.sv:247-250``), and no write is pending, so
  the extra reads load 0xFFFF, as the first line start's own reads do. The interface specification (Pixel pair bus)
  says nothing of ``pix_*`` while ``pix_valid`` is 0. A bench at the partition's ports could hold index 0 in an idle
  cycle inside a window and see wrong references, but the top never gives that input.
* Mutant 110 inverts the load condition of the histogram word's snapshot (``chan_regs.sv:227``), which then loads in
  every core cycle but the acknowledge cycle. The word read from the histogram changes only with a snapshot's read,
  on the edge that raises its acknowledge (``hist.sv:203-215``), and neither register is reset, so the mutant holds
  the same word one core cycle later and keeps it through a core reset as the design does. The ring reads HIST_WORD
  only while ``snap_valid`` is set (``chan_regs.sv:253``), which follows the acknowledge's return through
  ``ring_clk`` and is cleared when the next snapshot starts, before its read (``chan_regs.sv:116-122``). No port
  shows the difference.

Activity checks
---------------

The specification states when each SRAM port may be enabled and when each snapshot or copy register loads
(Memory and register activity). The rules are checked in two ways.

The RTL asserts the rules that the sign-off command's bench can see, so every run of the bench checks them
(``rtl/sig_store.sv``, ``hist.sv``, ``chan_regs.sv``, ``bin_bank.sv``, ``bin_arb.sv``, ``top_regs.sv``). Each
assertion starts its check in one cycle and ends it in the next, a cause absent and then no read, load or gate
pulse, so that the first cycle of a run from random register values, before the reset has acted, cannot trip it.
The project's own activity bench (``make bench-activity``) binds a checker of every rule into ``sig_store``,
``hist``, ``chan_regs``, ``bin_bank``, ``evt_fifo`` and ``top_regs`` (``tb/activity_checks.sv``), addresses and
clear passes included, and runs the fourteen cases with it in the simulator. The sign-off bench cannot carry those
checkers, since its design check refuses a bench that binds into the design (``bench/inside``).

The mutant check draws its mutants in the RTL as it reads it without assertions, so a mutant that changes no
port survives it even when the assertions catch it. Each such mutant of the release 1.5 draws is planted by hand
as a fault of the level's configuration, which must fail the sign-off bench. All seven fail it in the whole run
(faults 4 of 4 in signoff-21, 3 of 3 in signoff-top-22, commit 20916fc):

==========================  ========  =========================================================  ==============
Fault                       Level     Rule broken                                                Mutant
==========================  ========  =========================================================  ==============
``mutant_108``              ddc_chan  the reference store reads only for a quad fetch or the     108 of release
                                      read-ahead                                                 1.4's draw
``mutant_110``              ddc_chan  HIST_WORD loads only at its read's acknowledge             110 of release
                                                                                                 1.4's draw
``hdrops_gate_open``        ddc_chan  a counter's clock gate opens only for a step               10
``flags_gate_open``         ddc_chan  the same, through the gate's reset term                    17
``hist_word_every_read``    ddc_top   the histogram's snapshot word loads only with a snapshot   6
                                      read
``bank_pair_as_single``     ddc_top   an issued bank access keeps its single or pair kind        17 (bank 1)
``skid_oldest_other_bank``  ddc_top   every bank with skid entries has exactly one oldest        107
==========================  ========  =========================================================  ==============

Before the release, a sign-off bench run with each patch planted on a copy of the sources failed all twelve
runs for ``mutant_108`` (``reference store: read of word 1 without a quad fetch or read-ahead``, the first idle
read after the clear pass), ``mutant_110`` and ``hist_word_every_read``, ten for ``bank_pair_as_single`` and
nine for ``skid_oldest_other_bank``.

==========================  ======================================  ======================================
Mutant check                Release 1.4 (signoff-17, -ninth-2)      Release 1.5 (signoff-21, -top-22)
==========================  ======================================  ======================================
partition, all modules      29 of 30 (survivors 4, 90, 108, 110)    27 of 30 (survivors 10, 12, 17)
partition, control          17 of 20                                19 of 20 (survivor 90)
top, all modules            30 of 30                                30 of 30
top, control                19 of 20 (survivor 91)                  19 of 20 (survivor 91)
==========================  ======================================  ======================================

The draw follows the RTL's text, so release 1.5's mutants are not release 1.4's. Partition mutant 12 holds
``load_pending`` at 1 in ``apply_load``, the same change as release 1.4's mutant 4 (Partition mutant survivors),
and mutant 90 is release 1.4's mutant 90. Mutants 10 and 17 hold a counter's clock gate open, which changes no
register's value. Mutants 108 and 110 of release 1.4 no longer come up in the draw; their faults stay. The top's
draw in signoff-top-21 left mutants 6, 17 and 107 beside 91; the whole run's draw, on the later RTL,
leaves 91 alone, and the faults of the three stay.

Release 1.8
-----------

Three benches of the project's own were added with the mends, each run first on the RTL of release 1.7 (tag
``v1.7``), where it fails, and then on the mended RTL, where it passes (``tb/README.rst``):

=========================  ==============================================  =====================================
Bench                      Release 1.7                                     Release 1.8
=========================  ==============================================  =====================================
``bench-skid-jitter``      SKID 3, histogram words off by one              every sample accepted, 260.1 MS/s
``bench-ring-reset-load``  core origin 0 and 400 OFFGRID in 31 of 62 top   62 and 62 trials with the copies
                           trials, reset values in 30 of 62 partition      kept, 31 and 29 of them with the load
                           trials                                          taken after the reset
``bench-evt-valid-reset``  ``evt_valid`` falls with ``rst_n`` in all 8     every change on a rising edge of
                           trials                                          ``up_clk``
=========================  ==============================================  =====================================

``make -f tests/unit/skid.mk skid-rate`` loses samples in 7 of 8 runs with 8 entries (``skid-rate-bad``) and in
none with 12. The activity checkers now model the committed set's clear after a ring reset. The mutant draw of
release 1.8 (signoff-36 and signoff-top-34) leaves partition survivors 10, 12, 17, 90 and 112 and top survivors 0,
29 and 92, which the Integration notes list.

Model checking
--------------

``make model`` runs the Murphi models with rumur (outside CI). On commit 38b8fde: ``bin_msgs`` has 2,387 states
and ``bin_pipe`` (two banks of two bins, three samples) 995,812 states in 23 s, both with no error and every
cover hit; the histogram pipeline model has 90,050 states with no error, and its variant with one forwarding
register fails as intended. Their findings and what they leave out are in ``model/murphi/README.rst`` and
``model/murphi/hist_README.rst``.
