Runs
====

One row per run of the flow, at the last stage that it reached. Timing at ``3_place`` to ``6_final`` is the
flow's own (slow corner for setup, fast corner for hold, on estimated wires up to global routing and on
extracted wires at ``6_final``). A sign-off row gives the worst figure of the sign-off command over both modes
and all three corners. Overflow is the placer's density overflow at ``3_place`` and the global router's
overflow in tracks, after its extra rounds, from ``5_1_grt`` on. DRC counts the router's markers and, at
sign-off, those of the kit's KLayout deck. Utilization is the legalizer's after global routing for route-1
and the top's layout runs (cells over the rows left free by macros, partitions and blockages), and
sign-off's (cells and macros over the core, fill left out) for the others. The top's cell area is the
legalizer's, diodes included.

==========  ========  ========  ========  ========  ========  =========  =====  ======================  ======
Run         Level     Stage     WNS (ns)  TNS (ns)  Hold      Overflow   DRC    Cell area (um2)         Util.
==========  ========  ========  ========  ========  ========  =========  =====  ======================  ======
place-1     ddc_top   3_place   -0.902    -10.634   n/r       0.099      n/r    1,085,699 (synthesis)   n/r
place-2     ddc_top   3_place   +0.674    0.000     n/r       0.099      n/r    1,085,699 (synthesis)   n/r
place-2     ddc_chan  3_place   +0.808    0.000     n/r       0.099      n/r    147,507 (synthesis)     83.0%
route-1     ddc_chan  6_final   +0.856    0.000     +0.090    0          0      192,339                 85.4%
route-2     ddc_chan  sign-off  +0.863    0.000     +0.020    0          0      192,290                 85.2%
route-3     ddc_chan  sign-off  +0.846    0.000     +0.019    0          0      192,143                 85.1%
route-4     ddc_chan  sign-off  +0.825    0.000     +0.038    0          0      192,384                 85.2%
signoff-5   ddc_chan  sign-off  +0.825    0.000     +0.038    0          0      192,384                 85.2%
signoff-6   ddc_chan  sign-off  +0.825    0.000     +0.073    0          0      192,384                 85.2%
top-1       ddc_top   5_1_grt   -8.854    -250.520  +0.018    4,181      n/r    1,434,945               74.9%
top-2       ddc_top   5_1_grt   +0.122    0.000     +0.070    2,157      n/r    1,459,601               80.1%
top-3       ddc_top   5_1_grt   +0.071    0.000     +0.075    946        n/r    1,440,695               79.8%
top-4       ddc_top   6_final   +0.146    0.000     +0.052    514        0      1,447,448               79.8%
top-4       ddc_top   sign-off  -0.012    -0.019    -0.933    514        n/r    1,447,448               79.8%
top-5       ddc_top   6_1_eco   +0.360    0.000     +0.080    528        0      1,445,796               79.8%
top-5       ddc_top   sign-off  +0.168    0.000     +0.047    528        4,096  1,445,796               79.8%
top-5       ddc_top   DRC, LVS  n/r       n/r       n/r       528        0      1,445,796               79.8%
top-5       ddc_top   sign-off  +0.168    0.000     +0.047    528        0      1,445,796               79.8%
top-6       ddc_top   5_1_grt   +0.720    0.000     +0.100    393        n/r    1,467,855               80.2%
top-7       ddc_top   5_1_grt   -0.862    -4.967    +0.100    771        n/r    1,462,163               80.1%
top-8       ddc_top   5_1_grt   +0.297    0.000     +0.101    193        n/r    1,456,266               80.0%
top-9       ddc_top   5_1_grt   +0.210    0.000     +0.087    7,145      n/r    1,451,699               79.9%
top-10      ddc_top   5_1_grt   +0.292    0.000     +0.100    268        n/r    1,449,614               79.9%
top-11      ddc_top   5_1_grt   +0.545    0.000     +0.081    3,541      n/r    1,465,068               80.1%
top-12      ddc_top   5_1_grt   +0.711    0.000     +0.100    399        n/r    1,451,988               79.9%
top-13      ddc_top   5_1_grt   +0.395    0.000     +0.100    232        n/r    1,461,020               80.1%
top-14      ddc_top   5_1_grt   +0.593    0.000     +0.100    69         n/r    1,453,506               79.9%
route-5     ddc_chan  6_final   n/r       n/r       n/r       0          0      194,160                 n/r
signoff-7   ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-15      ddc_top   5_1_grt   +0.566    0.000     +0.100    657        n/r    n/r                     78.9%
top-15      ddc_top   6_1_eco   +0.456    0.000     +0.094    657        0      1,395,400               78.9%
top-15      ddc_top   sign-off  +0.391    0.000     +0.055    657        0      1,395,400               78.9%
route-6     ddc_chan  6_final   n/r       n/r       n/r       0          0      194,160                 n/r
signoff-8   ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-16      ddc_top   5_1_grt   +0.393    0.000     +0.101    1,034      n/r    n/r                     77.5%
top-16      ddc_top   6_1_eco   +0.395    0.000     +0.112    1,034      139    n/r                     77.6%
top-16      ddc_top   sign-off  n/r       n/r       n/r       1,034      n/r    n/r                     77.6%
top-17      ddc_top   5_1_grt   -2.960    n/r       -0.156    n/r        n/r    n/r                     n/r
top-18      ddc_top   5_1_grt   +0.765    0.000     +0.100    844        n/r    n/r                     n/r
top-19      ddc_top   5_1_grt   +0.445    0.000     +0.100    150        n/r    n/r                     77.6%
top-20      ddc_top   5_1_grt   +0.481    0.000     +0.100    434        n/r    n/r                     n/r
route-7     ddc_chan  6_final   n/r       n/r       n/r       0          0      194,160                 n/r
signoff-9   ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-21      ddc_top   5_1_grt   +0.545    0.000     +0.102    192        n/r    n/r                     77.5%
top-21      ddc_top   6_1_eco   +0.299    0.000     +0.123    192        0      n/r                     77.6%
top-21      ddc_top   sign-off  +0.490    0.000     +0.107    192        0      1,324,400               77.6%
top-22      ddc_top   6_1_eco   +0.319    0.000     +0.132    161        0      n/r                     n/r
top-25      ddc_top   6_1_eco   +0.319    0.000     +0.132    161        0      n/r                     n/r
route-8     ddc_chan  6_final   n/r       n/r       n/r       0          0      194,160                 n/r
signoff-10  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-26      ddc_top   sign-off  -0.047    -0.082    n/r       161        n/r    n/r                     77.6%
route-9     ddc_chan  6_final   n/r       n/r       n/r       0          0      194,160                 n/r
signoff-11  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-27      ddc_top   5_1_grt   +0.730    0.000     +0.100    161        n/r    n/r                     n/r
top-27      ddc_top   6_1_eco   +0.557    0.000     +0.132    161        0      n/r                     77.7%
top-27      ddc_top   sign-off  +0.075    0.000     +0.123    161        0      1,327,518               77.7%
route-10    ddc_chan  6_final   n/r       n/r       n/r       0          0      194,160                 n/r
signoff-12  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-28      ddc_top   5_1_grt   +0.386    0.000     +0.100    566        n/r    n/r                     n/r
top-28      ddc_top   6_1_eco   +0.523    0.000     +0.135    566        0      n/r                     77.6%
top-28      ddc_top   sign-off  +0.465    0.000     +0.073    566        0      1,326,179               77.6%
top-29      ddc_top   5_1_grt   n/r       n/r       n/r       621        n/r    n/r                     n/r
top-30      ddc_top   5_1_grt   +0.406    0.000     +0.101    585        n/r    n/r                     n/r
top-30      ddc_top   6_1_eco   +0.450    0.000     +0.124    585        0      n/r                     77.6%
signoff-13  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-30      ddc_top   sign-off  +0.410    0.000     +0.093    585        0      1,322,484               77.6%
signoff-14  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-30      ddc_top   sign-off  +0.410    0.000     +0.093    585        0      1,322,484               77.6%
signoff-15  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-30      ddc_top   sign-off  +0.410    0.000     +0.093    585        0      1,322,484               77.6%
top-31      ddc_top   5_1_grt   +0.717    0.000     +0.100    460        n/r    n/r                     n/r
top-31      ddc_top   6_1_eco   +0.708    0.000     +0.132    460        0      n/r                     n/r
top-32      ddc_top   5_1_grt   +0.791    0.000     +0.101    843        n/r    n/r                     77.4%
top-32      ddc_top   6_1_eco   +0.498    0.000     +0.134    843        0      n/r                     77.4%
top-33      ddc_top   5_1_grt   +0.620    0.000     +0.100    868        n/r    n/r                     n/r
top-33      ddc_top   6_1_eco   +0.683    0.000     +0.125    868        n/r    n/r                     n/r
top-33      ddc_top   sign-off  +0.590    0.000     +0.115    868        n/r    n/r                     n/r
top-34      ddc_top   5_1_grt   +0.768    0.000     +0.100    507        n/r    n/r                     77.6%
top-34      ddc_top   6_1_eco   +0.559    0.000     +0.111    507        0      n/r                     77.6%
top-34      ddc_top   sign-off  +0.109    0.000     +0.127    507        0      1,331,093               77.7%
top-35      ddc_top   6_1_eco   +0.811    0.000     +0.111    507        0      n/r                     n/r
top-35      ddc_top   sign-off  +0.595    0.000     +0.120    507        n/r    n/r                     n/r
signoff-16  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-36      ddc_top   5_1_grt   +0.416    0.000     +0.100    479        n/r    n/r                     77.6%
top-36      ddc_top   6_1_eco   +0.496    0.000     +0.112    479        0      n/r                     77.6%
top-36      ddc_top   sign-off  +0.319    0.000     +0.097    479        0      1,330,258               77.7%
ninth-1     ddc_top   ECO       +0.463    0.000     +0.110    n/r        0      n/r                     77.7%
ninth-1     ddc_top   sign-off  +0.280    0.000     +0.098    n/r        0      1,332,770               77.7%
signoff-17  ddc_chan  sign-off  +0.560    0.000     +0.065    0          0      194,160                 n/r
top-37      ddc_top   6_1_eco   +0.496    0.000     +0.112    479        0      n/r                     77.6%
top-37      ddc_top   sign-off  +0.319    0.000     +0.097    479        0      1,330,258               77.7%
ninth-2     ddc_top   ECO       +0.463    0.000     +0.110    n/r        0      n/r                     77.7%
ninth-2     ddc_top   sign-off  +0.280    0.000     +0.098    n/r        0      1,332,770               77.7%
route-11    ddc_chan  6_final   +0.323    0.000     +0.100    1          0      n/r                     85.7%
top-38      ddc_top   6_1_eco   +0.916    0.000     +0.127    444        0      n/r                     77.5%
route-12    ddc_chan  6_final   +0.216    0.000     +0.091    1          0      n/r                     86.9%
top-39      ddc_top   6_1_eco   +0.413    0.000     +0.119    75         0      n/r                     77.6%
signoff-18  ddc_chan  sign-off  n/r       n/r       n/r       1          0      n/r                     n/r
route-15    ddc_chan  6_final   +0.239    0.000     +0.101    2          0      n/r                     n/r
signoff-21  ddc_chan  sign-off  +0.681    0.000     +0.075    2          0      198,697                 n/r
top-43      ddc_top   6_1_eco   +0.662    0.000     +0.061    102        0      n/r                     77.9%
top-43      ddc_top   sign-off  +0.328    0.000     +0.051    102        0      1,350,665               78.0%
route-16    ddc_chan  6_final   +0.371    0.000     +0.094    0          0      n/r                     n/r
signoff-23  ddc_chan  sign-off  +0.702    0.000     +0.066    0          0      203,461                 n/r
top-44      ddc_top   6_1_eco   +0.761    0.000     +0.125    525        0      n/r                     77.9%
top-45      ddc_top   6_1_eco   +0.792    0.000     +0.100    825        0      n/r                     78.0%
top-45      ddc_top   sign-off  +0.749    0.000     +0.057    825        n/r    n/r                     n/r
route-17    ddc_chan  6_final   +0.408    0.000     +0.087    1          0      n/r                     n/r
signoff-24  ddc_chan  sign-off  +0.558    0.000     +0.076    1          0      204,492                 87.6%
top-46      ddc_top   6_1_eco   +0.532    0.000     +0.111    232        0      n/r                     78.2%
top-46      ddc_top   sign-off  +0.368    0.000     +0.076    232        0      1,365,160               78.3%
posq-3      ddc_top   sign-off  -0.540    -6.893    n/r       232        n/r    1,365,160               n/r
posq-5      ddc_top   6_2_posq  +0.314    0.000     n/r       232        0      1,365,160               n/r
posq-8      ddc_top   6_2_posq  +0.317    0.000     n/r       232        0      1,365,160               n/r
posq-9      ddc_top   6_2_posq  +0.480    0.000     n/r       232        0      1,365,160               n/r
posq-9      ddc_top   sign-off  +0.251    0.000     +0.076    232        0      1,365,160               78.3%
place-3     ddc_chan  3_place   +0.141    0.000     n/r       n/r        n/r    n/r                     n/r
place-3     ddc_top   3_place   +0.619    0.000     n/r       n/r        n/r    n/r                     n/r
route-18    ddc_chan  6_final   +0.125    0.000     +0.093    0          0      n/r                     n/r
signoff-29  ddc_chan  sign-off  +0.109    0.000     +0.071    0          0      207,651                 88.2%
top-47      ddc_top   6_1_eco   +0.503    0.000     +0.104    181        0      n/r                     n/r
top-47      ddc_top   sign-off  +0.436    0.000     +0.097    181        0      1,390,661               78.8%
route-19    ddc_chan  6_final   +0.104    0.000     +0.084    0          0      n/r                     n/r
signoff-32  ddc_chan  sign-off  +0.104    0.000     +0.061    0          0      208,077                 n/r
top-48      ddc_top   5_1_grt   -0.889    -323.461  +0.076    6,180      n/r    n/r                     n/r
top-48      ddc_top   5_route   n/r       n/r       n/r       6,180      967    n/r                     n/r
grt-8       ddc_top   5_1_grt   +0.312    0.000     +0.100    181        n/r    n/r                     n/r
grt-12      ddc_top   5_1_grt   +0.070    0.000     +0.101    168        n/r    n/r                     n/r
grt-13      ddc_top   5_1_grt   +0.127    0.000     +0.100    194        n/r    n/r                     n/r
grt-14      ddc_top   5_1_grt   -0.892    -211.586  +0.082    5,986      n/r    n/r                     n/r
grt-16r     ddc_top   5_1_grt   n/r       n/r       n/r       9,477      n/r    n/r                     n/r
grt-16d     ddc_top   5_1_grt   n/r       n/r       n/r       16,470     n/r    n/r                     n/r
top-49      ddc_top   6_1_eco   +0.133    0.000     +0.042    194        0      n/r                     n/r
top-50      ddc_top   sign-off  +0.092    0.000     +0.031    194        0      1,445,900               n/r
top-51      ddc_top   5_1_grt   -0.231    -14.528   +0.097    1,817      n/r    n/r                     n/r
top-51      ddc_top   6_1_eco   -0.353    -8.247    +0.085    1,817      0      n/r                     n/r
grt-12b     ddc_top   6_1_eco   +0.393    0.000     +0.103    84         0      n/r                     n/r
signoff-35  ddc_chan  sign-off  +0.104    0.000     +0.061    0          0      208,077                 n/r
top-52      ddc_top   6_1_eco   +0.393    0.000     +0.103    84         0      n/r                     n/r
top-52      ddc_top   sign-off  +0.261    0.000     +0.075    84         0      1,418,044               n/r
top-53      ddc_top   6_1_eco   +0.380    0.000     +0.085    84         0      n/r                     n/r
signoff-36  ddc_chan  sign-off  +0.104    0.000     +0.061    0          0      208,077                 n/r
top-53      ddc_top   sign-off  +0.215    0.000     +0.061    84         0      1,418,091               n/r
==========  ========  ========  ========  ========  ========  =========  =====  ======================  ======

