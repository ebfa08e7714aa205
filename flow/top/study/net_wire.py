"""Wire of named nets in a DEF of the routed top: length on each layer (um) and vias.

    python3 flow/top/study/net_wire.py build/monrovia/11_eco_vt.def NET...

Read for the trunk nets of flow/top/clock_route.guides (runs/top-r23.rst). A net that the DEF's
NETS section does not hold, or holds without wire, stops the script.
"""
import re
import sys

from def_nets import net_lines

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def wire(lines):
    """Length per layer and via count of one net's routing statements."""
    lengths = {}
    vias = 0
    for statement in re.split(r'\+ ROUTED|\bNEW\b', ' '.join(lines))[1:]:
        match = re.match(r'\s*(M\d+)\s+(.*)', statement, re.S)
        if not match:
            continue
        layer, rest = match.groups()
        points = POINT.findall(rest)
        tail = POINT.sub('', rest).split()
        if tail and not tail[0].startswith(('RECT', ';', '+')):
            vias += 1
        if len(points) >= 2:
            (ax, ay), (bx, by) = points[0], points[1]
            bx = ax if bx == '*' else bx
            by = ay if by == '*' else by
            length = abs(int(bx) - int(ax)) + abs(int(by) - int(ay))
            lengths[layer] = lengths.get(layer, 0) + length / 1000
    return lengths, vias


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    wanted = set(sys.argv[2:])
    found = {}
    current = None
    for text in net_lines(sys.argv[1]):
        if text.startswith('- '):
            name = text.split()[1]
            current = name if name in wanted else None
            if current:
                found[current] = []
        if current:
            found[current].append(text)
            if text.endswith(';'):
                current = None
    for name in sys.argv[2:]:
        if name not in found:
            sys.exit(f'net_wire: no net {name} in {sys.argv[1]}')
        lengths, vias = wire(found[name])
        if not lengths:
            sys.exit(f'net_wire: net {name} has no wire')
        layers = ' '.join(f'{layer} {lengths[layer]:.1f}' for layer in sorted(lengths))
        print(f'{name}: {sum(lengths.values()):.1f} um ({layers}), {vias} vias')


if __name__ == '__main__':
    main()
