signoff_clock: the whole sign-off with the straight clock trunk
===============================================================

``make signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` rebuilt the chip from
synthesis to the sealed and filled GDS in an empty build folder of a clean
checkout of commit ``3ee0ae9``, ran ``signoff run signoff/laoag_dp.toml``
with five jobs, and then the project's own scripts. It is the first whole
sign-off of this chip to reach a verdict. Three changes since
``signoff_decap`` went in:

- The SPI clock mux's test input is left out of the clock tree's balance and
  joins a leaf net after the tree is built (run ``clock_insertion``), so the
  trunk runs straight from the pad to the sinks' centroid.
- The kit's extra DRC rule sets are left out (``decks.extra_rules``), as a
  release of a design of this size leaves them out. The reason is below.
- The pending row for DRC is gone. The sign-off notes the Pad.fR markers of
  the kit's bond pad against its own pad cell and does not count them, which
  ``signoff_decap`` had taken for a failure.

The sign-off process grew to 28 GB, with 40 GB of swap on the machine. The
sign-off command took 12,853 s and the whole target 3 h 45 min.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 46,584 cells (sign-off's count), 7,952 registers
   * - clock tree and its repair
     - WNS +0.096 ns (``scan_en`` to the scan enables), hold met with 0.1 ns
       in hand
   * - global route
     - 14 tracks of overflow on 13 edges
   * - decap cells
     - 168,746 cells, 2.11 mm2
   * - detailed route
     - 0 violations, 0 antenna violations, 5,116,254 um of wire
   * - design area
     - 5,328,917 um2 (52.7% of the core after placement, by the floorplan
       check)

Sign-off
--------

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 28 passed; open: mutants; not
  applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check group
     - Result
   * - lock, design, size, structure, equiv, bench, crossings, coverage,
       placement, antenna, parasitics, electrical, grid, goals
     - passed
   * - slack (func and shift, slow, typical and fast), corners, exceptions,
       constrained, clocks, sdc, power (27.8 mW), gatesim
     - passed
   * - rtl
     - passed (proof, with 303 of 26,753 compare points left to 20,000
       random cycles)
   * - lvs
     - passed, 24 of 24 items, on the sealed and filled GDS
   * - drc
     - passed, 3 of 3 items (main rules and density). "not counted: 970
       markers inside black boxes, where a bond pad meets its I/O cell
       (Pad.fR_M2 ... Pad.fR_TM2)"; "the kit's extra rules were not run"
   * - ir
     - passed, VDD 0.17% (2.06 mV worst), VSS 0.15% (1.79 mV)
   * - routing (router's checker clean, no net above Metal5), macros
     - passed
   * - mutants
     - open: 24 of 30 caught, bar 26 (control 15 of 20, passed)
   * - record
     - not applicable: 17 figures were written to ``runs/signoff.csv``

Worst slacks read from the sign-off timing reports (``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +1.150
     - +0.200
   * - func
     - typical
     - +3.361
     - +0.109
   * - func
     - fast
     - +3.819
     - +0.059
   * - shift
     - slow
     - +1.520
     - +0.200
   * - shift
     - typical
     - +2.822
     - +0.109
   * - shift
     - fast
     - +3.514
     - +0.059

Setup at the slow corner is 82 ps below ``signoff_decap`` (+1.232 ns) and
hold at the fast corner 6 ps below (+0.065 ns). The new tree no longer
clocks nine of the ten SRAMs ahead of their read registers, which the read
paths had gained from (run ``clock_insertion``).

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report after the tree, slow / fast
     - skew 0.131 / 0.227 ns, insertion 2.841 / 1.598 ns, hold cells 4.06%
   * - clock report after routing, slow / fast
     - skew 0.250 / 0.154 ns, insertion 2.657 / 1.282 ns, hold cells 4.33%
   * - scan shift simulation
     - passed, five chains of 1,590 and 1,591, 7,952 registers
   * - four-state simulation
     - passed, no output or SRAM control pin unknown in 103 samples in reset
       and 600 after it
   * - floorplan and chain check
     - passed

The routed insertion delay was 3.596 ns at the slow corner in
``signoff_decap`` and now meets 3.5 ns with 0.84 ns in hand.

Extra rule sets
---------------

In ``signoff_decap`` four of the kit's six extra rule sets found nothing,
and two (latch-up rules LU.c and LU.c1, and a set of Activ, contact and fill
rules) were still running after five and three and a half hours, read flat
on one thread each. The latch-up set, run by hand on flat clips of that GDS
from the core, took 15 s on 200 um, 75 s on 400 um and 562 s on 800 um
square (the last beside the sign-off run, at low priority). At that growth
the whole chip would take on the order of 15 hours, so the sets cannot end
within a sign-off run. The release bar leaves them out for a
design of over 10,000 cells, and this run does too. They stay unchecked on
the whole chip.

Not done
--------

- The mutants bar stays open at 24 of 30 (``tb/README.rst``, Mutants).
- The recommended rule Pad.fR is not met at the bond pads
  (``doc/floorplan.rst``, Pad ring). The sign-off does not count it.
- The kit's extra DRC rule sets were not run on the whole chip (above).
