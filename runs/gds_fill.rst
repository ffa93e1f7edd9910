gds_fill: seal ring and fill on the routed chip
================================================

The finishing stage (``make gds``) was run on a routed build of the current
flow in a build folder of its own (4 threads, 5.6 minutes with the machine
loaded; 3.95 million fill shapes). Density was summed over 400 um tiles, with
800 um windows of 2 x 2 tiles. On the placed layout these sums equalled the
kit's density deck for every global figure and for the lowest Activ window.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global limit
     - Window limit
     - Unfilled
     - Filled
     - Filled, windows
   * - Activ
     - 35 to 55%
     - 25 to 65%
     - 29.39%
     - 35.82%
     - **23.16** to 44.92% (missed)
   * - GatPoly
     - at least 15%
     - none
     - 14.15%
     - 15.97%
     - none
   * - Metal1
     - 35 to 60%
     - 25 to 75%
     - 28.20%
     - 38.17%
     - 31.74 to 44.10%
   * - Metal2
     - 35 to 60%
     - 25 to 75%
     - 16.97%
     - 36.40%
     - 27.22 to 55.09%
   * - Metal3
     - 35 to 60%
     - 25 to 75%
     - 30.12%
     - 49.65%
     - 25.38 to 62.59%
   * - Metal4
     - 35 to 60%
     - 25 to 75%
     - 31.53%
     - 46.78%
     - 29.41 to 55.00%
   * - Metal5
     - 35 to 60%
     - 25 to 75%
     - 17.67%
     - 45.80%
     - 30.93 to 52.96%
   * - TopMetal1
     - 25 to 70%
     - none
     - 23.61%
     - 46.73%
     - none
   * - TopMetal2
     - 25 to 70%
     - none
     - 19.60%
     - 42.92%
     - none

The Activ windows over the south logic band stay under 25% (AFil.g2), because
the cell rows there are closed by fill cells without Activ. Fill between cells
cannot reach them. Closing the rows with decap cells placed before detailed
routing (clear of M1.b) raised the lowest window to 33.4% in a trial on the
placed layout. That flow change has not been made.

The kit's density deck on the placed, filled layout (96 minutes on 2 threads)
passed every rule but AFil.g2, with 5 windows between 22.3% and 24.6%. The
kit's main and extra rules found no fill marker in clips of 300 to 700 um. The
whole filled chip has not been through the deck, and LVS with the ring and
fill has not been run.

The copy of the fill script in run ``signoff_full`` (commit ``2881c4f``) put
fill shapes off the 5 nm grid and Activ fill too close to the bond pads. The
fixed script keeps every shape on the grid and 11.5 um from the bond pads.
``signoff_full``'s GDS was made with the earlier copy.
