#!/usr/bin/env python3
"""Judges the scan capture simulation of a laid-out Laoag-DP netlist.

The capture bench shifts a pattern into the chains, drops scan_en for one clk cycle and shifts
the captured state out. This script takes the loaded state from what the bench shifted in and
the chain file, works out the captured state itself from the netlist and the cells' Liberty
functions, and compares it with what the bench shifted out:

- a rising clk edge with scan_en low: every register whose clock pin rises takes its
  functional data (or 0 if its reset pin is low), then the falling edge does the same for
  registers whose clock pin rises there; a clock gate passes the edge when its enable, latched
  while its clock is low, is 1;
- values are 0, 1 and unknown; the SRAM macros' outputs are unknown, and so is all that follows
  from them, which is left out of the comparison and counted.

It fails on any register whose clock pin does not follow clk in test mode (neither edge
reaches it, and no closed clock gate explains it), on a reset pin that is low or unknown in the
capture state, on a register that the bench shifted out with a value other than the one
computed, on a loaded state that the bench's sample before the capture contradicts, and on any
line of the bench's log that it cannot read.

    capture_check.py --netlist N.v --chains scan_chains.tsv --liberty CELLS.lib \
        (--plusargs FILE --patterns P --seed S | --log SIM.log)
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import read_chains, read_netlist  # noqa: E402

CHAINS = 5
ZERO, ONE, UNKNOWN = 0, 1, 2
FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
GATE = "sg13g2_slgcp_1"
PAD_IN = "sg13g2_IOPadIn"
SRAM = re.compile(r"^RM_IHPSG13_")
NO_LOGIC = re.compile(r"^(bondpad_\w+|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)|sg13g2_antennanp|sg13g2_fill\w*|"
                      r"sg13g2_decap\w*|sg13g2_Corner|sg13g2_Filler\w*)$")
PAD_OUT = re.compile(r"^sg13g2_IOPadOut\w*$")
INPUT_PORTS = ["pcm_fs", "pcm_rx[1]", "pcm_rx[0]", "pcm_tx[1]", "pcm_tx[0]", "spi_cs_n", "spi_mosi"]
HELD_PORTS = {"rst_n": ONE, "test_mode": ONE, "scan_en": ZERO, "pcm_clk": ZERO, "spi_sck": ZERO,
              "scan_in[0]": ZERO, "scan_in[1]": ZERO, "scan_in[2]": ZERO, "scan_in[3]": ZERO,
              "scan_in[4]": ZERO}


# LIBERTY FUNCTIONS

def group_body(text, start):
    """The text of a Liberty group whose opening brace ends just before start."""
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    if depth:
        raise ValueError("a Liberty group is not closed")
    return text[start:index - 1]


def liberty_functions(path):
    """{cell: {output pin: function text}} for every cell of the file."""
    with open(path) as source:
        text = source.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end())
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end())
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if function and direction and direction.group(1) == "output":
                pins[pin.group(1)] = function.group(1)
        cells[match.group(1)] = pins
    return cells


def parse_function(text):
    """A Liberty function (!, *, +, ^, parentheses, 0, 1) as a tree of tuples."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError("unreadable function '%s'" % text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    def both():
        node = primary()
        while peek() == "*":
            take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position[0] != len(tokens):
        raise ValueError("trailing tokens in function '%s'" % text)
    return tree


def compile_function(tree, pins):
    """A function of a tuple of input values (in the order of pins), in three values."""
    kind = tree[0]
    if kind == "const":
        value = tree[1]
        return lambda values: value
    if kind == "pin":
        index = pins.index(tree[1])
        return lambda values: values[index]
    if kind == "not":
        inner = compile_function(tree[1], pins)
        return lambda values: (ONE, ZERO, UNKNOWN)[inner(values)]
    left = compile_function(tree[1], pins)
    right = compile_function(tree[2], pins)
    if kind == "and":
        def conjunction(values):
            a = left(values)
            if a == ZERO:
                return ZERO
            b = right(values)
            if b == ZERO:
                return ZERO
            return ONE if a == ONE and b == ONE else UNKNOWN
        return conjunction
    if kind == "or":
        def disjunction(values):
            a = left(values)
            if a == ONE:
                return ONE
            b = right(values)
            if b == ONE:
                return ONE
            return ZERO if a == ZERO and b == ZERO else UNKNOWN
        return disjunction

    def exclusion(values):
        a, b = left(values), right(values)
        return UNKNOWN if UNKNOWN in (a, b) else a ^ b
    return exclusion


