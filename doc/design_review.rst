Laoag-DP design review
======================

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans and the design's own
hazards. A second reading of the plan and requirements added cases S1 to S4.
Each row gives the failing case, its severity, the fix that the specification
now carries, and the test or run that covers it. Rows whose run belongs to a
later stage of the flow say so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Falling-edge registers at the SRAM inputs would take their edge through
       the ``clk`` pad's falling arc, 0.55 to 2.26 ns after the rising edge,
       which spends the whole 0.6 ns skew target and depends on duty cycle.
     - high
     - Every core register is on the rising edge. SRAM input hold (up to
       1.11 ns slow) is met by delay cells at the pins; the write-data
       register is at R+4.
     - clock report after the tree and after routing at both corners, with
       the hold-buffer share (``runs/clock_report_cts.rst``,
       ``runs/clock_report_route.rst``); SRAM input hold in the sign-off
       run's ``hold`` items
   * - R2
     - Host outputs changing on ``host_clk``'s falling edge are valid 22.9 ns
       after its rising edge, against 20 ns.
     - high
     - Outputs change one ``clk`` cycle after ``host_clk`` rises, with setup
       and hold multicycle paths from ``clk`` to ``host_clk``. Output delay
       25.712 ns max, -2 ns min.
     - ``func`` timing on the host ports at every corner in the sign-off run
       (``runs/signoff_full.rst``); the testbench's host checker in every run
   * - R3
     - No kit output pad drives 10 pF within its Liberty limits, so every
       output fails the capacitance check.
     - high
     - ``sg13g2_IOPadOut30mA`` on every output; each output pad's outside pin
       is a listed macro pin held to its tables' range.
     - electrical check of the sign-off run (``runs/signoff_full.rst``)
   * - R4
     - A 3.6 mm die leaves at most a 2,925 um core, too small for the strips,
       at 61% utilization.
     - medium
     - Die side is the core side plus 2 x 337.5 um, about 3.84 mm.
     - floorplan check script in CI (utilization, macro legality)
   * - R5
     - A toggle pair reset on one side alone (soft reset of the core) replays
       the last SPI request, or the SPI side takes a phantom answer.
     - high
     - The crossing registers on both sides are reset by ``rst_n`` alone. The
       core side stays alive through a soft reset and answers every request
       that arrives in it, or is in flight, as refused.
     - bench run ``soft_reset``: one and two accesses before a soft reset,
       then a read in the first frame after release
   * - R6
     - A reset synchronizer on ``spi_sck`` releases during the first frame's
       first edges, so the first access loses two bits.
     - high
     - The SPI frame state is released at the ``spi_cs_n`` fall while
       ``spi_sck`` is idle, with no synchronizer. The first access may come
       1 us after ``rst_n`` rises.
     - bench run ``rst_n``: an SPI access at the earliest allowed time, read
       back
   * - R7
     - The single-port call state has three users and no slots for two, so an
       SPI write can collide with a stage's write-back.
     - high
     - A fixed access pattern with reserved PCM cycles. Window accesses are
       held and performed at the frame's end (see S3).
     - bench run ``window``: window write and read of one call stepped over
       at least 64 cycle offsets
   * - R8
     - A soft reset clears the ``host_clk`` divider and the output registers at
       any ``clk`` phase, cutting a ``host_clk`` pulse and changing data in the
       DSP's hold window.
     - medium
     - The divider is reset by ``rst_n`` alone. The output registers enter
       reset on their enable cycle and the next record starts with
       ``host_sync``.
     - bench run ``soft_reset``: a soft reset at each ``clk`` phase of
       ``host_clk``, with the DSP-side setup, hold and pulse-width checker
   * - R9
     - Chains stitched by location that mix rising and falling-edge registers
       lose a bit at each rising-to-falling hop.
     - medium
     - The only falling-edge register, the SPI output register, heads its
       chain.
     - scan shift simulation through every chain, chain length against
       register count (``make scan-sim``, *Laoag-DP scan*)
   * - R10
     - A 32-sample delay line cannot serve a symbol split over two frames with
       a delayed update, which needs the two samples before the window.
     - high
     - Older half first, new T/2 samples written in the frame tail, the two
       most recently evicted samples spilled to the call state.
     - reference model test of the sample addressing; bench run
       ``eq_single`` with window checks of the spills, on one call and then
       on three neighbouring calls (``eq_neighbours``)
   * - R11
     - At a 60 ms bulk delay the far update needs x(n-512), which the ring no
       longer holds; with highway-first numbering a new transmit sample also
       lands before the call's far job.
     - medium
     - Slot-major call numbering, and the far job saves its oldest filter
       sample for the next frame's tap 31 update.
     - bench run ``bulk480`` (echo on the last far tap only, residual checked
       against the model); the same run at two lanes by the bench's
       lane-count script
   * - R12
     - The call-state fields come to 550 to 678 bits a call against 512.
     - medium
     - The specification fixes the word map with narrower predictor fields,
       505 bits in eight words.
     - reference model test that the fields fit their words without overlap
   * - R13
     - An SPI read cannot return its first bit one edge after the address,
       since the answer crosses back on ``spi_sck``.
     - medium
     - Read frames carry a turnaround byte that also returns the status.
     - bench run ``spi_read``: reads at 10 MHz of core registers and of the
       window, with the access time swept against the round phase
   * - S1
     - Nothing initializes the tap memories, so a new call starts from random
       or the previous call's taps.
     - high
     - Each call has start flags set at activation: its first echo jobs and
       both first equalizer halves take start values (0, and 1.0 on
       equalizer tap 16) in place of the stored taps, and write them back
       updated. Activation clears the call's state fields.
     - bench run ``reuse``; gate simulation from random memory contents in
       the sign-off run
   * - S2
     - Raising ``spi_cs_n`` reset the request toggle, which the core would
       take as a second request.
     - high
     - Toggles, their synchronizers, the receivers' copies and held words are
       reset by ``rst_n`` alone; ``spi_cs_n`` resets only the frame state.
     - bench run ``cs_framing``
   * - S3
     - Window accesses inside rounds could not keep the promised frame
       boundary, and there are no rounds when no call is active.
     - high
     - A window access is queued and performed after the frame's tail, or at
       once when the core is idle; ``CS_DONE`` tells when read data is ready.
     - bench run ``window``
   * - S4
     - Hold on the functional paths between the PCM and SPI domains and the
       core in the scan capture cycle was timed in no mode.
     - medium
     - The shift mode's constraints hold ``test_mode`` at 1 and leave
       ``scan_en`` free, so shift and capture paths are both timed on ``clk``
       and repaired for hold.
     - ``shift`` timing at every corner in the sign-off run
       (``runs/signoff_full.rst``)
   * - R14
     - A far echo that does not roll (no carrier link) is lost once the loop
       runs. The transmit signal is real, so only ``c * w_re - s * w_im``
       reaches ``z_re``. With no roll the imaginary taps have nothing to fit, a
       change of ``phi`` only scales ``z_re``, and ``pe`` has no mean. ``freq``
       then walks off and the taps cannot follow the spinning rotation. In the
       review model without a receive signal, ``loop_k1`` = 3 and ``loop_k2`` =
       8 left a far residual of -0.5 to +0.1 dB in six runs (three seeds and
       start phases, echo 6 and 12 dB below), against -35.6 dB with both gains
       at 0 (12 dB below), with ``freq`` wandering up to 250 from 0. A receive
       signal at -40 dBFS gave -0.2 dB against -20.1 dB. At 24 dB below with 2
       and 7, ``freq`` stopped at -25 (3 Hz) because ``pe`` rounds to 0 once
       ``z_re`` has collapsed, so the loop stays at that wrong rate. Rolls of
       0.05 to 0.5 Hz and of -0.1 Hz locked, with -22 to -34 dB.
     - high
     - Open, since both remedies change the architecture. Either the far
       canceller works on the analytic transmit signal, so that the rotation
       has one sense at every roll, or the specification gives a host
       procedure that keeps ``loop_k2`` at 0 until a roll has been measured.
       No fixed pair of gains serves both cases. In the review model 3 and 8,
       4 and 9, 4 and 10, and 5 and 10 acquired 7 Hz but lost a zero roll,
       while 5 and 12, and 6 and 13 held a zero roll (-39.6 dB) but left
       ``freq`` at 0 for 8 s at 7 Hz.
       Resolved in the second pass by the detector's first term,
       ``e * z_im``, which pulls ``phi`` back when a turn leaves the taps
       behind, so ``freq`` no longer walks. Without a receive signal, 3 and 8
       at 12 dB below held a zero roll at -41.4, -38.5 and -38.7 dB in three
       seeds, against -42.1, -38.6 and -38.7 dB with both gains at 0, and
       acquired 7 Hz in 3.0 to 3.5 s. 4 and 9 did the same (-38.4 to
       -41.9 dB, 2.0 to 2.5 s). At 6 and 24 dB below, each pair that we ran
       in three seeds stopped at ``freq`` 1 or 2 against a zero roll in at
       least one of them (R19). With a receive signal at -40 dBFS the loop
       still costs about 3 dB at a zero roll (3 and 8 at 12 dB below: -16.6
       to -17.5 dB against -20.3 to -20.4 dB), with ``freq`` swinging by up
       to 117 around 0.
     - roll study cases at 0 Hz, with and without a receive signal, each
       against the same case with both gains at 0 (to be added)
   * - R15
     - ``loop_k1`` = 0 with ``loop_k2`` not 0 is allowed, but it leaves a
       loop with an integrator and no damping. With the half-frame delay of
       the detector (the mean of the last two phase errors) the linear loop
       has the characteristic equation
       ``z**2 - (2 - K/2) z + (1 + K/2) = 0``, whose roots lie outside the
       unit circle for every gain ``K`` above 0. In the review model at 7 Hz,
       12 dB below, 0 and 8 gave ``freq`` swings of up to 400 around 57 and a
       far residual of -0.6 dB.
     - medium
     - ``loop_k1`` = 0 stops the whole loop, which the register table then
       states, or the specification states that ``loop_k2`` must be 0
       whenever ``loop_k1`` is 0.
       Resolved in the second pass. *Echo finishing* makes the frequency
       term 0 while ``loop_k1`` is 0, and in the review model 0 and 8 ran bit
       for bit as both gains at 0. The call-state table still reads "0 stops
       the term", which that rule completes.
     - reference model and bench case with ``loop_k1`` = 0 and ``loop_k2`` =
       8, checked against the rule chosen
   * - R16
     - The roll figures (7 Hz acquired within a second at 6 to 12 dB below
       the transmit signal) cannot be reproduced from the specification, since
       it does not give the step shifts, the echo path and its place in the
       far window, the near echo or the receive level, and they decide the
       result. In the review model the half-second mean of ``freq`` reached 57
       within 0.5 to 1 s, but the bound of 4 was first held from 3.0 s at
       12 dB below and not within 4 s at 6 dB below (``near_shift`` 3,
       ``far_shift`` 4). With a receive signal at -40 dBFS, 3 and 8 let
       ``freq`` swing up to 57 away from the roll for 5 s, so the bound was
       never held, while 6 and 13 after acquisition held it within 1. The
       far residual was about -18 dB with either pair, set by the tap steps.
     - medium
     - The roll study lists its conditions (signal, echo path and position,
       near echo, step shifts, receive level and seeds), adds a case with a
       receive signal, and the specification says how the host sets the
       gains from the far echo level and raises them after acquisition.
       Partly resolved in the second pass. The specification no longer
       quotes acquisition figures. It defines the acquisition time and the
       far residual and leaves the settings by level to the roll study,
       which this review did not read. It still does not say how the host
       raises the gains after acquisition. With a receive signal at
       -40 dBFS no pair from 1 and 6 to 6 and 12 held the bound of 4 at 7,
       -7 or 1 Hz within 10 s at any level, and the best swung by 12 to 56
       around a 7 Hz roll. Raising the gains 2 s into the call held it at
       6 dB below (5 and 11, then 8 and 14, from 2.0 s) and at 12 dB below
       (3 and 8, then 6 and 13, from 2.5 s), but not at 24 dB below (1 and
       7, then 3 and 10 or 4 and 10, swings of up to 14).
       Resolved in commit ``b82a4f6``, without a change of gains in a call:
       with the fraction bits of R19 the smaller frequency gains work, and
       with a receive signal at -40 dBFS 6/15 passes at 6 and 12 dB below
       and 3/12 at 24 dB below in every seed (run ``roll_study_fraction``).
     - roll study with the listed conditions (*Reference model*, Roll study)
   * - R17
     - The sign of a roll is not defined, so a testbench cannot tell whether
       ``freq`` should reach +57 or -57 for its 7 Hz echo. The review model
       locked to +57 when the echo's positive frequencies were shifted up by
       7 Hz, and to -57 when they were shifted down.
     - low
     - The specification states that an echo shifted up by ``f`` Hz is
       followed with ``freq`` = ``f * 65536 / 8000``.
       Resolved in the second pass. *Phase-roll loop* now gives the sense.
       No run of the review model locked to the opposite sign. The mean of
       ``freq`` over the last second was 54 to 58 for 7 Hz, -56 to -58 for
       -7 Hz and 6 to 9 for 1 Hz in every run that locked, and a start
       forced to ``freq`` = -57 against a 7 Hz echo still ended at 57.
     - roll study at 7 Hz and -7 Hz with the echo generator's sense stated
   * - R18
     - The host fields of words 0 and 1 are not reset, and activation keeps
       them, but nothing says that they must be written before a call's first
       enable. A call enabled after power-up then runs with whatever the
       memory held, for example ``loop_k1`` = 0 with ``loop_k2`` not 0
       (R15), or loop gains far above the level's (at -9 dBFS transmit the
       -21 dBFS gains of 3 and 8 saturated ``pe`` in 27% of frames and
       cancelled nothing).
     - low
     - *Laoag-DP interface* states that the host fields are undefined until
       written and that the host writes words 0 and 1 of a call before
       enabling it.
       Resolved in the second pass. *Laoag-DP interface* (call enables) now
       states that the memory holds no defined value at power-up and that
       the host writes words 0 and 1 of a call before its first enable.
     - bench run from random memory contents, in which the bench writes the
       host fields before each enable
   * - R19
     - The frequency term moves ``freq`` only when ``pe`` reaches
       ``2**(loop_k2 - 1)`` in size. Once the phase term holds the loop, a
       small error in ``freq`` is carried by a standing phase error whose
       ``pe`` stays below that, so ``freq`` stops at the wrong rate. In the
       review model without a receive signal, 4 and 10 at 12 dB below left
       ``freq`` at 1 (0.12 Hz) against a zero roll in all three seeds, with
       -33.3 to -33.7 dB against -38.6 to -42.1 dB with both gains at 0. At
       24 dB below, each pair that acquired 7 Hz (1 and 6, 1 and 7, 2 and 7)
       stopped at 1 or 2 in at least one of three seeds, with as little as
       -27.5 dB against -36.2 dB. Against a 7 Hz roll at 24 dB below, 2 and
       8 and 3 and 8 stopped ``freq`` at 8 or 9 and cancelled nothing
       (0.1 dB).
     - medium
     - Open, since it adds call state. ``freq`` needs fraction bits, so that
       a small ``pe`` still moves it. In the review model, ``freq`` with 7
       more fraction bits (updated by ``rnd(pe * 2**7, loop_k2)``, with
       ``phi`` advanced by it rounded to an integer) removed every stall
       listed here. A zero roll then gave -41.2 to -41.7 dB at 12 dB below
       and -35.4 to -36.4 dB at 24 dB below (-36.2 to -38.8 dB with both
       gains at 0), and 2 and 8, 3 and 8, and 3 and 9 acquired 7 Hz at
       24 dB below within 1.5 s. The call-state map has 7 spare bits.
     - the roll study lists each run whose ``freq`` stalls one to four
       steps from the roll: 51 of 504 runs with the loop on and no far-end
       signal, with a cost of up to 4.6 dB at 0 Hz and 15.5 dB at 1 Hz (run
       ``roll_study``). Resolved in commit ``b82a4f6``: ``freq`` has 7
       fraction bits inside its 16-bit field, and no run of 2,448 with the
       loop on stalls (run ``roll_study_fraction``)
   * - R20
     - ``rnd`` rounds half up, so on a ``pe`` that is mostly noise the
       frequency term still moves ``freq`` by ``2**-(loop_k2 + 1)`` a frame
       on average, about 60 a second at ``loop_k2`` = 6. Without a far echo
       nothing holds it. In the review model with a receive signal at
       -40 dBFS and no far echo, 1 and 6 took ``freq`` to about -280
       (-34 Hz) within 7 s, and 1 and 7 to about -100 in 10 s, while 3 and 8
       kept it within 3 of 0. When a 7 Hz far echo at 24 dB below started
       at 6 s, the half-second mean of ``freq`` with 1 and 6 came back
       within 4 of 57 only 3.5 s later, against 0.5 s from a call start.
     - low
     - Open. The frequency term is rounded without bias. With the fraction
       bits of R19 the update is exact up to ``loop_k2`` = 7, and in the
       review model 1 and 6 then came back within 1 s of the echo's start.
       Without a far echo ``freq`` still wandered by up to about 100 but did
       not drift. A limit on ``freq`` at 82 (10 Hz) alone also gave a return
       within 1 s.
     - roll study case without a far echo and with a receive signal, at the
       gains for 24 dB below, with a 7 Hz far echo starting in mid-run (run
       ``roll_late_echo``). 1/7 and 1/6 took ``freq`` to -200 to -627 in
       10 s without a far echo, and after an echo from 6 s two of six runs
       were not back at the roll 4 s later. 7/13 and 4/9 left ``freq`` at 0.
       Resolved in commit ``b82a4f6`` with R19, R22 and R24: at the pairs
       that the study now takes, 6/15 keeps ``freq`` within 0.1 step of 0
       and 3/12 within 12.3 steps over 10 s, and both take up a late echo as
       one at a call's start (run ``roll_late_fraction``)
   * - R21
     - The far residual is the power of ``e`` against the far echo, and
       ``e`` contains the receive signal. With a receive signal at -40 dBFS
       and the far echo 24 dB below a -21 dBFS transmit signal, 1 and 7
       against a 7 Hz roll read +5.1 dB, against +6.3 dB with both gains at
       0, while the echo left in ``e`` fell from +0.7 to -7.2 dB.
     - low
     - Resolved. The roll study takes the figure on ``e`` less the far-end
       signal that it generated, and the specification's figure says so
       (run ``roll_study``).
     - roll study (*Reference model*, Roll study)

