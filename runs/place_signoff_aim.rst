place_signoff_aim: timing placement as sign-off will
====================================================

The first global placement timed the design with the SDC's 5% derates alone
and met setup everywhere (worst +0.183 ns, a recovery check on the SPI frame
state). The layout tool can instead time every step as its sign-off forecast
reads the design (``set_signoff_aim``). On this design it takes late data 15%
slower, because the design has clock gates. Both runs below use the same
netlist and floorplan.

The flow variable that the tool's notes name for the aim had no effect in the
stock flow, so the aim is set by a hook after the floorplan step has read the
constraints, with port delays taken as fixed budgets.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS (ns)
     - TNS (ns)
     - Worst group
   * - Without aim
     - +0.183
     - 0.0
     - SPI recovery from ``spi_cs_n``
   * - With aim
     - -1.280
     - -96.9
     - SPI recovery from ``spi_cs_n``

::

   Startpoint: spi_cs_n (input port clocked by spi_sck)
   Endpoint: u_core.u_spi.address[3]$_DFFE_PN0P_
        45.000   95.000 v input external delay
         0.939   96.222 v u_pad_spi_cs_n/p2c (sg13g2_IOPadIn)
         (eight sg13g2_buf_16 and nine more buffers)
                100.710 ^ u_core.u_spi.address[3]$_DFFE_PN0P_/RESET_B
        -1.280   slack (VIOLATED)

Diagnosis
---------

``spi_cs_n`` resets the SPI frame state 45 ns after the falling edge, 5 ns
before the next rising edge. The SPI port was placed in the middle of the south
band, about 4 mm of wire from its pad in the north-east corner, so the reset
tree alone took 4.5 ns. The aim turned a slim margin into a clear miss; it
did not create the problem. The fix is in ``place_port_regions``.

We keep the aim for all layout steps. Setup with it is 1.0 to 1.5 ns worse than
without on every run so far. Its 15% also lands on the SRAM's 9.0 ns access, so
the read path to the read-data registers at the pins reads -0.15 ns with the
aim and +1.29 ns without. Which of the two sign-off agrees with has not been
checked; a sign-off timing run on a routed layout must decide it.
