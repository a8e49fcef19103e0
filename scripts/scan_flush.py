#!/usr/bin/env python3
import argparse
import gzip
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TILE_MODULE = "rxeq_tile"
TOP_MODULE = "rxeq_top"
TILE_CHAINS = 2
TOP_CHAINS = 13
COLUMNS = 6


class ChainError(Exception):
    pass


# LIBERTY FUNCTIONS
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    # Liberty also reads two operands side by side as an AND.
    def both():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    return either()


def read_liberty(paths):
    cells = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "ff": None, "icg": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    continue
                match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    pin = None
                    continue
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                if not match:
                    continue
                key, value = match.groups()
                if key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif key in ("next_state", "clocked_on") and cell["ff"] is not None:
                    cell["ff"][key] = value
                elif key == "direction" and pin is not None:
                    pin["direction"] = value
                elif key == "function" and pin is not None and pin["function"] is None:
                    pin["function"] = value
                elif key == "clock_gate_clock_pin" and pin is not None:
                    cell["icg_clock"] = [name for name, entry in cell["pins"].items() if entry is pin][0]
                elif key == "clock_gate_out_pin" and pin is not None:
                    cell["icg_out"] = [name for name, entry in cell["pins"].items() if entry is pin][0]
                elif key == "clock_gate_test_pin" and pin is not None:
                    cell["icg_test"] = [name for name, entry in cell["pins"].items() if entry is pin][0]
    return cells


def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "input"]
        outputs = [pin for pin, entry in cell["pins"].items() if entry["direction"] == "output"]
        entry = {"inputs": set(inputs), "outputs": set(outputs), "kind": "logic"}
        if cell["icg"]:
            entry.update(kind="gate", clock=cell.get("icg_clock", "CLK"), out=cell.get("icg_out", "GCLK"),
                         test=cell.get("icg_test"))
        elif cell["ff"] is not None and {"SI", "SE"} <= set(inputs):
            ff = cell["ff"]
            shifted = {}
            for scan_bit in (0, 1):
                for others in (0, 1):
                    values = {name: others for name in inputs}
                    values.update(SE=1, SI=scan_bit)
                    shifted.setdefault(scan_bit, set()).add(evaluate(ff["next_state"], values))
            # Polarity of each output against SI, with SE high
            scan_outputs = {}
            if all(len(states) == 1 for states in shifted.values()):
                for pin in entry["outputs"]:
                    function = cell["pins"][pin]["function"]
                    if not function:
                        continue
                    relation = set()
                    for scan_bit, states in shifted.items():
                        state = next(iter(states))
                        relation.add(evaluate(function, {ff["state"]: state, ff["inverse"]: 1 - state}) ^ scan_bit)
                    if len(relation) == 1:
                        scan_outputs[pin] = relation.pop()
            # A flop that takes the falling edge counts as an inverted clock.
            clock = re.findall(r"[A-Za-z_]\w*", ff["clocked_on"])[0]
            entry.update(kind="scan", scan_outputs=scan_outputs, clock=clock,
                         falling=evaluate(ff["clocked_on"], {clock: 0}))
        elif len(inputs) == 1 and len(outputs) == 1 and cell["pins"][outputs[0]]["function"]:
            function = cell["pins"][outputs[0]]["function"]
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                entry.update(kind="repeater", invert=0, input=inputs[0], output=outputs[0])
            elif table == [1, 0]:
                entry.update(kind="repeater", invert=1, input=inputs[0], output=outputs[0])
        kinds[name] = entry
    return kinds


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=#]", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                statement = tokens[position + 1:end]
                width = None
                if statement and statement[0] == "[":
                    width = (int(statement[1]), int(statement[3]))
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left = expand(module, tokens[position + 1:equal])
                right = expand(module, tokens[equal + 1:end])
                module.aliases.extend(zip(left, right))
                position = end + 1
            elif module is not None:
                end = tokens.index(";", position)
                statement = tokens[position:end]
                cell_type, instance = statement[0], statement[1].lstrip("\\")
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        depth = 0
                        start = index + 3
                        cursor = index + 2
                        while True:
                            if statement[cursor] == "(":
                                depth += 1
                            elif statement[cursor] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            cursor += 1
                        pins[pin] = statement[start:cursor]
                        index = cursor + 1
                    else:
                        index += 1
                module.instances[instance] = (cell_type, pins)
                position = end + 1
            else:
                position += 1
    return modules


