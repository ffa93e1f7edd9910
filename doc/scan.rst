Laoag-DP scan
=============

Laoag-DP has full scan. Every register of the chip is a scan flop on one of
five chains, and in the ``shift`` mode of *Laoag-DP design specification*
(Modes) the tester shifts all five at once on ``clk``. The RTL carries the scan
ports, the clock gates' test enable and the test clock muxes and reset
bypasses, but no scan flops: synthesis maps the registers to plain flops, and
the layout flow swaps them for their scan twins and stitches the chains. The
RTL ties ``scan_out`` low.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function in shift
   * - ``test_mode``
     - in
     - 1: every register on ``clk``, resets straight from ``rst_n``
   * - ``scan_en``
     - in
     - 1: each scan flop takes its scan input, every clock gate is open
   * - ``scan_in[4:0]``
     - in
     - head of chains 0 to 4
   * - ``scan_out[4:0]``
     - out
     - tail of chains 0 to 4

All twelve pads are on the north side, ``scan_in[i]`` just east of
``scan_out[i]``, with chain 0 easternmost (*Laoag-DP pad list*).

Scan flops
----------

Synthesis maps every register to a flop with an asynchronous reset. Each
gets the scan twin of the kit with the same drive, the same pins and the scan
data (``SCD``) and scan enable (``SCE``) pins. ``SCE`` hangs on the
``scan_en`` net behind its pad, with the clock gates' test enables.

.. list-table::
   :header-rows: 1

   * - Register cell
     - Area (um2)
     - Scan flop
     - Area (um2)
     - Registers in ``place_scan``
   * - ``sg13g2_dfrbpq_1``
     - 48.99
     - ``sg13g2_sdfrbpq_1``
     - 63.50
     - 7,929
   * - ``sg13g2_dfrbpq_2``
     - 50.80
     - ``sg13g2_sdfrbpq_2``
     - 65.32
     - 23

A register cell without a twin stops the flow. The swap adds 115,424 um2, or
14.5% of the standard-cell area at the floorplan (run ``place_scan``).

Chains
------

The chains are cut by location from the placed registers:

- The die is cut into five vertical columns of equal register count, taken
  from east to west for chains 0 to 4, in the order of their pads.
- Each column is cut into an even number of strips of equal register count,
  about 50 um wide. The chain runs down the first strip, up the second and so
  on, so both of its ends lie at the north end of a strip.
- A register on a falling clock edge heads a chain. The SPI output register
  (``spi_miso``) is the only one, and it heads chain 0, so shift crosses from a
  falling to a rising edge only there and no lockup latch is needed.
- A synchronizer's first stage (``meta`` of ``sync_bit``, ``stage1`` of
  ``reset_sync``) is followed at once by its second stage, whose scan input
  is taken from its own D net. The first stage then still feeds its second
  stage alone, and no chain ends on it.
- Each chain ends on the clk register with its own reset that stands nearest the
  end of its last strip. ``scan_out`` is then low while ``rst_n`` is low and
  known after reset. Registers without a reset end chains 0 to 3 otherwise,
  and the four-state simulation found those outputs unknown.
- The chains are of equal length within two registers, since a synchronizer
  pair can move a cut by one. Position 0 is the register next to ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - First register
     - Last register
   * - 0
     - 1,590
     - ``u_core.u_spi.spi_miso``
     - ``u_core.u_bank_hist2.wmask_q[63]``
   * - 1
     - 1,591
     - ``u_core.u_bank_hist2.rdata[63]``
     - ``u_core.u_bank_far.wdata_q[5]``
   * - 2
     - 1,590
     - ``u_core.u_bank_far.write_q``
     - ``u_core.u_bank_far.wdata_q[63]``
   * - 3
     - 1,591
     - ``u_core.u_bank_far.addr_q[0]``
     - ``u_core.gen_lane[1].u_lane.tap_in[62]``
   * - 4
     - 1,590
     - ``u_core.u_pcm.smp_tx[1]``
     - ``u_core.u_pcm.slot_code[29]``

