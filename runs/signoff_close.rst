signoff_close: the whole sign-off after the frame sync mend
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``e7a425c``, with HOME empty. Against ``signoff_repeat`` the RTL differs in
the sequencer's overrun condition alone (``dd8c723``, run ``close_sync``), and
the testbench has the ``close_sync`` run. Everything else that the layout is
built from is unchanged, so synthesis, placement, the tree and routing ran
again on a netlist that differs in a few cells. The whole target took
2 h 02 min, the sign-off command 6,924 s of it.

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps::

  finish                  passed  125
  gds                     passed  236
  signoff-run             failed  6924
  clock-report            passed  6
  scan-sim                passed  8
  capture-sim             passed  17
  xprop-sim               passed  2
  check-floorplan         passed  2
  check-floorplan-routed  passed  3

``signoff-run`` fails on any verdict but PASS. Report excerpts::

  PASS  bench        17 of 17 items passed, 1188 s
  PASS  slack        39 of 39 items passed, 2182 s
  PASS  coverage     3 of 3 items passed, 2496 s
  PASS  gatesim      24 of 24 items passed, 5162 s
  PASS  ir           2 of 2 items passed, 5330 s
  PASS  routing      6 of 6 items passed, 5723 s
  OPEN  mutants      1 of 2 items passed, 6225 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  lvs          24 of 24 items passed, 6793 s
  PASS  drc          3 of 3 items passed, 6912 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 970 markers inside black boxes, where a bond pad meets its I/O cell
  CAPTURE PASS: 16 patterns, 121616 register values compared, 8000 unknown in the model, 0 differ, 0 faults
  XPROP PASS: outputs and the pins of 10 SRAM macros known in 103 samples in reset and 600 after it

The mutant draw is unchanged by the mend. Mutant 102 (``'phase != IDLE'``
stuck at 1 in the overrun condition) lies on the changed line and is caught,
and the survivors are the same eight as before (14, 16, 19, 21 and 22 over
all modules, 91, 94 and 103 in control logic). The bench check now has 17
items with ``close_sync``, and the gate-level check 24. The routing ECO still
reroutes its one listed net, whose keep-out was placed for the layout of
``signoff_two_term``; it found no fault here either.

Figures
-------

The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_repeat``
     - ``signoff_close``
   * - cells (sign-off count)
     - 47,346
     - 47,409
   * - worst setup, func slow / shift slow
     - +1.222 / +1.886 ns
     - +1.264 / +1.939 ns
   * - worst hold (fast)
     - +0.071 ns
     - +0.069 ns
   * - cell area
     - 996,779 um2
     - 995,442 um2
   * - wire length
     - 5.11 m
     - 5.28 m
   * - power (workload)
     - 28.4 mW
     - 26.5 mW
   * - IR drop, VDD / VSS
     - 0.18% / 0.16%
     - 0.18% / 0.16%
   * - coverage, lines / branches
     - 99.1% / 98.7%
     - 99.3% / 98.9%
   * - clock skew routed, slow / fast
     - 0.294 / 0.135 ns
     - 0.388 / 0.170 ns
   * - insertion delay routed, slow / fast
     - 3.022 / 1.275 ns
     - 2.841 / 1.238 ns
   * - hold cells over standard-cell area, routed
     - 3.56%
     - 3.60%

The clock reports (``runs/clock_report_cts.rst``, ``runs/clock_report_route.rst``)
were written again from this layout. ``make views`` wrote the hand-off views
from its database and read them back without a fault, and ``make release``
packed them as release 1.2 (``runs/release_1.2.rst``).

Not run on this layout: the strict antenna check of the GDS (``make
antenna-strict``, 3 h 51 min on the layout of ``signoff_skew``) and the
kit's extra DRC rule sets.

Memory
------

Memory in use was sampled every 15 s. At most 39.1 GB were in use, and the
sign-off command's own process held up to 37.3 GB.
