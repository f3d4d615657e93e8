Placement runs
==============

=================  ========  ===========  ===========  =========  ========  ======================
Run                Level     Stage        WNS (ns)     TNS (ns)   Overflow  Cell area (um2)
=================  ========  ===========  ===========  =========  ========  ======================
place-1            ddc_top   3_place      -0.902       -10.634    0.099     1,085,699 (synthesis)
place-2            ddc_top   3_place      +0.674       0.000      0.099     1,085,699 (synthesis)
place-2            ddc_chan  3_place      +0.808       0.000      0.099     147,507 (synthesis)
=================  ========  ===========  ===========  =========  ========  ======================

All runs are at the slow corner on placement parasitics with ideal clocks, scan flops and clock gates,
on the RTL of commit b2b0b8b. Hold, routing and DRC were not run.

place-1: first top placement
----------------------------

The top's first placement on the real RTL missed setup by 0.90 ns in the read-modify-write of bank 2.
The address register ``s2_addr`` drove its compare through 1.7 ns of buffered wire before 6 ns of logic::

   0.411    0.411 ^ u_bins.g_bank[2].u_bank.s2_addr[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
   0.623    1.034 ^ max_length20444/X (sg13g2_buf_1)
   0.584    1.618 ^ max_length20445/X (sg13g2_buf_1)
   0.471    2.089 ^ max_length20446/X (sg13g2_buf_1)
   ...
   0.003    8.755 ^ u_bins.g_bank[2].u_bank.w1_word[41]$_DFF_P_/D (sg13g2_sdfrbpq_2)

The flow had only repaired slew and capacitance after placement. Setup repair with a 0.1 ns margin
after legalization was added to both levels (place-2), which took the top to +0.674 ns and left the
partition at +0.808 ns, with 436 buffers and 66 resized cells at the top.
