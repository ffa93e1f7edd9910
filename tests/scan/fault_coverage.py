#!/usr/bin/env python3
"""Estimates the single stuck-at fault coverage of random scan patterns on a laid-out Laoag-DP
netlist.

The patterns are applied as in the scan capture simulation: every register is loaded with a
random bit, the inputs of INPUT_PORTS take random values and the others are held, one clk cycle
is captured with scan_en low and the registers are unloaded. The good and the faulty machines are
capture_check.py's three-valued model, the faulty one with the fault's net held in every
evaluation. A fault is detected when a captured value differs from the good machine's and both
are known.

    fault_coverage.py --netlist N.v --chains scan_chains.tsv --liberty CELLS.lib \
        [--faults N] [--patterns P] [--seed S] [--check-full K] [--selftest DIR]
"""
import argparse
import heapq
import math
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from capture_check import (HELD_PORTS, INPUT_PORTS, ONE, PAD_OUT, SRAM, UNKNOWN, ZERO, Model,  # noqa: E402
                           capture, captured, split_bits)
from check_chains import read_chains, read_netlist  # noqa: E402

LISTED = 20
Z95 = 1.959964
SPARE_CELL = "fault_coverage_spare"
SPARE_NET = "fault_coverage_dangling"


# NETLIST FACTS

def netlist_facts(path, model):
    """Cell names of the instances, the output pads' core nets by port, and the nets that
    reach SRAM inputs; the model leaves all three out."""
    cells, pads, macro_inputs = {}, {}, set()
    for cell, name, pins in read_netlist(path):
        cells[name] = cell
        if PAD_OUT.match(cell):
            core = split_bits(pins.get("c2p", ""))
            port = split_bits(pins.get("pad", ""))
            if len(core) == 1 and len(port) == 1 and core[0] in model.net_index:
                pads[port[0]] = model.net_index[core[0]]
        elif SRAM.match(cell):
            for pin, value in pins.items():
                if re.match(r"^[AB]_DOUT", pin):
                    continue
                for net in split_bits(value):
                    if net not in (ZERO, ONE) and net in model.net_index:
                        macro_inputs.add(model.net_index[net])
    return cells, pads, macro_inputs


def gate_step(clk, gate, sce, enable):
    """The clock gate of Model.evaluate: its latched enable after the evaluation and GCLK."""
    if clk == ZERO:
        enable = ONE if ONE in (gate, sce) else (ZERO if gate == sce == ZERO else UNKNOWN)
    elif clk == UNKNOWN:
        enable = UNKNOWN
    return enable, ZERO if ZERO in (clk, enable) else (ONE if clk == enable == ONE else UNKNOWN)


class Overlay:
    """Good net values with the faulty machine's differences on top."""

    def __init__(self, base, changes):
        self.base, self.changes = base, changes

    def __getitem__(self, net):
        return self.changes[net] if net in self.changes else self.base[net]


# GOOD MACHINE

class Pattern:
    def __init__(self, model, loaded, ports):
        self.loaded, self.ports = loaded, ports
        trace = {}
        result = capture(model, ports, loaded, trace=trace)
        self.final, self.rising, self.falling, _, self.unclocked, self.resets = result
        self.values = [trace["low"], trace["high"], trace["settled"], trace["fallen"]]
        self.state = trace["state"]
        self.enables = []
        enables = [UNKNOWN] * len(model.gates)
        for values in self.values:
            enables = [gate_step(values[clk], values[gate], values[sce], enables[index])[0]
                       for index, (_, clk, gate, sce, _) in enumerate(model.gates)]
            self.enables.append(enables)


def draw_patterns(model, count, seed):
    generator = random.Random("patterns %d" % seed)
    registers = sorted(model.flops)
    drawn = []
    for _ in range(count):
        loaded = {name: generator.getrandbits(1) for name in registers}
        ports = dict(HELD_PORTS)
        ports.update({name: generator.getrandbits(1) for name in INPUT_PORTS})
        drawn.append((loaded, ports))
    return drawn


# FAULTY MACHINE

