Design review
=============

The plan was reviewed against the requirements before design work, and each fault below was shown with a concrete
failing case. Findings DR-1 to DR-10 come from that review. DR-11 to DR-16 are later cases found by reading the
plan, which changed the architecture. DR-17 came from writing the testbench against the specification, DR-18
from the first global route of the top, and DR-19 to DR-21 from cases run against release 1.7. Tests are runs of the top-level testbench ``tb/ddc_tb.sv`` selected with
``+test=NAME``, on the cases in ``tests/cases``. A test or run marked planned is not written yet.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - At two samples per cycle and one hit per pixel every sample is a first hit, so a sweep that read on port B
       would fill it completely. A same-bank pair then leaves a skid entry that never gets a slot, the sweep
       stalls, the head leaves the window and samples are lost, so 236 MS/s is missed.
     - high
     - The sweep reads occupied words on port A and port B carries writes only. A pixel with ``k`` hits costs
       ``k`` reads and ``k`` writes, so each port runs at 50% for any hit count. The sweep has priority on port A.
     - ``test=workload``: one hit per pixel with jitter and same-bank pairs, no drop, at least 236 MS/s per
       channel
   * - DR-2
     - The window starts at pixel 0 after reset, so a first sample at pixel 1500 is dropped and the head never
       moves. When traffic stops, the last pixels behind the lag are never evicted and their flags are lost.
     - high
     - The first sample after a core reset and a sample beyond the window restart it (flush, new sweep pointer,
       line start, counted). After ``64 + 2 * lag`` idle cycles the sweep runs on to the head.
     - ``test=window``: first sample at pixel 1500, jumps beyond the window, a defect that only the idle run-on
       evicts. ``test=rst_core``: samples right after a core reset
   * - DR-3
     - The bin word has no room for sector or die, and the sweep runs about ``4 * lag`` pixels behind the head,
       so pixels near a sector change or a die wrap would get the head's sector or die.
     - medium
     - A position queue of (quad, sector) entries, pushed on a sector change and popped as the sweep passes. The
       die index is taken from the scan position itself.
     - ``test=sector_die``: lines across a sector boundary and a die wrap
   * - DR-4
     - Consecutive histogram updates of one bin: update ``n + 1`` reads before ``n`` is written and ``n + 2``
       reads on the edge that writes ``n``, so busy bins count one hit in two or three and thresholds drift.
     - high
     - Updates forward in-flight counts through two forwarding registers, newest first.
     - ``test=hist``: identical updates, histogram word read back. Run: ``make -f model/murphi/hist.mk
       model-hist``, 90,050 states, no error found
   * - DR-5
     - ``up_rst_n`` alone with 100 words waiting resends old words. ``rst_n`` alone clears the Gray write pointer
       in several bits at once, the reader sees 824 words and the writer overwrites live entries.
     - high
     - Either reset clears both sides of the event FIFO through synchronized copies. The writer sees the FIFO
       full and ``evt_valid`` stays low until both are out of reset, and the words lost are counted (EVTFLUSH).
     - ``test=rst_up``, ``test=rst_core``: each reset alone in mid-traffic
   * - DR-6
     - After power-up or a scan shift the reference store holds arbitrary data, so the first line flags up to
       eight pixels per cycle and fills the flag FIFOs. The histogram starts at arbitrary counts.
     - medium
     - The code 0xFFFF means no reference and is never compared. The histogram is cleared by a pass of 512 writes
       after each core reset, and the reference store by the clear pass of DR-12.
     - ``test=hist``: histogram read as zero after the clear pass. Every run: no event from the first line
   * - DR-7
     - A ring reset alone would change origin, scale and lag under live traffic, and an origin written as
       several bytes maps samples with a half-new value.
     - medium
     - The core works on its own copies, loaded together on COMMIT through a handshake and applied at the next
       line start. Only ``rst_n`` clears them. Counters are read as snapshots.
     - ``test=rst_ring``, ``test=ring_traffic``: ring reset in mid-traffic, origin changed during traffic
   * - DR-8
     - A defect in all four channels gives eight flags per cycle against one merged word per cycle, so bursts
       are held by the flag FIFOs and not by the event buffer, and long flip-flop FIFOs were not in the estimate.
     - medium
     - A flag that continues its channel's run extends the tail entry. The flag FIFOs (16) and the event buffer
       (512) are sized with the concentrator model, and the specification states the lossless bursts.
     - ``test=burst``: a 64-pixel defect and bursts of 21 and 18 separate defects in all four channels with no
       loss, and a burst of 32 whose dropped flags are missing from the events and counted in FLAGDROP
   * - DR-9
     - A defect in die ``n`` is flagged again when die ``n + 1`` is compared with it, since its mean becomes the
       reference.
     - medium
     - None in the design, because the current value must be written back as the next reference. The
       specification states the double detection, and each event carries its die index for the host.
     - ``test=burst``, ``test=sector_die``: defects seen again in the next die
   * - DR-10
     - With a 720 um west column and 50 um channels the middle band is 331 um, too short for a bank tile with a
       70 um channel and 20 um halos (384 um). Four tiles do not fit above the keep-out either.
     - high
     - Partitions in a row abut, the band's tile has a 50 um channel (364 um with halos), the event buffer sits
       near the east edge. The floorplan figures are derived from the first synthesis.
     - Run (planned): first floorplan of both levels, every macro legal, utilization 52% and 54%
   * - DR-11
     - The raw pixel index falls during the first half of each turn, so the bins and the sweep, which work in
       increasing order, see half of every turn backwards.
     - high
     - The scan position is the complement of the raw position while the coordinate falls, and references and
       events stay in die coordinates, so both directions share references. A change of direction restarts the
       window, because the jump at a turn otherwise falls in the behind range on the inner half of the wafer.
     - ``test=turn``
   * - DR-12
     - The first line after reset writes only the references of the pixels that it hits, so the others keep
       arbitrary data and are compared in the next line.
     - medium
     - A clear pass writes 0xFFFF to all 512 words after each core reset, before ``cfg_ready``. Samples are
       dropped and counted (NOTREADY) meanwhile.
     - ``test=window``
   * - DR-13
     - A core reset alone returned the working configuration to its reset values while the ring still read back
       the old ones.
     - medium
     - After every core reset the core copies are reloaded from the ring's committed set, and samples are
       dropped (NOTREADY) until every level has taken its reload.
     - ``test=rst_core``
   * - DR-14
     - An 11-bit pixel position wraps every die, so a sample 548 pixels behind the sweep pointer and one 1,500
       pixels ahead give the same distance, and one of the two is handled wrongly.
     - high
     - 19-bit scan positions, die and pixel, compared as signed distances from the sweep pointer.
     - ``test=window``
   * - DR-15
     - Histogram bins only count up, so a bin taking one update in 32 saturates after about 19 ms and the
       thresholds stop following the data.
     - medium
     - The engine halves every bin of a sector in which a bin reached 0x8000 during the previous pass, in its own
       slots. A bin then stays below 48,128.
     - Model test ``tests/test_model.py``. In the testbench: planned, since no case reaches 0x8000
   * - DR-16
     - Merging flags into runs made the event list depend on timing, so a testbench could not predict it.
     - medium
     - Each event is a run with first pixel, length and largest excess. The split is free, and the testbench
       compares expanded pixels.
     - ``test=burst``
   * - DR-17
     - The top toggled its configuration epoch at every load. Two commits with no sample between them toggled it
       back, so the next sample kept the old epoch, the window did not restart, and the partitions never took
       their new configuration, which waits for a line start.
     - medium
     - The load sets the epoch to the complement of the current window's epoch, so any number of loads before
       the next sample restarts the window once.
     - ``test=ring_traffic``: each COMMIT is sent twice, and the second stream starts inside the window after a
       small origin change. The run fails with the toggling epoch and passes with the fix
   * - DR-18
     - With three bank tiles stacked in the west column and the fourth in the band, every SRAM pin of the
       column needed a wire over the other SRAMs into the band, since the 70 um channels hold far less than a
       bank's logic. The first global route of the top kept 4,181 tracks of overflow and missed setup by
       8.9 ns on detoured wires.
     - high
     - The four tiles form a block of two by two on the keep-out, banks 0 and 1 in the column and banks 2 and
       3 in the band, with every channel opening into the band and soft blockages keeping placed logic out of
       the channels. The floorplan document gives the block.
     - Runs top-1 to top-5 in ``runs/route_top.rst``: overflow after the router's rounds 4,181, then 514
       tracks, and no router violation after detailed routing. With the strip under the block closed and the
       strip under ``u_chan0`` capped, 161 tracks in release 1.0 (top-27), 566 in release 1.1 (top-28)
       and 585 in release 1.2 (top-30), most of them in the strip under ``u_chan0``; the detailed router
       cleared them
   * - DR-19
     - The skid buffer's depth of 8 came from a calculation that let a freed place take a new entry in the same
       cycle and did not follow the arbiter as built. On a steady scan at one hit per pixel with two pixels of
       jitter, repeat hits waiting for port A and same-bank pairs filled the buffer, and samples were dropped
       (SKID 0 to 7 in 60,000 cycles).
     - high
     - ``SKID_DEPTH = 12``, the deepest that the top routes with margin. A repeat hit that one of the two
       accesses ahead of it in its bank's pipeline writes takes its bank while the sweep reads port A, and one
       place served in a cycle takes a new entry in that cycle. Measured on the RTL under steady scans at 1 to 8
       hits per pixel and up to 16 pixels of jitter, no sample is lost up to +-8 pixels at one hit per pixel and
       up to +-16 at two or more (Specification, Skid buffer).
     - ``bench-skid-jitter`` (``skid_jitter`` as the workload run) and ``make -f tests/unit/skid.mk skid-rate``,
       both failing on release 1.7; ``make -f tests/unit/skid.mk skid-steady``, failing on release 1.8
   * - DR-20
     - A ring reset cleared the committed sets asynchronously while a COMMIT's load request was already in the
       core's synchronizer. The core still took the load and copied the reset values (origin 0, so every later
       sample counted OFFGRID) until the next COMMIT.
     - high
     - The committed sets take their reset values only on the first ring edge after a ring reset at which the
       load handshake is idle, and the partition's snapshot address has no reset.
     - ``bench-ring-reset-load``, failing on release 1.7 in 31 of 62 top trials and 30 of 62 partition trials
   * - DR-21
     - ``evt_valid`` was the output register gated by a synchronizer stage that the core reset clears at once,
       so it fell at the phase of ``rst_n``, between rising edges of ``up_clk``.
     - medium
     - ``evt_valid`` comes from the output register, which the core reset clears on the next rising edge of
       ``up_clk``. Only the ``up_rst_n`` pin lowers it at once.
     - ``bench-evt-valid-reset``, failing on release 1.7 in all eight trials
