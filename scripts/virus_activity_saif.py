#!/usr/bin/env python3
"""Power-virus SAIF"""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
NAMED_MACRO = "u_get/u_pg_wide/u_macro"
BENCH_SCOPE = ("TOP", "waitara_rme_tb", "dut")

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)")
BUS_BIT = re.compile(r"(.+?)\\\[(\d+)\\\]")
WINDOW_LINE = re.compile(r"virus-activity: WINDOW cycles (\d+) (\d+) ns ([\d.]+) ([\d.]+)")


class ActivityError(Exception):
    pass


def read_saif(path):
    """Header fields and the nets of each instance path, from a SAIF file as Verilator writes it"""
    if not Path(path).is_file():
        raise ActivityError(f"{path} does not exist")
    header = {}
    scopes = {}
    stack = []
    closed = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if closed and line:
                raise ActivityError(f"{where}: text after the end of the file")
            if not line or line.startswith("//"):
                continue
            found = re.fullmatch(r"\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) (.*)\)", line)
            if found and stack == ["SAIFILE"]:
                header[found.group(1)] = found.group(2).strip()
                continue
            if line == "(SAIFILE" and not stack and not header:
                stack.append("SAIFILE")
                continue
            found = re.fullmatch(r"\(INSTANCE (\S+)", line)
            if found and stack and stack[-1] != "NET":
                stack.append(("INSTANCE", found.group(1)))
                continue
            if line == "(NET" and stack and isinstance(stack[-1], tuple):
                stack.append("NET")
                continue
            found = NET_LINE.fullmatch(line)
            if found and stack and stack[-1] == "NET":
                path_key = tuple(entry[1] for entry in stack if isinstance(entry, tuple))
                name, low, high, toggles = found.groups()
                scopes.setdefault(path_key, []).append((name, int(low), int(high), int(toggles)))
                continue
            if line == ")" and stack:
                stack.pop()
                closed = not stack
                continue
            raise ActivityError(f"{where}: unparsed line: {line[:120]}")
    if not closed:
        raise ActivityError(f"{path} ends inside an open group (truncated)")
    for key in ("TIMESCALE", "DURATION", "DIVIDER"):
        if key not in header:
            raise ActivityError(f"{path} has no {key}")
    if not re.fullmatch(r"\d+", header["DURATION"]):
        raise ActivityError(f"{path}: DURATION {header['DURATION']} is not a whole number")
    return header, scopes


