signoff_late: the whole sign-off after the sample mend
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from synthesis to the
sealed and filled GDS in an empty build folder of a clean checkout of commit
``ac39edf``, with HOME empty. Against ``signoff_close`` the RTL differs in the
sequencer's sample hold alone (``20d94eb``, runs ``late_frame`` and
``late_start_mend``), the routing ECO has a new list (``426da6e``), and the
testbench's ``close_sync`` run ends with the late frames. The whole target
took 1 h 49 min (6,525 s), the sign-off command 6,042 s of it. Memory was
sampled every 15 s: at most 39.3 GB (39,283,716 kB) were in use.

A first attempt at ``b7297c7``, with the late frames as a 13th bench run, was
stopped after 35 minutes: the design check takes at most 12 bench runs and
failed (``fail bench/runs: 13 runs (at most 12)``). Every other check that had
ended by then passed, with the same figures as below. Commit ``ac39edf`` moved
the late frames into ``close_sync``.

The verdict line::

  SIGNOFF OPEN laoag_dp (not signed off): 27 passed; open: mutants; not
  applicable: lock, frozen, rebuilt, levels, faults, record

The project's steps::

  finish                  passed  245
  gds                     passed  209
  signoff-run             failed  6042
  clock-report            passed  4
  scan-sim                passed  6
  capture-sim             passed  13
  xprop-sim               passed  2
  check-floorplan         passed  2
  check-floorplan-routed  passed  2

``signoff-run`` fails on any verdict but PASS. Report excerpts::

  PASS  bench        17 of 17 items passed, 2142 s
  PASS  slack        39 of 39 items passed, 2035 s
  PASS  coverage     3 of 3 items passed, 2304 s
  PASS  ir           2 of 2 items passed, 4582 s
  PASS  lvs          24 of 24 items passed, 4874 s
  PASS  gatesim      24 of 24 items passed, 5063 s
  PASS  routing      6 of 6 items passed, 5224 s
  OPEN  mutants      1 of 2 items passed, 5726 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 6033 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: not counted: 970 markers inside black boxes, where a bond pad meets its I/O cell
  CAPTURE PASS: 16 patterns, 121744 register values compared, 8128 unknown in the model, 0 differ, 0 faults
  XPROP PASS: outputs and the pins of 10 SRAM macros known in 103 samples in reset and 600 after it

The survivors of the mutant draw are the same eight as before (14, 16, 19, 21
and 22 over all modules, 91, 94 and 103 in control logic). Line coverage is
99.3% and branch coverage 98.9%; the saturation of the new hold counter is one
of the branches that no run reaches.

Routing
-------

The router left one Metal2 spacing fault at (1260.38, 2245.465) between
``sram_hold45563`` and ``sram_hold45571``, where the accesses to ``A_ADDR[10]``
and ``A_ADDR[4]`` of ``u_bank_near1``'s SRAM meet on its west edge. The pins
are 0.25 um apart, so no keep-out fits between them, and rerouting the two
nets alone, or with a keep-out beside them, left a short or a spacing fault
with the next pin's net. The ECO list now names the eight nets of the pins
from ``A_ADDR[2]`` to ``A_BIST_ADDR[10]``, which route clean together (no
violation, no antenna fault). The former list, for the layout of release 1.2,
is kept as ``flow/route_eco_release_1.2.tsv`` and is not read by the build.
The same list gave the same result on a trial build of ``20d94eb`` (run
``trial_sample_mend``), whose netlist equals this run's byte for byte.

Figures
-------

The run wrote its figures to ``runs/signoff.csv``, and the clock reports to
``runs/clock_report_cts.rst`` and ``runs/clock_report_route.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_close``
     - ``signoff_late``
   * - cells (sign-off count)
     - 47,409
     - 47,605
   * - registers
     - 8,101
     - 8,117
   * - worst setup, func slow / shift slow
     - +1.264 / +1.939 ns
     - +1.292 / +1.438 ns
   * - worst hold (fast)
     - +0.069 ns
     - +0.045 ns
   * - cell area
     - 995,442 um2
     - 997,430 um2
   * - wire length
     - 5.28 m
     - 5.27 m
   * - power, workload, typical
     - 26.5 mW
     - 27.5 mW
   * - static drop, VDD / VSS
     - 0.18% / 0.16%
     - 0.18% (2.15 mV) / 0.16% (1.94 mV)
   * - routed skew, slow / fast
     - 0.388 / 0.170 ns
     - 0.445 / 0.175 ns
   * - routed insertion, slow / fast
     - 2.841 / 1.238 ns
     - 2.928 / 1.304 ns
   * - hold cells, routed
     - 3.60%
     - 3.50%
   * - global route overflow
     - 23 tracks
     - 43 tracks on 38 gcell edges, none short of tracks
   * - scan chains
     - 1,620 to 1,621 registers
     - 1,623 to 1,624 registers, 8,117 in all
   * - utilization at placement
     - 52.9%
     - 52.9%

The worst shift-mode setup path runs from ``scan_en`` to the scan enable of
the SPI output register (+1.438 ns, with the input budgets of the shift mode),
and func setup moved by 28 ps. The worst hold path is
``u_bank_state.addr_q[1]`` to its SRAM's ``A_ADDR[1]`` at the fast corner.
