antenna_strict_close: the kit's antenna deck, strict on diodes, on the GDS of release 1.2
=========================================================================================

The sealed and filled GDS of run ``signoff_close`` (commit ``e7a425c``, the
GDS of release 1.2, SHA-256 ``9097dfcc...``, the same file as
``laoag_dp.gds`` of ``runs/release_1.2.rst``) was checked with the kit's
KLayout antenna deck, changed in a copy as ``flow/antenna.mk`` changes it: a
protection diode counts for a layer's ratio only where that layer or one below
joins it to the gate, and every ratio is held to the limit without a diode.
The deck was run by hand with the commands of ``make antenna-strict``, at its
four threads, in a build folder of its own, and the report was then judged by
``scripts/antenna_summary.py``. ``flow/antenna.mk`` and the script are the same
in ``905c635`` (the checkout that holds the layout) and in ``e794da6``.

Why: the sign-off's antenna check reads the technology LEF's rules, and the
pads' LEF gives no gate area for their inputs, so the nets into the 18 output
pads are not checked there. The deck reads the GDS flat, with every gate, those
inside the pad cells included (44,127,029 GatPoly and 55,259,377 Activ shapes,
318 recognised diode shapes).

Result::

  ANTENNA PASS: no marker in the 31 rules of the report

No marker in any of the 31 rules (Ant.a, Ant.c, Ant.b and Ant.e for Metal1 to
TopMetal2, Ant.d and Ant.f for Via1 to TopVia2, Ant.g, Ant.h, Ant.i). The
run took 3 h 26 min wall clock (05:53 to 09:19 UTC), at most 8,261,496 kB
resident, exit status 0; the net evaluation of each layer took 8 to 21
minutes.

``make antenna-strict-selftest ANTENNA_DIR=...`` on that report refused a
report with one marker added, a report lacking one rule, a log that stops
before the last rule and a deck status of 1, and the report as written showed
none of those messages.

Not done: the check is not part of ``make signoff`` (too slow), and the kit's
unchanged antenna deck was not run.
