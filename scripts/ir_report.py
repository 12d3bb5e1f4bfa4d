#!/usr/bin/env python3
# Static IR report of a sign-off run

import argparse
import csv
import heapq
import json
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

RAILS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LOG_FIELD = re.compile(r"^(Supply voltage|Worstcase IR drop|Total power)\s*:\s*(\S+) ([VW])$")
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
POWER_ITEM = re.compile(r"^([\d.]+) mW on the run (.+?), mode (\S+), corner (\S+)$")
POWER_GROUPS = (
    ("Macros", "macro_power_mw"),
    ("Clock", "clock_power_mw"),
    ("Sequential", "sequential_power_mw"),
    ("Combinational", "combinational_power_mw"),
    ("Pads", "pad_power_mw"),
)
WORST_COUNT = 10


class ReportError(Exception):
    pass


def require_file(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise ReportError(f"{path} is empty")
    return path


def read_log(path):
    fields = {}
    for line in require_file(path).read_text().splitlines():
        found = LOG_FIELD.match(line.strip())
        if found:
            fields[found.group(1)] = found.group(2)
    for name in ("Supply voltage", "Worstcase IR drop", "Total power"):
        if name not in fields:
            raise ReportError(f"{path}: no '{name}' line")
        try:
            float(fields[name])
        except ValueError:
            raise ReportError(f"{path}: unparsed '{name}' value {fields[name]}") from None
    return fields


def read_report(path):
    try:
        report = json.loads(require_file(path).read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    names = ["power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv"] + [key for _, key in POWER_GROUPS]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path}: figures missing: {', '.join(missing)}")
    return report


def check_items(report, path, check):
    entry = report.get("checks", {}).get(check)
    if not isinstance(entry, dict) or not isinstance(entry.get("items"), list):
        raise ReportError(f"{path}: no checks.{check}.items")
    return entry


def find_item(entry, path, check, name):
    for item in entry["items"]:
        if item.get("name") == name:
            return item
    raise ReportError(f"{path}: checks.{check} has no item {name}")


def read_masters(path, macros):
    masters = {}
    with open(require_file(path), newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            raise ReportError(f"{path}:1: unparsed header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0] or not fields[1]:
                raise ReportError(f"{path}:{number}: unparsed line")
            master = fields[1]
            if master not in macros and not STANDARD_CELL.search(master):
                raise ReportError(f"{path}:{number}: {master} is neither a macro of design.json nor an ASAP7 cell")
            masters[fields[0]] = master
    return masters


def group_of(master, macros):
    if master in macros:
        return master
    if PHYSICAL.match(master):
        return "tap and fill cells"
    return "logic cells"


def read_rail(path, rail, supply, ground, masters, macros):
    worst = []
    groups = {}
    macro_layers = set()
    overall = None
    tied = []
    rows = 0
    with open(require_file(path), newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            raise ReportError(f"{path}:1: unparsed header")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(VOLTAGE_HEADER):
                raise ReportError(f"{path}:{number}: unparsed line")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise ReportError(f"{path}:{number}: unparsed line") from None
            instance = fields[0].replace("\\", "")
            master = masters.get(instance)
            if master is None:
                raise ReportError(f"{path}:{number}: {instance} is not in power/instances.tsv")
            drop = volts if ground else supply - volts
            rows += 1

            # Collect the group figures
            group = groups.setdefault(group_of(master, macros), {"count": 0, "sum": 0.0, "worst": -math.inf})
            group["count"] += 1
            group["sum"] += drop
            group["worst"] = max(group["worst"], drop)
            if master in macros:
                macro_layers.add(fields[2])

            # Keep the worst row and the worst macros and logic cells
            entry = (drop, instance, master, fields[2], x, y)
            if overall is None or drop > overall[0]:
                overall = entry
                tied = [instance]
            elif drop == overall[0]:
                tied.append(instance)
            if PHYSICAL.match(master):
                continue
            if len(worst) < WORST_COUNT:
                heapq.heappush(worst, entry)
            elif entry[0] > worst[0][0]:
                heapq.heapreplace(worst, entry)
    if rows == 0:
        raise ReportError(f"{path} holds no voltages")
    worst.sort(key=lambda entry: (-entry[0], entry[1]))
    print(f"ir-report: {rail}: {rows} terminals, worst {overall[0] * 1000:.3f} mV at {overall[1]}")
    return {"rows": rows, "overall": overall, "tied": tied, "worst": worst, "groups": groups,
            "macro_layers": macro_layers}


def item_limit(rail, item, report_path):
    found = DROP_ITEM.match(item.get("text", ""))
    if not found:
        raise ReportError(f"{report_path}: unparsed item drop/{rail}: {item.get('text')}")
    return float(found.group(2))


def draw_map(script, voltage_csv, supply, kind, png):
    command = [sys.executable, str(script), str(voltage_csv), repr(supply), kind, str(png)]
    print("ir-report: " + " ".join(command[1:]))
    result = subprocess.run(command, capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        print(f"  {line}")
    if result.returncode != 0 or not png.is_file():
        raise ReportError(f"ir_map.py failed on {voltage_csv} (exit {result.returncode})")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def verdict(value, limit):
    return "pass" if value <= limit else "fail"


def paragraph(text):
    return textwrap.wrap(text, width=110, break_on_hyphens=False, break_long_words=False) + [""]


def write_doc(path, facts):
    run, commit, supply = facts["run"], facts["commit"], facts["supply"]
    scale, target, limit = facts["scale"], facts["target"], facts["limit"]
    figures = facts["figures"]
    power = figures["power_mw"]
    rails = facts["rails"]
    command = f"make ir-report IR_RUN={run} IR_COMMIT={commit}"
    title = f"Waitara-RME static IR drop, run {run}"

    # Write the title and the analysis
    text = [f".. Generated by scripts/ir_report.py ({command}) from the sign-off output of run {run}, "
            f"commit {commit}; do not edit", "", title, "=" * len(title), ""]
    text += paragraph(
        f"This page gives the static drop on the block's VDD and VSS grids in sign-off run {run}, made on commit "
        f"{commit}. It is generated by ``scripts/ir_report.py`` through ``{command}`` from the run's "
        "``report.json``, ``ir/VDD.*``, ``ir/VSS.*`` and ``power/instances.tsv``, and you regenerate it the same "
        "way from a later run.")
    text += paragraph(
        "Sign-off's ir check analyses each rail on the final database with ideal supplies at the bump points of "
        "``signoff/power_sources.toml``. Every instance draws the power that the power check found on the bench "
        f"run ``{facts['workload']}`` (mode {facts['mode']}, corner {facts['corner']}), {power:.1f} mW in all, "
        f"at a supply of {supply:.2f} V. A drop is given in percent of that supply, on VSS as the rise above 0 V.")
    if "mix=virus" not in facts["workload"]:
        text += paragraph(
            f"Note that the workload of this run is ``{facts['workload']}``, not the power-virus run "
            "``test=workload,mix=virus``, so every power and drop on this page is at that workload's power. The "
            "limits below are defined at the virus power.")

    # List the worst drop per rail
    rows = []
    for rail in RAILS:
        drop, instance, master, _, x, y = rails[rail]["overall"]
        rows.append([rail, f"{rails[rail]['supply']:.2f}", f"{drop * 1000:.2f}", f"{drop / supply * 100:.2f}",
                     f"``{instance}`` ({master})", f"{x:.3f}, {y:.3f}"])
    text += ["Worst drop", "----------", ""]
    text += table(["Rail", "Supply (V)", "Drop (mV)", "Drop (%)", "Instance", "Location x, y (um)"], rows)

    # Compare with the limits at both powers
    rows = []
    for rail in RAILS:
        drop = rails[rail]["overall"][0]
        percent = drop / supply * 100
        rows.append([rail, f"{percent:.2f}", f"{limit:g}", verdict(percent, limit), f"{drop * scale * 1000:.2f}",
                     f"{percent * scale:.2f}", f"{target:g}", verdict(percent * scale, target)])
    text += paragraph(
        f"Sign-off's ir check allows {limit:g}% at the power of its workload, and the project's target is "
        f"{target:g}% at {scale:g} times that power ({power * scale:.1f} mW). The figures at {scale:g} times the "
        "power are derived, not analysed: at a fixed supply every instance's current scales with its power, and "
        f"the grid is a linear resistor network, so every drop scales by {scale:g} too.")
    text += table(["Rail", "Drop (%)", "Limit (%)", "Result", f"Drop at {scale:g} x (mV)",
                   f"Drop at {scale:g} x (%)", "Target (%)", "Result"], rows)

    # Split the power
    rows = []
    for label, key in POWER_GROUPS:
        if key == "pad_power_mw" and figures[key] == 0:
            continue
        rows.append([label, f"{figures[key]:.1f}", f"{figures[key] / power * 100:.1f}"])
    rows.append(["Total", f"{power:.1f}", "100.0"])
    text += ["Power", "-----", ""]
    text += paragraph(
        "The power is sign-off's figure for the whole workload run. Leakage, "
        f"{figures['leakage_power_mw']:.1f} mW, is part of the groups below.")
    text += table(["Group", "Power (mW)", "Share (%)"], rows)

    # Group the drop by region
    rows = []
    for name in sorted(rails["VDD"]["groups"], key=lambda name: (name not in facts["macros"], name)):
        row = [name if name in facts["macros"] else name.capitalize(), f"{rails['VDD']['groups'][name]['count']:,}"]
        for rail in RAILS:
            group = rails[rail]["groups"].get(name)
            if group is None:
                raise ReportError(f"{rail} has no {name}")
            row += [f"{group['worst'] * 1000:.2f}", f"{group['worst'] / supply * 100:.2f}",
                    f"{group['sum'] / group['count'] * 1000:.2f}"]
        rows.append(row)
    text += ["Drop by region", "--------------", ""]
    text += paragraph(
        "The instances are grouped by their master in ``power/instances.tsv``: each macro, the logic cells, and "
        "the tap and fill cells, which draw no current of their own and show the drop of the rail under them.")
    text += table(["Group", "Instances", "VDD worst (mV)", "VDD worst (%)", "VDD mean (mV)", "VSS worst (mV)",
                   "VSS worst (%)", "VSS mean (mV)"], rows)

    # List the worst instances of each rail
    text += ["Worst instances", "---------------", ""]
    note = (f"The lists give the {WORST_COUNT} worst macros and logic cells of each rail. Tap and fill cells are "
            "left out, because they draw no current and repeat the drop of the cells beside them. The voltage "
            "file holds one node for each instance, and layer and location are those of that node.")
    macro_layers = rails["VDD"]["macro_layers"] | rails["VSS"]["macro_layers"]
    if macro_layers - {"M4"}:
        note += (f" It gives the macros' node on {', '.join(sorted(macro_layers))}, although their supply pins "
                 "are on M4, so the layer does not place a macro's drop in the stack.")
    text += paragraph(note)
    for rail in RAILS:
        rows = []
        for rank, (drop, instance, master, layer, x, y) in enumerate(rails[rail]["worst"], 1):
            rows.append([str(rank), f"``{instance}``", master, layer, f"{x:.3f}", f"{y:.3f}",
                         f"{drop * 1000:.2f}", f"{drop / supply * 100:.2f}"])
        text += [rail, "~" * len(rail), ""]
        text += table(["Rank", "Instance", "Master", "Layer", "x (um)", "y (um)", "Drop (mV)", "Drop (%)"], rows)

    # Place the drop maps
    text += ["Drop maps", "---------", ""]
    text += paragraph(
        "``scripts/ir_map.py`` draws each map from the rail's voltage file. Each 2 um bin shows its worst "
        "terminal, from blue (no drop) to red (the rail's worst drop). Grey bins hold no terminal, such as the "
        "inside of a macro.")
    for rail in RAILS:
        percent = rails[rail]["overall"][0] / supply * 100
        text += [f".. figure:: img/{facts['images'][rail].name}", "",
                 f"   {rail}, run {run}: 0 to {percent:.2f}% of {supply:.2f} V", ""]

    # Quote sign-off's notes
    text += ["Sign-off notes", "--------------", ""]
    text += paragraph("The run's report adds these notes to its power and ir checks:")
    for note in facts["notes"]:
        text += textwrap.wrap(note, width=110, initial_indent="* ", subsequent_indent="  ",
                              break_on_hyphens=False, break_long_words=False)
    text.append("")

    temporary = path.with_suffix(".rst.tmp")
    temporary.write_text("\n".join(text))
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of the run")
    parser.add_argument("--run", required=True, help="run name, such as 019")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--doc", type=Path, default=Path("doc/ir_report.rst"))
    parser.add_argument("--images", type=Path, default=Path("doc/img"))
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the target")
    parser.add_argument("--target", type=float, default=3.0, help="drop target in percent at the scaled power")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z0-9_.-]+", arguments.run):
        print(f"ir-report: ERROR run name {arguments.run!r} cannot name a file")
        return 1
    try:
        # Read the run's report and logs
        report_path = arguments.signoff / "report.json"
        print(f"ir-report: reading {report_path}")
        report = read_report(report_path)
        figures = report["figures"]
        ir_check = check_items(report, report_path, "ir")
        power_check = check_items(report, report_path, "power")
        total = find_item(power_check, report_path, "power", "total")
        workload = POWER_ITEM.match(total.get("text", ""))
        if not workload:
            raise ReportError(f"{report_path}: unparsed item power total: {total.get('text')}")
        for _, key in POWER_GROUPS:
            if key not in figures:
                raise ReportError(f"{report_path}: figure {key} is missing")
        logs = {rail: read_log(arguments.signoff / "ir" / f"{rail}.log") for rail in RAILS}
        supply = float(logs["VDD"]["Supply voltage"])
        if supply <= 0 or float(logs["VSS"]["Supply voltage"]) != 0:
            raise ReportError(f"supplies VDD {supply} V and VSS {logs['VSS']['Supply voltage']} V are not a "
                              "power and a ground rail")

        # Read the masters
        design = json.loads(require_file(arguments.design).read_text())
        macros = set(design.get("macros") or [])
        if not macros:
            raise ReportError(f"{arguments.design} names no macros")
        instances_path = arguments.signoff / "power" / "instances.tsv"
        print(f"ir-report: reading {instances_path}")
        masters = read_masters(instances_path, macros)

        # Read each rail's voltages
        rails = {}
        limits = set()
        for rail in RAILS:
            voltage_csv = arguments.signoff / "ir" / f"{rail}.voltage.csv"
            print(f"ir-report: reading {voltage_csv}")
            ground = float(logs[rail]["Supply voltage"]) == 0
            rails[rail] = read_rail(voltage_csv, rail, supply, ground, masters, macros)
            rails[rail]["supply"] = float(logs[rail]["Supply voltage"])
            rails[rail]["csv"] = voltage_csv
            rails[rail]["kind"] = "ground" if ground else "power"
            item = find_item(ir_check, report_path, "ir", f"drop/{rail}")
            limits.add(item_limit(rail, item, report_path))
        if len(limits) != 1:
            raise ReportError(f"{report_path}: the rails have different limits {sorted(limits)}")

        # Draw the drop maps
        arguments.images.mkdir(parents=True, exist_ok=True)
        images = {}
        for rail in RAILS:
            images[rail] = arguments.images / f"ir_{rail}_{arguments.run}.png"
            draw_map(Path(__file__).with_name("ir_map.py"), rails[rail]["csv"], supply, rails[rail]["kind"],
                     images[rail])

        # Write the page
        facts = {
            "run": arguments.run, "commit": arguments.commit, "supply": supply, "scale": arguments.scale,
            "target": arguments.target, "figures": figures, "rails": rails, "limit": limits.pop(),
            "workload": workload.group(2), "mode": workload.group(3), "corner": workload.group(4), "macros": macros,
            "images": images, "notes": power_check.get("notes", []) + ir_check.get("notes", []),
        }
        write_doc(arguments.doc, facts)
    except (OSError, json.JSONDecodeError, ReportError) as error:
        print(f"ir-report: ERROR {error}")
        print("IR-REPORT FAIL: no report written")
        return 1

    # Print the summary
    for rail in RAILS:
        percent = rails[rail]["overall"][0] / supply * 100
        print(f"ir-report: {rail} {percent:.2f}% ({verdict(percent, facts['limit'])} against {facts['limit']:g}%), "
              f"{percent * arguments.scale:.2f}% at {arguments.scale:g} x "
              f"({verdict(percent * arguments.scale, arguments.target)} against {arguments.target:g}%)")
    print(f"ir-report: wrote {arguments.doc}, {images['VDD']}, {images['VSS']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
