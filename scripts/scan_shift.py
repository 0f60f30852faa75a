#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : trace and shift every scan chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
OUT_DIR   = ROOT / "build" / "own_checks"
ICG_MODEL = ROOT / "tests" / "icg_cell.sv"
BENCH     = ROOT / "tests" / "scan_shift_tb.sv"
THREADS   = 2

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]

# Clock domain of each chain: 0 core_clk, 1 feed_clk, 2 ring_clk
CHAIN_DOMAINS = {
    "sts_lane": [0, 0, 0, 0],
    "sts_top":  [0, 0, 0, 0, 1, 1, 1, 2],
}


class TraceError(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode


# ----------------------------------------------------------------------------
# Verilog netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def bare(name):
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = {}
        self.aliases   = []


class Instance:
    def __init__(self, cell, name, start):
        self.cell        = cell
        self.name        = name
        self.start       = start
        self.connections = {}


def read_netlist(path):
    text    = Path(path).read_text()
    tokens  = [(match.group(0), match.start()) for match in TOKEN.finditer(text)
               if not match.group(0).startswith(("//", "/*"))]
    modules = {}
    index   = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise TraceError(f"{shown(path)} ends inside a statement")
        token, position = tokens[index]
        if expected is not None and token != expected:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{shown(path)} line {line}: unparsed '{token}' where '{expected}' belongs")
        index += 1
        return token, position

    def peek():
        return tokens[index][0] if index < len(tokens) else ""

    def net_name():
        name, _ = take()
        if peek() == "[" and not name.startswith("\\"):
            take("[")
            bit, _ = take()
            take("]")
            name = f"{name}[{bit}]"
        return name.strip()

    def expression():
        if peek() == "{":
            take("{")
            parts = []
            while peek() != "}":
                parts.append(expression())
                if peek() == ",":
                    take(",")
            take("}")
            return [bit for part in parts for bit in part]
        if peek() == ")":
            return []
        return [net_name()]

    while index < len(tokens):
        token, _ = take()
        if token != "module":
            continue
        module = Module(take()[0].strip())
        modules[module.name] = module
        while peek() != ";":
            take()
        take(";")
        while peek() != "endmodule":
            keyword, position = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    msb = int(take()[0])
                    take(":")
                    lsb = int(take()[0])
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()[0].strip()
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.widths[name] = width
                    if take()[0] == ";":
                        break
            elif keyword == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    raise TraceError(f"{shown(path)}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if "'" not in source:
                        module.aliases.append((target, source))
            else:
                instance = Instance(keyword, take()[0].strip(), position)
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()[0].strip()
                    take("(")
                    instance.connections[bare(pin)] = expression()
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance.name] = instance
        take("endmodule")
    return modules, text


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

PORT = re.compile(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")


class Library:
    def __init__(self, paths):
        self.pins = {}
        for path in paths:
            text = Path(path).read_text()
            for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
                self.pins[match.group(1)] = {name: direction for direction, name in PORT.findall(match.group(2))}

    def kind(self, cell):
        pins = self.pins.get(cell)
        if pins is None:
            return None
        inputs  = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            if re.match(r"(BUF|HB)", cell):
                return "buffer"
            if cell.startswith("INV"):
                return "inverter"
        if "SI" in pins and "SE" in pins and ("QN" in outputs or "Q" in outputs):
            return "scan_flop"
        return "cell"


def liberty_models():
    models = OUT_DIR / "lib_cells.v"
    if models.exists():
        return models
    kit = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")) / "lib" / "NLDM"
    reads = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no Liberty file for {group} {flavour} in {kit}")
            reads.append(f"read_liberty -ignore_miss_func {found[0]}")
    script = "; ".join(reads + [f"write_verilog -noattr {models}.tmp"])
    if run(["yosys", "-q", "-p", script], OUT_DIR / "lib_cells.log") != 0:
        fail(f"yosys could not read the Liberty files, see {OUT_DIR / 'lib_cells.log'}")
    os.replace(f"{models}.tmp", models)
    return models


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.cache   = {}
        self.views   = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in module.aliases:
            root_target, root_source = find(target), find(source)
            if root_target != root_source:
                # Port bits stay the name of their net.
                if root_source.split("[")[0] in module.ports:
                    parent[root_target] = root_source
                else:
                    parent[root_source] = root_target

        loads   = {}
        outputs = {}
        flops   = []
        for instance in module.instances.values():
            pins = self.pin_directions(instance.cell)
            if pins is None and not any(instance.connections.values()):
                continue
            if pins is None:
                raise TraceError(f"no model or module for cell {instance.cell} ({bare(instance.name)})")
            if self.library.kind(instance.cell) == "scan_flop":
                flops.append(instance.name)
            for pin, nets in instance.connections.items():
                bits = self.pin_bits(instance.cell, pin, len(nets))
                if len(nets) != len(bits):
                    if not nets:
                        continue
                    raise TraceError(f"{bare(instance.name)} pin {pin} has {len(nets)} bits for {len(bits)}")
                for bit, net in zip(bits, nets):
                    direction = pins.get(bit.split("[")[0])
                    if direction == "input":
                        loads.setdefault(find(net), []).append((instance, bit))
                    elif direction == "output":
                        outputs[(instance.name, bit)] = find(net)

        port_nets = {}
        for port, direction in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    port_nets.setdefault(find(bit), []).append(bare(bit))

        self.views[name] = (find, loads, outputs, port_nets, flops)
        return self.views[name]

    def pin_directions(self, cell):
        if cell in self.modules:
            return {bare(port): direction for port, direction in self.modules[cell].ports.items()}
        return self.library.pins.get(cell)

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            module = self.modules[cell]
            for port in module.ports:
                if bare(port) == pin:
                    return [bare(bit) for bit in port_bits(module, port)]
        if count > 1:
            return [f"{pin}[{bit}]" for bit in range(count - 1, -1, -1)]
        return [pin]

    def endpoints(self, name, net):
        find, loads, outputs, port_nets, _ = self.view(name)
        found   = []
        pending = [(find(net), 0)]
        seen    = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_nets.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, None, parity))
            for instance, pin in loads.get(current, []):
                kind = self.library.kind(instance.cell)
                if kind in ("buffer", "inverter"):
                    output = next(bit for bit, direction in self.library.pins[instance.cell].items()
                                  if direction == "output")
                    driven = outputs.get((instance.name, output))
                    if driven is not None:
                        pending.append((driven, parity ^ (kind == "inverter")))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, None, parity))
                elif instance.cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, pin, parity))
        return found

    def trace(self, name, start, expected=None):
        _, _, outputs, _, _ = self.view(name)
        members = []
        blocks  = []
        parity  = 0
        net     = start
        visited = set()
        while True:
            found = self.endpoints(name, net)
            if len(found) != 1:
                places = ", ".join(self.describe(entry) for entry in found[:4]) or "nothing"
                raise TraceError(f"{start}: after {len(members)} flops net {bare(net)} reaches "
                                 f"{len(found)} scan endpoints ({places})")
            kind, item, pin, step = found[0]
            parity ^= step
            if kind == "port":
                if expected is not None and item != expected:
                    raise TraceError(f"{start} ends at {item}, not {expected}")
                return members, parity, item, blocks
            if item.name in visited:
                raise TraceError(f"{start} loops back to {bare(item.name)}")
            visited.add(item.name)
            if kind == "flop":
                members.append(bare(item.name))
                output  = "QN" if "QN" in self.library.pins[item.cell] else "Q"
                parity ^= output == "QN"
                net = outputs.get((item.name, output))
            else:
                inner, inner_parity, leaves = self.trace_block(item.cell, pin)
                members += [f"{bare(item.name)}/{member}" for member in inner]
                blocks.append((bare(item.name), pin))
                parity  ^= inner_parity
                net = outputs.get((item.name, leaves))
            if net is None:
                raise TraceError(f"{start}: {bare(item.name)} drives no net")

    def trace_block(self, cell, pin):
        if (cell, pin) not in self.cache:
            members, parity, port, _ = self.trace(cell, pin)
            self.cache[(cell, pin)] = (members, parity, port)
        return self.cache[(cell, pin)]

    def count_flops(self, name):
        _, _, _, _, flops = self.view(name)
        total = len(flops)
        for instance in self.modules[name].instances.values():
            if instance.cell in self.modules:
                total += self.count_flops(instance.cell)
        return total

    @staticmethod
    def describe(entry):
        kind, item, pin, _ = entry
        if kind == "port":
            return f"port {item}"
        if kind == "flop":
            return f"SI of {bare(item.name)}"
        return f"{pin} of {bare(item.name)}"


