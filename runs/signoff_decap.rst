signoff_decap: decap cells, supply pins on every pad, and the decks
===================================================================

``make signoff`` rebuilt the chip from synthesis to the sealed and filled GDS
in an empty build folder of a clean checkout of commit ``48f882a``, then ran
``signoff run signoff/laoag_dp.toml`` with four jobs. Two changes since
``signoff_full`` went into the layout:

- Decap cells close every second row gap after global routing and before
  detailed routing (``flow/decap.tcl``). In ``signoff_full``'s layout the
  rows of the south logic band were closed by fill cells without Activ, and
  the lowest Activ window read 23.16% against 25% (AFil.g2, run
  ``gds_fill``).
- Each supply port has a Metal5 pin on every one of its bond pads, where the
  pad ring script had kept only the last one. The IR check therefore feeds
  each rail from all of its supply pads.

The placement, the clock tree and the global routes are those of
``signoff_full``. The machine was given 40 GB of swap for this run, after the
sign-off process had grown past 30 GB and been stopped by the kernel in two
earlier runs. It grew to 28 GB again here.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 46,622 cells with pads and macros, 7,952 registers
   * - clock tree and its repair
     - WNS +0.495 ns, hold met with 0.1 ns in hand
   * - global route
     - 26 tracks of overflow left
   * - decap cells
     - 168,629 cells, 2.10 mm2, after 337,257 were placed and every second
       one along a row was taken out
   * - detailed route
     - 0 violations, 0 antenna violations, 5,130,720 um of wire
   * - design area
     - 5,332,083 um2

Whole-chip sums over 400 um tiles of the sealed GDS (the same layout, built
from the same commit in the working build folder) give Activ 38.62% over the
chip and 31.99% in its lowest 800 um window, against 35.82% and 23.16%
before (``doc/floorplan.rst``, Seal ring and fill). With every row gap
closed by decap, a trial build read 34.93% in the lowest window, but doubled
the shapes that the decks read flat.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check group
     - Result
   * - lock, design, size, structure, equiv, bench, crossings, coverage,
       placement, antenna, parasitics, electrical, grid
     - passed
   * - slack (func and shift, slow, typical and fast), corners, exceptions,
       constrained, clocks, sdc, power, gatesim (80 runs)
     - passed
   * - rtl
     - every item of the check passed (proof, with 303 of 26,753 compare
       points left to 20,000 random cycles); the check fails on the stale
       pending row ``laoag_dp:rtl``, which this run shows can go
   * - lvs
     - every item of the check passed on the sealed, filled GDS with the
       decap cells; the check fails on the stale pending row
       ``laoag_dp:lvs``
   * - drc, density deck
     - no marker (7,296 s); AFil.g2 is met
   * - drc, front-end, wells and three of the five extra rule sets
     - no marker
   * - drc, back-end rules
     - 970 markers, every one of the recommended rule Pad.fR (below)
   * - routing (router's checker clean, no net above Metal5), macros
     - passed
   * - ir
     - VDD 0.18% (2.11 mV worst, 1.34 mV average), VSS 0.15% (1.84 mV), each
       fed at its 8 pads (0.57% and 0.53% from one pad each in
       ``signoff_full``)

Worst slacks read from the sign-off timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +1.232
     - +0.197
   * - func
     - typical
     - +3.173
     - +0.113
   * - func
     - fast
     - +3.689
     - +0.065
   * - shift
     - slow
     - +1.521
     - +0.197
   * - shift
     - typical
     - +2.841
     - +0.113
   * - shift
     - fast
     - +3.504
     - +0.065

Bond pad exits
--------------

Pad.fR asks that metal leaving a pad opening (dfpad) run on for at least
7 um. Every one of the 64 bond pads breaks it on Metal2 to TopMetal2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Markers
     - Pads
   * - Metal2
     - 608
     - 64
   * - Metal3, Metal4, Metal5, TopMetal1
     - 64 each
     - 64
   * - TopMetal2
     - 106
     - 64

The bond pad's metal stack ends 3 um past its opening, on the side of the pad
cell. On the south pad at x = 385 um, Metal3 to TopMetal1 of the bond pad end
at y = 143 um and the pad cell's plates start at 147 um (148.5 um on
TopMetal2), so the metal leaves the opening for 3 um only. On Metal2 the bond
pad's plate runs into the pad cell, but there it meets the cell's patterned
Metal2, whose gaps within 7 um of the opening are marked. The bond pads are
placed abutting their pad cells (``flow/pad_ring.tcl``).

A trial on clips of this GDS (two south pads and one east pad, the bond pads
moved onto their pad cells, the kit's pad, passivation and metal rule tables
run on the flat clip) gave:

.. list-table::
   :header-rows: 1

   * - Bond pad overlap
     - Pad.fR markers
     - Other new markers
   * - none (as built)
     - 30 (Metal2 to TopMetal2)
     - none
   * - 6 um
     - 5 (Metal2, Metal5)
     - M3.b 8, TM1.b 3, where 1 um gaps were left
   * - 10 um
     - 6 (Metal1 and Metal2, at the opening's corners, where the pad cell's
       own Metal1 and Metal2 meet it)
     - none

Markers at the clips' cut edges (M2.a to TM2.a) were the same in every case
and are set aside. An overlap alone does not clear the rule, and the flow has
not been changed.

Not done
--------

- Two of the extra rule sets had not reported at the time of this record, so
  the run has no verdict yet. The mutants check was open at 23 of 30. We
  took the back-end markers above for a failure of the check, but the
  sign-off notes these markers of the kit's bond pad and does not count
  them (run ``signoff_clock``).
- The verdict cannot be SIGNOFF PASS in any case: the mutants check stays
  open (23 of 30 with this commit's bench, 24 of 30 from ``22ffe95``), the
  phase-roll loop defect of the specification is open, and the ``rtl`` and
  ``lvs`` checks fail on their stale pending rows, which are removed after
  this run.
- The clock report after routing, read with this run's parasitics, gives
  skew 0.319 / 0.184 ns and insertion 3.596 / 1.673 ns at the slow and fast
  corners, and hold cells 3.98% (``runs/clock_report_route.rst``). The tree
  is that of ``signoff_full``, but the decap cells' Metal1 moved the clock
  routes: the slow insertion rose from 3.534 ns and now misses 3.5 ns by
  96 ps, with the host port's record registers latest. About 0.33 ns of it
  is in the pad, 1.7 ns in the tree from the pad at the southwest corner to
  the lane clock gates, and 1.0 ns behind the gates.
