ECO: the position queue keeps a push that a pop makes room for (release 1.6.1)
================================================================================

In release 1.6 a push into the position queue judges the room from the count at the start of its cycle. A push
that finds 8 entries is lost and counted as POSQ even when the sweep pops an entry in the same cycle. The sector
of that push never reaches the sweep, and because the queue's last sector is taken from the sample and not from
the kept entry, the quads after it carry the previous sector until the next change. Release 1.6.1 keeps such a
push, as a functional ECO on release 1.6's routed top. The released RTL, model, testbench and cases stay as they
were, and the change is carried as patches to a copy of them.

The patch
---------

``eco/posq/rtl.patch`` changes two lines of ``pos_queue``. Push 0 is lost only to a full queue that pops nothing,
and push 1 takes its room from ``kept``, the count after the cycle's pop:

.. code-block:: systemverilog

   assign keep0 = new0 && (clear || pop || count != CW'(DEPTH));
   assign keep1 = new1 && (clear ? 1'b1 : kept + CW'(keep0) < CW'(DEPTH));

Push 0's term could equally be written with ``kept != CW'(DEPTH)``. The two forms differ only at a count of 9,
which the queue never reaches. The form with ``pop`` and ``count`` is the one that the netlist takes by adding
"and no pop" to its full test alone, and the equivalence check compares the spare gates with exactly this RTL.

The entry indices already used ``kept``, so the write positions do not change. ``eco/posq/model.patch`` makes the
same change in the reference model, whose queue has the 8 entries, one pop a cycle and the POSQ count of release
1.6. ``eco/posq/tb.patch`` lets the testbench accept the run ``posq_pop_push``. ``make eco-posq-src`` applies the
three to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/ddc_top-posq/src``, and ``make eco-posq-synth``
synthesizes that copy with the top's own script and constraints for the ECO's reference netlist (51,270 cells,
11,791 registers).

The case
--------

``posq_pop_push`` is the ``turn`` stream followed by four rising lines with two bursts each. In a burst the line
stops, the sweep settles 16 quads behind the head, and seven cycles each put a sample of sector 9 and one of
sector 8 into the quad where the sweep waits. Every entry of the burst is then due, so the queue pops one entry a
cycle while two are pushed, and it holds 7 entries at the start of the seventh cycle. There the second push
meets a pop. Release 1.6 loses it, and release 1.6.1 keeps it and reaches 8 entries. Since all pushes and pops
of a burst happen at the waiting sweep's quad, the model's one pop a cycle gives the design's counts exactly.
The case runs in place of ``turn`` among the twelve runs of the ECO's bench.

``tests/cases/posq_pop_push`` holds the stimulus and the expectation of the patched model (``expect.hex``,
``counts.hex``) and that of the released model (``expect_base.hex``, ``counts_base.hex``). The generator writes
the latter under the released model and fails the case if the released rule loses no push or the fixed rule
loses any.

=====================================  ===========  =============
Figure (model)                         release 1.6  release 1.6.1
=====================================  ===========  =============
POSQ, pushes lost                      8            0
queue peak                             7            8
quads emitted as sector 9              384          0
flagged pixels                         67           67
=====================================  ===========  =============

Both sectors have a threshold by the time of the bursts, so the flagged pixels are the same. The lost sectors show
in POSQ and in the histogram words of sectors 8 and 9.

Results
-------

======================================================  =====================================================
Run                                                     Result
======================================================  =====================================================
patched RTL, ``posq_pop_push``                          BENCH PASS, POSQ reads 0
released RTL, ECO testbench, release 1.6 expectation    BENCH PASS, POSQ reads 8
released RTL, ECO testbench, release 1.6.1 expectation  BENCH FAIL, 13 errors (POSQ and 12 histogram words)
model claiming the fixed rule with the released one     generator fails: 8 pushes lost
patched model, the 14 locked cases                      all files unchanged
patched RTL, the 14 locked cases                        14 of 14 BENCH PASS
sign-off, lock, design and bench                        2 of 2, 14 of 14, 17 of 17 passed
======================================================  =====================================================

The rows come from ``make eco-posq-bench``, ``eco-posq-bench-released``, ``eco-posq-bench-released-bad``,
``eco-posq-cases-bad``, ``eco-posq-model-locked``, ``eco-posq-bench-locked`` and
``signoff run signoff/ddc_top-posq.toml --only lock,design,bench``, run on commit 0419042. The first lines of the
failing run::

   ERROR 108083000 posq_pop_push: hop 0 register 18 reads 0008, 0000 expected
   ERROR 118883000 posq_pop_push: hop 1 register 14 reads 019d, 02f6 expected
   BENCH FAIL

No locked case changes its expected output with the fix. Each keeps the queue at six entries or fewer, as the
rules of the streams require, so no push meets a full queue under either rule.

Not yet run on the ECO: the layout stage, gate-level simulation of the reference netlist, the equivalence checks
and the frozen check, which need the changed layout.
