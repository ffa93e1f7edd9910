clock_insertion: the SPI test clock left out of the tree's balance
==================================================================

The layout of ``signoff_decap`` reached the latest register 3.596 ns after the
``clk`` pad at the slow corner once routed, against the 3.5 ns of *Laoag-DP
design specification*, Clock tree. This run finds the cause and changes the
clock tree step only. It starts from the placement of ``signoff_decap``, which
the flow rebuilt byte for byte, and goes through the tree, global and detailed
routing::

  make LAYOUT_THREADS=4 cts
  make LAYOUT_THREADS=4 grt
  make LAYOUT_THREADS=4 route

Cause
-----

We traced the latest sink's clock path at the slow corner on the routed
layout, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Segment
     - ``signoff_decap`` (ns)
     - ``clock_insertion`` (ns)
   * - port and ``clk`` pad
     - 0.428
     - 0.436
   * - trunk from the pad
     - 1.038, five sg13g2_buf_16 to (2592, 2389) um
     - 0.625, six inverters to (2062, 1478) um
   * - back to the middle of the sinks
     - 0.507, one sg13g2_buf_8 at (2106, 1588) um
     - none
   * - on to the clock gate
     - 0.984, six buffers
     - 0.942, five buffers
   * - clock gate
     - 0.181
     - 0.213
   * - behind the gate
     - 0.458
     - 0.441
   * - latest sink
     - 3.596, ``u_host.gen_entry[2].record[37]``
     - 2.657, ``u_bank_hist1.enable_q``

The trunk did not end at the sinks' centroid (2017, 1544) um. It ran 4.5 mm
from the pad in the southwest corner up channel B to (2592, 2389) um, where the
tree split in two, and the branch to the south band came 1.3 mm back. Every
sink paid for that detour, since the tree balances all of them to the latest.

The split served the test input of the SPI clock mux. In shift, ``clk``
reaches the 127 ``spi_sck`` registers through it, and they lie in the northeast
corner, over 6 mm from the ``clk`` pad. The builder balanced that branch,
mux and ``spi_sck`` subtree included, against the functional sinks, and moved
the split towards it. With the test input taken off ``clk`` for a trial tree,
the builder's own latency fell from 3.48 to 3.87 ns to 2.61 to 2.73 ns, and
its trunk ran straight to (2067, 1480) um.

The other suspects did not hold up. The trunk was already on Metal4 and
Metal5, its buffers were sg13g2_buf_16 at 0.14 to 0.21 ns a stage, the pad
drives one buffer 27 um away, and the host gates stand among their registers.
The host registers were latest only because the detour happened to end there.

Fix
---

