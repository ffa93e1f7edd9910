place_port_regions: serial ports by their pads
==============================================

The SPI port sat in the middle of the south band, far from its pads, and its
frame-state reset from ``spi_cs_n`` missed recovery by 1.28 ns
(``place_signoff_aim``). The design specification also puts the PCM port by the
west pads and the host port by the east pads. Each port's pad-side registers
are now held in a region next to its pads (see the floorplan note): the
registers behind the PCM and SPI clock muxes, found by tracing the clock nets,
and the registers that drive the host pads. The clk side of each port stays
free.

A first try put whole modules into the regions. Only registers carry their
module's path in the flat netlist, so only they moved, and the SPI port's
clk-side responder went to the north-east with them, 3 mm from the register
file. Its bus-write path then missed by 2.1 ns. That run also picked up an RTL
change and is not counted as a comparison.

The runs below use one frozen copy of the RTL, with the aim, and report both
global placement and the first design repair that follows it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Asynchronous
     - spi_sck
     - clk
   * - Without regions
     - global placement
     - -0.229
     - -33.2
     - -0.229
     - +0.125
     - -0.174
   * - Without regions
     - first repair
     - -3.241
     - -249.2
     - -3.241
     - -1.075
     - -0.174
   * - With regions
     - global placement
     - -0.146
     - -2.1
     - +1.553
     - +2.194
     - -0.146
   * - With regions
     - first repair
     - -0.545
     - -15.5
     - -0.545
     - +1.731
     - -0.146

The SPI recovery paths now meet. What is left:

- ``rst_n`` to the SPI registers' resets (asynchronous group, -0.545 ns): the
  design repair strings 42 buffers from the south pad to the north-east
  corner. A buffer tree for the chip reset is the next work.
- SRAM read to the read-data register at the pins (clk group, -0.146 ns):
  only the aim's 15% on the macro's access time; +1.29 ns without the aim.
- Hold into the SRAM inputs (-0.82 ns slow, -0.34 ns fast): planned for delay
  cells after the clock tree.

A later RTL change reworked the reset synchronizers and took ``rst_n`` off the
SPI registers' reset path. On that RTL the same layout reads -0.179 ns (TNS
-9.0 ns) with the aim: two SPI recovery endpoints from ``spi_cs_n`` and the
SRAM read paths at about -0.14 ns. Without the aim it meets setup everywhere
(+0.855 ns). After a later change of the call sequencer every path but the
SRAM reads meets with the aim (-0.157 ns, TNS -5.5 ns), and all paths meet
without it (+1.288 ns).

Unchecked
---------

- Global placement leaves 302 cells over the strips, most over far, near1 and
  hist1 beside the central band, pulled between the two channels by the
  lanes' bank-select logic. The first repair does not legalize them; detailed
  placement, which this flow does not run yet, must move them into the
  central band.
- Without the aim the frozen-RTL placement meets setup everywhere (+0.754 ns,
  TNS 0). Which reading sign-off agrees with is not known yet.
- With the aim, the 263 failing endpoints of the latest RTL are all SRAM
  read-data registers.
