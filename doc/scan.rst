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
way once, by hand. The project's equivalence step has yet to run on a layout
with scan.

Not checked yet:

- The scan shift simulation, which will shift patterns through the chain
  file's order in the netlist.
- Shift timing and hold. Hold on the hops between clock-tree branches is
  repaired only once the tree is built, and the ``shift`` mode is timed only at
  sign-off.
- The chains after the first repair are traced only by hand so far. The
  floorplan check's own trace does not yet read the pad nets, which the layout
  writes as special nets, so it fails at the stitched stage.
- Test coverage. No patterns have been generated.