The names leave out the cell suffix that synthesis adds (``$_DFF_P_`` and the
like). In run ``place_scan`` the chains hold 236 mm of wire between
registers, with a median hop of 21 um and 22 hops over 500 um, the longest
2.0 mm, where a strip crosses a macro. The strips do not end at the pads, so
each chain end has up to 2.6 mm of wire to its pad, which the first repair
buffers. Four hops cross clock domains in functional mode, one of them from
``clk`` into ``pcm_clk``.

Flow
----

- ``flow/scan_swap.tcl`` runs at the start of macro placement
  (``PRE_MACRO_PLACE_TCL``). This is ahead of the port regions, which then take
  up the scan flops, and ahead of the power grid, since scan replacement after
  the grid has crashed the layout tool on this kit. Each ``SCD`` is tied low by a tie cell of its own until the
  chains are stitched, so that no tie net spans the die in global placement.
- ``flow/scan_stitch.tcl`` runs at the start of the first repair after global
  placement (``PRE_RESIZE_TCL``). It removes the ties, wires the chains from
  each ``scan_in`` pad to the ``scan_out`` pad, and writes the chain file.
  The repair that follows buffers ``scan_en`` and the long hops.
- The chain file is ``scan_chains.tsv`` in the build folder
  (``SCAN_CHAINS_FILE``), with the columns ``chain``, ``position`` and
  ``register``, registers by their netlist names.

In run ``place_scan`` the repair built a tree of 1,893 buffers and inverters
on ``scan_en``, 31 levels deep, with a fanout of at most 8, to all 7,968
``SCE`` pins (7,952 flops and 16 clock gates). At the slow corner the last
pin sees ``scan_en`` 9.5 ns after it changes at the port.

Checks
------

Both scripts stop the flow on a fault. The swap checks:

- every register cell has a scan twin with the same pins plus ``SCD`` and
  ``SCE``, and no register is left without scan after the swap.

The stitch checks:

- every scan flop is on exactly one chain, and the chains are of equal length
  within two registers,
- at most one falling-edge register for each chain, and none inside a chain,
- each synchronizer first stage feeds only its second stage, through buffers at
  most, and no chain ends on it,
- each chain runs unbroken from its ``scan_in`` pad to its ``scan_out`` pad,
  and no ``SCD`` is left undriven.

Equivalence with the RTL holds ``scan_en`` at 0 and leaves ``scan_out`` out of
both designs. The repaired netlist of run ``place_scan`` was proved equal that
way once, by hand. The sign-off's equivalence check compares the routed
netlist, scan included, with the synthesized one in the same way (``scan_en``
at 0, ``scan_out`` left out), and passed in run ``signoff_clock``.

The floorplan check (``scripts/check_floorplan.py --stage stitched --chains``)
traces the chains again in the placed DEF, where the layout writes the nets
between ports and pads as special nets. From each ``scan_out`` pad it walks back
through ``SCD`` and ``Q`` pins and buffers to a ``scan_in`` pad, and fails
unless:

- chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, with the registers of
  the chain file in its order,
- chain 0 is headed by the SPI output register,
- no chain ends on a synchronizer's first stage,
- every scan flop of the DEF is on exactly one chain.

Its self-test plants four faults in a small stitched DEF: two chains crossed,
an open ``SCD``, a chain 0 headed by another register and a chain that ends on
a first stage. Each is caught. On the placed DEF of run ``scan_sim_placed`` the
check passes with 1,590 + 1,591 + 1,590 + 1,591 + 1,590 registers.

Scan shift simulation
---------------------

``make scan-sim`` writes the netlist of the latest layout database in the build
(``6_final.odb``, else ``5_route.odb``, ``4_cts.odb`` or
``3_4_place_resized.odb``) and shifts patterns through it in the ``shift``
mode. The simulator runs in four states without cell timing, with the kit's
cell models, a behavioural model of the clock gate and the SRAMs' behavioural
models. The testbench (``tests/scan/scan_tb.sv``) runs ``clk`` at 50 ns and:

