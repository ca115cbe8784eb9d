#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bypass_flops.py             Netlist copy with a shortened scan chain
# ----------------------------------------------------------------------
import argparse
import re
import sys


def flop_order(path, chain):
    order = {}
    for line in open(path):
        number, position, name = line.split()
        if int(number) == chain:
            order[int(position)] = name
    return order


def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if match is None:
        sys.exit(f"bypass_flops: no instance {name}")
    return match.start(), text.index(");", match.end())


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"bypass_flops: {name} has no SI connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Netlist copy with a shortened scan chain")
    parser.add_argument("netlist")
    parser.add_argument("chain_flops")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--at", type=int, default=500)
    parser.add_argument("--skip", type=int, default=10)
    args = parser.parse_args()

    order = flop_order(args.chain_flops, args.chain)
    first = args.at - args.skip
    if first < 0 or args.at not in order:
        sys.exit(f"bypass_flops: chain {args.chain} has {len(order)} flops, "
                 f"too few to skip {args.skip} before {args.at}")

    # The flop behind the run takes the scan input of the run's first
    # flop, so the chain shifts through the run's flops no more
    text = open(args.netlist).read()
    _, _, source = scan_input(text, order[first])
    start, end, old = scan_input(text, order[args.at])
    text = text[:start] + source + text[end:]
    open(args.output, "w").write(text)

    print(f"bypass_flops: chain {args.chain} skips flops {first} to {args.at - 1}, "
          f"{order[args.at]} takes SI from {source} instead of {old}")


if __name__ == "__main__":
    main()
