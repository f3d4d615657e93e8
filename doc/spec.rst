Moundou-DDC specification
=========================

Moundou-DDC is the die-to-die scatter comparator of a patterned-wafer inspector's detection ASIC, built in
IHP SG13G2 for a core clock of 130 MHz (releases 1.7 and 1.8; releases up to 1.6.1 are the 118 MHz grade). The
inspector scans the wafer in a spiral. Every core cycle the front end can deliver two spot samples, each with
four 12-bit polarization channel values, a 20-bit radius and a 20-bit angle. The block converts each sample
position to a die-relative pixel, accumulates the samples of a pixel, compares the pixel mean with the same pixel
of the previous die, and sends a 32-bit event for every run of pixels whose difference exceeds a threshold that
it learns per angular sector.

The design has two levels. The top, ``ddc_top``, holds the sample path, the bins, the sweep, the event merge, the
event buffer and one register ring node. The partition, ``ddc_chan``, serves one polarization channel and is
instanced four times (``u_chan0`` to ``u_chan3`` for channels 0 to 3). The ports of both levels are listed in the
interface specification, which also gives the outcome wherever two requests meet on one resource.

=================  ===========================================================================================
Unit               Function
=================  ===========================================================================================
``smp_in``         input registers of both samples
``rot_config``     stage valids, epoch and the ``origin`` and ``scale`` of each sample pair, shared by both lanes
``rot_lane`` (x2)  rotation and die-grid step, one per sample, fixed latency
``bin_arb``        per-bank arbitration of the two samples, the skid buffer and the sweep
``bin_bank`` (x4)  one bank of bins, two 256x32 two-port SRAMs, read-modify-write with forwarding
``bin_sweep``      window, sweep pointer, restart, idle run-on and the pixel pair bus, with ``pos_queue``
``evt_merge``      per-channel flag FIFOs with run coalescing and the round-robin merge
``evt_fifo``       dual-clock event FIFO on a 512x32 two-port SRAM, valid/ready output on ``up_clk``
``top_regs``       top registers, configuration copies, status counters and snapshots
``pix_norm`` (x2)  mean of each pixel by reciprocal multiply
``sig_store``      512x64 single-port reference store
``sig_cmp`` (x2)   differences against three references, minimum and threshold compare
``hist``           512x16 two-port histogram with the threshold engine
``chan_regs``      partition registers, configuration copies, counters and snapshots
``ring_node``      one node of the 8-bit register ring, one per level
=================  ===========================================================================================

The partition parameter ``LANES`` (1 or 2) sets the number of pixels that the sweep delivers and the partition
processes per cycle. The top uses 2 and the partition's default is 2. At one lane the eviction rate and the
sustained sample rate halve.

Sample path
-----------

Rotation
~~~~~~~~

Each sample is handled by its own ``rot_lane``. The configuration (``ofs``, ``origin``, ``scale``) is taken when
the sample pair enters the lanes, so a configuration load never changes a sample already in flight. Both samples
of a pair move through the lanes together, so ``rot_config`` carries their stage valids, epoch, ``origin`` and
``scale`` once for both. All arithmetic is
exact integer arithmetic, and ``>>>`` is an arithmetic shift (floor division by a power of two).

1. ``theta = (angle + ofs) mod 2^20``. The sector is ``theta[19:16]``. The sample is falling when
   ``theta[19] = 0`` (the first half turn), because the wafer coordinate ``x = r cos(theta)`` then decreases.
2. ``rk = (radius * 39797) >> 14``. The constant is ``round(2^16 / K)`` with ``K = 1.6467603``, the gain of 18
   rotation steps, so ``rk = 4 * radius / K`` with two fraction bits.
3. The quadrant ``theta[19:18]`` selects the start vector ``(x, y)`` = ``(rk, 0)``, ``(0, rk)``, ``(-rk, 0)``
   or ``(0, -rk)`` for quadrants 0 to 3. The residual angle is ``z = theta[17:0] << 4``, a 24-bit signed value in
   units of 2^-24 turn, always in ``[0, 2^22)``.
4. Eighteen steps, ``i = 0`` to ``17``. When ``z >= 0``: ``x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]``,
   otherwise ``x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]``. ``x`` and ``y`` are 25-bit signed and cannot
   overflow, since ``|x|, |y| <= K * rk < 2^22 + 2^12``.
5. ``xw = x >>> 2``.

The step angles are ``A[i] = round(atan(2^-i) / (2 pi) * 2^24)``:

====  =========  ====  ======  ====  =====
i     A[i]       i     A[i]    i     A[i]
====  =========  ====  ======  ====  =====
0     2097152    6     41718   12    652
1     1238021    7     20860   13    326
2     654136     8     10430   14    163
3     332050     9     5215    15    81
4     166669     10    2608    16    41
5     83416      11    1304    17    20
====  =========  ====  ======  ====  =====

Their sum is 4,654,862, more than the quarter turn of 2^22, so every residual angle of step 3 converges.

Die grid
~~~~~~~~

``origin`` is 21-bit signed and ``scale`` is 16-bit unsigned with 14 fraction bits.

1. ``d = xw - origin``. When ``d < 0`` the sample is off the grid.
2. ``u = (d * scale) >> 14``. When ``u >= 2^19`` the sample is off the grid.
3. The die index is ``u[18:11]`` and the raw pixel index is ``u[10:0]``.

Off-grid samples are dropped and counted (OFFGRID). The reset values are ``ofs = 0``, ``origin = 0`` and
``scale = 0x4000`` (1.0).

Scan position
~~~~~~~~~~~~~

During one half turn the spot moves along ``x`` in one direction, so the raw position ``u`` rises in the second
half turn and falls in the first. The bins and the sweep work in scan order, which must increase in both
directions, so the 19-bit scan position is

``pos = falling ? (2^19 - 1 - u) : u``

and scan order is increasing ``pos``. The raw position is recovered as ``u = falling ? (2^19 - 1 - pos) : pos``.
Only the bins, the window and the sweep use ``pos``. References, flags and events always carry the die index and
raw pixel index in die coordinates, so both directions read and write the same references.

===============  ==============  =====================================================
Field            Bits of pos     Use
===============  ==============  =====================================================
quad             ``pos[18:2]``   sweep pointer, position queue, window test
bank             ``pos[1:0]``    bank of the pixel
bin address      ``pos[9:2]``    word in the bank
===============  ==============  =====================================================

In a falling window, bank ``b`` holds the raw pixel with ``u[1:0] = 3 - b``, and a quad covers one raw reference
word in both directions.

Bins
----

Bin word and banks
~~~~~~~~~~~~~~~~~~

Bank ``b`` (0 to 3) holds the pixels with ``pos[1:0] = b``, one pixel per 64-bit word at address ``pos[9:2]``.
Each bank is two 256x32 two-port SRAMs, the low half holding bits 31:0 and the high half bits 63:32.

========  =====================================
Bits      Content
========  =====================================
14:0      sum of channel 0
29:15     sum of channel 1
44:30     sum of channel 2
59:45     sum of channel 3
63:60     hit count, 0 to 8
========  =====================================

An occupancy flag per bin is held in flip-flops (4 x 256). A core reset clears every flag. A first hit (flag
clear) writes the sample's values with count 1 and sets the flag, without reading. A repeat hit (flag set) reads
the word on port A, adds its values and increments the count, and writes the word on port B. The adds close in one
cycle after the read data register: address compare, forward mux, then four 15-bit adds. When an earlier access
to the same word has not yet been written, its result is forwarded, so every hit sees every earlier hit. A hit on a
word whose count is already 8 is dropped and counted (NINTH). Sums cannot overflow, because ``8 * 4095 < 2^15``.

