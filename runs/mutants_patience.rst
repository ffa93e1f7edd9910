mutants_patience: the survivors' proofs with more patience
==========================================================

The five all-module survivors of ``mutants_two_term`` change no output at the
pins (*Top-level testbench*, Mutants), so no test can catch them, and the bar
of 26 of 30 is met only if the sign-off's own proofs settle one of them and a
new mutant takes its place. Those proofs stop at a time limit, and
``patience`` multiplies the sign-off's time-outs, so we ran the mutants check
twice on the RTL and bench of ``610f24f`` (unchanged since ``00bf1ee``), with four
jobs, on a new machine of the same kind:

.. list-table::
   :header-rows: 1

   * - Run
     - ``patience``
     - Time
     - All modules (bar 26)
     - Control (bar 14)
   * - ``mutants_patience`` a
     - 2 (the configuration's)
     - 400 s
     - 25 of 30
     - 17 of 20
   * - ``mutants_patience`` b
     - 10 (a scratch copy of the configuration)
     - 411 s
     - 25 of 30
     - 17 of 20

Both runs drew the same 50 mutants and gave each the same verdict, with the
same eight survivors (14, 16, 19, 21 and 22 over all modules, 91, 94 and 103
in control logic). Only the run that caught a mutant first changed, since the
runs finish in a different order.

The proofs did not get longer. In both runs each survivor's equivalence
proof ran under a CPU limit of 20 s and its spread analysis (whether the
change stays on a RAM's pins while idle) under 19 s, as the logs' command
lines show::

   prlimit --cpu=20 --core=0 yosys-abc -c '... dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   prlimit --cpu=19 --core=0 yosys-abc -c '... pdr'

So ``patience`` does not reach these limits, and the project has no other
setting for them. Where each proof stood at its limit:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Equivalence proof
     - Spread analysis
   * - 14, delay-line macro enable stuck at 1
     - not equivalent at the macro's pins
     - undecided, PDR at frame 18
   * - 16, host FIFO entry 0 clock enable stuck at 1
     - undecided
     - undecided, PDR at frame 49
   * - 19, call-state macro write enable stuck at 1
     - not equivalent at the macro's pins
     - a trace at frame 96 (a read becomes a write with an all-zero mask,
       which is not one of the changes that the analysis sets aside)
   * - 21, spill read for newer halves too
     - undecided (8 frames in run a)
     - undecided, PDR at frame 14
   * - 22, equalizer phase never reset
     - undecided (8 frames in run a)
     - undecided, PDR at frame 12

This is the third attempt at the bar, after the added checks of earlier runs
and the ``roll`` run (``mutants_two_term``). The mutants' runs start from a
random state (``+verilator+rand+reset+1``), and we went through the five
survivors again with that start in mind: activation still sets a call's
``eq_phase`` before any use (22), every read still carries an all-zero mask
(19), the delay line's extra reads still reach only the read-data register
in cycles that no user samples (14), the FIFO still never holds two records
(16), and the extra spill read still only moves a sample write within a round
in which the core stays busy (21). The row stays in ``signoff/pending`` at
25 of 30. The scratch configuration was deleted after the run.
