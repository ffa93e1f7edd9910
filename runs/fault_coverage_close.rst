fault_coverage_close: stuck-at coverage on the layout of release 1.2
====================================================================

``make fault-coverage`` and ``make fault-coverage-selftest`` with the build
folder of run ``signoff_close`` (netlist written from its ``6_final.odb``:
8,101 registers, 16 clock gates, 640 SRAM outputs taken as unknown), with the
settings of ``fault_coverage_repeat``: all 123,224 faults of the list, 32
random patterns, seed 1, 50 faults also evaluated in full. The fault
simulation took 252 s. The self-test passed in 54 s.

The judgement's last line::

  FAULTS PASS: 123224 faults, 32 patterns, coverage 78.11%, 92966 by capture, 3286 by shift only, 26972 not detected

.. list-table::
   :header-rows: 1

   * - Patterns
     - By capture
     - By capture or shift
   * - 1
     - 30.70%
     - 40.01%
   * - 4
     - 56.37%
     - 61.17%
   * - 16
     - 71.80%
     - 74.70%
   * - 32
     - 75.44%
     - 78.11%

The faults not detected::

  UNDETECTED 11465: blocked before the registers in every pattern
  UNDETECTED 8330: reaches no register, only SRAM inputs
  UNDETECTED 3834: holds its stuck value in every pattern
  UNDETECTED 2000: follows the held input scan_en, stuck at its value in capture
  UNDETECTED 910: tie cell, stuck at its own value
  UNDETECTED 362: reaches registers only as unknown values
  UNDETECTED 34: follows the held input rst_n, stuck at its value in capture
  UNDETECTED 28: follows the held input test_mode, stuck at its value in capture
  UNDETECTED 4: reaches no register, only output pads
  UNDETECTED 3: follows the held input pcm_clk, stuck at its value in capture
  UNDETECTED 2: follows the held input spi_sck, stuck at its value in capture

The figure is 0.12 points below that of ``fault_coverage_repeat`` on the
layout of release 1.1, whose list had 292 more faults. It is an estimate of
random patterns, not a pattern set, as before.
