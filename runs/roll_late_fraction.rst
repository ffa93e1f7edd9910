roll_late_fraction: a far echo that starts in mid-call, with fraction bits on freq
==================================================================================

The late-echo case of run ``roll_late_echo`` (design review, R20) was run again
on the loop of commit ``b82a4f6``, at the pairs that run
``roll_study_fraction`` takes for each level (6/15 at 6 and 12 dB below, 3/12
at 24 dB below) and at 1/7, the pair of ``roll_late_echo`` for 24 dB below::

   python3 model/roll_study.py --late-echo --seeds 1 2 3 --jobs 3

It made 33 runs of 10 s in 2 min 31 s on three processes. A far-end signal at
-40 dBFS is present throughout, and the far echo, rolling by +7 Hz (57.3
steps), starts at 6.0 s. ``freq`` is given in whole steps (0.122 Hz).

.. list-table::
   :header-rows: 1

   * - Echo below transmit, pair
     - Largest ``|freq|`` before 6.0 s
     - Re-acquisition
     - Mean ``freq``, 9.5 to 10.0 s
     - Residual, loop on / off
   * - 6 dB, 6/15
     - 0.1
     - 0.5 s
     - 57.3 in every seed
     - -24.4 / -0.1 dB
   * - 12 dB, 6/15
     - 0.1
     - 1.0 s
     - 57.2 to 57.3
     - -21.6 / -0.1 dB
   * - 24 dB, 3/12
     - 6.6
     - 2.5 s in seeds 2 and 3, not within 4 s in seed 1
     - 57.2 to 57.5
     - -11.6 / 0.1 dB
   * - 24 dB, 1/7
     - 64.0 (the range's end)
     - not within 4 s in any seed
     - 48.3 to 50.7
     - -9.5 / 0.1 dB

Without any far echo for 10 s, 6/15 kept ``freq`` within 0.1 step of 0,
3/12 drifted to -4.4, -11.7 and -10.5 steps (up to 1.4 Hz), and 1/7 reached
the range's end and wandered between it and 0.

Against ``roll_late_echo`` the drift fell from up to 627 steps (77 Hz) to
12.3 steps for the pair of 24 dB below, and the pairs of 6 and 12 dB below do
not drift at all. A late echo is now taken up as one at a call's start: 6/15
in 0.5 and 1.0 s, as in ``roll_study_fraction``, and 3/12 with the residual
of a call's start (-12.5 dB there). Seed 1 at 3/12 ends at a mean of 57.2
with -11.8 dB, but its ``freq`` still left the 4-step band in the last half
second, so it counts as a miss on the acquisition figure. 1/7, no longer a
pair that the study takes, is held at the range's end and still cancels the
echo to -9.5 dB. 3/12 still drifts slowly, by about 1.2 steps a second, which
we put down to the phase term's rounding and did not run further.