``flow/cts.tcl`` takes the pins named by ``CLOCK_TREE_APART`` in
``flow/config.mk`` (the SPI mux's test input) off ``clk`` before the tree is
built, and keeps the mux from being copied. Once the tree is built, each such
pin joins the clock net of the nearest clock gate. Here that is the
``u_bank_hist3`` gate, 82 um away. Since the gate and its subtree take about as
long as the mux and its subtree, the SPI registers come close to the mean
arrival in shift. The pin is joined after the tree has been evened out. A
trial that joined it before reached 2.919 ns after the tree, because the
evening then traded ``clk`` skew (343 to 395 ps in the builder's figures) for
the test clock's.

Results
-------

Routed figures come from our own extraction of the routed DEF, with OpenROAD's
extractor and the platform's rules. The slow and fast files differ from the
nominal one only in their capacitance unit (1.12 and 0.88), as the sign-off's
files do. Run on the ``signoff_decap`` layout, the same extraction gives the
sign-off's parasitics, so the two columns compare. The routed clock report was
run from ``scripts/clock_report.tcl`` with ``CLOCK_REPORT_SPEF_DIR`` set to
that extraction. Setup is the worst of the flow constraints at the slow
corner, and hold the worst at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_decap``
     - ``clock_insertion``
   * - insertion delay, slow / fast, after the tree
     - 3.905 / 2.079 ns
     - 2.841 / 1.598 ns
   * - insertion delay, slow / fast, after global route
     - 3.670 / 1.782 ns
     - 2.657 / 1.306 ns
   * - insertion delay, slow / fast, routed
     - 3.596 / 1.673 ns
     - 2.657 / 1.282 ns
   * - skew, slow / fast, after the tree
     - 0.271 / 0.188 ns
     - 0.131 / 0.227 ns
   * - skew, slow / fast, routed
     - 0.319 / 0.184 ns
     - 0.250 / 0.154 ns
   * - hold cells, after the tree / routed
     - 3.71 / 3.98 %
     - 4.06 / 4.33 % (2,808 cells)
   * - setup after the tree
     - +0.495 ns (``scan_en``)
     - +0.096 ns (``scan_en``)
   * - setup after the tree, paths from ``scan_en`` and ``scan_in`` left out
     - +0.917 ns
     - +1.011 ns
   * - hold after the tree
     - +0.100 ns
     - +0.100 ns
   * - setup / hold after global route
     - +1.089 / +0.100 ns
     - +1.020 / +0.100 ns
   * - setup / hold routed
     - +1.082 / +0.055 ns
     - +1.020 / +0.051 ns
   * - routed, functional mode, setup slow / hold fast
     - +1.218 / +0.055 ns
     - +1.119 / +0.050 ns
   * - routed, shift mode, setup slow / hold fast
     - +1.456 / +0.055 ns
     - +1.421 / +0.050 ns
   * - SPI registers in shift, routed, slow (mean of all sinks)
     - 3.432 to 3.509 ns (3.491)
     - 2.650 to 2.786 ns (2.584)
   * - global route overflow
     - 23 tracks on 23 edges
     - 13 tracks on 13 edges
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - detailed route wire
     - 5,130,720 um
     - 5,116,254 um
   * - clock buffers on ``clk``
     - 1,582
     - 1,475, and 40 more on ``spi_sck``
   * - tree, global route and detailed route steps
     - 17, 16 and 94 s
     - 33, 23 and 63 s

From the clock report after the tree, and routed::

  PASS skew slow: 0.131 ns within 0.6 ns
  PASS insertion slow: 2.841 ns within 3.5 ns
  PASS insertion fast: 1.598 ns within 3.5 ns

  PASS skew slow: 0.250 ns within 0.6 ns
  PASS insertion slow: 2.657 ns within 3.5 ns
  PASS hold slow: 4.33 % within 10.0 %

Misses and what was not checked
-------------------------------

- Setup is worse than before at every stage. After the tree the worst path is
  ``scan_en`` to the scan enables, held to the ideal edge at the pin by the
  flow constraints, and repair stopped at +0.096 ns against +0.495 ns. After
  global route and routing the worst path is the ``u_bank_hist1`` read into
  ``rdata[40]``, 0.07 to 0.10 ns worse than before. The old tree clocked nine
  of the ten SRAMs 0.06 to 0.14 ns before their earliest read register, which
  the read paths gained from. The new one is closer to the balance that the
  specification asks for, with every SRAM within 0.04 ns of that register.
- Routed hold at the fast corner is 4 to 5 ps worse (+0.051 against
  +0.055 ns), on an SRAM data input.
- The ``spi_sck`` tree now stands on its own. The builder reads its skew at
  583 ps, against 415 ps before, and the timer puts its registers 898 ps apart
  (643 ps before). Setup and hold in its domain are met.
- The sign-off command was not run on this layout. The routed figures come from
  our own extraction and timing sessions, and the committed clock reports
  still hold the ``signoff_decap`` figures until the sign-off makes new
  parasitics.
- The final database and GDS were not built.
- The nearest gate is chosen afresh at each run. A placement that puts
  another gate nearest to the mux can change the SPI registers' arrival in
  shift. The tree step's log names the gate and its distance.
