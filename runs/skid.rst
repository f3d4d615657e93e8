Skid buffer sizing
==================

Release 1.8
-----------

Release 1.7's skid buffer of 8 entries lost samples on a steady scan at one hit per pixel with two pixels of
jitter, which the specification's hand calculation had called lossless. The calculation let a freed place take a
new entry in the same cycle and did not follow the arbiter as built: repeat hits that find their bank's port A
taken by the sweep's read wait in the buffer, same-bank pairs add two entries at once, and no sample overtakes an
older entry of its bank.

Measurement
~~~~~~~~~~~

``tests/unit/skid_rate_tb.sv`` drives ``bin_core`` with the kit's memory model: both samples valid in every cycle
of one rising line, sample n at ``floor(u0 + n / k + j)`` for k hits per pixel, j uniform in [-J, J). ``make -f
tests/unit/skid.mk skid-table SKID_TABLE_DEPTH=N`` runs 24 rows (1, 2, 4 and 8 hits per pixel, 0 to 16 pixels of
jitter), 10 million cycles in five seeds for the rows with two or more pixels of jitter and 2 million for the
others, 176 million cycles in about 70 s on six jobs. Cycles with a drop per million, from those tables:

=======  ==========  ==========  ==========  ==========  ==========  ==========
Depth    1 hit +-2   1 hit +-4   1 hit +-8   1 hit +-16  2 hits +-4  2 hits +-8
=======  ==========  ==========  ==========  ==========  ==========  ==========
8        55.5        102.4       131.3       128.6       56.8        69.2
10       4.3         9.6         13.0        13.3        4.3         4.9
12       0.4         0.9         1.3         2.0         0.9         1.0
13       0           0           0.8         1.2         0.3         0.4
14       0           0           0.4         0.5         0           0.4
15       0           0           0.2         0           0           0.2
16       0           0           0           0           0           0
=======  ==========  ==========  ==========  ==========  ==========  ==========

``scripts/skid_rate.py --long`` then ran 100 million cycles a row at one hit per pixel and 50 million at two hits.
Depth 16 dropped one cycle at one hit and +-8 and one at two hits and +-8. Depth 13 dropped 0.06, 0.21 and 0.33
cycles a million at one hit and +-2, +-4 and +-8, and 0.12 and 0.22 at two hits and +-4 and +-8. The short test
``skid-rate`` (one hit, +-2 and +-4, 60,000 cycles, four seeds each) loses samples in 7 of its 8 runs at depth 8
(``skid-rate-bad``) and none at 13.

Layout
~~~~~~

The first choice was 16 entries. Its development build (route-19 with top-48) synthesized to 57,922 cells and
instances at the top against 51,705 for release 1.7, and its global route kept 6,180 tracks of overflow after 58
rounds, most of it over the upper row of bank SRAMs and at the bank block's north-east corner, where the routes
between the column and the band cross. Setup at global routing was -0.889 ns (``scan_en`` into a ring-domain
flop, with 1,496 endpoints short). The detailed router left 967 violations, and extraction stopped on them.

Each depth was then taken through placement and global routing of the top alone (``make grt-top``, four threads),
with the head's flow, and release 1.7 rebuilt from tag ``v1.7`` for comparison:

=====================  ==========  ====================  =========================
Build                  Top cells   Overflow (tracks)     Setup at 5_1_grt (ns)
=====================  ==========  ====================  =========================
release 1.7, depth 8   51,705      181                   +0.312
depth 12               54,815      168                   +0.070
depth 13               55,668      194                   +0.127
depth 14               56,243      5,986                 -0.892
depth 16               57,922      6,180                 -0.889
depth 16, routability  57,922      9,477                 +0.584 (placement)
=====================  ==========  ====================  =========================

Routability-driven incremental placement spread the arbiter further and made the overflow worse (9,477 tracks,
and 16,470 with the target density lowered from 0.70 to 0.64), so the flow keeps its placement.

