Runs
====

One row per run of the flow, at the last stage that it reached. Timing at ``3_place`` to ``6_final`` is the
flow's own (slow corner for setup, fast corner for hold, on estimated wires up to global routing and on
extracted wires at ``6_final``). A sign-off row gives the worst figure of the sign-off command over both modes
and all three corners. Overflow is the placer's density overflow at ``3_place`` and the global router's
overflow in tracks, after its extra rounds, from ``5_1_grt`` on. DRC counts the router's markers and, at
sign-off, those of the kit's KLayout deck. Utilization is the legalizer's after global routing for route-1,
and sign-off's (cells and macros over the core, fill left out) for the others.

=========  ========  ========  ========  ========  ========  =========  =====  ======================  ======
Run        Level     Stage     WNS (ns)  TNS (ns)  Hold      Overflow   DRC    Cell area (um2)         Util.
=========  ========  ========  ========  ========  ========  =========  =====  ======================  ======
place-1    ddc_top   3_place   -0.902    -10.634   n/r       0.099      n/r    1,085,699 (synthesis)   n/r
place-2    ddc_top   3_place   +0.674    0.000     n/r       0.099      n/r    1,085,699 (synthesis)   n/r
place-2    ddc_chan  3_place   +0.808    0.000     n/r       0.099      n/r    147,507 (synthesis)     83.0%
route-1    ddc_chan  6_final   +0.856    0.000     +0.090    0          0      192,339                 85.4%
route-2    ddc_chan  sign-off  +0.863    0.000     +0.020    0          0      192,290                 85.2%
route-3    ddc_chan  sign-off  +0.846    0.000     +0.019    0          0      192,143                 85.1%
route-4    ddc_chan  sign-off  +0.825    0.000     +0.038    0          0      192,384                 85.2%
signoff-5  ddc_chan  sign-off  +0.825    0.000     +0.038    0          0      192,384                 85.2%
=========  ========  ========  ========  ========  ========  =========  =====  ======================  ======

n/r: not run or not recorded. The placement runs are described in :doc:`placement`, the partition's layout
runs in :doc:`route` and its sign-off runs in :doc:`signoff_ddc_chan`.
