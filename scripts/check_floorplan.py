#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tempfile

STRIP = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
TAP_BANKS = {"near0": "A", "near1": "A", "far": "B", "eq": "B"}
HISTORY_BANKS = ("hist0", "hist1", "hist2", "hist3")
SOUTH_BANKS = ("dline", "state")
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
SCAN_CHAINS = 5
SPI_OUTPUT = re.compile(r"(^|\.)u_spi\.spi_miso(\$|$)")
SYNC_FIRST_STAGE = re.compile(r"\.(meta|stage1)\$")


# READERS

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {},
              "blockages": [], "pins": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            statement.append(line.strip())
            if not statement[-1].endswith(";"):
                continue
            parse_statement(design, section, " ".join(statement))
            statement = []
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    if section == "COMPONENTS" and statement.startswith("-"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units,
                "orient": orient}
        else:
            name, master = statement.split()[1:3]
            design["components"][name.replace("\\", "")] = {"master": master, "status": "UNPLACED"}
    elif section == "BLOCKAGES" and statement.startswith("-"):
        kind = statement.split()[1]
        density = re.search(r"PARTIAL\s+([\d.]+)", statement)
        component = re.search(r"COMPONENT\s+(\S+)", statement)
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design["blockages"].append({
                "kind": kind, "rect": [int(n) / units for n in rect],
                "density": float(density.group(1)) if density else None,
                "component": component.group(1) if component else None})
    elif section == "PINS" and statement.startswith("-"):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        design["pins"][words[1]] = {"net": net.group(1) if net else words[1],
                                    "direction": direction.group(1) if direction else ""}
    elif section in ("NETS", "SPECIALNETS") and statement.startswith("-"):
        # The layout writes the nets between ports and pads as special nets, and a net may
        # stand in both sections.
        name = statement.split()[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        connections = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        known = design["nets"].setdefault(name, [])
        present = set(known)
        known.extend(connection for connection in connections if connection not in present)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*?)\s*$", line)
            if match and not line.lstrip().startswith("#"):
                settings[match.group(1)] = match.group(2)
    return settings


def read_pads(path):
    pads = []
    with open(path) as pad_list:
        for line in pad_list:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[2].strip().isdigit():
                pads.append({"pin": fields[0], "side": fields[1].strip().lower(),
                             "position": int(fields[2]), "instance": fields[3].strip(),
                             "signal": fields[4].strip(), "cell": fields[5].strip()})
    return pads


# GEOMETRY