n/r: not run or not recorded. The placement runs are described in :doc:`placement`, the partition's layout
runs in :doc:`route` and its sign-off runs in :doc:`signoff_ddc_chan`. The top's layout runs are described
in :doc:`route_top` and its sign-off runs in :doc:`signoff_ddc_top`. The sign-off row of top-4 is from
signoff-top-1, stopped before its DRC ended, and its hold figure lies in shift mode. Those of top-5 are
from signoff-top-2, whose DRC markers all lie inside the partitions, from the partial re-check of DRC
(main deck), LVS and levels in signoff-top-3, and, in the last row, from the whole run signoff-top-4 (SIGNOFF
OPEN, with size and the RTL comparison open).

The sign-off rows of top-15, top-21, top-26 and top-27 are those of signoff-top-5, signoff-top-7, signoff-top-8
and signoff-top-9. top-17 to top-20 stopped at global route, and top-22 to top-25 were judged by flat timing on
the flow's own extraction. Release 1.0 is top-27 with route-9 (commit 953774c), signed off by signoff-top-9 and
signoff-11. Release 1.1 is top-28 with route-10 (commit 0a5dd5c), signed off by signoff-top-10 and signoff-12;
the sign-off row of top-28 is that of signoff-top-10. top-29 stopped at global route. Release 1.2 is top-30
with route-10 (commit 86435bf), signed off by signoff-top-11 and signoff-13; the first sign-off row of top-30 is that
of signoff-top-11. The whole run of commit 2d42aa3, with the tests added after the release, gave the same
layouts again; its rows are signoff-14 and, in the second sign-off row of top-30, signoff-top-12. A clean
rebuild of commit 81786d7 from a clean checkout, which gave route-10's DEF byte for byte (sha256 7f9b46918b93...) and
top-30's sign-off figures, gives the before figures of release 1.3: signoff-15 and, in the third sign-off row of top-30, signoff-top-13. top-31 to top-34 are the trials
of release 1.3 (:doc:`route_top`): the sign-off of top-31 (signoff-top-14) and of top-32 (signoff-top-15) stopped
after the failures recorded there, and the row of top-33 is its partial run signoff-top-16. The sign-off row of top-34 is signoff-top-17, and that of
top-35, the routed repairs run again on top-34's routed database, is its partial run signoff-top-18. Release 1.3
is top-36 with route-10 (commit a51c7a8), signed off by signoff-top-19 and signoff-16. ninth-1 is the NINTH ECO
(:doc:`eco_ninth`) on top-36 in a development build, signed off by signoff-ninth-1. The whole run of commit
cf18ad3 rebuilt route-10 and top-36 byte for byte as top-37 (signoff-17 and signoff-top-20) and made the ECO
again as ninth-2 with ninth-1's DEF, signed off by signoff-ninth-2. Release 1.4 is ninth-2 with route-10. The ECO's
rows at the stage ECO give its own extraction (``6_2_ninth``); it runs no global route of its own, so no overflow is
given. route-11 with top-38 and route-12 with top-39 are the two power changes of release 1.5 (:doc:`power`),
measured by the power check alone (power-5 to power-8); signoff-18 is the partition's first whole run on route-12.
The builds between them, route-13 and route-14 with top-40 and top-41, stopped or failed on the RTL's clock gates
and assertions as :doc:`signoff_ddc_chan` records; top-40 stopped twice in the tree stage, once on logic reading the
core reset inverted and once on the partitions' reset trunk, after that logic had pulled the core reset
synchronizer east. route-15 is the partition's DEF of the last three builds (sha256 d95d8814ae9e...). top-42 and
its partial sign-off signoff-top-21 stopped in DRC, after the RTL comparison had found the flag input fields read
as memories. Release 1.5 is top-43 with route-15 (commit 20916fc), signed off by signoff-top-22 and signoff-21 in
the whole run from a clean checkout. The power runs of the windows are power-1 to power-4 on release 1.4's layouts
and power-9 to power-14 on release 1.5's. metal-1 is the metal-only change stage's
test on top-43 (:doc:`eco_metal`), checked by its own comparison and XOR and by the frozen check alone. route-16
with top-44 and top-45 add the spare cells of release 1.6 (the floorplan document, Spare cells). route-16's first
sign-off, signoff-22, failed only on the record of release 1.5's figures, and signoff-23 recorded the new ones. The
sign-off row of top-45 is the partial run signoff-top-23 (slack and electrical checks alone), and top-44 has none.
route-17 and top-46 are release 1.6, built with
the pin plans and the spares: signoff-24 and signoff-top-25 signed them off in the working build, and the whole run
on a clean checkout of commit 36218b0 gave the same DEFs byte for byte. That whole run's sign-off runs, signoff-25,
signoff-top-26 and signoff-posq-3, passed and recorded ``runs/signoff.csv``, but the machine was shut down while its
own checks and ``--release`` runs were still going, and its build was lost. A second whole run of commit 36218b0 on a
new clone, with signoff-26, signoff-top-27 and signoff-posq-4, recorded the same figures line for line and is the
release: its own checks, ``--release`` runs and hand-off are the ones recorded. Its DEFs were not compared with the
first run's, which were lost. extra-drc-1 (working build) and extra-drc-2 (the second whole run's GDS) ran the
kit's extra DRC rules on top-46 (:doc:`signoff_ddc_top`). signoff-top-24 was stopped by mistake with
an ECO run of the same make. posq-1 to posq-9 are the metal-only change of release 1.6.1 on top-46, with the
edit lists that ``runs/eco_posq.rst`` describes. A 6_2_posq row gives OpenSTA's worst slack through a spare on the
stage's own extraction, slow corner; posq-1, 2, 4, 6 and 7 stopped in the stage. posq-3's sign-off (signoff-posq-1)
failed on setup alone, and posq-9's (signoff-posq-2) passed every check but the record, which had no row for the
new configuration yet. place-3, route-18 and top-47 are release 1.7, the 130 MHz grade (:doc:`grade_130`): place-3 is the RTL with the
position queue's fold at 7.69 ns through placement at both levels, and route-18 and top-47 its full flow in the
working build, signed off there by signoff-27 and signoff-top-28. signoff-27 failed only the record of release
1.6's figures; signoff-top-28 failed the record and, since the partition had no passing run yet, the levels, LVS
and DRC checks. The whole run on a clean checkout of commit db72c0a gave route-18's and top-47's DEFs byte for
byte and signed them off (signoff-28 and signoff-top-29, both SIGNOFF PASS, and PASS with ``--release``). The
release is the whole run of commit fa2f147, which corrects the specification's cell counts and names the grade in
the hand-off manifest: it gave the same DEFs again and signed them off with the same figures (signoff-29 and
signoff-top-30); the sign-off rows are theirs. extra-drc-3 ran the kit's
extra DRC rules on release 1.6.1's GDS rebuilt from tag ``v1.6``, and extra-drc-4 on release 1.7's top.

