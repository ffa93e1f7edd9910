late_start_mend: the late frame start probe after the sample mend
================================================================

In run ``late_start_probe`` a frame held behind the activations of a frame end
took the next PCM frame's received sample for call 0 from 207 cycles of work
left at two lanes (279 at four), and for call 1 from 66.5 (297.5). Two things
let the pair in. The sequencer wrote new pairs at once while the frame waited,
since it was still idle or in step 4, and once the frame ran it held a pair
for at most 96 cycles from the pair's arrival, which a late finishing
outlasts.

Commit ``20d94eb`` holds every pair while a frame sync waits, and counts the
96 cycles from where a frame that started on time would be, so the hold grows
by the cycles that the frame waited. ``make late-start-probe`` ran on that RTL
at two and four lanes (``LATE_LANES``), three processes each, about 6 minutes.
The probe's variants and its reference are unchanged.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Before (``dd8c723``), call 0 / call 1 differ from
     - After (``20d94eb``)
   * - 2
     - 207 / 66.5 cycles of work left
     - both match up to 410 cycles, the most the settings reach
   * - 4
     - 279 / 297.5
     - both match up to 410 cycles

Every variant gives the reference's records, for call 1 too, from no work
left to 410 cycles in steps of 10 (48 activations with four calls beside call
0), and with 32 activations up to 270 cycles. The run that puts PCM frame 7's
codes in frame 6 still differs from record 11 on, so the probe can still see a
taken sample::

  VERDICT LANES=2: call 0's records match the reference up to 410.00 cycles of work left (45.6 activations), the most this setting reaches
    every variant ran without OVERRUN or irq (BENCH PASS)
  VERDICT LANES=4: call 0's records match the reference up to 410.00 cycles of work left (45.6 activations), the most this setting reaches
    every variant ran without OVERRUN or irq (BENCH PASS)

Not covered here: three lanes, work left above 410 cycles (the probe's frame
sync needs PCM frame 6 cut at 9 bits), frame syncs in place, and activations
performed at once while idle. The late frames of the bench's ``close_sync`` run cover those
cases for calls 0 and 1 (*Top-level testbench*, Late frames). The probe's
self-test was not run again; its sensitivity rests on the next-sample run
above.
