#!/usr/bin/env python3
"""SLVT share of the standard cells of both levels, from their final netlists."""

import argparse
import re
import sys
from collections import Counter

# limit of the specification, section Power
LIMIT_PERCENT = 25.0

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def stop(message):
    print(f"slvt error {message}")
    sys.exit(2)


def masters(path, module):
    """Instance count by master in the netlist's only module."""
    counts = Counter()
    modules = []
    try:
        text = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with text:
        for line in text:
            match = STATEMENT.match(line)
            if not match:
                continue
            master = match.group(1)
            if master == "module":
                modules.append(match.group(2))
            elif master not in KEYWORDS:
                counts[master] += 1
    if modules != [module]:
        stop(f"{path} holds modules {modules}, not {module} alone")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final netlist of monrovia")
    parser.add_argument("--tile", required=True, help="final netlist of monrovia_tile")
    arguments = parser.parse_args()

    top = masters(arguments.top, "monrovia")
    tile = masters(arguments.tile, "monrovia_tile")
    tiles = top.pop("monrovia_tile", 0)
    if tiles == 0:
        stop(f"{arguments.top} instantiates no monrovia_tile")

    # classes of cells by level
    levels = {"top": (top, 1), "tile": (tile, tiles)}
    logic = Counter()
    physical = Counter()
    macros = Counter()
    for level, (counts, copies) in levels.items():
        level_logic = Counter()
        for master, count in counts.items():
            flavour = FLAVOUR.search(master)
            if flavour and PHYSICAL.match(master):
                physical[(PHYSICAL.match(master).group(1), FLAVOURS[flavour.group(1)])] += count * copies
            elif flavour:
                level_logic[FLAVOURS[flavour.group(1)]] += count
            elif master == "fakeram_256x128":
                macros[master] += count * copies
            else:
                stop(f"{level} netlist has cell {master} of no known flavour")
        cells = sum(level_logic.values())
        print(f"slvt level {level} copies {copies} cells {cells} "
              + " ".join(f"{name.lower()} {level_logic[name]}" for name in ("SLVT", "LVT", "RVT")))
        for name, count in level_logic.items():
            logic[name] += count * copies

    # physical-only cells and macros
    for (kind, flavour), count in sorted(physical.items()):
        print(f"slvt physical_only {kind.lower()} {flavour.lower()} {count} not_counted")
    for master, count in sorted(macros.items()):
        print(f"slvt macro {master} {count} not_counted")

    cells = sum(logic.values())
    if cells == 0:
        stop("no standard cells")
    share = 100.0 * logic["SLVT"] / cells
    with_physical = 100.0 * (logic["SLVT"] + sum(n for (_, f), n in physical.items() if f == "SLVT")) \
        / (cells + sum(physical.values()))
    passed = share <= LIMIT_PERCENT
    print(f"slvt both_levels cells {cells} slvt {logic['SLVT']} lvt {logic['LVT']} rvt {logic['RVT']}")
    print(f"slvt share_pct {share:.2f} limit_pct {LIMIT_PERCENT:g} {'pass' if passed else 'fail'}")
    print(f"slvt share_with_physical_only_pct {with_physical:.2f} not_judged")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