def pin_names(tree, names):
    if tree[0] == "pin":
        names.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            pin_names(child, names)
    return names


# NETLIST MODEL

def split_bits(connection):
    """The nets of one connection, a concatenation split up; constants as 0 and 1."""
    connection = connection.strip()
    if connection.startswith("{"):
        parts = connection[1:-1].split(",")
    else:
        parts = [connection]
    nets = []
    for part in parts:
        part = part.strip().lstrip("\\").strip()
        if re.fullmatch(r"1'[bh]0", part):
            nets.append(ZERO)
        elif re.fullmatch(r"1'[bh]1", part):
            nets.append(ONE)
        elif part:
            nets.append(part)
    return nets


class Model:
    def __init__(self, netlist, liberty):
        functions = liberty_functions(liberty)
        self.net_index = {}
        self.comb = []        # (kind, output net, input nets, function or instance number)
        self.flops = {}       # name: dict of pin nets
        self.gates = []       # (name, CLK, GATE, SCE, GCLK)
        self.unknown_sources = set()
        self.driver = {}
        compiled = {}
        instances = read_netlist(netlist)
        for cell, name, pins in instances:
            if cell == "module":
                continue
            connections = {pin: split_bits(value) for pin, value in pins.items()}
            if FLOP.match(cell):
                self.flops[name] = {pin: self.net(connections[pin][0]) for pin in ("Q", "CLK", "D", "SCD", "SCE", "RESET_B")}
                self.drive(self.flops[name]["Q"], name)
            elif cell == GATE:
                gate = (name, self.net(connections["CLK"][0]), self.net(connections["GATE"][0]),
                        self.net(connections["SCE"][0]), self.net(connections["GCLK"][0]))
                self.gates.append(gate)
                self.comb.append(("gate", gate[4], [gate[1], gate[2], gate[3]], len(self.gates) - 1))
                self.drive(gate[4], name)
            elif cell == PAD_IN:
                self.comb.append(("buffer", self.net(connections["p2c"][0]), [self.net(connections["pad"][0])], None))
                self.drive(self.comb[-1][1], name)
            elif SRAM.match(cell):
                for pin, nets in connections.items():
                    if re.match(r"^[AB]_DOUT", pin):
                        for net in nets:
                            if net not in (ZERO, ONE):
                                self.unknown_sources.add(self.net(net))
                                self.drive(self.net(net), name)
            elif NO_LOGIC.match(cell) or PAD_OUT.match(cell):
                continue
            elif cell in functions:
                outputs = functions[cell]
                if not outputs:
                    raise ValueError("cell %s (%s) has no output function in the Liberty file" % (cell, name))
                for output, text in outputs.items():
                    if output not in connections:
                        continue
                    key = (cell, output)
                    if key not in compiled:
                        tree = parse_function(text)
                        inputs = sorted(pin_names(tree, set()))
                        compiled[key] = (inputs, compile_function(tree, inputs))
                    inputs, function = compiled[key]
                    missing = [pin for pin in inputs if pin not in connections]
                    if missing:
                        raise ValueError("%s (%s) leaves %s unconnected" % (name, cell, ",".join(missing)))
                    out = self.net(connections[output][0])
                    self.comb.append(("function", out, [self.net(connections[pin][0]) for pin in inputs], function))
                    self.drive(out, name)
            else:
                raise ValueError("no model for cell %s (%s)" % (cell, name))
        self.order_cells()

    def net(self, name):
        if name in (ZERO, ONE):
            key = "<%d>" % name
        else:
            key = name
        if key not in self.net_index:
            self.net_index[key] = len(self.net_index)
        return self.net_index[key]

    def drive(self, net, name):
        if net in self.driver:
            raise ValueError("net %d has two drivers, %s and %s" % (net, self.driver[net], name))
        self.driver[net] = name

    def order_cells(self):
        """Combinational cells in an order in which each one's inputs come first."""
        produced = {}
        for position, cell in enumerate(self.comb):
            produced[cell[1]] = position
        waiting = [0] * len(self.comb)
        users = {}
        for position, cell in enumerate(self.comb):
            for net in cell[2]:
                if net in produced:
                    waiting[position] += 1
                    users.setdefault(net, []).append(position)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for user in users.get(self.comb[position][1], []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.comb):
            raise ValueError("%d combinational cells lie on a loop" % (len(self.comb) - len(order)))
        self.comb = [self.comb[position] for position in order]

    def evaluate(self, ports, state, clock, latched, forced=None):
        """Net values for port values, register outputs and the clk level; updates the
        clock gates' latched enables where their clock is low. A net in forced ({net: value})
        keeps its value whatever drives it."""
        values = [UNKNOWN] * len(self.net_index)
        for key, value in (("<0>", ZERO), ("<1>", ONE)):
            if key in self.net_index:
                values[self.net_index[key]] = value
        for name, value in ports.items():
            if name in self.net_index:
                values[self.net_index[name]] = value
        values[self.net_index["clk"]] = clock
        for name, pins in self.flops.items():
            values[pins["Q"]] = state[name]
        if forced:
            for net, value in forced.items():
                values[net] = value
        for kind, out, inputs, function in self.comb:
            if kind == "function":
                values[out] = function(tuple(values[net] for net in inputs))
            elif kind == "buffer":
                values[out] = values[inputs[0]]
            else:
                clk, gate, sce = (values[net] for net in inputs)
                if clk == ZERO:
                    enable = ONE if ONE in (gate, sce) else (ZERO if gate == sce == ZERO else UNKNOWN)
                    latched[function] = enable
                elif clk == UNKNOWN:
                    latched[function] = UNKNOWN
                enable = latched[function]
                values[out] = ZERO if ZERO in (clk, enable) else (ONE if clk == enable == ONE else UNKNOWN)
            if forced and out in forced:
                values[out] = forced[out]
        return values


