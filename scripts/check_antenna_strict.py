"""Antenna check of a level's GDS with a diode counted only where it joins the net.

The kit's antenna deck passes a gate whose net reaches a diode anywhere, even
where the diode is joined only by a metal above the one being judged, so a
gate of a partition driven across the partition's edge can break the rule in
the GDS while the deck passes it. This check writes a stricter copy of that
deck into the build folder at run time: a diode no longer exempts the net, and
each layer's ratio counts the diode's area only where it is connected on that
layer or below. Each substitution must apply exactly once, else the check
fails. KLayout runs the copy on the GDS, and every item in its report is a
failure.

    check_antenna_strict.py GDS TOPCELL --out DIR [--threads N]
"""

import argparse
import os
import re
import subprocess
import sys

# The three edits, as (what, pattern, replacement, expected count).
EDITS = [
    ("diode flag never set", r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    ("diode joins each layer's ratio", r"\{ var =>", '{ "d" => diode, var =>', 1),
    ("ratio is zero only with a diode on the net", r"area\(#\{var\}\)",
     "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(source, target):
    with open(source) as handle:
        text = handle.read()
    deck_dir = os.path.dirname(os.path.abspath(source))
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"FAIL  deck: script_dir set {count} times in {source}, expected once")
    for what, pattern, replacement, expected in EDITS:
        text, count = re.subn(pattern, lambda _m, r=replacement: r, text)
        if count != expected:
            raise SystemExit(f"FAIL  deck: '{what}' applied {count} times in {source}, expected {expected}")
    with open(target, "w") as handle:
        handle.write(text)


def read_report(path):
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("antenna")
    database.load(path)
    counts = {}
    for category in database.each_category():
        counts[category.name()] = category.num_items()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise SystemExit("FAIL  PDK_ROOT is not set")
    source = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(source):
        raise SystemExit(f"FAIL  the kit's antenna deck is missing: {source}")
    if not os.path.isfile(args.gds):
        raise SystemExit(f"FAIL  {args.gds} is missing")
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, f"{args.topcell}_antenna_strict.lyrdb")
    log = os.path.join(args.out, f"{args.topcell}_antenna_strict.log")
    write_deck(source, deck)
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        result = subprocess.run(
            ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
             "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
             "-rd", f"threads={args.threads}"],
            stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  {args.topcell}: KLayout stopped with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        raise SystemExit(f"FAIL  {args.topcell}: no report written, see {log}")
    counts = read_report(report)
    if not counts:
        raise SystemExit(f"FAIL  {args.topcell}: the report holds no rule, see {report}")
    failed = {name: count for name, count in counts.items() if count}
    print(f"{args.topcell}: {len(counts)} rules of the strict antenna deck, "
          f"{sum(failed.values())} violations ({args.gds})")
    for name, count in sorted(failed.items()):
        print(f"  {name}: {count}")
    if failed:
        print(f"FAIL  {args.topcell}: antenna violations, see {report}")
        return 1
    print(f"pass  {args.topcell}: no antenna violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
