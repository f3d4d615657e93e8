Release 1.8: ring reset during a load, and evt_valid at a core reset
====================================================================

Two of release 1.8's three mends are crossings that a reset of one domain broke. The third, the skid buffer,
has its own record (``runs/skid.rst``).

Ring reset while a load crosses to the core
-------------------------------------------

``top_regs`` and ``chan_regs`` cleared their committed sets asynchronously with the ring reset, while the load
request of a COMMIT could already be in the core's request synchronizer. ``bench-ring-reset-load`` commits origin
-1,000,000, commits again and asserts ``ring_rst_n`` 0.25 to 30.75 ns after the node raises the load request, for
one to three ring cycles, then sends 400 samples that lie on the die grid only with that origin. On the RTL of
release 1.7 (tag ``v1.7``)::

   ERROR ... ring_reset_load: top trial 2, reset 1.25 ns after the load edge: core origin 000000, 10bdc0 expected
   ERROR ... ring_reset_load: top trial 2, reset 1.25 ns after the load edge: 0 accepted, 400 OFFGRID, ...
   ring_reset_load: 62 top trials, 31 loads taken by the core after the ring reset asserted
   ring_reset_load: 62 partition trials, 29 loads taken by the core after the ring reset asserted
   ring_reset_load: 91 errors

The core took the load in 31 of the 62 top trials after the reset had asserted, and every one of them copied the
reset values. The committed sets now have no asynchronous reset: a ring reset marks them stale, and they take
their reset values on the first ring edge at which the load handshake is idle, which is at least 15 ring cycles
after the reset ends. The partition's snapshot address, held in the same way for the snapshot handshake, lost its
reset. The same bench then passes with the core taking the load after the reset in 31 and 29 trials. The crossing
waivers of both levels say that the sets are held through a ring reset.

evt_valid at a core reset
-------------------------

``evt_valid`` was ``output_valid && core_live``, and ``core_live`` is a synchronizer stage that the core reset
clears at once. ``bench-evt-valid-reset`` holds words at the port and asserts ``rst_n`` at eight phases after a
rising edge of ``up_clk``. On release 1.7 every trial fails, with ``evt_valid`` falling at the phase of the
reset (for example 3.250 ns after the edge). With ``evt_valid = output_valid`` the bench passes, and the activity
runs of all fifteen cases, ``rst_core`` among them, pass.

The first development build (route-19) then failed the partition's sign-off on its gate-level runs, the top in RTL
with the partitions as netlists (signoff-30)::

   FAIL  gatesim      0 of 24 items passed, 222 s
         fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: ERROR 7000 workload: evt_valid high
         during a reset

A run that starts inside the reset with no edge on a reset pin keeps every register at its start value until the
first clock edge, and the testbench checks ``evt_valid`` at the first rising edge of ``up_clk`` (7 ns), while
all three resets are asserted. A start value of 1 in ``output_valid`` then reached the port, which ``core_live``
had hidden when it started at 0. The same four starts of the sign-off bench in Verilator on the RTL reproduced it
(all ones and seed 3 fail, seeds 1 and 2 pass). ``evt_valid`` is now ``output_valid`` gated by the ``up_rst_n``
pin itself, which is constant while the uplink is out of reset, and all four starts pass; signoff-31 passed every
check but the record of release 1.7's figures.

The first routed top with the gate (top-49) showed the new path from port to port in shift mode, where the reset
ports' bound of 7.69 ns met the 15 ns output delay::

   Startpoint: up_rst_n (input port)
   Endpoint: evt_valid (output port clocked by up_clk)
   Path Group: path delay
   Mode: shift
   ...
            -8.193   slack (VIOLATED)

A shift-mode bound of the shift period on that path (top-50) broke the specification's largest ``set_max_delay``
of 8.47 ns in the early sign-off of CI, and top-50's sign-off (signoff-top-31) failed the reset crossing check,
because the read side counted taken words from ``evt_valid`` and so from the pin::

   FAIL  crossings    9 of 10 items passed, 193 s
         fail reset/rst_n: up_rst_n to u_evt_fifo.done_count[0]: stage 1 of 2 (u_evt_fifo.done_count[0]) must
         feed one flip-flop of its own clock and nothing else, ...

The gate is now open in scan mode, where the resets come straight from their pins anyway, so that case analysis
on ``scan_mode`` leaves the pin no path to the port in shift mode and the shift bound is dropped again, and the
read side counts from ``output_valid`` alone. In functional mode the reset ports' bound of one core period
covers the gate, which needs 0.88 ns of its 2.69 ns. The Verilator runs from the four starts and the project's
benches pass on that RTL.

The same sign-off failed the electrical checks on a few pins that the routed repairs had left::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _077646_/A 2.853 ns (at most 2.507), remap39148/Y 2.847 ns
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer8152/X 310.9 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_evt_fifo.u_buffer.u_macro/A_DIN[20] 0.5549 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_evt_fifo.u_buffer.u_macro/A_DIN[20] 0.4515 ns (at most 0.38)

The first two come from the setup repair, which remaps logic after the slew repair and left an ``a22oi_1``
driving a 2.5 ns edge on the flow's own extraction (its final report lists it). The last two are a 270 um wire
into the event buffer, 0.42 ns at the slow corner, where the SRAMs' Liberty allows more than at the typical and
fast corners, which the repair does not read. The routed repair stage now repairs the slews again after the
timing repairs, and puts a buffer in front of each SRAM input over 0.3 ns at the slow corner (two on top-50's
database, A_DIN[20] and A_DIN[22] of the event buffer), then repairs hold once more.
