fault_coverage_repeat: stuck-at coverage of random capture patterns
====================================================================

``make fault-coverage`` and ``make fault-coverage-selftest`` with the build
folder of run ``signoff_repeat`` (netlist written from its ``6_final.odb``:
8,101 registers, 16 clock gates, 640 SRAM outputs taken as unknown). All
123,516 faults of the list (both stuck values on 61,758 nets driven by a cell
output) under 32 random patterns, seed 1, and 50 of them also evaluated in
full. It ran twice, with the same figures, in 207 and 239 s (the fault
simulation 190 and 219 s); on the clock-tree netlist the whole list peaked at
211 MB.

The judgement's last line::

  FAULTS PASS: 123516 faults, 32 patterns, coverage 78.23%, 93450 by capture, 3177 by shift only, 26889 not detected

.. list-table::
   :header-rows: 1

   * - Patterns
     - By capture
     - By capture or shift
   * - 1
     - 31.18%
     - 40.41%
   * - 2
     - 44.50%
     - 51.34%
   * - 4
     - 56.74%
     - 61.44%
   * - 8
     - 65.79%
     - 69.17%
   * - 16
     - 72.19%
     - 74.99%
   * - 32
     - 75.66%
     - 78.23%

The faults not detected::

  UNDETECTED 11120: blocked before the registers in every pattern
  UNDETECTED 8210: reaches no register, only SRAM inputs
  UNDETECTED 4101: holds its stuck value in every pattern
  UNDETECTED 2197: follows the held input scan_en, stuck at its value in capture
  UNDETECTED 872: tie cell, stuck at its own value
  UNDETECTED 288: reaches registers only as unknown values
  UNDETECTED 45: follows the held input test_mode, stuck at its value in capture
  UNDETECTED 43: follows the held input rst_n, stuck at its value in capture
  UNDETECTED 8: reaches no register, only output pads
  UNDETECTED 3: follows the held input pcm_clk, stuck at its value in capture
  UNDETECTED 2: follows the held input spi_sck, stuck at its value in capture

The coverage still rises by 3.5 points from 16 to 32 patterns, so more random
patterns would find more; the faults behind SRAM inputs and the held test
inputs need a pattern set that writes and reads the SRAMs and a shift-mode
count, which this estimate does not make. On the clock-tree netlist of the
same build, a sample of 2,000 faults gave 78.55% (95% interval 76.70% to
80.29%) and the whole list 78.55%.

Checks of the estimate: the 50 faults evaluated in full agreed with the
cone evaluation in all 406 fault-patterns. The self-test passed: both faults
on the buffer that feeds ``u_core.gen_lane[0].u_lane.flight_bank[1][1]`` from
``fetch_word[1]`` were detected, and both on a buffer added to a copy of the
netlist, driving nothing, were not. While the script was written, the
self-test failed on two spoiled copies of it (detection turned off, every
fault taken as detected), and ``--check-full 300`` failed on a copy whose cone
evaluation ignored reset pins; those copies were not kept.

Not done: faults on cell inputs, fault collapsing, observation at the chip
outputs, transition faults, and any generated pattern set.
