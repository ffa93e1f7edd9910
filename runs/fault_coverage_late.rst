fault_coverage_late: stuck-at coverage on the layout of release 1.3
===================================================================

``make fault-coverage`` and ``make fault-coverage-selftest`` with the build
folder of run ``signoff_late`` (netlist written from its ``6_final.odb``:
8,117 registers, 16 clock gates, 640 SRAM outputs taken as unknown), with the
settings of ``fault_coverage_close``: all 123,962 faults of the list, 32
random patterns, seed 1, 50 faults also evaluated in full. The fault
simulation took 227 s. The self-test passed.

The judgement's last line::

  FAULTS PASS: 123962 faults, 32 patterns, coverage 76.71%, 91762 by capture, 3328 by shift only, 28872 not detected

.. list-table::
   :header-rows: 1

   * - Patterns
     - By capture
     - By capture or shift
   * - 1
     - 30.92%
     - 40.09%
   * - 4
     - 56.57%
     - 61.10%
   * - 16
     - 70.21%
     - 73.09%
   * - 32
     - 74.02%
     - 76.71%

The faults not detected::

  UNDETECTED 12751: blocked before the registers in every pattern
  UNDETECTED 8476: reaches no register, only SRAM inputs
  UNDETECTED 4063: holds its stuck value in every pattern
  UNDETECTED 2319: follows the held input scan_en, stuck at its value in capture
  UNDETECTED 871: tie cell, stuck at its own value
  UNDETECTED 305: reaches registers only as unknown values
  UNDETECTED 39: follows the held input test_mode, stuck at its value in capture
  UNDETECTED 33: follows the held input rst_n, stuck at its value in capture
  UNDETECTED 10: reaches no register, only output pads
  UNDETECTED 3: follows the held input pcm_clk, stuck at its value in capture
  UNDETECTED 2: follows the held input spi_sck, stuck at its value in capture

The figure is 1.40 points below that of ``fault_coverage_close`` on the
layout of release 1.2, whose list had 738 fewer faults. Most of the
difference is in faults blocked before the registers (1,286 more) and faults
that follow ``scan_en`` (319 more). The RTL change adds a few dozen cells, so
most of it comes from the netlist that synthesis, placement and repair made
this time; the faults were not compared net by net. It is an estimate of
random patterns, not a pattern set, as before.
