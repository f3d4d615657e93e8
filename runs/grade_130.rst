The 130 MHz grade
=================

Release 1.7 moves the core clock from 8.47 to 7.69 ns with the same RTL, outline, pins, memories and spare cells,
and with release 1.6.1's position queue rule folded into the RTL. These runs decided how: where the period
stands against the memories, where the placed design stands before any RTL change, and the full flow to sign-off.

Memory floor
------------

``make sram-timing`` reads the SRAMs' slow-corner Liberty. From ``A_CLK`` to the data outputs at the smallest clock
slew and load, the 2P 256x32 takes 5.255 ns, the 2P 512x16 6.358 ns, the 1P 512x64 6.417 ns and the 2P 512x32
6.555 ns, the figures of the grade's plan. With the late derate of 5%, the scan flop's setup on D (0.342 ns at the
fastest slews) and 0.2541 ns of uncertainty, a read into one flop needs 6.11, 7.27, 7.33 and 7.48 ns before wire
and skew. The 512x32 is read on the 10 ns uplink clock, so the reference store (1P 512x64) sets the floor of the
core period at 7.33 ns and keeps 0.36 ns for wire and skew at 7.69 ns. The SRAM inputs need -0.9 to -0.3 ns of
setup on address, data and mask and 0.25 to 0.74 ns on the enables. The floorplan document (Memory paths) gives
each path's structure.

Starting point at placement (place-3)
-------------------------------------

The RTL with the fold, at 7.69 ns, through placement at both levels (``make place-chan place-top``), with scan
flops, clock gates, 5% derates and the setup uncertainty in, on placement parasitics with ideal clocks. The
stage repairs setup with 0.1 ns in hand after legalization. ``make endpoints-chan endpoints-top`` then listed
every setup endpoint below 5% of the period (0.385 ns) by unit and path class, and the worst 20 paths.

==========  ===========================  ========================  ====================  ===================
Level       Global placement (estimate)  After the stage's repair  Failing endpoints     Below 0.385 ns
==========  ===========================  ========================  ====================  ===================
ddc_chan    +0.000 ns                    +0.141 ns                 0                     128 (``u_store``)
ddc_top     -1.052 ns                    +0.619 ns                 0                     0
==========  ===========================  ========================  ====================  ===================

All 128 endpoints of the partition below 0.385 ns are the reference store's read into ``word_self`` and its
neighbours (memory to register, +0.141 to +0.17 ns). The top's repair inserted 1,715 buffers and resized 11,272
cells. Its worst 20 paths are the bank reads into ``rdata_q`` (+0.619 ns, bank 0, and seven more up to +0.72 ns),
``scan_in[3]`` into ``u_chan3`` (+0.621 ns) and the rotation's step registers ``x_q`` and ``y_q`` from ``z_q``
(+0.68 to +0.73 ns)::

   0.619 u_bins.g_bank[0].u_bank.u_lo.u_macro -> u_bins.g_bank[0].u_bank.rdata_q[3]$_DFFE_PP_
   0.621 scan_in[3] -> u_chan3
   0.679 u_rot0.g_pair[0].z_q[1]$_DFFE_PP_ -> u_rot0.x_q[4][23]$_DFFE_PP_
   0.687 u_bins.g_bank[1].u_bank.u_lo.u_macro -> u_bins.g_bank[1].u_bank.rdata_q[26]$_DFFE_PP_

The bin arbiter, the position queue's counter, the rotation's multipliers and the bank's read-modify-write are
not among the worst 20 at either level. No placed report named a failing path, and both levels were within 5% of
the period, so release 1.7 changes no RTL beyond the fold (``runs/freeze.rst``).

Full flow (route-18, top-47)
----------------------------

The partition and the top were then built to GDS at 7.69 ns (``make build/ddc_top/final.gds``). The candidates of
the grade's plan stand as follows on the routed layouts, flow's extraction, slow corner:

===========================================================  ================  =====================
Path                                                         Setup slack       Run
===========================================================  ================  =====================
reference store read into ``word_self`` (partition)          +0.125 ns         route-18
histogram read into ``read_data`` (partition)                +0.380 ns         route-18
bank read into ``rdata_q``                                   +0.503 ns         top-47
bank read, accumulate and write-back into ``B_DIN``          +0.774 ns         top-47
bin arbiter's ``sk_pos`` into ``sk_count``                   +0.785 ns         top-47
rotation, ``product_high_q`` into ``out_offgrid``            +0.786 ns         top-47
bin arbiter's ``state`` into ``accepted``                    +0.823 ns         top-47
position queue (``u_pos_queue``)                             +1.245 ns         top-47
===========================================================  ================  =====================

==========  ========  ========  ========  ========  =========  =====
Run         Stage     WNS (ns)  TNS (ns)  Hold      Overflow   DRC
==========  ========  ========  ========  ========  =========  =====
route-18    4_cts     +0.096    0.000     +0.101    n/r        n/r
route-18    5_1_grt   +0.119    0.000     +0.103    0          n/r
route-18    6_final   +0.125    0.000     +0.093    0          0
top-47      4_cts     -0.327    -89.08    +0.100    n/r        n/r
top-47      5_1_grt   +0.312    0.000     +0.100    181        n/r
top-47      6_final   +0.287    0.000     +0.081    181        0
top-47      6_1_eco   +0.503    0.000     +0.104    181        0
==========  ========  ========  ========  ========  =========  =====

The top's tree stage left -0.327 ns after its own repair, which stopped on the bank write paths into ``B_DIN``
and the partitions' ``scan_en`` (RSZ-0062), and the repair at global routing closed it (+0.312 ns). The global router's overflow before detailed routing was 181 tracks at the top (232 in release 1.6),
cleared by the detailed router. The sign-off runs of the working
build, signoff-27 and signoff-top-28, passed every timing check at both levels. signoff-27 failed only the record,
whose figures were release 1.6's. signoff-top-28 failed the record too, and the levels, LVS and DRC checks,
because the partition had no passing run of its own: the command then read the partition flat and found the kit's
``metal1_pin_Offgrid`` boxes inside the partition's SRAMs, as the Integration notes describe. Its power, 39.55 mW,
left out the partitions for the same reason. The whole runs of ``make signoff`` on clean checkouts of
commit db72c0a and of the release commit fa2f147 rebuilt route-18 and top-47 byte for byte (DEF sha256
10e1767850ff... and c867a103773b...) and signed both off (signoff-28 and signoff-top-29, then signoff-29 and
signoff-top-30).

=================================  ==============================  ==============================
Figure                             signoff-29 (``ddc_chan``)       signoff-top-30 (``ddc_top``)
=================================  ==============================  ==============================
Setup, worst of modes and corners  +0.109 ns, reference store      +0.436 ns, bin arbiter
                                   read into ``word_self``         ``state`` into ``x1_occ``
Hold                               +0.071 ns, store address        +0.097 ns, merge into the event
                                                                   buffer's ``A_DIN``
Partition clock pin min period     (its view)                      +0.122 ns at ``u_chan0/clk``
=================================  ==============================  ==============================

The partition's timing view carries its worst internal path as the clock pin's minimum period, so the top sees
the reference store's read as +0.122 ns at each partition's clock pin. The fastest core period that this layout
allows is therefore about 7.58 ns, set by that read, and 7.33 ns is the floor of the macro alone.

Not run: the typical corner in flat timing, crosstalk, and a trial of the reach of the spare cells at 7.69 ns
(the floorplan document, Spare cells, derives it from the same estimate as release 1.6).
