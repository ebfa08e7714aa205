#!/usr/bin/env python3
"""Copy of a SPEF with the first extracted net renamed to a name the netlist lacks."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as text:
        lines = text.readlines()

    net = None
    for line in lines:
        match = re.match(r"^\*D_NET\s+(\S+)", line)
        if match:
            net = match.group(1)
            break
    if net is None:
        sys.exit(f"spef_rename_net: {source} has no *D_NET")

    # A mapped name is renamed in the name map, so every reference to it moves at once.
    renamed = None
    if net.startswith("*"):
        entry = re.compile(rf"^{re.escape(net)}\s+(\S+)\s*$")
        for index, line in enumerate(lines):
            match = entry.match(line)
            if match:
                renamed = match.group(1)
                lines[index] = f"{net} {renamed}_renamed\n"
                break
        if renamed is None:
            sys.exit(f"spef_rename_net: {net} is not in the name map of {source}")
    else:
        renamed = net
        pattern = re.compile(rf"(?<![\w\\]){re.escape(net)}(?=[\s:])")
        lines = [pattern.sub(f"{net}_renamed", line) for line in lines]

    with open(target, "w") as out:
        out.writelines(lines)
    print(f"spef_rename_net: net {renamed} is {renamed}_renamed in {target}")


if __name__ == "__main__":
    main()
