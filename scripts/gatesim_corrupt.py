#!/usr/bin/env python3
import argparse
import re
import sys

PIN = r"\.{pin}\(((?:\\\S+ )|[^)]*)\)"


def netlist_name(name):
    """The chain list gives Tcl names with escaped brackets, the netlist escaped identifiers."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def find_instance(lines, name):
    """Line span of the one instance of that name."""
    target = netlist_name(name)
    starts = [i for i, line in enumerate(lines) if re.match(r"\s*\S+ " + re.escape(target) + r"\s*\(", line)]
    if len(starts) != 1:
        sys.exit(f"instance {name}: found {len(starts)} times in the netlist")
    end = starts[0]
    while not lines[end].rstrip().endswith(");"):
        end += 1
    return starts[0], end + 1


def pin_net(lines, span, pin):
    text = "".join(lines[span[0]:span[1]])
    match = re.search(PIN.format(pin=pin), text)
    if not match:
        sys.exit(f"pin {pin} not found in {lines[span[0]].strip()}")
    return match.group(1)


def set_pin(lines, span, pin, net):
    text = "".join(lines[span[0]:span[1]])
    text, count = re.subn(PIN.format(pin=pin), lambda m: f".{pin}({net})", text, count=1)
    if count != 1:
        sys.exit(f"pin {pin} not replaced in {lines[span[0]].strip()}")
    lines[span[0]:span[1]] = [text]


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = chains.setdefault(int(header.group(1)), [])
            elif line.startswith("  "):
                current.append(line.strip())
    return chains


def swap_scan(lines, args):
    chains = read_chains(args.chains)
    flops = []
    for place in (args.first, args.second):
        chain, position = (int(value) for value in place.split(":"))
        flops.append(chains[chain][position])
    spans = [find_instance(lines, flop) for flop in flops]
    nets = [pin_net(lines, span, "SCD") for span in spans]
    # the later span first, so the earlier line numbers stay valid
    for index in sorted(range(2), key=lambda i: spans[i][0], reverse=True):
        set_pin(lines, spans[index], "SCD", nets[1 - index])
    for flop, old, new in zip(flops, nets, reversed(nets)):
        print(f"swapped SCD of {flop}: {old.strip()} -> {new.strip()}")


def cut_reset(lines, args):
    span = find_instance(lines, args.instance)
    old = pin_net(lines, span, "RESET_B")
    set_pin(lines, span, "RESET_B", "1'b1")
    print(f"cut RESET_B of {args.instance}: {old.strip()} -> 1'b1")


def main():
    parser = argparse.ArgumentParser(
        description="Writes a corrupted copy of a netlist as a bad input for the gate-level checks.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="command", required=True)
    swap = commands.add_parser("swap-scan", help="swap the scan inputs of two flops")
    swap.add_argument("--chains", required=True, help="chain list of the netlist")
    swap.add_argument("--first", required=True, help="CHAIN:POSITION")
    swap.add_argument("--second", required=True, help="CHAIN:POSITION")
    cut = commands.add_parser("cut-reset", help="tie a flop's reset pin inactive")
    cut.add_argument("--instance", required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        lines = netlist.readlines()
    {"swap-scan": swap_scan, "cut-reset": cut_reset}[args.command](lines, args)
    with open(args.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
