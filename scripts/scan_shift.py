#!/usr/bin/env python3
# Scan shift simulation

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

REPEATER_FUNCTIONS = {"A": 0, "(A)": 0, "!A": 1, "(!A)": 1}


def say(text):
    print(f"scan: {text}", flush=True)


def fail(text):
    say(f"{text}")
    say("FAIL")
    sys.exit(1)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens_of(path):
    with open(path) as channel:
        text = channel.read()
    return [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]


def parse_reference(tokens, position):
    """Return the bits of one expression, MSB first, as (name, index) pairs or ('1'b0', None)."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_reference(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search("[xXzZ]", digits):
            return [("const", "x")] * int(width), position + 1
        number = int(digits, base)
        return [("const", str((number >> bit) & 1)) for bit in reversed(range(int(width)))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [(name, index) for index in range(first, last + step, step)], position + 5
        return [(name, first)], position + 3
    return [(name, "whole")], position


def parse_netlist(path, modules):
    tokens = tokens_of(path)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if span is not None:
                        module.ranges[tokens[position]] = span
                    if token != "wire":
                        module.directions[tokens[position]] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_reference(tokens, position + 1)
            right, position = parse_reference(tokens, position + 1)
            module.assigns.append((left, right))
            position += 1
        else:
            cell = token
            name = tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        bits, position = parse_reference(tokens, position + 3)
                        pins[pin] = bits
                        position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


class Nets:
    """Union-find over flattened bit names."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second[0] == "const":
                first, second = second, first
            self.parent[second] = first


def expand(module, bits):
    result = []
    for name, index in bits:
        if index == "whole" and name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            result.extend((name, bit) for bit in range(high, low + step, step))
        elif index == "whole":
            result.append((name, None))
        else:
            result.append((name, index))
    return result


def flatten(modules, top):
    nets = Nets()
    leaves = []

    def key(path, bit):
        if bit[0] == "const":
            return bit
        return (path, bit[0], bit[1])

    def walk(module, path):
        for left, right in module.assigns:
            left = expand(module, left)
            right = expand(module, right)
            for one, other in zip(left, right):
                nets.join(key(path, one), key(path, other))
        for cell, name, pins in module.instances:
            child_path = f"{path}{name}/" if path else f"{name}/"
            if cell in modules:
                child = modules[cell]
                for pin, bits in pins.items():
                    if not bits:
                        continue
                    outside = expand(module, bits)
                    inside = expand(child, [(pin, "whole")])
                    if len(outside) != len(inside):
                        raise ValueError(f"{path}{name}.{pin}: {len(outside)} bits against {len(inside)}")
                    for one, other in zip(outside, inside):
                        nets.join(key(path, one), key(child_path, other))
                walk(child, child_path)
            else:
                connected = {pin: [key(path, bit) for bit in expand(module, bits)] for pin, bits in pins.items()}
                leaves.append((cell, f"{path}{name}", connected))

    walk(modules[top], "")
    return nets, leaves


# Liberty reading

BRACE = re.compile(r"[{}]")