def captured(pins, values):
    """The value a register takes at its clock edge, from the values just before it."""
    if values[pins["RESET_B"]] == ZERO:
        return ZERO
    enable = values[pins["SCE"]]
    data, scan = values[pins["D"]], values[pins["SCD"]]
    if enable == ZERO:
        value = data
    elif enable == ONE:
        value = scan
    else:
        value = data if data == scan else UNKNOWN
    return UNKNOWN if values[pins["RESET_B"]] == UNKNOWN and value != ZERO else value


def capture(model, ports, loaded, forced=None, trace=None):
    """The state after one clk cycle with scan_en low, and the registers' clock classes.
    forced holds nets at a value in every evaluation, and trace (a dict) receives the net
    values of the four evaluations and the state between the edges."""
    latched = [UNKNOWN] * len(model.gates)
    low = model.evaluate(ports, loaded, ZERO, latched, forced)
    high = model.evaluate(ports, loaded, ONE, latched, forced)
    resets = [name for name, pins in model.flops.items() if low[pins["RESET_B"]] != ONE]
    state = dict(loaded)
    rising, falling = set(), set()
    for name, pins in model.flops.items():
        before, after = low[pins["CLK"]], high[pins["CLK"]]
        if before == ZERO and after == ONE:
            state[name] = captured(pins, low)
            rising.add(name)
        elif UNKNOWN in (before, after) and before != after:
            state[name] = UNKNOWN
            rising.add(name)
    settled = model.evaluate(ports, state, ONE, latched, forced)
    fallen = model.evaluate(ports, state, ZERO, latched, forced)
    if trace is not None:
        trace.update(low=low, high=high, state=state, settled=settled, fallen=fallen)
    final = dict(state)
    for name, pins in model.flops.items():
        before, after = settled[pins["CLK"]], fallen[pins["CLK"]]
        if before == ZERO and after == ONE:
            final[name] = captured(pins, settled)
            falling.add(name)
        elif UNKNOWN in (before, after) and before != after:
            final[name] = UNKNOWN
            falling.add(name)
    # A register that neither edge reaches is held shut by a clock gate whose clock toggles, or
    # is not clocked in test mode at all.
    gate_outputs = {gate[4]: (gate[1], index) for index, gate in enumerate(model.gates)}
    passing = {}
    for kind, out, inputs, function in model.comb:
        if kind == "buffer" or (kind == "function" and len(inputs) == 1):
            passing[out] = inputs[0]
    gated, unclocked = set(), set()
    for name, pins in model.flops.items():
        if name in rising or name in falling:
            continue
        net = pins["CLK"]
        seen = 0
        while net in passing and net not in gate_outputs and seen < 1000:
            net, seen = passing[net], seen + 1
        if net in gate_outputs:
            clock, index = gate_outputs[net]
            if low[clock] != high[clock] and ZERO in (low[clock], high[clock]):
                gated.add(name)
                continue
        unclocked.add(name)
    return final, rising, falling, gated, unclocked, resets


