Laoag-DP integration
====================

Laoag-DP is one die in a 64-pin LQFP on the line card. It listens to both
directions of two PCM highways, takes its configuration from an SPI master and
sends soft symbols to the DSPs on a host port with a forwarded clock. These
notes give what the board and the package must provide and what the chip does
at its pins.

These notes are those of release 1.3: the RTL of commit ``20d94eb``, in which a frame that
starts late, behind activations or a window access at a frame end or performed at once while the
core is idle, processes the samples of its own PCM frame, as run ``signoff_late`` (commit
``ac39edf``) took it to a sealed and filled GDS, with the hand-off views written from that layout.
That run ended open on the mutants check alone, with every script of the project passing, so the
chip is not signed off (Known limits). Release 1.2 was the RTL of commit ``dd8c723``, whose late
frames could take the next PCM frame's received sample for the calls of slot 0; release 1.3
replaces it. Release 1.1 was the RTL of commit ``b82a4f6``, which took a frame sync that meets
the work of a frame end as an overrun. Release 1.0 was the RTL of commit ``00bf1ee``, whose
phase-roll loop never leaves its start values.

Package and pinout
------------------

The package pin number is the pad's place in bond order. Bond order runs
counter-clockwise from the north end of the west side, so pin 1 is the
northernmost pad of the west side and the ``clk`` pad (pin 17) stands at the
southwest corner. The pinout is inherited from the previous part. Each pad is
listed with its cell in *Laoag-DP pad list* (Pads in bond order).

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Signals
     - Supply pads
   * - west
     - 1 to 16
     - PCM port on pins 6 to 11 (``pcm_clk``, ``pcm_fs``, ``pcm_rx[1:0]``,
       ``pcm_tx[1:0]``)
     - 3 ``VDD``, 3 ``VSS``, 2 ``VDDIO``, 2 ``VSSIO``
   * - south
     - 17 to 32
     - ``clk`` (17), ``rst_n`` (22), ``irq`` (28)
     - 4 ``VDD``, 4 ``VSS``, 3 ``VDDIO``, 2 ``VSSIO``
   * - east
     - 33 to 48
     - host port, with ``host_data[3:0]`` (34 to 37), ``host_clk`` (40),
       ``host_data[7:4]`` (43 to 46), ``host_valid`` (47), ``host_sync`` (48)
     - 1 ``VDD``, 1 ``VSS``, 1 ``VDDIO``, 2 ``VSSIO``
   * - north
     - 49 to 64
     - SPI port on pins 49 to 52, ``test_mode`` (53), ``scan_en`` (54), the
       five ``scan_in`` and ``scan_out`` pairs (55 to 64)
     - none

The die and its bond pads are as follows (*Laoag-DP floorplan and power
grid*, Die and core, Pad ring, Seal ring and fill).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3,853 um square, with the seal ring at its edge
   * - Pads
     - 16 a side at a pitch of 200.81 um
   * - Bond pads
     - the kit's 70 um square bond pad on the outer edge of each pad cell,
       70 um inside the die edge
   * - Seal ring
     - 25 um to 36.4 um inside the die edge, 33.6 um clear of the bond pads
   * - Input and output cells
     - ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut30mA``

The repository holds no package drawing or bond diagram. Die thickness, die
attach, the substrate connection and the package's thermal resistance are not
specified. The kit's recommended rule Pad.fR is not met where the bond pads
abut their pad cells (Known limits).

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Net in the layout
     - Package pins
     - Feeds
     - Voltage as timed (slow, typical, fast)
   * - ``VDD``
     - ``VDD``
     - 3, 5, 13, 19, 23, 26, 31, 38
     - core ring, grid, cells and SRAMs
     - 1.08, 1.20, 1.32 V
   * - ``VSS``
     - ``VSS``
     - 4, 12, 14, 18, 24, 27, 32, 39
     - core ring, grid, cells and SRAMs
     - 0 V
   * - ``VDDIO``
     - ``IOVDD``
     - 1, 15, 20, 25, 29, 41
     - pad ring
     - 3.0, 3.3, 3.6 V
   * - ``VSSIO``
     - ``IOVSS``
     - 2, 16, 21, 30, 33, 42
     - pad ring
     - 0 V

The voltages are those of the three sign-off corners (1.08 V at 125 C, 1.20 V
at 25 C and 1.32 V at -40 C) and of the kit's pad views that were timed with
them. The specification gives no other operating range, no order or ramp
rate for the two supplies and no input or output levels beyond the kit's pad
cells.

Each supply pad carries a pin of its net in the layout. The north side has no
supply pads. Its ten
inputs and six outputs (``spi_miso`` and ``scan_out``) draw on the pad ring
rails, which the corner cells and I/O fillers carry unbroken around the die
from the supply pads on the other sides. The east side holds the eleven host
port outputs with one ``VDDIO`` and two ``VSSIO`` pads.

