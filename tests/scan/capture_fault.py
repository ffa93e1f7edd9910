#!/usr/bin/env python3
"""Copy of a netlist with one fault for the capture check's self-test.

mux:    the PCM clock mux's select is tied low, so in test mode the PCM registers follow the held
        pcm_clk and not clk.
invert: one register's functional data goes through an added inverter, so it captures the
        complement of what the unchanged netlist computes.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from break_chain import instance_span  # noqa: E402

PCM_MUX = "u_core.u_pcm_clk_mux.u_mux"
REGISTER = "u_core.u_regs.bus_rdata[0]$_DFFE_PN0P_"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--fault", required=True, choices=("mux", "invert"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.fault == "mux":
        start, end = instance_span(text, PCM_MUX)
        body, count = re.subn(r"\.S\(([^()]*)\)", ".S(1'b0)", text[start:end])
        if count != 1:
            raise SystemExit("capture_fault: %s has %d select pins" % (PCM_MUX, count))
        text = text[:start] + body + text[end:]
        print("capture_fault: the select of %s is tied low" % PCM_MUX)
    else:
        start, end = instance_span(text, REGISTER)
        match = re.search(r"\.D\(([^()]*)\)", text[start:end])
        if not match:
            raise SystemExit("capture_fault: %s has no D pin" % REGISTER)
        data = match.group(1)
        body = text[start:end][:match.start()] + ".D(capture_fault_inverted)" + text[start:end][match.end():]
        inverter = " sg13g2_inv_1 capture_fault_inverter (.A(%s), .Y(capture_fault_inverted));\n" % data
        line_start = text.rindex("\n", 0, start) + 1
        text = text[:line_start] + inverter + text[line_start:start] + body + text[end:]
        text = text.replace("\n wire ", "\n wire capture_fault_inverted;\n wire ", 1)
        print("capture_fault: the data of %s goes through an inverter (was %s)" % (REGISTER, data.strip()))

    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
