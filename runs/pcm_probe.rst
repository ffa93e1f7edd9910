pcm_probe: frame sync latency, frame length and PCM queue drops
================================================================

*Laoag-DP interface*, Frame timing, gives a core frame's length in ``clk``
cycles, when a frame sync reaches the core, and the PCM clocks at which a
bench may run the chip faster than 2.048 MHz. This run measured all three on
the RTL of ``d72930f`` (the RTL of release 1.2).

What ran
--------

``tests/pcm_probe/run.sh`` (``make pcm-probe``) copies the RTL and the bench,
sets ``LANES``, applies the ``+pcm_half`` override of
``tests/mutant_probe/bench.patch`` and includes ``tests/pcm_probe/monitor.svh``
into the bench. The monitor prints, for every frame sync, the distance in
``clk`` cycles from the ``pcm_clk`` edge that sampled it (the edge at which the
port's frame toggle changes) to the ``clk`` edge at which the sequencer takes
the port's report of the frame, with what the sequencer does with it (starts
the frame, holds it behind step 4 or idle work, or counts an overrun); the
syncs whose frame is never reported; every frame's ``LAST_FRAME_CYCLES``
figure with its rounds, calls, and the activations and window accesses of its
step 4; and the slot pushes that found the PCM queue full. The summary
compares each frame's count with ``72 * rounds + 8 * calls + 100`` (45 with no
call) plus 9 an activation and 4 a window access. It reports and does not
judge.

Two sets, each at two, three and four lanes, four runs at a time:

- ``own``: every testbench run of ``design.json`` (12) at its own PCM clock,
  36 runs.
- ``fast``: ``bulk480``, ``eq_single``, ``lanes_any``, ``roll`` and
  ``workload`` at half periods of 11.428, 14.0, 17.142, 22.856, 28.57 and
  34.284 ns, that is 2, 2.45, 3, 4, 5 and 6 ``clk`` cycles a bit, 90 runs.
  Away from a case's own clock the bench's records and reads are no longer
  the model's, so most of these runs fail the bench; the counts are what they
  are for.

The summary's own check was seen to fail on a bad input: a ``close_sync`` log
with one frame's count raised from 252 to 253 and one latency from 4.278 to
9.278 gave ``formula_misses=1 first=253/252`` and a latency range up to 9.278.

Results at the cases' own clocks
--------------------------------

All 36 runs passed the bench, no slot was dropped, and every one of the 1,267
frames at each lane count had exactly the interface's count, among them 15
frames with no call (45 cycles), the frame of ``close_sync`` with 32
activations (540 cycles for call 0 at two lanes, 252 plus 288) and the
frames with a window access (``workload``: 9,832, 6,808 and 5,224 cycles at
two, three and four lanes, 9,828, 6,804 and 5,220 plus 4). No frame end had
both activations and a window access.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Syncs started at once
     - Syncs held behind step 4
     - Overruns
     - Never reported
   * - 2
     - 1,262, 4.001 to 5.000 cycles
     - 10, 4.359 to 4.943
     - 1, 4.647
     - 25
   * - 3
     - 1,261, 4.001 to 5.000
     - 11, 4.039 to 4.996
     - 1, 7.692
     - 25
   * - 4
     - 1,261, 4.001 to 5.000
     - 11, 4.167 to 4.868
     - 1, 4.232
     - 25

The 25 syncs never reported are the first after each reset: the bench resets
the chip at the start of each of its cases and in ``rst_n`` and
``soft_reset``. The overrun is the one that ``spi_read`` places.

Results at faster PCM clocks
----------------------------

Slots dropped by the PCM queue:

.. list-table::
   :header-rows: 1

   * - Case, ``LANES``
     - 2 cycles a bit
     - 2.45
     - 3
     - 4
     - 5
     - 6
   * - ``bulk480`` (call 63), 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``bulk480``, 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``bulk480``, 4
     - 322 (322 frames lost, 322 processed)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``lanes_any`` (8 calls), 2
     - 177
     - 122
     - 75
     - 0 (13 overruns)
     - 0 (9 overruns)
     - 0
   * - ``lanes_any``, 3
     - 126
     - 82
     - 12
     - 0
     - 0
     - 0
   * - ``lanes_any``, 4
     - 198
     - 196
     - 126
     - 42
     - 0
     - 0

``bulk480``'s one call is in slot 31, so its samples land after its finishing
at every clock here, and at four lanes its frame is one round. Three lanes
run ``lanes_any`` at 4 cycles a bit with no drop and no overrun, so its frames
are shorter than the PCM frame at four lanes too; the 42 drops there come
from the port's cycles in the rounds. ``eq_single`` (call 5, slot 2) drops slots
at 2 cycles a bit at every lane count and at 2.45 at two, ``roll`` at 2
cycles a bit at two lanes and up to 3 at four, and ``workload`` at every clock
of the set and every lane count, since their samples land before their
finishing there or their core frames are longer than the PCM frame. ``roll``
and ``lanes_any`` drop none at 6 cycles a bit, where they pass the bench at
every lane count.

At these clocks a sync that started a frame at once reached the core up to
5.813 cycles after its edge (``eq_single`` at 2.45 cycles a bit, four lanes),
since slot 31 is captured only a bit before the sync; overruns were reached
up to 91.1 cycles after their edge (``roll`` at 2 cycles a bit, two lanes).

What the run does not show
--------------------------

- A frame end with both activations and a window access; the one cycle that
  the interface adds for it is the sequencer's logic.
- A late-resolving synchronizer: the RTL's synchronizers never go
  metastable, so the sixth cycle of the interface's 4 to 6 is reasoned.
- The greatest latency of a sync that meets a busy core (under 300 cycles by
  the port's logic) was not sought; the overruns here reached the core within
  7.7 cycles at 2.048 MHz rates and 91.1 at the faster clocks.
- The bound of 6 cycles a bit comes from the port's logic (three pair writes
  in a round of 72 cycles at four lanes); the runs show no drop there in the
  cases that keep the other two conditions, not every call set.

Commands::

  tests/pcm_probe/run.sh OUT 2       # and 3, 4: the own set
  tests/pcm_probe/run.sh OUT 2 "bulk480 eq_single lanes_any roll workload" \
    "11.428 14.0 17.142 22.856 28.57 34.284"   # and 3, 4: the fast set

Each set took about 2 minutes, build included, with the three lane counts side
by side on four processes each.
