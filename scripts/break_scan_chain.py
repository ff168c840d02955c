#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"\b(sg13g2_sdf\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


# Swaps the scan data inputs of two scan flops, picked by their order in the netlist. Whether the two sit on one chain
# or on two, at least one chain then changes length or returns another chain's bits.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=100, help="index of the first flop among the scan flops")
    parser.add_argument("--second", type=int, default=2100)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = []
    for match in SCAN_FLOP.finditer(text):
        data = SCAN_DATA.search(match.group(3))
        if data:
            start = match.start(3) + data.start(1)
            flops.append((match.group(2), start, start + len(data.group(1)), data.group(1)))
    if len(flops) <= max(arguments.first, arguments.second):
        sys.exit(f"{arguments.netlist} has only {len(flops)} scan flops")

    first = flops[arguments.first]
    second = flops[arguments.second]
    if first[3].strip() == second[3].strip():
        sys.exit(f"{first[0]} and {second[0]} take the same scan data")
    for flop, data in sorted([(first, second[3]), (second, first[3])], key=lambda item: -item[0][1]):
        text = text[:flop[1]] + data + text[flop[2]:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"scan data swapped: {first[0]} now takes {second[3].strip()}, {second[0]} takes {first[3].strip()}")


if __name__ == "__main__":
    main()