# Blocks that a chain passes in order, each with the chain input it enters
def chain_blocks(level, chain):
    if level == "sts_top" and chain < 4:
        return [(f"u_lane{index}", f"scan_in[{chain}]") for index in range(8)]
    return []


# The lane's flow writes "chain 0 flops 1829 first A last B", the top's a
# header and then "0 core_clk 600 A B". Either counts the level's own flops.
def read_chain_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        lane   = re.fullmatch(r"chain (\d+) flops (\d+) first (\S+) last (\S+)", line.strip())
        if lane:
            chains[int(lane.group(1))] = (int(lane.group(2)), bare(lane.group(3)), bare(lane.group(4)))
        elif fields == ["chain", "domain", "flops", "first", "last"]:
            continue
        elif len(fields) == 5 and fields[0].isdigit() and fields[2].isdigit():
            chains[int(fields[0])] = (int(fields[2]), bare(fields[3]), bare(fields[4]))
        else:
            fail(f"unparsed line in {shown(path)}: {line}")
    return chains


# ----------------------------------------------------------------------------
# Level netlist
# ----------------------------------------------------------------------------

def level_netlist(level):
    final = ROOT / "build" / level / "final.v"
    if final.exists():
        return str(final)
    placed   = OUT_DIR / f"{level}_place.v"
    database = ROOT / "build" / level / "3_place.odb"
    if not database.exists():
        fail(f"no final netlist and no {shown(database)}")
    script = OUT_DIR / f"write_{level}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog -remove_cells {{}} {placed}\n")
    if run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], OUT_DIR / f"write_{level}.log") != 0:
        fail(f"openroad could not write {shown(placed)}")
    return str(placed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of one level.")
    parser.add_argument("level", help="top module, sts_lane or sts_top")
    parser.add_argument("chains", type=int, help="number of scan chains")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of the level, then of any hardened block in it (default: final, else placed)")
    parser.add_argument("--chains-file", help="take lengths from the flow's chain report instead of tracing")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the chain length")
    parser.add_argument("--tag", help="name of the build folder and logs")
    options = parser.parse_args()

    if options.level not in CHAIN_DOMAINS or len(CHAIN_DOMAINS[options.level]) != options.chains:
        fail(f"{options.level} with {options.chains} chains has no clock domains listed")
    domains = CHAIN_DOMAINS[options.level]

    OUT_DIR.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Netlists
    models  = liberty_models()
    library = Library([models, ICG_MODEL] + sorted((ROOT / "sim").glob("*.sv")))
    netlists = [os.path.abspath(path) for path in options.netlist] or [level_netlist(options.level)]
    modules  = {}
    pending  = list(netlists)
    while pending:
        for netlist in pending:
            if not Path(netlist).exists():
                fail(f"no netlist {netlist}")
            try:
                found, _ = read_netlist(netlist)
            except TraceError as error:
                fail(str(error))
            modules.update(found)

        # A hardened block takes its own flow's netlist unless one was given.
        pending = []
        for module in list(modules.values()):
            for instance in module.instances.values():
                block = instance.cell
                if block not in modules and block not in library.pins and (ROOT / "build" / block).is_dir():
                    modules[block] = None
                    pending.append(level_netlist(block))
        netlists += pending
    print(f"netlist: {' '.join(str(shown(netlist)) for netlist in netlists)}")
    missing = [name for name, module in modules.items() if module is None]
    if missing:
        fail(f"no netlist holds module {' '.join(missing)}")
    if options.level not in modules:
        fail(f"{options.level} is not a module of {netlists[0]}")

    # Trace
    tracer  = Tracer(modules, library)
    lengths = []
    traced  = []
    own     = []
    broken  = None
    try:
        for chain in range(options.chains):
            members, parity, _, blocks = tracer.trace(options.level, f"scan_in[{chain}]", f"scan_out[{chain}]")
            if not members:
                raise TraceError(f"chain {chain} holds no flop")
            expected = chain_blocks(options.level, chain)
            if blocks != expected:
                raise TraceError(f"chain {chain} passes {' '.join(f'{name}.{pin}' for name, pin in blocks) or 'no block'}"
                                 f", not {' '.join(f'{name}.{pin}' for name, pin in expected) or 'no block'}")
            traced.append(members)
            own.append([member for member in members if not member.startswith(tuple(f"{name}/" for name, _ in blocks))])
            lengths.append((len(members), parity))
            print(f"chain {chain}: traced {len(members)} flops ({len(own[-1])} of {options.level} itself"
                  f"{', then ' + ' '.join(name for name, _ in blocks) if blocks else ''}), "
                  f"{'inverting' if parity else 'not inverting'}, first {members[0]}, last {members[-1]}")
        total = tracer.count_flops(options.level)
        if total != sum(length for length, _ in lengths):
            raise TraceError(f"{total - sum(length for length, _ in lengths)} of {total} scan flops are on no chain")
        print(f"all {total} scan flops are on a chain")
    except TraceError as error:
        if options.chains_file is None:
            fail(f"chain cannot be traced: {error}")
        print(f"trace stopped: {error}")
        traced = []
        broken = str(error)

    # Flow's chain report
    report = options.chains_file or ROOT / "build" / options.level / "scan_chains.txt"
    if Path(report).exists():
        reported = read_chain_report(report)
        if sorted(reported) != list(range(options.chains)):
            fail(f"{shown(report)} lists chains {sorted(reported)}, not 0 to {options.chains - 1}")
        if options.chains_file:
            lengths = [(reported[chain][0], reported[chain][0] % 2) for chain in range(options.chains)]
            print(f"lengths from {shown(report)}, each flop inverting, no inverter between flops")
        elif Path(report).stat().st_mtime > Path(netlists[0]).stat().st_mtime:
            print(f"{shown(report)} is newer than the netlist and is not compared")
        else:
            for chain, members in enumerate(own):
                count, first, last = reported[chain]
                ends = (members[0], members[-1]) if members else ("-", "-")
                if (count, first, last) != (len(members), *ends):
                    fail(f"chain {chain} traced as {len(members)} flops of {options.level} from {ends[0]} to "
                         f"{ends[1]}, {shown(report)} has {count} from {first} to {last}")
            print(f"traced chains agree with {shown(report)}")

    # Models for cells without a Liberty function
    tag   = options.tag or options.level
    stubs = OUT_DIR / f"scan_{tag}.stubs.v"
    known = set(library.pins) | set(modules)
    lines = []
    for module in list(modules.values()):
        for instance in module.instances.values():
            if instance.cell not in known:
                if any(instance.connections.values()):
                    fail(f"cell {instance.cell} has no model")
                lines.append(f"module {instance.cell} ();\nendmodule\n")
                known.add(instance.cell)
    stubs.write_text("\n".join(lines))

    # Build
    build = OUT_DIR / f"scan_{tag}"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "-o", "scan_shift",
               f"+define+SCAN_DUT={options.level}", f"+define+SCAN_CHAINS={options.chains}"]
    if options.level == "sts_top":
        command.append("+define+SCAN_TOP")
    command += [str(BENCH), str(ICG_MODEL), str(models), str(stubs)]
    command += [str(path) for path in sorted((ROOT / "sim").glob("*.sv"))] + netlists
    print(f"building {build.relative_to(ROOT)} with Verilator")
    if run(command, OUT_DIR / f"scan_{tag}.build.log") != 0:
        fail(f"Verilator build failed, see {OUT_DIR / f'scan_{tag}.build.log'}")

    # Shift
    arguments = [f"+margin={options.margin}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    for chain, (length, parity) in enumerate(lengths):
        arguments += [f"+length{chain}={length}", f"+parity{chain}={parity}", f"+domain{chain}={domains[chain]}"]
    log = OUT_DIR / f"scan_{tag}.log"
    try:
        result = subprocess.run([str(build / "scan_shift")] + arguments, capture_output=True, text=True,
                                timeout=1800, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines))
    if result.returncode != 0 or "SCAN SHIFT PASS" not in lines or any("FAIL" in line for line in lines):
        print(f"SCAN SHIFT FAIL ({tag})")
        sys.exit(1)
    if broken is not None:
        print(f"SCAN SHIFT FAIL ({tag}): shifted with the report's lengths, but {broken}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS ({tag})")


if __name__ == "__main__":
    main()
