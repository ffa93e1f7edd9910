cts_first: the first clock trees and the repair on them
========================================================

The chip with scan (swap and stitch hooks in place) was placed again and taken
through the clock tree step in ``build/route_try``. Every figure below comes
from the clock report script at the placement estimate, after the tree and
before global routing. Global routing was not reached, see the last section.

Tree variants
-------------

Each variant was built on the same placement. The figures are read before
timing repair, at the slow and the fast corner.

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew slow / fast (ns)
     - Latest sink slow / fast (ns)
   * - trunk laid by hand (7 x sg13g2_buf_16, 400 um apart), a tree on each clock net
     - 2.122 / 1.197
     - 5.141 / 2.732
   * - trunk laid by hand, one tree from the tap
     - 1.035 / 0.614
     - 4.943 / 2.465
   * - trunk laid by the tree builder, tree evened out afterwards
     - 0.450 / 0.386
     - 4.267 / 2.167
   * - as above with the slew aim eased (load ratio 1.0), not evened out
     - 0.678 / 0.371
     - 3.791 / 1.887
   * - load ratio 1.5, not evened out
     - 0.599 / 0.410
     - 4.041 / 2.223

The trunk laid by hand lost to the tree builder's own, so the hook now leaves
the trunk to the builder. A tree on each listed net is not balanced against
the others, which gave the worst skew.

After timing repair
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Skew slow / fast (ns)
     - Latest sink slow / fast (ns)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - tree cells free
     - 2.516 / 1.364
     - 6.299 / 3.136
     - -5.654
     - -1,162
     - -4.134
   * - tree cells kept (dont_touch)
     - 3.738 / 1.914
     - 6.942 / 3.469
     - -7.734
     - -1,383
     - -3.923
   * - tree cells kept, registers not moved by repair
     - 3.355 / 1.847
     - 6.536 / 3.381
     - -4.735
     - -1,444
     - -5.373

The tree is good before repair and bad after it. With the cells free, repair
sized tree buffers down to sg13g2_buf_1 and buf_2. With them kept, a leaf
inverter still ended up driving 0.36 pF::

   clkbuf_leaf_13__000690_/Y (sg13g2_inv_1)   4   0.363   0.623   3.101 ^
   u_core.u_bank_near1.rdata[28]$_DFF_P_/CLK          0.368   3.469 ^

Keeping the registers in place did not cure it, so the cause is not yet
found. Repair inserted 7,700 to 14,500 buffers in each run.

Other misses read from the paths:

- ``scan_en`` (clocked by ``clk``) to the ``pcm_clk`` registers reads -4.4 ns
  already at placement. The two clocks have no common period, and no exception
  covers the path, which cannot occur in operation.
- The ``rst_n`` recovery bound of one period (11.428 ns) is missed by 1.26 ns
  through a long buffer chain to ``u_pcm``.
- Hold into the SRAM inputs. 964 to 1,029 of the 2,874 inputs missed the
  0.1 ns margin after the tree and got a delay cell each. Hold cells are about
  2% of the standard-cell area.

Not reached or not checked
--------------------------

- Global routing stops in pin access: ``DRT-0073`` reports no access point on
  2,816 pins of the turned 2048x64 strips. The same error comes from a bare
  pin access on the tree database, without the routing hook, so it arises from
  the floorplan (macro orientation against the tracks). No overflow or
  congestion figure exists, and no detailed route, antenna repair, fill cells
  or GDS were made.
- The insertion delay target (3.5 ns) was missed at the slow corner in every
  variant. The path spends 0.43 ns in the pad and about 2 ns in eleven levels
  of sg13g2_buf_16 from the pad to the far channels.
- The shift mode was not timed on its own.
