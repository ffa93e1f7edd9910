Laoag-DP design specification
=============================

Laoag-DP is a 64-call V.34 echo-canceling receive data pump. It taps both
directions of two 2.048 Mb/s PCM highways, cancels near and far echo on each
call, demodulates and equalizes the receive signal, and hands soft symbols to
the line card's DSPs over a forwarded-clock host port. The DSPs modulate and
trellis-decode. The chip is one flat level, ``laoag_dp``, in IHP SG13G2 at
87.5 MHz, in a 64-pin LQFP whose pinout is inherited from the previous part.
The ports, registers and formats are in *Laoag-DP interface*.

Data flow
---------

Each 125 us frame carries one transmit sample ``x`` and one received sample
``r`` for each of the 64 calls. A call is numbered slot-major,
``call = 2 * slot + highway``.

1. The PCM port shifts in the four streams on ``pcm_clk``, hands each slot to
   the core clock, expands it to 16-bit linear by the call's law and writes the
   transmit sample into the history ring and the received sample into the call
   state.
2. At the next frame start the call sequencer lists the frame's jobs and issues
   them in rounds to the LMS lanes. Each lane filters and updates one tap per
   cycle against one tap bank.
3. The echo stage combines a call's near and far results into the residual
   ``e``, runs the phase-roll loop and forms the next frame's update errors.
4. In the frame's tail the equalizer front end demodulates ``e`` to baseband
   and resamples it to T/2 into the equalizer delay line.
5. When a symbol falls due, its two equalizer halves run in the next two
   frames. The equalizer stage then applies the noise-predictive filter and the
   slicer, updates the predictor and queues a host record.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - PCM port
     - ``pcm_port``
     - serial capture on ``pcm_clk``, slot hand-off to ``clk``, G.711
       expansion, history and received-sample writes
   * - Call sequencer
     - ``call_seq``
     - frame control, job list, rounds, call activation, tail, call-state
       window
   * - LMS lane
     - ``lms_lane`` (``LANES`` copies)
     - one tap a cycle: 24x16 multiply-accumulate on the old tap, 16x16 update
       multiply, history window
   * - Bank interface
     - ``bank_port`` (10 copies)
     - address, write-data and read-data registers at the macro pins, lane
       select
   * - Echo stage
     - ``echo_stage``
     - residual, far rotation, phase-roll loop, update errors
   * - Equalizer stage
     - ``eq_stage``
     - demodulation and T/2 resampling in the tail, equalizer halves, predictor,
       slicer, host records
   * - Host port
     - ``host_port``
     - record FIFO, byte serializer, ``host_clk`` divider and forwarding
   * - SPI register port
     - ``spi_port``, ``regs``
     - SPI mode 0 slave on ``spi_sck``, register file, call-state window
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``
     - kit cells and macros
   * - Core and chip
     - ``dp_core``, ``laoag_dp``
     - core netlist, pad ring

``LANES`` is a parameter of ``dp_core`` from 2 to 4. It is set to 2, the value
whose cell count comes nearest the planned 32,000: the first synthesis of the
chip gave 57,159 cells at three lanes, and the core alone 47,463 at two and
66,546 at four (runs record ``synth_first``). Each lane is about 8,900 cells,
so no lane count reaches the planned size; the standard-cell area (0.90 mm2
at three lanes) is as planned, but the cells are smaller on average than the
plan assumed.

Jobs and rounds
---------------

The schedule is static. No arbiter sits on any memory, and the frame time is
fixed by the lane count and the number of active calls. Work is cut into jobs
of 64 lane-cycles, each on exactly one tap bank.

.. list-table::
   :header-rows: 1

   * - Job
     - Tap bank
     - Content
     - Tap words
   * - near 0
     - near bank 0
     - taps 0 to 63, two taps a word, one tap a cycle
     - 32
   * - near 1
     - near bank 1
     - taps 64 to 127
     - 32
   * - far
     - far bank
     - 32 complex taps, two cycles a tap (real, then imaginary part)
     - 32
   * - eq older half
     - eq bank
     - taps 16 to 31, four cycles a tap
     - 16
   * - eq newer half
     - eq bank
     - taps 0 to 15, four cycles a tap
     - 16

The job list of a frame is, for each active call in call order: near 0, near 1,
far, and the call's equalizer half if one is due. A call has at most one
equalizer half in a frame. A round gives each lane one job. It takes the next
jobs of the list in order and stops at ``LANES`` jobs or at the first job whose
tap bank is already taken in the round. Any three consecutive jobs use
different banks, so with up to three lanes no lane slot is lost. With four
lanes a call without an equalizer half leaves one slot idle.

