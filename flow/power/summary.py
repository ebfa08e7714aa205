#!/usr/bin/env python3
"""Power of the three workloads side by side, and the specification's two ratios."""

import re
import sys
from pathlib import Path

LIMITS = {"idle": 15.0, "partial": 40.0}
GROUPS = ("internal", "switching", "leakage", "total")


def read_result(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1:]
    windows = Path(path).with_name("windows.txt").read_text()
    found = re.search(r"^total (\d+) windows (\d+) cycles", windows, re.M)
    values["windows"] = [found.group(1), found.group(2)] if found else ["0", "0"]
    return values


def milliwatts(values, key, index=3):
    return 1000.0 * float(values[key][index])


def main():
    results = {}
    failed = []
    for path in sys.argv[1:]:
        if not Path(path).is_file():
            failed.append(f"{path} not found")
            continue
        values = read_result(path)
        results[values["workload"][0]] = values
    for name in ("full", "partial", "idle"):
        if name not in results:
            failed.append(f"no result for {name}")
    if failed:
        for reason in failed:
            print(f"FAIL {reason}")
        return 1

    names = ("full", "partial", "idle")
    print(f"{'power at TT (mW)':28}" + "".join(f"{name:>10}" for name in names))
    rows = [("standard cells", "cells", 3)]
    rows += [(f"  {group}", "cells", index) for index, group in enumerate(GROUPS[:3])]
    rows += [("  tiles", "tiles", 3), ("  top", "top", 3)]
    for label, key, index in rows:
        print(f"{label:28}" + "".join(f"{milliwatts(results[name], key, index):10.3f}" for name in names))
    print(f"{'SRAM, 3 mW at 0.5 enables':28}"
          + "".join(f"{1000.0 * float(results[name]['sram_rated'][0]):10.3f}" for name in names))
    print(f"{'SRAM enables per cycle':28}"
          + "".join(f"{float(results[name]['sram_enables'][0]):10.3f}" for name in names))
    print(f"{'SRAM, Liberty view':28}"
          + "".join(f"{milliwatts(results[name], 'sram_liberty'):10.3f}" for name in names))
    shares = {name: 100.0 * int(results[name]["annotated"][0]) / int(results[name]["pins"][0])
              for name in names}
    print(f"{'pins with activity (%)':28}" + "".join(f"{shares[name]:10.2f}" for name in names))
    print(f"{'windows':28}" + "".join(f"{results[name]['windows'][0]:>10}" for name in names))
    print(f"{'cycles':28}" + "".join(f"{results[name]['windows'][1]:>10}" for name in names))
    print()

    for name in names:
        if results[name]["top_parasitics"][0] == "none":
            print(f"{name}: development run, the top's wires have no parasitics")
        if shares[name] < 95.0:
            failed.append(f"{name}: {shares[name]:.2f}% of pins have activity, fewer than 95%")

    full = milliwatts(results["full"], "cells")
    over = False
    for name in ("idle", "partial"):
        ratio = 100.0 * milliwatts(results[name], "cells") / full
        verdict = "PASS" if ratio <= LIMITS[name] else "FAIL"
        print(f"{verdict} {name} / full load standard-cell power {ratio:.1f}% (at most {LIMITS[name]:.0f}%)")
        over = over or verdict == "FAIL"
    for reason in failed:
        print(f"FAIL {reason}")
    return 1 if failed or over else 0


if __name__ == "__main__":
    sys.exit(main())
