signoff_two_term: the whole sign-off of the RTL with the two-term loop
======================================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``4c07be6`` (RTL of ``00bf1ee``, the phase-roll loop with the two-term
detector), ran ``signoff run signoff/laoag_dp.toml`` with the Makefile's four
jobs, and then the project's own scripts. The floorplan, grid and clock
scripts are those of ``signoff_clock``.

The whole target took 2 h 02 min (``/usr/bin/time``), the sign-off command
6,914 s of it. The memory of the machine (47 GB, 15 cores) was sampled every
15 s: at most 39.7 GB were in use, 27 GB of it the sign-off process itself
and up to 6.1 GB its tiled DRC deck. A 40 GB swap file was switched on 50 min
into the run, as a guard, and not one page was swapped out in the rest of it.
Beside it ran the roll study (six processes, up to 2.5 GB) in its first 8 minutes and, in its last minutes, small layout queries of under 1 GB.

The verdict line::

  SIGNOFF FAIL laoag_dp (not signed off): 25 passed; failed: routing, drc;
  open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps: ``finish``, ``gds``, ``clock-report``, ``scan-sim``,
``xprop-sim``, ``check-floorplan`` and ``check-floorplan-routed`` passed;
``signoff-run`` failed on the verdict.

Layout against signoff_clock
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff_clock``
     - ``signoff_two_term``
   * - synthesis, cells by the sign-off's count, registers
     - 46,584, 7,952
     - 47,237, 8,067
   * - placement, setup WNS at the slow corner (layout's estimate)
     - not recorded
     - -0.531 ns, final density overflow 0.093
   * - clock tree and its repair, WNS / hold margin
     - +0.096 ns / 0.100 ns
     - +0.177 ns / 0.100 ns
   * - clock report after the tree, skew slow / fast
     - 0.131 / 0.227 ns
     - 0.205 / 0.151 ns
   * - clock report after the tree, insertion slow / fast
     - 2.841 / 1.598 ns
     - 3.279 / 1.677 ns
   * - global route overflow
     - 14 tracks on 13 edges
     - 18 tracks on 13 edges, all with free tracks
   * - decap cells
     - 168,746 cells, 2.11 mm2
     - 168,241 cells, 2.10 mm2
   * - detailed route
     - 0 violations, 0 antenna, 5,116,254 um
     - 0 router violations, 0 antenna, 5,191,518 um
   * - design area
     - 5,328,917 um2
     - 5,341,171 um2
   * - clock report after routing, skew slow / fast
     - 0.250 / 0.154 ns
     - 0.240 / 0.124 ns
   * - clock report after routing, insertion slow / fast
     - 2.657 / 1.282 ns
     - 2.988 / 1.310 ns
   * - hold cells over standard-cell area, after the tree / routed
     - 4.06% / 4.33%
     - 3.94% / 4.08%

The tree's insertion delay at the slow corner grew by 0.33 ns routed, to
within 0.51 ns of its 3.5 ns target; 115 more sinks (the loop's registers)
hang on it. The clock report's limits all hold.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_clock``
     - ``signoff_two_term``
   * - worst setup, func / shift, slow
     - +1.150 / +1.520 ns
     - +1.135 / +0.900 ns (``scan_en`` to a scan enable)
   * - worst hold, fast
     - +0.059 ns
     - +0.079 ns
   * - static IR drop, VDD / VSS
     - 0.17% / 0.15%
     - 0.20% (2.45 mV) / 0.16% (1.90 mV)
   * - power, func, typical, bench ``workload``
     - 27.8 mW
     - 26.3 mW
   * - coverage, lines / branches
     - 96.4% / 93.1%
     - 99.4% / 99.1%
   * - mutants, all modules / control
     - 24 of 30 / 15 of 20
     - 25 of 30 / 17 of 20
   * - LVS
     - 24 of 24
     - 24 of 24

Failures and their fixes
------------------------

- ``routing``: one Metal1 spacing marker at (1061.557, 2586.360) um, on
  ``u_core.u_bank_near0.rdata[60]``, where the router's small patches at the
  flop's Q pin leave a notch against the pin. The layout tool's own checker
  reports 0 there at every grid tried; the open router's checker that the
  sign-off runs reports it in two of its tilings. The routing ECO stage
  (commit ``fba6080``) reroutes the net round a keep-out, and the pin is then
  reached 0.84 um higher; only that net changes in the DEF.
- ``drc``: M3Fil.h, Metal3 with its fill under 25% in two 800 um windows of
  the south logic band, at (2000, 1200) and (2400, 1200). Summed from the
  GDS, the two windows held 24.8% (11.8% drawn, 13.0% fill): the larger fill
  squares seldom fit between the routed wires. The fill gained a third pass
  of 1 um squares on a grid moved by half its pitch on Metal2 to Metal5
  (commit ``39921a2``), which brings both windows to 26.0% by the same sum.
- ``mutants``: 25 of 30 against 26, as in run ``mutants_two_term``.

Both fixes were judged by these sums and by the router's checker on the
changed net alone; the whole sign-off of the next run judges them.
