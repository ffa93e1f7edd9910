Runs
====

Each row is a run that decided something. Setup figures are at the slow corner
and hold figures are the worst of the slow and fast corners. Up to the clock
tree they are read with ideal clocks and wires estimated from the placement,
at global route from the global routes, and in the sign-off rows from the
sign-off's extracted timing. Overflow is the global placement's final density
overflow, or the global route's where it says tracks. DRC counts the router's
own violations; the deck's count is in the run's record. Area is the design area of cells and macros as the layout reports
it. Runs marked aim time as sign-off will (``set_signoff_aim``, see the tools
notes), the others with the SDC's 5% derates alone.

``runs/signoff.csv`` holds the main figures of the last whole sign-off. It is
written by the sign-off command (``make signoff SIGNOFF_FLAGS=--record``), and
later runs are held to it within 2%.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth_first``
     - synthesis
     - -1.45 (estimate)
     - not given
     - not timed
     - none
     - not routed
     - 6,166,620 with pads
   * - ``pdn_south_macros``
     - power grid
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``place_signoff_aim``, without aim
     - global placement
     - +0.183
     - 0.0
     - -0.814
     - 0.099
     - not routed
     - 5,319,471
   * - ``place_signoff_aim``, with aim
     - global placement
     - -1.280
     - -96.9
     - -0.822
     - 0.099
     - not routed
     - 5,361,572
   * - ``place_port_regions``, without regions (aim)
     - first repair after global placement
     - -3.241
     - -249.2
     - -0.822
     - 0.100
     - not routed
     - 5,350,428
   * - ``place_port_regions``, with regions (aim)
     - first repair after global placement
     - -0.545
     - -15.5
     - -0.824
     - 0.095
     - not routed
     - 5,343,303
   * - ``place_port_regions``, with regions, without aim
     - first repair after global placement
     - +0.754
     - 0.0
     - not timed
     - 0.095
     - not routed
     - 5,343,303
   * - ``place_port_regions``, RTL after the reset rework (aim)
     - first repair after global placement
     - -0.179
     - -9.0
     - -0.824
     - 0.099
     - not routed
     - 5,340,852
   * - ``place_port_regions``, RTL after the reset rework, without aim
     - first repair after global placement
     - +0.855
     - 0.0
     - not timed
     - 0.099
     - not routed
     - 5,340,852
   * - ``place_port_regions``, RTL with the later sequencer change (aim)
     - first repair after global placement
     - -0.157
     - -5.5
     - -0.823
     - 0.100
     - not routed
     - 5,337,626
   * - ``place_port_regions``, RTL with the later sequencer change, without aim
     - first repair after global placement
     - +1.288
     - 0.0
     - not timed
     - 0.100
     - not routed
     - 5,337,626
   * - ``place_two_lanes`` (aim)
     - first repair after global placement
     - -0.138
     - -1.371
     - -0.823
     - 0.099
     - not routed
     - 5,183,692
   * - ``place_scan`` (aim)
     - first repair after global placement
     - -4.386
     - -570.677
     - -0.741
     - 0.097
     - not routed
     - 5,322,192
   * - ``place_scan``, ``clk`` to ``pcm_clk`` bounded in a scratch SDC (aim)
     - first repair after global placement
     - -0.305
     - -85.632
     - -0.748
     - 0.099
     - not routed
     - 5,321,385
   * - ``cts_first``, tree cells kept, registers not moved
     - clock tree and its repair; global route stopped in pin access
     - -4.735
     - -1,444.5
     - -5.373
     - not routed
     - not routed
     - standard cells 1,068,125
   * - ``cts_channels``, clock tree with the channel limits out of legalization
     - clock tree and its repair, propagated clocks
     - +0.653
     - 0.0
     - +0.100
     - 0.090
     - not routed
     - 5,323,927
   * - ``grt_first``, turned strips on the Metal2 tracks
     - global route failed, 259,659 tracks of first overflow
     - -0.301 (placement)
     - -86.7 (placement)
     - -0.749 (placement)
     - not routed
     - not routed
     - 5,323,105
   * - ``grt_channels``, bank pin registers at their pins
     - global route, 6 tracks of overflow
     - +0.976
     - 0.0
     - +0.100
     - 6 tracks
     - not routed
     - 5,341,164 (placement)
   * - ``signoff_first``, layout of ``3dc5909``
     - GDS without seal ring and fill, sign-off stopped in DRC
     - -4.753 (sign-off, one scan hop)
     - -6.865
     - met
     - 6 tracks
     - 0 router violations
     - 5,332,456
   * - ``signoff_full``, layout of ``b3855a1``
     - sealed and filled GDS, sign-off stopped for memory after ir
     - +1.219 (sign-off, func slow)
     - 0.0
     - +0.058 (fast)
     - 26 tracks
     - 0 router violations
     - 5,332,077
   * - ``signoff_decap``, layout of ``48f882a``, decap cells and supply pins on every pad
     - sealed and filled GDS with decap, whole sign-off with the decks
     - +1.232 (sign-off, func slow)
     - 0.0
     - +0.065 (fast)
     - 26 tracks
     - 0 router violations
     - 5,332,083
   * - ``mutants_pcm_release``, bench of ``22ffe95``
     - sign-off function checks alone
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``clock_insertion``, SPI test clock input out of the tree's balance
     - detailed route, own extraction (no sign-off)
     - +1.020 (flow constraints, slow)
     - 0.0
     - +0.051 (fast)
     - 13 tracks
     - 0 router violations
     - not read
   * - ``signoff_clock``, layout of ``3ee0ae9``, straight clock trunk
     - sealed and filled GDS with decap, whole sign-off, verdict OPEN (mutants)
     - +1.150 (sign-off, func slow)
     - 0.0
     - +0.059 (fast)
     - 14 tracks
     - 0 router violations
     - 5,328,917
   * - ``mutants_two_term``, the loop with the two-term detector
     - function checks only (mutants)
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``signoff_two_term``, RTL of ``00bf1ee``, layout of ``4c07be6``
     - sealed and filled GDS with decap, whole sign-off, verdict FAIL (routing,
       drc), OPEN (mutants)
     - +0.900 (sign-off, shift slow; func slow +1.135)
     - 0.0
     - +0.079 (fast)
     - 18 tracks
     - 0 router violations; 1 by the sign-off's routing check
     - 5,341,171
   * - ``signoff_eco``, layout of ``39921a2`` (routing ECO, third fill pass)
     - sealed and filled GDS with decap, whole sign-off, verdict OPEN (mutants)
     - +0.900 (sign-off, shift slow; func slow +1.135)
     - 0.0
     - +0.079 (fast)
     - 18 tracks
     - 0 router violations, routing check passed
     - 5,341,171
   * - ``mutants_patience``, the survivors' proofs at ``patience`` 2 and 10
     - function checks only (mutants)
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``signoff_fraction``, RTL of ``b82a4f6`` (fraction bits on ``freq``)
     - sealed and filled GDS with decap, whole sign-off, verdict OPEN (mutants);
       clock report missed the slow insertion delay (3.757 ns)
     - +1.088 (sign-off, func slow; shift slow +1.387)
     - 0.0
     - +0.069 (fast)
     - 11 tracks
     - 0 router violations, routing check passed
     - 5,350,339
   * - ``mutants_pcm_probe``, the survivors at the cases' own and ten faster PCM
       clocks (no output changed; slots dropped from 38.5 MHz with one call)
     - simulation of the sign-off's mutated netlist and the RTL
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``signoff_skew``, commit ``2d3f8b7`` (skew bound 0.5 ns)
     - sealed and filled GDS with decap, whole sign-off, verdict OPEN (mutants);
       every project script passed, the clock report included
     - +1.222 (sign-off, func slow; shift slow +1.886)
     - 0.0
     - +0.071 (fast)
     - 22 tracks
     - 0 router violations, routing check passed
     - 5,343,896
   * - ``release_1.1``, commit ``ffcec8a`` (the layout of ``signoff_skew``
       with the hand-off views written from it; sources as signed)
     - release packed, verdict OPEN (mutants)
     - as ``signoff_skew``
     - as ``signoff_skew``
     - as ``signoff_skew``
     - as ``signoff_skew``
     - as ``signoff_skew``
     - as ``signoff_skew``
   * - ``capture_sim_skew``, commit ``a51e824`` on the layout of
       ``signoff_skew`` (16 random patterns captured and shifted out)
     - scan capture simulation of the final netlist: passed, 121,360 values as
       computed, no register unclocked in test mode
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - as ``signoff_skew``
   * - ``antenna_strict_skew``, the kit's antenna deck, strict on diodes, on
       the GDS of ``signoff_skew``
     - antenna check of the sealed GDS: no marker in 31 rules (3 h 51 min)
     - not timed
     - not timed
     - not timed
     - none
     - no antenna marker
     - as ``signoff_skew``
   * - ``random_start``, the testbench on the RTL from eight random start
       states
     - RTL simulation: 88 of 88 runs passed; 44 failed with ``spi_cs_n``
       high from time 0
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``signoff_repeat``, ``make signoff`` from a clean checkout of
       ``b77701c`` on a new machine
     - sealed and filled GDS, SIGNOFF OPEN on mutants alone (25 of 30), every
       project script passed, the capture simulation among them; figures and
       hand-off views equal those of ``signoff_skew``
     - +1.222 (sign-off, func slow; shift slow +1.886)
     - 0.0
     - +0.071 (fast)
     - as ``signoff_skew``
     - 0 router violations, routing check passed
     - as ``signoff_skew``
   * - ``fault_coverage_repeat``, the netlist of ``signoff_repeat``, all
       123,516 output stuck-at faults, 32 random capture patterns
     - fault coverage estimate: 78.23% (75.66% by capture alone)
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - as ``signoff_repeat``
   * - ``close_sync``, frame syncs during the activations and the window
       access of a frame end, RTL before and after the sequencer's mend
     - RTL simulation: failed before the mend (63 failures at two lanes, 60
       at four), passed after it at two, three and four lanes
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``late_start_probe``, frame syncs held behind the activations of a
       frame end, call 0's and call 1's records against the work left
     - RTL simulation: call 0's records change from 207 cycles of work left
       at two lanes and 279 at four, call 1's from 66.5 and 297.5
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``signoff_close``, ``make signoff`` from a clean checkout of
       ``e7a425c`` (the frame sync mend)
     - sealed and filled GDS, SIGNOFF OPEN on mutants alone (25 of 30), every
       project script passed; release 1.2
     - +1.264 (sign-off, func slow; shift slow +1.939)
     - 0.0
     - +0.069 (fast)
     - 23 tracks
     - 0 router violations, routing check passed
     - 5,342,559
   * - ``fault_coverage_close``, the netlist of ``signoff_close``, all
       123,224 output stuck-at faults, 32 random capture patterns
     - fault coverage estimate: 78.11% (75.44% by capture alone)
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - as ``signoff_close``
   * - ``release_1.2``, commit ``905c635`` (the layout of ``signoff_close``
       with the hand-off views written from it; sources as signed)
     - release packed, verdict OPEN (mutants)
     - as ``signoff_close``
     - as ``signoff_close``
     - as ``signoff_close``
     - as ``signoff_close``
     - as ``signoff_close``
     - as ``signoff_close``
   * - ``pcm_probe``, frame sync latency, frame lengths and PCM queue drops
       at the cases' own clocks and at 2 to 6 ``clk`` cycles a bit, RTL of
       ``d72930f`` at two, three and four lanes
     - RTL simulation: every frame's count as the interface gives it; syncs
       reach an idle core 4.0 to 5.0 cycles after their edge; at four lanes
       call 63 alone drops slots at 2 cycles a bit and not at 2.45, the eight
       calls of ``lanes_any`` at 4 and not at 5 or 6
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``antenna_strict_close``, the kit's antenna deck, strict on diodes, on
       the GDS of ``signoff_close`` (release 1.2)
     - antenna check of the sealed GDS: no marker in 31 rules (3 h 26 min)
     - not timed
     - not timed
     - not timed
     - none
     - no antenna marker
     - as ``signoff_close``
   * - ``late_start_mend``, the late frame start probe on the RTL of
       ``20d94eb`` (the sample mend) at two and four lanes
     - RTL simulation: call 0's and call 1's records equal the on-time
       reference up to 410 cycles of work left, the most the settings reach
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``late_frame``, the bench's late frames, which start late behind
       activations on the idle core and at a frame end (a run of their own,
       then part of ``close_sync``), RTL before and after the sample mend
     - RTL simulation: failed before the mend (20, 19 and 15 failures at two,
       three and four lanes), passed after it at all three
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
   * - ``trial_sample_mend``, the layout of ``20d94eb`` built from its
       netlist to the sealed GDS, with the sign-off's routing and slack
       checks alone
     - sealed and filled GDS; the router left one Metal2 spacing fault, which
       the routing ECO's new list mends; routing 6 of 6, slack 39 of 39
     - +1.292 (sign-off, func slow)
     - 0.0
     - +0.045
     - not read
     - 1 router violation before the ECO, 0 after; routing check passed
     - not read
   * - ``signoff_late``, ``make signoff`` from a clean checkout of
       ``ac39edf`` (the sample mend; a first attempt at ``b7297c7`` stopped
       on the design check's limit of 12 bench runs)
     - sealed and filled GDS, SIGNOFF OPEN on mutants alone (25 of 30), every
       project script passed; release 1.3
     - +1.292 (sign-off, func slow; shift slow +1.438)
     - 0.0
     - +0.045 (fast)
     - 43 tracks
     - 0 router violations after the routing ECO (1 before), routing check
       passed
     - 5,344,548
   * - ``release_1.3``, commit ``6444a39`` (the layout of ``signoff_late``
       with the hand-off views written from it; sources as signed)
     - release packed, verdict OPEN (mutants)
     - as ``signoff_late``
     - as ``signoff_late``
     - as ``signoff_late``
     - as ``signoff_late``
     - as ``signoff_late``
     - as ``signoff_late``
   * - ``fault_coverage_late``, the netlist of ``signoff_late``, all
       123,962 output stuck-at faults, 32 random capture patterns
     - fault coverage estimate: 76.71% (74.02% by capture alone)
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - as ``signoff_late``
