late_frame: frames that start late, before and after the sample mend
=====================================================================

The bench's late frames (*Top-level testbench*, Late frames) make three
core frames start late: frames 21 and 27 behind 32 activations made at once
on the idle core, with every frame sync in place at 2.048 MHz, and frame 29
behind the 64 activations of a frame end, its frame sync 4.5 cycles into
step 4 (571.5 cycles left). Calls 0 and 1 carry line signals and are judged
record by record and through word 2, against the ``late_frame`` case of the
reference model.

We ran them as a run of their own, ``+test=late_frame`` (commit ``b7297c7``),
with ``tests/lanes.sh`` on the RTL before the mend (``cdffd91``) and after it
(``20d94eb``), in Verilator, about 1.4 s of wall time a run. The sign-off's
design check takes at most 12 bench runs and failed on that 13th, so commit
``ac39edf`` runs the late frames at the end of ``close_sync``. That run then
failed in the same way on the old RTL (20 failures at two lanes, 15 at four)
and passed on the new one at two, three and four lanes and from two random
starts at two lanes, in 5.4 ms of simulated time.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Before: failures, first
     - After
   * - 2
     - 20: word 2 of call 1 after core frame 21
     - passed
   * - 3
     - 19: word 2 of call 1 after core frame 21
     - passed
   * - 4
     - 15: word 2 of call 1 after core frame 29
     - passed

Before the mend at two lanes::

  FAIL check 0, frame 22, call 1, word 2: expected 00f000280dfe11fc, got 00f0002811be11fc
  FAIL check 2, frame 28, call 1, word 2: expected 00d50032fa7608bc, got 017b004907c808bc
  FAIL check 3, frame 28, call 0, word 2: expected ffd2fffd074dfbe4, got ffa9fff7fbd5fbe4
  FAIL check 4, frame 30, call 1, word 2: expected 00000000fbe4ef04, got 00000000ef04ef04
  BENCH FAIL 20 failures, first: check 0, frame 22, call 1, word 2: expected 00f000280dfe11fc, got 00f0002811be11fc

Each failing read holds an ``e_prev`` computed from the next frame's ``rx``
(after core frame 29 it equals the newest ``rx``, ``ef04``), and the records
differ from core frame 25 on at two and three lanes and from core frame 36 at
four. At four lanes the activations on the idle core leave at most 270 cycles,
below both calls' edges, so only the frame-end case fails there.

After the mend at two lanes::

  late_frame: core frame 21 started 80.9 cycles late, 80.0 cycles of work planned
  late_frame: core frame 27 started 248.9 cycles late, 250.0 cycles of work planned
  late_frame: core frame 28 of 4692 cycles with 64 activations, frame sync 4120.5 cycles in, 571.5 cycles of work left
  case late_frame: 42 records, 0 mismatches
  BENCH PASS

The late starts were 160.9 and 268.9 cycles at three lanes and 148.9 and
268.9 at four. With the mend, every bench run passed at two, three and four
lanes at ``b7297c7`` (13 of 13 each), and ``late_frame`` and ``close_sync``
from four random start states at two lanes (8 of 8). At ``ac39edf``, with the
late frames inside ``close_sync``, every bench run passes at two, three and
four lanes (12 of 12 each), and ``make random-start`` passes all 96 runs
(eight random starts at two lanes).

Not covered: the calls other than 0 and 1 (idle codes), the full 576 cycles
of work left, and a window access in the same frame end (*Top-level
testbench*, Limits). Enable writes that land while a frame sync waits add
activations and lengthen the wait. With SPI writes 372 cycles apart, a
disable and an enable of 32 calls can add 288 cycles to the 581 of a frame
end, about 870 in all. By the cycle counts (two lanes, all 64 calls, call 0's
finishing 189 cycles into its frame and about 145 cycles a call after it) the
PCM queue then holds three slots at most, against two after 581 cycles, and
loses none; this was not simulated.
