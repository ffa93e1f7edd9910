place_scan: scan flops and chains in the placed chip
====================================================

This run takes the netlist of ``place_two_lanes`` (the synthesis output is
byte for byte the same file) through the floorplan, global placement and the
first design repair, with the scan swap before macro placement and the chain
stitch before the first repair, as *Laoag-DP scan* describes. The sign-off
forecast is on, as in ``place_two_lanes``. A second run differs only in its
flow SDC, a scratch copy with one more crossing bound (below), and is not a
project setting.

Swap and stitch
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells before the swap
     - 54,117 cells, 794,157 um2 (with the floorplan step's 7,476 tie cells)
   * - registers swapped
     - 7,929 ``sg13g2_dfrbpq_1``, 23 ``sg13g2_dfrbpq_2``
   * - standard cells after the swap
     - 62,069 cells, 967,295 um2
   * - of which scan flops' growth
     - 115,424 um2 (14.5%)
   * - of which ties on ``SCD`` until the stitch
     - 7,952 cells, 57,714 um2
   * - chains
     - 1,590, 1,591, 1,590, 1,591 and 1,590 registers
   * - ties removed by the stitch
     - 7,957 (every ``SCD`` tie and the five ``scan_out`` ties)
   * - ``SCD`` pins left undriven
     - 0 of 7,952
   * - wire between chained registers
     - 235,814 um, median hop 21 um, longest 2,035 um
   * - ``scan_en`` tree after the first repair
     - 1,893 buffers and inverters, 31 levels, fanout 8 at most, 7,968 ``SCE``
       pins, none reached inverted

The stitch's own checks passed in the flow. After the first repair we traced
each chain back from its ``scan_out`` pad through buffers to its ``scan_in``
pad in the repaired database, and found all five in the order of the chain
file. That trace and the ``scan_en`` count were made by a scratch script, not
by a project check.

Equivalence
-----------

The repaired netlist of this run was proved equal to the RTL with ``scan_en``
held at 0 and ``scan_out`` taken off both designs, by hand with the recipe of
the equivalence target as it stood (in a scratch folder, not through
``make``). The verdict was EQUIVALENT (exit 0) in 5 s, with registers matched
freely rather than one to one, clock and reset glitches not looked for, the
40 boxes of the reference compared at their pins, and 28 instances dropped in each
design.

Timing
------

.. list-table::
   :header-rows: 1

   * - First repair, slow corner
     - Without scan (``place_two_lanes``)
     - With scan
     - With scan, ``clk`` to ``pcm_clk`` bounded
   * - WNS (ns)
     - -0.138
     - -4.386
     - -0.305
   * - TNS (ns)
     - -1.371
     - -570.677
     - -85.632
   * - worst ``clk`` path (ns)
     - -0.138
     - -0.380
     - -0.305
   * - worst ``pcm_clk`` path (ns)
     - +280.150
     - -4.386
     - +280.188
   * - worst recovery from ``spi_cs_n`` (ns)
     - +0.385
     - -0.024
     - +0.102
   * - hold, worst of both corners (ns)
     - -0.823
     - -0.741
     - -0.748
   * - global placement overflow
     - 0.099
     - 0.0967
     - 0.0991
   * - design area (um2)
     - 5,183,692 (53%)
     - 5,322,192 (55%)
     - 5,321,385 (55%)

With the project's flow SDC the placed setup misses the bound of 5% of the
period (-0.57 ns) by far. Every failing ``pcm_clk`` endpoint is a scan enable
of a PCM register, reached from ``scan_en``, which the flow SDC times on
``clk``::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_core.u_pcm.frame_slots[3]$_DFFE_PN0P_
     46386.252   clock clk (rise edge)
     46390.252 v u_core.u_pcm.frame_slots[3]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)
     46386.600   clock pcm_clk (rise edge)
        -4.386   slack (VIOLATED)

``clk`` and ``pcm_clk`` have no common period in reach, so the path gets the
0.35 ns between the two nearest edges. Before the swap no path ran from
``clk`` into ``pcm_clk``. Scan adds 111 such paths through ``scan_en`` and one
through a chain hop. The SDC bounds the other scan crossings (``clk`` into
``spi_sck``, ``pcm_clk`` and ``spi_sck`` into ``clk``) to one ``clk`` period, but
not this one.
The repair spent inverter strings on the ``scan_en`` branch to the PCM port
without effect. The second run adds, in a scratch copy of the flow SDC::

  set_max_delay 11.428 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pcm_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pcm_clk]

Its setup then reads -0.305 ns, within the bound. The change belongs in the
project's flow SDC and has not been made there.

Scan cost on ``clk``
--------------------

The worst ``clk`` paths are still the SRAM reads into the read-data registers
at the macro pins. The scan flop's setup time on D is 0.324 ns against
0.197 ns for the plain flop, so every such path loses 0.13 ns to the scan mux
in front of D, and the placement moved the rest (-0.305 and -0.380 ns in two
runs that differ only in the SDC)::

  Endpoint: u_core.u_bank_far.rdata[19]$_DFF_P_
     10.866   10.866 ^ u_core.u_bank_far.gen_sram.u_sram.u_macro/A_DOUT[19]
      0.145   11.012 ^ rebuffer19408/X (sg13g2_buf_2)
      0.123   11.134 ^ rebuffer19409/X (sg13g2_buf_8)
     -0.324   10.754   library setup time
     -0.380   slack (VIOLATED)

Scan paths themselves meet with margin at the first repair. The worst ``SCD``
setup on ``clk`` is +6.88 ns and the last ``SCE`` on ``clk`` is reached at
9.53 ns (+1.03 ns). With ideal clocks no ``SCD`` fails hold (worst +0.166 ns).

Misses and open points
----------------------

- The flow SDC lacks the bound from ``clk`` into ``pcm_clk``, so the project's
  own run misses the setup bound (-4.386 ns).
- The core is sized from the netlist before the swap. Utilization over cells
  and macros is 55% at the first repair, and the floorplan check fails it
  (54.8% against 52 +/- 2%).
- The floorplan check's chain trace fails at the stitched stage, because it
  reads only regular nets and the pad nets of ``scan_in`` and ``scan_out`` are
  special nets in the DEF. Fed those two nets by hand, the same trace found
  all five chains with the lengths above.
- Hold, the clock tree, routing and the ``shift`` mode are not reached. No DRC
  count exists, since the run is not routed.
- No shift simulation has been run on the chain file.