Phase-roll loop review
----------------------

The phase-roll loop was reviewed from the requirements and the specification
alone, by hand and with a review model written from the specification's
arithmetic. The model runs the near and far jobs, echo finishing and the loop
bit for bit as specified, on band-limited noise (300 to 3,400 Hz) at
-21 dBFS, a near echo 10 dB below it, and a far echo through a 10-tap path
that starts 10 samples inside the far window, shifted in frequency by the
roll. The step shifts are 3 (near) and 4 (far). It is not the reference
model, and its transmit signal is not G.711 coded.

This is the second pass. The first found R14 to R18 with ``d * q`` as the
whole detector. Since then the detector has gained ``e * z_im``, ``loop_k1``
= 0 stops the frequency term as well, the sense of a roll is stated, and the
host writes words 0 and 1 before a call's first enable. We ran 10 s cases at
7, -7, 1 and 0 Hz with the far echo 6, 12 and 24 dB below the transmit
signal, without and with a receive signal at -40 dBFS, for ``loop_k1`` from
1 to 6 with ``loop_k2`` five and six above, each against the same case with
both gains at 0. The 7 Hz and 0 Hz cases were repeated with two more seeds
and start phases for three or four of the pairs that acquired at each
level. With a receive signal the far
residual is taken on ``e`` less the receive signal (R21).

