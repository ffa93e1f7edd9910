signoff_fraction: the whole sign-off of the loop with fraction bits on freq
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``b82a4f6`` (the RTL with fraction bits on ``freq``), on a new machine of the
15-core, 47 GB kind with no swap, and with HOME empty. The floorplan, grid,
clock and routing scripts are those of ``signoff_eco``.

The first attempt was stopped by the kernel's out-of-memory killer 40 minutes
into the sign-off command, with the sign-off process at 39.2 GB. The model's
roll study (run ``roll_study_fraction``) ran beside it and, as it printed its
tables, held the results of 2,520 runs, and the machine reached 47.5 GB. We
ran ``make signoff`` again in the same checkout with nothing beside it. Its
stages were up to date, so it went straight to the sign-off command, which
took 7,330 s, and the whole target took 2 h 02 min. Memory was sampled every
15 s: at most 40.6 GB were in use, and nothing was swapped, since the machine
has no swap.

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps: ``finish``, ``gds``, ``scan-sim``, ``xprop-sim``,
``check-floorplan`` and ``check-floorplan-routed`` passed; ``signoff-run``
failed on the verdict, which is not PASS, and ``clock-report`` failed on the
insertion delay at the slow corner::

  cts: MISS insertion slow: 3.971 ns over 3.5 ns
  route: MISS insertion slow: 3.757 ns over 3.5 ns

Report excerpts::

  PASS  slack        39 of 39 items passed, 1072 s
  PASS  routing      6 of 6 items passed, 4309 s
  OPEN  mutants      1 of 2 items passed, 4968 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 6364 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 970 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  lvs          24 of 24 items passed, 7318 s
  PASS  goals        3 of 3 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_eco``
     - ``signoff_fraction``
   * - worst setup, func / shift (slow)
     - +1.135 / +0.900 ns
     - +1.088 / +1.387 ns
   * - worst hold (fast)
     - +0.079 ns
     - +0.069 ns
   * - skew / insertion after routing, slow (clock report)
     - 0.240 / 2.988 ns
     - 0.318 / 3.757 ns (missed)
   * - skew / insertion after routing, fast (clock report)
     - 0.124 / 1.310 ns
     - 0.139 / 1.527 ns
   * - hold cells after routing
     - 4.08%
     - 3.85%
   * - static drop, worst rail
     - 0.20%
     - 0.18%
   * - power, ``workload``
     - 26.3 mW
     - 28.3 mW
   * - coverage, lines / branches
     - 99.4% / 99.1%
     - 99.1% / 98.7%
   * - mutants, all modules / control
     - 25 of 30 / 17 of 20
     - 25 of 30 / 17 of 20
   * - cells (synthesis) / registers
     - 47,237 / 8,067
     - 47,346 / 8,101
   * - signal wire length
     - 5.19 m
     - 5.10 m

Cause of the insertion miss
---------------------------

The whole clock tree came out about 0.7 ns later than in ``signoff_eco``: the
mean insertion delay after routing rose from 2.887 to 3.616 ns and the
earliest sink from 2.748 to 3.438 ns, while the RTL change added 34 registers
in the echo stage. The tree builder's log names the cause::

  [INFO CTS-0911] The tree is balanced: 374 ps are kept back for what cells,
  legalizing and routing may add to a tree with skew on purpose (they mostly
  add less), which takes up the limit of 300 ps. A limit of about 435 ps
  leaves room.
  [INFO CTS-0901]  Latency 3624.5 - 3789.8 ps, skew 165.3 ps

On this placement the builder's routing reserve took up the whole skew bound
of 0.3 ns (``CLOCK_TREE_MAX_SKEW``), so it balanced the tree to 165 ps by
delaying every early branch. The fix and its check are in run
``clock_skew_045``. The mutants row stays pending; nothing else failed.