Port A carries the repeat-hit reads and the sweep's reads of occupied words. Port B carries writes only. The
sweep's read clears the occupancy flag, and the word itself is not cleared. The sweep emits an unoccupied word as
count 0 with zero sums, without a read.

Arbitration
~~~~~~~~~~~

Two samples of one cycle on the same pixel are merged into one access with the sums added and the count raised by
2. When only one of them fits under 8, the count is raised by 1 and the second sample is a NINTH drop. A pair that
cannot take its bank in that cycle enters the skid buffer as two entries.

Each bank takes one sample access per cycle. It is given, in this order, to the oldest skid buffer entry for the
bank, to sample 0 (or the merged pair), and to sample 1. A sample that does not get its bank enters the skid
buffer, sample 0 before sample 1. A new sample never overtakes an older skid entry of its bank, so every bin sees
its samples in sample order and the NINTH drops are the ninth and later samples of a pixel.

The sweep's read has priority on port A. A repeat hit reads port A unless one of the two accesses ahead of it in
its bank's pipeline (issued one and two cycles before) writes its word, whose result the forward mux then gives
it. A repeat hit that must read port A does not take its bank in a cycle in which the sweep reads that bank's port
A, and enters or stays in the skid buffer; a first hit, or a repeat hit that takes the forwarded result, takes the
bank in that cycle. The sweep reads a bank at most once in two cycles, so a waiting entry finds port A free in the
next cycle.

The skid buffer holds at most ``SKID_DEPTH = 12`` entries (Skid buffer, under Sizes and budgets). A sample enters a
place that was free at the start of the cycle, or, for at most one sample a cycle, the place of an entry served in
that cycle (the oldest entry of the lowest-numbered bank that serves one); places free at the start are taken
first, and sample 0 before sample 1. A sample that finds no place is dropped and counted (SKID). Skid entries are
accepted samples, so the sweep waits for them (see Sweep).

Window
~~~~~~

The sweep pointer ``sp`` is a 17-bit quad. For a sample at scan position ``pos`` the distance is
``d = (pos - 4 * sp) mod 2^19``, read as a 19-bit two's-complement number:

=====================  ============  ===================================================
Range of d             Name          Outcome
=====================  ============  ===================================================
0 to 1023              inside        accepted into its bin
1024 to 2^18 - 1       beyond        restarts the window (RESTART), then accepted
2^18 to 2^19 - 1       behind        dropped and counted (BEHIND)
=====================  ============  ===================================================

The window of 1024 positions is exactly the 256 quads that the bin addresses hold, so two inside samples on one
bin address are always on one pixel. The head is the furthest accepted position in scan order.

A sample is also a restart when it is the first sample accepted after a core reset, when its configuration epoch
differs from that of the last accepted sample (see Configuration), or when its direction differs from that of the
window. A window therefore holds one direction only, and the direction of every transfer on the pair bus is the
direction of its window. A turn of the spiral always restarts the window: without this rule, the jump of the scan
position at a turn from ``2^19 - 1 - u`` to ``u`` falls in the behind range for the inner half of a wafer centred
on the grid, and nearly every sample of the next half turn would be dropped.

Every valid sample presented after the core reset has ended is counted exactly once in ACCEPTED, OFFGRID,
BEHIND or NOTREADY, as long as no counter saturates. NINTH and SKID drops are accepted samples.

Sweep
~~~~~

The sweep emits quad ``sp`` and advances ``sp`` while ``sp`` is before ``head_quad - lag`` (compared modulo 2^17
as in the window test). ``lag`` is a configuration value in quads, reset value 16, legal 4 to 192. The sweep never
skips a quad, so every partition sees quads in strictly increasing scan order. At ``LANES = 2`` a quad takes two
cycles, pair 0 (banks 0 and 1) then pair 1 (banks 2 and 3), and quads can follow back to back. At ``LANES = 1`` it
reads one bank per cycle, banks 0 to 3, and a quad takes four cycles.

The sweep starts quad ``sp`` only in a cycle in which no accepted sample for a word of that quad is waiting, in
the skid buffer, in the read-modify-write pipeline, or at the arbiter in that cycle, and every write to those
words was at least one clock edge earlier. From the next cycle on, ``sp`` has advanced and samples for that quad
are behind. The lag of at least four quads keeps this wait rare.

Window restart
~~~~~~~~~~~~~~

A restart first flushes the old window: the sweep emits every remaining quad from ``sp`` up to and including the
old head's quad, at its normal rate. Something remains while the head's quad is at or after ``sp``, or when a
sample was accepted in the cycle before, because the head takes it one cycle later. After a core reset, and after
an idle run-on with no sample accepted in the cycle before, nothing remains and the flush is empty. The sweep
pointer of the new window is then ``quad(pos) - lag`` for the restarting sample, its head is that sample's
position, and the first transfer of the new window carries ``pix_line_start = 1``. The pair bus carries at least
two idle cycles (``pix_valid = 0``) before that transfer. Each restart is counted once (RESTART).

The new window reuses the bin addresses of the old one, so no sample can be written while the flush runs. When
something remains to be flushed, the restarting sample is held, together with sample 1 of the same cycle when
sample 0 is the one that restarts, and the old window is flushed. In the cycle after the flush has ended the held
samples are replayed: the restarting sample opens the new window and the other held sample is classified against
it. Every sample presented from the cycle after the restarting sample up to and including the replay cycle is
dropped and counted (NOTREADY). When nothing remains the restart takes effect at once and sample 1 of the same
cycle is classified against the new window. A sample 1 that restarts the window in a cycle in which sample 0 was
accepted always goes through a flush, since sample 0's bin is then still occupied.

Idle run-on
~~~~~~~~~~~

When no sample has been accepted for ``IDLE_CYCLES = 64 + 2 * lag`` cycles, the sweep runs on to the head quad,
inclusive, so the tail of a scan is evicted and flagged. The 64 cycles cover the sample pipeline and the
read-modify-write, and ``2 * lag`` cycles are the time to sweep the lag at ``LANES = 2``. After a run-on ``sp`` is
the quad after the head's. The next accepted sample is then inside or beyond by the usual rule, and one behind
``sp`` is dropped.

Position queue
~~~~~~~~~~~~~~

The bin word has no room for the sector, so ``rot_lane`` output pushes an entry (quad, sector) into the position
queue whenever an accepted sample's sector differs from that of the last accepted sample, and for the first sample
accepted after a reset or restart. Sample 0 is pushed before sample 1. Before it emits quad ``q`` the sweep pops
every head entry whose quad is at or before ``q`` (modulo compare) and takes its sector. Quads of a new window
before its first entry carry the sector of the restarting sample. The queue has 8 entries. A push is kept when
fewer than 8 entries remain after the pop of its cycle and the pushes kept before it in that cycle, so a pop frees
its place for a push in the same cycle. Any other push is lost and counted (POSQ). Releases up to 1.6 judge the
room from the count at the start of the cycle, so there a push that finds 8 entries is lost even when an entry is
popped in that cycle. Release 1.6.1 took the present rule as a metal-only change, and release 1.7 has it in its
RTL. The die index comes from the position itself.

Pixel pair bus
~~~~~~~~~~~~~~

The sweep drives one pair bus to each partition. A transfer carries ``LANES`` pixels of one quad and the common
fields: valid, index, line start, direction, sector, die index and raw pixel index of lane 0, with the channel's
sums and counts. Lane ``l`` of a transfer with index ``i`` is the pixel at scan position
``4 * q + LANES * i + l``. Its raw pixel index is ``pix_pixel + l`` in a rising window and ``pix_pixel - l`` in a
falling one, and never leaves 0 to 2047 inside one quad. An empty pixel has count 0. Every ``pix_*`` bit is
registered before it leaves the top, registered again by a relay stage, and registered at the partition input.
Every channel has the relay stage, so all four have the same latency.

