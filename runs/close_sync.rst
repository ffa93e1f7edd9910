close_sync: a frame sync during the frame end
=============================================

The ``close_sync`` testbench run places frame syncs where the core performs
the activations or the window access of a frame end (step 4 of *Laoag-DP
design specification*, Frame control). *Laoag-DP interface*, Frame timing,
says that such a sync waits for that work and is not an overrun. The run and
its method are described in ``tb/README.rst`` (Close frame syncs).

The run was built with ``tests/lanes.sh`` on two RTLs: the sequencer before
the mend (commit ``f10460c``) and after it (``dd8c723``), with the same bench.

.. list-table::
   :header-rows: 1

   * - RTL
     - 2 lanes
     - 3 lanes
     - 4 lanes
   * - before the mend
     - FAIL, 63 failures
     - not run
     - FAIL, 60 failures
   * - after the mend
     - PASS, 1.1 s
     - PASS, 1.8 s
     - PASS, 1.3 s

Before the mend, at two lanes::

  FAIL close_sync activations: irq high 7.6 clk cycles after the last frame sync
  close_sync: core frame of call 0 252 cycles, with 32 activations 540, next frame sync 384.5 cycles after its own
  FAIL close_sync: STATUS 00050009 after a frame sync during the activations, expected 00060008
  FAIL close_sync: records by the frame sync after the close one: 1 records, 2 expected up to core frame 5
  FAIL close_sync: records by frame sync 10: 3 records, 35 expected up to core frame 8

The sync 384.5 cycles into a core frame of 540 met the 32 activations, was
taken as an overrun and its frame was never processed, so calls 32 to 63 sent
their first records a frame late. The sweep over the end of a queued window
access set ``OVERRUN`` from 4.0 cycles before the end of step 4 to 0.5 after
it at two lanes, and to 0.0 at four, so the last cycle of step 4 was also an
overrun.

Cause: the sequencer counted every phase but idle as busy, step 4 included,
and held a frame sync as pending only when it met work in the idle phase. It
now holds a sync that meets step 4, up to its last cycle, in the same way, and
flags an overrun only in the rounds and the tail, or when a sync is already
held. After the mend every step of the sweep, 13 of 13 distances from 4.0
cycles before the end of step 4 to 2.0 after it in half cycles, shows no
overrun, a frame count that moves on and the records due.

With the mended RTL, ``tests/lanes.sh 2 all`` passed all 12 runs, 8 random
starts of ``close_sync`` passed, and the sign-off command's ``design``,
``bench`` (17 of 17 items) and ``coverage`` checks passed (lines 99.31%,
branches 98.90%), all in a scratch copy. The whole sign-off of the mended
design is run ``signoff_close``. Later, at commit ``976d3bd``, ``tests/lanes.sh
3 all`` and ``4 all`` passed all 12 runs each, and ``make random-start`` all
96 runs (12 runs from eight random starts each, 2 min 51 s).

What the run does not show:

- The end of the activations is not swept, only that of a window access.
- A sync in the single cycle of step 4 of a frame with no work there is not
  placed.
- Every call runs on idle codes, so a received sample taken before the late
  frame's finishing would not change a record. The limit that the interface
  gives for a late start (about 250 cycles of work left) rests on the design's
  cycle counts and was not simulated.