Drop analysis and decoupling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off computes the static drop on ``VDD`` and ``VSS`` at the power of
the workload (Power). We give no sources in the sign-off configuration, so
each net is fed at its pins on the bond pads of its eight supply pads, and
those pins are held at the ideal supply. The grid between them (core ring,
TopMetal1 and TopMetal2 straps, Metal1 rails and the stacked vias) is taken
with the kit's resistances.

Not modelled:

- anything outside the die: bond wires, package leads, board planes and the
  regulator,
- any capacitance, on the chip or off it, so the analysis says nothing about
  dynamic drop, ground bounce or outputs switching together,
- the pad ring supply, because the analysis leaves out the pads' own current,
- the power at the slow and fast corners.

The IR figures therefore assume no decoupling at all. The chip carries
``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells in every second row gap (count
and area under Figures). They were placed to meet the Activ density rules,
not sized for supply noise, and their capacitance has not been worked out.
The specification names no board decoupling, and no analysis of the project
depends on one.

Power
-----

The power figure is the sign-off's, from run ``signoff_skew``. It runs the
bench's ``workload`` case on the final netlist with extracted parasitics, in
``func``, with ``clk`` at 11.428 ns and the constraints' loads (10 pF on every
output). The sign-off configuration names no corner for power, so the
sign-off takes the typical one (1.20 V, 25 C). The case has all 64 calls
active with mixed laws for 8 frames, with an equalizer half in every call from
frame 2 on, which is the worst frame.

The run record keeps the total only. The split between core, SRAMs and pads,
and between ``VDD`` and ``VDDIO``, is not recorded. Power at the fast corner,
where dynamic power is higher, and leakage at 125 C were not computed. The
specification expected 100 to 150 mW, and the grid was sized for 150 mW
(*Laoag-DP floorplan and power grid*, Power grid).

Power-up and reset
------------------

The chip has no power-on reset. The control registers start from
``rst_n``, so the board must hold ``rst_n`` low from power-up until both
supplies are up and ``clk`` and ``pcm_clk`` run. The specification sets no
supply order and gives the reset conditions below (*Laoag-DP interface*,
Reset and start-up).

1. Hold ``rst_n`` low with ``spi_cs_n`` high and ``spi_sck`` low.
2. Keep ``rst_n`` low for at least 4 ``clk`` cycles and 2 ``pcm_clk`` cycles
   with both clocks running.
3. Release ``rst_n``. It needs no timing against any clock, but ``spi_sck``
   must stay low across the release, because the SPI registers that
   ``rst_n`` releases directly recover while ``spi_sck`` is idle.
4. ``host_clk`` starts once the reset synchronizer on ``clk`` releases its
   divider. The PCM port leaves reset at the second rising edge of ``pcm_clk``
   after the release, and a frame sync sampled at that edge or earlier is not
   seen.
5. The first ``spi_cs_n`` fall may come 1 us after the release. No call is
   enabled, every law bit selects mu-law and the core waits for a frame sync.

A call's host fields are written through the call-state window and take
effect from the next frame start. Enabling the call then activates it, which
clears its state fields but keeps the host fields (*Laoag-DP interface*, Call
enables and Call-state window).

.. list-table::
   :header-rows: 1

   * - Reset
     - Started by
     - What it resets
     - At the pins
   * - chip reset
     - ``rst_n`` low, asynchronous
     - every control register in all domains, released through one reset
       synchronizer on ``clk`` and one on ``pcm_clk``, and directly in the
       ``spi_sck`` domain
     - every output low at once, ``host_clk`` included, and no input is
       accepted
   * - soft reset
     - a write of 1 to ``CTRL.SOFT_RESET``
     - the core logic behind the crossings, for 256 ``clk`` cycles (2.9 us)
     - ``host_clk`` keeps running. ``host_valid`` falls and ``host_data``
       goes to 0 on its next enable cycle, the FIFO empties and the next
       record starts with ``host_sync``. ``irq`` falls, since ``IRQ_EN`` is
       cleared. PCM slots are dropped until the first frame sync after the
       release. SPI accesses are refused.
   * - SPI frame reset
     - ``spi_cs_n`` high
     - the SPI bit counter and frame state
     - ``spi_miso`` low

The first frame sync after ``rst_n`` or after a soft reset starts no core
frame and is not counted in ``STATUS``.