13 entries routed first: top-50 kept 194 tracks of overflow and signed off at +0.092 ns setup, with failures of
its own that ``runs/faults_1_8.rst`` records. The first whole run of the release candidate (commit 93a8b7a, 13
entries, top-51) then changed the event FIFO by a few gates (55,620 cells against 55,655), and its global route
kept 1,817 tracks; after detailed routing and the routed repairs 95 endpoints still missed setup, by up to
-0.353 ns (status counters in ``top_regs``, the rotation's radius, clock gates), and its sign-off was stopped. The
same commit with 12 entries (grt-12b) kept 84 tracks, +0.107 ns at global routing and +0.170 ns after the routed
repairs:

=====================  ==========  ====================  =========================
Build                  Top cells   Overflow (tracks)     Setup (ns)
=====================  ==========  ====================  =========================
top-50, depth 13       55,655      194                   +0.092 at sign-off
top-51, depth 13       55,620      1,817                 -0.353 after the repairs
grt-12b, depth 12      55,212      84                    +0.170 after the repairs
=====================  ==========  ====================  =========================

At 13 entries the band is at the edge of its routing, where a change of a few cells moves the overflow by a
factor of ten, so release 1.8 takes 12 entries. Its drops are 0.25, 0.82 and 0.95 cycles a million at one hit
per pixel with +-2, +-4 and +-8 pixels of jitter (100 million cycles each), and 0.46 and 0.56 at two hits with
+-4 and +-8 (50 million), listed in the Integration notes. A deeper buffer needs a cheaper structure than the
shared pool with an age matrix and four selections of 12 to 1, which was not tried.

Release 1.9
-----------

Release 1.8's 12 entries lost samples on steady scans that release 1.7's sizing calls lossless. Release 1.9 keeps
the 12 entries and changes the arbitration. All figures below come from ``tests/unit/skid_rate_tb.sv`` on the
bins unit with the kit's memory model, run by ``scripts/skid_rate.py`` (five seeds of 2 million cycles for each
row with two or more pixels of jitter) on development builds of ``bin_arb``; the builds other than the released
one are not in the tree.

Cause
~~~~~

A build with one queue of 12 entries for each bank in place of the shared pool (per-bank queues cost no age
order) held up to 9 entries in one bank within 60,000 cycles at one hit per pixel with +-2 and +-4 pixels, and
11 in 2 million cycles with +-4: the backlog gathers in one bank at a time, so per-bank queues would need about
16 entries each. A probe build that ignored the sweep's reads of port A (functionally wrong) held at most 6
entries in any bank at one hit per pixel with +-2, +-4 and +-8 pixels, with each further entry about nine times
rarer. The tail therefore comes from repeat hits held off their bank by the sweep's read. Release 1.8 held off
every repeat hit in such a cycle, including one whose word one of the two accesses ahead of it in the bank's
pipeline writes, which the bank takes from its forward mux without reading port A.

Changes measured
~~~~~~~~~~~~~~~~

Cycles with a drop a million (drops in 10 million cycles) at one and two hits per pixel with +-8 and +-16 pixels,
where release 1.8's 12 entries dropped 1.3, 2.0, 1.0 and 0.6 cycles a million:

===============================================  ==========  ==========  ==========  ==========
Build                                            1 hit +-8   1 hit +-16  2 hits +-8  2 hits +-16
===============================================  ==========  ==========  ==========  ==========
a: forwarded repeat hits not held by the sweep   0           0.5         0.1         0.3
a with 13 entries                                0           0.3         0           0
a with 14 entries                                0           0.1         0           0
b: a, and a new first hit passes a held entry    0           0.2         0           0.1
of its bank on another word
c: a, and a held repeat hit reads port B when    0           0           0           0.1
no write is due on it
d: a, and every place served in a cycle taken    0           0.1         0           0
again in that cycle
e: c and d                                       0           0           0           0
f (released): a, and one place served in a       0           0.3         0           0
cycle taken again in that cycle
===============================================  ==========  ==========  ==========  ==========

Change a alone left drops at two hits per pixel. Under a backlog a bank issues in every cycle, so port B writes
in every cycle and c helps little where it is needed; b needs the word of each new sample compared with every
entry; c adds a 64-bit read register to each bank and 256 macro outputs in the crowded bank block; 13 and more
entries did not route reliably in release 1.8. Release 1.9 takes a and one reused place (f), which add a flag to
each entry and to each sample register, a selection of the reused place from the oldest-entry flags, and no
comparator or wire from the banks, since a bank's second stage holds what its first stage held a cycle before.

Release 1.9 on the whole table (``make -f tests/unit/skid.mk skid-table``, 176 million cycles): no drop in any
row but one hit per pixel with +-16 pixels (3 drops in 10 million cycles), largest occupancy 12 at +-16 pixels,
11 at two hits with +-8 and at most 10 elsewhere. ``scripts/skid_rate.py --long 50000000`` at one and two hits
with +-8 and +-16 pixels dropped none in 50 million cycles at one and two hits with +-8 and at two hits with +-16,
and 6 cycles (0.12 a million) at one hit with +-16.

Test
~~~~

``make -f tests/unit/skid.mk skid-steady`` runs three steady scans in eight seeds each: one hit per pixel with
+-4 pixels for 1.8 million cycles, two hits with +-4 for 0.9 million and one hit with +-2 for 0.9 million, and
fails if any run loses a sample. On release 1.8's RTL (tag ``v1.8`` with this bench) 8 of the 24 runs lost
samples, 16 in all (one hit +-4: seeds 1 to 6 with 2, 1, 1, 1, 2 and 5; two hits +-4: seed 1 with 2; one hit
+-2: seed 5 with 2). On release 1.9 none does. ``skid-steady-bad`` runs the same on a 4-entry buffer, where all
24 runs lose samples. Both run in CI.
