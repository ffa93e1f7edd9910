signoff_eco: the whole sign-off after the routing ECO and the third fill pass
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``39921a2``, ran ``signoff run signoff/laoag_dp.toml`` with the Makefile's
four jobs, and then the project's own scripts. The RTL is that of
``00bf1ee``. Against ``signoff_two_term`` the layout differs in one routed net
(``u_core.u_bank_near0.rdata[60]``, rerouted by the ECO stage) and in the
metal fill (a third pass of 1 um squares on Metal2 to Metal5).

The whole target took 2 h 32 min, the sign-off command 8,636 s of it. CI
(``.ci/run`` on a clone of ``1bbb30b``) ran beside it for 22 minutes from
its 32nd minute, and the run was slower than ``signoff_two_term`` by that. Memory was
sampled every 15 s: at most 42.3 GB were in use, with CI; the largest process
held 39.4 GB at its peak. The 40 GB swap file stayed on and not one page was
swapped out.

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps: ``finish``, ``gds``, ``clock-report``, ``scan-sim``,
``xprop-sim``, ``check-floorplan`` and ``check-floorplan-routed`` passed;
``signoff-run`` failed on the verdict, which is not PASS.

Report excerpts::

  PASS  routing      6 of 6 items passed, 5273 s
  PASS  lvs          24 of 24 items passed, 5509 s
  OPEN  mutants      1 of 2 items passed, 6009 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 8627 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 970 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  goals        3 of 3 items passed, 0 s

Figures
-------

Every figure that both runs report is the same as in ``signoff_two_term``
(its record gives them against ``signoff_clock``): worst setup +1.135 ns in
func and +0.900 ns in shift at the slow corner, worst hold +0.079 ns at the
fast corner, power 26.3 mW, static drop 0.20% on VDD and 0.16% on VSS,
coverage 99.4% of lines and 99.1% of branches, 47,237 cells, mutants 25 of 30
and 17 of 20, the clock report after routing 0.240 / 0.124 ns of skew and
2.988 / 1.310 ns of insertion delay with 4.08% hold cells. The wire length
rose by 0.8 um, from the rerouted net.

The routing check passes, so the rerouted pin access holds against the open
router's checker in every tiling that the sign-off runs, and DRC passes with
M3Fil.h met in the south band. The only open item is the mutants bar, which
stays in the pending list.