Partition
---------

Normalization
~~~~~~~~~~~~~

For a pixel with count ``c > 0`` the mean is ``floor(sum * 16 / c)``, a 12.4 fixed-point value. It is computed
without a divider as

``mean = (sum * M[c]) >> 18`` with ``M[c] = ceil(2^22 / c)``

=====  =========  =====  =========
c      M[c]       c      M[c]
=====  =========  =====  =========
1      4194304    5      838861
2      2097152    6      699051
3      1398102    7      599187
4      1048576    8      524288
=====  =========  =====  =========

The product is exact for every ``sum < 2^15`` and every ``c`` from 1 to 8, and 18 is the smallest shift for which
ceiling constants are exact. This was checked exhaustively by hand with Python::

    for shift in range(10, 30):
        if all((s * -(-(16 << shift) // c)) >> shift == s * 16 // c
               for c in range(1, 9) for s in range(1 << 15)):
            break

which ends with ``shift = 18``. A sum is at most ``4095 * c``, so the mean is at most 0xFFF0 and fits 16 bits. It
never reaches the no-reference code 0xFFFF.

Reference store
~~~~~~~~~~~~~~~

The reference store is one 512x64 single-port SRAM. Word ``w`` holds the references of raw pixels ``4w`` to
``4w + 3``, pixel ``4w + k`` at bits ``16k + 15:16k``. The code 0xFFFF means no reference. After every core reset
the partition writes 0xFFFF to all 512 words (the clear pass) before ``cfg_ready`` rises, because the SRAM holds
arbitrary data after power-up or a scan shift.

A quad covers one word. The store does one read and one write per quad. The read is issued with the first transfer
of quad ``q`` (word ``w``) and fetches the next word in scan order: ``w + 1`` in a rising window and ``w - 1`` in
a falling one, modulo 512. The write follows the comparison of the quad's last transfer and puts the mean back for
every pixel with ``c > 0`` and keeps the old reference for an empty pixel. A read takes the port first, and a
write that meets a read is done in the next cycle, which the pair bus order leaves free of reads. The neighbour
that precedes the word in scan order is kept from the previous read, not from the previous write. With
``pix_line_start`` the quad's own word is read with the first transfer and the next word with the second, and the
two idle cycles before the line start let the last write of the old window go first.

Comparison
~~~~~~~~~~

For a pixel at raw index ``p`` with ``c > 0`` the candidates are ``R(p - 1)``, ``R(p)`` and ``R(p + 1)`` as they
were before this scan line wrote them, which is the previous die's value in scan order. A candidate is excluded
when its index lies outside 0 to 2047, when it holds 0xFFFF, or when it is the scan-order predecessor (``p - 1``
rising, ``p + 1`` falling) of the first pixel of a new window. When no candidate remains the pixel has no
comparison: it raises no flag and gives no histogram update.

Otherwise ``m = min |mean - R|`` over the candidates. The pixel is flagged when ``m > thr[sector]``, with
``excess = m - thr[sector]`` and ``flag_excess = min(excess >> 4, 63)``.

Histogram
~~~~~~~~~

The histogram is one 512x16 two-port SRAM, read on port A and written on port B, at address ``{sector, bin}``
with ``bin = min(m >> hist_shift, 31)``.

The transfers (pair bus transfers with ``pix_valid``) are numbered ``n = 0, 1, 2 ...`` from core reset. The
update source of transfer ``n`` is lane 0 when lane 0 has a comparison, else lane 1 when it has one, else there is
no update. Transfer ``n`` with ``n mod 16 = 15`` is the threshold engine's slot, and its update, if any, is dropped
and counted (HDROP). Every other update sets the bin to ``min(count + 1, 0xFFFF)``. Updates forward in-flight
counts, so every update sees all earlier ones and two updates never lose a count.

In the slot of transfer ``n`` the engine takes step ``j = n div 16`` and visits word ``j mod 512``, sector
``s = (j >> 5) & 15`` and bin ``b = j & 31``. It reads the value ``v``, which includes every earlier update. When
``age[s]`` is set it writes ``v >> 1`` back through the same forwarding path. During a pass of sector ``s`` it
keeps ``k[s]``, the largest ``b`` with ``v >= min_count`` (``v`` before halving), and ``big[s]``, set when any
``v >= 0x8000``. At ``b = 31`` it computes

``thr_pending[s] = (k[s] = none) ? 0xFFFF : min(((k[s] + 1) << hist_shift) + margin, 0xFFFF)``

sets ``age[s] = big[s]``, and clears ``k[s]`` and ``big[s]``. ``thr_pending[s]`` becomes ``thr[s]`` for the
transfers from ``n + 16`` on, so the new threshold is first used by the next slot transfer. ``thr[]`` resets to
0xFFFF, which flags nothing. After every core reset a clear pass writes 0 to all 512 words before ``cfg_ready``
rises.

An update or engine access reads on port A, registers the read data in the next cycle and forwards and writes
on port B in the cycle after. A read can therefore miss the writes of the two operations before it, so two
forwarding registers hold their results and the newer match wins. The Murphi model of this pipeline
(``make -f model/murphi/hist.mk model-hist``, commit 38b8fde) explores 90,050 states with no error, and the same model with one
forwarding register fails on a read that collided with a write.

Ageing keeps the counts bounded. A bin that takes one update in 32 at full rate would saturate after about 19 ms
if it only counted up. A sector pass comes every ``16 * 512 = 8192`` transfers, in which a bin gains at most 7680
counts. A bin that reaches 0x8000 is seen by the next pass of its sector and halved by the pass after, so it peaks
below ``0x8000 + 2 * 7680 = 48128`` and never saturates.

Flags
~~~~~

Each lane drives ``flag_valid``, ``flag_dir``, ``flag_die``, ``flag_pixel`` (raw) and ``flag_excess`` from
flip-flops. The top registers them on arrival. Lane 0 precedes lane 1 in scan order.

Events
------

Run coalescing
~~~~~~~~~~~~~~

Each channel has a flag FIFO of ``FLAG_DEPTH = 16`` entries in the top. An entry is a run: direction, die, first
raw pixel, length 1 to 16, and largest excess. A flag extends the tail entry instead of pushing a new one when the
tail exists and is not taken by the merge in that cycle, has the same direction and die, its pixel is the next in
scan order after the tail's last pixel (raw +1 rising, raw -1 falling), and the length is below 16. The excess of
the entry is the largest excess of its flags. Lane 0 is applied before lane 1. A flag that can neither extend nor
push because the FIFO still holds 16 entries after the merge's take in that cycle is dropped and counted
(FLAGDROP of its channel).

How flagged pixels are split into runs depends on timing and is free. The host expands every run into its
pixels, and testbenches compare the set of expanded pixels ``(channel, dir, die, pixel)`` and check that every
event's excess is the largest excess of its pixels.

Merge
~~~~~

The merge takes one entry per core cycle, when the event FIFO is not full, from the next non-empty flag FIFO in
round-robin order after the one served last, and writes it as one event word.

===========  ===========================================
Bits         Field
===========  ===========================================
31:30        channel
29           direction, 1 = falling
28:21        die index
20:10        first pixel, raw
9:6          run length minus 1
5:0          largest ``flag_excess`` of the run
===========  ===========================================

A falling run covers raw pixels ``first``, ``first - 1`` and so on.

Event FIFO
~~~~~~~~~~

The event FIFO is a 512x32 two-port SRAM written on ``clk`` (port A) and read on ``up_clk`` (port B). The write
and read pointers cross as Gray codes through two-flop synchronizers. An output register on ``up_clk`` presents
``evt_valid`` and ``evt_data`` and holds them until ``evt_ready``. The read pointer passed to the writer advances
when a word is taken at the port, so a word waiting in the output register still counts as held, and the FIFO
holds at most 512 words including it.

Either reset clears both sides. ``rst_n`` is synchronized into ``up_clk`` and ``up_rst_n`` into ``clk``. While
either reset or its synchronized copy is asserted, the writer sees the FIFO full, so flags stay in the flag FIFOs
and the merge stalls, and ``evt_valid`` stays low. The core reset clears the first stage of its uplink copy at
once, and the reader then clears the output register on the next rising edge of ``up_clk``, so ``evt_valid``
never changes between edges of ``up_clk`` while ``up_rst_n`` is high. The words lost to ``up_rst_n`` are counted (EVTFLUSH, a
core-domain counter) as the words held when the reset reaches the writer. Reads in the last few cycles before
that can still be counted, so the count is exact when no word was taken in the 100 ns before the reset.

Configuration and status
------------------------

Register ring
~~~~~~~~~~~~~

An 8-bit ring on ``ring_clk`` runs from ``ring_in`` through the top node, ``u_chan0``, ``u_chan1``, ``u_chan2`` and
``u_chan3`` to ``ring_out``. Each node is one register stage, so a byte takes five ring cycles from ``ring_in``
to ``ring_out``. The idle byte is 0x00. A frame is four bytes H, A, D1, D0, and the host leaves at least one idle
byte between frames.

==========  ==========================================================
Bits of H   Field
==========  ==========================================================
7           start, always 1
6           write
5           done
4:2         hop (0 = top, 1 to 4 = ``u_chan0`` to ``u_chan3``)
1:0         0
==========  ==========================================================

A node outside a frame takes a byte with bit 7 set as a header and the next three bytes as A, D1 and D0. A node
that sees a header with ``done = 0`` serves the frame when ``hop = 0`` and sets ``done``, otherwise it decrements
``hop``. Frames with ``done = 1`` pass unchanged. A served read replaces D1 and D0 with the register's value, read
in the ring cycle in which D1 reaches the node. A served write writes ``{D1, D0}`` to register A after D0 passes.
A frame with hop 5 to 7 returns with ``done = 0`` and its hop reduced by 5. The interface specification tabulates
the frame format and the register maps with their access types and reset values.

Configuration
~~~~~~~~~~~~~

Configuration registers written by frames form the shadow set, and a read returns the shadow value. Writing COMMIT
(any data) copies the shadow set into the committed set (ring domain) and requests a load through a toggle
handshake. The core loads all its copies in one cycle and acknowledges. The committed set does not change again
until the acknowledgement has returned, and a COMMIT written meanwhile is held pending and served after it, with
the shadow set as it is then. STATUS bit 0 is set while a commit or the reload after a core reset is pending or in flight.

The core copies take effect at the next line start. In the top, the load sets the configuration epoch bit that
every sample carries through ``rot_lane`` to the complement of the current window's epoch, and the first accepted
sample with the new epoch restarts the window, so the new ``lag`` applies from that restart. The epoch is set
against the window and not toggled, because two loads with no sample between them would otherwise cancel and leave
the new configuration in force without a restart. Two loads are at least one commit handshake apart (over 20 core
cycles, longer than ``rot_lane`` and the window stage together), so with samples flowing a sample of the first
load has reached the window before the second load is taken. When the first sample after a load enters the lanes
so shortly before the next load that it is still in flight when that load is taken, the next load sets the same
epoch. That sample then restarts the window with its own ``ofs``, ``origin`` and ``scale`` and the next load's
``lag``, and the samples of the next load join that window without a restart. In the partition the load
(``cfg_load``) is applied at the next ``pix_line_start``. A multi-byte value such as ``origin`` therefore never
acts half written.

After every core reset the core copies hold their reset values and the core requests a reload of the committed
set. The ring answers with a new load. The top drops samples (NOTREADY) until its own reload is done and all four
``cfg_ready`` are high. A partition raises ``cfg_ready`` when its reload is done and both clear passes have ended.
When the ring domain is in reset at that time, the load follows the end of the ring reset.

Snapshots
~~~~~~~~~

The status counters live in the core domain. Writing SNAP (any data) requests a snapshot: the core copies every
counter into its snapshot register in one cycle, and the partition also reads histogram word HIST_ADDR into
HIST_WORD in the next cycle in which histogram port A is free, then acknowledges. STATUS bit 1 is set until the
acknowledgement, and a SNAP written meanwhile is held and served after it. Snapshot registers are read over the
ring. They read 0 while a snapshot is in flight and after a ring reset until the next snapshot has completed, and
otherwise hold the values of the last snapshot, also through a core reset. Outside the clear pass, port A is free
in every cycle without a transfer and in every transfer without an update outside the engine slots, so with an
update in every transfer the snapshot waits for a pause in traffic.

Counters are 16 bits and saturate, except ACCEPTED and TRANSFERS, which are 32 bits and wrap. A core reset clears
the counters but not the snapshot registers.

NINTH adds the drops of all four banks in each cycle, up to 8 (a merged pair on a full word drops two). Up to
release 1.3 it took at most 2 a cycle and held the rest in a 3-bit count, which wrapped and lost 8 drops when
three drops a cycle met two counted for six cycles. Release 1.4 corrected it by a functional ECO on the routed
top, and from release 1.5 the correction is part of the RTL.

=============  =========  ==============================================================================
Counter        Level      Counts
=============  =========  ==============================================================================
ACCEPTED       top        samples accepted into the window, including later NINTH and SKID drops
NINTH          top        samples dropped because their pixel already had 8 hits, every drop in its own cycle
SKID           top        samples dropped because the skid buffer was full
BEHIND         top        samples dropped behind the window
OFFGRID        top        samples off the die grid
NOTREADY       top        samples dropped while the core was not ready or during a flush
RESTART        top        window restarts
POSQ           top        pushes lost to a full position queue
FLAGDROP0..3   top        flags dropped by a full flag FIFO, per channel
EVTFLUSH       top        event words lost to an uplink reset
EVENTS         top        words written into the event FIFO
TRANSFERS      partition  pair bus transfers
FLAGS          partition  flags raised, both lanes
HDROP          partition  histogram updates dropped in engine slots
=============  =========  ==============================================================================

Register maps
~~~~~~~~~~~~~

Top node (hop 0):

=========  ===============  =================================================================
Address    Name             Function
=========  ===============  =================================================================
0x00       ID               0xDDC0
0x01       STATUS           bit 0 commit or reload busy, bit 1 snapshot busy, bit 2 core ready
0x02       OFS_LO           ``ofs[15:0]``
0x03       OFS_HI           ``ofs[19:16]`` in bits 3:0
0x04       ORIGIN_LO        ``origin[15:0]``
0x05       ORIGIN_HI        ``origin[20:16]`` in bits 4:0
0x06       SCALE            ``scale``
0x07       LAG              ``lag`` in bits 7:0
0x08       COMMIT           write only
0x09       SNAP             write only
0x10-0x11  ACCEPTED         low and high halves
0x12-0x18  NINTH to POSQ    in the order of the counter table
0x19-0x1C  FLAGDROP0..3
0x1D       EVTFLUSH
0x1E       EVENTS
=========  ===============  =================================================================

Partition nodes (hops 1 to 4):

=========  ===============  =================================================================
Address    Name             Function
=========  ===============  =================================================================
0x00       ID               0xDDC1
0x01       STATUS           bit 0 commit or reload busy, bit 1 snapshot busy, bit 2 reload done
0x02       HIST_SHIFT       ``hist_shift`` in bits 2:0, reset 4
0x03       MIN_COUNT        ``min_count``, bits 15:0, reset 16
0x04       MARGIN           ``margin``, bits 15:0, reset 0x0040
0x08       COMMIT           write only
0x09       SNAP             write only
0x0A       HIST_ADDR        histogram word for the next snapshot, bits 8:0
0x10-0x11  TRANSFERS        low and high halves
0x12       FLAGS
0x13       HDROP
0x14       HIST_WORD
=========  ===============  =================================================================

Clocks and resets
-----------------

========  ============  ========  ============================================================
Clock     Port          Period    Domain
========  ============  ========  ============================================================
core      ``clk``       7.69 ns   samples, bins, sweep, partitions, merge, event FIFO write
ring      ``ring_clk``  40 ns     register ring and shadow and committed sets, both levels
uplink    ``up_clk``    10 ns     event FIFO read and ``evt_*``
========  ============  ========  ============================================================

The three clocks are mutually asynchronous. Every crossing goes through a two-flop synchronizer
(``sync_2ff``), a toggle handshake (``cdc_toggle``) with data held stable until the acknowledgement, or the Gray
pointers of the event FIFO:

======================================  =================  ============================================
Crossing                                Direction          Method
======================================  =================  ============================================
configuration load and acknowledge      ring to core       toggle handshake, committed set held stable,
                                                           also through a ring reset
reload request after a core reset       core to ring       toggle handshake
snapshot request and acknowledge        ring to core       toggle handshake
snapshot registers read by the ring     core to ring       held stable between snapshots
STATUS ready bit                        core to ring       two-flop synchronizer
event FIFO pointers                     both               Gray code, two-flop synchronizers
``rst_n`` and ``up_rst_n``              core and uplink    each synchronized into the other domain
======================================  =================  ============================================

Each reset port is active low, asserts asynchronously and is released through ``reset_sync`` in the top (two
flops, bypassed in scan mode). The top passes the synchronized core and ring resets to the partitions, timed like
the pair bus, so the top and all four partitions leave reset on the same edge. No port accepts a transfer while
the logic behind it is in reset.

==============  =========================================================================================
Reset alone     Effect
==============  =========================================================================================
``rst_n``       Clears the core domain of both levels: bins and flags, sweep, skid buffer, position queue,
                flag FIFOs, merge, event FIFO (both sides), counters, thresholds and core configuration
                copies. The snapshot registers keep their values. After release the clear passes run and
                the reload is requested, and samples are dropped (NOTREADY) until the core is ready. The
                ring keeps running and shows STATUS bit 2 low. The uplink sees ``evt_valid`` low from the
                first rising edge of ``up_clk`` after the reset asserts.
``ring_rst_n``  Clears every ring node, the shadow set and HIST_ADDR, and the snapshot registers read 0
                until the next snapshot. A frame in the ring is lost and ``ring_out`` is 0x00. The committed
                set keeps its values while the load handshake is busy, since the core can still take a load
                that the reset cut short, and returns to its reset values on the first ring edge at which
                the handshake is idle (its source side stays busy for 15 ring cycles after the reset ends). The core
                copies and the traffic are not affected. Until the next COMMIT the committed set then differs
                from the core copies, and a later core reset reloads the reset values.
``up_rst_n``    Clears the read side and output register of the event FIFO, and through its synchronized copy
                the write side, counting the lost words (EVTFLUSH). The merge stalls meanwhile, so flags wait
                in the flag FIFOs and can overflow (FLAGDROP). The ring is not affected.
==============  =========================================================================================

A COMMIT or SNAP in flight when the core domain is reset completes after the core reset ends, and its busy bit
then clears. One whose request the core domain had already acknowledged before the reset completes during it:
the acknowledgement still crosses to the ring, and the busy bit can clear while ``rst_n`` is low.

Scan test
---------

Every flip-flop is a scan flip-flop. The SRAMs are not in the chains, and their BIST inputs are tied inactive.

Chains
~~~~~~

The partition has two chains, chain 0 through its core domain and chain 1 through its ring domain. The top has
eight, and each of them stays within one clock domain. The top's own core-domain flip-flops are shared among
chains 0 to 4, so that the five core chains are equally long: each of chains 0 to 3 runs through a partition's
core chain and then through a segment of the top's flip-flops, and chain 4 holds the rest of them.

=======  ===============  ========  ====================================================================
Chain    Clock            Flops     Content
=======  ===============  ========  ====================================================================
0 to 3   ``clk``          3,569     core chain (partition chain 0, 1,548 flip-flops) of ``u_chan0`` to
                                    ``u_chan3``, then 2,021 of the top's core-domain flip-flops
4        ``clk``          3,568     the remaining core-domain flip-flops of the top
5        ``ring_clk``     205       the top's ring-domain flip-flops
6        ``ring_clk``     640       ring chains (partition chain 1, 160 flip-flops) of ``u_chan0`` to
                                    ``u_chan3``, in that order
7        ``up_clk``       270       the top's uplink-domain flip-flops
=======  ===============  ========  ====================================================================

The lengths are those of release 1.9, as the stitching record of its top layout (top-54) states them. A pattern
load takes as many shift cycles as the longest chain, 3,569 (178 us at 20 MHz). Up to release 1.2 chain 4 held all
11,315 core-domain flip-flops of the top, and a load took 11,315 cycles (566 us).

In the RTL the partition ties ``scan_out`` to 0 and the top ties ``scan_out[4]``, ``[5]`` and ``[7]`` to 0, while
the top wires chains 0 to 3 and 6 through the partitions. The layout flow stitches each level's own flip-flops in
order of location. At the top it gives each flip-flop of a clock to the shortest chain of that clock so far, so the
core chains differ by one flip-flop at most, and it appends the segments of chains 0 to 3 behind the partitions'
``scan_out[0]``. The stitching record in the layout log states each chain's length, and the scan shift check
expects exactly that length. Since no chain crosses a clock domain, no chain needs a lockup latch. No chain ends on
the first stage of a synchronizer.

Protocol
~~~~~~~~

``scan_mode`` is held at 1 for the whole test. It bypasses the reset synchronizers, so the tester drives each reset
port directly. The tester drives one 20 MHz clock (50 ns period) onto ``clk``, ``ring_clk`` and ``up_clk``, in
phase.

* Shift: ``scan_en`` is 1 and all three clocks pulse together in every period. ``scan_en`` also drives the test
  enable of every clock gate, so every gated register shifts.
* Capture: after the last shift edge the tester lowers ``scan_en``, pulses exactly one of the three clocks once,
  and raises ``scan_en`` again. A pattern therefore captures in one clock domain only.

The tester changes ``scan_en``, ``scan_in`` and the resets within 15 ns after its clock edge, and samples
``scan_out`` at the end of the period.

Timing in test
~~~~~~~~~~~~~~

The constraints of the shift mode follow from the protocol:

* ``scan_en`` must settle at every scan flip-flop and every clock gate within the shift period after the
  tester's clock edge, and must not change there before the hold time of that edge has passed, in every clock
  domain. It is timed in shift mode at both levels.
* A path between two clock domains is never launched and captured on the same clock edge, because a pattern
  pulses one capture clock and no chain crosses a domain. There is therefore no hold check between the shift
  clocks.
* Setup between the shift clocks stays timed at the shift period. Such a path is launched at the last shift edge
  and captured by the capture pulse one period later.

Clock gating
~~~~~~~~~~~~

Every register group of eight bits or more that loads under one enable is clocked through a clock gate
(``sg13g2_slgcp_1``), and the test enable of every gate is ``scan_en``, so every gated register shifts. Stage
registers load only with their stage's valid and hold their value between transfers. A register that loads in
every cycle (a synchronizer stage, a FIFO pointer, the next state of the skid slots) needs no gate.

=========================================  ===============================================
Group                                      Enable
=========================================  ===============================================
sample input and ``rot_lane`` stages       valid of the stage
skid buffer and position queue entries     push into that entry
occupancy flags, a word of 16              eviction or issue into that word
bank access stages, words and read data    valid of the stage, read in the cycle before
pair bus fields and relay registers        ``pix_valid`` of the stage
flag input registers                       ``flag_valid`` of that partition
partition stages 5 to 9                    valid of the stage
flag FIFO entries                          push or extend of that entry
status counters                            a step of that counter
configuration copies and snapshots         load or snapshot strobe
shadow and committed sets                  ring write or commit
ring frame fields                          the frame byte that carries them
event buffer read words                    fetch, prefetch push or pop
=========================================  ===============================================

Synthesis inserts most gates from the enables of the RTL. The RTL instantiates the gate (``clk_gate``) where
synthesis leaves a group without one:

* the shadow and committed sets, the top's ring frame fields and the event buffer's read words, whose enables are
  read from registers behind the ring and uplink resets. Those resets pass the reset synchronizers' scan bypass,
  which ``scan_mode`` selects, and ``scan_mode`` is timed to ``clk``. Synthesis gates no register whose enable is
  read behind a clear timed to another clock. Timing ``scan_mode`` to all three clocks does not help, because the
  core's clears then see the ring and uplink clocks as well, and synthesis kept multiplexers on nearly all of the
  core (22 gates for 176 bits in place of 868 for 6,661). The constraints therefore time ``scan_mode`` to ``clk``
  as before, and the gates in the RTL have their enables timed within their own clocks;
* the top's flag input registers, whose enable is a partition's output;
* the status counters of both levels, the clear counters of the reference store and the histogram, and the
  histogram's engine word, whose enables synthesis folds into the adder;
* the histogram's 16 sector ages, each of which loads under its own enable. One gate opens for the write of any
  of them.

The groups left without a gate are listed with their reasons in ``flow/ungated.tsv``. ``make gating-chan
gating-top`` reads the final netlist of each level, traces every register's clock pin to its clock port, and fails
on an ungated group of eight bits or more that the list does not name, or on a listed group that is gated.

=========  ==========  ============================  ============================
Level      Clock       Release 1.4 gated / all bits  Release 1.5 gated / all bits
=========  ==========  ============================  ============================
ddc_top    clk         6,661 / 11,312                10,675 / 11,317
ddc_top    ring_clk    0 / 203                       162 / 204
ddc_top    up_clk      0 / 270                       192 / 270
ddc_chan   clk         720 / 1,548                   1,361 / 1,548
ddc_chan   ring_clk    117 / 159                     117 / 159
=========  ==========  ============================  ============================

The top has 1,389 clock gates and the partition 187 in release 1.9 (release 1.4: 868 and 111), counted on the
final netlists of top-54 and route-19 (``make gating-top gating-chan``), with 11,261 of 12,127 and 1,478 of 1,708
bits behind a gate. At each level one gate of the RTL drives only two or four gates
that synthesis put behind it on the same enable (the partition's transfer counter, the top's last status counter).

Memory and register activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM port is enabled only for an access that the function needs, and a snapshot or copy register loads only
under its own condition. In every other cycle a port stays disabled and a register holds its value. Every port
enable is known in every cycle outside a core reset.

After each core reset the clear passes of the reference store and of the histogram write each of their 512 words
once, one a cycle in address order. While ``rst_n`` is low both passes are held at word 0, which their write ports
write in every cycle.

========================================  ===========================================================================
Port                                      Enabled when
========================================  ===========================================================================
reference store (``u_store.u_ram``),      for a quad fetch, a transfer at the partition input with index 0 or
read                                      ``pix_line_start``, which reads the next word in scan order (at a line
                                          start the quad's own word), and in the next cycle after a line start's
                                          read, which reads ahead the next word; never in the clear pass
reference store, write                    in the clear pass, for its word; otherwise for the write-back of a quad to
                                          the quad's word, in the cycle in which its last transfer is compared or,
                                          when a read takes the port then, in the next cycle
histogram port A (``u_hist.u_ram``)       for an update, at ``{sector, bin}``; for the engine's step in a slot
                                          transfer, at word ``j mod 512``; and once for each snapshot, at its
                                          HIST_ADDR, in the first cycle with neither; never in the clear pass
histogram port B                          in the clear pass, for its word; otherwise two cycles after the port A read
                                          of an update, or of an engine step in a sector that is being aged, to the
                                          word read
bank port A (``u_bins.g_bank[b].u_bank``  in the cycle after a sweep read of the bank, at the sweep's word, or after
``.u_lo`` and ``.u_hi``)                  a repeat hit issued to the bank whose word neither of the two accesses
                                          ahead of it still writes, at the hit's word
bank port B                               three cycles after an access is issued to the bank, to its word
event buffer port A                       for a push from the merge, which it makes only while the FIFO is not full
(``u_evt_fifo.u_buffer``)
event buffer port B                       for a word written since the last reset of either side and not read since,
                                          while at most four words read before it wait to be taken at the output
========================================  ===========================================================================

The two SRAMs of a bank are enabled together, at one address, on each port.

The strobes below are the core-side pulses of the toggle handshakes, each high in the core cycle in which its
request arrives. The ring-domain registers load on ``ring_clk`` and the others on ``clk``.

=============================  ==========  ======================================================================
Register group                 Level       Loads when
=============================  ==========  ======================================================================
shadow set                     both        a ring write to its address, with the data written
HIST_ADDR                      partition   a ring write to 0x0A
committed set                  both        a load handshake starts for a COMMIT, written in that ring cycle or
                                           held since, from the shadow set (a load that answers a reload alone
                                           leaves it unchanged), or the first ring edge after a ring reset at
                                           which the load handshake is idle, to its reset values
snapshot address               partition   a snapshot handshake starts, from HIST_ADDR
core copies (``cfg_*``)        both        the load strobe, from the committed set; at the top ``cfg_epoch``
                                           takes the complement of the window's epoch
histogram read address         partition   the snapshot strobe, from the snapshot address
counter snapshots              both        the snapshot strobe, from the counters
HIST_WORD                      partition   the histogram acknowledges the snapshot's read, from the word read
active configuration           partition   a transfer with ``pix_line_start`` while a load is pending, from the
                                           core copies
engine settings                partition   the engine's slot transfer, from the configuration that it uses
=============================  ==========  ======================================================================

A ring reset also sets the shadow set and HIST_ADDR to their reset values, and the committed set once the load
handshake is idle. The snapshot address has no reset, since only a snapshot start loads it. A core reset sets the
core copies, the histogram read address and the active configuration and engine settings.
The snapshot registers have no reset either and hold their values through both.

The RTL asserts these rules, so that every run of every testbench checks them: the reference store reads only for
a valid quad fetch or the read-ahead behind a line start, a bank's port A reads only for a sweep read or an
unforwarded repeat hit, the counter snapshots of both levels change only on the snapshot strobe, HIST_WORD only
on its read's acknowledge, and the histogram's snapshot word only with a snapshot read. The clock gates that the
partition's RTL places open only for their own enable or in reset. The project's own activity bench (``make
bench-activity``) binds checkers of every rule above into the RTL, addresses and clear passes included, and runs
all fifteen cases with them.

Speed grades
------------

The block is built in two grades of one design. Both have the same function, outline, pins, memories, partitions
and spare cells, and differ in the core clock and in the figures that follow it. The sustained rate is two
samples per core cycle and channel.

=========  ==========  ========  =================  ================
Grade      Core clock  Period    Rate per channel   Releases
=========  ==========  ========  =================  ================
118 MHz    118.06 MHz  8.47 ns   236 MS/s           1.0 to 1.6.1
130 MHz    130.04 MHz  7.69 ns   260 MS/s           1.7
=========  ==========  ========  =================  ================

Timing of the 130 MHz grade is met at the slow corner (1.08 V, 125 C), and hold at the fast corner too:

=============================================  ==================  ==================
Item                                           130 MHz             118 MHz
=============================================  ==================  ==================
core clock ``clk``                             7.69 ns             8.47 ns
setup uncertainty on ``clk``                   0.2541 ns           0.2541 ns (3%)
hold uncertainty, every clock                  50 ps               50 ps
ring, uplink and shift clocks                  40, 10 and 50 ns    40, 10 and 50 ns
sample input delay                             3.4 ns              3.4 ns
event input and output delay (``up_clk``)      5.0 ns              5.0 ns
ring input and output delay (``ring_clk``)     18 ns               18 ns
crossing and reset bounds                      7.69 ns             8.47 ns
partition budgets outside, pair bus and flags  4.61 ns (60%)       5.08 ns (60%)
partition budgets outside, scan chain 0        5.77 ns (75%)       6.35 ns (75%)
flag latency                                   12 cycles, 92 ns    12 cycles, 102 ns
=============================================  ==================  ==================

The setup uncertainty keeps the 118 MHz grade's 0.2541 ns, which is more than 3% of 7.69 ns (0.231 ns). The
sample input delay belongs to the abutting capture block and the event and ring delays to their own clocks, so
they do not scale with the core period. The crossing bounds and the partition budgets do.

The memories set the floor of the period. A read of the 512x64 single-port store into one flop needs 7.33 ns at
the slow corner with the late derate, before any wire or clock skew, and the 512x16 histogram read 7.27 ns (the
floorplan document, Memory paths). At 7.69 ns these reads keep about 0.36 ns for wire and skew.

Sizes and budgets
-----------------

Size
~~~~

The first estimate was 19,000 cells for the top and 13,000 for each partition. The first synthesis at two
lanes, with the function as specified, gave about 64,000 logic cells for the top and 8,000 for the partition,
and the planned sizes were corrected to those figures. The cell limits are twice them, 128,000 and 16,000.
Release 1.7, synthesized for 7.69 ns, has 50,177 logic cells (buffers and ties aside), 11,791 flops and 1,358
clock gates in the top and 8,291 logic cells, 1,707 flops and 190 clock gates in the partition (signoff-top-30 and
signoff-29, and the clock gating check). Release 1.9, with 12 skid buffer entries, synthesizes to 55,232 cells
and instances at the top against release 1.7's 51,705 (``runs/skid.rst``). Release 1.6, synthesized for 8.47 ns,
had 49,456 and 8,237 logic cells (signoff-top-27 and signoff-26), since synthesis takes faster and larger structures for the shorter
period. The top fell from the first synthesis by one configuration pipeline for both rotation lanes and by clock
gates in place of hold multiplexers (``runs/sizing.rst``).

Bank ports
~~~~~~~~~~

At two samples per cycle each bank takes on average one sample every two cycles. Every sample writes once on
port B, so each port B runs at 50%. A pixel with ``k`` hits costs ``k - 1`` repeat reads and one eviction read on
port A, which is ``k`` reads for ``k`` samples, so each port A also runs at 50% for any hit count. The sweep then
runs at the head's rate, at most one quad in two cycles, and at one hit per pixel it needs exactly that rate. This
is why the sweep has priority on port A: a sweep that waited for repeat hits could never recover at one hit per
pixel.

Skid buffer
~~~~~~~~~~~

The skid buffer takes the samples that exceed a bank's one access per cycle. With each bank at 50%, a bank has one
spare slot in two cycles on average, and an entry usually leaves in the next cycle. The tail of the occupancy comes
from repeat hits that must read port A while the sweep reads it, from same-bank pairs, which add two entries at
once, and from the rule that no sample overtakes an older entry of its bank. A repeat hit whose word one of the
two accesses ahead of it writes needs no read and is not held by the sweep, and one place of an entry served in a
cycle can take a new entry in that cycle (Arbitration).

The skid buffer loses no sample on a steady scan with up to eight pixels of jitter at one hit per pixel, and with
up to sixteen at two or more hits per pixel. At one hit per pixel with sixteen pixels of jitter 0.12 to 0.3 cycles
a million drop a sample. The sizing rests on measurements on the RTL of the bins (``bin_core`` with the kit's
memory model) under steady scans: both samples valid in every cycle of one rising line at the reset lag, sample n
at raw position ``floor(u0 + n / k + j)`` for k hits per pixel, with j drawn uniformly from [-J, J) for J pixels
of jitter (``tests/unit/skid.mk``, target ``skid-table``, 10 million cycles in five seeds for each row with two or
more pixels of jitter and 2 million for the others). The largest occupancy of ``SKID_DEPTH = 12`` entries, and the
cycles with a drop per million where there were any, were:

==============  ======  ======  ==========  ==========  ==========  ==========
Hits per pixel  +-0     +-1     +-2         +-4         +-8         +-16
==============  ======  ======  ==========  ==========  ==========  ==========
1               0       0       8           8           10          12 (0.3)
2               0       0       6           8           11          12
4               0       2       8           8           8           9
8               0       4       7           8           8           9
==============  ======  ======  ==========  ==========  ==========  ==========

Longer runs of the same streams (``scripts/skid_rate.py --long``, 50 million cycles a row) dropped nothing at one
and two hits per pixel with +-8 pixels and at two hits with +-16, and 0.12 cycles a million at one hit with +-16.
Drops are counted (SKID). The jitter of these streams is uniform and independent from sample to sample.

Each entry holds a 10-bit position, 48 bits of channel data, the repeat flag, the flag of a match with the bank's
first pipeline stage in the cycle before, and the age order. The shared pool with an oldest-entry search and a
selection per bank fits the top's routing at 12 entries (``runs/skid.rst``).

Flag latency
~~~~~~~~~~~~

A pixel's flag must be written into its channel's flag FIFO at most 12 cycles after the bank read that evicted
it, because the chip's patch-capture unit holds raw samples no longer than that. Stage ``k`` is the ``k``-th core
clock edge after the edge that launches the read:

=====  ===================================================
Stage  Register
=====  ===================================================
0      bank read launched
1      read data register
2      pair bus register in the top
3      relay register
4      partition input register
5      mean, partial products
6      mean, sum
7      differences against the three candidates
8      minimum and threshold compare
9      flag register, driving ``flag_*``
10     top arrival register
11     flag FIFO written (push or extend)
=====  ===================================================

Eleven stages leave one cycle of the budget as margin. The reference read for a quad is issued one quad ahead, so it
adds no stage. The project's flag latency bench measures the stage count on the RTL (see the testbench document).

Flag FIFOs and event buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes follow the steady-state concentrator model of The ATLAS New Small Wheel Read-Out Controller thesis
(section 2.3, ROC's steady-state model): every server in the chain is lossless while its utilization, arrival
rate over service rate, stays below one, and its buffer only has to hold the bursts. Here the merge serves one word
per core cycle (130.04 M words/s at 7.69 ns, 118.06 M at 8.47 ns) and the uplink one word per uplink cycle
(100 M words/s). The uplink is the smaller, so the average event rate of all four channels together must stay
below 100 M words/s. The uplink does not follow the core clock, so at 130 MHz the flags arrive 10% faster against
the same drain.

The two flags of one transfer are neighbours in scan order and share an entry unless the first one completes a
run of 16, so at up to two flags per cycle a channel adds at most one new entry per cycle. Two cases bound the
bursts:

* Runs, every pixel flagged in all four channels, two flags per cycle each. While the event FIFO has room, the
  merge takes each tail every four cycles, so entries hold about 8 pixels and the merge writes one word per core
  cycle. The event FIFO fills at ``1 - 100 / 130.04 = 0.231`` words per core cycle, which takes 2,216 cycles
  (17.0 us) for 512 words (0.153 words, 3,347 cycles and 28.3 us at 118 MHz). The merge is then throttled, the
  tails are left longer, entries grow to 16 pixels, and the four channels need 0.5 words per core cycle, below the
  uplink's 0.769 (0.847 at 118 MHz). Runs are lossless at any length.
* Separate defects, each entry starting anew (at worst one flagged pixel per transfer with a clean pixel before
  it). With all four channels active each flag FIFO gains ``1 - 1/4 = 0.75`` entries per cycle, while the event
  FIFO gains only 0.231 words per cycle, so the flag FIFOs set the limit.

``model/evt_burst.py`` (``make evt-burst``) applies these rules cycle by cycle: four flag FIFOs of
``FLAG_DEPTH = 16`` entries, the round-robin merge at one entry per core cycle while the writer sees room in the
event buffer, and the uplink draining one word per uplink cycle. A word can be taken at the port on the eighth
uplink edge after its write at the earliest (two synchronizer flops, pointer decode, SRAM read, read data register,
prefetch entry and output register). The writer sees a taken word on the fourth core edge (two synchronizer flops,
pointer decode and full flag), and the merge can use its place on the fifth. The model gives the longest burst of
separate defects that loses no flag:

==========================  =================================  =================================
Channels with the burst     Longest lossless burst, 130 MHz    Longest lossless burst, 118 MHz
==========================  =================================  =================================
4                           21 cycles (84 defects)             21 cycles (84 defects)
3                           23 cycles                          23 cycles
2                           31 cycles                          31 cycles
1                           2,235 cycles (17.2 us)             3,372 cycles (28.6 us)
==========================  =================================  =================================

With two or more channels the flag FIFOs fill first, in the same number of core cycles at both clocks, so a patch
of separate defects over 42 scan pixels in all four channels at once is still held. With one channel the event
buffer fills first. It absorbs 2,235 defects in a row at 130 MHz against 3,372 at 118 MHz, because it gains 0.231
words a cycle instead of 0.153, and it holds the merge's excess over the uplink for 17.0 us instead of 28.3 us.
The 118 MHz grade's single-channel burst therefore does not fit at 130 MHz, and the 512-word memory is kept (see
the Integration notes). At depth 8 the four-channel burst falls to 10 cycles and at 32 it rises to
42, in proportion, while each entry costs 30 flip-flops per channel. Depth 16 is confirmed: it holds a run of
defects of any length, and a patch of separate defects over 42 scan pixels in all four channels at once. In the
model a run in all four channels for 400,000 cycles lost nothing at either clock.

Histogram ports
~~~~~~~~~~~~~~~

A transfer gives at most one update, so at one transfer per cycle each histogram port is used at most once per
cycle. The engine uses the accesses of its slot transfer in place of that transfer's update.

Known properties
----------------

A defect in die ``n`` is flagged again when die ``n + 1`` is compared with it, because the current mean is always
written back as the next reference. Every event carries its die index, so the host can pair the two events.

At a turn of the spiral the first die of the new half turn is compared with the references that the last half
turn wrote for the same die, one track away.

The split of flagged pixels into runs depends on timing and is free, since the host expands runs into pixels.

Floorplan
---------

The top's outline is a rectangle 4 wide by 3 high, fixed at RTL freeze. The standard cells fill 52% of the top's
free area (core area less the four partitions, the nine top SRAMs and the keep-out) and 54% of the partition's free
area (core area less its two SRAMs). The keep-out for the PLL is a square of one third of the outline height on a
side at the lower-left corner and holds no cell, wire or strap on any layer. Sample pins are on the west edge above
the keep-out, events and ring on the east edge, scan on the south edge. From release 1.6 every pin of both levels
stands where a committed pin plan puts it, at release 1.5's positions (Pin plan), and both levels carry clusters of
spare cells for metal-only changes, 1.4% of the top's standard-cell area and 2.5% of the partition's (Floorplan,
Spare cells).

The SRAM outlines, from the kit's LEF views:

=====================================  ======  =====================  ===========
Macro                                  Count   Size (um)              Area (um2)
=====================================  ======  =====================  ===========
``RM_IHPSG13_2P_256x32_c2_bm_bist``    8       702.83 x 136.97        96,267
``RM_IHPSG13_2P_512x32_c2_bm_bist``    1       685.49 x 219.77        150,650
``RM_IHPSG13_1P_512x64_c2_bm_bist``    1 per   784.48 x 191.34        150,102
                                       part.
``RM_IHPSG13_2P_512x16_c2_bm_bist``    1 per   402.61 x 219.77        88,482
                                       part.
=====================================  ======  =====================  ===========

The top's macros take ``S_top = 920,783 um2`` and the partition's ``S_chan = 238,584 um2``. With the cell areas
``C_top`` and ``C_chan`` from the first synthesis, the partition core area is ``A_chan = C_chan / 0.54 + S_chan``
and the top's core height ``H`` follows from

``(4/3) H^2 - (H/3)^2 = C_top / 0.52 + 4 A_chan + S_top``

so ``H = sqrt((9/11) (C_top / 0.52 + 4 A_chan + S_top))`` and the width is ``W = 4H / 3``.

The tiling sets the partition's shape. The west column is one bank SRAM and its halo wide. East of it the
partitions form two rows, ``u_chan0`` and ``u_chan1`` in the north row in orientation N, ``u_chan2`` and
``u_chan3`` in the south row in orientation FS, so that all four pin edges face the middle band between the rows.
Partitions in a row abut, which sets the partition's width, ``W_chan = (W - 722.88 um) / 2``, and its height
follows from ``A_chan``. A bank tile is the bank's two SRAMs facing a 70 um logic channel (the upper one N, the
lower one FS) with the read data registers and the read-modify-write logic in the channel. The four tiles form a
block of two by two on top of the keep-out: banks 0 and 1 in the column and banks 2 and 3 in the band against it,
with every channel opening into the band. The sample pins, the input registers and the first rotation stages lie
above the block. The band holds the rest of the rotation, the merge, the event FIFO and the top ring node, with the
event buffer under ``u_chan1``. The far pair of partitions is about 1 mm from the banks, and its pixel buses get
the relay registers and cross SRAMs only on Metal5 and TopMetal1. SRAMs are placed only in N or FS. The first
floorplan stacked three tiles in the column and the fourth in the band, and its first global route kept
4,181 tracks of overflow (review finding DR-18).

Two conditions must hold with the measured figures:

* Middle band: its height ``H - 2 H_chan`` must hold a tile with a 50 um channel and 20 um halos,
  ``2 * 136.97 + 50 + 40 = 364 um``.
* Partition width: ``W_chan`` must hold the partition's widest SRAM with halos, ``784.48 + 40 = 825 um``.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed from the synthesized cell areas of commit 2d0edb1. ``H`` is rounded up to whole rows of
3.78 um and ``W`` to whole sites of 0.48 um, and the floorplan document gives the arithmetic.

=======================================  ====================================================  ===========
Quantity                                 Rule                                                  Value
=======================================  ====================================================  ===========
``C_chan``, partition cell area (um2)    synthesis of ``ddc_chan``                             147,507
``C_top``, top cell area (um2)           synthesis of ``ddc_top``, partitions out              1,105,187
``A_chan``, partition core (um2)         ``C_chan / 0.54 + 238,584``                           511,745
``H``, top core height (um)              ``sqrt((9/11) (C_top/0.52 + 4 A_chan + 920,783))``    2,044.98
``W``, top core width (um)               ``4H / 3``                                            2,726.88
Keep-out side (um)                       ``H / 3``                                             682.08
``W_chan``, partition width (um)         ``(W - 722.88) / 2``, at least 825                    1,001.76
``H_chan``, partition height (um)        ``A_chan / W_chan``                                   514.08
Middle band height (um)                  ``H - 2 H_chan``, at least 364                        1,016.82
=======================================  ====================================================  ===========
