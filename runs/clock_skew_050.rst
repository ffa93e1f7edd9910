clock_skew_050: the clock tree's skew bound raised to 0.5 ns
============================================================

In run ``signoff_fraction`` the clock report missed the insertion delay at the
slow corner (3.971 ns after the tree, 3.757 ns routed, against 3.5 ns). The
tree builder said that its routing reserve of 374 ps took up the whole skew
bound of 0.3 ns (``CLOCK_TREE_MAX_SKEW``) and that about 435 ps would leave
room, so it balanced the tree to 165 ps by delaying every early branch. The
skew target is 0.6 ns, and the trees of earlier runs used well under half of
it.

We judged the bound at the tree on the layout of ``b82a4f6``, each from the
same placement, and then took the chosen one through routing, fill and the
sign-off's timing checks (``--only parasitics,slack,clocks,electrical,corners``,
into the build's sign-off folder, so that the routed clock report reads its
parasitics). The whole sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - ``CLOCK_TREE_MAX_SKEW``
     - Builder's latency, clk
     - After the tree, slow: skew / insertion
     - Routed, slow: skew / insertion
     - Routed, fast: skew / insertion
     - Hold cells, routed
   * - 0.3 (``signoff_fraction``)
     - 3.62 to 3.79 ns
     - 0.128 / 3.971 ns
     - 0.318 / 3.757 ns
     - 0.139 / 1.527 ns
     - 3.85%
   * - 0.45
     - 3.00 to 3.31 ns
     - 0.403 / 3.556 ns
     - 0.431 / 3.230 ns
     - 0.161 / 1.333 ns
     - 3.56%
   * - 0.5
     - 2.82 to 3.17 ns
     - 0.312 / 3.355 ns
     - 0.294 / 3.022 ns
     - 0.135 / 1.275 ns
     - 3.56%
   * - 0.55
     - 2.91 to 3.27 ns
     - 0.389 / 3.426 ns
     - not routed
     - not routed
     - 3.34% after the tree

0.45 still missed after the tree, where the SPI bus registers in the
northeast corner were the latest sinks. 0.55 came out worse than 0.5, since
the builder's choices do not follow the bound evenly, so we set 0.5. With it
the clock report passes at both corners after the tree and after routing, and
the sign-off's timing checks pass: worst setup +1.222 ns in func and
+1.886 ns in shift at the slow corner, worst hold +0.071 ns at the fast
corner, against +1.088, +1.387 and +0.069 ns in ``signoff_fraction``. Global
routing left 22 tracks of overflow on 21 edges, and the router and its ECO
stage left no violation and no antenna fault.

Not run on this layout: the rest of the whole sign-off (DRC, LVS, routing
check, power, IR drop, gate-level simulation and the function checks, which
do not depend on the layout). It is the next whole sign-off, and until then
the clock report's row stays in the pending list with the figures of
``signoff_fraction``.
