"""Gives a chip's timing model the pad ring's supply.

The layout tool writes the chip's timing model with every supply at the core's
voltage, IOVDD too, and with no supply named for the signal pins, which are the
pads'. This sets IOVDD's voltage_map to the I/O supply of the pad library of the
same corner (its voltage_map for iovdd) and gives every pin and bus of the cell
related_power_pin IOVDD and related_ground_pin IOVSS.

    python3 scripts/lib_io_supply.py --pad-lib PADS.lib MODEL.lib OUT.lib

It stops with an error when the pad library gives no iovdd voltage, when the
model has no voltage_map for IOVDD or no pg_pin IOVDD and IOVSS, when a pin
already names a supply, or when it finds no pin.
"""
import argparse
import re
import sys

PAD_IOVDD = re.compile(r"^\s*voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)\s*;", re.IGNORECASE)
MODEL_IOVDD = re.compile(r'^(\s*voltage_map\s*\(\s*"IOVDD"\s*,\s*)([0-9.]+)(\s*\)\s*;.*)$')
DIRECTION = re.compile(r"^(\s*)direction\s*:\s*\w+\s*;\s*$")


def fail(message):
    sys.exit(f"lib_io_supply: {message}")


def pad_voltage(path):
    with open(path) as source:
        for line in source:
            match = PAD_IOVDD.match(line)
            if match:
                return match.group(1)
    fail(f"{path} gives no voltage_map for iovdd")


def rewrite(lines, voltage):
    out = []
    mapped = pins = 0
    for line in lines:
        if "related_power_pin" in line or "related_ground_pin" in line:
            fail(f"the model already names a supply: {line.strip()}")
        match = MODEL_IOVDD.match(line.rstrip("\n"))
        if match:
            line = f"{match.group(1)}{voltage}{match.group(3)}\n"
            mapped += 1
        out.append(line)
        match = DIRECTION.match(line)
        if match:
            indent = match.group(1)
            out.append(f'{indent}related_power_pin : "IOVDD";\n')
            out.append(f'{indent}related_ground_pin : "IOVSS";\n')
            pins += 1
    text = "".join(lines)
    if mapped != 1:
        fail(f"{mapped} voltage_map lines for IOVDD in the model, not one")
    if 'pg_pin("IOVDD")' not in text or 'pg_pin("IOVSS")' not in text:
        fail("the model has no pg_pin IOVDD and IOVSS")
    if pins == 0:
        fail("no pin found in the model")
    return out, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pad-lib", required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    voltage = pad_voltage(arguments.pad_lib)
    with open(arguments.input) as source:
        lines = source.readlines()
    out, pins = rewrite(lines, voltage)
    with open(arguments.output, "w") as target:
        target.writelines(out)
    print(f"lib_io_supply: IOVDD at {voltage} V, {pins} pins and buses on IOVDD and IOVSS")


if __name__ == "__main__":
    main()