# Bits of a connection, most significant first
def expand(module, tokens):
    bits = []
    index = 0
    tokens = [token for token in tokens if token not in ("{", "}")]
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), radix)
            bits.extend(f"const{(number >> bit) & 1}" for bit in reversed(range(int(size))))
            index += 1
        elif token.startswith("\\"):
            bits.append(token)
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
                index += 6
            else:
                bits.append(f"{token}[{tokens[index + 2]}]")
                index += 4
        elif token in module.widths:
            high, low = module.widths[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
            index += 1
        else:
            bits.append(token)
            index += 1
    return bits


class Graph:
    def __init__(self, module, kinds, modules):
        self.module = module
        self.kinds = kinds
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for name, direction in module.ports.items():
            for bit in self.port_bits(module, name):
                net = self.find(bit)
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(net, []).append(("port", bit))
        for instance, (cell_type, pins) in module.instances.items():
            if not pins and cell_type not in kinds and cell_type not in modules:
                continue
            directions = self.directions(cell_type, instance)
            for pin, tokens in pins.items():
                nets = [self.find(bit) for bit in expand(module, tokens)]
                if cell_type in modules:
                    names = self.port_bits(modules[cell_type], pin)
                else:
                    names = [pin]
                if tokens and len(names) != len(nets):
                    raise ChainError(f"{instance}/{pin} connects {len(nets)} bits to a {len(names)}-bit port")
                for name, net in zip(names, nets):
                    self.pins[(instance, name)] = net
                    table = self.drivers if directions.get(pin) == "output" else self.loads
                    table.setdefault(net, []).append((instance, name))

    @staticmethod
    def port_bits(module, name):
        if name not in module.widths:
            return [name]
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def directions(self, cell_type, instance):
        if cell_type in self.modules:
            return self.modules[cell_type].ports
        if cell_type not in self.kinds:
            raise ChainError(f"{instance} is a {cell_type}, which no Liberty file defines")
        kind = self.kinds[cell_type]
        return {**{pin: "input" for pin in kind["inputs"]}, **{pin: "output" for pin in kind["outputs"]}}

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def kind(self, instance):
        cell_type = self.module.instances[instance][0]
        if cell_type in self.modules:
            return {"kind": "block", "type": cell_type}
        return self.kinds[cell_type]

    def scan_flops(self):
        return [name for name, (cell_type, _) in self.module.instances.items()
                if cell_type in self.kinds and self.kinds[cell_type]["kind"] == "scan"]

    # Scan inputs, block scan pins and output ports reached through repeaters.
    def next_stops(self, net):
        stops = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out"):
                        stops.append(("port", load[1], invert))
                    continue
                instance, pin = load
                kind = self.kind(instance)
                if kind["kind"] == "repeater":
                    pending.append((self.pins[(instance, kind["output"])], invert ^ kind["invert"]))
                elif kind["kind"] == "scan" and pin == "SI":
                    stops.append(("flop", instance, invert))
                elif kind["kind"] == "block" and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin), invert))
        return stops

    # The port behind a clock or enable pin, through repeaters and clock gates.
    def source(self, net, invert=0, depth=0):
        net = self.find(net)
        if depth > 64:
            raise ChainError(f"clock net {net} has no root within 64 cells")
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return (f"undriven {net}" if not drivers else f"multiply driven {net}", invert)
        driver = drivers[0]
        if driver[0] == "port":
            return (driver[1], invert)
        instance, pin = driver
        kind = self.kind(instance)
        if kind["kind"] == "repeater":
            return self.source(self.pins[(instance, kind["input"])], invert ^ kind["invert"], depth + 1)
        if kind["kind"] == "gate":
            return self.source(self.pins[(instance, kind["clock"])], invert, depth + 1)
        return (f"{instance}/{pin}", invert)

    # One chain from a scan input port (or block pin net) to the first
    # output port or block pin.
    def trace(self, start_net, label):
        steps = []
        invert = 0
        net = start_net
        while True:
            stops = self.next_stops(net)
            where = steps[-1][1] if steps else label
            if not stops:
                raise ChainError(f"{label}: the chain ends after {where}, whose output reaches no scan input or scan output")
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                raise ChainError(f"{label}: the chain forks after {where} into {names}")
            kind, name, path_invert = stops[0]
            invert ^= path_invert
            if kind != "flop":
                return steps, (kind, name), invert
            if any(step[1] == name for step in steps):
                raise ChainError(f"{label}: the chain loops back to {name}")
            flop = self.kind(name)
            if "QN" in flop["scan_outputs"]:
                output = "QN"
            elif flop["scan_outputs"]:
                output = sorted(flop["scan_outputs"])[0]
            else:
                raise ChainError(f"{name} has no output that follows SI in shift")
            invert ^= flop["scan_outputs"][output]
            root, clock_invert = self.source(self.pins[(name, flop["clock"])])
            steps.append(("flop", name, (root, clock_invert ^ flop["falling"])))
            net = self.pins.get((name, output))
            if net is None:
                raise ChainError(f"{label}: {name}/{output} is unconnected")


