roll_study_fraction: the phase-roll loop with fraction bits on freq
====================================================================

The roll study of run ``roll_study`` was run again on the loop of commit
``b82a4f6`` (*Laoag-DP design specification*, Phase-roll loop): ``freq`` with 7
fraction bits, its term's ties rounded away from zero and its range held at
7.8 Hz. The line signals, echo path, seeds and figures are those of
``roll_study``. ``freq`` is given in whole steps (0.122 Hz), and the sweep now
takes ``loop_k2`` five to nine above ``loop_k1``, up to 15, since the small
frequency gains no longer stall::

   python3 model/roll_study.py --seeds 1 2 3 --jobs 4

It made 2,520 runs of 4 s in 63 minutes on four processes.

Passing pairs
-------------

A pair passes when every seed acquires +7, -7 and +1 Hz and holds a call
without a roll within 3 dB of the loop off.

.. list-table::
   :header-rows: 1

   * - Echo below transmit
     - No far-end signal, ``roll_study``
     - No far-end signal, this run
     - Far end at -40 dBFS, ``roll_study``
     - Far end at -40 dBFS, this run
   * - 6 dB
     - 7/13
     - 22 pairs, 2/10 to 7/15
     - none
     - 4/13, 5/14, 6/14, 6/15, 7/15
   * - 12 dB
     - 4/9
     - 30 pairs, 1/8 to 7/15
     - none
     - 4/13, 5/14, 6/14, 6/15, 7/14, 7/15
   * - 24 dB
     - 1/7
     - 25 pairs, 1/6 to 7/12
     - none
     - 3/12

Every pair that passes with the far-end signal also passes without it. We
take 6/15 at 6 and 12 dB below and 3/12 at 24 dB below:

.. list-table::
   :header-rows: 1

   * - Echo below transmit, pair
     - Condition
     - Latest acquisition, +7 / -7 / +1 Hz
     - Worst residual at +7 Hz
     - Loss at 0 Hz against the loop off
   * - 6 dB, 6/15
     - no far-end signal
     - 0.5 / 0.5 / 0.5 s
     - -26.1 dB
     - +0.1 dB
   * - 6 dB, 6/15
     - far end at -40 dBFS
     - 0.5 / 0.5 / 0.5 s
     - -24.2 dB
     - +0.6 dB
   * - 12 dB, 6/15
     - no far-end signal
     - 1.0 / 1.0 / 0.5 s
     - -25.4 dB
     - +0.0 dB
   * - 12 dB, 6/15
     - far end at -40 dBFS
     - 1.0 / 1.0 / 0.5 s
     - -21.9 dB
     - +0.1 dB
   * - 24 dB, 3/12
     - no far-end signal
     - 2.0 / 2.0 / 0.5 s
     - -23.0 dB
     - +0.0 dB
   * - 24 dB, 3/12
     - far end at -40 dBFS
     - 3.5 / 2.0 / 2.5 s
     - -12.5 dB
     - +0.3 dB

With the loop off the far end leaves the same residuals as in
``roll_study`` (-0.1 to 0.2 dB at ±7 Hz, -27.1, -23.7 and -13.0 dB at 0 Hz
for 6, 12 and 24 dB below), so at 24 dB below the far-end signal, not the
loop, sets the -12.5 dB.

Stalls
------

No run stalled. ``roll_study`` listed 51 of 504 runs without a far-end signal
whose ``freq`` stopped one to four steps from the roll. Here neither condition
lists one, over 1,224 runs with the loop on in each.

Not covered
-----------

- The study runs the model only. The RTL runs the loop record for record in
  the bench's ``roll`` case, for 64 frames, and the echo stage alone against
  the model in ``make check-echo``.
- One echo path, one transmit level, mu-law only, no near echo, and a far-end
  signal at -40 dBFS only. Three seeds give no failure rate.
- ``loop_k1`` of 8 and more was not run.
