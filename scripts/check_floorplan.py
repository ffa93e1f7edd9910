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
BOND_PAD = "bondpad_70x70"
BOND_PREFIX = "IO_BOND_"
SUPPLY_PORTS = {"VDD": "VDD", "VSS": "VSS", "VDDIO": "IOVDD", "VSSIO": "IOVSS"}
NUMBERING = {"west": (1, -1), "south": (0, 1), "east": (1, 1), "north": (0, -1)}  # axis, sense of bond order
EDGE_TOLERANCE = 0.005


# READERS

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name and pin and words == ["END", pin]:
                    pin = None
                elif name and pin and words[:1] == ["LAYER"] and len(words) >= 2:
                    masters[name]["pins"][pin].add(words[1])
                elif name and words[:1] == ["PIN"] and len(words) >= 2:
                    pin = words[1]
                    masters[name]["pins"][pin] = set()
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words == ["END", name]:
                    name = None
    return masters


def read_def(path, keep_master=None, keep_net=None):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {},
              "blockages": [], "pins": {}, "nets": {}, "keep_master": keep_master, "keep_net": keep_net}
    section = None
    statement = []
    skipping = False
    with open(path) as def_file:
        for line in def_file:
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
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
                # Only the connection list of a net is read. Its wiring is passed over, which
                # keeps a routed DEF small in memory.
                if section not in ("NETS", "SPECIALNETS") or "+" not in line:
                    continue
                skipping = True
            parse_statement(design, section, " ".join(statement))
            statement = []
    return design


def parse_statement(design, section, statement):
    units = design["units"]
    if section == "COMPONENTS" and statement.startswith("-"):
        words = statement.split()
        if design["keep_master"] and len(words) > 2 and not design["keep_master"](words[2]):
            return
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
        design["pins"][words[1].replace("\\", "")] = {
            "net": (net.group(1) if net else words[1]).replace("\\", ""),
            "direction": direction.group(1) if direction else "", "shapes": pin_shapes(statement, units)}
    elif section in ("NETS", "SPECIALNETS") and statement.startswith("-"):
        # The layout writes the nets between ports and pads as special nets, and a net may
        # stand in both sections.
        name = statement.split()[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        connections = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        if design["keep_net"] and not design["keep_net"](connections):
            return
        known = design["nets"].setdefault(name, [])
        present = set(known)
        known.extend(connection for connection in connections if connection not in present)


def pin_shapes(statement, units):
    """Pin shapes in um, each as (layer, rect), with rect None for a port that is not placed."""
    ports = re.split(r"\+\s+PORT\b", statement)
    shapes = []
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)[^()+]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            port)
        for layer, *corners in layers:
            if not place:
                shapes.append((layer, None))
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            points = [turn(orient, int(corners[0]), int(corners[1])), turn(orient, int(corners[2]), int(corners[3]))]
            shapes.append((layer, [(x + min(p[0] for p in points)) / units, (y + min(p[1] for p in points)) / units,
                                   (x + max(p[0] for p in points)) / units, (y + max(p[1] for p in points)) / units]))
    return shapes