# CHAIN CHECKS
# Every scan flop must shift and every clock gate must open while scan_en is
# high.
def check_scan_enable(graph, errors):
    label = graph.module.name
    for instance, (cell_type, _) in graph.module.instances.items():
        kind = graph.kinds.get(cell_type, {"kind": "block"})
        if kind["kind"] == "scan":
            pin = "SE"
        elif kind["kind"] == "gate":
            pin = kind["test"]
            if pin is None:
                errors.append(f"{label}: {instance} is a clock gate without a test pin")
                continue
        else:
            continue
        net = graph.pins.get((instance, pin))
        root = graph.source(net) if net is not None else ("nothing", 0)
        if root != ("scan_en", 0):
            errors.append(f"{label}: {instance}/{pin} is driven from {root[0]}{' inverted' if root[1] else ''}, not scan_en")


def read_chain_list(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) (\d+)$", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"length": int(match.group(2)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise ChainError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def tile_chains(graph, errors):
    chains = []
    for index in range(TILE_CHAINS):
        label = f"{graph.module.name} chain {index}"
        try:
            steps, end, invert = graph.trace(f"scan_in[{index}]", label)
            if end != ("port", f"scan_out[{index}]"):
                raise ChainError(f"{label}: ends at {end[1]} instead of scan_out[{index}]")
            roots = {step[2] for step in steps}
            if roots != {("clk", 0)}:
                raise ChainError(f"{label}: flops clocked from {sorted(roots)}, expected the rising edge of clk")
            chains.append({"flops": [step[1] for step in steps], "invert": invert})
        except ChainError as error:
            errors.append(str(error))
            chains.append(None)
    return chains


def check_coverage(graph, chains, errors, label):
    placed = set(graph.scan_flops())
    chained = set()
    for chain in chains:
        if chain is not None:
            chained.update(chain["flops"])
    missing = placed - chained
    if missing and all(chain is not None for chain in chains):
        errors.append(f"{label}: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")


