"""Scale every capacitance of a SPEF file by one factor.

The kit's extraction rules are nominal, and sign-off reads its slow and fast
corners with the capacitance 1.12 and 0.88 times as large. The routed repair
of a level reads copies scaled in the same way, so that it sees the delays
that sign-off will see. Resistances are left as they are.
"""

import argparse
import sys


def scale_file(source, target, factor):
    section = None
    scaled = 0
    for line in source:
        fields = line.split()
        if not fields:
            target.write(line)
            continue
        head = fields[0]
        if head.startswith("*"):
            if head in ("*CAP", "*RES", "*CONN", "*END", "*INDUCT"):
                section = head
            elif head == "*D_NET" and len(fields) == 3:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
                section = None
            target.write(line)
            continue
        if section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        target.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.spef) as source, open(args.out, "w") as target:
        scaled = scale_file(source, target, args.factor)
    if scaled == 0:
        sys.exit(f"{args.spef}: no capacitance found to scale")
    print(f"{args.out}: {scaled} capacitances times {args.factor}")


if __name__ == "__main__":
    main()