Release 1.8 mends three faults in the RTL (:doc:`skid`, :doc:`faults_1_8`). route-19 is the partition with the
ring reset mend; its first sign-off runs failed the gate-level runs on ``evt_valid`` (signoff-30) and the record
of release 1.7's figures (signoff-31), signoff-32 passed and recorded, and signoff-33 passed again with the top's
13-entry RTL. top-48 is the top with 16 skid entries, whose detailed routing did not close. grt-8 to grt-16d are
placements and global routes of the top alone for the skid depth: grt-8 is release 1.7 rebuilt from tag ``v1.7``,
the others the head with 12, 13, 14 and 16 entries, grt-16r with routability-driven placement and grt-16d with it
and a lower target density (their flow reported no slack). top-49 and top-50 are the 13-entry top: top-49 was not
signed off, and top-50's row is its sign-off signoff-top-31, which failed the crossing, electrical and SDC checks
(:doc:`faults_1_8`) and the levels check after its RTL was edited during the run. top-51 is the first whole run of
the release candidate, commit 93a8b7a, whose partition passed (signoff-34) and whose top was stopped before its
sign-off ended. grt-12b is the head with 12 entries through the routed repairs in two passes (+0.170 ns after one
pass). The whole run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit cd00fff built
route-19 again byte for byte (signoff-35) and top-52, which grt-12b had given before, signed off by signoff-top-32
(SIGNOFF PASS); its own checks then failed flat timing on one partition budget (``runs/own_checks.rst``), and the
run was stopped there. Release 1.8 is that run carried on at commit ce9c476, which changes the top's routed
repairs alone: it kept route-19 and signoff-35 and made top-53 from the routed repairs on, signed off by
signoff-top-33 (SIGNOFF PASS), and its own checks passed. At commit 09f9553, which corrects the specification's
chain lengths, the run signed both levels off again on the same layouts (signoff-36 and signoff-top-34), whose
rows are top-53's sign-off row and signoff-36. The
hand-off checks are described in :doc:`handoff`,
the project's own checks in :doc:`own_checks`, the sizing in :doc:`sizing` and the changes after the RTL
freeze in :doc:`freeze`.

Release 1.9 mends the skid buffer in the bin arbiter (:doc:`skid`) and keeps route-19. top-54 is the top with the
new arbiter: its routed repairs of release 1.8 did not close (the first ECO runs on it, ``runs/signoff_ddc_top.rst``),
and the routed repairs of commit 9d4fa26 closed it, judged by ``signoff run --only timing`` (so_t1 and so_t2
failed, so_t3 passed). Trials that did not reach detailed routing: slews repaired to 1 ns at global routing and a
60% density cap on the band's east end at global placement, both with far more overflow. The whole run of ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit f1c6796 built route-19 byte for byte (signoff-37)
and top-54 (DEF sha256 4e581d391dc6..., signoff-top-35), both SIGNOFF PASS and PASS with ``--release``; its own
checks passed, and the hand-off views were written.
