random_start: the testbench on the RTL from random start states
===============================================================

``make random-start`` (``tests/lanes.sh --random-starts 8 2 all``) built the
bench with the sign-off's Verilator options and ran each of the 11 runs of
``design.json`` from eight random start states (``+verilator+rand+reset+2``,
seeds 1 to 8): 88 runs, each with a time-out of 300 s. The sign-off starts
its RTL runs from zeros, so a fault that only a random start shows stays out
of its bench check.

Two benches were run, at the commit that brings the target:

.. list-table::
   :header-rows: 1

   * - Bench
     - Passed
     - Failed
   * - ``spi_cs_n`` high from time 0 (the bench before that commit)
     - 44
     - 44
   * - ``spi_cs_n`` low at time 0 and raised 1 ns later
     - 88
     - 0

With ``spi_cs_n`` high from time 0, seeds 2, 4, 6 and 8 failed in every run,
the same way in each::

  seed 2: [29.000 ns] Assertion failed in laoag_dp_tb.miso_idle: spi_miso high while spi_cs_n is high
  seed 4: BENCH FAIL ... SPI read 0x00 (48 edges): MISO 6270505500000000, expected 0080000000000000
  seed 6: BENCH FAIL ... SPI read 0x00 (48 edges): MISO 726a65bb00000000, expected 0080000000000000
  seed 8: BENCH FAIL ... SPI read 0x00 (48 edges): MISO 378d7dce00000000, expected 0080000000000000

and ``spi_read`` hung until the time-out at seeds 4, 6 and 8.

Diagnosis: the SPI frame registers are cleared by ``frame_rst_n``, which is
low while ``spi_cs_n`` is high (the SPI port's RTL, ``rtl/spi_port.sv``). With
``spi_cs_n`` high from time 0 that reset never falls in the simulator, so the
registers keep their random start until the first frame: a random output
register drives ``spi_miso`` and a random frame count misaligns the first
read. In silicon the clear acts on the level, so the registers are cleared
while ``spi_cs_n`` is high. The bench's SPI master now starts ``spi_cs_n`` low
and raises it 1 ns later, as the bench already did for ``rst_n``; the RTL is
unchanged.

The failing bench is the check's bad input: ``tests/lanes.sh`` counts 44
failures on it, with the first problem of each run printed, and exits with an
error.