# BENCH LOG

def read_log(path):
    loads, unloads, inputs, before = {}, {}, {}, {}
    done = False
    header = None
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            fields = line.split()
            if not fields or fields[0] not in ("LOAD", "UNLOAD", "INPUTS", "BEFORE", "CAPTURE"):
                continue
            if fields[0] == "CAPTURE":
                if line.startswith("CAPTURE BENCH DONE"):
                    done = True
                elif line.startswith("CAPTURE BENCH length"):
                    header = line
                else:
                    raise ValueError("log line %d: %s" % (number, line))
                continue
            try:
                pattern = int(fields[1])
                if fields[0] in ("LOAD", "UNLOAD"):
                    chain, bits = int(fields[2]), fields[3]
                    if not re.fullmatch(r"[01x]+", bits):
                        raise ValueError
                    (loads if fields[0] == "LOAD" else unloads)[(pattern, chain)] = bits
                elif fields[0] == "INPUTS":
                    values = dict(field.split("=") for field in fields[2:])
                    if sorted(values) != sorted(INPUT_PORTS):
                        raise ValueError
                    inputs[pattern] = {name: {"0": ZERO, "1": ONE}.get(value, UNKNOWN) for name, value in values.items()}
                else:
                    if not re.fullmatch(r"[01x]{%d}" % CHAINS, fields[2]):
                        raise ValueError
                    before[pattern] = fields[2]
            except (ValueError, IndexError):
                raise ValueError("log line %d unparsed: %s" % (number, line))
    if header is None or not done:
        raise ValueError("the log has no bench header or no CAPTURE BENCH DONE: the simulation did not finish")
    return loads, unloads, inputs, before


# CHECK