class Simulator:
    def __init__(self, model):
        self.model = model
        self.names = [""] * len(model.net_index)
        for name, index in model.net_index.items():
            self.names[index] = name
        self.readers = [[] for _ in self.names]
        self.gate_position = {}
        for position, (kind, out, inputs, function) in enumerate(model.comb):
            for net in set(inputs):
                self.readers[net].append(position)
            if kind == "gate":
                self.gate_position[function] = position
        self.flop_readers = {}
        for name, pins in model.flops.items():
            for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
                self.flop_readers.setdefault(pins[pin], set()).add(name)
        self.passing = {}     # output net: (input net, inverting) for buffers and inverters
        for kind, out, inputs, function in model.comb:
            if kind == "buffer":
                self.passing[out] = (inputs[0], False)
            elif kind == "function" and len(inputs) == 1:
                levels = (function((ZERO,)), function((ONE,)))
                if levels in ((ZERO, ONE), (ONE, ZERO)):
                    self.passing[out] = (inputs[0], levels == (ONE, ZERO))

    def source(self, net, inverting=True):
        """The net that a net follows through buffers (and inverters where allowed)."""
        while net in self.passing and (inverting or not self.passing[net][1]):
            net = self.passing[net][0]
        return net

    def faults(self):
        """Stuck-at 0 and 1 on every net that a cell output drives; the SRAM outputs are left
        out, because they are unknown in the good machine."""
        nets = sorted(net for net in self.model.driver if net not in self.model.unknown_sources)
        return [(net, value) for net in nets for value in (ZERO, ONE)]

    def evaluation(self, good, net, value, seeds, enables_good, enables_before, enables_after_good):
        """One evaluation of the faulty machine as differences from the good values, in
        topological order from the nets that differ; also the clock gates' enables after it."""
        comb = self.model.comb
        readers = self.readers
        changes = {}
        queue, queued = [], set()

        def change(target, level):
            changes[target] = level
            for position in readers[target]:
                if position not in queued:
                    queued.add(position)
                    heapq.heappush(queue, position)

        if good[net] != value:
            change(net, value)
        for target, level in seeds:
            if target != net and good[target] != level:
                change(target, level)
        enables = list(enables_after_good)
        for index, before in enumerate(enables_before):
            if before != enables_good[index] and self.gate_position[index] not in queued:
                queued.add(self.gate_position[index])
                heapq.heappush(queue, self.gate_position[index])
        while queue:
            kind, out, inputs, function = comb[heapq.heappop(queue)]
            if kind == "function":
                level = function(tuple(changes[input] if input in changes else good[input] for input in inputs))
            elif kind == "buffer":
                level = changes[inputs[0]] if inputs[0] in changes else good[inputs[0]]
            else:
                clk, gate, sce = (changes[input] if input in changes else good[input] for input in inputs)
                enables[function], level = gate_step(clk, gate, sce, enables_before[function])
            if out != net and level != good[out]:
                change(out, level)
        return changes, enables

    def touched(self, *evaluations):
        names = set()
        for changes in evaluations:
            for net in changes:
                names |= self.flop_readers.get(net, set())
        return names

    def simulate(self, net, value, pattern):
        """{register: (good, faulty)} for every captured value that the fault changes."""
        flops = self.model.flops
        low_good, high_good, settled_good, fallen_good = pattern.values
        start = [UNKNOWN] * len(self.model.gates)
        low, enables = self.evaluation(low_good, net, value, (), start, start, pattern.enables[0])
        high, enables = self.evaluation(high_good, net, value, (), pattern.enables[0], enables, pattern.enables[1])

        # RISING EDGE
        state = {}
        view = Overlay(low_good, low)
        for name in self.touched(low, high):
            pins = flops[name]
            before = view[pins["CLK"]]
            after = high[pins["CLK"]] if pins["CLK"] in high else high_good[pins["CLK"]]
            if before == ZERO and after == ONE:
                level = captured(pins, view)
            elif UNKNOWN in (before, after) and before != after:
                level = UNKNOWN
            else:
                level = pattern.loaded[name]
            if level != pattern.state[name]:
                state[name] = level

        seeds = [(flops[name]["Q"], level) for name, level in state.items()]
        settled, enables = self.evaluation(settled_good, net, value, seeds, pattern.enables[1], enables,
                                           pattern.enables[2])
        fallen, _ = self.evaluation(fallen_good, net, value, seeds, pattern.enables[2], enables, pattern.enables[3])

        # FALLING EDGE
        differences = {}
        view = Overlay(settled_good, settled)
        for name in self.touched(settled, fallen) | set(state):
            pins = flops[name]
            before = view[pins["CLK"]]
            after = fallen[pins["CLK"]] if pins["CLK"] in fallen else fallen_good[pins["CLK"]]
            if before == ZERO and after == ONE:
                level = captured(pins, view)
            elif UNKNOWN in (before, after) and before != after:
                level = UNKNOWN
            else:
                level = state.get(name, pattern.state[name])
            if level != pattern.final[name]:
                differences[name] = (pattern.final[name], level)
        return differences

    def simulate_full(self, net, value, pattern):
        """The same as simulate, from four full evaluations."""
        final = capture(self.model, pattern.ports, pattern.loaded, forced={net: value})[0]
        return {name: (pattern.final[name], level) for name, level in final.items() if level != pattern.final[name]}

    def shift_path(self, chains, pads):
        """Nets that the chains' shift data passes through: from each scan_in port to the first
        SCD, from every Q to the next SCD and from the last Q to the scan_out pad, where only
        buffers and inverters may lie between."""
        path = set()

        def walk(net, source, where):
            nets = [net]
            while net != source and net in self.passing:
                net = self.passing[net][0]
                nets.append(net)
            if net != source:
                raise ValueError("%s: the scan data does not come from %s through buffers and inverters only"
                                 % (where, self.names[source]))
            path.update(nets)

        for chain, order in sorted(chains.items()):
            port = "scan_in[%d]" % chain
            if port not in self.model.net_index:
                raise ValueError("no net %s in the netlist" % port)
            previous = self.model.net_index[port]
            for name in order:
                walk(self.model.flops[name]["SCD"], previous, name)
                previous = self.model.flops[name]["Q"]
            port = "scan_out[%d]" % chain
            if port not in pads:
                raise ValueError("no output pad drives %s" % port)
            walk(pads[port], previous, port)
        return path

    def sinks(self, net, pads, macro_inputs):
        """What the structural fanout cone of a net reaches: registers, output pads, SRAM inputs."""
        pad_nets = set(pads.values())
        reached, seen, stack = set(), {net}, [net]
        while stack:
            current = stack.pop()
            if current in self.flop_readers:
                reached.add("registers")
            if current in pad_nets:
                reached.add("output pads")
            if current in macro_inputs:
                reached.add("SRAM inputs")
            for position in self.readers[current]:
                out = self.model.comb[position][1]
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
        return reached


