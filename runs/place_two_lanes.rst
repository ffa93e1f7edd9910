place_two_lanes: the chip at two lanes, placed
==============================================

The first synthesis at three lanes gave 57,159 cells (``synth_first``), and the
core alone 47,463 at two lanes and 66,546 at four. Two lanes is the value
nearest the planned 32,000, so ``LANES`` is now 2. A lane is about 8,900 cells,
so no lane count reaches the planned size. The count is high because the
cells are small, not because the area grew: the standard-cell area at two
lanes is 0.74 mm2 against the planned 0.85.

This run is the RTL of commit 0cf0b9f (two lanes, corner cells made by the
pad-ring script, 256-cycle soft reset) through synthesis, floorplan and the
first design repair after global placement, with the sign-off forecast on.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 46,465, of which 7,952 registers
   * - standard cells, macros
     - 741,660 um2, 4,347,117 um2
   * - core, die
     - 3,114.72 um square, 3,793 um square
   * - utilization at the floorplan
     - 52.5%
   * - global placement overflow
     - 0.099
   * - setup, slow corner
     - WNS -0.138 ns, TNS -1.371 ns (20 endpoints)
   * - hold before the clock tree
     - -0.82 ns slow, -0.34 ns fast, at SRAM mask inputs

Every failing setup endpoint is an SRAM read-data register. The worst::

  Startpoint: u_core.u_bank_hist2.gen_sram.u_sram.u_macro
  Endpoint: u_core.u_bank_hist2.rdata[8]$_DFF_P_
     1    0.009    0.079   10.888   10.888 ^ .../u_macro/A_DOUT[8] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
     1    0.002    0.025    0.130   11.019 ^ rebuffer9793/X (sg13g2_buf_8)
                                    11.019   data arrival time
                                    10.881   data required time
                                    -0.138   slack (VIOLATED)

The forecast takes the macro's access as 10.89 ns, against about 9.45 ns from
its slow Liberty with the 5% derate, and the repair put a buffer between the
macro pin and its register. The miss is within 5% of the period, which is
the bound for this stage. Clock latency after the tree, and a read-data
register placed closer to each pin with no buffer, are the fixes to try next;
sign-off timing on the routed chip decides which reading of the access holds.

Hold is not repaired before the clock tree. The next worst setup group is
the SPI frame-state recovery from ``spi_cs_n`` (+0.385 ns with ideal clocks),
which has only 5 ns from its 45 ns input budget to the next rising edge.
