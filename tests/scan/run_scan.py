#!/usr/bin/env python3
"""Scan shift test of a monrovia_tile or monrovia netlist."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
THREADS = 4

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
SYNC_FIRST_STAGE = re.compile(r"synchroniser[./]stage_q\[0\]")

# top chains on their own ports, by domain
TOP_CHAINS = {32: "clk", 33: "clk", 34: "hclk"}
TILE_CHAINS = 4


def liberty_files(flavour):
    lib = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    return [
        lib / f"asap7sc7p5t_AO_{flavour}_TT_nldm_211120.lib.gz",
        lib / f"asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz",
        lib / f"asap7sc7p5t_OA_{flavour}_TT_nldm_211120.lib.gz",
        lib / f"asap7sc7p5t_SIMPLE_{flavour}_TT_nldm_211120.lib.gz",
        lib / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib",
    ]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 else 1


def run(step, command, log, seconds=240, environment=None):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                  timeout=seconds, env=environment)
        ok = done.returncode == 0
        detail = f"exit {done.returncode}"
    except subprocess.TimeoutExpired:
        ok = False
        detail = f"no end within {seconds} s"
    except OSError as error:
        ok = False
        detail = str(error)
    print(f"{step}: {detail}, {time.monotonic() - start:.1f} s, log {log}", flush=True)
    return ok


# netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+"
                   r"|\[\d+:\d+\]|[().,;={}]|\S")
PORT = re.compile(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?"
                  r"(?:\[(\d+):(\d+)\]\s*)?(\w+)")


def expand_macros(text):
    macros = {}
    for found in re.finditer(r"^`define\s+(\w+)\((\w+)\)((?:[^\n]*\\\n)*[^\n]*)", text, re.M):
        macros[found.group(1)] = (found.group(2), found.group(3).replace("\\\n", "\n"))
        text = text.replace(found.group(0), "")
    for name, (argument, body) in macros.items():
        text = re.sub(rf"`{name}\((\w+)\)",
                      lambda call: re.sub(rf"\b{argument}\b", call.group(1), body), text)
    return text


def module_ports(paths):
    """pin directions and bus ranges of every module in the model files"""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", expand_macros(Path(path).read_text()))
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            ports = {}
            for direction, high, low, name in PORT.findall(module.group(2)):
                ports[name] = (direction, (int(high), int(low)) if high else None)
            modules[module.group(1)] = ports
    return modules


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


def statements(words):
    statement = []
    for word in words:
        statement.append(word)
        if word == ";" or word == "endmodule":
            yield statement
            statement = []


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def display(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, models):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = []
        self.instances = {}
        self.assigns = {}
        words = tokens(Path(path).read_text())
        for statement in statements(words):
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                width = None
                rest = statement[1:-1]
                if rest and re.fullmatch(r"\[\d+:\d+\]", rest[0]):
                    high, low = rest[0][1:-1].split(":")
                    width = (int(high), int(low))
                    rest = rest[1:]
                for name in rest:
                    if name == ",":
                        continue
                    if head == "input":
                        self.inputs.update(bits(name, width))
                    elif head == "output":
                        self.outputs.extend(bits(name, width))
            elif head == "module":
                self.module = statement[1]
            elif head == "assign":
                equal = statement.index("=")
                self.assigns[statement[1]] = statement[equal + 1]
            elif head != "endmodule":
                self.instances[statement[1]] = (statement[0],
                                                self.pins(statement, models.get(statement[0], {})))

        # drivers, and nets with more than one
        self.drivers = {}
        self.shorted = {}
        for port in self.inputs:
            self.drive(port, None, "input port")
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if net is not None and models.get(master, {}).get(base, ("",))[0] == "output":
                    self.drive(net, name, pin)
        for target in self.assigns:
            self.drive(target, None, "assign")

    def drive(self, net, name, pin):
        if net in self.drivers:
            self.shorted.setdefault(net, [self.drivers[net]]).append((name, pin))
        else:
            self.drivers[net] = (name, pin)

    @staticmethod
    def pins(statement, ports):
        pins = {}
        position = 2
        while position < len(statement):
            if statement[position] == "." and statement[position + 2] == "(":
                pin = statement[position + 1]
                position += 3
                nets = []
                while statement[position] != ")":
                    if statement[position] not in ("{", "}", ","):
                        nets.append(statement[position])
                    position += 1
                width = ports.get(pin, ("", None))[1]
                if width is None:
                    pins[pin] = nets[0] if nets else None
                else:
                    # a bus pin takes a concatenation, most significant bit first
                    names = bits(pin, width)[::-1] if width[0] >= width[1] else bits(pin, width)
                    if len(nets) == 1 and len(names) > 1:
                        nets = [f"{nets[0]}[{index}]" for index in range(len(names) - 1, -1, -1)]
                    for name, net in zip(names, nets):
                        pins[name] = net
            position += 1
        return pins

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items() if SCAN_FLOP.match(master)]

    def source(self, net, through_gates):
        """port or cell output behind a net, through buffers, inverters and, for clocks, gates"""
        inversions = 0
        for _ in range(256):
            if net is None:
                return "an open pin", inversions
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net in self.inputs:
                return net, inversions
            if net not in self.drivers:
                return f"undriven net {net}", inversions
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if BUFFER.match(master):
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            elif through_gates and CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return f"{master} {display(name)} {pin}", inversions
        return f"a loop through {net}", inversions


class Chain:
    def __init__(self):
        self.start = None
        self.flops = []
        self.crossings = []
        self.inversions = 0
        self.error = None


def trace_chain(netlist, port, blocks):
    """scan path from an output port back to an input port, listed from the input"""
    chain = Chain()
    net = port
    seen = set()
    while chain.error is None:
        if net is None:
            chain.error = "an open scan input"
            break
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net in netlist.inputs:
            chain.start = net
            break
        if net not in netlist.drivers:
            chain.error = f"undriven net {net}"
            break
        name, pin = netlist.drivers[net]
        if name in seen:
            chain.error = f"a loop through {display(name)}"
            break
        seen.add(name)
        master, pins = netlist.instances[name]
        crossing = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if SCAN_FLOP.match(master) and pin == "QN":
            chain.flops.append(name)
            chain.inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            chain.inversions += 1
            net = pins.get("A")
        elif master in blocks and crossing:
            chain.crossings.append((name, int(crossing.group(1))))
            net = pins.get(f"scan_in[{crossing.group(1)}]")
        else:
            chain.error = f"{net} is driven by {master} {display(name)} {pin}"
    chain.flops.reverse()
    chain.crossings.reverse()
    return chain


def port_index(port):
    return int(re.fullmatch(r"\w+\[(\d+)\]", port).group(1))


def structure(results, label, netlist, models):
    """netlist checks before the chains; False if the netlist cannot be simulated"""
    missing = sorted({master for master, _ in netlist.instances.values() if master not in models})
    results.check(f"{label}models", not missing,
                  "every cell has a model" if not missing else "no model for " + ", ".join(missing))

    for net, found in sorted(netlist.shorted.items())[:8]:
        print(f"  {net}: " + "; ".join(f"{display(name or '')} {pin}" for name, pin in found))
    results.check(f"{label}drivers", not netlist.shorted,
                  "one driver on every net" if not netlist.shorted
                  else f"{len(netlist.shorted)} nets with more than one driver")

    # every scan flop, clock gate and macro scan pin on scan_en, without inversion
    wrong = []
    counts = {"scan flops": 0, "clock gates": 0, "macros": 0}
    for name, (master, pins) in netlist.instances.items():
        if SCAN_FLOP.match(master):
            pin, kind = "SE", "scan flops"
        elif CLOCK_GATE.match(master):
            pin, kind = "SE", "clock gates"
        elif "scan_en" in pins:
            pin, kind = "scan_en", "macros"
        else:
            continue
        counts[kind] += 1
        source, inversions = netlist.source(pins.get(pin), False)
        if source != "scan_en" or inversions % 2:
            polarity = ", inverted" if inversions % 2 else ""
            wrong.append(f"{display(name)} {pin} from {source}{polarity}")
    for line in wrong[:8]:
        print(f"  {line}")
    results.check(f"{label}scan_enable", not wrong,
                  ", ".join(f"{count} {kind}" for kind, count in counts.items() if count)
                  + (" take scan_en" if not wrong else f", {len(wrong)} not on scan_en"))
    return not missing


def chain_domains(netlist, chain):
    domains = {}
    for name in chain.flops:
        source, _ = netlist.source(netlist.instances[name][1].get("CLK"), True)
        domains.setdefault(source, []).append(name)
    for name, _ in chain.crossings:
        source, _ = netlist.source(netlist.instances[name][1].get("clk"), True)
        domains.setdefault(source, []).append(name)
    return domains


def check_chain(results, label, netlist, port, chain, domain, tile=None):
    """checks of one traced chain; True if it can be simulated at its length"""
    index = port_index(port)
    name = f"{label}trace_chain{index}"
    if chain.error:
        results.check(name, False, f"broken: {chain.error}")
        return False
    problems = []
    if chain.start != f"scan_in[{index}]":
        problems.append(f"starts at {chain.start}")
    crossings = [(display(instance), number) for instance, number in chain.crossings]
    if crossings != ([tile] if tile else []) or (tile and chain.flops):
        passes = ", ".join(f"{instance} chain {number}" for instance, number in crossings)
        wanted = f"{tile[0]} chain {tile[1]} alone" if tile else "top flops alone"
        problems.append(f"runs through {passes or 'no tile'} and {len(chain.flops)} top flops, "
                        f"not {wanted}")

    domains = chain_domains(netlist, chain)
    if len(domains) > 1:
        problems.append("mixes domains " + ", ".join(f"{source} ({len(names)})"
                                                     for source, names in domains.items()))
    elif domains and domain not in domains:
        problems.append(f"clocked from {next(iter(domains))}, not {domain}")

    if chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1]):
        problems.append(f"ends on the synchroniser stage {display(chain.flops[-1])}")
    stages = sum(1 for flop in chain.flops if SYNC_FIRST_STAGE.search(flop))

    detail = f"{len(chain.flops)} flops from {chain.start}, {domain}"
    if crossings:
        detail = ", ".join(f"{instance} chain {number}" for instance, number in crossings) \
            + f" from {chain.start}, {domain}"
    if stages:
        detail += f", {stages} synchroniser first stages inside"
    if chain.inversions % 2:
        detail += ", inverting"
    results.check(name, not problems, detail if not problems else "; ".join(problems))
    return chain.start == f"scan_in[{index}]" and crossings == ([tile] if tile else [])


def coverage(results, label, flops, chains):
    on_chains = [flop for chain in chains if not chain.error for flop in chain.flops]
    left = set(flops) - set(on_chains)
    twice = len(on_chains) - len(set(on_chains))
    for flop in sorted(left)[:8]:
        print(f"  not on a chain: {display(flop)}")
    results.check(f"{label}coverage", flops and not left and not twice,
                  f"{len(set(on_chains))} of {len(flops)} scan flops on the chains"
                  + (f", {twice} on two" if twice else ""))


def write_netlist(database, netlist, work, wait, stubs=None):
    deadline = time.monotonic() + wait
    while not database.exists() and time.monotonic() < deadline:
        time.sleep(30)
    if not database.exists():
        return f"{database} not found"
    environment = dict(os.environ, SCAN_DB=str(database.resolve()),
                       SCAN_NETLIST=str(netlist.resolve()))
    if stubs:
        environment["SCAN_STUBS"] = str(stubs.resolve())
        for old in stubs.glob("*.v"):
            old.unlink()
    if netlist.exists():
        netlist.unlink()
    log = work / f"write_{netlist.stem}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(HERE / "write_netlist.tcl")]
    if not run(f"write_netlist {netlist.name}", command, log, environment=environment) \
            or not netlist.exists():
        return f"no netlist from {database}, see {log}"
    return None


def cell_models(netlists, work):
    suffixes = set()
    for netlist in netlists:
        suffixes.update(re.findall(r"_ASAP7_75t_(SL|R|L)\b", Path(netlist).read_text()))
    models = work / "cells.v"
    reads = []
    for suffix in sorted(suffixes):
        for library in liberty_files(FLAVOURS[suffix]):
            reads.append(f"read_liberty -ignore_miss_func {library}")
    script = "; ".join(reads + [f"write_verilog -noattr {models}"])
    if not run("models", ["yosys", "-q", "-p", script], work / "models.log"):
        return None
    return models


def span(lengths, flops):
    """longest chain to look for, every scan flop when a trace failed"""
    known = [length for length, _ in lengths.values()]
    return flops if not known or min(known) < 0 else max(known)


def simulate(results, step, sources, lengths, longest, work, seed, top, seconds):
    """build and run the testbench; lengths maps a chain to (flops or -1, inverted)"""
    build = work / f"obj_{step}"
    binary = build / "scan_sim"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-j", str(THREADS), "--Mdir", str(build),
               "-o", "scan_sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if top:
        command.append("+define+SCAN_TOP")
    command += [str(source) for source in sources] + [str(HERE / "scan_shift_tb.sv")]
    if binary.exists():
        binary.unlink()
    if not run(f"verilator {step}", command, work / f"verilator_{step}.log", seconds) \
            or not binary.exists():
        results.check(f"simulation_{step}", False, "the testbench did not build")
        return
    arguments = [str(binary), f"+seed={seed}", f"+span={longest}"]
    for index, (length, inverted) in sorted(lengths.items()):
        arguments += [f"+length{index}={length}", f"+invert{index}={int(inverted)}"]
    log = work / f"shift_{step}.log"
    ok = run(f"shift {step}", arguments, log, seconds)
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            results.check(line.split()[1], line.startswith("PASS"), line.split(" ", 2)[2])
    if not ok or not re.search(r"^\d+ passed, \d+ failed$", text, re.M):
        results.check(f"simulation_{step}", False, "the shift run ended without its closing line")


def tile_level(results, arguments, work):
    if arguments.netlist:
        netlist_path = Path(arguments.netlist)
        if not netlist_path.exists():
            results.check("netlist", False, f"{netlist_path} not found")
            return
    else:
        netlist_path = work / "monrovia_tile.v"
        error = write_netlist(Path(arguments.db), netlist_path, work, arguments.wait)
        if error:
            results.check("netlist", False, error)
            return

    models = cell_models([netlist_path], work)
    if models is None:
        results.check("models", False, "yosys could not read the Liberty files")
        return
    ports = module_ports([models, HERE / "icg.v"])
    netlist = Netlist(netlist_path, ports)
    print(f"netlist: {netlist_path}, {len(netlist.scan_flops())} scan flops")
    if not structure(results, "", netlist, ports):
        return

    lengths, chains = tile_chains(results, "", netlist)
    simulate(results, "tile", [models, HERE / "icg.v", netlist_path], lengths,
             span(lengths, len(netlist.scan_flops())), work, arguments.seed, False, 600)


def tile_chains(results, label, netlist):
    lengths = {}
    chains = []
    for port in netlist.outputs:
        if not re.fullmatch(r"scan_out\[\d+\]", port):
            continue
        index = port_index(port)
        chain = trace_chain(netlist, port, set())
        chains.append(chain)
        good = check_chain(results, label, netlist, port, chain, "clk")
        lengths[index] = (len(chain.flops) if good else -1, chain.inversions % 2 == 1)
    results.check(f"{label}chains", len(chains) == TILE_CHAINS,
                  f"{len(chains)} scan outputs, {TILE_CHAINS} expected")
    coverage(results, label, netlist.scan_flops(), chains)
    return lengths, chains


def top_level(results, arguments, work):
    stubs = work / "stubs"
    if arguments.netlist:
        top_path = Path(arguments.netlist)
        stubs = Path(arguments.stubs) if arguments.stubs else None
        if not top_path.exists() or stubs is None or not stubs.is_dir():
            results.check("netlist", False, f"{top_path} and its macro models (--stubs) are needed")
            return
    else:
        top_path = work / "monrovia.v"
        error = write_netlist(Path(arguments.db), top_path, work, arguments.wait, stubs)
        if error:
            results.check("netlist", False, error)
            return

    tile_path = None
    if arguments.tile_netlist:
        tile_path = Path(arguments.tile_netlist)
    elif arguments.tile_db:
        tile_path = work / "monrovia_tile.v"
        error = write_netlist(Path(arguments.tile_db), tile_path, work, arguments.wait)
        if error:
            results.check("tile_netlist", False, error)
            tile_path = None
    elif not arguments.blackbox_only:
        results.check("tile_netlist", False, "no tile database or netlist for the tile chains")
    if tile_path is not None and not tile_path.exists():
        results.check("tile_netlist", False, f"{tile_path} not found")
        tile_path = None

    models = cell_models([top_path] + ([tile_path] if tile_path else []), work)
    if models is None:
        results.check("models", False, "yosys could not read the Liberty files")
        return
    stub_files = {path.stem: path for path in stubs.glob("*.v")}
    ports = module_ports([models, HERE / "icg.v"] + list(stub_files.values()))
    top = Netlist(top_path, ports)
    blocks = set(stub_files)
    print(f"netlist: {top_path}, {len(top.scan_flops())} scan flops, "
          f"macros {', '.join(sorted(blocks))}")
    if not structure(results, "", top, ports):
        return

    # top chains, with the macros as black boxes
    chains = {}
    lengths = {}
    for port in top.outputs:
        if re.fullmatch(r"scan_out\[\d+\]", port):
            chains[port_index(port)] = trace_chain(top, port, blocks)
    for index, domain in TOP_CHAINS.items():
        chain = chains.get(index, Chain())
        if index not in chains:
            chain.error = f"no port scan_out[{index}]"
        good = check_chain(results, "", top, f"scan_out[{index}]", chain, domain)
        lengths[index] = (len(chain.flops) if good else -1, chain.inversions % 2 == 1)
    coverage(results, "", top.scan_flops(),
             [chains[index] for index in TOP_CHAINS if index in chains])
    simulate(results, "top", [models, HERE / "icg.v", top_path] + list(stub_files.values()),
             lengths, span(lengths, len(top.scan_flops())), work, arguments.seed, True, 600)

    if tile_path is None:
        if arguments.blackbox_only:
            print("tile chains: not shifted, black boxes only")
        return

    # tile chains through the tile netlists
    tile_ports = module_ports([models, HERE / "icg.v"] + [path for name, path in stub_files.items()
                                                           if name != "monrovia_tile"])
    tile = Netlist(tile_path, tile_ports)
    print(f"tile netlist: {tile_path}, {len(tile.scan_flops())} scan flops")
    if tile.module != "monrovia_tile":
        results.check("tile_netlist", False, f"{tile_path} holds {tile.module}, not monrovia_tile")
        return
    if not structure(results, "tile_", tile, tile_ports):
        return
    tile_lengths, _ = tile_chains(results, "tile_", tile)

    lengths = {}
    for index in range(min(TOP_CHAINS)):
        chain = chains.get(index, Chain())
        if index not in chains:
            chain.error = f"no port scan_out[{index}]"
        # scan_in[4i + k] and scan_out[4i + k] carry chain k of gen_tile[i]
        expected = (f"gen_tile[{index // TILE_CHAINS}].tile", index % TILE_CHAINS)
        good = check_chain(results, "", top, f"scan_out[{index}]", chain, "clk", expected)
        length, inverted = tile_lengths.get(expected[1], (-1, False))
        if not good or length < 0:
            lengths[index] = (-1, False)
        else:
            lengths[index] = (length, inverted ^ (chain.inversions % 2 == 1))
    sources = [models, HERE / "icg.v", tile_path, top_path] + [
        path for name, path in stub_files.items() if name != "monrovia_tile"]
    simulate(results, "tiles", sources, lengths, span(lengths, len(tile.scan_flops())), work,
             arguments.seed, True, 1800)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--db", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to test instead of a database")
    parser.add_argument("--stubs", help="folder of macro models for --netlist at the top")
    parser.add_argument("--tile-db", help="tile database for the tile chains at the top")
    parser.add_argument("--tile-netlist", help="tile netlist instead of --tile-db")
    parser.add_argument("--blackbox-only", action="store_true",
                        help="at the top, shift only the top's own chains")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--wait", type=int, default=0, help="seconds to wait for each database")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.db and not arguments.netlist:
        parser.error("--db or --netlist is needed")

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Results()
    start = time.monotonic()
    if arguments.level == "tile":
        tile_level(results, arguments, work)
    else:
        top_level(results, arguments, work)
    print(f"scan_shift: {time.monotonic() - start:.1f} s in all")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
