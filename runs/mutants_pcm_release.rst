mutants_pcm_release: the PCM port's release from reset
======================================================

The sign-off function checks (``--only lock,design,bench,coverage,mutants``,
four jobs) were run on the bench of ``22ffe95``. The ``rst_n`` run now ends
with two resets at 2.048 MHz whose frame syncs are sampled at the second and
third ``pcm_clk`` edge after the release, and ``STATUS`` must count no core
frame after the first and one after the second (``tb/README.rst``, PCM port
release). The interface now states that release latency (*Laoag-DP
interface*, Reset and start-up).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``signoff_full``)
     - After
   * - all-module mutants caught (bar 26)
     - 23 of 30
     - 24 of 30
   * - control mutants caught (bar 14)
     - 15 of 20
     - 15 of 20
   * - lines / branches covered
     - 96.4% / 93.1%
     - 96.44% / 93.07%
   * - bench, all ten runs
     - every run BENCH PASS
     - every run BENCH PASS, 19.4 s together

The new check catches the mutant that leaves the first stage of the
``pcm_clk`` reset synchronizer unreset. It was seen to fail on that mutant,
and on a copy of the bench that expected the release one edge early. The
same figures came from CI on ``22ffe95``.

The all-module bar stays unmet. Of the six survivors, one sits in the
phase-roll loop, which the specification keeps at zero, and five change
nothing that the specification defines at the pins (``tb/README.rst``,
Mutants). The ``rst_n`` run was run in the simulator of the tools page as
well; the other nine runs were not run there again.
