#!/usr/bin/env python3
# Scan chain trace

import argparse
import itertools
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF([HL])x\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB[1-4]xp67)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_\w+$")

CONSTANTS = itertools.count()
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def log(message):
    print(f"trace: {message}", flush=True)


def fail(message):
    print(f"trace: FAIL {message}", flush=True)
    sys.exit(2)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


# Parse structural Verilog
# Only the subset that OpenROAD and yosys write is read: declarations, assigns and instances with named
# connections. Anything else stops the trace, so a netlist is never half read.
def parse_netlist(path, modules, text=None):
    if text is None:
        with open(path) as handle:
            text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{path}: expected '{expected}' but found '{token}' near token {position}")
        position += 1
        return token

    def take_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return (msb, lsb)

    def take_expression():
        if peek() == "{":
            take("{")
            parts = []
            while True:
                parts.append(take_expression())
                if take() == "}":
                    break
            return ("concat", parts)
        token = take()
        if re.match(r"\d+'", token):
            return ("const", token)
        if re.match(r"\d+$", token):
            return ("const", token)
        name = token[1:] if token.startswith("\\") else token
        escaped = token.startswith("\\")
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                return ("slice", name, msb, lsb, escaped)
            take("]")
            return ("bit", name, msb, escaped)
        return ("net", name, escaped)

    while position < len(tokens):
        take("module")
        module = Module(take().lstrip("\\"))
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(token.lstrip("\\"))
        take(")")
        take(";")
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                while peek() in ("wire", "reg", "logic", "signed"):
                    take()
                width = take_range()
                while True:
                    name = take().lstrip("\\")
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if width is not None:
                        module.ranges[name] = width
                    separator = take()
                    if separator == ";":
                        break
                continue
            if token == "assign":
                left = take_expression()
                take("=")
                right = take_expression()
                take(";")
                module.assigns.append((left, right))
                continue
            master = token.lstrip("\\")
            if peek() == "#":
                fail(f"{path}: parameterized instance of {master} is not read")
            name = take().lstrip("\\")
            take("(")
            connections = {}
            while peek() != ")":
                take(".")
                pin = take().lstrip("\\")
                take("(")
                connections[pin] = None if peek() == ")" else take_expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, name, connections))
        if module.name in modules:
            fail(f"module {module.name} is defined again in {path}")
        modules[module.name] = module


def bit_keys(module, name, escaped):
    if escaped:
        return ["\\" + name]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


# Expand a connection into net keys, most significant bit first
# Each constant bit gets a key of its own, so two tied pins never read as one net.
def expression_keys(module, expression):
    kind = expression[0]
    if kind == "concat":
        keys = []
        for part in expression[1]:
            keys.extend(expression_keys(module, part))
        return keys
    if kind == "const":
        literal = expression[1]
        match = re.match(r"(\d+)'([bB])([01xXzZ_]+)$", literal)
        if match:
            bits = match.group(3).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"const:{bit}:{next(CONSTANTS)}" for bit in bits[-int(match.group(1)):]]
        if re.match(r"\d+$", literal):
            return [f"const:{literal}:{next(CONSTANTS)}"]
        fail(f"constant {literal} is not read")
    if kind == "bit":
        _, name, index, escaped = expression
        return ["\\" + f"{name}[{index}]" if escaped else f"{name}[{index}]"]
    if kind == "slice":
        _, name, msb, lsb, escaped = expression
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return bit_keys(module, expression[1], expression[2])


class Design:
    def __init__(self):
        self.parent = {}
        self.cells = []

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Keep a constant as the name of the joined net
        if second.startswith("const:"):
            first, second = second, first
        self.parent[second] = first