# ESTIMATE

def wilson(detected, total):
    share = detected / total
    scale = 1 + Z95 ** 2 / total
    centre = (share + Z95 ** 2 / (2 * total)) / scale
    half = Z95 * math.sqrt(share * (1 - share) / total + Z95 ** 2 / (4 * total ** 2)) / scale
    return max(0.0, centre - half), min(1.0, centre + half)


def good_machines(model, count, seed):
    patterns = []
    for loaded, ports in draw_patterns(model, count, seed):
        pattern = Pattern(model, loaded, ports)
        if pattern.unclocked or pattern.resets:
            raise ValueError("the good machine has %d registers that clk does not reach and %d reset pins not high "
                             "in capture, such as %s" % (len(pattern.unclocked), len(pattern.resets),
                                                         sorted(pattern.unclocked | set(pattern.resets))[0]))
        patterns.append(pattern)
    return patterns


def run_faults(simulator, patterns, faults, checked):
    """First detecting pattern of each fault (fault dropping), the faults whose differences
    reached registers only as unknowns, and the full evaluation's disagreements."""
    first, unknown_only, excited = {}, set(), set()
    mismatches, compared = [], 0
    for index, pattern in enumerate(patterns):
        for fault in faults:
            if fault in first:
                continue
            net, value = fault
            if any(values[net] != value for values in pattern.values):
                excited.add(fault)
            differences = simulator.simulate(net, value, pattern)
            if fault in checked:
                compared += 1
                full = simulator.simulate_full(net, value, pattern)
                if full != differences:
                    mismatches.append((fault, index, differences, full))
            if any(good != UNKNOWN and faulty != UNKNOWN for good, faulty in differences.values()):
                first[fault] = index
            elif differences:
                unknown_only.add(fault)
    return first, unknown_only, excited, mismatches, compared