The table gives the first seed at one pair for each level. No roll other
than 0 Hz held the acquisition bound with a receive signal (R16).

.. list-table::
   :header-rows: 1

   * - Roll
     - Far echo
     - Gains
     - Acquired
     - ``freq`` at end
     - Residual
     - Gains at 0
     - Residual, receive signal
     - Gains at 0, receive signal
   * - 7 Hz
     - -6 dB
     - 6, 12
     - 2.0 s
     - 57
     - -35.3 dB
     - 0.1 dB
     - -24.3 dB
     - 0.1 dB
   * - 7 Hz
     - -12 dB
     - 3, 8
     - 3.5 s
     - 57
     - -35.2 dB
     - 0.1 dB
     - -17.7 dB
     - 0.1 dB
   * - 7 Hz
     - -24 dB
     - 1, 6
     - 2.0 s
     - 57
     - -33.2 dB
     - 0.1 dB
     - -6.4 dB
     - 0.7 dB
   * - -7 Hz
     - -6 dB
     - 6, 12
     - 2.0 s
     - -58
     - -35.2 dB
     - 0.1 dB
     - -24.3 dB
     - 0.1 dB
   * - -7 Hz
     - -12 dB
     - 3, 8
     - 2.5 s
     - -58
     - -35.4 dB
     - 0.1 dB
     - -17.1 dB
     - 0.1 dB
   * - -7 Hz
     - -24 dB
     - 1, 6
     - 2.0 s
     - -57
     - -34.3 dB
     - 0.1 dB
     - -6.4 dB
     - 0.7 dB
   * - 1 Hz
     - -6 dB
     - 6, 12
     - 1.5 s
     - 8
     - -35.7 dB
     - -0.6 dB
     - -24.3 dB
     - -0.5 dB
   * - 1 Hz
     - -12 dB
     - 3, 8
     - 3.0 s
     - 7
     - -35.5 dB
     - -0.6 dB
     - -17.5 dB
     - -0.5 dB
   * - 1 Hz
     - -24 dB
     - 1, 6
     - 1.5 s
     - 8
     - -34.0 dB
     - -0.6 dB
     - -6.5 dB
     - 0.2 dB
   * - 0 Hz
     - -6 dB
     - 6, 12
     - 1.0 s
     - 0
     - -42.3 dB
     - -42.3 dB
     - -23.7 dB
     - -26.2 dB
   * - 0 Hz
     - -12 dB
     - 3, 8
     - 1.5 s
     - 0
     - -41.4 dB
     - -42.1 dB
     - -17.3 dB
     - -20.3 dB
   * - 0 Hz
     - -24 dB
     - 1, 6
     - 1.5 s
     - 0
     - -36.1 dB
     - -38.8 dB
     - -6.0 dB
     - -8.3 dB

