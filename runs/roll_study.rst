roll_study: the phase-roll loop over seconds of line signal
===========================================================

The reference model's roll study was run on the two-term detector of the
phase-roll loop (*Laoag-DP design specification*, Phase-roll loop), with the
model of commit ``f911283``::

   python3 model/roll_study.py --seeds 1 2 3 --jobs 6

It took 19 minutes on six processes and made 1,080 runs.

Each run is one call of the model's ``Chip`` for 4 s of 16-QAM at 2,400 baud
on 1,800 Hz, -21 dBFS, mu-law, with a far echo through a four-tap path and
2 LSB of noise, ``far_shift`` 3 and no near echo (*Reference model*, Roll
study). Each case was run with no far-end signal and with a far-end modem
signal at -40 dBFS in the receive path. The residual is the far echo left in
``e`` (``e`` less the far-end signal) in the last second, against the far
echo. Acquisition is the end of the first half-second window after which
``freq`` stays within 4 (0.5 Hz) of the roll. Figures are the worst of noise
seeds 1 to 3 unless a seed is named. A gain pair is written
``loop_k1/loop_k2``; a larger number is a smaller gain.

Loop off
--------

.. list-table::
   :header-rows: 1

   * - Echo below transmit
     - +7 Hz
     - -7 Hz
     - +1 Hz
     - 0 Hz
     - 0 Hz, far end at -40 dBFS
   * - 6 dB
     - -0.1 dB
     - -0.1 dB
     - -3.2 dB
     - -29.1 dB
     - -27.1 dB
   * - 12 dB
     - -0.1 dB
     - -0.1 dB
     - -3.2 dB
     - -29.0 dB
     - -23.7 dB
   * - 24 dB
     - -0.0 dB
     - -0.0 dB
     - -3.2 dB
     - -28.0 dB
     - -13.0 dB

The real taps alone follow nothing at 7 Hz and a third of the echo at 1 Hz.

No far-end signal
-----------------

Three pairs acquire every roll in every seed and hold 0 Hz within 3 dB of
the loop off, one at each level:

.. list-table::
   :header-rows: 1

   * - Echo below transmit
     - Gains
     - +7 Hz
     - -7 Hz
     - +1 Hz
     - 0 Hz, loss against loop off
   * - 6 dB
     - 7/13
     - 1.0 s, -24.8 dB
     - 1.0 s, -24.3 dB
     - 0.5 s, -25.0 dB
     - +2.7 dB
   * - 12 dB
     - 4/9
     - 3.0 s, -26.2 dB
     - 3.5 s, -26.2 dB
     - 3.5 s, -26.2 dB
     - +1.5 dB
   * - 24 dB
     - 1/7
     - 1.0 s, -25.1 dB
     - 0.5 s, -25.5 dB
     - 0.5 s, -25.6 dB
     - +2.5 dB

Hotter pairs cancel as well and hold 0 Hz within 1.4 dB: from 1/6 to 4/10
at 6 dB and from 1/6 to 3/8 at 12 dB, every roll left -24.2 to -26.3 dB,
against -0.1 dB with the loop off. They do not pass the
acquisition figure, because ``phi`` then carries the roll and ``freq``
wanders by more than 4 about it. The echo is still cancelled, so the
acquisition figure is stricter than the residual. Colder pairs stop
acquiring: 6/12 and colder at 12 dB and 2/8 and colder at 24 dB leave ±7 Hz
at the loop-off figure. So the usable pairs move to hotter gains as the
echo weakens, and one pair cannot serve 6 to 24 dB.

``freq`` stalls one to four steps from the roll in some runs (review item
R19): 51 of the 504 runs with the loop on, with a cost of up to 4.6 dB at
0 Hz against the loop off, and up to 15.5 dB at 1 Hz (24 dB, 4/9, seed 3,
``freq`` 5 against 8.2). The study prints each stall.

Far-end signal at -40 dBFS
--------------------------

No pair passes both figures at any level, and no run acquires ±7 Hz. At
0 Hz each pair that cancels a roll loses against the loop off: by 3.1 to
8.0 dB at 6 dB, 4.8 to 7.9 dB at 12 dB (1/6 to 6/11) and 3.0 to 5.0 dB at
24 dB (1/6 to 3/8). Colder pairs lose less because the loop no longer moves,
and they cancel no roll. Against a roll the loop still cancels:

.. list-table::
   :header-rows: 1

   * - Echo below transmit
     - Best pair at 7 Hz
     - +7 Hz
     - -7 Hz
     - +1 Hz
     - 0 Hz, loss against loop off
   * - 6 dB
     - 7/13
     - -24.0 dB
     - -24.2 dB
     - -24.1 dB
     - +3.1 dB
   * - 12 dB
     - 5/11
     - -19.9 dB
     - -19.8 dB
     - -20.3 dB
     - +5.1 dB
   * - 24 dB
     - 2/8
     - -9.9 dB
     - -9.7 dB
     - -9.7 dB
     - +3.0 dB

At 24 dB the echo (-45 dBFS) lies below the far-end signal, which enters
``d`` and ``e`` and makes ``pe`` noisy.

What this means for the loop
----------------------------

The two-term detector starts from a call's start values and acquires and
holds every stated roll, at a gain pair chosen for the far echo level. With a
far-end signal the loop beats the loop off by 10 to 24 dB against a roll, but
costs 2 to 8 dB on a call without a roll. The host should therefore keep
both gains at 0 until the residual shows a roll, or set the pair by the
measured far echo level and the far-end level. This is a weakness of the
specified loop and is listed as open.

Not covered
-----------

- ``far_shift`` other than 3, and ``loop_k2`` other than five and six above
  ``loop_k1``, were not run.
- One echo path, one transmit level, mu-law only, no near echo. The far-end
  signal was run at -40 dBFS only.
- Runs last 4 s, so a loop that leaves the roll after 4 s is not seen, and
  three seeds give no failure rate.
- A far echo that starts in mid-run (review item R20) was run later, in run
  ``roll_late_echo``.
- The study runs the model only. The RTL runs the loop in the bench's
  ``roll`` case for 64 frames, record for record against the model.
