#!/usr/bin/env python3
"""Switching activity of the power windows, from the run's VCD to SAIF."""

import argparse
import sys
import time


def read_windows(path):
    windows = []
    workload = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "workload":
                workload = words[1]
            elif words and words[0] == "window":
                start, end = int(words[1]), int(words[2])
                if end > start:
                    windows.append((start, end))
    return workload, windows


class Activity:
    """Toggle count and time at 1 of every bit inside the windows.

    Single bits, nearly every signal of a netlist, are kept in flat lists by index. Buses
    are kept apart with a count for each bit.
    """

    def __init__(self):
        self.places = []
        self.index = {}
        self.value = []
        self.changed = []
        self.toggles = []
        self.high = []
        self.buses = {}

    def declare(self, code, width, scope, name):
        if width == 1:
            if code not in self.index:
                self.index[code] = len(self.value)
                self.value.append(0)
                self.changed.append(0)
                self.toggles.append(0)
                self.high.append(0)
            self.places.append((scope, name, ("bit", self.index[code])))
        else:
            if code not in self.buses:
                self.buses[code] = [0, 0, [0] * width, [0] * width]
            self.places.append((scope, name, ("bus", code)))

    def open(self, start):
        self.changed = [start] * len(self.value)
        for bus in self.buses.values():
            bus[1] = start

    def close(self, end):
        value = self.value
        changed = self.changed
        high = self.high
        for index in range(len(value)):
            if value[index]:
                high[index] += end - changed[index]
        for bus in self.buses.values():
            self.settle(bus, end)

    @staticmethod
    def settle(bus, now):
        value, changed, _, high = bus
        bit = 0
        while value:
            if value & 1:
                high[bit] += now - changed
            value >>= 1
            bit += 1

    def count_bus(self, code, new, now):
        bus = self.buses[code]
        old = bus[0]
        if old == new:
            return
        self.settle(bus, now)
        toggles = bus[2]
        diff = old ^ new
        bit = 0
        while diff:
            if diff & 1:
                toggles[bit] += 1
            diff >>= 1
            bit += 1
        bus[0] = new
        bus[1] = now

    def stats(self, where):
        kind, key = where
        if kind == "bit":
            return [(self.toggles[key], self.high[key])]
        bus = self.buses[key]
        return list(zip(bus[2], bus[3]))


def read_header(text, scope_prefix, activity):
    scope = []
    depth = len(scope_prefix.split("."))
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            here = ".".join(scope)
            if here != scope_prefix and not here.startswith(scope_prefix + "."):
                continue
            width = int(words[2])
            name = words[4]
            inside = tuple(scope[depth:])
            if len(words) > 6 and words[5].startswith("["):
                bounds = [int(number) for number in words[5][1:-1].split(":")]
                if bounds[0] - bounds[-1] + 1 == width:
                    activity.declare(words[3], width, inside, (name, bounds[-1]))
            elif width == 1 and words[1] != "real":
                activity.declare(words[3], 1, inside, name)
        elif words[0] == "$enddefinitions":
            return


def parse_bits(text):
    return int(text.replace("x", "0").replace("z", "0").replace("X", "0").replace("Z", "0"), 2)


# A change at a window's first time belongs to the state the window opens with.
def read_changes(text, windows, activity):
    index = 0
    start, end = windows[0]
    inside = False
    now = 0
    changes = 0
    bits = activity.index
    buses = activity.buses
    value = activity.value
    for line in text:
        char = line[0]
        if char == "#":
            now = int(line[1:])
            while now > end:
                if not inside:
                    activity.open(start)
                activity.close(end)
                inside = False
                index += 1
                if index == len(windows):
                    return index, now, changes
                start, end = windows[index]
            if not inside and now > start:
                activity.open(start)
                inside = True
                changed = activity.changed
                toggles = activity.toggles
                high = activity.high
        elif char in "01xzXZ":
            position = bits.get(line[1:].rstrip())
            if position is None:
                continue
            changes += 1
            new = 1 if char == "1" else 0
            if inside:
                old = value[position]
                if old != new:
                    if old:
                        high[position] += now - changed[position]
                    toggles[position] += 1
                    value[position] = new
                    changed[position] = now
            else:
                value[position] = new
        elif char == "b":
            digits, code = line[1:].split()
            if code not in buses:
                continue
            changes += 1
            if inside:
                activity.count_bus(code, parse_bits(digits), now)
            else:
                buses[code][0] = parse_bits(digits)
    if now < end:
        sys.exit(f"activity: the dump ends at {now} ps, before window {index + 1} of {len(windows)} closes")
    if not inside:
        activity.open(start)
    activity.close(end)
    return index + 1, now, changes


# SAIF has no escape for the divider, so names that hold one are left out. The reader
# takes instance names as they stand and drops the backslashes from net names.
def write_saif(path, activity, duration, top):
    tree = {}
    left_out = 0
    for scope, name, where in activity.places:
        base = name[0] if isinstance(name, tuple) else name
        if "/" in base or any("/" in level for level in scope):
            left_out += 1
            continue
        node = tree
        for level in scope:
            node = node.setdefault(level, {})
        node.setdefault(None, []).append((name, where))

    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write('(PROGRAM_NAME "flow/power/activity.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        out.write(f"(DURATION {duration})\n")

        def emit(name, node):
            out.write(f"(INSTANCE {name}\n")
            nets = node.get(None, [])
            if nets:
                out.write("(NET\n")
                for net, where in nets:
                    for bit, (toggles, high) in enumerate(activity.stats(where)):
                        label = f"{net[0]}\\[{net[1] + bit}\\]" if isinstance(net, tuple) else net
                        out.write(f"({label} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))\n")
                out.write(")\n")
            for child, below in node.items():
                if child is not None:
                    emit(child, below)
            out.write(")\n")

        levels = top.split(".")
        for level in levels[:-1]:
            out.write(f"(INSTANCE {level}\n")
        emit(levels[-1], tree)
        out.write(")\n" * (len(levels) - 1))
        out.write(")\n")
    return left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--scope", default="monrovia_tb.dut")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--min-cycles", type=int, default=1)
    parser.add_argument("--period-ps", type=int, default=943)
    arguments = parser.parse_args()

    begin = time.monotonic()
    workload, windows = read_windows(arguments.windows)
    if not windows:
        sys.exit(f"activity: no {workload} window opened in the run ({arguments.windows})")
    duration = sum(end - start for start, end in windows)
    cycles = round(duration / arguments.period_ps)
    print(f"activity: {workload}, {len(windows)} windows, {duration} ps, {cycles} cycles of clk")
    if cycles < arguments.min_cycles:
        sys.exit(f"activity: {cycles} cycles in the windows, fewer than the {arguments.min_cycles} needed")

    activity = Activity()
    with open(arguments.vcd) as text:
        read_header(text, arguments.scope, activity)
        if not activity.places:
            sys.exit(f"activity: no signal below {arguments.scope} in {arguments.vcd}")
        closed, last, changes = read_changes(text, windows, activity)
    if closed < len(windows):
        sys.exit(f"activity: {closed} of {len(windows)} windows found in {arguments.vcd}")
    left_out = write_saif(arguments.saif, activity, duration, arguments.scope)
    print(f"activity: {len(activity.value)} bits and {len(activity.buses)} buses, {changes} changes read, "
          f"{left_out} names with a divider left out, {time.monotonic() - begin:.1f} s")


if __name__ == "__main__":
    main()