These cases were worked without finding a new fault:

- Call start. ``phi``, ``freq`` and the imaginary taps are 0, so ``z_im`` and
  ``e * z_im`` are 0 whatever the line signal, and ``d * q`` is 0 until the
  far taps grow. In every run ``d * q`` moved ``phi`` first and
  ``e * z_im`` stayed 0 until ``phi`` had moved.
- The detector. ``e * z_im`` is half the slope of ``e**2`` against ``phi``
  with the taps held, so subtracting it steps down the slope.
  ``z_prev - z_re`` is ``2 sin(w / 2)`` times the Hilbert transform at the
  midpoint, and ``d`` adds ``cos(w / 2)``, so ``d * q`` weights each
  component by ``sin(w)``, which is positive over the band.
- Gains of 0. Both gains at 0 keep ``phi``, ``freq`` and the imaginary taps
  at 0, and 0 and 8 ran bit for bit the same. ``loop_k2`` = 0 alone held a
  zero roll (-41.2 to -42.1 dB against -42.1 dB at 12 dB below) and did not
  follow 7 Hz, except at ``loop_k1`` = 1, which left -23.5 dB by phase steps
  alone.
- Saturation and level. ``pe`` saturates at 16 bits and keeps its sign, and a
  wrap of ``phi`` or ``freq`` is the same rotation. At -9 dBFS transmit with
  the far echo 6 dB below, 3 and 8 saturated ``pe`` in 43% of frames and
  left -2.7 dB, while 7 and 12 locked 7 Hz at -34.3 dB and held a zero roll
  at -40.0 dB (-41.4 dB with both gains at 0). At -6 dBFS the step shifts
  of 3 and 4 let the cancellers diverge with the loop off, so that case was
  run with 5 and 6, and 7 and 12 and 8 and 13 locked 7 Hz at -33.5 and
  -33.8 dB with ``pe`` saturated in under 2% of frames. This follows the
  square law that the specification states.
