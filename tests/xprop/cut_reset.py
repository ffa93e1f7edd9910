#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with the reset of one register cut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="regular expression for the register's instance name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    # The reset pin is tied high, as on a register that synthesis built without reset.
    pattern = re.compile(r"^(\s*\w+\s+\\?(%s)\s*\()(.*?)(\);)" % args.register, re.S | re.M)
    matches = [match for match in pattern.finditer(text) if ".RESET_B(" in match.group(3)]
    if len(matches) != 1:
        print("cut_reset: %d registers with a reset match %s" % (len(matches), args.register))
        return 1
    match = matches[0]
    body = re.sub(r"\.RESET_B\(([^()]*)\)", ".RESET_B(1'b1)", match.group(3))
    old = re.search(r"\.RESET_B\(([^()]*)\)", match.group(3)).group(1).strip()
    print("cut_reset: %s has its reset pin tied high (was %s)" % (match.group(2), old))
    with open(args.out, "w") as out:
        out.write(text[:match.start(3)] + body + text[match.end(3):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
