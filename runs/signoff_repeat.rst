signoff_repeat: the whole sign-off again, on a new machine
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``b77701c``, on a newly set up machine of the same kind (15 cores, 47 GB, no
swap), with HOME empty. The sources that the layout is built from are those
of ``signoff_skew`` (``2d3f8b7``); the testbench's SPI master now starts
``spi_cs_n`` low and raises it 1 ns later (run ``random_start``), and the
target now runs the scan capture simulation among its steps. For the first
40 minutes the sign-off's function checks ran once more beside it, by hand
(four jobs, under 2 GB), with the same results. The whole target took
9,354 s (2 h 36 min), the sign-off command 8,817 s.

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps::

  finish                  passed  245
  gds                     passed  252
  signoff-run             failed  8817
  clock-report            passed  5
  scan-sim                passed  9
  capture-sim             passed  15
  xprop-sim               passed  2
  check-floorplan         passed  4
  check-floorplan-routed  passed  5

``signoff-run`` fails on any verdict but PASS. The capture simulation ran
inside a whole ``make signoff`` for the first time::

  CAPTURE PASS: 16 patterns, 121360 register values compared, 8256 unknown in the model, 0 differ, 0 faults

Report excerpts::

  PASS  slack        39 of 39 items passed, 2660 s
  PASS  gatesim      22 of 22 items passed, 4642 s
  PASS  ir           2 of 2 items passed, 4748 s
  PASS  routing      6 of 6 items passed, 5245 s
  OPEN  mutants      1 of 2 items passed, 5778 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  lvs          24 of 24 items passed, 7354 s
  PASS  drc          3 of 3 items passed, 8808 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 970 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  goals        3 of 3 items passed, 0 s

The survivors are the same eight as before (14, 16, 19, 21 and 22 over all
modules, 91, 94 and 103 in control logic).

Repeatability
-------------

The run wrote its 17 figures to ``runs/signoff.csv``, and the file came out
unchanged from ``signoff_skew``: setup +1.222 ns (func, slow) and +1.886 ns
(shift, slow), hold +0.071 ns (fast), cell area 996,779 um2, wire length
5.11 m, power 28.4 mW, IR drop 0.18%. The clock report gave the same figures
at both corners after the tree and after routing (skew 0.294 / 0.135 ns and
insertion 3.022 / 1.275 ns routed), and the capture simulation the same
counts. The sealed GDS has the same size as that of ``signoff_skew``
(243,283,590 bytes) but another SHA-256, since a GDS file carries the time it
was written; the GDS of ``signoff_skew`` is no longer on the machine, so the
two were not compared shape by shape. ``make views`` on this run's database
(28 s, read-back without faults) wrote every other view of release 1.1 again
byte for byte: the SHA-256 of the LEF, both netlists, both SDC files, the
three Liberty models and the three SPEF files equal those in
``runs/release_1.1.rst``.

Memory
------

Memory in use was sampled every 15 s and the three largest processes every
30 s. At most 42.6 GB were in use, 77 minutes into the run, against 42.5 GB in
``signoff_skew``. The sign-off command's own process held 27 to 36 GB from
about 40 minutes on (36.4 GB at its peak), and the DRC and LVS runs beside it
up to 6.8 GB; ``SIGNOFF_JOBS`` stays at 4.
