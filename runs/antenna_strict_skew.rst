antenna_strict_skew: the kit's antenna deck, strict on diodes, on the GDS of run signoff_skew
================================================================================================

The sealed and filled GDS of run ``signoff_skew`` (commit ``2d3f8b7``, the GDS
of release 1.1, SHA-256 ``5b3404d2...``) was checked with the kit's KLayout
antenna deck, changed in a copy as ``flow/antenna.mk`` changes it: a
protection diode counts for a layer's ratio only where that layer or one below
joins it to the gate, and every ratio is held to the limit without a diode.
The deck was run by hand with the commands of ``make antenna-strict`` (at
eight threads rather than four, which changes only its tiled steps; its net
evaluation ran on one thread), and the report was then judged by
``scripts/antenna_summary.py``.

Why: the sign-off's antenna check reads the technology LEF's rules, and it
notes that the pads' LEF gives no gate area for their inputs
(``bondpad_70x70``, ``sg13g2_IOPadOut30mA``), so the nets into the 18 output
pads are not checked there. The deck reads the GDS flat, with every gate,
those inside the pad cells included (44,128,002 GatPoly shapes, 310
recognised diode shapes).

Result::

  ANTENNA PASS: no marker in the 31 rules of the report

No marker in any of the 31 rules (Ant.a, Ant.c, Ant.b and Ant.e for Metal1 to
TopMetal2, Ant.d and Ant.f for Via1 to TopVia2, Ant.g, Ant.h, Ant.i). The
run took 3 h 51 min wall clock, at most 7.9 GB, exit status 0; most of it
went to the net evaluation of each layer (8 to 22 minutes a layer, the upper
layers slowest).

``make antenna-strict-selftest`` on that report refused a report with one
marker added, a report lacking one rule, a log that stops before the last
rule and a deck status of 1, and the report as written showed none of those
messages.

Not done: the check was not run inside ``make signoff`` (too slow), and the
kit's unchanged antenna deck was not run.