def describe(simulator, cells, fault):
    net, value = fault
    driver = simulator.model.driver.get(net, "?")
    return "%s stuck-at %d (driven by %s, %s)" % (simulator.names[net], value, driver, cells.get(driver, "?"))


def report_mismatches(simulator, cells, mismatches):
    for fault, index, fast, full in mismatches[:5]:
        names = sorted(set(fast) ^ set(full) | {name for name in fast if full.get(name) != fast[name]})
        print("CHECK MISMATCH %s, pattern %d: %d registers differ by the cone, %d by the full evaluation, "
              "disagreeing on %s" % (describe(simulator, cells, fault), index, len(fast), len(full),
                                     ", ".join(names[:3])))


def load(netlist, args):
    chains = read_chains(args.chains)
    model = Model(netlist, args.liberty)
    listed = {name for order in chains.values() for name in order}
    if listed != set(model.flops):
        raise ValueError("the chain file lists %d registers, the netlist has %d, %d in common"
                         % (len(listed), len(model.flops), len(listed & set(model.flops))))
    cells, pads, macro_inputs = netlist_facts(netlist, model)
    simulator = Simulator(model)
    path = simulator.shift_path(chains, pads)
    return simulator, path, cells, pads, macro_inputs


def estimate(args):
    started = time.time()
    if args.faults != "all" and (not args.faults.isdigit() or int(args.faults) < 1) or args.patterns < 1:
        raise ValueError("--faults must be all or at least 1, and --patterns at least 1")
    simulator, path, cells, pads, macro_inputs = load(args.netlist, args)
    model = simulator.model
    population = simulator.faults()
    count = len(population) if args.faults == "all" else min(int(args.faults), len(population))
    sample = random.Random("faults %d" % args.seed).sample(population, count)
    if not sample:
        raise ValueError("the fault sample is empty")
    checked = set(random.Random("check %d" % args.seed).sample(sample, min(args.check_full, len(sample))))
    print("FAULTS MODEL: %d nets, %d combinational cells and pads, %d registers, %d clock gates, %d SRAM outputs "
          "taken as unknown" % (len(model.net_index), len(model.comb) - len(model.gates), len(model.flops),
                                len(model.gates), len(model.unknown_sources)))
    print("FAULTS LIST: stuck-at 0 and 1 on every net driven by a cell output (combinational outputs, register Q, "
          "clock gate GCLK, input pads), %d faults; output (stem) faults only, without input-pin (branch) faults "
          "and without fault collapsing" % len(population))
    print("FAULTS SAMPLE: %d faults drawn with seed %d, %d random patterns, %d faults also evaluated in full"
          % (len(sample), args.seed, args.patterns, len(checked)))
    loaded_model = time.time()

    patterns = good_machines(model, args.patterns, args.seed)
    good_done = time.time()
    first, unknown_only, excited, mismatches, compared = run_faults(simulator, patterns, sample, checked)
    faults_done = time.time()
    if mismatches:
        report_mismatches(simulator, cells, mismatches)
        raise ValueError("%d of %d faults evaluated in full disagree with the cone evaluation"
                         % (len({fault for fault, *_ in mismatches}), len(checked)))

    # CLASSES
    by_capture = [fault for fault in sample if fault in first]
    by_shift = [fault for fault in sample if fault not in first and fault[0] in path]
    missed = [fault for fault in sample if fault not in first and fault[0] not in path]
    on_path = sum(1 for fault in sample if fault[0] in path)
    detected = len(by_capture) + len(by_shift)
    low, high = wilson(detected, len(sample))
    steps = sorted({2 ** power for power in range(args.patterns.bit_length())} | {args.patterns})
    reasons = {}
    sinks = {}
    tied = {out for kind, out, inputs, function in model.comb if kind == "function" and not inputs}
    for fault in missed:
        net = fault[0]
        if net not in sinks:
            sinks[net] = simulator.sinks(net, pads, macro_inputs)
        if not sinks[net]:
            reason = "drives nothing"
        elif "registers" not in sinks[net]:
            reason = "reaches no register, only %s" % " and ".join(sorted(sinks[net]))
        elif fault not in excited:
            origin = simulator.names[simulator.source(net)]
            if origin in HELD_PORTS:
                reason = "follows the held input %s, stuck at its value in capture" % origin
            elif net in tied:
                reason = "tie cell, stuck at its own value"
            else:
                reason = "holds its stuck value in every pattern"
        elif fault in unknown_only:
            reason = "reaches registers only as unknown values"
        else:
            reason = "blocked before the registers in every pattern"
        reasons[fault] = reason

    # RESULTS
    print("CLASS detected by capture: %d" % len(by_capture))
    print("CLASS detected by shift only: %d (on the chains' shift path, which the shift test runs both values "
          "through; counted here only where capture misses them, %d of %d shift-path faults were caught by capture)"
          % (len(by_shift), on_path - len(by_shift), on_path))
    print("CLASS not detected: %d" % len(missed))
    if len(sample) == len(population):
        print("COVERAGE: %.2f%% of all %d faults of the list detected by capture or shift"
              % (100.0 * detected / len(sample), len(sample)))
    else:
        print("COVERAGE: %.2f%% of %d sampled faults detected by capture or shift, 95%% Wilson interval %.2f%% to "
              "%.2f%% for all %d faults of the list" % (100.0 * detected / len(sample), len(sample), 100 * low,
                                                        100 * high, len(population)))
    for step in steps:
        caught = sum(1 for fault in sample if first.get(fault, args.patterns) < step)
        shifted = sum(1 for fault in sample if first.get(fault, args.patterns) >= step and fault[0] in path)
        print("COVERAGE after %d patterns: %.2f%% by capture, %.2f%% by capture or shift"
              % (step, 100.0 * caught / len(sample), 100.0 * (caught + shifted) / len(sample)))
    counts = {}
    for reason in reasons.values():
        counts[reason] = counts.get(reason, 0) + 1
    for reason, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print("UNDETECTED %d: %s" % (count, reason))
    for fault in missed[:LISTED]:
        print("UNDETECTED %s: %s" % (describe(simulator, cells, fault), reasons[fault]))
    if checked:
        print("CHECK FULL: %d faults in %d fault-patterns evaluated in full as well, all %d agree with the cone"
              % (len(checked), compared, len(checked)))
    print("FAULTS TIME: model %.0f s, good machine %.0f s, faults %.0f s"
          % (loaded_model - started, good_done - loaded_model, faults_done - good_done))
    interval = "" if len(sample) == len(population) else " (%.2f%% to %.2f%%)" % (100 * low, 100 * high)
    print("FAULTS PASS: %d faults, %d patterns, coverage %.2f%%%s, %d by capture, %d by shift only, %d not detected"
          % (len(sample), args.patterns, 100.0 * detected / len(sample), interval, len(by_capture), len(by_shift),
             len(missed)))
    return 0