def judge(args):
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError("the chain file has chains %s, not 0 to %d" % (sorted(chains), CHAINS - 1))
    length = max(len(order) for order in chains.values())
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write("+length=%d\n+patterns=%d\n+seed=%d\n" % (length, args.patterns, args.seed))
        print("CAPTURE SETUP: %d chains, the longest %d registers" % (CHAINS, length))
        return 0

    model = Model(args.netlist, args.liberty)
    listed = {name for order in chains.values() for name in order}
    if listed != set(model.flops):
        raise ValueError("the chain file lists %d registers, the netlist has %d, %d in common"
                         % (len(listed), len(model.flops), len(listed & set(model.flops))))
    loads, unloads, inputs, before = read_log(args.log)
    patterns = sorted(inputs)
    if not patterns or patterns != list(range(len(patterns))):
        raise ValueError("the log has patterns %s" % patterns)
    failed = 0
    totals = {"compared": 0, "unknown": 0, "mismatches": 0}
    for pattern in patterns:
        for chain in range(CHAINS):
            if (pattern, chain) not in loads or (pattern, chain) not in unloads:
                raise ValueError("pattern %d has no load or unload for chain %d" % (pattern, chain))
            if len(loads[(pattern, chain)]) != length or len(unloads[(pattern, chain)]) != length:
                raise ValueError("pattern %d chain %d: %d and %d bits shifted, not %d"
                                 % (pattern, chain, len(loads[(pattern, chain)]), len(unloads[(pattern, chain)]), length))
        loaded = {}
        for chain, order in chains.items():
            bits = loads[(pattern, chain)]
            for position, name in enumerate(order):
                loaded[name] = {"0": ZERO, "1": ONE}.get(bits[length - 1 - position], UNKNOWN)
        # The sample just before the capture shows each chain's last register as loaded.
        contradicted = [chain for chain, order in chains.items()
                        if before[pattern][chain] != "x01"[[UNKNOWN, ZERO, ONE].index(loaded[order[-1]])]]
        ports = dict(HELD_PORTS)
        ports.update(inputs[pattern])
        final, rising, falling, gated, unclocked, resets = capture(model, ports, loaded)
        compared = unknown = 0
        mismatches = []
        for chain, order in chains.items():
            bits = unloads[(pattern, chain)]
            for position, name in enumerate(order):
                expected = final[name]
                seen = {"0": ZERO, "1": ONE}.get(bits[len(order) - 1 - position], UNKNOWN)
                if expected == UNKNOWN:
                    unknown += 1
                    continue
                compared += 1
                if seen != expected:
                    mismatches.append((chain, position, name, "x01"[[UNKNOWN, ZERO, ONE].index(seen)], expected))
        totals["compared"] += compared
        totals["unknown"] += unknown
        totals["mismatches"] += len(mismatches)
        changed = sum(1 for name in final if final[name] != loaded[name])
        print("PATTERN %d: %d registers take a rising edge, %d a falling edge, %d held by a closed clock gate, "
              "%d not clocked; %d change; %d compared, %d unknown in the model, %d differ"
              % (pattern, len(rising), len(falling), len(gated), len(unclocked), changed, compared, unknown,
                 len(mismatches)))
        for chain, position, name, seen, expected in mismatches[:5]:
            print("MISMATCH pattern %d chain %d position %d %s: shifted out %s, computed %d"
                  % (pattern, chain, position, name, seen, expected))
        for name in sorted(unclocked)[:5]:
            print("UNCLOCKED pattern %d %s: neither clk edge reaches its clock pin in test mode" % (pattern, name))
        for name in sorted(resets)[:5]:
            print("RESET pattern %d %s: reset pin not high in the capture state" % (pattern, name))
        if contradicted:
            print("LOAD pattern %d: the sample before the capture contradicts the loaded state in chains %s"
                  % (pattern, contradicted))
        failed += bool(mismatches) + bool(unclocked) + bool(resets) + bool(contradicted)
        if changed == 0:
            print("PATTERN %d: FAIL, the capture changed no register" % pattern)
            failed += 1
    verdict = "PASS" if failed == 0 and totals["compared"] > 0 else "FAIL"
    print("CAPTURE %s: %d patterns, %d register values compared, %d unknown in the model, %d differ, %d faults"
          % (verdict, len(patterns), totals["compared"], totals["unknown"], totals["mismatches"], failed))
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Judges the scan capture simulation of a Laoag-DP netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty file")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--plusargs", help="before the simulation: write its plusargs here")
    group.add_argument("--log", help="after the simulation: its log")
    args = parser.parse_args()
    try:
        return judge(args)
    except (OSError, ValueError, KeyError) as error:
        print("CAPTURE FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