def split_name(name):
    """Netlist identifier and bus bit of a net name from Verilator"""
    found = BUS_BIT.fullmatch(name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def saif_name(base, bit):
    escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", base)
    return escaped if bit is None else f"{escaped}\\[{bit}\\]"


def netlist_net(reference):
    """Identifier and bus bit of a net as a netlist connection names it"""
    reference = reference.strip()
    if reference.startswith("\\"):
        return reference[1:].strip(), None
    found = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", reference)
    if found:
        return found.group(1), int(found.group(2))
    if re.fullmatch(r"[A-Za-z_][\w$]*", reference):
        return reference, None
    return None


def macro_pins(netlist):
    """Clock nets and read data nets of every macro instance in the netlist"""
    if not Path(netlist).is_file():
        raise ActivityError(f"{netlist} does not exist")
    text = Path(netlist).read_text()
    instance = re.compile(rf"^\s*({'|'.join(MACROS)})\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    pins = {}
    for found in instance.finditer(text):
        name = found.group(2).lstrip("\\")
        body = found.group(3)
        clocks = [netlist_net(net) for net in re.findall(r"\.r?w?clk\(\s*(\\\S+\s|[^)\s]+)\s*\)", body)]
        if not clocks or None in clocks:
            raise ActivityError(f"macro {name} has no net on a clock pin")
        read_nets = []
        data = re.search(r"\.(?:rd_out|rdata_out)\(\s*\{(.*?)\}\s*\)", body, re.DOTALL)
        if data:
            for reference in re.findall(r"\\\S+\s|[^,\s]+", data.group(1)):
                key = netlist_net(reference)
                if key:
                    read_nets.append(key)
        pins[name] = (clocks, read_nets)
    if len(pins) != 14:
        raise ActivityError(f"{netlist} has {len(pins)} macro instances, not 14")
    return pins


def read_window(log):
    if not Path(log).is_file():
        raise ActivityError(f"{log} does not exist")
    found = None
    for line in Path(log).read_text(errors="replace").splitlines():
        found = WINDOW_LINE.fullmatch(line.strip()) or found
    if not found:
        raise ActivityError(f"{log} has no window line")
    first, last = int(found.group(1)), int(found.group(2))
    return first, last, float(found.group(3)), float(found.group(4))


def unit_ns(timescale):
    found = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns)", timescale)
    if not found:
        raise ActivityError(f"TIMESCALE {timescale} is not understood")
    return int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[found.group(2)]


def build(arguments):
    first, last, start_ns, end_ns = read_window(arguments.log)
    cycles = last - first
    if cycles <= 0:
        raise ActivityError(f"the window holds {cycles} cycles")
    if abs((end_ns - start_ns) - cycles * arguments.period_ns) > 1e-3:
        raise ActivityError(f"{end_ns - start_ns:.3f} ns is not {cycles} cycles of {arguments.period_ns} ns")

    window_header, window_scopes = read_saif(arguments.window)
    start_header, start_scopes = read_saif(arguments.start)
    duration = int(window_header["DURATION"])
    timescale = window_header["TIMESCALE"]
    if int(start_header["DURATION"]) != 0:
        raise ActivityError(f"{arguments.start} covers {start_header['DURATION']} time units, not one instant")
    if abs(duration * unit_ns(timescale) - (end_ns - start_ns)) > 1e-3:
        raise ActivityError(f"DURATION {duration} x {timescale} is not the window of {end_ns - start_ns:.3f} ns")

    nets = window_scopes.get(BENCH_SCOPE)
    if not nets:
        raise ActivityError(f"{arguments.window} has no nets in {'/'.join(BENCH_SCOPE)}")
    start_values = {name: toggles for name, _, _, toggles in start_scopes.get(BENCH_SCOPE, [])}

    # Take out the toggle that the trace counts for a net that is 1 when the window opens
    activity = {}
    for name, low, high, toggles in nets:
        if low + high != duration:
            raise ActivityError(f"net {name}: T0 {low} and T1 {high} do not add up to DURATION {duration}")
        if name not in start_values or start_values[name] not in (0, 1):
            raise ActivityError(f"net {name} has no value at the window's start")
        toggles -= start_values[name]
        if toggles < 0:
            raise ActivityError(f"net {name} has a negative toggle count")
        if split_name(name) in activity:
            raise ActivityError(f"net {name} appears twice")
        activity[split_name(name)] = (low, high, toggles)
    active = sum(1 for _, _, toggles in activity.values() if toggles > 0)

    print(f"virus-activity: window cycles {first} to {last} ({cycles} cycles of core_clk at {arguments.period_ns} ns), "
          f"{start_ns:.3f} ns to {end_ns:.3f} ns")
    print(f"virus-activity: {len(activity)} net bits in waitara_rme, {active} with activity "
          f"({100.0 * active / len(activity):.1f}%)")
    problems = []
    if active == 0:
        problems.append("no net has activity")

    # Named nets
    def rate(key):
        return activity[key][2] / cycles if key in activity else None

    clock_rate = rate(("core_clk", None))
    print(f"virus-activity: core_clk toggles {clock_rate if clock_rate is None else f'{clock_rate:.3f}'} per cycle")
    if clock_rate is None or activity[("core_clk", None)][2] != 2 * cycles:
        problems.append(f"core_clk does not toggle twice in each of the {cycles} cycles")

    pins = macro_pins(arguments.netlist)
    clocks, read_nets = pins[NAMED_MACRO]
    named_rate = rate(clocks[0])
    print(f"virus-activity: {NAMED_MACRO} clk ({clocks[0][0]}) toggles "
          f"{'none' if named_rate is None else f'{named_rate:.3f}'} per cycle")
    bus = [activity[key][2] for key in read_nets if key in activity]
    if len(bus) != len(read_nets) or not bus:
        problems.append(f"{NAMED_MACRO} rd_out has {len(read_nets) - len(bus)} of {len(read_nets)} nets missing")
    else:
        toggled = sum(1 for toggles in bus if toggles > 0)
        print(f"virus-activity: {NAMED_MACRO} rd_out ({len(bus)} bits) toggles {sum(bus) / len(bus) / cycles:.3f} "
              f"per bit and cycle, {toggled} bits toggled")
        if toggled == 0:
            problems.append(f"{NAMED_MACRO} rd_out never toggles")

    # Every macro clock pin
    rates = []
    for name, (clocks, _) in sorted(pins.items()):
        for clock in clocks:
            rates.append(rate(clock) or 0.0)
            if not rate(clock):
                problems.append(f"the clock pin of {name} on {clock[0]} has no activity")
    active_pins = sum(1 for value in rates if value > 0)
    print(f"virus-activity: macro clock pins {active_pins} of {len(rates)} active, "
          f"{min(rates):.3f} to {max(rates):.3f} toggles per cycle")
    if problems:
        raise ActivityError("; ".join(problems))

    # Write the hand-off file
    scale = re.sub(r"^(\d+)\s*", r"\1 ", timescale)
    partial = arguments.output + ".partial"
    with gzip.open(partial, "wt") as handle:
        handle.write(f"// Switching activity of waitara_rme on the bench run +test=workload +mix=virus\n"
                     f"// Generated by scripts/virus_activity.sh and scripts/virus_activity_saif.py from "
                     f"{arguments.netlist}\n"
                     f"// Window of core_clk cycles {first} to {last}, {start_ns:.3f} to {end_ns:.3f} ns of the run, "
                     f"with zero delay\n"
                     "(SAIFILE\n"
                     "(SAIFVERSION \"2.0\")\n"
                     "(DIRECTION \"backward\")\n"
                     "(DESIGN \"waitara_rme\")\n"
                     "(PROGRAM_NAME \"scripts/virus_activity_saif.py\")\n"
                     "(DIVIDER / )\n"
                     f"(TIMESCALE {scale})\n"
                     f"(DURATION {duration})\n"
                     f"(INSTANCE {BENCH_SCOPE[1]}\n"
                     f"  (INSTANCE {BENCH_SCOPE[2]}\n"
                     "    (NET\n")
        for (base, bit), (low, high, toggles) in activity.items():
            handle.write(f"      ({saif_name(base, bit)} (T0 {low}) (T1 {high}) (TX 0) (TC {toggles}))\n")
        handle.write("    )\n  )\n)\n)\n")
    os.replace(partial, arguments.output)
    print(f"virus-activity: wrote {arguments.output} ({os.path.getsize(arguments.output)} bytes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--window", required=True, help="Verilator SAIF of the window")
    parser.add_argument("--start", required=True, help="Verilator SAIF of the window's first instant")
    parser.add_argument("--log", required=True, help="simulation log with the window line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        build(arguments)
    except ActivityError as error:
        print(f"virus-activity: ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
