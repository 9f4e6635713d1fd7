#!/usr/bin/env python3
"""Writes the design description of the patched copy from design.json."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--source", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--test", action="append", default=[], help="bench run that the patches add")
parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                    help="period and target of a clock, for a grade at another rate")
parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints, in place of the design's")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def moved(path):
    return f"{args.source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
for test in args.test:
    plusarg = f"+test={test}"
    if plusarg not in bench["plusargs"]:
        bench["plusargs"].append(plusarg)

for setting in args.period:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"no clock on port {port}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)
if args.sdc:
    design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
