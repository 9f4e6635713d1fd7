#!/usr/bin/env python3
"""Writes a copy of a DEF whose only wires are those of the listed nets, for a picture."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--nets", required=True, help="file with net names, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

chosen = set(open(args.nets).read().split())
section = None
keep_entry = False
kept = 0
with open(args.def_file) as source, open(args.out, "w") as out:
    for line in source:
        start = re.match(r"(NETS|SPECIALNETS|FILLS) ", line)
        if start:
            section = start.group(1)
            out.write(line if section == "NETS" else f"{section} 0 ;\n")
            continue
        if section and line.startswith("END " + section):
            section = None
            out.write(line)
            continue
        if section == "NETS":
            name = re.match(r"\s*-\s+(\S+)", line)
            if name:
                keep_entry = name.group(1) in chosen
                kept += keep_entry
                if not keep_entry:
                    # the net stays, without its wires
                    out.write(line.rstrip().rstrip(";") + (" ;\n" if line.rstrip().endswith(";") else "\n"))
                    continue
            if keep_entry:
                out.write(line)
            elif line.lstrip().startswith("("):
                out.write(line)
            elif line.rstrip().endswith(";"):
                out.write("  ;\n")
            continue
        if section in ("SPECIALNETS", "FILLS"):
            continue
        out.write(line)
if kept != len(chosen):
    raise SystemExit(f"{len(chosen) - kept} listed nets not found in {args.def_file}")
print(f"{kept} nets drawn")
