import argparse
import sys


def scale(source, target, factor):
    in_cap = False
    nets = 0
    values = 0
    for line in source:
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            if len(fields) != 3:
                sys.exit(f"scale_spef: unread net line: {line.rstrip()}")
            line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            nets += 1
        elif fields and fields[0].startswith("*"):
            in_cap = fields[0] == "*CAP"
        elif in_cap and fields:
            # ground capacitance has three fields, coupling capacitance four
            if len(fields) not in (3, 4):
                sys.exit(f"scale_spef: unread capacitance line: {line.rstrip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            values += 1
        target.write(line)
    if nets == 0 or values == 0:
        sys.exit("scale_spef: no net or no capacitance found")
    return nets, values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        nets, values = scale(source, target, arguments.factor)
    print(f"scale_spef: {nets} nets, {values} capacitances times {arguments.factor}")


if __name__ == "__main__":
    main()
