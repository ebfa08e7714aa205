#!/usr/bin/env python3
"""Netlists of both levels for gate-level simulation and power, and the kit's cell models."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MASTER = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|R|L))\s")
PINLESS = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")

# Every clock gate of the kit latches its enables while CLK is low, so GCLK follows an
# enable change only at the next rising edge.
ICG = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(CLK or ENA or SE)
    if (!CLK)
      open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule

"""


def liberty_files(flavour):
    lib = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    return [
        lib / f"asap7sc7p5t_AO_{flavour}_TT_nldm_211120.lib.gz",
        lib / f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz",
        lib / f"asap7sc7p5t_OA_{flavour}_TT_nldm_211120.lib.gz",
        lib / f"asap7sc7p5t_SIMPLE_{flavour}_TT_nldm_211120.lib.gz",
        lib / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib",
    ]


# fillers and tap cells have no signal pin and no power view
def strip(source, target, module):
    masters = set()
    kept = 0
    dropped = 0
    found = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if PINLESS.match(line):
                dropped += 1
                continue
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                found = True
            match = MASTER.match(line)
            if match:
                masters.add(match.group(1))
                kept += 1
            out.write(line)
    if not found:
        sys.exit(f"netlists: {source} holds no module {module}")
    print(f"{source}: {kept} cells kept, {dropped} without pins left out")
    return masters


# Instances named like _123_ are traced only with --trace-underscore, which would also trace
# the models' own _0_ wires, so those are kept out of the trace here.
def hide_internals(path):
    models = set()
    lines = []
    ports = set()
    hidden = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if words and words[0] == "module":
            models.add(words[1].split("(")[0])
            ports = set()
            hidden = False
        elif words and words[0] in ("input", "output", "inout"):
            ports.add(words[-1])
        elif words and words[0] in ("wire", "reg") and words[-1] not in ports and not hidden:
            lines.append("  /* verilator tracing_off */")
            hidden = True
        elif words and words[0] == "endmodule" and hidden:
            lines.append("  /* verilator tracing_on */")
        lines.append(line)
    path.write_text("\n".join(lines) + "\n")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (arguments.top, arguments.tile):
        if not Path(path).is_file():
            sys.exit(f"netlists: {path} not found")

    masters = strip(arguments.top, out / "monrovia.v", "monrovia")
    masters |= strip(arguments.tile, out / "monrovia_tile.v", "monrovia_tile")

    # The kit gives the clock gates as a statetable, which yosys leaves without a function,
    # so they are replaced by the model above.
    suffixes = sorted({master.rsplit("_", 1)[1] for master in masters})
    reads = [f"read_liberty -ignore_miss_func {library}"
             for suffix in suffixes for library in liberty_files(FLAVOURS[suffix])]
    script = "; ".join(reads + ["delete ICG*", f"write_verilog -noattr {out / 'cells.v'}"])
    done = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if done.returncode != 0:
        sys.exit(f"netlists: yosys could not write the cell models\n{done.stderr}")

    models = hide_internals(out / "cells.v")
    gates = sorted(master for master in masters if master.startswith("ICG"))
    (out / "icg.v").write_text("".join(ICG.format(name=gate) for gate in gates))
    models.update(gates)
    missing = sorted(master for master in masters if master not in models)
    if missing:
        sys.exit("netlists: no model for " + ", ".join(missing))
    print(f"cell models: {len(models) - len(gates)} from the kit's Liberty for {', '.join(suffixes)}, "
          f"clock gates {', '.join(gates)}, {len(masters)} masters in use")


if __name__ == "__main__":
    main()
