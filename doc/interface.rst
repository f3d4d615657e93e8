Moundou-DDC interface
=====================

This document gives what is seen at the ports and registers of ``ddc_top`` and ``ddc_chan``. The function behind
them, and the derivation of every size, is in the specification.

Top level
---------

Ports of ``ddc_top``
~~~~~~~~~~~~~~~~~~~~

=================================  =====  =====  ============  =========================================================
Port                               Dir    Width  Clock         Meaning
=================================  =====  =====  ============  =========================================================
``clk``                            in     1                    core clock, 7.69 ns
``rst_n``                          in     1                    core reset, active low
``ring_clk``                       in     1                    ring clock, 40 ns
``ring_rst_n``                     in     1                    ring reset, active low
``up_clk``                         in     1                    uplink clock, 10 ns
``up_rst_n``                       in     1                    uplink reset, active low
``smp_valid``                      in     1      ``clk``       both samples of the cycle are valid
``smp_pol0``, ``smp_pol1``         in     48     ``clk``       channel ``c`` at ``[12c+11:12c]``, unsigned
``smp_radius0``, ``smp_radius1``   in     20     ``clk``       radius, unsigned, one position unit per LSB
``smp_angle0``, ``smp_angle1``     in     20     ``clk``       angle, unsigned, full turn = 2^20
``evt_valid``                      out    1      ``up_clk``    ``evt_data`` holds an event
``evt_data``                       out    32     ``up_clk``    event word
``evt_ready``                      in     1      ``up_clk``    the uplink takes the event
``ring_in``                        in     8      ``ring_clk``  ring bytes from the host
``ring_out``                       out    8      ``ring_clk``  ring bytes to the host
``scan_en``                        in     1      test          shift enable
``scan_mode``                      in     1      test          test mode, bypasses the reset synchronizers
``scan_in``                        in     8      shift         chain inputs
``scan_out``                       out    8      shift         chain outputs
=================================  =====  =====  ============  =========================================================

Sample 0 (the ``*0`` ports) precedes sample 1 in sample order.

Samples
~~~~~~~

Both samples are taken on the rising edge of ``clk`` when ``smp_valid`` is 1. There is no backpressure. Every
valid sample presented after the core reset has ended is counted in exactly one of ACCEPTED, OFFGRID, BEHIND and
NOTREADY. A sample is dropped and counted NOTREADY while the core is not ready (STATUS bit 2), which lasts at
least 512 cycles after ``rst_n`` is released, and during a window flush until the held samples have been
replayed. The sustained rate is two samples per cycle, 260 MS/s per channel at 7.69 ns. Input delay is 3.4 ns.

Events
~~~~~~

``evt_valid`` and ``evt_data`` are driven from the output register on ``up_clk``, so while ``up_rst_n`` is high
``evt_valid`` changes only on a rising edge of ``up_clk``. A core reset clears the output register on the first
rising edge of ``up_clk`` after ``rst_n`` falls (Resets). A word is transferred on a rising edge of ``up_clk``
at which ``evt_valid`` and ``evt_ready`` are both 1. Except by a reset of either side, ``evt_valid`` is not
withdrawn and ``evt_data`` does not change until the word is transferred. The next word can follow in the next
cycle, so the uplink takes up to one word per cycle (100 M words/s). The time from a flag to its event word is not
fixed, since it depends on the merge and on the pointer synchronizers, and a testbench must not depend on it.
Output delay is 5.0 ns.

=======  ==================================================
Bits     Field
=======  ==================================================
31:30    channel 0 to 3
29       direction, 1 = falling
28:21    die index
20:10    first pixel, raw (die coordinates)
9:6      run length minus 1 (1 to 16 pixels)
5:0      largest ``min(excess >> 4, 63)`` of the run
=======  ==================================================

A rising run covers raw pixels ``first`` to ``first + length - 1`` and a falling run ``first`` down to
``first - length + 1``, all in one die. Events of one channel leave in the order in which their first flags were
raised. The order between channels and the split of flagged pixels into runs are free. A testbench compares the
set of expanded pixels ``(channel, dir, die, pixel)`` and checks each event's excess against the largest excess of
its pixels.

Register ring
~~~~~~~~~~~~~

