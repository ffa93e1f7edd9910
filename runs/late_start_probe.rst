late_start_probe: how late a held frame may start
=================================================

A frame sync that meets the activations or the window access of a frame end
waits for that work (run ``close_sync``), so its frame starts late by the work
that was left. The next PCM frame's samples keep their own time: they are
written at once while the frame waits, and held for at most 96 cycles once it
runs. With enough work left, a call of slot 0 therefore takes its next
received sample before the late frame's echo finishing has read ``rx``. The
cycle counts of the design put the edge for call 0 at about 250 cycles of work
left. ``make late-start-probe`` (``tests/late_start_probe.py``, with the bench's
``late_start`` run, *Top-level testbench*, Late frame start probe) measures it
on the RTL of ``dd8c723``: call 0 gets pseudo-random codes, a frame sync is
placed with a set amount of work left, and call 0's records over the whole run
are compared with those of a run with no work left.

The script was run at two and four lanes, about 6 minutes each on three
processes, and its self-test at two lanes.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Call 0 matches up to
     - Call 0 differs from
     - Call 1 differs from
   * - 2
     - 206.5 cycles (22.9 activations)
     - 207 (23.0)
     - 66.5 (7.4)
   * - 4
     - 278.5 (30.9)
     - 279 (31.0)
     - 297.5 (33.1)

From the edge on, every variant gives exactly the records of a run whose PCM
frame 6 carries the codes of frame 7, so the late frame read the next sample.
The first record to differ is record 11 (core frame 25)::

  VERDICT LANES=2: call 0's records first differ at 207.00 cycles of work left (23.0 activations, variant K28_W207) and match at 206.50 (22.9 activations)
    first differing record: record 11: 0000000dc303 (frame 25), reference 000000006700 (frame 25)
    call 1's records first differ at 66.50 cycles (7.4 activations)
    every variant ran without OVERRUN or irq (BENCH PASS)

At two lanes the edge for call 0 is the same with 28, 32 and 48 activations.
Call 1 shares slot 0 but finishes about two rounds after call 0, so its edge
at two lanes is far lower. The reasoned figure of 250 cycles was too high for
both calls at two lanes, and the interface now gives the measured ones.

The self-test ran the reference again (records match), a second seed, a
changed code in PCM frame 6, a copy of the reference with one record edited,
and a log with one record left out. Each but the rerun was flagged::

  ok    other rx sequence (+late_seed=2): MISMATCH at record 8: 409a850000c0 (frame 19), reference 00feec0000f0 (frame 19)
  ok    PCM frame 6 code changed (+late_alter=6): MISMATCH at record 11: 000000014b00 (frame 25), reference 000000006700 (frame 25)
  ok    reference with record 13 edited: MISMATCH at record 13: 000000fa950f (frame 29), reference 000000fa950e (frame 29)
  ok    reference log less record 3: call 0 record 4 follows record 2
  self-test PASS

What the probe does not show:

- Only calls 0 and 1 are judged. The other calls run on idle codes.
- Work left above about 155 cycles needs the frame sync earlier than 9 bits,
  so PCM frame 6 runs faster than 2.048 MHz. The frames after it run at
  2.048 MHz.
- More than 32 activations need two enable writes, so those variants keep
  four idle calls active beside call 0. Variants of 40 and 63 activations
  were not run.
- Edges are known to half a cycle. One seed, on the RTL only; three lanes and
  random starts were not run.

The edge is a limit of the design, not mended here: the sequencer waits for
the step 4 work as *Laoag-DP interface*, Frame timing, asks, and the 96-cycle
hold of new samples is unchanged. The limit stands in the README's open list.
