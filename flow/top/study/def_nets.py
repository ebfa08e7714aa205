"""The lines of a DEF's NETS section, for the study scripts beside this file."""
import sys


def net_lines(path):
    """Yield each line of the NETS section of the DEF at path, stripped; stop the script if the
    file has no NETS section."""
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS'):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                return
            if in_nets:
                yield line.strip()
    if not in_nets:
        sys.exit(f'{path}: no NETS section')