A round lasts 64 cycles plus the pipeline tail. We budget 8 cycles of tail, so
a round is 72 cycles. With all 64 calls active and an equalizer half in every
call (the worst frame):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Rounds
     - Round cycles
     - Frame tail and start
     - Frame time
     - Limit
   * - 2
     - 128
     - 9,216
     - 612
     - 9,828
     - 10,937
   * - 3
     - 86
     - 6,192
     - 612
     - 6,804
     - 7,200
   * - 4
     - 64
     - 4,608
     - 612
     - 5,220
     - 5,400

The limit is the frame of 10,937 cycles at two lanes and 21,600 lane-cycles
divided by the lane count otherwise. It covers the frame's processing, the
frame time above (``72 * rounds + 8 * calls + 100`` cycles). Activations and a window access at the frame's end add 9
cycles each and 4 cycles (*Laoag-DP interface*, Frame timing): with all 64
calls activated again at its end, the worst frame takes 10,404 cycles at two
lanes, 7,380 at three and 5,796 at four, and a window access there as well
adds 5 (its 4 and one for the two together), so it still ends within 10,937
cycles at every lane count.

Tap-bank pipeline
-----------------

Each tap bank alternates a read cycle and a write cycle during a job. A word
read at clock edge R is written back at edge R+5 at the latest.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - R
     - SRAM captures the read address from the bank interface's address
       register
   * - R+1
     - read-data register at the macro pins captures the word (9.0 ns access
       at the slow corner)
   * - R+2
     - lane input register, after transport and lane select
   * - R+3
     - tap plus update product (the product is computed ahead, since it needs
       only samples and the error)
   * - R+4
     - write-data register at the macro pins, after transport and lane select
   * - R+5
     - SRAM captures the write

The filter multiply-accumulate works on the old tap, off this loop, in two
pipeline stages. Each lane uses the update error of the previous frame, or of
the previous symbol for the equalizer (delayed LMS), so no job waits for its
own result. Every register in the core is on the rising edge of ``clk``; the
SPI output register is the only falling-edge register in the chip.

History and sample access
-------------------------

The transmit history is 512 samples a call, four 16-bit samples a word, over
four banks. Ring slot ``p`` (0 to 511) of call ``c`` is in word ``p / 4``, lane
``p mod 4`` (lane 0 in bits 15:0). Word ``w`` (0 to 127) of call ``c`` lies in
history bank ``w mod 4`` at address ``32 * c + w / 4``. Consecutive words are
therefore in consecutive banks. The transmit sample captured in PCM frame ``F``
goes to ring slot ``F mod 512`` of its call.

In cycle ``t`` of a round, lane ``i`` owns history bank ``(t + i) mod 4``, so
with up to four lanes no two lanes meet on a bank. Each lane fetches its job's
history words ahead of use into a three-word window. A near job needs 17 words
and a far job 9. The PCM port writes a transmit sample, with the macro's bit
mask, in cycles that no lane owns: in the rounds' pipeline tails, in the frame
tail and while the core is idle. The core writes a call's new samples (the
transmit sample and ``rx``) only after that call's echo finishing in the
running frame, or at once if the call has no jobs in it. This keeps the far
job's ring and the finishing's ``rx`` those of the frame being processed,
whatever the lane count and the position of the call's jobs. A sample pair is
written anyway once it has been held 96 cycles, so no pair stalls the PCM
port's queue for longer; only a frame whose samples overtake their call by more
than that (a PCM clock far above 2.048 MHz at two lanes) would be processed
with the newer samples. A frame held behind the work of step 4 or step 5 (Frame
control) starts late, and its finishing comes as much later. While it is held,
no pair is written, and once it runs, the 96 cycles grow by the cycles for
which it was held. *Laoag-DP interface*, Frame timing, gives the PCM clocks at
which the queue keeps up.

