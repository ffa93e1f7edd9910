cts_channels: the clock tree on a legal placement
==================================================

This run takes the chip with scan through detailed placement, the clock tree
and the repair on it with ``make cts``, in a build folder of its own::

  make BUILD=<folder> LAYOUT_THREADS=4 \
    FLOW_EXTRA="PRE_DETAIL_PLACE_TCL=<hook below>" cts

Before repair the tree came out near its targets, as in ``cts_first``
(0.607 / 0.483 ns of skew and a latest sink of 3.727 / 2.039 ns in the run
before the fix). What wrecked it after repair, and the timing with it, was the
detailed placement ahead of the tree.

Cause
-----

The two channels carry partial blockages (``MACRO_CHANNEL_DENSITY``, 50%) that
steer global placement. Detailed placement takes them for full blockages and
moves every cell out of both channels. On the placement of the first run, all
5,957 cells of channels A and B left them, with a mean move of 47 um, a
largest of 1,447 um and 49% more wire. The bank interface registers ended up
to 1.4 mm from their SRAM pins. Setup with ideal clocks, -0.72 ns after the
first repair, read -15.7 ns after legalization, so the tree step started from
a broken placement.

The repair then inserted 11,704 buffers and removed 7,191. In the repair and
the legalization after it, tree buffers moved by several hundred microns,
although they were kept with ``dont_touch`` (``clkbuf_2_1_0__000690_`` moved
from 1337, 2646 to 1898, 2015 um). That took the skew from 0.61 to 2.64 ns at
the slow corner and the latest sink from 3.73 to 5.77 ns.

Three smaller causes showed once the placement was legal:

- The layout tool's crosstalk model, in force since the floorplan, slowed late
  edges by their neighbours' switching and had the repair buffer long nets.
  No limit of the specification asks for it, and the sign-off timer does not
  model it. Its factor of 1.15 on late data read the SRAM read paths at
  -0.19 ns, where OpenROAD's timer reads +1.20 ns on the same placement.
- The port regions kept the tree's leaf buffers out of the east strip. The
  leaves of the SPI and host registers were placed across the SRAMs, up to
  700 um from their sinks, with 0.30 to 0.34 ns of slew at the registers.
  On the placement of the current working tree, ``host_sync`` came 0.57 ns
  after the mean, and the skew (0.668 ns) and latest sink (3.891 ns) missed
  their targets at the slow corner.
- The flow constraints count the budgets of ``scan_en``, ``scan_in``,
  ``scan_out``, ``irq`` and the PCM inputs from the ideal clock edge at the
  pin. Once the tree stands, ``scan_en`` misses hold by about 2.3 ns at every
  one of the 7,964 scan enables. Hold repair meets it by delaying the
  ``scan_en`` tree. Against budgets counted from the mean clock arrival, that
  took about 1,050 more hold buffers with the crosstalk model on and 50 more
  with it off, and with it off it left setup at +0.06 ns instead of +1.13 ns
  (see below).

Fix
---

- Detailed placement: a hook removes the channels' density limits before
  legalization. It belongs to the placement stage and was given on the
  command line here::

    foreach blockage [[ord::get_db_block] getBlockages] {
      if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
      }
    }

  Without it, ``make cts`` empties the channels again.
- ``tools/clock_tree.tcl``: the crosstalk model is off from the tree on, and
  the factor on late data is 1.01.
- ``flow/cts.tcl``: the port regions are removed before the tree, once they
  have placed their registers, and the tree cells are made firm as well as
  ``dont_touch`` before repair.
- ``scripts/clock_report.tcl``: the per-corner figures are kept in the build
  folder, and the report names its run.

Results
-------

Setup is at the slow corner and hold the worst of both corners, on wires
estimated from the placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - ``cts_channels``
   * - detailed placement, mean and largest move
     - 47.1 um, 1,446.6 um
     - 6.4 um, 713.8 um
   * - cells left in channels A and B by legalization
     - none of 5,957
     - 5,130 of 5,608
   * - setup before the tree, ideal clocks
     - -15.73 ns
     - -0.32 ns
   * - skew, slow / fast
     - 2.638 / 1.402 ns
     - 0.210 / 0.174 ns
   * - latest sink, slow / fast
     - 5.770 / 2.945 ns
     - 3.338 / 1.715 ns
   * - largest slew at a register (slow)
     - not read
     - 0.154 ns
   * - largest fanout on a clock net
     - not read
     - 8
   * - WNS / TNS after repair
     - -3.675 / -835.0 ns
     - +0.653 / 0 ns
   * - worst hold after repair
     - -3.424 ns
     - +0.100 ns (fast), +0.202 ns (slow)
   * - buffers inserted by repair, setup and hold
     - 11,704 and 439
     - 790 and 1,141
   * - hold cells (with the SRAM delay cells)
     - 1,462, 2.23%
     - 2,277, 3.39%
   * - repair time
     - 491 s
     - 9 s
   * - design area
     - 5,406,032 um2
     - 5,323,927 um2

