synth_first: first synthesis of the full RTL
============================================

The first synthesis of the whole chip ran as soon as the chip top and the core
compiled, at the slow corner with the flow SDC and the default ``LANES`` = 3.
Registers are kept one for one with the RTL for the sign-off RTL check.

Result
------

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Without buffers and ties
     - Registers
   * - Chip, ``LANES`` = 3
     - 57,370
     - 53,063
     - 9,359
   * - Core alone, ``LANES`` = 2
     - 47,463
     - 44,006
     - 8,192
   * - Core alone, ``LANES`` = 4
     - 66,546
     - 61,853
     - 10,526

The standard-cell area is 903,386 um2, close to the planned 0.85 mm2, but the
cell count is 1.8 times the planned 32,000, since the cells are small on
average (a22oi, o21ai and nand2 make up a third of them). No lane count comes
near 32,000. Two lanes come nearest, at 47,463.

The count by unit comes from a second build that keeps the module borders and
optimises across them (57,655 cells, within 0.5% of the flat build):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Without buffers and ties
     - Registers
   * - each LMS lane (three)
     - 8,806 to 8,952
     - 8,039 to 8,205
     - 1,128
   * - equalizer stage
     - 7,755
     - 7,268
     - 638
   * - call sequencer
     - 7,561
     - 7,108
     - 1,683
   * - echo stage
     - 5,363
     - 4,973
     - 501
   * - PCM port
     - 1,781
     - 1,664
     - 374
   * - core logic outside the units
     - 1,681
     - 1,424
     - 0
   * - register file
     - 1,267
     - 1,174
     - 292
   * - call state bank
     - 967
     - 872
     - 204
   * - host port
     - 602
     - 602
     - 214
   * - SPI port
     - 585
     - 546
     - 206
   * - tap banks (four)
     - 438 to 446
     - 371 to 377
     - 206
   * - delay line bank
     - 328
     - 301
     - 205
   * - history banks (four)
     - 302 to 303
     - 276
     - 206
   * - pads, resets, clock muxes
     - 96
     - 95
     - 10

Timing
------

Synthesis reports the clock missed by 1.45 ns by its own estimate of the
layout, on a path through the equalizer stage's multiply
(``u_eq.sf_step`` to ``u_eq.re_product``, 14.4 ns by ideal clocks and
fan-out wires). In the first global placement the same path had 1.6 ns of
slack without the aim, so the estimate is pessimistic here and the netlist goes
on to layout as it is.

Unchecked
---------

- The counts for two and four lanes come from the core alone; the chip adds 68
  pad and corner cells.
- The first synthesis ran on RTL that was still changing; the figures above
  are those of the RTL used for ``place_port_regions``.
- No equivalence check of the netlist against the RTL has been run.