# SELF-TEST

def fed_register(simulator, patterns):
    """A register that captures on every pattern's rising edge and whose D comes from another
    register's Q through non-inverting buffers at most: the D net and that Q's register."""
    model = simulator.model
    outputs = {pins["Q"]: name for name, pins in model.flops.items()}
    for name in sorted(model.flops):
        if not all(name in pattern.rising for pattern in patterns):
            continue
        net = model.flops[name]["D"]
        source = simulator.source(net, inverting=False)
        if source in outputs and outputs[source] != name:
            return name, net, outputs[source]
    raise ValueError("no register takes its D from another register through buffers only")


def spoil(netlist, folder, source):
    """A copy of the netlist with a buffer from the net source whose output drives nothing."""
    with open(netlist) as original:
        text = original.read()
    end = text.rindex("endmodule")
    if not re.fullmatch(r"\w+", source):
        source = "\\%s " % source
    spare = " sg13g2_buf_1 %s (.A(%s), .X(%s));\n" % (SPARE_CELL, source, SPARE_NET)
    text = text[:end] + spare + text[end:]
    text = text.replace("\n wire ", "\n wire %s;\n wire " % SPARE_NET, 1)
    path = os.path.join(folder, "spare.v")
    with open(path, "w") as out:
        out.write(text)
    return path


