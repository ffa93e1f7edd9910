"""Cuts the pins of an abstract out of its obstructions.

An abstract written with each occupied layer blocked over the whole die also
blocks the pins. This rewrites the OBS section of the one macro in a LEF file
so that, on each layer given with --margin, the obstruction keeps a gap of that
margin around the footprint of every pin shape, whatever the pin's layer; the
rest of the layer stays blocked. Given the pins' layer and the layers above
it, each pin is left open from above. Obstructions on other layers are copied
as they are.

    python3 scripts/lef_open_pins.py --margin Metal5=0.21 --margin TopMetal1=1.64 IN.lef OUT.lef

Every line of a PIN's port and of the OBS section must be read; any other
line stops the script with an error, as do a file without pins or without
obstructions, a pin layer with no margin given, and a margin for a layer
that has no obstruction.
"""
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def fail(message):
    sys.exit(f"lef_open_pins: {message}")


def subtract(box, holes):
    """Splits box into rectangles that cover it less the holes, as slabs between hole edges."""
    x0, y0, x1, y1 = box
    cuts_y = sorted({y0, y1} | {y for h in holes for y in (h[1], h[3]) if y0 < y < y1})
    pieces = []
    for low, high in zip(cuts_y, cuts_y[1:]):
        # holes that span this whole slab
        spans = sorted((max(h[0], x0), min(h[2], x1)) for h in holes
                       if h[1] <= low and h[3] >= high and h[0] < x1 and h[2] > x0)
        x = x0
        for start, end in spans:
            if start > x:
                pieces.append((x, low, start, high))
            x = max(x, end)
        if x < x1:
            pieces.append((x, low, x1, high))
    # join slabs that continue one another with the same x range
    merged = []
    for piece in pieces:
        for index, other in enumerate(merged):
            if other[0] == piece[0] and other[2] == piece[2] and other[3] == piece[1]:
                merged[index] = (other[0], other[1], other[2], piece[3])
                break
        else:
            merged.append(piece)
    return merged


def fmt(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rewrite(lines, margins):
    pins = {}          # layer -> list of boxes
    obs = []           # (layer, box) in file order
    obs_start = obs_end = None
    section = None     # None, "pin", "port", "obs"
    layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "PIN":
                section = "pin"
            elif words[0] == "OBS":
                section, layer, obs_start = "obs", None, number
        elif section == "pin":
            if words[0] == "PORT":
                section, layer = "port", None
            elif words[0] == "END":
                section = None
        elif section in ("port", "obs"):
            if words[0] == "END":
                if section == "obs":
                    obs_end = number
                    section = None
                else:
                    section = "pin"
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if not match or layer is None:
                fail(f"line {number + 1} is not read: {line.rstrip()}")
            box = tuple(float(value) for value in match.groups())
            if section == "port":
                pins.setdefault(layer, []).append(box)
            else:
                obs.append((layer, box))
    if not pins:
        fail("no pin shape found")
    if obs_start is None or obs_end is None or not obs:
        fail("no obstruction found")
    for layer in pins:
        if layer not in margins:
            fail(f"no margin given for the pin layer {layer}")

    body = []
    current = None
    cut = 0
    footprints = [box for boxes in pins.values() for box in boxes]
    blocked = {layer for layer, _ in obs}
    for layer in margins:
        if layer not in blocked:
            fail(f"a margin is given for {layer}, which has no obstruction")
    for layer, box in obs:
        if layer in margins:
            margin = margins[layer]
            holes = [(h[0] - margin, h[1] - margin, h[2] + margin, h[3] + margin) for h in footprints]
            pieces = subtract(box, holes)
            cut += 1
        else:
            pieces = [box]
        if not pieces:
            continue
        if layer != current:
            body.append(f"    LAYER {layer} ;\n")
            current = layer
        for piece in pieces:
            body.append("     RECT  " + " ".join(fmt(value) for value in piece) + " ;\n")
    out = lines[:obs_start + 1] + body + lines[obs_end:]
    shapes = sum(len(boxes) for boxes in pins.values())
    return out, shapes, sum(1 for line in body if "RECT" in line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", action="append", default=[], metavar="LAYER=UM",
                        help="gap kept around pin shapes on LAYER, in microns")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    margins = {}
    for item in arguments.margin:
        name, _, value = item.partition("=")
        try:
            margins[name] = float(value)
        except ValueError:
            fail(f"margin '{item}' is not LAYER=UM")
    with open(arguments.input) as source:
        lines = source.readlines()
    out, shapes, rects = rewrite(lines, margins)
    with open(arguments.output, "w") as target:
        target.writelines(out)
    print(f"lef_open_pins: {shapes} pin shapes cut out, {rects} obstruction rectangles")


if __name__ == "__main__":
    main()
