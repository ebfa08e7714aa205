#!/usr/bin/env python3
"""Pick the clock cells whose flavour moves the tiles' clock pins (runs/top-r10.rst).

Reads the console of flow/top/study/clock_pins.tcl. Moving a tile's clock by d moves setup
slack of paths into it by +d and out of it by -d (hold the other way). Prints:
- the best worst setup that any offsets can reach, with hold at FF kept at HOLD_KEPT ps and
  tiles not moved later than the latest tile already is (a system of difference constraints,
  solved by Bellman-Ford and a bisection on the target);
- the sets of up to four swaps, one flavour a cell, by the worst setup they give under the same
  two conditions, the swaps' effects taken as additive.

    flow/top/study/clock_offsets.py <console>
"""
import itertools
import re
import sys

HOLD_KEPT = 8.0

setup, hold, base, effect = {}, {}, None, {}
for line in open(sys.argv[1]):
    m = re.match(r"(setup|hold) (\S)>(\S) (-?[\d.]+) ps", line)
    if m:
        (setup if m.group(1) == "setup" else hold)[(m.group(2), m.group(3))] = float(m.group(4))
        continue
    words = line.split()
    if words and words[0] == "base":
        base = [tuple(map(float, w.split("/"))) for w in words[1:9]]
    elif len(words) == 10 and words[1] in ("L", "R"):
        moved = [tuple(map(float, w.split("/"))) for w in words[2:10]]
        effect[(words[0], words[1])] = [(a[0] - b[0], a[1] - b[1]) for a, b in zip(moved, base)]
if base is None or not setup or not hold or not effect:
    sys.exit("clock_offsets: the console lacks the pair table or the swap table")

tiles = [str(k) for k in range(8)]
latest = max(b[0] for b in base)


def feasible(target):
    """Offsets (ps, top registers at 0) meeting setup >= target, or None."""
    edges = []
    for (i, j), s in setup.items():
        if i != j:
            edges.append((j, i, s - target))        # d_i - d_j <= s - target
    for (i, j), h in hold.items():
        if i != j:
            edges.append((i, j, h - HOLD_KEPT))     # d_j - d_i <= h - kept
    for k, t in enumerate(tiles):
        edges.append(("T", t, latest - base[k][0]))  # no later than the latest tile
        edges.append((t, "T", 0.0))                  # no earlier than now
    dist = {n: 0.0 for n in ["T"] + tiles}
    for _ in range(len(dist) + 1):
        changed = False
        for u, v, w in edges:
            if dist[u] + w < dist[v] - 1e-9:
                dist[v] = dist[u] + w
                changed = True
        if not changed:
            return {n: dist[n] - dist["T"] for n in dist}
    return None


low, high, best = -500.0, 200.0, None
for _ in range(50):
    middle = (low + high) / 2
    found = feasible(middle)
    if found:
        low, best = middle, found
    else:
        high = middle
print("now: worst setup %.1f ps" % min(setup.values()))
if best is None:
    print("offsets: none meets the hold and insertion conditions")
else:
    print("offsets: best worst setup %.1f ps with %s" % (low, {t: round(best[t], 1) for t in tiles}))


def judge(choice):
    shift = {"T": (0.0, 0.0)}
    for k, t in enumerate(tiles):
        shift[t] = (sum(effect[c][k][0] for c in choice), sum(effect[c][k][1] for c in choice))
    worst_setup = min(s + shift[j][0] - shift[i][0] for (i, j), s in setup.items() if i != j)
    worst_hold = min(h - (shift[j][1] - shift[i][1]) for (i, j), h in hold.items() if i != j)
    arrivals = [base[k][0] + shift[t][0] for k, t in enumerate(tiles)]
    return worst_setup, worst_hold, max(arrivals), max(arrivals) - min(arrivals)


cells = sorted({c for c, _ in effect})
results = []
for size in range(5):
    for combo in itertools.combinations(cells, size):
        for tags in itertools.product("LR", repeat=size):
            choice = list(zip(combo, tags))
            worst_setup, worst_hold, latest_now, spread = judge(choice)
            if worst_hold >= min(HOLD_KEPT, judge([])[1]) and latest_now <= latest + 0.5:
                results.append((round(worst_setup, 1), -spread, choice, worst_hold))
results.sort(key=lambda r: (r[0], r[1]), reverse=True)
for worst_setup, spread, choice, worst_hold in results[:10]:
    print("setup %.1f ps, hold %.1f ps, tile pin spread %.1f ps: %s" % (
        worst_setup, worst_hold, -spread, " ".join("%s:%s" % c for c in choice)))