From the clock report (``runs/clock_report_cts.rst`` is generated from this
run)::

  PASS skew slow: 0.210 ns within 0.6 ns
  PASS insertion slow: 3.338 ns within 3.5 ns
  PASS hold slow: 3.39 % within 10.0 %
  PASS skew fast: 0.174 ns within 0.6 ns
  PASS insertion fast: 1.715 ns within 3.5 ns
  PASS hold fast: 3.39 % within 10.0 %

The causes were separated on one legal placement, with the tree step's two
hooks sourced in a session of their own rather than through ``make``:

.. list-table::
   :header-rows: 1

   * - Crosstalk model, factor on late data
     - Port budgets from
     - WNS after repair
     - Hold buffers
     - Hold cells
   * - on, 1.15
     - the pin
     - -0.321 ns
     - 2,768
     - 5.40%
   * - on, 1.15
     - the mean arrival
     - -0.414 ns
     - 1,711
     - 4.07%
   * - off, 1.15
     - the mean arrival
     - -0.194 ns (512 SRAM read ends)
     - 1,087
     - not read
   * - off, 1.01
     - the pin
     - +0.057 ns
     - 1,137
     - 3.45%
   * - off, 1.01
     - the mean arrival
     - +1.133 ns
     - 1,088
     - 3.37%

In the first, second and fourth rows the model was turned off, if at all,
after the tree, which was the same in all three (skew 0.183 / 0.174 ns, latest
sink 3.227 / 1.681 ns). In the third and fifth it was off before the tree
(0.181 to 0.183 / 0.182 ns, 3.117 / 1.597 ns). The repair changed no tree.

Global route
------------

The global route step ran on this tree with ``make -o <4_cts.odb> grt``,
including its own repair. It routed 61,273 nets, with 6,201 tracks over the
adjusted capacity on 4,419 gcell edges, all within the free tracks, and the
tightest spot at 124% of what detailed routing can fill. The clock report
script on ``5_1_grt.odb`` (not committed) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - skew across registers and SRAM clock pins
     - 0.465 ns
     - 0.215 ns
   * - latest sink
     - 3.257 ns
     - 1.505 ns
   * - hold cells
     - 3.52%
     - 3.52%
   * - worst setup / hold
     - +1.069 / +0.207 ns
     - +3.630 / +0.100 ns

The latest sink came out earlier than at the placement estimate, as the layout
tool had foretold. The skew at the slow corner doubled, and it is the figure
to watch once the clocks are routed.

Not checked or still open
-------------------------

- The run used the working tree as it stood, including uncommitted changes to
  the placement settings, macro and region hooks, RTL and constraints that are
  not part of this record. On the working tree before the new bank
  registers' regions and the placement density of 0.45, the same fix without
  the removal of the port regions gave 0.240 / 0.176 ns of skew and
  +0.553 ns of setup.
- OpenROAD's timer on the DEF of this run, with its own clock wire value from
  ``setRC.tcl``, reads the skew at 0.418 / 0.388 ns and the latest sink at
  4.29 / 2.54 ns, setup at +0.302 ns, and hold at the fast corner at
  -0.631 ns on 58 ends: 54 on ``scan_en`` and ``scan_in``, three on PCM
  inputs, and one between registers (-0.004 ns). The layout tool prices the
  trunks on Metal4 and Metal5, where the global route puts the clocks, and
  the global route above agrees with it on the latest sink. Which estimate
  holds is known only from the routed extraction.
- The flow constraints still count the port budgets from the pin. The rows
  above with budgets from the mean arrival used a scratch copy of the
  constraints, with ``at_mean_arrival`` from the sign-off command's
  ``sdc.tcl`` for ``clk`` and ``pcm_clk``.
- ``test_mode`` is unbuffered from its pad: 0.75 pF and 1.84 ns of slew at
  the pad, 4.47 ns at ``u_core.u_pcm_clk_mux.u_mux/S``. The first repair skips
  the net, which is under case analysis there.
- The SPI clock branch shows 0.65 to 0.77 ns of skew in the tree builder's
  own figures. It is not among the clock report's sinks, and its hold is met.
- The latest sink is only 0.16 ns inside the insertion target at the slow
  corner. The ``clk`` port and its pad take 0.43 ns of the 3.34 ns.
- Detailed routing and sign-off were not run on this tree.
