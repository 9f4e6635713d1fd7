#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            header = re.match(r"chain (\d+) (\S+) (\d+)$", line.strip())
            if header:
                current = int(header.group(1))
                if current in chains:
                    sys.exit(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"clock": header.group(2), "count": int(header.group(3)), "flops": 0}
            elif line.startswith("  ") and current is not None:
                chains[current]["flops"] += 1
            elif line.strip():
                sys.exit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    for index, chain in chains.items():
        if chain["flops"] != chain["count"]:
            sys.exit(f"{path}: chain {index} names {chain['flops']} flops, its header {chain['count']}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0 without gaps")
    return chains


def main():
    parser = argparse.ArgumentParser(
        description="Expected scan chain lengths as plusargs, from the chain lists of scan stitching.")
    parser.add_argument("partition", help="chain list of the partition")
    parser.add_argument("--top", help="chain list of the top, whose first chains run through the partitions")
    parser.add_argument("--copies", type=int, default=4, help="partitions on each chain of the top")
    args = parser.parse_args()

    partition = read_chains(args.partition)
    lengths = {index: chain["count"] for index, chain in partition.items()}
    if args.top:
        top = read_chains(args.top)
        lengths = {}
        for index, chain in top.items():
            through = partition[index]["count"] * args.copies if index in partition else 0
            lengths[index] = through + chain["count"]
    for index in sorted(lengths):
        print(f"+chain_length{index}={lengths[index]}")
    print(f"+chain_count={len(lengths)}")


if __name__ == "__main__":
    main()
