"""Copies of a level's abstract, each with one fault that the LEF check must find."""

import argparse
import pathlib
import re
import sys


def drop_block(text, start, end):
    """Removes the lines from the first match of start to the next match of end."""
    lines = text.splitlines(keepends=True)
    for first, line in enumerate(lines):
        if re.match(start, line):
            for last in range(first + 1, len(lines)):
                if re.match(end, lines[last]):
                    return "".join(lines[:first] + lines[last + 1:])
    sys.exit(f"no block from {start!r} to {end!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    text = pathlib.Path(args.lef).read_text()
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # One signal pin left out
    pin = re.search(r"^  PIN (\S+)\n(?:(?!  END).*\n)*?    USE SIGNAL", text, re.M).group(1)
    cases = {"pins": drop_block(text, rf"^  PIN {re.escape(pin)}$", rf"^  END {re.escape(pin)}$")}

    # Outline one micron wider than the layout
    size = re.search(r"SIZE (\S+) BY", text)
    cases["outline"] = text.replace(size.group(0), f"SIZE {float(size.group(1)) + 1:.3f} BY", 1)

    # Metal3 no longer blocked
    cases["obstructions"] = re.sub(r"^    LAYER Metal3 ;\n(?:     RECT .*\n)+", "", text, count=1, flags=re.M)

    # The ground pin declared as a signal
    cases["supplies"] = re.sub(r"(  PIN VSS\n(?:.*\n)*?    USE )GROUND", r"\1SIGNAL", text, count=1)

    for item, body in cases.items():
        if body == text:
            sys.exit(f"case {item} left the abstract unchanged")
        (out / f"{item}.lef").write_text(body)
        print(f"{out / item}.lef: {item}")


if __name__ == "__main__":
    main()