- A call reused. Activation clears ``phi``, ``freq``, ``e_prev``,
  ``z_prev``, the far errors, ``x_spill`` and ``hist_count``, and the first
  frame's jobs take every tap as 0 with update errors of 0, so a reused call
  starts from the state of a new one. This was worked by hand.
- Skipped frames, one every half second and a run of 8, changed neither
  acquisition nor residual at 7 and 0 Hz (7 Hz at 12 dB below: -35.3 and
  -35.2 dB against -35.2 dB).
- No transmit signal. ``z_re``, ``z_im`` and ``q`` are 0, so ``pe`` is 0 and
  ``freq`` holds. A 2 s transmit gap after lock at 7 Hz left ``freq`` at 57
  through the gap, and after a swing of up to 174 in the next half second it
  held 57 again (-34.3 dB at the end).
- No far echo without a receive signal. ``freq`` stopped within 3 of 0. With
  a receive signal see R20.
- Other rolls. Rolls of 0.25, 0.5, -0.5 and -1 Hz at 12 and 24 dB below in
  three seeds, and ramps from 0 to 7 Hz and to -7 Hz over 5 s, all locked
  to the right sign.
- The call-state map comes to 505 bits with no overlap, and the window masks
  word 0 bits 63:40 and word 1 bits 63:32.