The write that starts a soft reset is acknowledged first. An access that
arrives in the next 256 cycles, or that is in flight when the reset starts,
is refused. A write then does nothing and a read returns 0, and
``LAST_REFUSED`` is 1 in the next frame's status byte. ``CORE_READY`` in the
status byte gives the core logic's reset state as of about two ``spi_sck``
periods before the command's last bit, since it is synchronized on
``spi_sck``. After a soft reset every register of the core logic holds its
reset value, so the calls, laws and ``IRQ_EN`` must be written again. The
crossings, the soft-reset counter and the ``host_clk`` divider are reset by
``rst_n`` alone, so a soft reset neither replays nor invents an SPI transfer.

Clocks
------

``clk``, ``pcm_clk`` and ``spi_sck`` are mutually asynchronous, and the chip
needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
     - Requirements
   * - ``clk``
     - 17, in
     - 87.5 MHz (11.428 ns)
     - not specified
     - runs during reset, and at 20 MHz (50 ns) in scan shift
   * - ``pcm_clk``
     - 6, in
     - 2.048 MHz (488.28 ns)
     - the PCM highways' bit clock
     - runs during reset, with each frame sync later than the end of the
       core's frame, which holds at 2.048 MHz with all 64 calls
   * - ``spi_sck``
     - 49, in
     - up to 10 MHz (100 ns)
     - the SPI master
     - mode 0, idle low, low from before the release of ``rst_n``
   * - ``host_clk``
     - 40, out
     - 21.875 MHz (45.712 ns)
     - ``clk`` divided by 4 on the chip, 50% duty cycle
     - low while ``rst_n`` is low, then runs through soft resets

Timing was signed off with 0.35 ns of setup and 0.05 ns of hold uncertainty
on every clock and a flat 5% on-chip variation. The specification gives no
jitter or duty-cycle limit for ``clk``, ``pcm_clk`` or ``spi_sck``. Every
register on ``clk`` uses the rising edge, and the only falling-edge register
in the chip is the SPI output register on ``spi_sck``.

The core's frame budget is counted in ``clk`` cycles. At 87.5 MHz a 125 us
frame holds 10,937 of them, and a slower ``clk`` holds fewer, so the worst
frame could overrun. The chip was timed and verified at 87.5 MHz only.

``host_clk`` is forwarded with the host data, and the DSPs sample the host
port on its rising edge. The sign-off times it on the output port itself,
through the divider register and the output pad, so the host port timing
below holds between the two pins. Skew between ``host_clk`` and the data on
the board comes out of the DSP's margin.

Port timing
-----------

The budgets below are the sign-off's, in ``func``. Every budget counts from
the clock edge at the chip's pin, with the clocks propagated through their
pads and tree (*Laoag-DP timing constraints*, Ports). The pins
here are the chip's ports at its bond pads. The bond wire and the package
lead were not modelled.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock and edge
     - What the board does
     - Delay (min, max)
   * - ``pcm_fs``, ``pcm_rx[1:0]``, ``pcm_tx[1:0]``
     - ``pcm_clk`` rising
     - changes the input within 200 ns after the edge, and the chip samples
       it at the next rising edge
     - input 0, 200 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck`` falling
     - changes the input within 45 ns after the falling edge, and the chip
       samples it at the next rising edge
     - input 0, 45 ns
   * - ``spi_miso``
     - ``spi_sck`` falling
     - samples at the next rising edge, and the chip changes the output on
       the falling edge and has it valid within 50 ns
     - output 0, 50 ns
   * - ``host_data[7:0]``, ``host_valid``, ``host_sync``
     - ``host_clk`` rising, at its own pin
     - samples at the rising edge, and the chip has the output valid at most
       20 ns and held at least 2 ns after the edge
     - output -2, 25.712 ns, multicycle of 3 from ``clk``
   * - ``irq``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk`` rising
     - reads ``irq`` as a level, with no clock, and uses the scan ports only
       in shift
     - 0, 0 (one ``clk`` period at the pin)
   * - ``rst_n``
     - none
     - asynchronous
     - release bounded inside the chip to one ``clk`` period, and to 50 ns
       at the SPI registers

The SPI framing also asks for ``spi_cs_n`` to fall while ``spi_sck`` is low,
at least 50 ns before the first rising edge, to rise at least 50 ns after the
last falling edge and to stay high for at least 200 ns between frames.

The constraints drive every input with a kit ``sg13g2_buf_4`` and load every
output with 10 pF. The 10 pF is beyond the output pad view's capacitance
limit (2.63 pF at the slow corner), so the sign-off holds each output pad to
the range of its delay tables, which reach 30 pF. A board that puts more than
10 pF on an output, or drives an input with slower edges than the buffer, is
outside what was timed. The specification gives no board slew.

All timing items were met in ``func`` and ``shift`` at the slow, typical and
fast corners. The worst slacks are under Figures. The run record keeps the
worst slack of each mode and corner, not the slack of each port.

