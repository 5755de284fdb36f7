#!/usr/bin/env python3
"""Scan chain break in a netlist copy"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, default=1000, help="flop whose SI is swapped with the next one's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Index the scan inputs and the buffers by the net they load
    scan_loads = {}
    buffers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin.group(1): pin for pin in PIN.finditer(body)}
        if "SI" in pins and "QN" in pins:
            flop = (name, match.start(3) + pins["SI"].start(2), pins["SI"].group(2), pins["QN"].group(2))
            scan_loads.setdefault(pins["SI"].group(2), []).append(flop)
        elif re.match(r"(BUF|HB)", cell) and "A" in pins and "Y" in pins:
            buffers.setdefault(pins["A"].group(2), []).append(pins["Y"].group(2))

    # Walk the chain from its scan input
    def next_flop(net):
        pending = [net]
        while pending:
            net = pending.pop()
            if net in scan_loads:
                return scan_loads[net][0]
            pending += buffers.get(net, [])
        return None

    chain = []
    flop = next_flop(f"scan_in[{args.chain}]")
    while flop is not None and len(chain) <= args.position + 1:
        chain.append(flop)
        flop = next_flop(flop[3])
    if len(chain) < args.position + 2:
        print(f"scan_break: chain {args.chain} has only {len(chain)} flops, position {args.position} is out of reach")
        sys.exit(1)

    # Swap the SI nets of the flop at the position and the next, later one first to keep the offsets valid
    # An escaped name ends at white space, so one is written after it.
    first, second = chain[args.position], chain[args.position + 1]
    for (name, offset, net), new_net in sorted(((second[:3], first[2]), (first[:3], second[2])),
                                               key=lambda item: -item[0][1]):
        if new_net.startswith("\\"):
            new_net += " "
        text = text[:offset] + new_net + text[offset + len(net):]
    open(args.out, "w").write(text)
    print(f"scan_break: chain {args.chain}, SI nets of flops {args.position} ({first[0]}) and "
          f"{args.position + 1} ({second[0]}) swapped, written to {args.out}")


if __name__ == "__main__":
    main()