- holds ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` low for four cycles,
- shifts zeros into all five chains for the longest chain plus 24 cycles, so
  that no reset value or unknown is left in them,
- then shifts into chain ``i`` a lone 1 at cycle ``i``, followed by 0011
  repeated with a phase of its own, for twice the longest chain plus 80
  cycles,
- samples each ``scan_out`` before every rising edge.

The scan inputs change after the falling edge. The falling-edge head of chain
0 therefore takes its bit half a cycle before the next rising edge, and every
chain shows its data after as many rising edges as it has registers. The first
1 at a scan output gives the chain's length, and every later cycle must show 0
or the pattern delayed by that length, so a crossed, inverted or broken chain
fails as well as a short one.

``tests/scan/check_chains.py`` then holds the results against the netlist and
the chain file. It fails unless:

- every register of the netlist (an instance of an edge-triggered cell model)
  is listed once in the chain file, and every listed register is in the
  netlist,
- each measured length equals the chain file's,
- the measured lengths add up to the netlist's register count.

.. list-table:: Run ``scan_sim_placed``: ``3_4_place_resized.odb`` of commit ``3ea577e``
   :header-rows: 1

   * - Chain
     - Chain file
     - Measured (cycles)
     - Pattern
   * - 0
     - 1,590
     - 1,590
     - intact
   * - 1
     - 1,591
     - 1,591
     - intact
   * - 2
     - 1,590
     - 1,590
     - intact
   * - 3
     - 1,591
     - 1,591
     - intact
   * - 4
     - 1,590
     - 1,590
     - intact
   * - sum
     - 7,952
     - 7,952
     - 7,952 registers in the netlist

The simulation takes 3 s and the whole target 6 s. Behind the clock tree
(run ``scan_sim_cts``: ``4_cts.odb``, 66,718 instances, built from commit
``3ea577e`` with a working-tree change to ``flow/macros.tcl`` that moves the
turned SRAMs onto the Metal2 tracks) the same lengths were measured and every
pattern was intact.

``make scan-sim-selftest`` runs two broken copies of the netlist. In the first,
the middle registers of chains 1 and 2 take each other's scan data, and both
chains fail with the wrong length and pattern (1,592 and 1,589 cycles). In the
second, the head of chain 3 loses its scan data, and the marker never reaches
``scan_out[3]``. Both are caught, and the unchanged netlist passes (14 s for the
three runs).

Scan capture simulation
-----------------------

``make capture-sim`` runs the netlist of ``make scan-sim`` with a second
testbench (``tests/scan/capture_tb.sv``), in the same simulator and models, with
``test_mode`` at 1, ``pcm_clk`` and ``spi_sck`` low and ``clk`` at 50 ns. For
each of 16 patterns (seed 1) it:

- shifts random bits into all five chains for the longest chain's length,
- drops ``scan_en`` for one ``clk`` cycle, with ``pcm_fs``, ``pcm_rx``,
  ``pcm_tx``, ``spi_cs_n`` and ``spi_mosi`` set to random values of the
  pattern and ``rst_n`` high, so that the rising edge and then the falling edge
  capture the functional data,
- shifts the captured state out while the next pattern goes in,

and prints what went in, what came out, the inputs and each chain's last
register just before the capture. The scan inputs and ``scan_en`` change after
the falling edge, as in the shift simulation.

``tests/scan/capture_check.py`` works out the captured state without the
simulator. It reads the loaded state from the bits shifted in and the chain
file, and evaluates the netlist with the kit's Liberty functions of each cell
in three values (0, 1, unknown): a register whose clock pin rises with the
rising ``clk`` edge takes its ``D`` (its ``SCD`` where ``SCE`` is 1, 0 where its
reset pin is low), then registers whose clock pin rises with the falling edge
do the same from the new state; a clock gate passes the edge when its enable,
latched while its clock is low, is 1. The SRAMs' outputs are unknown, and so
is what follows from them, which is counted and left out. It fails on:

- a register that the bench shifted out with another value than the computed
  one,
- a register that neither ``clk`` edge reaches in test mode and that no closed
  clock gate explains,
- a reset pin that is not high in the capture state,
- a chain whose last register, sampled before the capture, contradicts the
  loaded state,
- a pattern in which no register changes, and any log line that it cannot
  read or a simulation that did not finish.

The check does not judge the netlist's function, which the equivalence proof
does: it reads the same netlist as the simulator. What it shows is that the
chains load and unload around a capture, that ``clk`` reaches every register in
test mode through the clock muxes and gates, that no reset fires in capture,
and that the cell models capture as the Liberty functions say.

In run ``capture_sim_skew`` (the netlist of ``6_final.odb`` of run
``signoff_skew``, commit ``2d3f8b7``) it passed::

   CAPTURE PASS: 16 patterns, 121360 register values compared, 8256 unknown in the model, 0 differ, 0 faults

In each pattern 7,134 to 7,956 registers took the rising edge, one (the SPI
output register) the falling edge, 144 to 966 were held by a closed clock gate
and none was left unclocked; 1,433 to 2,269 changed, and 384 to 640 values
followed from the SRAMs and were not compared. The simulation takes 7 to 9 s
and the target about 16 s.
On the layout of run ``signoff_close`` (release 1.2) it passed with 121,616
values compared and 8,000 unknown in the model.

``make capture-sim-selftest`` runs two faulty netlists. With the select of the
PCM clock mux tied low, 111 PCM registers are not clocked in test mode and
the chains through them no longer shift, so 8,071 values differ; with one
register's data inverted in the simulated netlist only (``u_core.u_regs.bus_rdata[0]``),
that register differs in all 16 patterns. Both are caught, and the unchanged
netlist passes.

Fault coverage
--------------

``make fault-coverage`` estimates how many single stuck-at faults random
patterns of the capture simulation's kind would find. Nothing is simulated:
``tests/scan/fault_coverage.py`` takes the netlist that ``make capture-sim``
simulates, and the three-valued model and capture of ``capture_check.py``.
Each pattern loads every register with a random bit and sets ``pcm_fs``,
``pcm_rx``, ``pcm_tx``, ``spi_cs_n`` and ``spi_mosi`` at random, with the other
inputs held as in the capture simulation. A fault holds its net at 0 or 1 in
every evaluation, a register's ``Q`` included, and is detected when some
register captures another value than in the fault-free chip, both values
being known. A fault on the nets that the shift data passes through (a
register's ``Q`` into the next ``SCD``, the buffers and inverters between, and
the nets from ``scan_in`` and to ``scan_out``) that capture misses counts as
detected by the shift test, which shifts both values through every chain.

The fault list holds both faults on every net driven by a cell output
(combinational cells, registers' ``Q``, clock gates and input pads). It has no
faults on cell inputs and is not collapsed, so long buffer and hold-cell
chains weigh more than in a tester's count. Only registers are observed, not
the chip outputs. To be fast, only the cells whose inputs differ from the
fault-free chip are evaluated again; ``--check-full 50`` evaluates 50 of the
faults in full as well and fails on any difference.

In run ``fault_coverage_late`` (the netlist of run ``signoff_late``, all
123,962 faults, 32 patterns, seed 1) the coverage is 76.7%:

.. list-table::
   :header-rows: 1

   * - Patterns
     - Detected by capture
     - By capture or shift
   * - 1
     - 30.9%
     - 40.1%
   * - 4
     - 56.6%
     - 61.1%
   * - 16
     - 70.2%
     - 73.1%
   * - 32
     - 74.0%
     - 76.7%

Of the 28,872 faults not detected, 12,751 are excited but blocked before any
register in every pattern, 8,476 reach only SRAM inputs, whose outputs the
model takes as unknown, 4,063 are never excited, 2,391 follow ``scan_en``,
``test_mode`` or ``rst_n``, which capture holds, 871 sit on tie cells and 305
reach registers only as unknown values. The faults on ``scan_en`` held at 0 in
capture would stop the chains from shifting, but only the nets of the shift
path are counted as detected by shift. The figure is that of random patterns,
not of a generated pattern set, and no bar is set for it. On the layouts of
releases 1.1 and 1.2 the same settings gave 78.2% and 78.1% (runs
``fault_coverage_repeat`` and ``fault_coverage_close``).

``make fault-coverage-selftest`` checks that the faults on a buffer between two
registers are detected and that those on a buffer added to a copy of the
netlist, driving nothing, are not.

Four-state simulation
---------------------

``make xprop-sim`` runs the same netlist in four states from unknown
everywhere: no register, latch or memory word has an initial value. The
testbench (``tests/xprop/xprop_tb.sv``) holds ``test_mode`` and ``scan_en`` at 0,
runs ``clk`` at 11.428 ns and ``pcm_clk`` at 488.28 ns, and keeps the other
inputs idle (``spi_sck`` and ``pcm_fs`` low, ``spi_cs_n``, ``pcm_rx`` and
``pcm_tx`` high). ``rst_n`` and ``spi_cs_n`` are driven after 1 ns, ``rst_n``
low until the third rising edge of ``pcm_clk`` (1.22 us, 107 ``clk`` cycles)
and then high for 600 ``clk`` cycles. From the fourth ``clk`` cycle of the
reset on, the middle of every ``clk`` cycle is sampled, and any unknown or
floating value fails:

.. list-table::
   :header-rows: 1

   * - Where
     - Signals
   * - chip outputs
     - ``irq``, ``spi_miso``, ``host_clk``, ``host_valid``, ``host_sync``,
       ``host_data[7:0]``, ``scan_out[4:0]``
   * - every SRAM macro
     - ``A_CLK``, ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_DLY``, ``A_BM``,
       ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_BM``

The address and data pins of the SRAMs are not watched. ``make xprop-sim-rtl``
runs the same testbench on the RTL.

In ``make signoff`` of run ``signoff_clock`` both the netlist run and the
check passed::

   XPROP PASS: outputs and the pins of 10 SRAM macros known in 103 samples in reset and 600 after it

Two causes of unknowns were found in earlier runs (``scan_sim_placed`` and
``scan_sim_cts``) and mended in the RTL:

- ``A_BM`` came from ``wmask_q`` of ``bank_port``, which had no reset and was
  loaded only on the bank's gated clock, so the mask stayed unknown until the
  first access to the bank. The mask registers now have a reset.
- ``scan_out[i]`` is the ``Q`` of the last register of chain ``i``, and chains
  0 to 3 ended on data registers without reset, so four scan outputs were
  unknown in ``func`` and while ``rst_n`` was low. Each chain now ends on a
  register with its own reset (Chains, above).

Registers whose RTL has no reset still get their reset pin tied high. The
count is given in *Laoag-DP design specification*, Resets.

``make xprop-sim-selftest`` ties the reset pin of the ``host_clk`` register high
in a copy of the netlist. ``host_clk`` and ``host_valid`` then stay unknown,
which the unchanged netlist does not show, so the cut is caught. Each run takes
under a second.

Not checked
-----------

- Shift timing and hold. The simulations run without cell timing. Hold on the
  hops between clock-tree branches is repaired only once the tree is built,
  and the ``shift`` mode is timed only at sign-off.
- Capture with cell timing. The capture simulation has none; the sign-off's
  ``shift`` mode leaves ``scan_en`` free and so times capture as well as shift
  at 50 ns. Its 16 random patterns are no test pattern set.
- Traffic in the four-state simulation. No SPI access, frame or soft reset
  is applied. The cell models take an unknown reset or enable as inactive, as
  an ``if`` does, so an unknown on those pins can be hidden.
- Test patterns. None have been generated. The fault coverage above is an
  estimate for random patterns, with output faults only and only registers
  observed.