The equalizer delay line holds 32 complex T/2 samples a call, two a word, in
16 words at address ``16 * c + (m mod 32) / 2``. Sample ``m`` (counted from 0
at the call's activation) is in the lower half (bits 31:0, real part in 15:0)
when ``m`` is even. The sequencer keeps each call's ring position ``dl_pos``,
``m mod 32`` of the next sample, cleared at activation. Only the lane that runs the eq job reads the delay line in a
round, and new samples are written in the frame tail.

Memories
--------

All ten SRAMs are single-port IHP macros behind wrappers that tie the BIST
pins off and ``A_DLY`` to 1.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word map
   * - near taps
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 2
     - address ``32 * c + k / 2``: tap ``k`` even in 31:0, odd in 63:32
   * - far taps
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 1
     - address ``32 * c + k``: real part in 31:0, imaginary in 63:32
   * - eq taps
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 1
     - address ``32 * c + j``: real part in 31:0, imaginary in 63:32
       (words ``32 * c + 32`` to ``+ 31`` unused)
   * - transmit history
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 4
     - as above
   * - eq delay line
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1
     - as above
   * - call state
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - address ``8 * c + word``, map below

Taps are 32-bit two's complement. The echo taps are fractions with 31
fractional bits, the equalizer taps have 30. The multiply-accumulate uses the
top 24 bits of a tap, and the lower 8 keep the update's precision. Samples are
16-bit linear.

Call state
~~~~~~~~~~

Each call owns eight 64-bit words, 512 bits. Words 0 and 1 hold the
configuration that the host writes through the SPI window, and state fields in
their upper bits. The hardware writes every word with the bit mask, so a field
is written only by its owner.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Owner
   * - 0
     - 8:0
     - ``bulk_delay``, far canceller delay in samples, 0 to 480 (larger values
       act as 480)
     - host
   * - 0
     - 12:9, 16:13
     - ``near_shift``, ``far_shift``: update step as a right shift, 0 stops the
       update
     - host
   * - 0
     - 20:17, 24:21
     - ``loop_k1``, ``loop_k2``: phase and frequency gain of the phase-roll loop
       as a right shift, 0 stops the term (``loop_k1`` at 0 stops both
       terms, and ``phi`` keeps turning at the held ``freq``)
     - host
   * - 0
     - 28:25, 32:29
     - ``eq_shift``, ``np_shift``: equalizer and predictor update steps, 0
       stops the update
     - host
   * - 0
     - 36:33, 39:37
     - ``slicer_shift`` (0 to 14, 15 acts as 14), ``slicer_levels`` (0 to 7)
     - host
   * - 0
     - 51:40, 63:52
     - ``np_b1``, ``np_b2``: predictor coefficients, 12 bits
     - eq stage
   * - 1
     - 15:0
     - ``carrier_inc``: carrier phase step a sample
     - host
   * - 1
     - 31:16
     - ``tstep_frac``: T/2 spacing less one sample, in 1/65536 of a sample
     - host
   * - 1
     - 47:32
     - ``theta``: carrier phase
     - eq stage (tail)
   * - 1
     - 53:48, 54
     - ``t2_count`` (T/2 samples since activation, saturating at 63),
       ``sym_parity``
     - eq stage (tail)
   * - 1
     - 63:55
     - ``hist_count``: frames since activation, saturating at 511
     - eq stage (tail)
   * - 2
     - 15:0
     - ``rx``: the newest received sample
     - PCM port
   * - 2
     - 31:16, 47:32, 63:48
     - ``e_prev`` (last residual), ``phi`` (far phase), ``freq`` (phase step,
       7 fraction bits)
     - echo stage
   * - 3
     - 15:0, 31:16
     - ``far_err_re``, ``far_err_im``: far update error
     - echo stage
   * - 3
     - 47:32
     - ``x_spill``: the far job's oldest filter sample
     - far job
   * - 3
     - 63:48
     - ``z_prev``: the last far echo estimate ``z_re``
     - echo stage
   * - 4
     - 16:0
     - ``tpos``: next T/2 instant after the previous sample, 1.16 format
     - eq stage (tail)
   * - 4
     - 32:17, 48:33
     - ``bprev_re``, ``bprev_im``: previous baseband sample
     - eq stage (tail)
   * - 4
     - 60:49
     - ``np_b3``
     - eq stage
   * - 5
     - 31:0, 63:32
     - ``spill0``, ``spill1``: the two most recently evicted T/2 samples
       (real part low)
     - eq stage (tail)
   * - 6
     - 15:0, 31:16
     - ``sym_err_re``, ``sym_err_im``: slicer error of the last symbol
     - eq stage
   * - 6
     - 47:32, 63:48
     - ``part_re``, ``part_im``: older-half partial output
     - eq stage
   * - 7
     - 9:0, 19:10, 29:20, 39:30, 49:40, 59:50
     - ``v1_re``, ``v1_im``, ``v2_re``, ``v2_im``, ``v3_re``, ``v3_im``: past
       noise estimates, 10 bits
     - eq stage

Unlisted bits read as 0. The fields come to 505 bits, within the 512 that a
call owns. The SPI window writes only the host fields of words 0 and 1.

Frame control
-------------

A frame of the core runs as follows.

1. **Start.** The PCM port reports the frame sync that ends PCM frame ``F``. If
   the core is idle, it starts frame ``n = F``: the newest history slot is
   ``F mod 512``. The sequencer latches the active calls, their equalizer
   phases and start flags. If the core is still in the rounds or the tail of
   the last frame, the frame is skipped and ``STATUS.OVERRUN`` is set. A
   skipped frame does no processing, but its samples are still written. A
   frame sync that meets step 4, up to its last cycle, or the activations and
   window accesses of step 5 is held, and the frame starts once that work is
   done, late by the work that was left. Only one frame sync is held: a
   second one is an overrun. A held frame processes the same samples as one
   that started on time (History and sample access).
2. **Rounds**, until the job list is empty, and the stages' finishing work.
3. **Tail.** For each active call in order the equalizer front end runs
   (demodulation, resampling, delay-line write, spills, counters), and the
   equalizer phase moves on.
4. **Activation and window.** Calls enabled since the last frame end get their
   state fields cleared and become active from the next frame start. A queued
   call-state window access is performed. The frame's cycle count, from start
   to the end of this step, goes to ``LAST_FRAME_CYCLES`` and
   ``MAX_FRAME_CYCLES``.
5. **Idle** until the next frame sync. Activations and window accesses
   requested while idle are performed at once.

A disabled call is dropped from the next frame's job list and its state is left
as it is.

Start values
~~~~~~~~~~~~

A call is activated when its enable bit goes from 0 to 1. Activation clears
every state field of the call's eight words (the host fields and ``rx`` stay)
and sets its equalizer phase to idle. Taps are not written at activation. Instead each call has two
start flags in the sequencer, set at activation. While ``fresh_echo`` is set,
the near and far jobs take every stored tap as 0; it clears at the end of the
call's first active frame. While ``fresh_eq`` is set, both equalizer halves
take every stored tap as 0, except tap 16, whose real part is taken as
``2**30`` (1.0); it clears after the first newer half. Each job writes its
updated taps back, so every call starts from defined taps whatever the memory
held.

Equalizer phase
~~~~~~~~~~~~~~~

Each call has a two-bit equalizer phase in the sequencer: idle, older half due,
newer half due. A T/2 push that sets ``sym_parity`` to 0 makes a symbol due, and
its older half runs in the next frame. The newer half runs in the frame after
that. At most one T/2 sample is pushed a frame, so the next symbol can fall due
no earlier than the tail of the newer half's frame.

Signal processing
-----------------

This section is normative; the reference model follows it bit for bit.
``>>>`` is an arithmetic right shift (floor). ``sat_n`` clamps to the n-bit
signed range, ``wrap_n`` keeps the low n bits as a signed value. Products and
sums are exact until a ``sat`` or ``wrap`` is applied. ``x`` and ``r`` are
16-bit, as are all fields unless the call-state map gives another width.

G.711 expansion
~~~~~~~~~~~~~~~

The PCM port expands each 8-bit code ``u`` to 16 bits.

- mu-law: ``v = ~u``; ``t = ((v & 0x0F) << 3) + 0x84``; ``t <<= (v & 0x70) >> 4``;
  the sample is ``0x84 - t`` if ``v & 0x80`` else ``t - 0x84``.
- A-law: ``v = u ^ 0x55``; ``t = (v & 0x0F) << 4``; ``seg = (v & 0x70) >> 4``;
  ``t += 8`` if ``seg == 0``, else ``t = (t + 0x108) << (seg - 1)``; the sample is
  ``t`` if ``v & 0x80`` else ``-t``.

Sine table
~~~~~~~~~~

``SIN[i] = floor(32767 * sin(pi * i / 128) + 0.5)`` for ``i`` from 0 to 64. For a
16-bit phase ``p``, with ``q = p[15:14]`` and ``i = p[13:8]``, ``sin16(p)`` is
``SIN[i]``, ``SIN[64 - i]``, ``-SIN[i]``, ``-SIN[64 - i]`` for ``q`` = 0, 1, 2, 3.
``cos16(p) = sin16(p + 16384)``. ``mulq(a, b) = (a * b + 2**14) >>> 15``.

History
~~~~~~~

In frame ``n``, ``hist(i)`` for ``i`` from 0 to 511 is the sample in ring slot
``(n - i) mod 512`` if ``i <= hist_count``, else 0.

Near jobs
~~~~~~~~~

For tap ``k`` from 0 to 127, with ``h[k]`` the stored tap (0 while
``fresh_echo``):

- ``acc_near += (h[k] >>> 8) * hist(k)``
- ``h[k] = sat32(h[k] + ((e_prev * hist(k + 1)) >>> near_shift))``, or
  unchanged if ``near_shift`` is 0.

Far job
~~~~~~~

With ``D = min(bulk_delay, 480)``, for tap ``k`` from 0 to 31, ``xf = hist(D + k)``
and ``xu = hist(D + k + 1)`` for ``k < 31`` or ``x_spill`` for ``k = 31``:

- ``acc_far_re += (w_re[k] >>> 8) * xf``, ``acc_far_im += (w_im[k] >>> 8) * xf``
- ``w_re[k] = sat32(w_re[k] + ((far_err_re * xu) >>> far_shift))``, and the
  same for ``w_im`` with ``far_err_im``, unless ``far_shift`` is 0.

The job then writes ``x_spill = hist(D + 31)``, which is the sample that the next
frame's tap 31 update needs, ``x(n - 512)`` at the full delay.

Echo finishing
~~~~~~~~~~~~~~

- ``y_near = sat16((acc_near + 2**22) >>> 23)``, with ``acc_near`` summed over
  both near jobs.
- ``y_far_re = sat16((acc_far_re + 2**22) >>> 23)``, likewise ``y_far_im``.
- With ``c = cos16(phi)`` and ``s = sin16(phi)``:
  ``z_re = sat16((y_far_re * c - y_far_im * s + 2**14) >>> 15)``,
  ``z_im = sat16((y_far_re * s + y_far_im * c + 2**14) >>> 15)``.
- ``e = sat16(rx - y_near - z_re)``.
- ``far_err_re = sat16(mulq(e, c))``, ``far_err_im = sat16(mulq(-e, s))``.
- ``d = (e + e_prev) >>> 1``, ``q = sat16(z_prev - z_re)`` and
  ``pe = sat16((e * z_im + d * q + 2**8) >>> 9)``.
- ``freq = sat14(freq - rnda(pe * 2**7, loop_k2))``, then
  ``phi = wrap16(phi + rnd(freq, 7) - rnd(pe, loop_k1))``, where
  ``rnd(v, k) = (v + 2**(k - 1)) >>> k`` and
  ``rnda(v, k) = (v + 2**(k - 1) - (v < 0)) >>> k`` for ``k`` from 1 to 15,
  and both are 0 for ``k`` = 0. ``sat14`` holds ``freq`` within -8,192 to
  8,191, sign-extended in its 16-bit field. ``pe * 2**7`` and its rounding
  take 24 bits. While ``loop_k1`` is 0 the frequency term is 0 as well,
  whatever ``loop_k2`` holds, so ``freq`` keeps its value and ``phi`` still
  turns by ``rnd(freq, 7)`` each frame.
- ``e_prev = e``, ``z_prev = z_re``.

Phase-roll loop
~~~~~~~~~~~~~~~

A far echo that crosses an analog carrier link comes back shifted in frequency
by the link's carrier error, so its phase rolls against the transmit signal.
The far canceller's complex output is rotated by ``phi``, which the loop
advances by ``freq`` each frame. With the rotation following the roll, the
taps see a fixed echo path and need not chase it.

The detector has two terms. The first, ``e * z_im``, is the slope of the
squared residual against ``phi``: ``z_im`` is the rate at which ``z_re`` turns
with ``phi``. The second, ``d * q``, correlates the residual with the
quadrature of the far echo estimate in time. For an estimate component at
angular frequency ``w`` (radians a sample), ``z_prev - z_re`` is its Hilbert
transform at the midpoint of the last two frames, scaled by
``2 sin(w / 2)``, and ``d`` is the residual at the same midpoint. Both terms
have the sign that turns ``phi`` towards the echo.

Each term covers a case that the other cannot. The transmit signal is real, so
the taps can only follow a roll once the imaginary taps hold the quadrature of
the echo path, and they learn it only while ``phi`` moves.

- At a call's start ``phi``, ``freq`` and every imaginary tap are 0. Then ``s``
  is 0, ``far_err_im`` and the imaginary taps stay 0 and ``z_im`` is 0, so the
  first term alone is a fixed point whatever the line signal. The second term
  reads only ``z_re`` and starts the loop.
- Without a roll, a turning ``phi`` changes the canceller's effective real taps
  but shifts nothing in frequency, and the second term has no mean to pull
  ``freq`` back. The first term sees the taps lag behind the turn and does.

``freq`` holds 7 fraction bits below the phase step. Without them the
frequency term moves ``freq`` only once ``pe`` reaches ``2**(loop_k2 - 1)``,
so a small standing error stops it one to four steps from the roll (design
review, R19), and the small gains that a far-end signal needs cannot be used.
With them the term is exact up to ``loop_k2`` = 7, and above that it still
stops while ``|pe|`` is under ``2**(loop_k2 - 8)`` (64 at 14), which the
noise in ``pe`` dithers through. ``phi`` advances by ``freq`` rounded to
whole steps, so ``freq`` settles where that rounding gives the roll's rate on
average, within half a step (64) of its exact value.

The frequency term rounds ties away from zero. Rounded half up, a ``pe`` that
is only noise, with no far echo to hold the loop, moved ``freq`` down by up to
a quarter of an LSB a frame (design review, R20). The phase term's bias only
adds to the phase step, which ``freq`` takes up.

``freq`` is held at 7.8 Hz either way, just above the largest roll that we
design for. A loop pushed to the end of a wider range, by drift or a
transient, could not pull in a weak far echo again (design review, third
pass). With ``loop_k1`` at 0 and ``loop_k2`` not 0 the loop has no damping and
is unstable, so that setting stops the frequency term too. Pairs with
``loop_k2`` less than five above ``loop_k1`` swing ``freq`` from end to end
and are not used.

From a call's start, a far echo shifted up in frequency by ``f`` Hz makes
``freq`` settle at ``f * 65536 * 128 / 8000``, and one shifted down at the
negative of that. The mirror lock, with ``phi`` turning the other way and the
imaginary taps negated, cancels the echo as well, and a loop that starts far
on the wrong side can settle there. The sign of ``freq`` is therefore no
measure of the link's carrier error.

We design for rolls up to 7 Hz of either sign. The requirements give no rate.
Carrier links leave a few hertz at most, and 7 Hz keeps a margin above that,
and the loop's range of 7.8 Hz covers it. A phase step is 8,000 / 65,536 =
0.122 Hz and ``freq`` counts in 128ths of it, so 7 Hz is ``freq`` = 7,340
(57.3 steps). A low roll of 1 Hz is judged as well, since the real taps alone
follow it only in part.

The loop gain grows with the square of the far echo level, because ``pe`` is a
product of two signals. ``loop_k1`` sets the phase gain and ``loop_k2`` the
frequency gain, each as a right shift from 1 to 15, and 0 stops its term. A
damped loop takes ``loop_k2`` five to nine above ``loop_k1``, and a weaker far
echo wants a smaller ``loop_k1``. A far-end signal adds noise to ``pe``, which
the smaller frequency gains (``loop_k2`` eight or nine above ``loop_k1``)
average out. The reference model's roll study (run record
``roll_study_fraction``) lists the pairs that acquire every stated roll in
every seed and hold an echo without a roll within 3 dB of the loop off, with
and without a far-end signal at -40 dBFS. 6/15 passes both with the far echo
6 and 12 dB below the transmit signal, and 3/12 at 24 dB below, where the
far-end signal leaves -12.5 dB of the echo at a 7 Hz roll. No run stalled.
The host sets the pair by the far echo level that it measures.

