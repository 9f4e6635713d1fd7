"""Manifest of the hand-off folder: every file with its size and, where a rebuild gives the same bytes, its sha256."""

import argparse
import fnmatch
import hashlib
import os
import sys

# Files that hold their write time, so that a rebuild differs
STAMPED = {
    "*.gds": "GDS records hold the write time",
    "*.spef": "the *DATE line holds the write time",
}

CONTENTS = [
    ("*/gds/*.gds", "filled and merged layout: the level's 6_final.gds, metal, active and TopMetal2 fill included, "
                    "with the kit's cells and SRAMs (and at the top the partitions' own GDS) merged in"),
    ("*/lef/*.lef", "abstract: outline, every pin, supply pins, obstructions by layer"),
    ("*/lib/*.lib", "timing view of the routed level at one corner, written in a session of its own"),
    ("*/netlist/*_pg.v", "routed netlist with supply pins"),
    ("*/netlist/*.v", "routed netlist without supply pins"),
    ("*/spef/*.source.txt", "where the corner's parasitics come from"),
    ("*/spef/*.spef", "parasitics of the routed level at one corner"),
    ("*/sdc/*.sdc", "the mode's constraints as plain SDC, written by the timer on the final layout with every port "
                    "delay against its reference register"),
    ("*/timing/*.summary.rpt", "setup and hold by path group, slew, capacitance and fanout"),
    ("*/timing/*.paths.rpt", "worst paths of every path group"),
    ("*/timing/*.clock_tree.rpt", "insertion delay, skew and slew by clock and branch, and the port registers' branches"),
    ("*/reports/*lef_check.rpt", "read-back check of the abstract in a test floorplan"),
    ("*/reports/*_lef_check_test.v", "netlist of the test floorplan of the read-back check"),
    ("*/reports/*_ir_summary.txt", "static IR drop of both rails from the sign-off's solver"),
    ("*/reports/*_drop.png", "drop map of one rail"),
    ("*/reports/*.log", "solver log of one rail, copied from the sign-off"),
    ("*/reports/*_fill.rpt", "density of every metal, active and poly layer against the kit's rules"),
    ("*/reports/*_spares.rpt", "spare groups, their place and contents, and the worst reach"),
    ("*/reports/*_decap.rpt", "decap against standard-cell area by region of rows"),
]


def describe(path):
    for pattern, text in CONTENTS:
        if fnmatch.fnmatch(path, pattern):
            return text
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--commit", default="")
    parser.add_argument("--expect", nargs="*", default=[], help="files that must be present and not empty")
    args = parser.parse_args()

    faults = []
    for path in args.expect:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"missing or empty: {path}")

    rows = []
    for root, _, files in os.walk(args.folder):
        for name in sorted(files):
            full = os.path.join(root, name)
            relative = os.path.relpath(full, args.folder)
            if relative == "MANIFEST.txt":
                continue
            text = describe(relative)
            if text is None:
                faults.append(f"no description for {relative}")
                continue
            stamp = next((reason for pattern, reason in STAMPED.items() if fnmatch.fnmatch(name, pattern)), None)
            checksum = "-" if stamp else digest(full)
            rows.append((relative, os.path.getsize(full), checksum, text + (f" ({stamp}, so no sha256)" if stamp else "")))
    rows.sort()

    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as target:
        target.write(f"Hand-off views of cda_channel and cda_top, written by make handoff"
                     f"{' at commit ' + args.commit if args.commit else ''}.\n")
        target.write("Sizes in bytes. A file whose rebuild differs in its write time has no sha256.\n\n")
        for relative, size, checksum, text in rows:
            target.write(f"{relative}  {size}  {checksum}\n    {text}\n")
        spef_notes = []
        for root, _, files in sorted(os.walk(args.folder)):
            for name in sorted(files):
                if name.endswith(".source.txt"):
                    with open(os.path.join(root, name)) as source:
                        spef_notes += [line.rstrip() for line in source if line.strip()]
        if spef_notes:
            target.write("\nParasitics:\n" + "\n".join(f"    {line}" for line in spef_notes) + "\n")
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{len(rows)} files in {os.path.join(args.folder, 'MANIFEST.txt')}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