def turn(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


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
        side = nearest_side(outline(component, masters), die)
        if side != pad["side"]:
            misplaced.append("%s on %s, listed %s" % (pad["instance"], side, pad["side"]))
    for side in ("west", "south", "east", "north"):
        count = sum(1 for pad in pads if pad["side"] == side)
        if count != 16:
            misplaced.append("%d pads listed on %s" % (count, side))
    report.result("pad sides", not misplaced,
                  "; ".join(misplaced) if misplaced else "%d pads on their listed sides" % len(pads))


def placed(design, name):
    component = design["components"].get(name)
    return component if component and component.get("status") in ("PLACED", "FIXED") else None


def nearest_side(box, die):
    distances = {"west": box[0] - die[0], "south": box[1] - die[1],
                 "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def contains(outer, inner):
    return (inner[0] >= outer[0] - EDGE_TOLERANCE and inner[1] >= outer[1] - EDGE_TOLERANCE
            and inner[2] <= outer[2] + EDGE_TOLERANCE and inner[3] <= outer[3] + EDGE_TOLERANCE)


def check_pad_cells(report, design, pads):
    faults = []
    for pad in pads:
        component = design["components"].get(pad["instance"])
        if component is None:
            faults.append("%s missing" % pad["instance"])
        elif component["master"] != pad["cell"]:
            faults.append("%s is %s, listed %s" % (pad["instance"], component["master"], pad["cell"]))
    report.result("pad cells", not faults, "; ".join(faults) if faults else
                  "%d pads with their listed cells" % len(pads))


def check_pad_order(report, design, masters, pads):
    die = [n / design["units"] for n in design["die"]]
    faults = []
    bond_order = sorted(pads, key=lambda pad: (list(NUMBERING).index(pad["side"]) if pad["side"] in NUMBERING
                                               else len(NUMBERING), pad["position"]))
    numbers = [int(pad["pin"]) if pad["pin"].strip().isdigit() else None for pad in bond_order]
    if numbers != list(range(1, len(pads) + 1)):
        faults.append("package pins do not count 1 to %d in bond order" % len(pads))
    for side, (axis, sense) in NUMBERING.items():
        listed = [pad for pad in bond_order if pad["side"] == side]
        if [pad["position"] for pad in listed] != list(range(1, len(listed) + 1)):
            faults.append("%s positions are not 1 to %d" % (side, len(listed)))
        along = {}
        for pad in listed:
            component = placed(design, pad["instance"])
            if component is None or component["master"] not in masters:
                faults.append("%s order not judged, %s not placed" % (side, pad["instance"]))
                break
            box = outline(component, masters)
            if nearest_side(box, die) != side:
                faults.append("%s order not judged, %s stands on another side" % (side, pad["instance"]))
                break
            along[pad["instance"]] = sense * (box[axis] + box[axis + 2]) / 2
        else:
            order = sorted(listed, key=lambda pad: along[pad["instance"]])
            for place, (want, have) in enumerate(zip(listed, order), 1):
                if want is not have:
                    faults.append("%s place %d holds %s, listed %s"
                                  % (side, place, have["instance"], want["instance"]))
                    break
            centres = sorted(along.values())
            if any(b - a < EDGE_TOLERANCE for a, b in zip(centres, centres[1:])):
                faults.append("two %s pads share a place" % side)
    report.result("pad order", not faults, "; ".join(faults) if faults else
                  "%d pads in bond order, counter-clockwise from the north end of the west side" % len(pads))


def check_bond_pads(report, design, masters, pads):
    die = [n / design["units"] for n in design["die"]]
    faults = []
    listed = set()
    for pad in pads:
        name = BOND_PREFIX + pad["instance"]
        listed.add(name)
        cell = placed(design, pad["instance"])
        bond = placed(design, name)
        if cell is None or cell["master"] not in masters:
            faults.append("bond pad of %s not judged, no placed pad cell" % pad["instance"])
            continue
        if bond is None:
            faults.append("%s has no placed bond pad %s" % (pad["instance"], name))
            continue
        if bond["master"] != BOND_PAD or BOND_PAD not in masters:
            faults.append("%s is %s, not %s" % (name, bond["master"], BOND_PAD))
            continue
        cell_box = outline(cell, masters)
        box = outline(bond, masters)
        side = nearest_side(cell_box, die)
        gap = {"west": cell_box[0] - box[2], "south": cell_box[1] - box[3],
               "east": box[0] - cell_box[2], "north": box[1] - cell_box[3]}[side]
        low, high = (1, 3) if side in ("west", "east") else (0, 2)
        if abs(gap) > EDGE_TOLERANCE:
            faults.append("%s stands %.3f um off the outer edge of %s" % (name, gap, pad["instance"]))
        elif box[low] < cell_box[low] - EDGE_TOLERANCE or box[high] > cell_box[high] + EDGE_TOLERANCE:
            faults.append("%s reaches past the ends of %s" % (name, pad["instance"]))
    extra = sorted(name for name in design["components"] if name.startswith(BOND_PREFIX) and name not in listed)
    if extra:
        faults.append("%d bond pads without a listed pad, such as %s" % (len(extra), extra[0]))
    report.result("bond pads", not faults, "; ".join(faults) if faults else
                  "%d %s, each against the outer edge of its pad cell" % (len(pads), BOND_PAD))


def check_port_pins(report, design, masters, pads):
    bonds = {}
    for pad in pads:
        bond = placed(design, BOND_PREFIX + pad["instance"])
        if bond and bond["master"] in masters:
            bonds[pad["instance"]] = outline(bond, masters)
    layers = masters.get(BOND_PAD, {}).get("pins", {}).get("pad", set())
    ports = {}
    for pad in pads:
        ports.setdefault(SUPPLY_PORTS.get(pad["signal"], pad["signal"]), []).append(pad)
    faults = []
    for port, port_pads in sorted(ports.items()):
        pin = design["pins"].get(port)
        if pin is None:
            faults.append("no port %s" % port)
            continue
        supply = port_pads[0]["signal"] in SUPPLY_PORTS
        if len(pin["shapes"]) != len(port_pads):
            faults.append("%s has %d pin shapes for %d pads" % (port, len(pin["shapes"]), len(port_pads)))
        for layer, rect in pin["shapes"]:
            if rect is None:
                faults.append("a pin of %s is not placed" % port)
                continue
            owners = [pad for pad, box in bonds.items() if contains(box, rect)]
            if not owners:
                faults.append("a pin of %s at (%.1f, %.1f) lies on no bond pad" % (port, rect[0], rect[1]))
            elif not set(owners) & set(pad["instance"] for pad in port_pads):
                faults.append("a pin of %s lies on the bond pad of %s" % (port, owners[0]))
            if layer not in layers:
                faults.append("a pin of %s is on %s, which the bond pad does not carry" % (port, layer))
        connections = set(design["nets"].get(pin["net"], []))
        for pad in port_pads:
            if pad["instance"] not in bonds:
                faults.append("%s has no bond pad for the pin of %s" % (pad["instance"], port))
                continue
            count = sum(1 for layer, rect in pin["shapes"] if rect and contains(bonds[pad["instance"]], rect))
            if count != 1:
                faults.append("%s has %d pins on the bond pad of %s" % (port, count, pad["instance"]))
            needed = [(BOND_PREFIX + pad["instance"], "pad")] + ([] if supply else [(pad["instance"], "pad")])
            missing = [inst for inst, pin_name in needed if (inst, pin_name) not in connections]
            if missing:
                faults.append("net %s does not reach %s" % (pin["net"], " or ".join(missing)))
    unlisted = sorted(set(design["pins"]) - set(ports))
    if unlisted:
        faults.append("ports without a listed pad: %s" % " ".join(unlisted))
    supplies = [port for port, port_pads in ports.items() if port_pads[0]["signal"] in SUPPLY_PORTS]
    report.result("port pins", not faults, "; ".join(faults) if faults else
                  "%d signal ports with one pin on their own bond pad, %d supply ports with one pin on each "
                  "of their %d bond pads" % (len(ports) - len(supplies), len(supplies),
                                            sum(len(ports[port]) for port in supplies)))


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
    if stage == "routed":
        report.note("scan chains", "judged on the placed DEF at the stitched stage")
        return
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
MACRO padSupply
  CLASS PAD POWER ;
  SIZE 80 BY 180 ;
END padSupply
MACRO bondpad_70x70
  CLASS COVER ;
  SIZE 70 BY 70 ;
  PIN pad
    PORT
      LAYER Metal5 ;
        RECT 0 0 70 70 ;
    END
  END pad
END bondpad_70x70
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


SELFTEST_SUPPLIES = {3: "VDD", 4: "VSS", 12: "VDDIO", 13: "VSSIO"}


def selftest_scan(fault):
    """Stitched chains as the layout writes them: a buffer in chain 2, and a synchronizer pair
    in chain 1 whose second stage takes its scan data from its D net."""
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
    chain_lines = ["chain\tposition\tregister"]
    for chain, order in enumerate(chains):
        chain_lines += ["%d\t%d\t%s" % (chain, position, register) for position, register in enumerate(order)]
    return cells, nets, chain_lines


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
    scan_cells, nets, chain_lines = selftest_scan(fault)
    components += [("u_core.cell%d" % n, "cell", 0, 0, "N") for n in range(cells - len(scan_cells))]
    components += [(name, "cell", 0, 0, "N") for name in scan_cells]

    # Pad ring: supplies on three sides, the scan pads on the north side
    pad_lines = ["pin\tside\tposition\tinstance\tsignal\tcell"]
    pitch = (die - 640) / 16
    pin = 1
    special = {}
    ports = {}
    bond_centres = {}
    for side_name in ("west", "south", "east", "north"):
        for position in range(1, 17):
            name, signal, cell, direction = "u_pad_%s_%d" % (side_name, position), "sig%d" % pin, "pad", "INPUT"
            if side_name == "north" and position > 6:
                chain, kind = (position - 7) // 2, ("in", "out")[(position - 7) % 2]
                name, signal = "u_pad_scan_%s_%d" % (kind, chain), "scan_%s[%d]" % (kind, chain)
                if kind == "out":
                    cell, direction = "padOut", "OUTPUT"
            elif side_name != "north" and position in SELFTEST_SUPPLIES:
                signal, cell = SELFTEST_SUPPLIES[position], "padSupply"
            pad_lines.append("%d\t%s\t%d\t%s\t%s\t%s" % (pin, side_name, position, name, signal, cell))
            slot = 17 - position if side_name in ("west", "north") else position
            if fault == "swap" and pin in (6, 7):
                slot = 17 - (13 - position)
            along = 320 + (slot - 0.5) * pitch - 40
            placed_side = "north" if fault == "pad" and pin == 17 else side_name
            x, y, orient = {"west": (140, along, "FW"), "east": (die - 320, along, "W"),
                            "south": (along, 140, "N"), "north": (along, die - 320, "FS")}[placed_side]
            bond_x, bond_y = {"west": (70, along + 5), "east": (die - 140, along + 5),
                              "south": (along + 5, 70), "north": (along + 5, die - 140)}[placed_side]
            if fault == "bondoff" and pin == 40:
                bond_x += 10
            components.append((name, "padOut" if fault == "master" and pin == 8 else cell, x, y, orient))
            if not (fault == "nobond" and pin == 22):
                components.append((BOND_PREFIX + name, BOND_PAD, bond_x, bond_y, orient))
            bond_centres[name] = (bond_x + 35, bond_y + 35)
            port = SUPPLY_PORTS.get(signal, signal)
            if signal in SUPPLY_PORTS:
                ports.setdefault(port, ("INPUT", "POWER" if "DD" in port else "GROUND", []))[2].append(name)
                special.setdefault(port, [("PIN", port)]).append((BOND_PREFIX + name, "pad"))
            else:
                ports[port] = (direction, "SIGNAL", [name])
                special[port] = [("PIN", port), (name, "pad"), (BOND_PREFIX + name, "pad")]
            pin += 1

    # Port pins on the bond pads
    if fault == "pin":
        ports["sig9"][2][0] = "u_pad_west_10"
    if fault == "supply":
        ports["VDD"][2][1] = "u_pad_west_3"
    pins = []
    for port, (direction, use, port_pads) in ports.items():
        pins.append("    - %s + NET %s + SPECIAL + DIRECTION %s + USE %s" % (port, port, direction, use) + "".join(
            " + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( %d %d ) N"
            % tuple(int(v * units) for v in bond_centres[pad]) for pad in port_pads) + " ;")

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
    if stage == "routed":
        # Standard cells and the nets between them are left out of a routed DEF, and the
        # utilization is taken from the floorplan DEF.
        design = read_def(def_path, keep_master=lambda master: not masters.get(master, {}).get("class", "")
                          .startswith("CORE"), keep_net=lambda connections: any(inst == "PIN" for inst, pin
                                                                               in connections))
    else:
        design = read_def(def_path)
    floorplan = read_def(floorplan_def) if floorplan_def else design
    settings = read_config(config)
    pad_list = read_pads(pads)
    report = Report()
    check_utilization(report, floorplan, masters)
    check_pads(report, design, masters, pad_list)
    if stage == "routed":
        check_pad_cells(report, design, pad_list)
        check_pad_order(report, design, masters, pad_list)
        check_bond_pads(report, design, masters, pad_list)
        check_port_pins(report, design, masters, pad_list)
    else:
        report.note("pad ring", "cells, bond order, bond pads and port pins are judged at the routed stage")
    channels = check_macros(report, design, masters)
    # The channel limits are removed before detailed placement, so a routed DEF is judged by
    # the limits of its floorplan.
    check_channels(report, floorplan if stage == "routed" else design, channels, settings)
    check_layers(report, settings)
    check_scan(report, design, stage, chains)
    return report


SELFTEST_CASES = [
    (None, "stitched", None, ""),
    (None, "routed", None, ""),
    ("orientation", "stitched", "macro orientation", ""),
    ("row", "stitched", "strip rows", ""),
    ("pad", "stitched", "pad sides", ""),
    ("keepout", "stitched", "channel keep-outs", ""),
    ("layers", "stitched", "routing layers", ""),
    ("utilization", "stitched", "utilization", ""),
    ("chain", "stitched", "scan chains", "scan_out[1] leads back to scan_in[2]"),
    ("open", "stitched", "scan chains", "scan_out[3] leads back to no scan input"),
    ("head", "stitched", "scan chains", "chain 0 is headed by u_core.u_spi.bit_count[0]"),
    ("tail", "stitched", "scan chains", "chain 4 ends on synchronizer stage"),
    ("master", "routed", "pad cells", "u_pad_west_8 is padOut, listed pad"),
    ("swap", "routed", "pad order", "west place 6 holds u_pad_west_7, listed u_pad_west_6"),
    ("nobond", "routed", "bond pads", "u_pad_south_6 has no placed bond pad"),
    ("bondoff", "routed", "bond pads", "IO_BOND_u_pad_east_8 stands 10.000 um off the outer edge"),
    ("pin", "routed", "port pins", "a pin of sig9 lies on the bond pad of u_pad_west_10"),
    ("supply", "routed", "port pins", "VDD has 2 pins on the bond pad of u_pad_west_3"),
]


def selftest():
    missed = []
    for fault, stage, check, detail in SELFTEST_CASES:
        with tempfile.TemporaryDirectory() as folder:
            paths = selftest_files(folder, fault)
            report = run_checks(paths["test.def"], paths["test.def"] if stage == "routed" else None,
                                [paths["test.lef"]], paths["config.mk"], paths["pads.tsv"], stage, paths["chains.tsv"])
        failed = [line[7:29].strip() for line in report.lines if line.startswith("FAIL")]
        label = "%s (%s)" % (fault or "good floorplan", stage)
        if fault is None:
            if report.failed:
                missed.append("%s: failed %s" % (label, ", ".join(failed)))
            print("%-26s %s" % (label, "FAILS " + ", ".join(failed) if report.failed else "passes"))
            continue
        caught = any(line.startswith("FAIL") and line[7:29].strip() == check and detail in line
                     for line in report.lines)
        if not caught:
            missed.append("%s: the fault was not found" % label)
        print("%-26s %s" % (label, ("caught by " + ", ".join(failed)) if caught else "MISSED"))
    if missed:
        print("SELFTEST FAIL: " + "; ".join(missed))
        return 1
    faults = sum(1 for case in SELFTEST_CASES if case[0])
    print("SELFTEST PASS: the good floorplan passes at both stages and each of %d faults is caught" % faults)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a Laoag-DP DEF")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--pads")
    parser.add_argument("--stage", choices=("floorplan", "placed", "stitched", "routed"), default="placed")
    parser.add_argument("--chains", help="chain file of the stitched stage")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    for option in ("def_path", "config", "pads"):
        if not getattr(args, option) or not os.path.exists(getattr(args, option)):
            print("FAIL   inputs                 missing --%s" % option.replace("_path", ""))
            return 1
    if not args.lef or not all(os.path.exists(path) for path in args.lef):
        print("FAIL   inputs                 missing --lef")
        return 1
    if args.stage == "stitched" and (not args.chains or not os.path.exists(args.chains)):
        print("FAIL   inputs                 missing --chains, which the stitched stage needs")
        return 1
    if args.stage == "routed" and (not args.floorplan_def or not os.path.exists(args.floorplan_def)):
        print("FAIL   inputs                 missing --floorplan-def, which the routed stage needs")
        return 1
    report = run_checks(args.def_path, args.floorplan_def, args.lef, args.config, args.pads, args.stage,
                        args.chains)
    print("\n".join(report.lines))
    print("FLOORPLAN CHECK %s: %d failed" % ("FAIL" if report.failed else "PASS", report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