Test pins in operation
----------------------

``test_mode`` and ``scan_en`` must be held at 0 in operation. Both are static
and are taken as 0 by the ``func`` timing. ``test_mode`` at 1 moves the
``pcm_clk`` and ``spi_sck`` domains onto ``clk`` and passes ``rst_n`` straight
to the reset pins, and ``scan_en`` at 1 opens every clock gate and turns the
scan flops onto their chains.

``scan_in[4:0]`` are read only while ``scan_en`` is 1. The specification does
not say how to tie them. The testbench and the four-state simulation hold
them at 0, and an input pad must not be left floating.

``scan_out[i]`` is driven by the last register of chain ``i`` in every mode,
so in operation it follows that register's functional value and can toggle
at ``clk`` rate. The register has a reset, so the output is low while
``rst_n`` is low. The specification does not say whether the board leaves
these pins open. Timing and power took 10 pF on each.

For a tester, the ``shift`` mode runs ``clk`` at 50 ns with ``test_mode`` at
1, changes the inputs 10 to 20 ns after ``clk`` rises at the pin and strobes
the outputs 10 ns before the next rising edge (*Laoag-DP timing
constraints*, Shift). No test patterns have been generated. Random capture
patterns reach an estimated 77% of the stuck-at faults on cell outputs in 32
patterns (*Laoag-DP scan*, Fault coverage).

Figures
-------

The figures below come from run ``signoff_late``, the whole sign-off of release
1.3, and renew at each release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - verdict
     - SIGNOFF OPEN, with 27 checks passed and the mutants check open
   * - power, ``func``, typical corner, bench ``workload``
     - 27.5 mW
   * - static drop on ``VDD``, against 3% of the supply
     - 0.18% (2.15 mV)
   * - static drop on ``VSS``, against 3% of the supply
     - 0.16% (1.94 mV)
   * - decap cells
     - 168,110 cells, 2.10 mm2
   * - worst slack in ``func``, setup (slow) and hold (fast)
     - +1.292 ns and +0.045 ns
   * - worst slack in ``shift``, setup (slow) and hold (fast)
     - +1.438 ns and +0.045 ns
   * - worst frame, bench ``workload``, two lanes
     - 9,832 of 10,937 ``clk`` cycles
   * - mutants caught over all modules, against a bar of 26
     - 25 of 30
   * - cells, by the sign-off's count
     - 47,605, against about 32,000 planned
   * - Pad.fR markers at the bond pads, noted and not counted
     - 970

Known limits
------------

- The chip is not signed off. The mutants check is below its bar (25 of 30 against 26), with five survivors that change no output in the bench's cases at their own PCM clocks or at ten faster ones (run ``mutants_pcm_probe``).
- A bench's PCM clock above 2.048 MHz must keep the conditions of
  *Laoag-DP interface*, Frame timing: at least 6 ``clk`` cycles a bit, frames
  longer than the core's, and each call's samples after its finishing.
  Otherwise a call's samples can land ahead of its finishing, and the chip
  leaves the model, or slots can come faster than the port writes them (at
  four lanes only three pairs in a round); the four-slot PCM queue then drops
  slots and the frame is lost without a status bit. At 2.048 MHz this cannot
  arise.
- The phase-roll loop's gains must suit the far echo level. The host sets
  ``loop_k1/loop_k2`` to 6/15 for a far echo 6 to 12 dB below the transmit
  signal and 3/12 for one 24 dB below, with or without a far-end signal
  (run ``roll_study_fraction``). At 24 dB below with a far-end signal the
  loop leaves about -12.5 dB of a rolling echo, and without a far echo
  ``freq`` drifts slowly within its 7.8 Hz range.
- The kit's extra DRC rule sets, latch-up rules among them, were not run on
  the whole chip. In run ``signoff_decap`` four of them found nothing, and
  two were still running after hours, read flat.
- The recommended rule Pad.fR (7 um of metal past a pad opening) is not met
  where the kit's bond pads abut their pad cells. The sign-off notes these
  markers and does not count them.
- The cell count is far over the plan at every lane count. No function was
  cut to meet the plan.
- Neither scan simulation includes cell timing, and no test pattern set has
  been generated.
- RTL simulations from random start states are not part of the sign-off,
  which starts the RTL runs from zeros. Every testbench run passes from eight
  random start states (run ``random_start``). A simulation that holds
  ``spi_cs_n`` high from time 0 sees no falling edge of the SPI frame reset
  and keeps the frame registers' start state until the first frame; silicon
  clears them while ``spi_cs_n`` is high.
- Power was computed at the typical corner only. The drop analysis is static,
  with no package, no capacitance and no pad current, and no analysis of
  outputs switching together was made.
