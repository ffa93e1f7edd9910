#!/usr/bin/env python3

import argparse
import re
import sys

CHAINS = 5
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
RESULT = re.compile(r"^CHAIN (\d+) LENGTH (\d+): pattern intact")


# READERS

def read_registers(models_path):
    """Cells whose model is edge-triggered."""
    registers = set()
    with open(models_path) as models:
        for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", models.read(), re.S | re.M):
            if re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
                registers.add(module)
    return registers


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    return [(cell, name.strip().lstrip("\\"), dict(CONNECTION.findall(body)))
            for cell, name, body in INSTANCE.findall(text)]


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        if chain_file.readline().split() != ["chain", "position", "register"]:
            raise ValueError("%s: no header 'chain position register'" % path)
        for number, line in enumerate(chain_file, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError("%s: line %d unparsed: %s" % (path, number, line.strip()))
            order = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(order):
                raise ValueError("%s: line %d: position %s out of order" % (path, number, fields[1]))
            order.append(fields[2])
    return chains


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print("%-6s %-20s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def check(args):
    report = Report()
    register_cells = read_registers(args.models)
    if not register_cells:
        report.result("cell models", False, "no edge-triggered cell in %s" % args.models)
        return report
    instances = read_netlist(args.netlist)
    registers = {name for cell, name, pins in instances if cell in register_cells}
    report.result("netlist registers", bool(registers), "%d instances, %d registers in %s"
                  % (len(instances), len(registers), args.netlist))

    chains = read_chains(args.chains)
    listed = [register for order in chains.values() for register in order]
    lengths = {chain: len(order) for chain, order in chains.items()}
    ok = sorted(chains) == list(range(CHAINS)) and len(listed) == len(registers)
    report.result("chain file", ok, "chains %s with %s registers, %d in all, %d in the netlist"
                  % (",".join(str(chain) for chain in sorted(chains)),
                     " + ".join(str(lengths[chain]) for chain in sorted(chains)), len(listed), len(registers)))

    missing = sorted(set(listed) - registers)
    unlisted = sorted(registers - set(listed))
    repeated = len(listed) - len(set(listed))
    faults = []
    if missing:
        faults.append("%d listed registers not in the netlist, such as %s" % (len(missing), missing[0]))
    if unlisted:
        faults.append("%d netlist registers on no chain, such as %s" % (len(unlisted), unlisted[0]))
    if repeated:
        faults.append("%d registers listed twice" % repeated)
    report.result("chain members", not faults, "; ".join(faults) if faults else
                  "every netlist register is listed once")

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write("+max_length=%d\n" % (max(lengths.values(), default=0) + 16))
        return report

    with open(args.log) as log:
        lines = log.read().splitlines()
    measured = {}
    for line in lines:
        match = RESULT.match(line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    passed = any(line.startswith("SCAN SHIFT PASS") for line in lines)
    failures = [line for line in lines if line.startswith("CHAIN") and "FAIL" in line]
    report.result("shift simulation", passed and not failures and len(measured) == CHAINS,
                  "; ".join(failures) if failures else
                  "%d of %d chains intact%s" % (len(measured), CHAINS, "" if passed else ", no SCAN SHIFT PASS"))
    for chain in range(CHAINS):
        if chain in measured:
            report.result("chain %d length" % chain, measured[chain] == lengths.get(chain),
                          "%d cycles from scan_in[%d] to scan_out[%d], %s in the chain file"
                          % (measured[chain], chain, chain, lengths.get(chain, "none")))
    total = sum(measured.values())
    report.result("length sum", len(measured) == CHAINS and total == len(registers),
                  "%d measured over %d chains, %d registers in the netlist" % (total, len(measured), len(registers)))
    return report


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a laid-out Laoag-DP netlist against its chain file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="cell models, whose edge-triggered cells count as registers")
    parser.add_argument("--chains", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--plusargs", help="before the simulation: write its run length here")
    group.add_argument("--log", help="after the simulation: its log")
    args = parser.parse_args()
    try:
        report = check(args)
    except (OSError, ValueError) as error:
        print("FAIL   inputs               %s" % error)
        return 1
    stage = "SCAN CHAINS" if args.plusargs else "SCAN SIM"
    print("%s %s: %d failed" % (stage, "FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