def check_tile(modules, kinds, chain_list):
    errors = []
    graph = Graph(modules[TILE_MODULE], kinds, modules)
    chains = tile_chains(graph, errors)
    check_coverage(graph, chains, errors, TILE_MODULE)
    check_scan_enable(graph, errors)
    listed = read_chain_list(chain_list)
    expected = []
    for index in range(TILE_CHAINS):
        if index not in listed:
            raise ChainError(f"{chain_list} has no chain {index}")
        flops = listed[index]["flops"]
        traced = chains[index]
        # Every SDFHx1 inverts, so a chain that does not match the list is
        # expected to invert once a flop.
        invert = len(flops) % 2
        if traced is not None and traced["flops"] == flops:
            invert = traced["invert"]
        elif traced is not None:
            first = next((n for n, (a, b) in enumerate(zip(traced["flops"], flops)) if a != b), min(len(flops), len(traced["flops"])))
            errors.append(f"{TILE_MODULE} chain {index}: the netlist gives {len(traced['flops'])} flops and the list "
                          f"{len(flops)}, first difference at position {first}")
        expected.append({"length": len(flops), "invert": invert, "clock": "clk"})
    return expected, errors


def check_top(modules, kinds):
    errors = []
    tile_graph = Graph(modules[TILE_MODULE], kinds, modules)
    tile = tile_chains(tile_graph, errors)
    graph = Graph(modules[TOP_MODULE], kinds, modules)
    check_scan_enable(tile_graph, errors)
    check_scan_enable(graph, errors)
    expected = []
    traced = []
    for index in range(TOP_CHAINS):
        label = f"{TOP_MODULE} chain {index}"
        clock = "clk" if index < 12 else "cfg_clk"
        if index < 12:
            column, half = divmod(index, 2)
            route = [(f"u_tile_{column}", f"scan_in[{half}]"), (f"u_tile_{column + COLUMNS}", f"scan_in[{half}]")]
        else:
            route = []
        try:
            length = 0
            invert = 0
            net = f"scan_in[{index}]"
            segment_label = label
            for position in range(len(route) + 1):
                steps, end, segment_invert = graph.trace(net, segment_label)
                roots = {step[2] for step in steps}
                if roots - {(clock, 0)}:
                    raise ChainError(f"{label}: flops clocked from {sorted(roots)}, expected the rising edge of {clock}")
                if position == 1 and steps:
                    raise ChainError(f"{label}: {len(steps)} top flops between the tiles, such as {steps[0][1]}")
                traced.append(steps)
                length += len(steps)
                invert ^= segment_invert
                if position < len(route):
                    if end != ("block", route[position]):
                        raise ChainError(f"{label}: reaches {end[1]} where {'/'.join(route[position])} is due")
                    instance, pin = route[position]
                    half = int(pin[-2])
                    root = graph.source(graph.pins[(instance, "clk")])
                    if root != ("clk", 0):
                        raise ChainError(f"{label}: {instance}/clk is driven from {root}")
                    if tile[half] is None:
                        raise ChainError(f"{label}: tile chain {half} is broken")
                    length += len(tile[half]["flops"])
                    invert ^= tile[half]["invert"]
                    net = graph.pins[(instance, f"scan_out[{half}]")]
                    segment_label = f"{label} after {instance}"
                elif end != ("port", f"scan_out[{index}]"):
                    raise ChainError(f"{label}: ends at {end[1]} instead of scan_out[{index}]")
            expected.append({"length": length, "invert": invert, "clock": clock})
        except ChainError as error:
            errors.append(str(error))
            expected.append(None)
    placed = set(graph.scan_flops())
    chained = {step[1] for steps in traced for step in steps}
    if placed - chained and all(entry is not None for entry in expected):
        errors.append(f"{TOP_MODULE}: {len(placed - chained)} scan flops on no chain, such as {sorted(placed - chained)[0]}")
    return expected, errors