``ring_in`` is taken on the rising edge of ``ring_clk`` and ``ring_out`` is driven from a flip-flop. A byte passes
five nodes (the top, then ``u_chan0`` to ``u_chan3``) and leaves ``ring_out`` five ring cycles after it entered.
The idle byte is 0x00. Input and output delay are 18 ns.

A frame is four consecutive bytes, and the host leaves at least one idle byte between frames:

=====  ======  ===========================================================================
Byte   Name    Content
=====  ======  ===========================================================================
0      H       bit 7 start (1), bit 6 write, bit 5 done, bits 4:2 hop, bits 1:0 zero
1      A       register address
2      D1      data bits 15:8 (write) or any value (read)
3      D0      data bits 7:0 (write) or any value (read)
=====  ======  ===========================================================================

A node outside a frame takes a byte with bit 7 set as a header and the next three bytes as A, D1 and D0, whatever
their bit 7, and passes a byte with bit 7 clear unchanged. For a header with ``done = 0`` it serves the frame when
``hop = 0`` and sets ``done``, otherwise it decrements ``hop``. A frame with ``done = 1`` passes unchanged. Hop 0
is the top and hops 1 to 4 are ``u_chan0`` to ``u_chan3``.

* A served read returns the register's value in D1 and D0. Both bytes are read in the ring cycle in which D1
  reaches the node.
* A served write writes ``{D1, D0}`` to the register after D0 has passed, and D1 and D0 return unchanged.
* A frame that comes back with ``done = 0`` (hop 5 to 7) reached no node, and its hop is reduced by 5.
* A read of an unmapped or write-only address returns 0x0000. A write to an unmapped or read-only address is
  ignored. Both frames still return with ``done = 1``.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

Configuration registers read back the value last written (the shadow set). They act only after COMMIT.

=======  ============  ======  ==========  ==============================================================
Addr     Name          Access  Reset       Content
=======  ============  ======  ==========  ==============================================================
0x00     ID            ro      0xDDC0
0x01     STATUS        ro      0x0000      bit 0 commit or reload pending or in flight, bit 1 snapshot
                                           pending or in flight, bit 2 core ready
0x02     OFS_LO        rw      0x0000      ``ofs[15:0]``, angle offset
0x03     OFS_HI        rw      0x0000      ``ofs[19:16]`` in bits 3:0
0x04     ORIGIN_LO     rw      0x0000      ``origin[15:0]``
0x05     ORIGIN_HI     rw      0x0000      ``origin[20:16]`` in bits 4:0, ``origin`` is signed
0x06     SCALE         rw      0x4000      ``scale``, 2 integer and 14 fraction bits
0x07     LAG           rw      0x0010      ``lag`` in quads, bits 7:0, legal 4 to 192
0x08     COMMIT        wo                  any data: commit the configuration
0x09     SNAP          wo                  any data: take a snapshot of the counters
0x10     ACCEPTED_LO   ro      0x0000      snapshot, accepted samples, bits 15:0
0x11     ACCEPTED_HI   ro      0x0000      snapshot, accepted samples, bits 31:16
0x12     NINTH         ro      0x0000      snapshot, ninth-hit drops
0x13     SKID          ro      0x0000      snapshot, skid buffer drops
0x14     BEHIND        ro      0x0000      snapshot, samples behind the window
0x15     OFFGRID       ro      0x0000      snapshot, samples off the die grid
0x16     NOTREADY      ro      0x0000      snapshot, samples dropped while not ready or during a flush,
                                           off-grid samples included
0x17     RESTART       ro      0x0000      snapshot, window restarts
0x18     POSQ          ro      0x0000      snapshot, lost position queue pushes
0x19     FLAGDROP0     ro      0x0000      snapshot, flags dropped in channel 0
0x1A     FLAGDROP1     ro      0x0000      snapshot, flags dropped in channel 1
0x1B     FLAGDROP2     ro      0x0000      snapshot, flags dropped in channel 2
0x1C     FLAGDROP3     ro      0x0000      snapshot, flags dropped in channel 3
0x1D     EVTFLUSH      ro      0x0000      snapshot, event words lost to an uplink reset
0x1E     EVENTS        ro      0x0000      snapshot, words written into the event FIFO
=======  ============  ======  ==========  ==============================================================

Unused bits read 0. Counters are 16 bits and stop at 0xFFFF, except ACCEPTED, which has 32 bits and wraps. A
``lag`` outside 4 to 192 is not supported and the window behaviour is then not specified.