The loop is judged by two figures over a run of seconds at a fixed roll:

- the acquisition time, the first half-second window after which ``freq``
  stays within 4 steps (512, 0.49 Hz) of the roll, and
- the far residual, the power of the far echo left in ``e`` (``e`` less the
  far-end signal) against the power of the far echo in the last second,
  against the same case with both loop gains at 0.

The reference model's roll study prints both for rolls of 7 Hz, -7 Hz, 1 Hz
and 0 Hz (*Reference model*, Roll study).

Equalizer front end (frame tail)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``b_re = sat16(mulq(e_prev, cos16(theta)))``,
  ``b_im = sat16(mulq(-e_prev, sin16(theta)))``,
  then ``theta = wrap16(theta + carrier_inc)``.
- If ``tpos < 65536``, a T/2 sample is pushed:
  ``s_re = sat16(bprev_re + (((b_re - bprev_re) * tpos) >>> 16))``, likewise
  ``s_im``; the sample evicted from ring position ``dl_pos`` moves to
  ``spill0`` and ``spill0`` to ``spill1``; ``s`` is written at ``dl_pos``;
  ``dl_pos = (dl_pos + 1) mod 32``; ``t2_count = min(t2_count + 1, 63)``;
  ``sym_parity`` toggles;
  ``tpos = tpos + tstep_frac``. Otherwise ``tpos = tpos - 65536``.