def outline(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def core_area(design):
    boxes = []
    for row in design["rows"]:
        x, y = float(row[3]), float(row[4])
        count, step = int(row[7]), float(row[11])
        boxes.append((x, y, x + count * step, y))
    if not boxes:
        return None
    units = design["units"]
    height = 3.78
    return [min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, max(b[3] for b in boxes) / units + height]


def find_bank(design, bank):
    pattern = re.compile(r"(^|\.)u_bank_%s\." % bank)
    found = [name for name, component in design["components"].items()
             if pattern.search(name) and component["master"].startswith("RM_IHPSG13")]
    return found[0] if len(found) == 1 else None


# CHECKS

class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def result(self, name, ok, detail):
        self.lines.append("%-6s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        self.lines.append("%-6s %-22s %s" % ("NOTE", name, detail))


def check_utilization(report, design, masters):
    core = core_area(design)
    if core is None:
        report.result("utilization", False, "no rows in the floorplan DEF")
        return
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
            area += master["size"][0] * master["size"][1]
    if unknown:
        report.result("utilization", False, "masters without LEF: %s" % " ".join(sorted(unknown)))
        return
    core_square = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_square
    ok = abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    report.result("utilization", ok, "%.1f%% of a %.1f x %.1f um core (target %.0f +/- %.0f)"
                  % (utilization, core[2] - core[0], core[3] - core[1], TARGET_UTILIZATION,
                     UTILIZATION_TOLERANCE))


def check_pads(report, design, masters, pads):
    if len(pads) != 64:
        report.result("pad list", False, "%d pads listed, 64 expected" % len(pads))
    die = [n / design["units"] for n in design["die"]]
    misplaced = []
    for pad in pads:
        component = design["components"].get(pad["instance"])
        if component is None or component.get("status") not in ("PLACED", "FIXED"):
            misplaced.append("%s unplaced" % pad["instance"])
            continue
        box = outline(component, masters)
        distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                     "east": die[2] - box[2], "north": die[3] - box[3]}
        side = min(distances, key=distances.get)
        if side != pad["side"]:
            misplaced.append("%s on %s, listed %s" % (pad["instance"], side, pad["side"]))
    for side in ("west", "south", "east", "north"):
        count = sum(1 for pad in pads if pad["side"] == side)
        if count != 16:
            misplaced.append("%d pads listed on %s" % (count, side))
    report.result("pad sides", not misplaced,
                  "; ".join(misplaced) if misplaced else "%d pads on their listed sides" % len(pads))


def check_macros(report, design, masters):
    names = {bank: find_bank(design, bank) for bank in
             list(TAP_BANKS) + list(HISTORY_BANKS) + list(SOUTH_BANKS)}
    missing = [bank for bank, name in names.items() if name is None]
    if missing:
        report.result("macros", False, "no single macro found for %s" % " ".join(missing))
        return None
    strips = {bank: design["components"][names[bank]] for bank in list(TAP_BANKS) + list(HISTORY_BANKS)}
    faults = []
    for bank, component in strips.items():
        if component["master"] != STRIP:
            faults.append("%s is %s" % (bank, component["master"]))
        if component["orient"] not in ("W", "FW"):
            faults.append("%s stands %s, not turned" % (bank, component["orient"]))
    if faults:
        report.result("macro orientation", False, "; ".join(faults))
        return None

    # Columns and channels: a channel lies between a strip with pins east (W) and one with pins west (FW).
    boxes = {bank: outline(component, masters) for bank, component in strips.items()}
    middle = [bank for bank in TAP_BANKS]
    north = list(HISTORY_BANKS)
    middle_top = max(boxes[bank][3] for bank in middle)
    north_bottom = min(boxes[bank][1] for bank in north)
    if middle_top > north_bottom:
        faults.append("history banks do not stand north of the tap banks")

    channels = {}
    for row in (middle, north):
        row_sorted = sorted(row, key=lambda bank: boxes[bank][0])
        orients = [strips[bank]["orient"] for bank in row_sorted]
        if orients != ["W", "FW", "W", "FW"]:
            faults.append("row %s has orientations %s, not two facing pairs"
                          % (",".join(row_sorted), ",".join(orients)))
            continue
        for label, (west, east) in (("A", row_sorted[0:2]), ("B", row_sorted[2:4])):
            gap = boxes[east][0] - boxes[west][2]
            channels.setdefault(label, []).append((gap, boxes[west][2], boxes[east][0],
                                                   min(boxes[west][1], boxes[east][1]),
                                                   max(boxes[west][3], boxes[east][3])))
            for bank in (west, east):
                expected = TAP_BANKS.get(bank)
                if expected and expected != label:
                    faults.append("%s faces channel %s, planned %s" % (bank, label, expected))
    report.result("strip rows", not faults, "; ".join(faults) if faults else
                  "tap banks in the middle row (near0, near1 on A; far, eq on B), history banks north")

    south_faults = []
    core = core_area(design)
    for bank in SOUTH_BANKS:
        component = design["components"][names[bank]]
        box = outline(component, masters)
        if component["orient"] not in ("FS", "S"):
            south_faults.append("%s pins do not face north (%s)" % (bank, component["orient"]))
        if core and box[1] - core[1] > 5.0:
            south_faults.append("%s stands %.1f um above the core's south edge" % (bank, box[1] - core[1]))
    report.result("south macros", not south_faults, "; ".join(south_faults) if south_faults else
                  "delay line and call state on the south edge, pins north")
    return channels


def check_channels(report, design, channels, settings):
    if channels is None:
        report.result("channel keep-outs", False, "channels not found, so keep-outs not judged")
        return
    width = float(settings.get("MACRO_CHANNEL_WIDTH", "nan"))
    faults = []
    for label, spans in sorted(channels.items()):
        for gap, left, right, bottom, top in spans:
            if abs(gap - width) > 1.0:
                faults.append("channel %s is %.1f um wide, set %.1f" % (label, gap, width))
        left = min(span[1] for span in spans)
        right = max(span[2] for span in spans)
        bottom = min(span[3] for span in spans)
        top = max(span[4] for span in spans)
        covered = [b for b in design["blockages"]
                   if b["kind"] == "PLACEMENT" and b["density"] is not None
                   and b["rect"][0] <= left + 5 and b["rect"][2] >= right - 5
                   and b["rect"][1] <= bottom + 10 and b["rect"][3] >= top - 10]
        if not covered:
            faults.append("channel %s has no partial placement blockage over its length" % label)
    report.result("channel keep-outs", not faults, "; ".join(faults) if faults else
                  "channels A and B %.0f um wide, each under a partial blockage" % width)


def check_layers(report, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    ok = low == "Metal1" and high == "Metal5"
    report.result("routing layers", ok, "%s to %s (Metal1 to Metal5 planned)" % (low, high))


def read_chains(path):
    chains = {}
    with open(path) as chain_file:
        header = chain_file.readline().split()
        if header != ["chain", "position", "register"]:
            raise ValueError("header %s" % " ".join(header))
        for number, line in enumerate(chain_file, 2):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError("line %d: %s" % (number, line.strip()))
            order = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(order):
                raise ValueError("line %d: position %s out of order" % (number, fields[1]))
            order.append(fields[2])
    return chains


def check_scan(report, design, stage, chains_path):
    if stage != "stitched":
        report.note("scan chains", "not judged at the %s stage: chains are stitched after the first "
                                   "global placement" % stage)
        return
    try:
        planned = read_chains(chains_path)
    except (OSError, TypeError, ValueError) as error:
        report.result("scan chains", False, "chain file %s unreadable: %s" % (chains_path, error))
        return
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    scan_registers = {inst for inst, pin in net_of if pin == "SCD"}

    faults = []
    lengths = []
    chained = {}
    for chain in range(SCAN_CHAINS):
        port = "scan_out[%d]" % chain
        if port not in design["pins"]:
            faults.append("no port %s" % port)
            continue
        registers, source, problem = trace_chain(design, net_of, design["pins"][port]["net"])
        registers.reverse()
        for register in registers:
            chained[register] = chained.get(register, 0) + 1
        if source != "scan_in[%d]" % chain:
            faults.append("%s leads back to %s after %d registers"
                          % (port, source if source else "no scan input (%s)" % problem, len(registers)))
            continue
        lengths.append(len(registers))
        listed = planned.get(chain, [])
        if len(registers) != len(listed):
            faults.append("chain %d holds %d registers, the chain file %d" % (chain, len(registers), len(listed)))
        elif registers != listed:
            position = next(n for n in range(len(listed)) if registers[n] != listed[n])
            faults.append("chain %d has %s at position %d, the chain file %s"
                          % (chain, registers[position], position, listed[position]))
        if chain == 0 and (not registers or not SPI_OUTPUT.search(registers[0])):
            faults.append("chain 0 is headed by %s, not the SPI output register"
                          % (registers[0] if registers else "no register"))
        if registers and SYNC_FIRST_STAGE.search(registers[-1]):
            faults.append("chain %d ends on synchronizer stage %s" % (chain, registers[-1]))

    extra = sorted(set(planned) - set(range(SCAN_CHAINS)))
    if extra:
        faults.append("the chain file lists chains %s" % ", ".join(str(chain) for chain in extra))
    unchained = sorted(scan_registers - set(chained))
    if unchained:
        faults.append("%d scan registers on no chain, such as %s" % (len(unchained), unchained[0]))
    repeated = sorted(register for register, count in chained.items() if count > 1)
    if repeated:
        faults.append("%d registers on two chains, such as %s" % (len(repeated), repeated[0]))
    report.result("scan chains", not faults, "; ".join(faults) if faults else
                  "%d chains from scan_in to scan_out as in the chain file, %s registers (%d scan "
                  "registers), chain 0 headed by the SPI output register, none ends on a synchronizer "
                  "first stage" % (len(lengths), " + ".join(str(n) for n in lengths), len(scan_registers)))


def trace_chain(design, net_of, net):
    """Walks back from a scan output through scan flops (SCD pin), buffers and pads."""
    registers = []
    visited = set()
    while net not in visited:
        visited.add(net)
        connections = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN"]
        output_pads = [inst for inst, pin in connections if pin == "pad"
                       and "Out" in design["components"].get(inst, {}).get("master", "")]
        if output_pads:
            net = net_of.get((output_pads[0], "c2p"))
            continue
        drivers = [(inst, pin) for inst, pin in connections if pin in ("Q", "Q_N", "X", "Y", "p2c")]
        if len(drivers) != 1:
            return registers, None, "net %s has %d drivers" % (net, len(drivers))
        inst, pin = drivers[0]
        if pin == "p2c":
            ports = [p for i, p in design["nets"].get(net_of.get((inst, "pad")), []) if i == "PIN"]
            return registers, ports[0] if ports else None, "pad %s has no port" % inst
        if (inst, "SCD") in net_of:
            registers.append(inst)
            net = net_of[(inst, "SCD")]
        elif pin in ("Q", "Q_N"):
            return registers, None, "the scan data pin of %s is open" % inst
        elif (inst, "A") in net_of:
            net = net_of[(inst, "A")]
        else:
            return registers, None, "%s drives net %s from pin %s" % (inst, net, pin)
    return registers, None, "the trace comes back to net %s" % net


# SELF-TEST

SELFTEST_LEF = """MACRO %s
  CLASS BLOCK ;
  SIZE 784.48 BY 626.7 ;
END %s
MACRO RM_IHPSG13_1P_1024x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 336.46 ;
END RM_IHPSG13_1P_1024x64_c2_bm_bist
MACRO RM_IHPSG13_1P_512x64_c2_bm_bist
  CLASS BLOCK ;
  SIZE 784.48 BY 191.34 ;
END RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO pad
  CLASS PAD INPUT ;
  SIZE 80 BY 180 ;
END pad
MACRO padOut
  CLASS PAD OUTPUT ;
  SIZE 80 BY 180 ;
END padOut
MACRO cell
  CLASS CORE ;
  SIZE 40 BY 20 ;
END cell
""" % (STRIP, STRIP)


SELFTEST_CHAINS = [
    ["u_core.u_spi.spi_miso$_DFF_NN0_", "u_core.u_spi.bit_count[0]$_DFF_PN0_", "u_core.u_spi.bit_count[1]$_DFF_PN0_"],
    ["u_core.u_spi.u_request_sync.meta$_DFF_PN0_", "u_core.u_spi.u_request_sync.q$_DFF_PN0_",
     "u_core.u_regs.ctrl[0]$_DFF_PN0_"],
    ["u_core.u_regs.ctrl[1]$_DFF_PN0_", "u_core.u_regs.ctrl[2]$_DFF_PN0_", "u_core.u_regs.ctrl[3]$_DFF_PN0_"],
    ["u_core.u_pcm.slot[0]$_DFF_PN0_", "u_core.u_pcm.slot[1]$_DFF_PN0_", "u_core.u_pcm.slot[2]$_DFF_PN0_"],
    ["u_core.u_host.data[0]$_DFF_P_", "u_core.u_host.data[1]$_DFF_P_", "u_core.u_host.data[2]$_DFF_P_"],
]


def selftest_scan(fault):
    """Stitched chains as the layout writes them: pad nets as special nets, a buffer in chain 2,
    and a synchronizer pair in chain 1 whose second stage takes its scan data from its D net."""
    chains = [list(order) for order in SELFTEST_CHAINS]
    if fault == "head":
        chains[0][0], chains[0][1] = chains[0][1], chains[0][0]
    if fault == "tail":
        chains[4][2] = "u_core.u_pcm.u_fs_sync.meta$_DFF_PN0_"
    nets = {}
    scan_data = {}
    cells = []
    for chain, order in enumerate(chains):
        net = "scan_in_core_%d" % chain
        nets.setdefault(net, []).append(("u_pad_scan_in_%d" % chain, "p2c"))
        for position, register in enumerate(order):
            cells.append(register)
            if chain == 2 and position == 1:
                nets[net].append(("scan_buffer", "A"))
                net = "scan_buffered"
                nets[net] = [("scan_buffer", "X")]
                cells.append("scan_buffer")
            if position > 0 and SYNC_FIRST_STAGE.search(order[position - 1]):
                nets[net].append(("sync_buffer", "A"))
                net = "sync_d"
                nets[net] = [("sync_buffer", "X"), (register, "D")]
                cells.append("sync_buffer")
            scan_data[register] = net
            net = "q_%d_%d" % (chain, position)
            nets[net] = [(register, "Q")]
        nets[net].append(("u_pad_scan_out_%d" % chain, "c2p"))
    if fault == "chain":
        scan_data[chains[1][2]], scan_data[chains[2][2]] = scan_data[chains[2][2]], scan_data[chains[1][2]]
    if fault == "open":
        del scan_data[chains[3][0]]
    for register, net in scan_data.items():
        nets[net].append((register, "SCD"))
    special = {}
    pins = []
    for chain in range(SCAN_CHAINS):
        for port, pad, direction in (("scan_in[%d]", "u_pad_scan_in_%d", "INPUT"),
                                     ("scan_out[%d]", "u_pad_scan_out_%d", "OUTPUT")):
            special[port % chain] = [("PIN", port % chain), (pad % chain, "pad")]
            pins.append("    - %s + NET %s + SPECIAL + DIRECTION %s + USE SIGNAL ;" % (port % chain, port % chain,
                                                                                     direction))
    chain_lines = ["chain\tposition\tregister"]
    for chain, order in enumerate(chains):
        chain_lines += ["%d\t%d\t%s" % (chain, position, register) for position, register in enumerate(order)]
    return cells, nets, special, pins, chain_lines


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def selftest_files(folder, fault):
    """Writes a small floorplan that meets every target, with one fault put in."""
    units = 1000
    die, left, bottom, side = 3900, 340, 340, 3200
    strip_w, strip_h, channel = 626.7, 784.48, 220
    gap = (side - 4 * strip_w - 2 * channel) / 3
    columns = [left + gap, left + gap + strip_w + channel, left + 2 * gap + 2 * strip_w + channel,
               left + 2 * gap + 3 * strip_w + 2 * channel]
    orients = ["W", "FW", "W", "FW"]
    north_y = bottom + side - 40 - strip_h
    middle_y = north_y - 60 - strip_h
    components = []
    for bank, row, column in (("near0", middle_y, 0), ("near1", middle_y, 1), ("far", middle_y, 2),
                              ("eq", middle_y, 3), ("hist0", north_y, 0), ("hist1", north_y, 1),
                              ("hist2", north_y, 2), ("hist3", north_y, 3)):
        orient = orients[column]
        if fault == "orientation" and bank == "far":
            orient = "N"
        components.append(("u_core.u_bank_%s.u_sram.u_macro" % bank, STRIP, columns[column], row, orient))
    if fault == "row":
        components = [(n.replace("hist1", "tmp").replace("near1", "hist1").replace("tmp", "near1"), m, x, y, o)
                      for n, m, x, y, o in components]
    components.append(("u_core.u_bank_dline.u_sram.u_macro", "RM_IHPSG13_1P_1024x64_c2_bm_bist", 900, bottom, "FS"))
    components.append(("u_core.u_bank_state.u_sram.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 1800, bottom, "FS"))
    cells = int(round((0.52 * side * side - 8 * strip_w * strip_h - 784.48 * (336.46 + 191.34)) / 800.0))
    if fault == "utilization":
        cells = int(cells * 1.4)
    scan_cells, nets, special, pins, chain_lines = selftest_scan(fault)
    components += [("u_core.cell%d" % n, "cell", 0, 0, "N") for n in range(cells - len(scan_cells))]
    components += [(name, "cell", 0, 0, "N") for name in scan_cells]
    pad_lines = ["pin\tside\tposition\tinstance\tsignal\tcell"]
    pitch = (die - 640) / 16
    pin = 1
    for side_name in ("west", "south", "east", "north"):
        for position in range(1, 17):
            name = "u_pad_%s_%d" % (side_name, position)
            slot = 17 - position if side_name in ("west", "north") else position
            along = 320 + (slot - 0.5) * pitch - 40
            placed_side = side_name
            if fault == "pad" and pin == 17:
                placed_side = "north"
            x, y, orient = {"west": (140, along, "FW"), "east": (die - 320, along, "W"),
                            "south": (along, 140, "N"), "north": (along, die - 320, "FS")}[placed_side]
            components.append((name, "pad", x, y, orient))
            pad_lines.append("%d\t%s\t%d\t%s\tsig%d\tpad" % (pin, side_name, position, name, pin))
            pin += 1
    for chain in range(SCAN_CHAINS):
        along = die / 2 + (chain - SCAN_CHAINS) * 2 * pitch
        components.append(("u_pad_scan_out_%d" % chain, "padOut", along, die - 320, "FS"))
        components.append(("u_pad_scan_in_%d" % chain, "pad", along + pitch, die - 320, "FS"))
    blockages = []
    if fault != "keepout":
        for column in (0, 2):
            blockages.append((columns[column] + strip_w + 2, middle_y - 2,
                              columns[column] + strip_w + channel - 2, north_y + strip_h))
    lines = ["VERSION 5.8 ;", "DESIGN laoag_dp ;", "UNITS DISTANCE MICRONS %d ;" % units,
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die * units, die * units)]
    for n in range(int(side / 3.78)):
        lines.append("ROW ROW_%d CoreSite %d %d N DO %d BY 1 STEP 480 0 ;"
                     % (n, left * units, int((bottom + 3.78 * n) * units), int(side / 0.48)))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient in components:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (def_name(name), master, int(x * units), int(y * units),
                                                               orient))
    lines.append("END COMPONENTS")
    lines.append("BLOCKAGES %d ;" % len(blockages))
    for rect in blockages:
        lines.append("    - PLACEMENT + PARTIAL 50.0 RECT ( %d %d ) ( %d %d ) ;" % tuple(int(v * units) for v in rect))
    lines.append("END BLOCKAGES")
    lines += ["PINS %d ;" % len(pins)] + pins + ["END PINS"]
    for section, section_nets in (("SPECIALNETS", special), ("NETS", nets)):
        lines.append("%s %d ;" % (section, len(section_nets)))
        for net, connections in section_nets.items():
            lines.append("    - %s %s + USE SIGNAL ;" % (def_name(net), " ".join(
                "( %s %s )" % (def_name(inst), pin) for inst, pin in connections)))
        lines.append("END %s" % section)
    lines.append("END DESIGN")
    paths = {name: os.path.join(folder, name)
             for name in ("test.def", "test.lef", "pads.tsv", "config.mk", "chains.tsv")}
    with open(paths["test.def"], "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(paths["test.lef"], "w") as out:
        out.write(SELFTEST_LEF)
    with open(paths["pads.tsv"], "w") as out:
        out.write("\n".join(pad_lines) + "\n")
    with open(paths["chains.tsv"], "w") as out:
        out.write("\n".join(chain_lines) + "\n")
    with open(paths["config.mk"], "w") as out:
        out.write("export MIN_ROUTING_LAYER = Metal1\nexport MAX_ROUTING_LAYER = %s\nexport MACRO_CHANNEL_WIDTH = %d\n"
                  % ("Metal6" if fault == "layers" else "Metal5", channel))
    return paths


def run_checks(def_path, floorplan_def, lefs, config, pads, stage, chains=None):
    masters = read_lef(lefs)
    design = read_def(def_path)
    floorplan = read_def(floorplan_def) if floorplan_def else design
    settings = read_config(config)
    report = Report()
    check_utilization(report, floorplan, masters)
    check_pads(report, design, masters, read_pads(pads))
    channels = check_macros(report, design, masters)
    check_channels(report, design, channels, settings)
    check_layers(report, settings)
    check_scan(report, design, stage, chains)
    return report


def selftest():
    expected = {None: None, "orientation": ("macro orientation", ""), "row": ("strip rows", ""),
                "pad": ("pad sides", ""), "keepout": ("channel keep-outs", ""), "layers": ("routing layers", ""),
                "utilization": ("utilization", ""), "chain": ("scan chains", "scan_out[1] leads back to scan_in[2]"),
                "open": ("scan chains", "scan_out[3] leads back to no scan input"),
                "head": ("scan chains", "chain 0 is headed by u_core.u_spi.bit_count[0]"),
                "tail": ("scan chains", "chain 4 ends on synchronizer stage")}
    missed = []
    for fault, check in expected.items():
        with tempfile.TemporaryDirectory() as folder:
            paths = selftest_files(folder, fault)
            report = run_checks(paths["test.def"], None, [paths["test.lef"]], paths["config.mk"],
                                paths["pads.tsv"], "stitched", paths["chains.tsv"])
        failed = [line.split()[1] for line in report.lines if line.startswith("FAIL")]
        label = fault or "good floorplan"
        if fault is None and report.failed:
            missed.append("%s: failed %s" % (label, ", ".join(failed)))
        elif fault is not None and not any(line.startswith("FAIL") and check[0] in line and check[1] in line
                                           for line in report.lines):
            missed.append("%s: the fault was not found" % label)
        print("%-16s %s" % (label, "caught by " + check[0] if fault else
                            ("passes" if not report.failed else "FAILS")))
    if missed:
        print("SELFTEST FAIL: " + "; ".join(missed))
        return 1
    print("SELFTEST PASS: the good floorplan passes and each of %d faults is caught" % (len(expected) - 1))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a Laoag-DP DEF")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--pads")
    parser.add_argument("--stage", choices=("floorplan", "placed", "stitched"), default="placed")
    parser.add_argument("--chains", help="chain file of the stitched stage")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    for option in ("def_path", "config", "pads"):
        if not getattr(args, option) or not os.path.exists(getattr(args, option)):
            print("FAIL   inputs                 missing --%s" % option.replace("_path", ""))
            return 1
    if args.stage == "stitched" and (not args.chains or not os.path.exists(args.chains)):
        print("FAIL   inputs                 missing --chains, which the stitched stage needs")
        return 1
    report = run_checks(args.def_path, args.floorplan_def, args.lef, args.config, args.pads, args.stage,
                        args.chains)
    print("\n".join(report.lines))
    print("FLOORPLAN CHECK %s: %d failed" % ("FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