Configuration
~~~~~~~~~~~~~

A write to a configuration register changes only the shadow set. COMMIT copies the shadow set into the committed
set and sets STATUS bit 0. The core loads its copies in one cycle and the bit clears when the acknowledgement has
returned to the ring. A COMMIT written while bit 0 is set is held and served once the first has been acknowledged,
with the shadow set as it is then, and several COMMITs held at once are served as one. The reload that a core
reset requests also sets bit 0 and loads the committed set as it stands. When a reload and a COMMIT wait
together, one load serves both with the new committed set. In the top the new values apply from the first sample accepted after the load,
which restarts the window (RESTART counts it). Samples that entered the rotation before the load still use the old
values. When the first sample after a load is still in the rotation as the next load is taken, it restarts the
window, and the samples of the next load carry the same epoch and join that window without a restart. In a
partition the new values apply from the next ``pix_line_start``.

After a core reset the core copies hold their reset values until the core has reloaded the committed set. The
top's STATUS bit 2 stays 0 until its own reload is done and all four ``cfg_ready`` are 1. A partition's STATUS
bit 2 shows its reload alone and can be 1 while its clear passes still run, so the host waits for the top's
bit 2.

Snapshots
~~~~~~~~~

SNAP sets STATUS bit 1. The core copies every counter into its snapshot register in one cycle, the partitions
also read their histogram word, and the bit clears when the acknowledgement has returned. A SNAP written while bit
1 is set is held and served after the current snapshot, and several SNAPs held at once are served as one. A
snapshot takes the counters as they were before the increments of its own core cycle, which the next snapshot
includes. When the core is reset while a snapshot is in flight, the snapshot is taken again after the reset
ends, so its registers then hold the counts from after the reset. Snapshot registers read 0 while bit 1 is set and after a
ring reset until the next snapshot has completed. Otherwise they hold the values of the last snapshot, also
through a core reset.

Partition
---------

Ports of ``ddc_chan``
~~~~~~~~~~~~~~~~~~~~~

The widths are given for the parameter ``LANES``, which is 2 in the top.

====================  =====  ==============  ==========================================================
Port                  Dir    Width           Meaning
====================  =====  ==============  ==========================================================
``clk``               in     1               core clock
``rst_n``             in     1               core reset, already synchronized in the top
``ring_clk``          in     1               ring clock
``ring_rst_n``        in     1               ring reset, already synchronized in the top
``pix_valid``         in     1               a transfer of ``LANES`` pixels
``pix_index``         in     2               transfer in its quad, 0 to 1 (``LANES = 2``) or 0 to 3
``pix_line_start``    in     1               first transfer of a new window
``pix_dir``           in     1               1 = falling window
``pix_sector``        in     4               angular sector of the quad
``pix_die``           in     8               die index
``pix_pixel``         in     11              raw pixel index of lane 0
``pix_sum``           in     15 x LANES      channel sum, lane ``l`` at ``[15l+14:15l]``
``pix_count``         in     4 x LANES       hit count 0 to 8, lane ``l`` at ``[4l+3:4l]``, 0 = empty
``flag_valid``        out    LANES           lane ``l`` is flagged
``flag_dir``          out    LANES           direction of the flag
``flag_die``          out    8 x LANES       die index
``flag_pixel``        out    11 x LANES      raw pixel index
``flag_excess``       out    6 x LANES       ``min(excess >> 4, 63)``
``cfg_ready``         out    1               configuration loaded and clear passes done
``ring_in``           in     8               ring bytes from the previous node
``ring_out``          out    8               ring bytes to the next node
``scan_en``           in     1               shift enable
``scan_mode``         in     1               test mode
``scan_in``           in     2               chain 0 (core), chain 1 (ring)
``scan_out``          out    2               chain outputs
====================  =====  ==============  ==========================================================

Every ``pix_*`` and ``flag_*`` bit and ``cfg_ready`` is registered on both sides of the boundary. ``rst_n`` and
``ring_rst_n`` come straight from the top's reset synchronizers, so the top and all four partitions leave reset on
the same edge. ``ring_out`` is driven from the node's flip-flop.

Pixel pair bus
~~~~~~~~~~~~~~

The partition can rely on the following order from the top:

* At most one transfer per cycle. At ``LANES = 2`` a quad is sent as index 0 and index 1 in consecutive cycles,
  and at ``LANES = 1`` as index 0 to 3 in consecutive cycles. Quads can follow back to back.
* Lane ``l`` of a transfer with index ``i`` is the pixel at scan position ``4q + LANES * i + l``, raw pixel
  ``pix_pixel + l`` (rising) or ``pix_pixel - l`` (falling).
* Within a window the quads follow each other without a gap in scan order, and the next raw reference word is
  ``w + 1`` (rising) or ``w - 1`` (falling), modulo 512. A transfer with ``pix_line_start = 1`` opens a new window
  and follows at least two cycles with ``pix_valid = 0``.
* Every transfer of a window has the same ``pix_dir``. ``pix_sector`` can change between quads, ``pix_die`` at a
  die boundary.
* An empty pixel has count 0 and sum 0.
* No transfer arrives before ``cfg_ready`` is high.

For a transfer whose ``pix_*`` are taken at clock edge ``e``, the flags appear on ``flag_*`` after the edge
``e + 5`` and are valid for one cycle. This latency is fixed, stages 4 to 9 of the specification's flag latency.

Partition readiness
~~~~~~~~~~~~~~~~~~~

``cfg_ready`` is 0 during a core reset and rises, registered in the core domain, when the partition has taken the
reload of its committed set and both clear passes (512 words each) have ended. It stays 1 until the next core
reset. The top accepts no sample until its own reload is done and all four ``cfg_ready`` are 1.

Partition registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ======  ==========  ==============================================================
Addr     Name          Access  Reset       Content
=======  ============  ======  ==========  ==============================================================
0x00     ID            ro      0xDDC1
0x01     STATUS        ro      0x0000      bit 0 commit or reload pending or in flight, bit 1 snapshot
                                           pending or in flight, bit 2 reload done
0x02     HIST_SHIFT    rw      0x0004      ``hist_shift`` in bits 2:0
0x03     MIN_COUNT     rw      0x0010      ``min_count``, bits 15:0
0x04     MARGIN        rw      0x0040      ``margin``, bits 15:0
0x08     COMMIT        wo                  any data: commit the configuration
0x09     SNAP          wo                  any data: take a snapshot
0x0A     HIST_ADDR     rw      0x0000      histogram word for the next snapshot, bits 8:0, not committed
0x10     TRANSFERS_LO  ro      0x0000      snapshot, transfers, bits 15:0
0x11     TRANSFERS_HI  ro      0x0000      snapshot, transfers, bits 31:16
0x12     FLAGS         ro      0x0000      snapshot, flags raised in both lanes
0x13     HDROP         ro      0x0000      snapshot, histogram updates dropped in engine slots
0x14     HIST_WORD     ro      0x0000      snapshot, histogram word HIST_ADDR
=======  ============  ======  ==========  ==============================================================

TRANSFERS has 32 bits and wraps, FLAGS and HDROP stop at 0xFFFF. HIST_ADDR is a ring-domain register that a
snapshot takes when it starts, so a write while a snapshot is in flight applies from the next snapshot, a held
SNAP included. Histogram word ``{s, b}`` counts the
updates of sector ``s`` with ``min(m >> hist_shift, 31) = b``.

Shared resources
----------------

This section gives the outcome wherever two requests meet on one address or resource, or says that the order is
free.

Bins and window
~~~~~~~~~~~~~~~

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Both samples of a cycle on one pixel           Sums added, count + 2, in one access, or in two from the skid
                                               buffer when the bank is not free for them. When the count
                                               reaches 8 with the first, the second is dropped (NINTH). When it
                                               is already 8, both are dropped and NINTH counts 2.
Both samples on one bank, different pixels     Sample 0 is served, sample 1 waits in the skid buffer and is
                                               served before any later sample of that bank.
Skid entry and new sample on one bank          The skid entry is served first. Samples of a bank are applied in
                                               sample order, so the NINTH drops are the ninth and later samples.
Skid buffer full                               A sample takes a place free at the start of the cycle or, for
                                               one sample a cycle, the place of an entry served in that cycle.
                                               A sample that finds neither is dropped (SKID). When both samples
                                               need a place and only one is left, sample 0 takes it.
