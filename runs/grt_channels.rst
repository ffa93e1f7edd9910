grt_channels: the floorplan's channels carried to global routing
=================================================================

The first global routes of the scanned chip failed (``GRT-0116``) after 30
extra rounds. Four runs followed, each from synthesis in the lead build, and
the last one routed globally with six tracks of overflow left.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow of the first routes (tracks)
     - Final
   * - ``grt_first``
     - turned strips moved onto the Metal2 tracks (pin access now passes)
     - 259,659
     - failed
   * - ``grt_gaps``
     - no cells in the gap between the pairs, the row gap and the north margin
     - 349,186
     - failed
   * - ``grt_density``
     - placement density 0.45, Metal2 to Metal5 adjustment 0.3
     - 223,517
     - failed
   * - ``grt_channels``
     - bank pin registers in a 60 um band beside their pins, channel density
       limits left out of legalization, new clock tree hooks
     - 35,372
     - 6, passed

Causes
------

- Pin access on the turned 2048x64 strips. Their pins stand in one 0.26 um
  column on Metal2, and the router reaches them only where a Metal2 track runs
  through it. ``flow/macros.tcl`` now shifts each turned strip by less than a
  track pitch so that one does.
- In ``grt_first`` the overflow lay in the 60 um gap between the rows and in
  the 56 um gap between the pairs, where the placer had put lane logic. With
  the gaps closed to cells, the overflow moved into the channels.
- Counting the nets that cross the middle row's south edge showed 1,394 in
  channel A, against the 520 that the floorplan note derives. Of them, 605 ran
  between a macro pin and its own pin register, because the registers sat at
  the channel mouth and not at the pins. Each pin then ran the length of the
  channel before its bus left it.
- The global routing adjustment of 0.65 on Metal2 left a third of the tracks
  that the channel width was derived with.

Fixes in ``grt_channels``: an inclusive region for each strip's pin registers,
60 um wide along its pin edge; the density limits of the channels removed
before detailed placement, which took them for full blockages (see
``cts_channels``); the adjustment of 0.3 on Metal2 to Metal5 that the channel
width assumed; and the SPI corner kept open above the east strip, since the
``spi_cs_n`` reset must reach the SPI frame registers within 5 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt_first``
     - ``grt_channels``
   * - Placement WNS, slow (ns)
     - -0.301
     - -0.631
   * - Clock skew slow / fast (ns)
     - 2.638 / 1.402
     - 0.165 / 0.233
   * - WNS after the tree's repair (ns)
     - -3.675
     - +0.034
   * - Global route overflow, final
     - failed
     - 6 tracks, usage 9.5%
   * - WNS and hold at global route (ns)
     - not reached
     - +0.976, +0.100 margin met
   * - Antenna violations at global route
     - not reached
     - 3, repaired by diodes

The placement figure is read with the layout tool's crosstalk model, which the
tree step turns off. The worst placed paths of ``grt_channels`` run from the
bank read registers into the lanes. The grt figures come from the estimate on
the global routes, not from extraction.