# SIMULATION
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--tile-netlist", help="tile netlist read as rxeq_tile at the top")
    parser.add_argument("--chains", help="the tile's chain list from stitching")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-gate-model", nargs="+", default=["tb/cells/icg_model.v"],
                        help="behavioural models of the clock gates, which have no function in Liberty")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [arguments.netlist]
    if arguments.level == "top":
        if not arguments.tile_netlist:
            sys.exit("FAIL scan: the top needs --tile-netlist")
        netlists.append(arguments.tile_netlist)
    for path in netlists + arguments.liberty + arguments.clock_gate_model + ([arguments.chains] if arguments.chains else []):
        if not Path(path).is_file():
            print(f"FAIL scan {arguments.level}: {path} is missing")
            sys.exit(1)

    # Netlist trace
    started = time.time()
    kinds = classify(read_liberty(arguments.liberty))
    modules = read_netlists(netlists)
    for name in [TILE_MODULE] + ([TOP_MODULE] if arguments.level == "top" else []):
        if name not in modules:
            print(f"FAIL scan {arguments.level}: no module {name} in {' '.join(netlists)}")
            sys.exit(1)
    try:
        if arguments.level == "tile":
            if not arguments.chains:
                sys.exit("FAIL scan tile: the tile needs --chains")
            expected, errors = check_tile(modules, kinds, arguments.chains)
        else:
            expected, errors = check_top(modules, kinds)
    except ChainError as error:
        print(f"FAIL scan {arguments.level}: {error}")
        sys.exit(1)
    print(f"netlist trace: {time.time() - started:.1f} s")
    for index, entry in enumerate(expected):
        if entry is not None:
            print(f"chain {index}: {entry['length']} flops on {entry['clock']}, expected "
                  f"{'inverted' if entry['invert'] else 'not inverted'} at the output")
    for error in errors:
        print(f"FAIL trace: {error}")

    # Cell models from the kit's Liberty. The clock gate has no function there,
    # so its behavioural model is compiled beside them.
    models = out / "cells.v"
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty] +
                       [f"write_verilog -noattr {models}"])
    if run(["yosys", "-q", "-p", script], out / "cells.log", 600) != 0:
        print(f"FAIL scan {arguments.level}: yosys could not write the cell models, see {out / 'cells.log'}")
        sys.exit(1)

    # Taps and fill have no pins and no Liberty, so they get empty modules.
    physical = sorted({cell_type for module in modules.values() for cell_type, pins in module.instances.values()
                       if not pins and cell_type not in kinds and cell_type not in modules})
    with open(models, "a") as handle:
        for cell_type in physical:
            handle.write(f"module {cell_type}();\nendmodule\n")

    # Build
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "--output-split", "20000", "-CFLAGS", "-O1",
               "--timescale", "1ns/1ps", "--top-module", "scan_tb", "-Mdir", str(objects), "-o", "Vscan_tb"]
    if arguments.level == "top":
        command.append("+define+SCAN_TOP")
    else:
        width = modules[TILE_MODULE].widths["win_sample"]
        command.append(f"+define+TAPS={(abs(width[0] - width[1]) + 1) // 8}")
    command += [str(models)] + arguments.clock_gate_model + netlists + ["tb/scan_tb.sv"]
    started = time.time()
    status = run(command, out / "build.log", arguments.timeout)
    build_time = time.time() - started
    if status != 0:
        print(f"FAIL scan {arguments.level}: verilator {'timed out' if status is None else 'failed'}, see {out / 'build.log'}")
        sys.exit(1)
    print(f"verilator build: {build_time:.0f} s")

    # Shift
    plusargs = [f"+seed={arguments.seed}"]
    for index, entry in enumerate(expected):
        if entry is not None:
            plusargs += [f"+length_{index}={entry['length']}", f"+invert_{index}={entry['invert']}"]
    started = time.time()
    log = out / "shift.log"
    status = run([str(objects / "Vscan_tb")] + plusargs, log, arguments.timeout)
    run_time = time.time() - started
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("SCAN"):
            print(line)
    print(f"simulation: {run_time:.2f} s")
    flushed = status == 0 and "SCAN PASS" in text.splitlines() and "SCAN FAIL" not in text
    if flushed and not errors:
        print(f"PASS scan {arguments.level}: {len(expected)} chains flushed")
        return 0
    if status is None:
        outcome = "timed out"
    elif flushed:
        outcome = "passed"
    elif "SCAN FAIL" in text:
        outcome = "found a mismatch"
    else:
        outcome = f"stopped (exit {status})"
    print(f"FAIL scan {arguments.level}: {len(errors)} netlist faults, simulation {outcome}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