- ``bprev = b``, ``hist_count = min(hist_count + 1, 511)``.

The T/2 spacing is ``1 + tstep_frac / 65536`` samples, so at most one sample is
pushed a frame. At 3,429 baud ``tstep_frac`` is 10,915 and at 2,400 baud 43,691.

Equalizer halves
~~~~~~~~~~~~~~~~

For a symbol whose newest sample is ``q``, ``d = t2_count - sym_parity`` at the
newer half and ``d = t2_count`` at the older half (the number of samples up to
``q``). ``smp(j) = s[q - j]`` if ``j < d``, else 0; for ``j`` of 32 and 33 it comes
from ``spill0`` and ``spill1``. With ``c[j]`` the stored tap (start values while
``fresh_eq``) and ``E = sym_err``, for each tap ``j`` of the half, ``sf = smp(j)``,
``su = smp(j + 2)``:

- ``acc_re += (c_re[j] >>> 8) * sf_re - (c_im[j] >>> 8) * sf_im``
- ``acc_im += (c_re[j] >>> 8) * sf_im + (c_im[j] >>> 8) * sf_re``
- ``c_re[j] = sat32(c_re[j] + ((E_re * su_re + E_im * su_im) >>> eq_shift))``
- ``c_im[j] = sat32(c_im[j] + ((E_im * su_re - E_re * su_im) >>> eq_shift))``,
  both unchanged if ``eq_shift`` is 0.

