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

Model checking
--------------

``make model`` runs the Murphi models with rumur (outside CI). On commit 38b8fde: ``bin_msgs`` has 2,387 states
and ``bin_pipe`` (two banks of two bins, three samples) 995,812 states in 23 s, both with no error and every
cover hit; the histogram pipeline model has 90,050 states with no error, and its variant with one forwarding
register fails as intended. Their findings and what they leave out are in ``model/murphi/README.rst`` and
``model/murphi/hist_README.rst``.
