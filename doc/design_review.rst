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
       485 bits in eight words.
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