def verdicts(simulator, cells, patterns, faults):
    """First detecting patterns, with every fault also evaluated in full."""
    first, _, _, mismatches, compared = run_faults(simulator, patterns, faults, set(faults))
    report_mismatches(simulator, cells, mismatches)
    print("SELFTEST full: %d fault-patterns evaluated in full as well, %d disagree with the cone"
          % (compared, len(mismatches)))
    return first, mismatches


def selftest(args):
    os.makedirs(args.selftest, exist_ok=True)
    failed = []

    # FED REGISTER
    simulator, path, cells, pads, macro_inputs = load(args.netlist, args)
    patterns = good_machines(simulator.model, args.patterns, args.seed)
    register, net, source = fed_register(simulator, patterns)
    faults = [(net, ZERO), (net, ONE)]
    first, mismatches = verdicts(simulator, cells, patterns, faults)
    for fault in faults:
        seen = "detected by capture in pattern %d" % first[fault] if fault in first else "not detected by capture"
        print("SELFTEST fed: %s, the D of %s from %s: %s" % (describe(simulator, cells, fault), register, source, seen))
    if mismatches:
        failed.append("the full evaluation disagrees with the cone on the D of %s" % register)
    if not all(fault in first for fault in faults):
        failed.append("a fault on the D of %s was not detected by capture" % register)
    source_name = simulator.names[simulator.model.flops[source]["Q"]]
    del simulator, patterns

    # SPARE BUFFER
    spoiled = spoil(args.netlist, args.selftest, source_name)
    simulator, path, cells, pads, macro_inputs = load(spoiled, args)
    if SPARE_NET not in simulator.model.net_index:
        raise ValueError("the spoiled netlist %s has no net %s" % (spoiled, SPARE_NET))
    patterns = good_machines(simulator.model, args.patterns, args.seed)
    net = simulator.model.net_index[SPARE_NET]
    faults = [(net, ZERO), (net, ONE)]
    first, mismatches = verdicts(simulator, cells, patterns, faults)
    for fault in faults:
        if fault in first:
            seen = "detected by capture in pattern %d" % first[fault]
        elif net in path:
            seen = "detected by shift"
        else:
            seen = "not detected, %s" % ("drives nothing" if not simulator.sinks(net, pads, macro_inputs)
                                         else "reaches a sink")
        print("SELFTEST spare: %s: %s" % (describe(simulator, cells, fault), seen))
    if mismatches:
        failed.append("the full evaluation disagrees with the cone on the output of %s" % SPARE_CELL)
    if net in path or any(fault in first for fault in faults) or simulator.sinks(net, pads, macro_inputs):
        failed.append("the faults on the output of %s were not found undetected and driving nothing" % SPARE_CELL)

    if failed:
        print("FAULTS FAIL: self-test, %s" % "; ".join(failed))
        return 1
    print("FAULTS PASS: self-test, the faults on the D of %s were detected and those on an unloaded buffer's "
          "output were not, %d patterns" % (register, args.patterns))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Single stuck-at fault coverage of random scan patterns on a "
                                                 "Laoag-DP netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty file")
    parser.add_argument("--faults", default="2000", help="faults drawn from the list, or all")
    parser.add_argument("--patterns", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-full", type=int, default=0, metavar="K",
                        help="also evaluate K of the sampled faults in full and fail on any difference")
    parser.add_argument("--selftest", metavar="DIR",
                        help="instead of the estimate: plant two known cases, with a spoiled netlist in DIR")
    args = parser.parse_args()
    try:
        return selftest(args) if args.selftest else estimate(args)
    except (OSError, ValueError) as error:
        print("FAULTS FAIL: %s" % error)
        return 1
    except (KeyError, IndexError) as error:
        print("FAULTS FAIL: unreadable netlist or chain file (%s %s)" % (type(error).__name__, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
