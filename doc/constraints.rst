Laoag-DP timing constraints
===========================

Laoag-DP is timed in two sign-off modes, each with its own SDC file, and the layout flow
uses a third file that covers both modes in one session.

.. list-table::
   :header-rows: 1

   * - File
     - Used by
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``constraints/laoag_dp_func.sdc``
     - sign-off mode ``func``
     - 0
     - 0
     - ``clk``, ``pcm_clk``, ``spi_sck``, ``host_clk``
   * - ``constraints/laoag_dp_shift.sdc``
     - sign-off mode ``shift``
     - 1
     - free
     - ``clk`` at 50 ns
   * - ``constraints/laoag_dp_flow.sdc``
     - synthesis and layout
     - 0, then free once the clock tree is built
     - free
     - as ``func``, plus the two test clock branches after the tree

Every port of the chip sits behind a pad, so every budget below counts from the clock edge
at the package pin, as the board sees it. The clocks are propagated, so the pad and the clock
tree delay on the chip side are part of each path. No budget is taken against the mean clock
arrival at the registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period
     - Mode
   * - ``clk``
     - port ``clk``
     - 11.428 ns
     - func
   * - ``pcm_clk``
     - port ``pcm_clk``
     - 488.28 ns
     - func
   * - ``spi_sck``
     - port ``spi_sck``
     - 100 ns
     - func
   * - ``host_clk``
     - output port ``host_clk``, ``clk`` divided by 4
     - 45.712 ns
     - func
   * - ``clk``
     - port ``clk``
     - 50 ns
     - shift

Every clock has 0.35 ns of setup and 0.05 ns of hold uncertainty. On-chip variation is a
flat 5% on cell and net delays, early and late. Every cell and macro has slow, typical and
fast Liberty views, so no instance needs the larger derate of a typical-only view.

``host_clk`` is forwarded to the DSPs, which sample the host port on it at the package pin.
We therefore define it on the output port rather than at the divider. Its latency is traced
by the timer from ``clk`` through the divider register and the output pad, so it carries the
same pad delay as the data. No source latency is set by hand.

Ports
-----

The board drives every input with an ``sg13g2_buf_4`` and loads every output with 10 pF.
Inputs carry no extra load: the buffer's tables stop at 1.2 pF, and each input sees only
its pad (0.22 pF).

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock and edge
     - Delay (min, max)
   * - ``pcm_fs``, ``pcm_rx``, ``pcm_tx``
     - func
     - ``pcm_clk`` rising
     - input 0, 200 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - func
     - ``spi_sck`` falling
     - input 0, 45 ns
   * - ``spi_miso``
     - func
     - ``spi_sck`` falling
     - output 0, 50 ns
   * - ``host_data``, ``host_valid``, ``host_sync``
     - func
     - ``host_clk`` rising
     - output -2, 25.712 ns
   * - ``irq``, ``scan_in``, ``scan_out``
     - func
     - ``clk`` rising
     - 0, 0
   * - every input but the clocks, ``rst_n`` and ``test_mode``
     - shift
     - ``clk`` rising
     - input 10, 20 ns
   * - every output
     - shift
     - ``clk`` rising
     - output 0, 10 ns

The budgets follow from *Laoag-DP interface*.

- **PCM.** Every PCM input changes within 200 ns after a rising edge of ``pcm_clk`` and is
  sampled at the next rising edge, so the capture registers have 288 ns, less the pads. The
  minimum of 0 means that data may change right at the edge. Hold at these registers is met
  by delay on the data side, because the clock reaches them through its pad and tree.
- **SPI.** In mode 0 the master changes ``spi_cs_n`` and ``spi_mosi`` at most 45 ns after a
  falling edge and the chip samples them at the next rising edge, 50 ns after it. That leaves
  about 5 ns for the input pad, the wire and setup. ``spi_miso`` leaves a falling-edge
  register and must be valid 50 ns after that edge, when the master samples it, so its output
  delay is 50 ns against the following falling edge.