# Flatten the hierarchy into leaf cells with their pins on net keys
def flatten(design, modules, module, prefix, depth=0):
    if depth > 8:
        fail(f"hierarchy deeper than 8 levels at {prefix}")

    def local(key):
        return key if key.startswith("const:") else prefix + key

    for left, right in module.assigns:
        left_keys = expression_keys(module, left)
        right_keys = expression_keys(module, right)
        if len(left_keys) != len(right_keys):
            fail(f"{module.name}: assign of unequal widths")
        for first, second in zip(left_keys, right_keys):
            design.join(local(first), local(second))

    for master, name, connections in module.instances:
        path = prefix + name
        if master in modules:
            child = modules[master]
            for pin, expression in connections.items():
                if pin not in child.direction:
                    fail(f"{path}: {master} has no port {pin}")
                if expression is None:
                    continue
                outer = expression_keys(module, expression)
                inner = bit_keys(child, pin, False)
                if len(outer) != len(inner):
                    fail(f"{path}.{pin}: {len(outer)} bits on a {len(inner)}-bit port")
                for outer_key, inner_key in zip(outer, inner):
                    design.join(local(outer_key), path + "/" + inner_key)
            flatten(design, modules, child, path + "/", depth + 1)
        else:
            pins = {}
            widths = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                keys = [local(key) for key in expression_keys(module, expression)]
                widths[pin] = len(keys)
                if len(keys) == 1:
                    pins[pin] = keys[0]
                else:
                    for offset, key in enumerate(keys):
                        pins[f"{pin}[{len(keys) - 1 - offset}]"] = key
            design.cells.append({"name": path, "master": master, "pins": pins, "widths": widths})


