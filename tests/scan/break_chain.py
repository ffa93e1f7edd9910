#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import read_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of an instance's connection list in the netlist text."""
    match = re.search(r"\s(?:%s|%s)\s*\(" % (re.escape("\\" + name + " "), re.escape(name)), text)
    if not match:
        raise ValueError("no instance %s in the netlist" % name)
    end = text.index(");", match.end())
    return match.end(), end


def scan_data(text, name):
    start, end = instance_span(text, name)
    connection = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
    if not connection:
        raise ValueError("%s has no SCD connection" % name)
    return start + connection.start(1), start + connection.end(1)


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with one scan chain broken")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", required=True, choices=("swap", "open"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    chains = read_chains(args.chains)

    # swap: the middle registers of chains 1 and 2 take each other's scan data.
    # open: the head of chain 3 loses its scan data, so scan_in[3] drives nothing.
    if args.fault == "swap":
        first = chains[1][len(chains[1]) // 2]
        second = chains[2][len(chains[2]) // 2]
        spans = sorted([scan_data(text, first), scan_data(text, second)])
        nets = [text[start:end] for start, end in spans]
        (start0, end0), (start1, end1) = spans
        text = text[:start0] + nets[1] + text[end0:start1] + nets[0] + text[end1:]
        print("break_chain: %s and %s swap their scan data (%s, %s)" % (first, second, nets[0].strip(), nets[1].strip()))
    else:
        head = chains[3][0]
        start, end = scan_data(text, head)
        print("break_chain: the scan data pin of %s is left open (was %s)" % (head, text[start:end].strip()))
        text = text[:start] + text[end:]

    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