The older half (``j`` from 16 to 31) stores ``part = sat16((acc + 2**21) >>> 22)``
for each component. The newer half (``j`` from 0 to 15) gives
``y = sat16(part + ((acc + 2**21) >>> 22))``.

Symbol finishing
~~~~~~~~~~~~~~~~

- ``p_re = sat16((np_b1 * v1_re + np_b2 * v2_re + np_b3 * v3_re + 2**5) >>> 6)``,
  likewise ``p_im``. The coefficients have 10 fractional bits and the noise
  estimates are in units of 16.
- ``z = sat16(y - p)`` for each component, the soft symbol.
- Slicer, with ``g = min(slicer_shift, 14)`` and ``L = slicer_levels``:
  ``i = z >>> (g + 1)`` clamped to ``[-L - 1, L]`` (the clip flag is set if either
  component was clamped), ``a = sat16((2 * i + 1) << g)``.
- ``err = sat16(a - z)``.
- ``v0 = sat10((y - a) >>> 4)`` for each component.
- For ``i`` from 1 to 3, unless ``np_shift`` is 0:
  ``np_b[i] = sat12(np_b[i] + ((-(err_re * v[i]_re + err_im * v[i]_im)) >>> (np_shift + 8)))``,
  with the noise estimates before the shift below.
