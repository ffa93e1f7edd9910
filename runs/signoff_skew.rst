signoff_skew: the whole sign-off with the clock tree's skew bound at 0.5 ns
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``2d3f8b7`` (the RTL of ``b82a4f6``, the clock tree's skew bound of
``5d0405c``), on the 15-core, 47 GB machine with no swap, with HOME empty and
nothing else running beside it but the simulations of run
``mutants_pcm_probe`` during its first half hour (four jobs; the machine
stayed under 18 GB in use then). The
whole target took 8,202 s (2 h 17 min), the sign-off command 7,697 s. Memory
was sampled every 15 s: at most 42.5 GB were in use, about 5 GB below the
machine's total.

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps: ``finish``, ``gds``, ``clock-report``, ``scan-sim``,
``xprop-sim``, ``check-floorplan`` and ``check-floorplan-routed`` passed;
``signoff-run`` failed on the verdict, which is not PASS. The clock report,
which missed the slow insertion delay in ``signoff_fraction``, passes at both
corners after the tree and after routing::

  cts: PASS insertion slow: 3.355 ns within 3.5 ns
  route: PASS skew slow: 0.294 ns within 0.6 ns
  route: PASS insertion slow: 3.022 ns within 3.5 ns
  route: PASS hold fast: 3.56 % within 10.0 %

Report excerpts::

  PASS  slack        39 of 39 items passed, 1223 s
  PASS  ir           2 of 2 items passed, 2896 s
  PASS  routing      6 of 6 items passed, 4247 s
  PASS  gatesim      22 of 22 items passed, 4505 s
  OPEN  mutants      1 of 2 items passed, 5699 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 7664 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 970 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  lvs          24 of 24 items passed, 7687 s
  PASS  goals        3 of 3 items passed, 0 s

The mutants' survivors are the same eight as before (14, 16, 19, 21 and 22 over
all modules, 91, 94 and 103 in control logic).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_fraction``
     - ``signoff_skew``
   * - worst setup, func / shift (slow)
     - +1.088 / +1.387 ns
     - +1.222 / +1.886 ns
   * - worst hold (fast)
     - +0.069 ns
     - +0.071 ns
   * - skew / insertion after routing, slow (clock report)
     - 0.318 / 3.757 ns (missed)
     - 0.294 / 3.022 ns
   * - skew / insertion after routing, fast (clock report)
     - 0.139 / 1.527 ns
     - 0.135 / 1.275 ns
   * - hold cells after routing
     - 3.85%
     - 3.56%
   * - static drop, VDD / VSS
     - 0.18% / 0.16%
     - 0.18% / 0.16%
   * - power, ``workload``
     - 28.3 mW
     - 28.4 mW
   * - coverage, lines / branches
     - 99.1% / 98.7%
     - 99.1% / 98.7%
   * - mutants, all modules / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - cells (synthesis) / registers
     - 47,346 / 8,101
     - 47,346 / 8,101
   * - cell area
     - 1,003,220 um2
     - 996,779 um2
   * - signal wire length
     - 5.10 m
     - 5.11 m
   * - scan chains
     - 1620 / 1620 / 1620 / 1621 / 1620
     - 1620 / 1620 / 1620 / 1621 / 1620

The layout is that of run ``clock_skew_050``, built again from synthesis: the
clock report and the timing figures are the same to the picosecond. The
hand-off views were written from this run's database with the abstract of
``782408d`` (``make views``: the same-DEF check, 64 of 64 pin shapes open,
the read-back without faults; ``make views-selftest`` caught all five
spoiled views).

Outcome
-------

The clock-report row leaves ``signoff/pending``. The chip stays OPEN on the
mutants row alone (25 of 30 against 26; runs ``mutants_patience`` and
``mutants_pcm_probe``).