- **Host port.** The outputs must be valid at most 20 ns and held at least 2 ns after
  ``host_clk`` rises at the pin. Against a 45.712 ns period, valid 20 ns after an edge is an
  output delay of 45.712 - 20 = 25.712 ns, and held 2 ns after it is a minimum of -2 ns.
- **irq and the scan ports in func.** ``irq`` is a level that the line card reads without
  ``clk``, and the scan ports carry data only in shift. We hold them to one ``clk`` period
  at the pin (delays of 0), so that they are timed without a made-up board budget.
- **Shift.** The tester changes its inputs 10 to 20 ns after ``clk`` rises at the pin and
  strobes the outputs 10 ns before the next rising edge, at 20 MHz. We set this test interface
  ourselves, since the specification gives none. The 10 ns minimum keeps every input away from the capture
  edge, so the tester, not the chip, carries the hold margin at the pins.

Host port multicycle
--------------------

The host port's output registers are on ``clk``. The divider toggles ``host_clk`` at every
second ``clk`` edge, and the output registers are enabled only in the ``clk`` cycle that follows
a rise of ``host_clk`` (``output_enable`` in ``host_port``). A byte is therefore launched one
``clk`` period (11.428 ns) after the ``host_clk`` rise at which the DSP samples the byte before
it, and it is sampled at the next rise, three ``clk`` periods (34.284 ns) after its launch.

By default the timer pairs every ``clk`` edge with the nearest following ``host_clk`` rise,
so it takes the ``clk`` edge just before a rise as the launch, one ``clk`` period ahead. We
therefore give both checks a multicycle of 3, counted in ``clk`` cycles at the start point:

- ``-setup -start 3`` moves the setup launch back by two ``clk`` periods, to the edge one
  period after the previous rise, 34.284 ns before the capturing rise. With a 25.712 ns output
  delay, the path from the ``clk`` edge to the pin may take 8.57 ns more than ``host_clk``
  takes from the same edge to its own pin.
- ``-hold -start 3`` checks the same launch against the ``host_clk`` rise 11.428 ns before it.
  With a -2 ns minimum the new byte must not reach the pin earlier than 2 ns after that rise,
  which leaves about 9.4 ns to spare.

Both are true only if the outputs change exactly one ``clk`` cycle after ``host_clk`` rises.
A change at the same edge as ``host_clk`` would break hold by about 2.5 ns, and a change one or
two cycles later than intended would break setup. The testbench checks this at the pins on
every run. Its host port checker (``host_checker``) fails on an output change within the
2 ns hold time after a ``host_clk`` rise, and on a change less than the 25.712 ns setup time
ahead of the next rise. In a zero-delay simulation only a change one ``clk`` cycle after the
rise passes both. The divider is reset by the synchronized ``rst_n`` alone and runs through
soft resets, so the phase holds for the whole run. While ``rst_n`` is low the outputs go low at
once, with no timing, as the interface allows.

Crossings
---------

``clk``, ``pcm_clk`` and ``spi_sck`` are mutually asynchronous. Every crossing is a held word
qualified by a two-flop synchronized toggle, and ``rst_n`` is released through one reset
synchronizer on ``clk`` and one on ``pcm_clk``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Bound
   * - slot, frame
     - ``pcm_clk``
     - ``clk``
     - 11.428 ns
   * - request
     - ``spi_sck``
     - ``clk``
     - 11.428 ns
   * - answer
     - ``clk``
     - ``spi_sck``
     - 11.428 ns
   * - ``scan_en`` and one scan chain hop, unused in operation
     - ``clk``
     - ``pcm_clk``
     - 11.428 ns
   * - ``rst_n``
     - port
     - the reset synchronizers
     - 11.428 ns
   * - ``rst_n``
     - port
     - the SPI registers that it releases
     - 50 ns

Each pair of clocks is bounded with ``set_max_delay -ignore_clock_latency`` and its hold check
is removed with ``set_false_path -hold``. No false path or clock group removes the bound.