Repeat hit and sweep read on one port A        The sweep reads. A repeat hit on that bank in the cycle of the
                                               sweep's read waits in the skid buffer and is served in the next
                                               cycle with port A free, unless one of the accesses issued to the
                                               bank in the two cycles before writes its word: the bank then
                                               forwards that result and the hit takes the bank at once.
Access to a word the sweep has yet to read     The sweep reads bank ``b`` of a quad ``b / LANES`` cycles (integer
                                               division) after banks 0 to ``LANES - 1``. An access to a bank and
                                               word that the sweep has started but not yet read waits in the skid
                                               buffer until the read.
Sample and sweep on one bin                    An accepted sample is written before the sweep reads its bin, and
                                               the sweep waits for it. Once the sweep has started the quad, a
                                               later sample for it is behind (BEHIND).
Several NINTH drops in one cycle               NINTH counts every drop in the cycle of its access, up to 8 a
                                               cycle (two from each bank), until it saturates. Releases up to
                                               1.3 stepped it by at most 2 a cycle and kept the rest in a 3-bit
                                               count, which lost 8 drops when it wrapped. Release 1.4 changed it.
Sample behind the window                       Dropped (BEHIND), no other effect.
Sample beyond the window                       Restart: the sample (and sample 1 of its cycle, when sample 0
                                               restarts) is held, the old window is flushed, the held samples
                                               are replayed into a new window from ``quad - lag`` with a line
                                               start, RESTART + 1. With nothing to flush (no quad from the sweep
                                               pointer to the head, and no sample accepted in the cycle before)
                                               the restart is immediate.
Sample in the other direction or with a new    Restart, as for a sample beyond the window.
configuration epoch
Sample during a flush or in its replay cycle   Dropped (NOTREADY).
Sample off the grid                            Dropped (OFFGRID), no effect on the window.
Sample while the core is not ready             Dropped (NOTREADY).
No sample accepted for ``64 + 2 * lag``        The sweep runs on to the head, every pixel up to the head is
cycles                                         evicted and compared. ``lag`` is the window's, taken at its
                                               restart.
Push into a full position queue                The entry is lost (POSQ), later quads keep the previous sector.
Position queue push and pop in one cycle       Both take effect, and a pop frees its place for a push in the
                                               same cycle.
Position queue empty                           Quads keep the sector of the last entry popped, or of the
                                               restarting sample when the window has popped none.
=============================================  ==================================================================

Partition processing
~~~~~~~~~~~~~~~~~~~~

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Reference read and write                       Single port. A read takes it first, and a write that meets a read
                                               is done in the next cycle, which has no read. Each pixel is
                                               compared with the references as they were before its scan line
                                               wrote them.
Two histogram updates on one bin               Each sees the other through forwarding, so the bin counts both.
Histogram update and engine on one bin         The engine reads a value that includes every earlier update.
                                               When it halves the bin, every later update starts from the
                                               halved value.
Update of an engine slot transfer              Dropped (HDROP), the transfer is still compared and can flag.
Histogram snapshot read and updates            The read takes the next cycle with port A free after the clear
                                               pass and includes every update before it. Its cycle relative to
                                               traffic is free, so the value is exact only once traffic has
                                               stopped.
Configuration load and line start              The new values apply from the first line start transfer after
                                               the load, that transfer included. A line start at the partition
                                               input in the cycle of the load keeps the old values and leaves
                                               the load to the next line start. The engine uses the values in
                                               force at its slot transfer.
=============================================  ==================================================================

Flag FIFOs and event FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Flag and merge on one tail entry               When the merge takes the tail in that cycle, the flag starts a new
                                               entry.
Flag FIFO full                                 A flag that cannot extend the tail and finds 16 entries after the
                                               merge's take is dropped (FLAGDROP of its channel).
Several channels with entries                  Round-robin, one word per core cycle, starting after the channel
                                               served last. The order between channels is free.
Event FIFO full (512 words, output register    The merge stalls and entries wait in the flag FIFOs. The write
included)                                      side sees a word taken at the port on the fourth core edge after
                                               the ``up_clk`` edge that took it (two-flop synchronizer, pointer
                                               decode, full flag), so it can stall with fewer than 512 held.
Event FIFO empty                               ``evt_valid`` is 0.
``evt_ready`` while ``evt_valid`` is 0         No effect.
=============================================  ==================================================================

Ring and registers
~~~~~~~~~~~~~~~~~~

