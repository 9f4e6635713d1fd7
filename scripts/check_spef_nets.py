#!/usr/bin/env python3
"""Checks that the resistor network of every net in a SPEF file joins all of its
pins, and, given the layout's DEF, that each net lists every pin that the DEF
connects to it."""
import argparse
import sys


def read_nets(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = {"name": fields[1], "pins": [], "edges": []}
                section = None
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                nets.append(net)
                net = None
                section = None
            elif section == "map" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1]
            elif section == "conn" and head in ("*I", "*P"):
                if len(fields) < 2:
                    raise SystemExit(f"{path}: line not read: {line.strip()}")
                net["pins"].append(fields[1])
            elif section == "res" and len(fields) >= 4:
                net["edges"].append((fields[1], fields[2]))
            elif section in ("conn", "cap", "res") and not head[0].isdigit() and not head.startswith("*"):
                raise SystemExit(f"{path}: line not read: {line.strip()}")
    if net is not None:
        raise SystemExit(f"{path}: net {net['name']} has no *END")
    return names, nets


def open_nets(nets):
    found = []
    for net in nets:
        if len(net["pins"]) < 2:
            continue
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in net["edges"]:
            parent[root(first)] = root(second)
        if len({root(pin) for pin in net["pins"]}) > 1:
            found.append(net["name"])
    return found


def plain(name):
    return name.replace("\\", "")


# Pins of every net of two or more pins in the DEF's NETS section, as
# "instance:pin" or the port's name.
def read_def_pins(path):
    nets = {}
    inside = False
    name = None
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "NETS":
                inside = True
                continue
            if not inside:
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == "NETS":
                break
            if fields[0] == "-":
                name = plain(fields[1])
                nets[name] = set()
                fields = fields[2:]
            if name is None:
                continue
            at = 0
            while at < len(fields):
                if fields[at] in ("+", ";"):
                    name = None
                    break
                if fields[at] == "(":
                    if at + 3 >= len(fields) or fields[at + 3] != ")":
                        raise SystemExit(f"{path}: connection not read: {line.strip()}")
                    owner, pin = plain(fields[at + 1]), plain(fields[at + 2])
                    nets[name].add(pin if owner == "PIN" else f"{owner}:{pin}")
                    at += 4
                else:
                    at += 1
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    return {net: pins for net, pins in nets.items() if len(pins) > 1}


def missing_pins(names, nets, def_nets):
    found = []
    listed = {}
    for net in nets:
        pins = set()
        for pin in net["pins"]:
            if ":" in pin:
                owner, _, port = pin.rpartition(":")
                pins.add(f"{plain(names.get(owner, owner))}:{plain(port)}")
            else:
                pins.add(plain(names.get(pin, pin)))
        listed[plain(names.get(net["name"], net["name"]))] = pins
    for net, pins in def_nets.items():
        lost = pins - listed.get(net, set())
        if lost:
            found.append(f"{net} ({', '.join(sorted(lost)[:3])})")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("spef", nargs="+")
parser.add_argument("--def", dest="defs", action="append", default=[],
                    help="the layout's DEF for each SPEF, in the same order")
args = parser.parse_args()
if args.defs and len(args.defs) != len(args.spef):
    raise SystemExit("give one --def for each SPEF file")

failed = False
for path in args.spef:
    names, nets = read_nets(path)
    if not nets:
        print(f"FAIL  {path}: no nets read")
        failed = True
        continue
    found = [names.get(name, name) for name in open_nets(nets)]
    joined = sum(1 for net in nets if len(net["pins"]) > 1)
    if found:
        failed = True
        print(f"FAIL  {path}: {len(found)} of {joined} nets with two or more pins are split: {', '.join(found[:10])}")
    else:
        print(f"pass  {path}: every one of {joined} nets with two or more pins is joined")
    if args.defs:
        def_path = args.defs[args.spef.index(path)]
        def_nets = read_def_pins(def_path)
        lost = missing_pins(names, nets, def_nets)
        if lost:
            failed = True
            print(f"FAIL  {path}: {len(lost)} of {len(def_nets)} nets of {def_path} miss pins: {', '.join(lost[:10])}")
        else:
            print(f"pass  {path}: every one of {len(def_nets)} nets of {def_path} lists all of its pins")
sys.exit(1 if failed else 0)