We note one weakness without a failing case. The mirror solution, with
``phi`` turning the other way and the imaginary taps negated, gives the same
``z_re``. ``e * z_im`` cannot tell it from the true lock and ``d * q``
opposes it, so it is now a weak but stable lock. A state flipped into it
after 5 s stayed there to the end in every 7 Hz case (``freq`` at -57,
-27.7 to -30.5 dB without a receive signal). No run from a call start
reached it.

The phase resolution was derived, not simulated. ``sin16`` uses the top 8
bits of ``phi``, so the rotation error is spread over 1.4 degrees. Once the
taps absorb its mean, this puts a floor of about -43 dB under the far
residual.

Phase-roll loop review, third pass
----------------------------------

The third pass read the loop with ``freq`` given 7 fraction bits (R19), from
the requirements and the specification alone, with a new review model written
from the specification's arithmetic. Its line is band-limited noise at
-21 dBFS, a far echo through a 5-tap path 6, 12 or 24 dB below it, shifted by
the roll, an optional receive signal at -40 dBFS and no near echo, in runs of
1 to 5 s. The law it read was ``freq = sat16(freq - rnd(pe * 2**7, loop_k2))``
and ``phi = wrap16(phi + rnd(freq, 7) - rnd(pe, loop_k1))``. R22 and R24
changed it to the law that the specification now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - A ``freq`` at the end of its range traps a weak echo. With 3/12 and the
       far echo 24 dB below, ``freq`` started at 32,767 or -32,768 was still
       at 30,600 to 31,700 after 5 s against rolls of +7, -7 and 0 Hz, and
       nothing was cancelled (0.0 dB) in all six runs. From 12 Hz it stayed
       near 9,000, while from 8 Hz it acquired in 3 s. Drift without a far
       echo (R24) can bring it there.
     - medium
     - Resolved. ``freq`` is held within 14 bits, -8,192 to 8,191 (7.8 Hz),
       just above the largest roll. In the review model every run from
       either end recovered, at -23.2 to -28.8 dB, some into the mirror lock
       (R23).
     - model self-checks at both ends of the range; the bench's ``roll``
       case takes ``freq`` to -8,192 and 8,191 record for record; the echo
       stage check (``make check-echo``). A start at the range's end is not
       a case of the project's roll study, since the chip has no way to set
       ``freq``
   * - R23
     - The sign of the lock is not unique. With 6/14 at 6 dB below and a
       +7 Hz roll, ``freq`` started at -8 Hz locked at -7,350 with -27.2 dB
       left. Every run from a call's start locked with the right sign.
     - low
     - Resolved in the text. *Phase-roll loop* states the settled value from
       a call's start only, and that the sign of ``freq`` is no measure of
       the carrier error.
     - nothing reads the sign of ``freq``
   * - R24
     - Ties of the frequency term rounded half up move ``freq`` down on a
       ``pe`` of noise alone. With no far echo and the receive signal, 1/8
       reached -9,204 to -15,279 after 5 s and 3/12 -641.
     - low to medium
     - Resolved. The frequency term rounds ties away from zero. In the
       review model 1/8 then ended at -725 and 3/12 at -252 after 5 s.
     - model self-check of the ties; the roll study's late-echo case (run
       ``roll_late_fraction``: 3/12 drifted by up to 12.3 steps in 10 s)
   * - R25
     - ``pe * 2**7 + 2**(loop_k2 - 1)`` needs 24 bits. In 23 it overflows
       for ``loop_k2`` of 8 and more, and ``pe`` = 32,767 at 8 gives -16,384
       for +16,384.
     - low to medium
     - Resolved. The specification gives 24 bits, and the echo stage takes
       the term in 24 bits.
     - the echo stage check against the model on 20,000 random inputs,
       saturated ``pe`` and every gain among them (``make check-echo``)
   * - R26
     - ``freq`` settles above the roll's exact value. At 7 Hz its mean was
       7,354 to 7,358 against 7,340, since ``phi`` takes ``freq`` rounded to
       whole steps and ``freq`` sits where the rounding averages to the
       roll. The residual was the same as with a full-fraction ``phi``.
     - low
     - Resolved in the text: ``freq`` settles within half a step (64).
     - the acquisition bound of 4 steps (512) allows it
   * - R27
     - ``loop_k1`` = 0 reads as a frozen ``phi``, while the law only holds
       ``freq``. With ``freq`` at 7,340, ``phi`` keeps turning 57 a frame.
     - low
     - Resolved in the text of *Echo finishing* and the call-state map.
     - model self-check with ``loop_k1`` = 0 and ``freq`` not 0
   * - R28
     - The acquisition bound was given as 0.5 Hz and as 4 steps, which are
       524 and 512.
     - low
     - Resolved. It is given once, as 4 steps (512).
     - roll study
   * - R29
     - For ``loop_k2`` of 8 and more ``freq`` still stops while ``|pe|`` is
       under ``2**(loop_k2 - 8)``. No run stalled, since noise in ``pe``
       dithers through it.
     - low
     - Resolved in the text.
     - the roll study's stall list (run ``roll_study_fraction``)
   * - R30
     - Pairs with ``loop_k2`` less than five above ``loop_k1`` (1/1, 1/2,
       1/3, 3/3) swing ``freq`` from end to end, with no overflow or wrong
       sign.
     - low
     - Resolved in the text: such pairs are not used.
     - none needed

