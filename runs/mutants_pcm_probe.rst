mutants_pcm_probe: the survivors at faster PCM clocks
====================================================

The five all-module survivors of the sign-off's mutants draw (14, 16, 19, 21
and 22; *Top-level testbench*, Mutants) were each argued to change no output
at the pins. Mutant 21's argument rested on a PCM sample write that the extra
spill read moves by a cycle or two, and on the PCM port's queue never being
full when that happens. The cases run at the PCM clock that the case generator
chose for them, which keeps every call's samples behind its finishing, so the
bench never tried a clock at which the queue fills. This run tried them.

What ran
--------

``tests/mutant_probe/run.sh`` (``make mutant-probe MUTANT=N``), on the
mutants folder of the whole sign-off ``signoff_fraction`` (RTL of
``b82a4f6``, which is still the RTL), with four jobs, once for each of the
mutants 2, 14, 16, 19, 21 and 22. It copies the bench, applies
``tests/mutant_probe/bench.patch`` (a ``+pcm_half`` override of the case's
PCM half period, a dump of every change of ``host_valid``, ``host_sync`` and
``host_data`` with its ``clk`` cycle, and counters under ``PROBE``), and
builds it with the sign-off's simulator options twice: on the sign-off's
mutated netlist, where ``+signoff_mutant=N`` turns one mutant on, and on the
RTL with the counters. Each of the eight cases of the bench (``eq_single``,
``eq_neighbours``, ``roll``, ``reuse``, ``lanes_any``, ``bulk480``,
``window``, ``workload``) ran at its own PCM clock and at half periods of 40,
30, 25, 20, 16, 13, 11, 9, 7 and 6 ns (12.5 to 83 MHz), 88 runs, each without
the mutant, with it, and on the RTL. Every run printed its ``END`` line, and
the host output dumps of the netlist without mutants and of the RTL were the
same in all 88 runs of mutant 21's probe.

Mutant 2 (bit 13 of the frequency result stuck at 0), which the ``roll`` run
catches, is the probe's own check on a bad input: its host outputs changed in
51 of the 88 runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs with host outputs changed
     - Bench logs changed
   * - 2 (caught by ``roll``)
     - 51 of 88
     - 42 of 88
   * - 14, delay-line macro enable stuck at 1
     - 0 of 88
     - 0 of 88
   * - 16, host FIFO entry 0 clock enable stuck at 1
     - 0 of 88
     - 0 of 88
   * - 19, call-state macro write enable stuck at 1
     - 0 of 88
     - 0 of 88
   * - 21, spill read for newer halves too
     - 0 of 88
     - 0 of 88
   * - 22, equalizer phase never reset
     - 0 of 88
     - 0 of 88

The bench logs were compared without the simulator's closing report; they
print the first 20 failures of a run, with the values that the SPI reads
returned. At their own PCM clocks all eight cases passed with and without each
survivor; 71 of the 88 runs fail without any mutant, since at a faster clock
than the generator's the records and reads are no longer the model's.

Mutant 21's extra read took the call-state port from a sample write (a cycle
in which the RTL run wrote a sample pair at a round's cycle 60 with a newer
equalizer half in the round) 626 times, in 33 of the 88 runs, among them 13
times in the ``roll`` case at its own clock and once in ``workload``. In 45
runs the PCM queue dropped slots, 23 of them runs with such cycles. No run's
output changed. The change that the argument leaves open needs a pair forced
out after its 96-cycle hold in just that cycle, with the queue full and a
slot landing in the next two cycles; none of these runs met it, and it can
only arise at a clock where the chip already drops slots.

What the probe found in the design
----------------------------------

At PCM clocks above the generator's choice the chip leaves the model, as the
design specification says for samples that overtake their call, and beyond
that its PCM queue drops slots. With one call active (``eq_single``) the
records differ from 25 MHz (20 ns) and slots are dropped from 38.5 MHz (13 ns),
where the frame is about 580 ``clk`` cycles against a core frame of about
250. The interface's allowance for a faster PCM clock in a bench ("as long as
each frame is longer than the core's frame") was too loose. *Laoag-DP
interface*, frame timing, now also asks that each call's samples land after
its finishing, as the generator checks, and states that a frame that lost a
slot is not reported and sets no status bit. At 2.048 MHz slots are 342
cycles apart and neither can happen.

Outcome
-------

No survivor changed an output, so no new check came of it, and the mutants
row stays in ``signoff/pending`` at 25 of 30. This was the fourth attempt at
that bar, after the added checks, the ``roll`` run and longer proofs.
