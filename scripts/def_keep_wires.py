#!/usr/bin/env python3
"""Gives every net of a routed DEF that is not named the wires it has in another DEF."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("routed", help="DEF after the ECO's routing")
parser.add_argument("base", help="DEF whose wires the other nets keep")
parser.add_argument("--nets", required=True, help="file with the names of the nets routed anew, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

rerouted = set(open(args.nets).read().split())


def net_entries(path):
    """The NETS section's entries by name, each as its lines."""
    entries = {}
    order = []
    inside = False
    name = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if name is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    raise SystemExit(f"unexpected line in NETS of {path}: {line.strip()}")
                name = match.group(1)
                entries[name] = []
                order.append(name)
            entries[name].append(line)
            if line.rstrip().endswith(";"):
                name = None
    if not inside or name is not None:
        raise SystemExit(f"{path}: NETS section missing or cut off")
    return entries, order


base, _ = net_entries(args.base)
routed, order = net_entries(args.routed)
missing = rerouted - set(routed)
if missing:
    raise SystemExit(f"nets to route anew missing from {args.routed}: {sorted(missing)[:5]}")

kept = 0
restored = 0
with open(args.routed) as source, open(args.out, "w") as out:
    inside = False
    for line in source:
        if line.startswith("NETS "):
            inside = True
            out.write(line)
            for name in order:
                if name in rerouted or name not in base:
                    out.writelines(routed[name])
                else:
                    if base[name] != routed[name]:
                        restored += 1
                    out.writelines(base[name])
                    kept += 1
            continue
        if line.startswith("END NETS"):
            inside = False
        if not inside:
            out.write(line)

print(f"{len(order) - kept} nets with their new wires, {kept} with the base wires ({restored} of them moved back)")
