mutants_two_term: mutants after the phase-roll loop starts
==========================================================

The sign-off's mutants check (``--only mutants``, four jobs, 447 s) was run on
the RTL and bench of commit ``00bf1ee``: the echo stage with the two-term
detector of the phase-roll loop, and the bench with the ``roll`` run
(*Top-level testbench*, Runs). It ran from the working tree before that commit
was made, with the same RTL, bench and cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff_clock``)
     - After
   * - all-module mutants caught (bar 26)
     - 24 of 30
     - 25 of 30
   * - control mutants caught (bar 14)
     - 15 of 20
     - 17 of 20, one more proved equivalent and replaced
   * - runs that catch a mutant first
     - not recorded
     - ``lanes_any`` 29, ``roll`` 4, ``cs_framing`` 3, ``reuse`` 3,
       ``rst_n`` 2, ``eq_single`` 1

The draw moved in part, since it comes from each expression's text and the
echo stage and call sequencer changed. The ``roll`` run is the first to fail
on four mutants: bit 13 of the frequency result stuck at 0, ``loop_k2``
never taken, a case of the sequencer's evicted-sample logic inverted, and
lane 1 taking a spill sample in every emit.

The all-module bar stays unmet by one. The five survivors of that draw (14,
16, 19, 21, 22) are those of ``signoff_clock`` that change no output at the
pins: two SRAM pin changes with no effect on the data, a clock enable whose
extra loads no output reads, a spill read that only moves a sample write, and
a reset of a flag that activation sets (*Top-level testbench*, Mutants). The
sign-off's proof of each ran into its time limit undecided. No test was found
that catches one, so the mutants row stays in the pending list with this
figure.
