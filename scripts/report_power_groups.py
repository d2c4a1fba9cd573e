#!/usr/bin/env python3
# Power by cell group

import argparse
import json
import os
import re
import sys
import tomllib

FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "workload_ns",
]

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT (_R)", "L": "LVT (_L)", "SL": "SLVT (_SL)"}

# Each macro clock pin and the enable that would gate it
ENABLES = {
    "fakeram_256x128": {"clk": "ce_in"},
    "fakeregfile_64x64": {"wclk": "wen_in", "rclk": "ren_in"},
}

GROUPS = [
    ("sram_liberty", "SRAM macros, Liberty power"),
    ("sram_fixed", "SRAM macros, fixed per macro"),
    ("clock_buffers", "clock tree, buffers"),
    ("clock_gates", "clock tree, clock gates"),
    ("registers", "registers"),
    ("hold", "combinational, hold buffers"),
    ("repair", "combinational, repair buffers"),
    ("ports", "combinational, port buffers"),
    ("logic", "combinational, other logic"),
    ("physical", "fill and tap cells"),
]
GROUP_TITLES = dict(GROUPS)

TOLERANCE_MW = 0.005


def say(text):
    print(f"power: {text}", file=sys.stderr, flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# Sign-off report and limits

def read_figures(path):
    try:
        with open(need_file(path)) as channel:
            report = json.load(channel)
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: missing figure {', '.join(missing)}")
    return figures


def read_macro_power(path):
    try:
        with open(need_file(path), "rb") as channel:
            limits = tomllib.load(channel)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: not TOML ({error})")
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        fail(f"{path}: no [power] macro_mw table")
    for cell, value in table.items():
        if not isinstance(value, (int, float)):
            fail(f"{path}: macro_mw.{cell} is not a number")
    return {cell: float(value) for cell, value in table.items()}


# Instance power

def read_instances(path):
    rows = []
    with open(need_file(path)) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {line.strip()!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


# Pin activity

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    depth = 0
    with open(need_file(path)) as channel:
        for number, line in enumerate(channel, 1):
            text = line.strip()

            # skip the block that applies the table in the timer
            if depth > 0 or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text:
                continue

            match = ACTIVITY.match(text)
            if not match:
                fail(f"{path}:{number}: unparsed line {text[:100]!r}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unparsed number in {text[:100]!r}")
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Macro Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(need_file(path)) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                node["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            if position >= len(tokens) or tokens[position] != "(":
                fail(f"{path}: cannot parse near {name!r}")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group_body()
                position += 1
                child["kind"] = name
                child["arguments"] = arguments
                node["groups"].append(child)
            else:
                node["attributes"].setdefault(name, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    try:
        root = group_body()
    except IndexError:
        fail(f"{path}: ended inside a group")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: expected one library group")
    return libraries[0]


def number_list(text, path):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        fail(f"{path}: unparsed values {text!r}")


def clock_pin_energy(library, cell_name, path):
    """Energy in joules of one rising and one falling edge at each clock pin of the cell."""
    attributes = library["attributes"]
    capacitance = attributes.get("capacitive_load_unit")
    voltage = attributes.get("voltage_unit")
    if not isinstance(capacitance, list) or len(capacitance) != 2 or voltage is None:
        fail(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower(), 0.0)
    match = re.fullmatch(r"(\d*\.?\d*)\s*(mV|V)", voltage)
    if farads == 0.0 or not match:
        fail(f"{path}: unknown units {capacitance} {voltage}")
    volts = float(match.group(1) or 1) * (1e-3 if match.group(2) == "mV" else 1.0)
    joules = farads * volts * volts

    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [cell_name]]
    if len(cells) != 1:
        fail(f"{path}: no cell {cell_name}")
    energies = {}
    for pin in cells[0]["groups"]:
        if pin["kind"] != "pin" or pin["attributes"].get("clock") != "true":
            continue
        edges = {}
        for power in pin["groups"]:
            if power["kind"] != "internal_power":
                continue
            for table in power["groups"]:
                if table["kind"] in ("rise_power", "fall_power"):
                    values = table["attributes"].get("values")
                    if not values:
                        fail(f"{path}: {cell_name}/{pin['arguments'][0]} {table['kind']} has no values")
                    numbers = number_list(" ".join(values), path)
                    # Take the mean over the slew index, because the tables of these models are flat.
                    edges[table["kind"]] = sum(numbers) / len(numbers) * joules
        if set(edges) != {"rise_power", "fall_power"}:
            fail(f"{path}: {cell_name}/{pin['arguments'][0]} lacks rise_power or fall_power")
        energies[pin["arguments"][0]] = (edges["rise_power"], edges["fall_power"])
    if not energies:
        fail(f"{path}: {cell_name} has no clock pin")
    condition = attributes.get("default_operating_conditions", "not given")
    return energies, condition


def read_macro_libraries(folder, cells):
    found = {}
    names = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name)) if os.path.isdir(folder) else []
    for name in names:
        path = os.path.join(folder, name)
        with open(path) as channel:
            head = channel.read(4096)
        match = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", head)
        if match and match.group(1) in cells:
            library = parse_liberty(path)
            energies, condition = clock_pin_energy(library, match.group(1), path)
            found[match.group(1)] = (energies, condition, path)
    missing = sorted(set(cells) - set(found))
    if missing:
        fail(f"{folder}: no macro Liberty for {', '.join(missing)}")
    return found


# Grouping

def sums():
    return {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(target, internal, switching, leakage, total, count=1):
    target["count"] += count
    target["internal"] += internal
    target["switching"] += switching
    target["leakage"] += leakage
    target["total"] += total


def add_scaled(target, source, factor):
    add(target, *(source[key] * factor for key in ("internal", "switching", "leakage", "total")), source["count"] * factor)


def standard_group(instance, base):
    leaf = instance.split(".")[-1]
    if base.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if base.startswith("ICG"):
        return "clock_gates"
    if re.match(r"(clkbuf|clkload|htree_|clock_tap_)", leaf) or leaf.endswith("_clock_buffer"):
        return "clock_buffers"
    if base.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC_DFF")):
        return "registers"
    if leaf.startswith("hold"):
        return "hold"
    if re.match(r"(rebuffer|load_slew|max_length|max_cap|max_fanout|wire|split)\d", leaf):
        return "repair"
    if re.match(r"(input|output)\d", leaf):
        return "ports"
    return "logic"


def load_level(name, signoff, limits_folder, stack=()):
    if name in stack:
        fail(f"{name} instantiates itself")
    folder = os.path.join(signoff, name)
    say(f"reading level {name} from {folder}")
    figures = read_figures(os.path.join(folder, "report.json"))
    macro_mw = read_macro_power(os.path.join(limits_folder, f"{name}.limits.toml"))
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    say(f"{name}: {len(rows)} instances, {len(activity)} pin activities")

    level = {
        "name": name,
        "figures": figures,
        "macro_mw": macro_mw,
        "groups": {key: sums() for key, _ in GROUPS},
        "thresholds": {key: sums() for key in THRESHOLDS},
        "own": sums(),
        "srams": [],
        "children": {},
    }
    sram_cells = set()
    for instance, cell, internal, switching, leakage, total in rows:
        add(level["own"], internal, switching, leakage, total)
        match = STANDARD_CELL.match(cell)
        if match:
            group = standard_group(instance, match.group(1))
            add(level["groups"][group], internal, switching, leakage, total)
            if group != "physical":
                add(level["thresholds"][match.group(2)], internal, switching, leakage, total)
        elif cell in macro_mw:
            add(level["groups"]["sram_liberty"], internal, switching, leakage, total)
            add(level["groups"]["sram_fixed"], 0.0, 0.0, 0.0, macro_mw[cell])
            level["srams"].append((instance, cell, internal, switching, leakage, total))
            sram_cells.add(cell)
        elif os.path.isfile(os.path.join(signoff, cell, "report.json")):
            level["children"].setdefault(cell, []).append(instance)
        else:
            fail(f"{name}: cell {cell} of {instance} is no standard cell, no macro with a [power] macro_mw and no signed-off level")

    level["libraries"] = read_macro_libraries(os.path.join(folder, "power"), sram_cells)
    level["activity"] = activity
    level["child_levels"] = {cell: load_level(cell, signoff, limits_folder, stack + (name,)) for cell in level["children"]}
    check_level(level)
    return level


def check_level(level):
    name = level["name"]
    figures = level["figures"]

    # compare the instance sums with the report
    for key in ("internal", "switching", "leakage"):
        figure = figures[f"{key}_power_mw"]
        if abs(level["own"][key] - figure) > TOLERANCE_MW:
            fail(f"{name}: instance {key} sum {level['own'][key]:.3f} mW differs from {key}_power_mw {figure:.3f}")

    fixed = level["groups"]["sram_fixed"]["total"]
    children = sum(len(instances) * level["child_levels"][cell]["figures"]["power_mw"] for cell, instances in level["children"].items())
    rebuilt = level["own"]["total"] + fixed + children
    if abs(rebuilt - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"{name}: instances {level['own']['total']:.3f} + fixed SRAM {fixed:.3f} + levels {children:.3f} = {rebuilt:.3f} mW, report power_mw {figures['power_mw']:.3f}")
    macro = level["groups"]["sram_liberty"]["total"] + fixed + children
    if abs(macro - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"{name}: SRAM and level power {macro:.3f} mW differs from macro_power_mw {figures['macro_power_mw']:.3f}")
    level["rebuilt"] = rebuilt


def block_groups(level):
    """Groups of the level with every instantiated level folded in."""
    groups = {key: dict(value) for key, value in level["groups"].items()}
    for cell, instances in level["children"].items():
        for key, value in block_groups(level["child_levels"][cell]).items():
            add_scaled(groups[key], value, len(instances))
    return groups


def block_thresholds(level):
    thresholds = {key: dict(value) for key, value in level["thresholds"].items()}
    for cell, instances in level["children"].items():
        for key, value in block_thresholds(level["child_levels"][cell]).items():
            add_scaled(thresholds[key], value, len(instances))
    return thresholds


# SRAM clock pins and gating

def sram_clocks(level):
    rows = []
    for instance, cell, internal, switching, leakage, total in level["srams"]:
        energies, _, path = level["libraries"][cell]
        pins = []
        for pin, (rise, fall) in sorted(energies.items()):
            key = f"{instance}.{pin}"
            if key not in level["activity"]:
                fail(f"{level['name']}: no activity for {key}")
            rate = level["activity"][key][0]
            now = rate / 2 * (rise + fall) * 1e3

            enable = ENABLES.get(cell, {}).get(pin)
            if enable is None:
                fail(f"{path}: no enable known for {cell}/{pin}")
            enable_key = f"{instance}.{enable}"
            if enable_key not in level["activity"]:
                fail(f"{level['name']}: no activity for {enable_key}")
            duty = level["activity"][enable_key][1]
            pins.append({"pin": pin, "enable": enable, "rate": rate, "now": now, "duty": duty, "gated": now * duty})
        clock = sum(pin["now"] for pin in pins)

        # A clock part above the whole internal power means the energy units were misread
        if clock > internal + TOLERANCE_MW:
            fail(f"{level['name']}: {instance} clock pin power {clock:.3f} mW exceeds its internal power {internal:.3f} mW")
        rows.append({
            "instance": instance, "cell": cell, "internal": internal, "switching": switching,
            "leakage": leakage, "total": total, "clock": clock, "pins": pins,
            "fixed": level["macro_mw"][cell],
        })
    return rows


def gating_saving(level):
    """Clock pin power saved and fixed power touched, over the level and the levels below it."""
    saving = 0.0
    fixed_scaled = 0.0
    for row in sram_clocks(level):
        for pin in row["pins"]:
            saving += pin["now"] - pin["gated"]
        share = sum(1.0 - pin["duty"] for pin in row["pins"]) / len(row["pins"])
        fixed_scaled += row["fixed"] * share
    for cell, instances in level["children"].items():
        below, below_fixed = gating_saving(level["child_levels"][cell])
        saving += len(instances) * below
        fixed_scaled += len(instances) * below_fixed
    return saving, fixed_scaled


# Printing

def table_line(title, values, width=34):
    return f"  {title:<{width}}{values['count']:>8}{values['internal']:>11.3f}{values['switching']:>11.3f}{values['leakage']:>11.3f}{values['total']:>11.3f}"


def table_head(first, width=34):
    return f"  {first:<{width}}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"


def print_groups(level):
    name = level["name"]
    print(f"1. Power by group of {name} alone (mW)")
    print(table_head("group"))
    for key, title in GROUPS:
        if key == "sram_fixed":
            fixed = level["groups"][key]
            print(f"  {title:<34}{fixed['count']:>8}{'':>33}{fixed['total']:>11.3f}")
        else:
            print(table_line(title, level["groups"][key]))
    for cell, instances in level["children"].items():
        power = level["child_levels"][cell]["figures"]["power_mw"]
        print(f"  {f'{cell} x {len(instances)}':<34}{len(instances):>8}{'':>33}{len(instances) * power:>11.3f}")
    print(f"  {'level total':<34}{'':>41}{level['rebuilt']:>11.3f}")
    print()

    figures = level["figures"]
    print(f"  Report power_mw {figures['power_mw']:.3f} = instances {level['own']['total']:.3f}", end="")
    print(f" (SRAM Liberty part {level['groups']['sram_liberty']['total']:.3f})", end="")
    for cell, count in sorted(count_cells(level).items()):
        print(f" + {count} x {level['macro_mw'][cell]:.3f} ({cell})", end="")
    for cell, instances in level["children"].items():
        print(f" + {len(instances)} x {level['child_levels'][cell]['figures']['power_mw']:.3f} ({cell})", end="")
    print(f" = {level['rebuilt']:.3f}")
    print(f"  Report split: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f},"
          f" combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}")
    groups = level["groups"]
    clock = groups["clock_buffers"]["total"] + groups["clock_gates"]["total"]
    combinational = sum(groups[key]["total"] for key in ("hold", "repair", "ports", "logic"))
    print(f"  This split:   clock tree {clock:.3f}, registers {groups['registers']['total']:.3f},"
          f" combinational {combinational:.3f}, SRAM and levels {figures['macro_power_mw']:.3f}")
    print()

    print("  SRAM macros by instance (mW)")
    print(f"  {'instance':<36}{'cell':<20}{'clock pins':>11}{'other pins':>11}{'switching':>11}{'leakage':>11}{'Liberty':>11}{'fixed':>8}{'total':>9}")
    for row in sram_clocks(level):
        print(f"  {row['instance']:<36}{row['cell']:<20}{row['clock']:>11.3f}{row['internal'] - row['clock']:>11.3f}"
              f"{row['switching']:>11.3f}{row['leakage']:>11.3f}{row['total']:>11.3f}{row['fixed']:>8.3f}{row['total'] + row['fixed']:>9.3f}")
    print("  The clock pin part is the clock toggle rate times the Liberty clock pin energy. The other pins part is")
    print("  the rest of the reported internal power, since the instance table does not split it by pin.")
    print()


def count_cells(level):
    counts = {}
    for _, cell, *_ in level["srams"]:
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def print_thresholds(title, thresholds, physical):
    print(title)
    leakage = sum(value["leakage"] for value in thresholds.values())
    total = sum(value["total"] for value in thresholds.values())
    print(f"  {'class':<14}{'cells':>8}{'leakage':>11}{'share':>8}{'total':>11}{'share':>8}")
    for key, label in THRESHOLDS.items():
        value = thresholds[key]
        print(f"  {label:<14}{value['count']:>8}{value['leakage']:>11.3f}{percent(value['leakage'], leakage):>8}"
              f"{value['total']:>11.3f}{percent(value['total'], total):>8}")
    print(f"  {'standard cells':<14}{sum(v['count'] for v in thresholds.values()):>8}{leakage:>11.3f}{'':>8}{total:>11.3f}")
    print(f"  Fill and tap cells ({physical} of them) draw no power and are left out.")
    print()


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


def print_block(level, groups):
    power = level["figures"]["power_mw"]
    print(f"3. Block total of {level['name']}" + (" with every level below it" if level["children"] else ""))
    print(table_head("group") + f"{'share':>8}")
    total = 0.0
    for key, title in GROUPS:
        if key == "physical":
            continue
        value = groups[key]
        total += value["total"]
        if key == "sram_fixed":
            print(f"  {title:<34}{value['count']:>8}{'':>33}{value['total']:>11.3f}{percent(value['total'], power):>8}")
        else:
            print(table_line(title, value) + f"{percent(value['total'], power):>8}")
    print(f"  {'block total':<34}{'':>41}{total:>11.3f}")
    print(f"  Report power_mw of {level['name']}: {power:.3f} mW")
    if abs(total - power) > TOLERANCE_MW:
        fail(f"block groups add up to {total:.3f} mW, not the reported {power:.3f}")
    print()


def print_gating(level):
    print(f"4. Estimate: SRAM clocks gated by their own enables ({level['name']})")
    for cell, (energies, condition, path) in sorted(level["libraries"].items()):
        pins = ", ".join(f"{pin} {rise * 1e12:.3f}/{fall * 1e12:.3f} pJ" for pin, (rise, fall) in sorted(energies.items()))
        print(f"  {cell}: clock pin energy per rising/falling edge {pins} ({os.path.basename(path)}, {condition})")
    print(f"  {'instance':<36}{'clock':<6}{'enable':<8}{'duty':>8}{'now mW':>9}{'gated mW':>10}{'saved mW':>10}")
    saved = 0.0
    for row in sram_clocks(level):
        for pin in row["pins"]:
            saved += pin["now"] - pin["gated"]
            print(f"  {row['instance']:<36}{pin['pin']:<6}{pin['enable']:<8}{pin['duty']:>8.4f}{pin['now']:>9.3f}"
                  f"{pin['gated']:>10.3f}{pin['now'] - pin['gated']:>10.3f}")
    print(f"  {'saved at this level':<77}{saved:>10.3f}")
    block_saving, fixed_scaled = gating_saving(level)
    power = level["figures"]["power_mw"]
    if level["children"]:
        below = ", ".join(f"{len(instances)} x {gating_saving(level['child_levels'][cell])[0]:.3f} in {cell}" for cell, instances in level["children"].items())
        print(f"  {'saved in the levels below (' + below + ')':<77}{block_saving - saved:>10.3f}")
    print(f"  Block saving {block_saving:.3f} mW of {power:.3f} mW ({percent(block_saving, power)}), block power about {power - block_saving:.3f} mW.")
    print(f"  Sign-off keeps the fixed per-macro part whatever the activity. If it scaled with the clock edges in the same")
    print(f"  way, another {fixed_scaled:.3f} mW would go ({percent(fixed_scaled, power)} of the block).")
    print("  This is an estimate. It assumes that the Liberty clock pin energy is spent at every edge that reaches the")
    print("  pin and at no other time, that a gated pin sees the clock in exactly the cycles whose enable is high")
    print("  (duty from the sustained workload's activity), and that the other pins, the output nets and the leakage")
    print("  stay as they are. The gate's own power, the clock buffer in front of each SRAM and any timing or")
    print("  function change from gating are not counted. The SRAM views are abstract models, so their energies are")
    print("  estimates too.")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by cell group.")
    parser.add_argument("level", help="level name, such as ljpme_partition or ljpme_spreader")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--signoff", default=os.path.join(root, "build", "signoff"), help="sign-off output folder")
    parser.add_argument("--limits", default=os.path.join(root, "signoff"), help="folder of the NAME.limits.toml files")
    arguments = parser.parse_args()

    level = load_level(arguments.level, arguments.signoff, arguments.limits)
    workload = level["figures"]["workload_ns"]
    print(f"Power of {level['name']} from its sign-off run, sustained workload of {workload:.0f} ns")
    print()
    print_groups(level)

    physical = level["groups"]["physical"]["count"]
    print_thresholds(f"2. Threshold classes of {level['name']} alone (mW)", level["thresholds"], physical)
    if level["children"]:
        groups = block_groups(level)
        print_thresholds(f"2b. Threshold classes of the whole block, {level['name']} and the levels below it (mW)",
                         block_thresholds(level), groups["physical"]["count"])
    else:
        groups = level["groups"]

    print_block(level, groups)
    print_gating(level)
    say("PASS")


if __name__ == "__main__":
    main()