The receiver takes up a held word in the cycle after its second synchronizer stage sees the
toggle change, which is at least two receiver periods after the toggle arrives. The sender
changes the toggle together with the word or after it. With both bounded to one ``clk``
period, the word has settled at the receiving registers at least one ``clk`` period before
it is taken up in the ``clk`` domain, and at least 188 ns before in the ``spi_sck`` domain. The
bound also keeps the toggle's own delay short, so the synchronizer latency stays at two to
three receiver cycles. The sender holds the word until the toggle has returned, or for the
PCM crossings for a slot time of 3.9 us, which is far longer than the three-cycle take-up.

The test bypass of each reset synchronizer, and of the core-logic reset, must be a single
kit mux cell. Built of gates, a glitch-free mux keeps a consensus term that case analysis
cannot remove, and ``rst_n`` then reaches every core register in operation, both in timing and
in the crossing check.

``rst_n`` has no input delay. Its release is bounded to one ``clk`` period from the pin to the
reset synchronizers. The SPI registers that it releases directly have 50 ns, half an
``spi_sck`` period: they recover while ``spi_sck`` is idle, and the first ``spi_cs_n`` fall
comes at least 1 us after the release (*Laoag-DP interface*, Reset and start-up). The SPI
pads stand at the north-east corner and ``rst_n`` at the south side, and the wire between them
takes 11 ns at the slow corner (run ``place_gaps``), so one ``clk`` period was no bound for
them. In test mode ``rst_n`` reaches every reset pin through the test muxes. The tester changes it up
to 20 ns after a ``clk`` edge, like its other inputs, so the shift mode bounds it to the 30 ns
left before the next edge. Removal is not checked, since ``rst_n``
follows no clock.

Test mode
---------

In the shift mode ``test_mode`` is 1, so the clock muxes put the ``pcm_clk`` and ``spi_sck``
domains on ``clk``, and the reset synchronizers pass ``rst_n`` through. Only ``clk`` is defined.
``scan_en`` is left free, so one session times both the shift paths through the scan inputs
and the capture paths through the functional inputs, at 50 ns. The only falling-edge
register, the SPI output register, heads its chain, so its half-cycle paths are 25 ns long.

Layout flow
-----------

Synthesis and layout read ``constraints/laoag_dp_flow.sdc``. It holds the functional
budgets, with ``scan_en`` free so that hold repair covers the shift paths as well. It is
read in two phases.

- Until the clock tree is built, ``test_mode`` is held at 0. The tree builder then sees only
  the pad clocks on their domains, and timing-driven steps see the operating mode.
- Once the tree is built, the flow sets ``::clock_tree_built`` to 1 and sources the file
  again. ``test_mode`` is then freed, and two generated clocks, ``pcm_clk_test`` and
  ``spi_sck_test``, are defined on the ``A1`` pins of ``u_core.u_pcm_clk_mux.u_mux`` and
  ``u_core.u_spi_clk_mux.u_mux``. Each is physically exclusive with the pad clock that the mux
  passes in operation, and every clock is propagated. Repair after the tree thus sees ``clk``
  reaching the PCM and SPI registers as it does in shift mode, at the functional period.

The flow must therefore skip the tree step's own timing repair and, after the tree, set
``::clock_tree_built`` to 1, source the flow SDC again (by a path of its own, since the flow's
SDC variable is no longer set at that point), then repair timing and legalize. The two
clocks must not exist while the tree is built, since the tree builder stops at a pin with two
clocks defined on it. The flow SDC names the muxes by their flat, dotted instance names,
which must match the netlist.

Output pads
-----------

Each output uses ``sg13g2_IOPadOut30mA``, which takes about 4.2 ns into 10 pF at the slow
corner. The pad's Liberty limits its outside pin to 2.63 pF at the slow corner, but its delay
tables reach 30 pF. The sign-off configuration lists the outside pin (``pad``) of every output
pad as a macro pin, so it is held to its tables' range instead of the limit.
