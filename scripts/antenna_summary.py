"""Counts the markers of the strict antenna deck's report and judges them.

    python3 scripts/antenna_summary.py --report antenna.lyrdb --log antenna.log --status N

The deck writes one category for each of its rules (Ant.a to Ant.i, the metal
and via rules once for each layer). The summary prints the markers of each
category that has any and fails on a deck that ended with a non-zero status
(--status) or whose log does not reach its last rule, on a report that cannot
be read, on a report with fewer categories than the
deck's rules, and on any marker.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (rule, metal) for rule in "be" for metal in METALS]
         + ["Ant.%s_%s" % (rule, via) for rule in "df" for via in VIAS])
LOG_END = re.compile(r"Executing rule Ant\.i\b")


def fail(message):
    print("ANTENNA FAIL: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int, help="the deck's exit status")
    args = parser.parse_args()

    if args.status != 0:
        fail("the deck ended with status %d, see %s" % (args.status, args.log))

    try:
        with open(args.log, errors="replace") as source:
            log = source.read()
    except OSError as error:
        fail("cannot read the deck's log: %s" % error)
    if not LOG_END.search(log):
        fail("the deck's log %s does not reach its last rule, Ant.i" % args.log)
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read the report %s: %s" % (args.report, error))

    categories = [name.text.strip() for name in root.iterfind("./categories/category/name")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail("the report lacks %d of the deck's %d rules, such as %s" % (len(missing), len(RULES), missing[0]))
    counts = {}
    examples = {}
    for item in root.iterfind("./items/item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in categories:
            fail("a marker of unknown category '%s'" % category)
        counts[category] = counts.get(category, 0) + 1
        if category not in examples:
            values = [value.text or "" for value in item.iterfind("./values/value")]
            examples[category] = "; ".join(value[:160] for value in values)
    for category in categories:
        if counts.get(category):
            print("MARKERS %-18s %6d  first: %s" % (category, counts[category], examples[category]))
    total = sum(counts.values())
    if total:
        fail("%d markers in %d of %d rules" % (total, len(counts), len(categories)))
    print("ANTENNA PASS: no marker in the %d rules of the report" % len(categories))
    return 0


if __name__ == "__main__":
    sys.exit(main())