These cases were worked without a fault:

- Call start. ``e * z_im`` is 0 while ``phi``, ``freq`` and the imaginary
  taps are 0, and ``d * q`` starts the loop. ``pe`` first left 0 at frames
  50 to 52, ``phi`` moved at 64 to 78 and ``freq`` at 80 to 88, in four runs
  with and without the receive signal.
- Acquisition from a call's start, 48 runs. 6/14 at 6 dB below acquired
  ±7 Hz in 0.5 s (-26.1 to -29.1 dB left), 6/15 at 12 dB in 1.5 s, and
  3/12 at 24 dB in 2.5 to 3.5 s. 1 Hz acquired in 0.5 s in every case, and
  without a roll the loop stayed within 3 dB of the loop off in all 12 runs.
- The arithmetic at the corners. ``freq`` at either end, ``pe`` saturated
  and gains of 1 and 15 give the right sign after saturation, and
  ``rnd(freq, 7)`` stays within ±256. The rounded shift done as a shift, an
  increment and a shift equals the formula for every ``pe`` and gain.
- Activation clears ``freq`` with its fraction bits, which lie inside its
  field (reasoned).
- Gains of 0. ``loop_k2`` = 0 holds ``freq``, and ``loop_k1`` = 0 holds it
  whatever ``loop_k2`` is.