- ``v3 = v2``, ``v2 = v1``, ``v1 = v0``, ``sym_err = err``.
- The host record carries the call, the first-symbol flag (``fresh_eq`` was
  set), the clip flag, ``z`` and the two decision indices ``i``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk``
     - pad ``clk``
     - 11.428 ns
     - the core
   * - ``pcm_clk``
     - pad ``pcm_clk``
     - 488.28 ns
     - PCM shift registers, bit and slot counters, frame counter
   * - ``spi_sck``
     - pad ``spi_sck``
     - 100 ns
     - SPI shift registers and toggles
   * - ``host_clk``
     - ``clk`` divided by 4, generated on the output port ``host_clk``
     - 45.712 ns
     - forwarded only

``clk``, ``pcm_clk`` and ``spi_sck`` are mutually asynchronous. Every crossing is a
held word qualified by a two-flop synchronized toggle, or a reset synchronizer:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Held word
   * - slot
     - ``pcm_clk``
     - ``clk``
     - slot, PCM frame count, four codes
   * - frame
     - ``pcm_clk``
     - ``clk``
     - PCM frame count
   * - request
     - ``spi_sck``
     - ``clk``
     - read or write, address, write data
   * - answer
     - ``clk``
     - ``spi_sck``
     - read data, refused flag

The sender changes the held word only while its toggle equals the receiver's
returned copy or, for the PCM crossings, once a slot time (3.9 us) after the
last change, which is more than the receiver's three-cycle take-up.

Resets
------

``rst_n`` asserts asynchronously. It is released through one reset synchronizer
on ``clk`` and one on ``pcm_clk``. It resets every control register: state,
counters, valid flags, toggles, port registers and the SRAM pin registers
that start, direct or mask an access. Data-path registers and held words are
not reset, since a reset valid flag or a state qualifies every use of them
(5,382 of the 7,952 registers in run ``grt_channels``). Every chip output and
every SRAM control pin is therefore known from reset on, as the four-state
simulation shows (*Laoag-DP scan*, Four-state simulation).

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What the ports do
   * - ``rst_n``
     - every control register
     - nothing is accepted; outputs low
   * - soft reset (``CTRL.SOFT_RESET``)
     - the core logic behind the crossings, for 256 ``clk`` cycles (2.9 us)
     - PCM slots are dropped until the first frame sync after release, which
       starts no core frame and is not counted in ``STATUS``; the host port
       drops ``host_valid`` and sets ``host_data`` to 0 on its next enable
       cycle and starts the next record with ``host_sync``; SPI accesses are
       answered as refused
   * - ``spi_cs_n`` high
     - the SPI bit counter and frame state
     - no access in progress

The crossing registers on both sides (toggles, their synchronizers, the
receivers' copies and the held words), the soft-reset counter and the
``host_clk`` divider are reset by ``rst_n`` alone. A soft reset therefore neither
replays nor invents a transfer: the core side of the request crossing stays
alive, and it answers every request that arrives while the core logic is in
reset, or that is in flight when the reset starts, as refused. A raised
``spi_cs_n`` cannot make the core see a second request, since the request
toggle keeps its value.

The SPI domain needs no synchronizer: its frame state is released at the
``spi_cs_n`` fall, and its ``rst_n``-only registers at the release of ``rst_n``,
each while ``spi_sck`` is idle (low). *Laoag-DP interface* gives the least time
from the release of ``rst_n`` to the first ``spi_cs_n`` fall.

Modes
-----

- ``func``: all four clocks as above.
- ``shift``: ``test_mode`` and ``scan_en`` at 1, ``clk`` at 50 ns (20 MHz). In
  test mode the ``pcm_clk`` and ``spi_sck`` domains are clocked from ``clk``
  through clock muxes, and the reset synchronizers pass ``rst_n`` straight
  through, so every register is on one of five balanced chains. The SPI output
  register heads its chain. No chain ends on a synchronizer's first stage.

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``) stop each lane, each
bank interface and the host FIFO when idle.

