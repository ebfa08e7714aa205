"""Signal M6 in each row of the global route's 0.57 um grid, from a DEF of the routed top.

For each row between two heights, the length of horizontal M6 segments of signal nets that lie
between two x bounds, in um. Read for the guides of flow/top/clock_route.guides
(runs/top-r23.rst).

    python3 flow/top/study/m6_rows.py build/monrovia/11_eco_vt.def X0 X1 Y0 Y1   (um)
"""
import re
import sys

from def_nets import net_lines

GCELL = 570  # DEF units (nm) of one grid row

SEGMENT = re.compile(r'(?:ROUTED|NEW)\s+M6\s+\(\s*(\d+)\s+(\d+)(?:\s+\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)')


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path = sys.argv[1]
    x0, x1, y0, y1 = (round(float(v) * 1000) for v in sys.argv[2:])
    rows = {}
    seen = 0
    for line in net_lines(path):
        match = SEGMENT.search(line)
        if not match:
            continue
        ax, ay = int(match.group(1)), int(match.group(2))
        bx = ax if match.group(3) == '*' else int(match.group(3))
        by = ay if match.group(4) == '*' else int(match.group(4))
        if ay != by:
            continue
        seen += 1
        low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
        if high > low and y0 <= ay < y1:
            rows[ay // GCELL] = rows.get(ay // GCELL, 0) + (high - low) / 1000
    if not seen:
        sys.exit(f'm6_rows: no M6 segment read in the NETS of {path}')
    for row in range(y0 // GCELL, (y1 - 1) // GCELL + 1):
        print(f'row {row} y {row * GCELL / 1000:.2f} signal_m6_um {rows.get(row, 0):.0f}')


if __name__ == '__main__':
    main()
