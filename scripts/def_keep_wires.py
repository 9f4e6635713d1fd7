#!/usr/bin/env python3
"""Gives every net of a routed DEF that is not named the wires it has in another DEF."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("routed", help="DEF after the ECO's routing")
parser.add_argument("base", help="DEF whose wires the other nets keep")
parser.add_argument("--nets", required=True, help="file with the names of the nets routed anew, one a line")
parser.add_argument("--out", required=True)
parser.add_argument("--rects", help="file for the wire rectangles of the nets with new wires")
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


VIA_LAYERS = {
    "Via1": ("Metal1", "Metal2"),
    "Via2": ("Metal2", "Metal3"),
    "Via3": ("Metal3", "Metal4"),
    "Via4": ("Metal4", "Metal5"),
    "TopVia1": ("Metal5", "TopMetal1"),
    "TopVia2": ("TopMetal1", "TopMetal2"),
}


def via_layers(name):
    match = re.match(r"(TopVia[12]|Via[1-4])", name)
    if not match:
        raise SystemExit(f"unknown via {name}")
    return VIA_LAYERS[match.group(1)]


def rectangles(lines):
    """Rectangles (layer, x0, y0, x1, y1, in database units) of a net's wires;
    a via counts on its lower layer and the one above it, as a point."""
    text = " ".join(line.strip() for line in lines)
    start = text.find("+ ROUTED")
    if start < 0:
        return []
    body = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text[start:].rstrip(" ;"))
    found = []
    for statement in body:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens[0]
        x = y = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                if tokens[index - len(values) - 2:index - len(values) - 1] == ["RECT"]:
                    dx0, dy0, dx1, dy1 = (int(value) for value in values[:4])
                    found.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
                else:
                    new_x = x if values[0] == "*" else int(values[0])
                    new_y = y if values[1] == "*" else int(values[1])
                    if x is not None:
                        found.append((layer, min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y)))
                    else:
                        found.append((layer, new_x, new_y, new_x, new_y))
                    x, y = new_x, new_y
            elif token not in ("RECT", ")") and x is not None and not token.lstrip("-").isdigit():
                for via_layer in via_layers(token):
                    found.append((via_layer, x, y, x, y))
            index += 1
    return found


if args.rects:
    with open(args.rects, "w") as out:
        for name in order:
            if name in rerouted:
                for item in rectangles(routed[name]):
                    out.write("%s %d %d %d %d\n" % item)
