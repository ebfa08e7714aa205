#!/usr/bin/env python3
"""Variants of a tile LEF whose east and west link pins on M4 and M6 are drawn along their own
wires with windows in the obstruction around them (the released LEF of commit a548d01), for a
global-route study on the top (runs/top-r7.rst):

  stub       each such pin cut back to 70 nm (the pin placement gave those on M6 70 nm and
             those on M4 84 nm)
  noforeign  every obstruction rectangle that lies inside a pin's window dropped

Usage: edge_pin_variants.py LEF MODE OUT  (OUT names the macro monrovia_tile_v, so that the
study can swap it in beside the original in one database).
"""
import re
import sys

WIDTH = 98.28          # tile width (um)
STUB = 0.07            # pin length from the tile's pin placement (um)
PITCH = {"M4": 0.048, "M6": 0.064}
RECT = re.compile(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def edge_pin(x0, x1):
    return (x0 < 1e-6 or abs(x1 - WIDTH) < 1e-6) and x1 - x0 < 3


def walk(lines):
    """Each line with the pin and layer it lies in, and whether it is in the obstruction."""
    pin = layer = None
    in_obs = False
    for line in lines:
        if re.match(r"\s*OBS\s*$", line):
            in_obs, pin = True, None
        m = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if m:
            pin = m.group(1)
        m = re.match(r"\s*LAYER\s+(\S+)", line)
        if m:
            layer = m.group(1)
        yield line, pin, layer, in_obs


def main():
    src, mode, dst = sys.argv[1:4]
    if mode not in ("stub", "noforeign"):
        sys.exit(f"unknown mode {mode}")
    lines = open(src).read().split("\n")
    # the windows: each edge pin on M4 or M6, one pitch around
    windows = {layer: [] for layer in PITCH}
    for line, pin, layer, in_obs in walk(lines):
        m = RECT.match(line)
        if m and pin and not in_obs and layer in PITCH:
            x0, y0, x1, y1 = map(float, m.groups()[1:])
            if edge_pin(x0, x1):
                p = PITCH[layer]
                windows[layer].append((max(0, x0 - p) - 1e-6, y0 - p - 1e-6,
                                       min(WIDTH, x1 + p) + 1e-6, y1 + p + 1e-6))
    if not any(windows.values()):
        sys.exit("no edge pins on M4 or M6")
    out = []
    dropped = cut = 0
    for line, pin, layer, in_obs in walk(lines):
        line = re.sub(r"^(MACRO|END) monrovia_tile$", r"\1 monrovia_tile_v", line)
        m = RECT.match(line)
        if m and layer in PITCH:
            indent = m.group(1)
            x0, y0, x1, y1 = map(float, m.groups()[1:])
            if in_obs and mode == "noforeign" and any(
                    a <= x0 and b <= y0 and x1 <= c and y1 <= d for a, b, c, d in windows[layer]):
                dropped += 1
                continue
            if pin and not in_obs and mode == "stub" and edge_pin(x0, x1):
                if x0 < 1e-6:
                    x1 = STUB
                else:
                    x0 = WIDTH - STUB
                line = "%s%.3f %.3f %.3f %.3f ;" % (indent, x0, y0, x1, y1)
                cut += 1
        out.append(line)
    if mode == "stub" and cut == 0 or mode == "noforeign" and dropped == 0:
        sys.exit(f"{mode}: nothing changed")
    open(dst, "w").write("\n".join(out))
    print(f"{mode}: {sum(len(w) for w in windows.values())} edge pins, "
          f"{cut} cut back, {dropped} obstruction rectangles dropped")


if __name__ == "__main__":
    main()
