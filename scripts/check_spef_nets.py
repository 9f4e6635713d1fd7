#!/usr/bin/env python3
"""Checks that the resistor network of every net in a SPEF file joins all of its pins."""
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


parser = argparse.ArgumentParser()
parser.add_argument("spef", nargs="+")
args = parser.parse_args()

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
sys.exit(1 if failed else 0)
