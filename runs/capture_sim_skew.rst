capture_sim_skew: scan capture simulation of the layout of run signoff_skew
============================================================================

``make capture-sim`` and ``make capture-sim-selftest`` at commit ``a51e824``,
with the build folder of run ``signoff_skew`` (a clean checkout of
``2d3f8b7``; the design's sources are unchanged since). The netlist was
written from that run's ``6_final.odb``: 8,101 registers on five chains of
1,620 to 1,621, 16 clock gates, 10 SRAM macros. The target took 16 s, the
simulation 7 s.

The judgement's last line::

  CAPTURE PASS: 16 patterns, 121360 register values compared, 8256 unknown in the model, 0 differ, 0 faults

.. list-table:: Over the 16 patterns (seed 1)
   :header-rows: 1

   * - Figure
     - Least
     - Most
   * - registers that take the rising ``clk`` edge
     - 7,134
     - 7,956
   * - registers that take the falling edge (the SPI output register)
     - 1
     - 1
   * - registers held by a closed clock gate
     - 144
     - 966
   * - registers that no ``clk`` edge reaches
     - 0
     - 0
   * - registers whose value the capture changes
     - 1,433
     - 2,269
   * - values compared
     - 7,461
     - 7,717
   * - values that follow from the SRAMs' outputs (not compared)
     - 384
     - 640
   * - values that differ
     - 0
     - 0

Self-test::

  capture-sim-selftest: mux: caught, 80 x '^UNCLOCKED pattern [0-9]+ u_core.u_pcm'
  capture-sim-selftest: invert: caught, 16 x '^MISMATCH pattern [0-9]+ chain [0-9]+ position [0-9]+ u_core.u_regs.bus_rdata.0.'
  capture-sim-selftest: both faults were caught

With the PCM clock mux's select tied low, 111 PCM registers were unclocked in
each pattern and the chains through them stopped shifting (8,071 values
differ); with the data of ``u_core.u_regs.bus_rdata[0]`` inverted in the
simulated netlist only, that register differed in all 16 patterns.

What the run does not show: the netlist's function (the simulation and the
check read the same netlist; the sign-off's equivalence check compares it
with the RTL), cell timing, and fault coverage (random patterns, no pattern
generation).