def liberty_cells(paths, wanted):
    """Pins, directions, functions and flop groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            end = len(text)
            for brace in BRACE.finditer(text, match.end() - 1):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    end = brace.start()
                    break
            body = text[match.end():end]
            cell = {"pins": {}, "ff": None, "statetable": "statetable" in body}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                if direction is None:
                    continue
                cell["pins"][pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if ff:
                clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff.group(3)).group(1)
                cell["ff"] = (ff.group(1), ff.group(2), clocked, state)
            cells[name] = cell
    return cells


def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w+)'", r"~\1", text)


def cell_model(name, cell):
    inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if cell["ff"]:
        state, inverse, clocked, next_state = cell["ff"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {clocked}) {state} <= {verilog_expression(next_state)};")
    for pin in outputs:
        function = cell["pins"][pin][1]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Chain tracing

def trace_chains(nets, leaves, cells, chains, scan_flop):
    loads = {}
    for index, (cell, name, pins) in enumerate(leaves):
        info = cells.get(cell)
        for pin, bits in pins.items():
            if info is None or info["pins"].get(pin, ("input",))[0] != "input":
                continue
            for bit in bits:
                loads.setdefault(nets.find(bit), []).append((index, pin))

    def output_net(index, pin):
        bits = leaves[index][2].get(pin, [])
        return nets.find(bits[0]) if bits else None

    def repeater(cell):
        info = cells.get(cell)
        if info is None or info["ff"] or cell.startswith(scan_flop):
            return None
        inputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in info["pins"].items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = (outputs[0][1] or "").replace(" ", "").replace(inputs[0], "A")
        if function not in REPEATER_FUNCTIONS:
            return None
        return outputs[0][0], REPEATER_FUNCTIONS[function]

    def successors(net, port_net, others=None):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port_net:
                found.append(("port", inversions))
            for index, pin in loads.get(current, []):
                cell = leaves[index][0]
                if cell.startswith(scan_flop):
                    if pin == "SI":
                        found.append((index, inversions))
                    continue
                kind = repeater(cell)
                if kind is not None:
                    following = output_net(index, kind[0])
                    if following is not None:
                        pending.append((following, inversions + kind[1]))
                elif others is not None:
                    others.append(f"{pin} of {leaves[index][1]}")
        return found

    results = []
    on_chain = set()
    for chain in range(chains):
        start = nets.find(("", "scan_in", chain))
        port_net = nets.find(("", "scan_out", chain))
        net = start
        flops = 0
        inversions = 0
        problem = None
        while True:
            # A scan input must reach its first flop's scan input alone, which the functional mode's exception on
            # the scan input paths rests on.
            others = [] if flops == 0 else None
            found = successors(net, port_net, others)
            if others:
                problem = f"scan_in[{chain}] also reaches {', '.join(others[:3])}"
                break
            if len(found) != 1:
                problem = f"{len(found)} successors after {flops} flops"
                break
            item, count = found[0]
            inversions += count
            if item == "port":
                if flops == 0:
                    problem = "no flop between the ports"
                break
            if item in on_chain:
                problem = f"{leaves[item][1]} twice"
                break
            on_chain.add(item)
            flops += 1
            inversions += 1
            net = output_net(item, "QN")
            if net is None:
                problem = f"{leaves[item][1]} has no QN net"
                break
        results.append({"chain": chain, "flops": flops, "invert": inversions % 2, "problem": problem})
    total = sum(1 for cell, _, _ in leaves if cell.startswith(scan_flop))
    return results, on_chain, total


# Testbench

def write_testbench(path, top, ports, chains, cycles, clocks):
    lines = ["module scan_shift_tb;", "  logic clock = 0;"]
    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            lines.append(f"  logic [{chains - 1}:0] scan_in = '0;")
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            lines.append(f"  wire [{chains - 1}:0] scan_out;")
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    words = (chains + 31) // 32
    lines += [
        "  integer file;",
        "  integer cycle;",
        "  initial begin",
        '    file = $fopen("shift.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      scan_in = {{{', '.join(['$urandom'] * words)}}};",
        "      #5 clock = 1;",
        "      #4 $fwrite(file, \"%0d %h %h\\n\", cycle, scan_in, scan_out);",
        "      #1 clock = 0;",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", default="core_clk,axi_clk")
    parser.add_argument("--scan-flop", default="SDFH")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    # read the netlists and flatten the hierarchy
    started = time.time()
    modules = {}
    for path in arguments.netlist:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        parse_netlist(path, modules)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    nets, leaves = flatten(modules, arguments.top)
    say(f"{arguments.top}: {len(leaves)} leaf cells read in {time.time() - started:.0f} s")

    # trace each chain from scan_in to scan_out, counting flops and inversions
    used = sorted({cell for cell, _, _ in leaves})
    cells = liberty_cells(arguments.liberty, set(used))
    unknown = [cell for cell in used if cell not in cells and cell not in modules]
    results, on_chain, total = trace_chains(nets, leaves, cells, arguments.chains, arguments.scan_flop)
    problems = 0
    for result in results:
        if result["problem"]:
            problems += 1
            say(f"chain {result['chain']}: broken, {result['problem']}")
        else:
            say(f"chain {result['chain']}: {result['flops']} flops, "
                f"{'inverting' if result['invert'] else 'in phase'}")
    off_chain = total - len(on_chain)
    say(f"{len(on_chain)} of {total} scan flops on a chain")

    # Write the cell models from their Liberty functions. Cells with a state table, such as the clock gate, and
    # macros take the models given.
    models = []
    macros = []
    for cell in used:
        if cell in modules:
            continue
        info = cells.get(cell)
        if info is None:
            macros.append(cell)
        elif info["statetable"]:
            macros.append(cell)
        else:
            models.append(cell_model(cell, info))
    cell_file = os.path.join(arguments.build, "cells.v")
    with open(cell_file, "w") as channel:
        channel.write("\n\n".join(models) + "\n")
    model_names = set()
    for path in arguments.model:
        with open(path) as channel:
            text = channel.read()
        model_names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        model_names.update(re.findall(r"^`\w+\((\w+)\)", text, flags=re.M))
    missing = [cell for cell in macros if cell not in model_names]
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Give an instance that shares its name with a net a name of its own in a copy, because Verilog keeps both in
    # one name space and the simulator refuses the pair.
    clashes = set()
    for module in modules.values():
        declared = set(module.ranges)
        for left, right in module.assigns:
            declared.update(name for name, _ in left + right)
        for _, _, pins in module.instances:
            declared.update(name for bits in pins.values() for name, _ in bits)
        clashes.update(name for _, name, _ in module.instances if name in declared)
    netlists = []
    for number, path in enumerate(arguments.netlist):
        with open(path) as channel:
            text = channel.read()
        renamed = 0
        for name in sorted(clashes):
            text, count = re.subn(rf"^(\s*\S+\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}_cell\g<2>", text,
                                  flags=re.M)
            if count:
                renamed += count
                say(f"warning: instance {name} in {path} shares its name with a net, "
                    f"renamed {name}_cell for the simulation")
        if renamed == 0:
            netlists.append(path)
            continue
        copy = os.path.join(arguments.build, f"netlist{number}.v")
        with open(copy, "w") as channel:
            channel.write(text)
        netlists.append(copy)

    # shift a random pattern through every chain at once
    top = modules[arguments.top]
    ports = {}
    for name in top.ports:
        high, low = top.ranges.get(name, (0, 0))
        ports[name] = (top.directions[name], abs(high - low) + 1)
    longest = max([result["flops"] for result in results] + [1])
    cycles = longest + 200
    bench = os.path.join(arguments.build, "scan_shift_tb.sv")
    write_testbench(bench, arguments.top, ports, arguments.chains, cycles, arguments.clocks.split(","))
    objects = os.path.abspath(os.path.join(arguments.build, "obj"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
               "--Mdir", objects, "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               cell_file, *arguments.model, *netlists, bench]
    say(f"building the simulation of {arguments.top}, {cycles} shift cycles")
    started = time.time()
    with open(os.path.join(arguments.build, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the simulation did not build, see {arguments.build}/build.log")
    say(f"built in {time.time() - started:.0f} s")
    trace = os.path.join(arguments.build, "shift.txt")
    if os.path.exists(trace):
        os.remove(trace)
    with open(os.path.join(arguments.build, "run.log"), "w") as log:
        status = subprocess.run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{arguments.seed}"], cwd=arguments.build, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(trace):
        fail(f"the simulation did not run, see {arguments.build}/run.log")

    # compare each scan_out bit with the bit shifted in a chain length earlier
    applied = []
    observed = []
    with open(trace) as channel:
        for line in channel:
            _, scan_in, scan_out = line.split()
            if re.search("[xXzZ]", scan_in + scan_out):
                fail("unknown bits in the shift trace")
            applied.append(int(scan_in, 16))
            observed.append(int(scan_out, 16))
    if len(applied) != cycles:
        fail(f"{len(applied)} of {cycles} cycles in the shift trace")
    failures = problems
    if off_chain:
        failures += 1
    for result in results:
        chain = result["chain"]
        if result["problem"]:
            continue
        delay = result["flops"] - 1
        compared = 0
        wrong = 0
        for cycle in range(delay, cycles):
            expected = ((applied[cycle - delay] >> chain) & 1) ^ result["invert"]
            compared += 1
            if ((observed[cycle] >> chain) & 1) != expected:
                wrong += 1
        verdict = "PASS" if wrong == 0 and compared >= 128 else "FAIL"
        if verdict == "FAIL":
            failures += 1
        say(f"chain {chain}: {compared} bits out after {result['flops']} cycles, {wrong} wrong  {verdict}")
    say(f"{arguments.top}: {arguments.chains - failures if failures <= arguments.chains else 0} of "
        f"{arguments.chains} chains shift bit for bit, {off_chain} scan flops off the chains")
    if failures:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