=============================================  ==================================================================
Case                                           Outcome
=============================================  ==================================================================
Configuration write during traffic             No effect until COMMIT.
COMMIT during traffic                          Top: the next accepted sample restarts the window with the new
                                               values. Partition: the values apply from the next line start.
COMMIT while a commit is in flight             Held, then served with the shadow set as it is then. Several
                                               held COMMITs are served as one.
COMMIT and a reset's reload waiting together   One load with the new committed set serves both.
SNAP while a snapshot is in flight             Held, then served after the current snapshot. Several held
                                               SNAPs are served as one.
HIST_ADDR write during a snapshot              Applies from the next snapshot that starts.
Counter increment in the snapshot's cycle      Not in this snapshot, included in the next.
Core reset during a snapshot                   The snapshot is taken again after the reset ends.
Read of a snapshot register during a snapshot  0x0000.
Frames without an idle byte between them       Not supported.
=============================================  ==================================================================

Resets
------

Each reset port asserts asynchronously and is released through a two-flop synchronizer on its own clock, so the
logic behind it leaves reset on the second rising edge after the port rises. No port accepts a transfer while the
logic behind it is in reset.

=================  ==========================================================================================
Reset alone        What the other domains see, and the first cycle after it ends
=================  ==========================================================================================
``rst_n``          Samples are dropped and, from the end of the reset, counted (NOTREADY) until STATUS bit 2
                   is 1, at least 512 cycles later. The core copies, counters, snapshot registers, thresholds,
                   bins and flag FIFOs are cleared, and the references and histograms are cleared by the clear
                   passes. The event FIFO is emptied on both sides without counting. The ring keeps running
                   and reads STATUS bit 2 as 0, the snapshot registers keep the last snapshot, and a COMMIT
                   or SNAP in flight completes after the reset, or during it if the core had already
                   acknowledged it (Specification, Clocks and resets). ``evt_valid`` is 0 from the first rising
                   edge of ``up_clk`` after ``rst_n`` falls, and a word shown before that edge can still be taken
                   on it. The first sample accepted after readiness restarts the window with an empty flush. Samples on the first two rising edges of ``clk`` after
                   ``rst_n`` rises are not counted. From the third edge on, every valid sample is.
``ring_rst_n``     ``ring_out`` is 0x00 and a frame in the ring is lost. The shadow set and HIST_ADDR return
                   to their reset values at once. The committed set returns to its reset values once the load
                   handshake is idle, on the 18th rising edge of ``ring_clk`` after the port rises, so a load in
                   flight reaches the core copies with the committed values or not at all. The snapshot registers
                   read 0 until the next snapshot, while the core copies and the traffic are not affected. A header
                   taken on the third rising edge of ``ring_clk`` after the port rises, or later, is served.
``up_rst_n``       ``evt_valid`` is 0. The event FIFO is emptied, including a word waiting in the output
                   register, and the words lost are counted in EVTFLUSH. The merge stalls until the write side
                   has seen the reset end, so flags wait in the flag FIFOs and can be dropped (FLAGDROP).
                   ``evt_ready`` has no effect until ``evt_valid`` rises, and the next word comes from the
                   flags merged after the reset.
=================  ==========================================================================================

EVTFLUSH counts the words that the write side held when the reset reached it. It is exact when no word was taken
at the port in the 100 ns before ``up_rst_n`` was asserted.

Scan
----

The scan protocol and the chains are given in the specification (Scan test). The top's chains at its ports:

===================================  ============  ============================================================
Ports                                Clock         Chain
===================================  ============  ============================================================
``scan_in[3:0]``, ``scan_out[3:0]``  ``clk``       core chain of ``u_chan0`` to ``u_chan3``, then part of the
                                                   top's core domain
``scan_in[4]``, ``scan_out[4]``      ``clk``       the rest of the top's core domain
``scan_in[5]``, ``scan_out[5]``      ``ring_clk``  the top's ring domain
``scan_in[6]``, ``scan_out[6]``      ``ring_clk``  ring chains of ``u_chan0`` to ``u_chan3``, in that order
``scan_in[7]``, ``scan_out[7]``      ``up_clk``    the top's uplink domain
===================================  ============  ============================================================

``scan_mode`` is 1 for the whole test and passes the reset ports straight through the reset synchronizers.
``scan_en`` is 1 during shift and 0 in the capture cycle. In functional use both are tied to 0.
