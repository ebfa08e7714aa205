#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two flops exchanged."""

import argparse
import re
import sys
from pathlib import Path

# In the tile the default pair sits on two chains, so that each returns the other's data,
# or on one chain, where the exchange closes a loop that leaves flops out of it.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--first", default="1000", help="flop index in the netlist, or a name pattern")
parser.add_argument("--second", default="5000", help="flop index in the netlist, or a name pattern")
arguments = parser.parse_args()

source, target = Path(arguments.source), Path(arguments.target)
text = source.read_text()

flops = list(re.finditer(r"^ *SDFH\w+ +(\\\S+ |\S+) *\((.*?)\);", text, re.M | re.S))


def pick(choice):
    if choice.isdigit():
        if int(choice) >= len(flops):
            sys.exit(f"scan_swap_si: only {len(flops)} scan flops in {source}")
        return flops[int(choice)]
    for flop in flops:
        if re.search(choice, flop.group(1)):
            return flop
    sys.exit(f"scan_swap_si: no scan flop in {source} matches {choice}")


def scan_input(flop):
    found = re.search(r"\.SI\((\\\S+ |[^)]+)\)", flop.group(2))
    return flop.start(2) + found.start(1), flop.start(2) + found.end(1), found.group(1)


first, second = sorted([pick(arguments.first), pick(arguments.second)],
                       key=lambda flop: flop.start())
first_start, first_end, first_net = scan_input(first)
second_start, second_end, second_net = scan_input(second)
if first_net == second_net:
    sys.exit(f"scan_swap_si: both flops take SI from {first_net}")

swapped = (text[:first_start] + second_net + text[first_end:second_start] + first_net
           + text[second_end:])
target.write_text(swapped)
print(f"scan_swap_si: {first.group(1).strip()} now takes SI from {second_net.strip()}, "
      f"{second.group(1).strip()} from {first_net.strip()}")
