roll_late_echo: a far echo that starts in mid-call
==================================================

We ran the roll study's late-echo mode on the two-term detector of the
phase-roll loop (*Laoag-DP design specification*, Phase-roll loop) for design
review item R20. The model is that of commit ``f911283``, and the study's late-echo mode
(``make roll-study-late``) came with this record::

   python3 model/roll_study.py --late-echo --seeds 1 2 3 --jobs 6

It made 33 runs of 10 s in 1 min 26 s on six processes. The make target runs
the same on three processes.

The line signals are those of run ``roll_study``: 16-QAM at 2,400 baud on
1,800 Hz, -21 dBFS, mu-law, the four-tap far echo path, 2 LSB of noise,
``far_shift`` 3 and no near echo. A far-end modem signal at -40 dBFS is in the
receive path for the whole run. The far echo rolls by +7 Hz (``freq`` 57.3).
It is silent up to 6.0 s and then holds its level below the transmit signal.
Each pair was run at the level where it passes the study without a far-end
signal (7/13 at 6 dB, 4/9 at 12 dB, 1/7 at 24 dB), and 1/6 was run at 24 dB as
in the review. The loop off (0/0) was run at each level as the reference. A
second set ran the same pairs for 10 s with no far echo at all.

The figures are taken as follows:

- Drift is the largest ``|freq|`` from the call start to the echo's start,
  and the mean of ``freq`` over the half second before it.
- Re-acquisition is the study's acquisition counted from the echo's start.
  It is the end of the first half-second window after which ``freq`` stays
  within 4 (0.5 Hz) of 57.3 up to 10 s, and "never" when ``freq`` leaves that
  band in the last window.
- The end value is the mean of ``freq`` over the last half second.
- The residual is the far echo left in ``e`` (``e`` less the far-end signal)
  in the last second, against the far echo.

Far echo from 6.0 s
-------------------

Figures are the worst of seeds 1 to 3, except the end value, which is given
for seeds 1, 2 and 3 in turn.

.. list-table::
   :header-rows: 1

   * - Echo below transmit
     - Gains
     - Largest ``|freq|`` before 6.0 s
     - Mean ``freq``, 5.5 to 6.0 s
     - Re-acquisition
     - Mean ``freq``, 9.5 to 10.0 s
     - Residual, loop on
     - Residual, loop off
   * - 6 dB
     - 7/13
     - 0
     - 0.0
     - never
     - 56.8, 57.3, 57.4
     - -23.9 dB
     - -0.1 dB
   * - 12 dB
     - 4/9
     - 0
     - 0.0
     - never
     - 56.9, 56.9, 57.6
     - -18.9 dB
     - -0.1 dB
   * - 24 dB
     - 1/7
     - 292
     - -274.6
     - never
     - -58.1, 54.8, 56.9
     - -4.9 dB
     - +0.1 dB
   * - 24 dB
     - 1/6
     - 481
     - -457.1
     - never
     - 55.2, 54.8, -232.6
     - +0.2 dB
     - +0.1 dB

With the loop off ``freq`` stays at 0 and the echo is left whole.

No far echo
-----------

Largest ``|freq|`` over 10 s, and ``freq`` at 10 s:

.. list-table::
   :header-rows: 1

   * - Gains
     - Seed 1
     - Seed 2
     - Seed 3
   * - 7/13
     - 0, 0
     - 0, 0
     - 0, 0
   * - 4/9
     - 0, 0
     - 0, 0
     - 0, 0
   * - 1/7
     - 474, -466
     - 215, -200
     - 364, -364
   * - 1/6
     - 646, -627
     - 606, -582
     - 628, -488

What this shows for R20
-----------------------

The drift is real for the pairs that 24 dB below needs. With a far-end signal
and no far echo, 1/7 and 1/6 take ``freq`` down in every seed, to -200 to -466
(1/7) and -488 to -627 (1/6) at 10 s, or -24 to -77 Hz. That is a stronger
drift than the review's model showed for 1/7 (about -100 in 10 s). The
colder pairs 7/13 and 4/9 never move ``freq`` from 0 in 10 s, because their
frequency term stays 0 on the far-end signal alone.

No run re-acquires by the study's figure within 4 s of the echo's start, so
every case with the loop on is a miss on that figure. For 7/13 and 4/9 this
is the behaviour from a call start. ``freq`` was still 0 when the echo
started, and by 10 s its mean sat within 0.5 of 57.3 while the echo was left
at -23.9 and -18.9 dB. In run ``roll_study`` no run with the far-end signal
acquired ±7 Hz from a call start either, and 7/13 left -24.0 dB at 6 dB below.
A late echo therefore finds these two pairs as a call start does.

At 24 dB below the echo found ``freq`` at -90 to -457. In four of the six
runs the mean of ``freq`` was back within 2.5 of 57.3 by 10 s, with -7.6 to
-9.7 dB left. Two runs fail outright. 1/7 with seed 1 ends near the opposite
roll (mean -58.1) and leaves -4.9 dB, and 1/6 with seed 3 is still at -232.6
at 10 s and cancels nothing (+0.2 dB against +0.1 dB with the loop off). From
a call start without a far-end signal 1/7 acquired +7 Hz in 1.0 s (run
``roll_study``). R20 stays open, since at the gains for 24 dB below a far
echo that starts in mid-call is not re-acquired reliably within 4 s.

Not covered
-----------

- One echo start (6.0 s), one roll (+7 Hz), one far-end level (-40 dBFS) and
  three seeds. Runs end 4 s after the echo's start, so a later recovery of
  the two failing runs is not seen.
- The same pairs were not run for 10 s with the far echo and far-end signal
  from the call start. At 24 dB below the call-start comparison is therefore
  with run ``roll_study`` (4 s, and 2/8 as its best pair at -9.9 dB).
- The remedies in the review (fraction bits on ``freq``, unbiased rounding, a
  limit on ``freq``) were not run.
- The study runs the model only.
