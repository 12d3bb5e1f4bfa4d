#!/usr/bin/env python3
# Hand-off view consistency

import argparse
import csv
import re
import sys
from pathlib import Path

TOP = "waitara_rme"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "scan_shift", "mbist")
OBSTRUCTION_LAYERS = {f"M{number}" for number in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
TOLERANCE_UM = 0.0011
SHOWN = 8


class ViewError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise ViewError(f"{path} is empty")
    return path.read_text()


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstruction_layers = set()
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and pin is not None and len(words) == 2 and pins.get(words[1]) is pin:
            pin = None
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstruction_layers.add(layer)
        elif keyword == "RECT" and pin is not None:
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed RECT") from None
            pin["shapes"].append((layer, *box))
    if macro is None or size is None:
        raise ViewError(f"{path} has no MACRO with a SIZE")
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstruction_layers}


LIBERTY_TOKEN = re.compile(
    r"(?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<name>\w+)\s*:\s*(?P<value>[^;{}]*);"
    r"|\w+\s*\([^)]*\)\s*;",
    re.S)


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    problems = []

    # Every simple attribute ends with a semicolon
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*\w+\s*:", line) and not line.rstrip().endswith(";"):
            problems.append(f"{path.name}:{number}: statement without a semicolon: {line.strip()}")

    # Walk the groups
    stack = []
    library = None
    cells = {}
    types = {}
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            group = {"kind": match.group("group"), "name": unquote(match.group("argument")), "attributes": {},
                     "children": []}
            if stack:
                stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            if not stack:
                raise ViewError(f"{path} closes more groups than it opens")
            group = stack.pop()
            if group["kind"] == "library":
                library = group
        elif match.group("name") and stack:
            stack[-1]["attributes"][match.group("name")] = unquote(match.group("value"))
    if stack or library is None:
        raise ViewError(f"{path} does not hold one complete library group")

    for group in library["children"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            try:
                types[group["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"{path}: type {group['name']} has no bit_from and bit_to") from None
        elif group["kind"] == "cell":
            cells[group["name"]] = group
    if TOP not in cells:
        raise ViewError(f"{path} has no cell {TOP}")

    # Expand each bus from its type, and compare with the bits it declares
    ports = {}
    supplies = {}
    for group in cells[TOP]["children"]:
        if group["kind"] == "pin":
            ports[group["name"]] = group["attributes"].get("direction")
        elif group["kind"] == "pg_pin":
            supplies[group["name"]] = group["attributes"].get("pg_type")
        elif group["kind"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                problems.append(f"{path.name}: bus {group['name']} has no type {bus_type}")
                continue
            first, last = types[bus_type]
            expanded = {f"{group['name']}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
            declared = {child["name"]: child["attributes"].get("direction", group["attributes"].get("direction"))
                        for child in group["children"] if child["kind"] == "pin"}
            if set(declared) != expanded:
                problems.append(f"{path.name}: bus {group['name']} declares {len(declared)} bits, its type "
                                f"{first}:{last} gives {len(expanded)}")
            ports.update(declared)
    area = cells[TOP]["attributes"].get("area")
    return {"library": library["name"], "ports": ports, "supplies": supplies, "area": area, "problems": problems}


def read_netlist(path):
    modules = []
    ports = {}
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);\s*$")
    for line in read_text(path).splitlines():
        found = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
        if found:
            modules.append(found.group(1))
            continue
        found = declaration.match(line)
        if not found:
            continue
        direction, high, low, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if modules != [TOP]:
        raise ViewError(f"{path} holds modules {modules}, not {TOP} alone")
    return ports


def read_spef(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    ports = {}
    design = None
    in_ports = False
    kinds = {"I": "input", "O": "output", "B": "inout"}
    with path.open() as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = unquote(line.split(None, 1)[1])
            elif line.startswith("*PORTS"):
                in_ports = True
            elif line.startswith("*D_NET") or (in_ports and line.startswith("*") and not line.startswith("*PORTS")):
                break
            elif in_ports and line.strip():
                words = line.split()
                if len(words) < 2 or words[1] not in kinds:
                    raise ViewError(f"{path}: unparsed port line: {line.strip()}")
                ports[words[0]] = kinds[words[1]]
    if design != TOP or not ports:
        raise ViewError(f"{path} has no *PORTS section for design {TOP}")
    return ports


def read_pin_order(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    rows = {}
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle):
            try:
                rows[row["port"]] = {"edge": row["edge"], "order": int(row["order"]), "direction": row["direction"],
                                     "layer": row["layer"], "x": float(row["x_um"]), "y": float(row["y_um"])}
            except (KeyError, TypeError, ValueError):
                raise ViewError(f"{path}: unparsed row {row}") from None
    if not rows:
        raise ViewError(f"{path} has no rows")
    return rows


def read_pin_table(path):
    rows = {}
    edge = None
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines):
        heading = re.match(r"(West|North|East|South) edge$", line)
        if heading and number + 1 < len(lines) and lines[number + 1].startswith("---"):
            edge = heading.group(1).lower()
            continue
        found = re.match(r"(\d+)\s+(\S+)\s+(input|output|inout)\s+(M\d+)\s+(-?[0-9.]+)\s*$", line)
        if found and edge:
            order, port, direction, layer, position = found.groups()
            rows[port] = (edge, int(order), direction, layer, round(float(position), 3))
    if not rows:
        raise ViewError(f"{path} holds no pin rows")
    return rows


def port_pattern(text):
    # Brackets in a port name are literal in SDC; only * and ? are wildcards
    return re.compile(re.escape(text).replace(r"\*", ".*").replace(r"\?", "."))


def check_sdc(path, port_names):
    problems = []
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*(source|read_\w+|open|exec|file|glob|load|package|cd)\b", line) \
                or re.search(r"\$(::)?env\b|\$FLOW_HOME|\[\s*info\s+script", line):
            problems.append(f"{path.name}:{number}: reaches outside the file: {line.strip()[:80]}")
    if not re.search(r"^\s*create_clock\b", text, re.M):
        problems.append(f"{path.name}: defines no clock")
    names = set()
    for found in re.finditer(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", text):
        names.update(found.group(1).strip("{}").split())
    for name in sorted(names):
        pattern = port_pattern(name)
        if not any(pattern.fullmatch(port) for port in port_names):
            problems.append(f"{path.name}: get_ports {name} names no port")
    return problems, len(names)


def compare(label, ports, reference):
    problems = []
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    if missing:
        problems.append(f"{label} lacks {len(missing)} port(s) of the netlist: {', '.join(missing[:SHOWN])}"
                        + (" ..." if len(missing) > SHOWN else ""))
    if extra:
        problems.append(f"{label} has {len(extra)} port(s) that the netlist lacks: {', '.join(extra[:SHOWN])}"
                        + (" ..." if len(extra) > SHOWN else ""))
    for name in turned[:SHOWN]:
        problems.append(f"{label} gives {name} as {ports[name]}, the netlist as {reference[name]}")
    return problems


def check_geometry(lef, pin_order):
    # Each pin order row matches its LEF shape: layer, centre and the die edge it touches
    problems = []
    width, height = lef["size"]
    for port, row in sorted(pin_order.items()):
        shapes = lef["pins"].get(port, {}).get("shapes", [])
        if len(shapes) != 1:
            problems.append(f"pin order: LEF pin {port} has {len(shapes)} shapes, not one")
            continue
        layer, x_low, y_low, x_high, y_high = shapes[0]
        edges = [edge for edge, touches in (("west", abs(x_low) < TOLERANCE_UM),
                                            ("east", abs(x_high - width) < TOLERANCE_UM),
                                            ("south", abs(y_low) < TOLERANCE_UM),
                                            ("north", abs(y_high - height) < TOLERANCE_UM)) if touches]
        centre = ((x_low + x_high) / 2, (y_low + y_high) / 2)
        if layer != row["layer"] or edges != [row["edge"]] \
                or abs(centre[0] - row["x"]) > TOLERANCE_UM or abs(centre[1] - row["y"]) > TOLERANCE_UM:
            problems.append(f"pin order: {port} is {row['edge']} {row['layer']} ({row['x']:.3f}, {row['y']:.3f}), "
                            f"the LEF has {'/'.join(edges) or 'no edge'} {layer} ({centre[0]:.3f}, {centre[1]:.3f})")
    for edge in ("west", "north", "east", "south"):
        orders = sorted(row["order"] for row in pin_order.values() if row["edge"] == edge)
        if orders != list(range(1, len(orders) + 1)):
            problems.append(f"pin order: the {edge} edge is not numbered 1 to {len(orders)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views name the same ports")
    parser.add_argument("--views", default="build/views", help="views folder")
    parser.add_argument("--pin-table", default="doc/pin_order.rst", help="committed pin order table")
    parser.add_argument("--gds", default="build/flow/final/waitara_rme.gds", help="GDS of the final stage")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    problems = []
    print(f"check-views: views in {views}")

    # Netlist first, as the reference
    try:
        reference = read_netlist(views / f"{TOP}.v")
    except ViewError as error:
        print(f"check-views: FAIL: {error}")
        return 1
    port_names = set(reference)
    print(f"check-views: netlist {TOP}.v: {len(reference)} ports")

    # LEF abstract
    lef = None
    try:
        lef = read_lef(views / f"{TOP}.lef")
        signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        problems += compare(f"LEF {TOP}.lef", signal, reference)
        if lef["macro"] != TOP:
            problems.append(f"LEF {TOP}.lef: macro {lef['macro']}, not {TOP}")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = lef["pins"].get(supply)
            layers = {shape[0] for shape in pin["shapes"]} if pin else set()
            if not pin or pin["use"] != use or layers != SUPPLY_LAYERS:
                problems.append(f"LEF {TOP}.lef: supply pin {supply} is {pin['use'] if pin else 'missing'} on "
                                f"{sorted(layers)}, not {use} on M8 and M9")
        if lef["obstructions"] != OBSTRUCTION_LAYERS:
            problems.append(f"LEF {TOP}.lef: obstructions on {sorted(lef['obstructions'])}, not M1 to M7")
        print(f"check-views: LEF {TOP}.lef: {len(signal)} signal pins, obstructions on "
              f"{', '.join(sorted(lef['obstructions']))}")
    except ViewError as error:
        problems.append(str(error))

    # Liberty models
    for corner in CORNERS:
        name = f"{TOP}_{corner}.lib"
        try:
            liberty = read_liberty(views / name)
        except ViewError as error:
            problems.append(str(error))
            continue
        problems += liberty["problems"]
        problems += compare(f"Liberty {name}", liberty["ports"], reference)
        if liberty["supplies"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
            problems.append(f"Liberty {name}: supply pins {liberty['supplies']}, not VDD and VSS")
        if liberty["library"] != f"{TOP}_{corner}":
            problems.append(f"Liberty {name}: library {liberty['library']}, not {TOP}_{corner}")
        if lef:
            die_area = lef["size"][0] * lef["size"][1]
            try:
                if abs(float(liberty["area"]) - die_area) > 0.01:
                    problems.append(f"Liberty {name}: area {liberty['area']}, the LEF's die {die_area:.3f} um2")
            except (TypeError, ValueError):
                problems.append(f"Liberty {name}: unparsed area {liberty['area']}")
        print(f"check-views: Liberty {name}: {len(liberty['ports'])} ports, area {liberty['area']}")

    # Parasitics
    try:
        spef = read_spef(views / f"{TOP}.spef")
        problems += compare(f"SPEF {TOP}.spef", spef, reference)
        print(f"check-views: SPEF {TOP}.spef: {len(spef)} ports")
    except ViewError as error:
        problems.append(str(error))

    # Pin order and its committed table
    try:
        pin_order = read_pin_order(views / f"{TOP}_pins.csv")
        problems += compare(f"pin order {TOP}_pins.csv", {name: row["direction"] for name, row in pin_order.items()},
                            reference)
        if lef:
            problems += check_geometry(lef, pin_order)
        print(f"check-views: pin order {TOP}_pins.csv: {len(pin_order)} pins")
        table = read_pin_table(Path(arguments.pin_table))
        problems += compare(f"pin table {arguments.pin_table}", {name: row[2] for name, row in table.items()},
                            reference)
        stale = sorted(name for name in set(table) & set(pin_order)
                       if table[name] != (pin_order[name]["edge"], pin_order[name]["order"],
                                          pin_order[name]["direction"], pin_order[name]["layer"],
                                          round(pin_order[name]["x" if pin_order[name]["edge"] in ("north", "south")
                                                               else "y"], 3)))
        if stale:
            problems.append(f"pin table {arguments.pin_table} differs from {TOP}_pins.csv on {len(stale)} pin(s), "
                            f"such as {', '.join(stale[:SHOWN])}; run make pin-order")
        print(f"check-views: pin table {arguments.pin_table}: {len(table)} pins")
    except ViewError as error:
        problems.append(str(error))

    # Mode constraints
    for mode in MODES:
        name = f"{TOP}_{mode}.sdc"
        try:
            sdc_problems, named = check_sdc(views / name, port_names)
            problems += sdc_problems
            print(f"check-views: SDC {name}: {named} port names")
        except ViewError as error:
            problems.append(str(error))

    # Layout
    gds = Path(arguments.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        problems.append(f"{gds} is missing or empty")
    else:
        print(f"check-views: GDS {gds}: {gds.stat().st_size} bytes")

    for problem in problems:
        print(f"check-views: ERROR {problem}")
    if problems:
        print(f"check-views: FAIL, {len(problems)} problem(s)")
        return 1
    print(f"check-views: PASS, {len(reference)} ports agree in the netlist, LEF, {len(CORNERS)} Liberty models, SPEF, "
          f"pin order and pin table; {len(MODES)} mode SDCs stand alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