def read_model_ports(paths):
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+\\?(\S+?)\s*[(;#]", text):
            body = text[match.end():text.find("endmodule", match.end())]
            directions = {}
            for found in declaration.finditer(body):
                names = re.sub(r"\[[^\]]*\]", " ", found.group(2))
                names = re.sub(r"\b(wire|reg|logic|signed)\b", " ", names)
                for port in re.split(r"[\s,]+", names.strip()):
                    if port:
                        directions[port] = found.group(1)
            ports[match.group(1)] = directions
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--bench-dir", required=True)
    args = parser.parse_args()

    # Read the netlists
    modules = {}
    for path in args.netlist:
        before = set(modules)
        parse_netlist(path, modules)
        log(f"read {path}: {', '.join(sorted(set(modules) - before))}")
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    top = modules[args.top]

    design = Design()
    flatten(design, modules, top, "")
    cells = design.cells
    log(f"flattened {args.top}: {len(cells)} leaf cells")
    for cell in cells:
        cell["pins"] = {pin: design.find(key) for pin, key in cell["pins"].items()}

    # Check that every leaf has a model
    model_ports = read_model_ports(args.models)
    masters = defaultdict(int)
    for cell in cells:
        masters[cell["master"]] += 1
    missing = sorted(master for master in masters
                     if master not in model_ports and master not in args.black_box)
    if missing:
        fail("no model for " + ", ".join(f"{master} ({masters[master]})" for master in missing))
    for master in sorted(args.black_box):
        if master in masters:
            log(f"black box {master}: {masters[master]} instances")

    # Index drivers and loads
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for cell in cells:
        directions = model_ports.get(cell["master"], {})
        for pin, net in cell["pins"].items():
            base = pin.split("[")[0]
            direction = directions.get(base)
            if direction == "output":
                drivers[net].append((cell, pin))
            elif direction == "input" or cell["master"] in args.black_box:
                loads[net].append((cell, pin))
    port_net = {}
    for port in top.ports:
        for key in bit_keys(top, port, False):
            port_net[key] = design.find(key)
    net_port = defaultdict(list)
    for key, net in port_net.items():
        net_port[net].append(key)

    def input_port_of(net):
        for key in net_port.get(net, []):
            if top.direction.get(key.split("[")[0]) == "input":
                return key
        return None

    # Trace a pin back to an input port through buffers, inverters and clock gates
    def trace_back(net, through_gates):
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, inversions
            port = input_port_of(net)
            if port is not None:
                return port, inversions
            if net.startswith("const:"):
                return net, inversions
            if len(drivers[net]) != 1:
                return None, inversions
            cell, pin = drivers[net][0]
            master = cell["master"]
            if BUFFER.match(master):
                net = cell["pins"].get("A")
            elif INVERTER.match(master):
                net = cell["pins"].get("A")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                net = cell["pins"].get("CLK")
            else:
                return None, inversions
        return None, inversions

    scan_flops = [cell for cell in cells if SCAN_FLOP.match(cell["master"])]
    plain_flops = [cell for cell in cells if PLAIN_FLOP.match(cell["master"])]
    latches = [cell for cell in cells if LATCH.match(cell["master"])]
    clock_gates = [cell for cell in cells if CLOCK_GATE.match(cell["master"])]
    log(f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops, {len(latches)} latches, "
        f"{len(clock_gates)} clock gates")

    # Find the chain stages that a net reaches through buffers and inverters
    def next_stages(net, chain_out):
        found = []
        seen = {net}
        frontier = [(net, 0, 0)]
        while frontier:
            current, inversions, hops = frontier.pop()
            if current == chain_out:
                found.append(("port", None, inversions, hops))
            for cell, pin in loads[current]:
                master = cell["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", cell, inversions, hops))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", cell, inversions, hops))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = cell["pins"].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inversions + bool(INVERTER.match(master)), hops + 1))
        return found

    # Trace every chain from its scan_in bit to its scan_out bit
    chain_ports = sorted((int(key[8:-1]), key) for key in port_net
                         if re.match(r"scan_in\[\d+\]$", key))
    if not chain_ports:
        fail(f"{args.top} has no scan_in port")
    problems = []
    on_chain = {}
    chains = []
    for index, in_key in chain_ports:
        out_key = f"scan_out[{index}]"
        chain_out = port_net.get(out_key)
        net = port_net[in_key]
        members = []
        inverting_outputs = 0
        inverters = 0
        buffers = 0
        lockups = 0
        clocks = defaultdict(int)
        edges = set()
        status = None if chain_out else f"has no port {out_key}"
        while status is None:
            stages = next_stages(net, chain_out)
            if not stages:
                where = members[-1]["name"] if members else in_key
                status = f"ends after {where} ({len(members)} flops) without reaching {out_key}"
                break
            if len(stages) > 1:
                names = [stage[1]["name"] if stage[1] else out_key for stage in stages[:4]]
                status = f"forks after {members[-1]['name'] if members else in_key} into {', '.join(names)}"
                break
            kind, cell, stage_inverters, hops = stages[0]
            inverters += stage_inverters
            buffers += hops - stage_inverters
            if kind == "port":
                status = "ok"
                break
            if cell["name"] in on_chain:
                previous = on_chain[cell["name"]]
                status = (f"loops back to {cell['name']}" if previous == index
                          else f"joins chain {previous} at {cell['name']}")
                break
            on_chain[cell["name"]] = index
            clock, clock_inversions = trace_back(cell["pins"].get("CLK"), True)
            if clock is None or clock.startswith("const:"):
                clock = "none"
            clocks[clock] += 1
            if kind == "latch":
                lockups += 1
                net = cell["pins"].get("Q")
            else:
                members.append(cell)
                edge = SCAN_FLOP.match(cell["master"]).group(1)
                edges.add(("H" if clock_inversions % 2 == 0 else "L") if edge == "H"
                          else ("L" if clock_inversions % 2 == 0 else "H"))
                if "QN" in cell["pins"]:
                    net = cell["pins"]["QN"]
                    inverting_outputs += 1
                else:
                    net = cell["pins"].get("Q")
            if net is None:
                status = f"{cell['name']} has no output net"
        inversions = inverting_outputs + inverters
        chain = {
            "index": index, "scan_in": in_key, "scan_out": out_key, "length": len(members),
            "parity": inversions % 2, "inverting_outputs": inverting_outputs, "inverters": inverters,
            "buffers": buffers, "lockups": lockups, "clocks": dict(clocks), "edges": sorted(edges),
            "first": members[0]["name"] if members else None, "last": members[-1]["name"] if members else None,
            "status": status,
        }
        chains.append(chain)
        clock_text = ", ".join(f"{name} {count}" for name, count in sorted(clocks.items()))
        log(f"chain {index}: {len(members)} flops ({inverting_outputs} from QN), {buffers} buffers, "
            f"{inverters} inverters, {lockups} lockup latches, parity {inversions % 2}, "
            f"clocks {clock_text or 'none'}: {status}")
        if status != "ok":
            problems.append(f"chain {index} {status}")
        if "none" in clocks:
            problems.append(f"chain {index}: {clocks['none']} stages whose clock reaches no input port")
        if len(edges) > 1 and lockups == 0:
            problems.append(f"chain {index} mixes clock edges without a lockup latch")

    # Count flops off every chain
    off_chain = [cell for cell in scan_flops if cell["name"] not in on_chain]
    log(f"scan flops not on a chain: {len(off_chain)}")
    for cell in off_chain[:10]:
        log(f"  off chain: {cell['name']} ({cell['master']})")
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are not on a chain")
    log(f"plain flops without scan: {len(plain_flops)}")
    for cell in plain_flops[:10]:
        log(f"  no scan: {cell['name']} ({cell['master']})")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan")
    functional_latches = [cell for cell in latches if cell["name"] not in on_chain]
    if functional_latches:
        log(f"latches off every chain: {len(functional_latches)}")

    # Check scan enables of flops and clock gates
    enable_port = args.scan_enable
    for kind, group, pin in (("scan flops", scan_flops, "SE"), ("clock gates", clock_gates, "SE")):
        wrong = []
        for cell in group:
            source, source_inversions = trace_back(cell["pins"].get(pin), False)
            if source != enable_port or source_inversions % 2:
                wrong.append(f"{cell['name']} ({source or 'no port'})")
        log(f"{kind} whose {pin} is not {enable_port}: {len(wrong)}")
        for name in wrong[:10]:
            log(f"  {name}")
        if wrong:
            problems.append(f"{len(wrong)} {kind} have {pin} off {enable_port}")

    # Write stubs for the black boxes
    # A traced chain passes buffers, inverters, flops and latches alone, so no black box is on one.
    with open(args.stubs, "w") as handle:
        handle.write("// Generated by tests/scan/scan_trace.py: black boxes without outputs\n")
        for master in sorted(args.black_box):
            widths = {}
            for cell in cells:
                if cell["master"] == master:
                    for pin, width in cell["widths"].items():
                        widths[pin] = max(width, widths.get(pin, 0))
            if not widths and master not in masters:
                continue
            declarations = "".join(
                f"  input {'' if width == 1 else f'[{width - 1}:0] '}{pin};\n" for pin, width in sorted(widths.items()))
            handle.write(f"module {master} ({', '.join(sorted(widths))});\n{declarations}endmodule\n")

    clocks = sorted({name for chain in chains for name in chain["clocks"] if name != "none"})
    inputs = []
    for port in top.ports:
        if top.direction.get(port) == "input":
            msb, lsb = top.ranges.get(port, (0, 0))
            inputs.append({"name": port, "width": abs(msb - lsb) + 1})
    traced = all(chain["status"] == "ok" for chain in chains)
    report = {"top": args.top, "chains": chains, "clocks": clocks, "inputs": inputs, "traced": traced,
              "scan_flops": len(scan_flops), "off_chain": len(off_chain), "plain_flops": len(plain_flops),
              "problems": problems}
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)

    # Write the bench's chain table and the design's instance
    # They are written whenever every chain reaches its output, so the shift still runs when other
    # problems were found.
    if traced:
        indices = [chain["index"] for chain in chains]
        if indices != list(range(len(chains))):
            fail(f"chain indices {indices} do not run from 0")
        with open(f"{args.bench_dir}/scan_chains.svh", "w") as handle:
            handle.write(f"// Generated by tests/scan/scan_trace.py from {', '.join(args.netlist)}\n")
            handle.write(f"localparam int CHAINS = {len(chains)};\n")
            handle.write(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n\n")
            for field in ("length", "parity"):
                handle.write(f"function automatic int chain_{field}(int chain);\n  case (chain)\n")
                for chain in chains:
                    handle.write(f"    {chain['index']}: return {chain[field]};\n")
                handle.write("    default: return -1;\n  endcase\nendfunction\n\n")
        connections = []
        for port in inputs:
            name = port["name"]
            if name in clocks:
                value = "test_clock"
            elif name == enable_port:
                value = "1'b1"
            elif name == "scan_in":
                value = "scan_in"
            else:
                value = "'0"
            connections.append(f"    .{name}({value})")
        connections.append("    .scan_out(scan_out)")
        with open(f"{args.bench_dir}/scan_dut.svh", "w") as handle:
            handle.write(f"// Generated by tests/scan/scan_trace.py from {', '.join(args.netlist)}\n")
            handle.write(f"{args.top} dut (\n" + ",\n".join(connections) + "\n);\n")

    if problems:
        for problem in problems:
            log(f"FAIL {problem}")
        sys.exit(1 if traced else 2)
    log(f"PASS {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, clocks {', '.join(clocks)}")


if __name__ == "__main__":
    main()
