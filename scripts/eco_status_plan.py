#!/usr/bin/env python3
# STATUS summary bits: ECO plan on the spare cells

import argparse
import gzip
import math
import re
import sys

# the ECO's logic, each gate a spare cell of the type named
# Inputs name a found net ('flag0' to 'flag6' are the flags' register outputs, which are inverted, and 'flag6_true'
# and 'range_true' their true polarity) or the output of an earlier gate.
GATES = [
    ("sat01", "nand2", {"A": "flag0", "B": "flag1"}),
    ("sat23", "nand2", {"A": "flag2", "B": "flag3"}),
    ("sat45", "nand2", {"A": "flag4", "B": "flag5"}),
    ("none0123", "nor2", {"A": "sat01", "B": "sat23"}),
    ("none456", "nor2", {"A": "sat45", "B": "flag6_true"}),
    ("saturated", "nand2", {"A": "none0123", "B": "none456"}),
    ("read5", "ao21", {"A1": "select", "A2": "saturated", "B": "value5"}),
    ("read6", "ao21", {"A1": "select", "A2": "range_true", "B": "value6"}),
]
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "ao21": "Y", "inv": "Y"}
NET_PREFIX = "eco_status_"


def fail(message):
    print(f"eco-plan: {message}")
    sys.exit(1)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def read_def(path):
    components = {}
    nets = {}
    with open(path) as channel:
        text = channel.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        components[match.group(1)] = (match.group(2), (int(place.group(1)), int(place.group(2))) if place else None)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        head = match.group(2).split("+")[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return components, nets, units


class Netlist:
    def __init__(self, components, nets, liberty):
        self.components = components
        self.nets = nets
        self.liberty = liberty
        self.driver = {}
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                master = components[inst][0]
                if master not in liberty:
                    continue
                if liberty[master].get(pin, ("input", None))[0] == "output":
                    self.driver[net] = (inst, pin)

    def is_register(self, inst):
        master = self.components[inst][0]
        return master.startswith(("SDF", "DFF", "ASYNC")) or master not in self.liberty

    def inputs(self, inst):
        master = self.components[inst][0]
        return {pin: self.pin_net.get((inst, pin)) for pin, (direction, _) in self.liberty[master].items()
                if direction == "input"}

    def cone_registers(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.driver:
            return {("port", net)}
        inst, _ = self.driver[net]
        if self.is_register(inst):
            return {inst}
        found = set()
        for source in self.inputs(inst).values():
            if source is not None:
                found |= self.cone_registers(source, seen)
        return found

    def evaluate(self, net, register_values, memo):
        if net in memo:
            return memo[net]
        inst, pin = self.driver[net]
        if self.is_register(inst):
            value = register_values[(inst, pin)]
        else:
            master = self.components[inst][0]
            function = self.liberty[master][pin][1]
            names = {p: self.evaluate(n, register_values, memo) for p, n in self.inputs(inst).items()}
            expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"names['{m.group(1)}']", expression)
            value = bool(eval(expression))
        memo[net] = value
        return value


def centre(components, inst, units):
    x, y = components[inst][1]
    return (x / units, y / units)


def find_register(netlist, pattern):
    found = [inst for inst in netlist.components if re.fullmatch(pattern, inst)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {pattern}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    components, nets, units = read_def(arguments.def_file)
    netlist = Netlist(components, nets, liberty)
    print(f"eco-plan: {len(components)} instances and {len(nets)} nets in {arguments.def_file}")

    # flags: the registers' inverted outputs, and a true copy where the read multiplexer has one
    found = {}
    notes = {}
    flag_registers = [find_register(netlist, rf"u_registers\.sat_flags\\\[{bit}\\\]\$\S*") for bit in range(7)]
    flag_registers.append(find_register(netlist, r"u_registers\.range_flag\$\S*"))
    for index, register in enumerate(flag_registers):
        name = f"flag{index}" if index < 7 else "range"
        net = netlist.pin_net.get((register, "QN"))
        if net is None:
            fail(f"{register} has no QN net")
        found[name] = net
        notes[name] = f"{register}/QN, inverted"
        inverters = [inst for inst, pin in nets[net] if inst != "PIN"
                     and components[inst][0].startswith("INV") and not inst.startswith(arguments.spare_prefix)]
        if inverters:
            true_net = netlist.pin_net[(inverters[0], "Y")]
            found[f"{name}_true"] = true_net
            notes[f"{name}_true"] = f"{inverters[0]}/Y, the read multiplexer's copy"
    for name in ("flag6_true", "range_true"):
        if name not in found:
            fail(f"no inverter gives {name}; the plan needs a spare inverter there")

    # read data register bits 5 and 6: the read value at their enable multiplexer
    read_load = find_register(netlist, r"u_axi\.read_load\$\S*")
    cut_pins = {}
    for bit in (5, 6):
        register = find_register(netlist, rf"u_axi\.axi_rdata\\\[{bit}\\\]\$\S*")
        mux = netlist.driver[netlist.pin_net[(register, "D")]][0]
        value_pins = [(pin, net) for pin, net in netlist.inputs(mux).items()
                      if not ({read_load, register} & netlist.cone_registers(net))]
        if len(value_pins) != 1:
            fail(f"{len(value_pins)} inputs of {mux} carry the read value of bit {bit}")
        pin, net = value_pins[0]
        found[f"value{bit}"] = net
        notes[f"value{bit}"] = f"{mux}/{pin}, read value of {register}"
        cut_pins[bit] = (mux, pin)

    # STATUS select: the net that is high exactly when read_word is 0
    word_registers = {}
    for inst in components:
        match = re.fullmatch(r"u_axi\.read_word\\\[(\d+)\\\]\$\S*", inst)
        if match:
            word_registers[inst] = int(match.group(1))
    if len(word_registers) != 10:
        fail(f"{len(word_registers)} read_word registers, 10 expected")
    candidates = []
    for net, (inst, pin) in netlist.driver.items():
        if not inst.startswith("u_axi.") or netlist.is_register(inst):
            continue
        support = netlist.cone_registers(net)
        if support and support <= set(word_registers):
            candidates.append(net)
    selects = []
    for net in candidates:
        matches = True
        for word in range(1024):
            values = {}
            for inst, bit in word_registers.items():
                values[(inst, "QN")] = not (word >> bit) & 1
            if netlist.evaluate(net, values, {}) != (word == 0):
                matches = False
                break
        if matches:
            selects.append(net)
    if not selects:
        fail(f"none of {len(candidates)} read_word decodes is the STATUS select")
    selects.sort(key=lambda net: (-len(nets[net]), net))
    found["select"] = selects[0]
    notes["select"] = f"{netlist.driver[selects[0]][0]}/{netlist.driver[selects[0]][1]}, read_word == 0 in 1,024 of 1,024 words"

    # choose each gate's spare by distance, in order, from the fixed pins that it joins
    spares = {}
    for inst, (master, place) in components.items():
        match = re.fullmatch(re.escape(arguments.spare_prefix) + r"i(\d+)_([a-z0-9]+)_(\d+)", inst)
        if match:
            spares.setdefault(match.group(2), []).append(inst)
    used = {}
    gate_cell = {}
    joins = []
    for gate, kind, pins in GATES:
        points = []
        for pin, source in pins.items():
            if source in gate_cell:
                points.append(centre(components, gate_cell[source], units))
            else:
                driver = netlist.driver.get(found[source])
                if driver:
                    points.append(centre(components, driver[0], units))
        if gate in ("read5", "read6"):
            points.append(centre(components, cut_pins[int(gate[-1])][0], units))
        anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        free = [inst for inst in spares.get(kind, []) if inst not in used]
        if not free:
            fail(f"no spare {kind} left")
        choice = min(free, key=lambda inst: (math.dist(centre(components, inst, units), anchor), inst))
        used[choice] = gate
        gate_cell[gate] = choice
        for pin, source in pins.items():
            net = NET_PREFIX + source if source in gate_cell else found[source]
            tie = netlist.pin_net.get((choice, pin))
            joins.append((choice, pin, net, tie))
        joins.append((choice, OUTPUT_PIN[kind], NET_PREFIX + gate, netlist.pin_net.get((choice, OUTPUT_PIN[kind]))))
        print(f"eco-plan: {gate:10s} {kind:6s} {choice:24s} "
              f"{math.dist(centre(components, choice, units), anchor):6.1f} um from its pins")

    # estimated wire: half-perimeter of each net that changes, before and after
    pins_after = {net: [inst for inst, _ in pins if inst != "PIN"] for net, pins in nets.items()}
    pins_before = {net: list(insts) for net, insts in pins_after.items()}
    for inst, pin, net, tie in joins:
        if tie is not None:
            pins_after[tie].remove(inst)
        pins_after.setdefault(net, []).append(inst)
    for bit, (mux, pin) in cut_pins.items():
        pins_after[found[f"value{bit}"]].remove(mux)
        pins_after[NET_PREFIX + f"read{bit}"].append(mux)
    changed = sorted({net for _, _, net, _ in joins} | {tie for *_, tie in joins if tie}
                     | {found[f"value{bit}"] for bit in cut_pins})

    def half_perimeter(insts):
        if len(insts) < 2:
            return 0.0
        points = [centre(components, inst, units) for inst in insts]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    wire_rows = []
    for net in changed:
        before = half_perimeter(pins_before.get(net, []))
        after = half_perimeter(pins_after.get(net, []))
        wire_rows.append((net, before, after))
    added_wire = sum(after - before for _, before, after in wire_rows)

    # write the plan
    with open(arguments.plan, "w") as channel:
        channel.write("# Generated by scripts/eco_status_plan.py ('make eco-plan') from release 1.3's routed top; "
                      "do not edit.\n")
        channel.write("# The ECO file reads the 'join' and 'cut' lines; the rest is the plan's statement.\n#\n")
        channel.write("# Found in the routed netlist:\n")
        for name in sorted(found):
            channel.write(f"#   {name:12s} {found[name]:28s} {notes[name]}\n")
        channel.write("#\n# Spare cells used, by gate:\n")
        for gate, kind, pins in GATES:
            inst = gate_cell[gate]
            x, y = centre(components, inst, units)
            inputs = ", ".join(f"{pin}={source}" for pin, source in pins.items())
            channel.write(f"#   {gate:10s} {kind:6s} {inst:24s} at ({x:7.2f}, {y:7.2f})  {inputs}\n")
        ties = sorted({tie for *_, tie in joins if tie})
        channel.write(f"#\n# Tie-off nets freed of the joined pins: {len(ties)}\n")
        channel.write(f"# Nets that change: {len(changed)} ({len(changed) - len(ties)} signal nets, of them "
                      f"{len(GATES)} new, and {len(ties)} tie-off nets)\n")
        channel.write(f"# Estimated wire, half-perimeter: {added_wire:+.1f} um over the changed nets\n")
        for net, before, after in wire_rows:
            channel.write(f"#   {net:36s} {before:7.1f} -> {after:7.1f} um\n")
        channel.write("#\n# join INSTANCE PIN NET: take the pin off its tie-off, or open output, and join it to NET\n")
        for inst, pin, net, tie in joins:
            channel.write(f"join {inst} {pin} {{{net}}}\n")
        channel.write("# cut INSTANCE PIN NET: take the pin off its net and join it to NET\n")
        for bit, (mux, pin) in cut_pins.items():
            channel.write(f"cut {{{mux}}} {pin} {{{NET_PREFIX}read{bit}}}\n")
    print(f"eco-plan: {len(GATES)} spare cells, {len(changed)} nets change, {added_wire:+.1f} um of wire; "
          f"plan in {arguments.plan}")


if __name__ == "__main__":
    main()