Pads
----

The chip has 64 pads, 16 a side, in bond order counter-clockwise from the
north end of the west side. *Laoag-DP pad list* gives each pad. Outputs use
``sg13g2_IOPadOut30mA`` (about 4.2 ns into 10 pF at the slow corner). The 10 pF
board load is beyond the pad Liberty's own capacitance limit (2.63 pF at the
slow corner), so each output pad's outside pin is listed in the sign-off
configuration as a macro pin held to its tables' range.

Floorplan
---------

Macro area is 4.35 mm2: eight 784.48 x 626.7 um strips, one 784.48 x 336.46 um
and one 784.48 x 191.34 um. With about 0.85 mm2 of standard cells, 52%
starting utilization over macros and cells gives a square core of about
3,160 um. Each side of the die adds 337.5 um (180 um pad cells, 70 um bond
pads, 70 um to the seal ring, 17.5 um for the core ring), so the die is about
3.84 mm square. Both are recomputed from the first synthesis in the floorplan
script.

- The eight strips stand rotated (784.48 um tall) in two rows of four, in the
  middle and on the north side. Each row is two facing pairs, so their pin
  edges open onto two north-south channels, A and B, about 220 um wide.
- The middle row holds the tap banks (near 0 and near 1 on channel A, far and
  eq on channel B). The north row holds the four history banks, two on each
  channel.
- Each bank interface sits in its channel at its strip's pins. The buses run
  down the channels on Metal2 and Metal4. Over a strip only Metal5 is free, and
  it runs east-west, so nothing crosses a strip north-south.
- The south band holds the lanes and their select logic between the two
  channel mouths, the echo and equalizer stages, the call sequencer, and the
  two small macros along the south edge with their pins facing north. The PCM
  port sits by the west pads and the host port by the east pads.
- Every tap bank's pins lie within about 2.5 mm of every lane, which leaves a
  full cycle for each transport stage of the R+5 write-back.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 sits inside the pad ring and is fed by
the VDD and VSS pads. A mesh of vertical TopMetal1 and horizontal TopMetal2
straps covers the core, with Metal1 rails in the rows. The rotated strips'
Metal4 supply pins run east-west, so TopMetal1 straps cross them and reach
them by stacked vias, and Metal5 over the strips carries only the via landings.
Static drop must stay within 3% on each rail at the workload's power, fed only
at the pads. We expect 100 to 150 mW, of which the SRAMs take a quarter.

Clock tree
----------

The clock enters at the southwest corner, while most sinks lie in the south
band and the channels. A buffered trunk on Metal4 and Metal5 runs from the pad
to the sinks' centroid, and a balanced tree fans out from there to the
registers and the ten SRAM clock pins, with a fanout of at most 8. The SRAM
clock pins are balanced with the registers, not skewed. Hold into the SRAM
inputs (up to 1.11 ns at the slow corner, 0.64 ns at the fast one) is met by one
or two delay cells on each of about 1,160 live macro inputs, about 19,000 to
38,000 um2 or 2 to 5% of the standard-cell area. The other hold risk is scan
shift between tree branches, which chain stitching by location keeps short.

In shift, ``clk`` also reaches the ``spi_sck`` registers in the northeast
corner, through the test input of the SPI clock mux. That input is kept out of
the tree's balance and joins the clock net of the nearest bank clock gate once
the tree is built. Balanced with the other sinks, it drew the trunk 4.5 mm up
channel B and added about 0.9 ns to every sink (run ``clock_insertion``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - skew across registers and SRAM clock pins
     - 0.6 ns
   * - insertion delay from the ``clk`` pad
     - 3.5 ns
   * - hold buffers
     - under 10% of standard-cell area

The clock report script gives all three at the slow and fast corners.

Timing budget
-------------

Timing holds at the slow corner (1.08 V, 125 C) with 5% OCV, with 0.35 ns setup
and 50 ps hold uncertainty. Hold also holds at the fast corner.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - 2048x64 read to read-data register
     - 11.428 ns less 9.0 access, 0.45 derate, 0.35 uncertainty and 0.15 setup
       leaves about 1.4 ns, so the register sits at the pins with no logic
       before it
   * - registers to SRAM inputs
     - negative setup leaves about 10 ns; hold met by delay cells
   * - lane multiply
     - 24x16 in two pipeline stages
   * - host port
     - outputs change about 11.4 ns after ``host_clk`` rises, about 7 ns
       inside both the 20 ns and the 2 ns bounds
   * - SPI input
     - 45 ns after the falling edge leaves about 5 ns for the pad and setup
       before the rising edge

The chip is one level, so flat timing across levels does not arise.
