#!/usr/bin/env python3
# Scan chain tracing for the shift simulation

import argparse
import gzip
import re
import sys

CHAINS = 32
SCAN_FLOP = re.compile(r"^SDFHx[123]_ASAP7_75t_(L|R|SL)$")
ANY_FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
HELD_HIGH = ("test_mode", "scan_en", "core_rst_n", "cfg_rst_n")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.ports = {}        # port bit -> direction
        self.instances = {}    # name -> (master, {pin: net})
        self.aliases = {}      # net -> net it is assigned from
        self.spans = {}        # instance name -> (start, end) in the text
        self.modules = []
        with open(path) as handle:
            self.text = handle.read()
        self._parse()

    def _parse(self):
        statement = []
        start = 0
        for match in TOKEN.finditer(self.text):
            token = match.group(0)
            if not statement:
                start = match.start()
            if token == ";":
                self._statement(statement, start, match.end())
                statement = []
            else:
                statement.append(token)
        if statement and statement != ["endmodule"]:
            raise ValueError("netlist ends inside a statement")

    def _statement(self, tokens, start, end):
        if tokens and tokens[0] == "endmodule":
            tokens = tokens[1:]
        if not tokens:
            return
        keyword = tokens[0]
        if keyword == "module":
            if self.modules:
                raise ValueError(f"netlist holds a second module, {tokens[1]}")
            self.modules.append(tokens[1])
            return
        if keyword in ("input", "output", "inout"):
            width = None
            names = tokens[1:]
            if names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                width = (min(high, low), max(high, low))
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if width is None:
                    self.ports[name] = keyword
                else:
                    for bit in range(width[0], width[1] + 1):
                        self.ports[f"{name}[{bit}]"] = keyword
            return
        if keyword == "wire":
            return
        if keyword == "assign":
            equal = tokens.index("=")
            self.aliases[net_name(tokens[1:equal])] = net_name(tokens[equal + 1:])
            return
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(":
            raise ValueError(f"unparsed statement at offset {start}: {' '.join(tokens[:6])}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise ValueError(f"unparsed connection in {name}: {' '.join(tokens[position:position + 4])}")
            pin = tokens[position + 1]
            depth = 0
            close = position + 2
            while True:
                if tokens[close] == "(":
                    depth += 1
                elif tokens[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            inner = tokens[position + 3:close]
            pins[pin] = net_name(inner) if inner else None
            position = close + 1
        self.instances[name] = (master, pins)
        self.spans[name] = (start, end)


def plain(name):
    return name.lstrip("\\")


def net_name(tokens):
    name = "".join(tokens)
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\S+?)\s*\(", line) or re.match(r"\s*module\s+(\S+)\s*$", line)
                if found:
                    module = found.group(1)
                    directions.setdefault(module, {})
                    continue
                found = re.match(r"\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([^;]*)", line)
                if found and module:
                    for name in re.split(r"[,\s]+", found.group(2).strip().rstrip(",")):
                        if name:
                            directions[module][name] = found.group(1)
    return directions


def read_liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [found for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for number, found in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[found.group(1)] = text[found.end():end]
    return cells


def single_input_cells(cells):
    # Sort one-input cells into buffers and inverters by their Liberty function
    kinds = {}
    for name, body in cells.items():
        pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        inputs, outputs = [], []
        for number, found in enumerate(pins):
            end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            group = body[found.end():end]
            direction = re.search(r"direction\s*:\s*(\w+)", group)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
            if direction and direction.group(1) == "input":
                inputs.append(found.group(1))
            elif direction and direction.group(1) == "output":
                outputs.append((found.group(1), function.group(1) if function else None))
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
            continue
        function = re.sub(r"[\s()]", "", outputs[0][1])
        if function == inputs[0]:
            kinds[name] = (inputs[0], outputs[0][0], False)
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            kinds[name] = (inputs[0], outputs[0][0], True)
    return kinds


class Tracer:
    def __init__(self, netlist, directions, single_input):
        self.netlist = netlist
        self.directions = directions
        self.single_input = single_input
        self.drivers = {}
        missing = sorted({master for master, _ in netlist.instances.values() if master not in directions})
        if missing:
            raise ValueError("no model for " + ", ".join(missing))
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} ({name})")
                if direction == "output":
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in self.drivers:
            if net in seen:
                raise ValueError(f"assignment loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def driver(self, net):
        net = self.resolve(net)
        if net not in self.drivers:
            return None
        return self.drivers[net]

    def chain(self, index):
        # Walk from scan_out back to scan_in through flops, buffers and inverters
        flops = []
        inversions = 0
        self.link_cells = 0
        seen = set()
        net = f"scan_out[{index}]"
        while True:
            source = self.driver(net)
            if source is None:
                raise ValueError(f"chain {index}: net {net} has no driver")
            name, pin = source
            if name == "":
                if pin != f"scan_in[{index}]":
                    raise ValueError(f"chain {index}: starts at port {pin}")
                break
            if name in seen:
                raise ValueError(f"chain {index}: loop through {plain(name)}")
            seen.add(name)
            master, pins = self.netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif master in self.single_input and pin == self.single_input[master][1]:
                source_pin, _, inverting = self.single_input[master]
                inversions += inverting
                self.link_cells += 1
                net = pins.get(source_pin)
            else:
                raise ValueError(f"chain {index}: link through {master} {plain(name)}/{pin}")
            if net is None:
                raise ValueError(f"chain {index}: {plain(name)} has an open input")
        flops.reverse()
        return flops, inversions

    def clock_root(self, flop):
        net = self.netlist.instances[flop][1].get("CLK")
        for _ in range(100):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            name, pin = source
            if name == "":
                return pin
            master, pins = self.netlist.instances[name]
            if master in self.single_input:
                net = pins.get(self.single_input[master][0])
            elif master.startswith("ICG"):
                net = pins.get("CLK")
            else:
                return f"{master} {plain(name)}"
        return None


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist, read_directions(arguments.models),
                    single_input_cells(read_liberty_cells(arguments.liberty)))
    print(f"scan-sim: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")

    # Trace every chain
    errors = []
    chains = []
    on_chain = set()
    for index in range(CHAINS):
        try:
            flops, inversions = tracer.chain(index)
        except ValueError as error:
            errors.append(str(error))
            chains.append(None)
            continue
        roots = {tracer.clock_root(flop) for flop in flops}
        clock = roots.pop() if len(roots) == 1 else None
        if clock is None or clock not in netlist.ports:
            errors.append(f"chain {index}: clocks {sorted(map(str, roots | {clock}))}")
        for flop in flops:
            if flop in on_chain:
                errors.append(f"chain {index}: {plain(flop)} is on two chains")
            on_chain.add(flop)
        chains.append((flops, inversions, clock))
        print(f"scan-sim: chain {index:2d} on {clock}: {len(flops)} flops, {tracer.link_cells} buffers and "
              f"inverters between them, {inversions} inversions")

    # Account for every flop
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    other_flops = sorted(name for name, (master, _) in netlist.instances.items()
                         if ANY_FLOP.match(master) and not SCAN_FLOP.match(master))
    off_chain = sorted(set(scan_flops) - on_chain)
    print(f"scan-sim: {len(scan_flops)} scan flops, {len(on_chain)} on the chains, "
          f"{len(other_flops)} flops without scan")
    for name in other_flops:
        print(f"scan-sim: not scanned: {plain(name)}")
    for name in off_chain[:20]:
        errors.append(f"scan flop {plain(name)} is on no chain")
    if len(off_chain) > 20:
        errors.append(f"{len(off_chain) - 20} more scan flops are on no chain")

    # Check the ports the testbench holds
    clocks = sorted({chain[2] for chain in chains if chain and chain[2]})
    for port in HELD_HIGH + ("scan_in[0]", "scan_out[0]"):
        if port not in netlist.ports:
            errors.append(f"port {port} is missing")

    for error in errors:
        print(f"scan-sim: ERROR {error}")
    if errors:
        return 1

    # Write the expected length and inversion of each chain, then the wrapper that holds the test ports
    with open(arguments.expect, "w") as handle:
        for flops, inversions, _ in chains:
            handle.write(f"{len(flops):08x}\n{inversions % 2:08x}\n")
    write_wrapper(netlist, clocks, arguments.wrapper)
    print(f"scan-sim: shift clock on {', '.join(clocks)}")
    return 0


def write_wrapper(netlist, clocks, path):
    buses = {}
    for port, direction in netlist.ports.items():
        found = re.match(r"(.+)\[(\d+)\]$", port)
        base = found.group(1) if found else port
        buses.setdefault(base, direction)
    connections = []
    for base, direction in sorted(buses.items()):
        if base in clocks:
            value = "scan_clk"
        elif base in HELD_HIGH:
            value = "1'b1"
        elif base in ("scan_in", "scan_out"):
            value = base
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{base}({value})")
    with open(path, "w") as handle:
        handle.write("module scan_shift_dut (\n  input  logic        scan_clk,\n"
                     "  input  logic [31:0] scan_in,\n  output logic [31:0] scan_out\n);\n\n")
        handle.write("  waitara_rme dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def command_icg(arguments):
    # Model each integrated clock gate the Liberty files declare, after checking its state table
    names = []
    for name, body in read_liberty_cells(arguments.liberty).items():
        if "clock_gating_integrated_cell" not in body:
            continue
        if "latch_posedge_precontrol" not in body or 'statetable ("CLK ENA SE", "IQ")' not in body \
                or 'state_function : "CLK & IQ"' not in body:
            print(f"scan-sim: ERROR {name} is not a posedge precontrol gate with CLK, ENA, SE", file=sys.stderr)
            return 1
        names.append(name)
    if not names:
        print("scan-sim: ERROR no clock gate in the Liberty files", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        for name in sorted(set(names)):
            handle.write(f"module {name} (\n  input CLK,\n  input ENA,\n  input SE,\n  output GCLK\n);\n"
                         "  reg enable;\n"
                         "  always_latch if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n\n")
    print(f"scan-sim: {len(set(names))} clock gate models")
    return 0


def command_mutate(arguments):
    # Damage chain 0 in its middle: swap two links, or tie one flop's scan enable low
    netlist = Netlist(arguments.netlist)
    tracer = Tracer(netlist, read_directions(arguments.models),
                    single_input_cells(read_liberty_cells(arguments.liberty)))
    flops, _ = tracer.chain(0)
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]
    text = netlist.text
    edits = []
    if arguments.kind == "link":
        for this, other in ((first, second), (second, first)):
            start, end = netlist.spans[this]
            other_net = netlist.instances[other][1]["SI"]
            statement = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({escape(other_net)})", text[start:end], count=1)
            edits.append((start, end, statement))
        print(f"scan-sim: swapped the scan inputs of {plain(first)} and {plain(second)} on chain 0")
    else:
        start, end = netlist.spans[first]
        statement = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end], count=1)
        edits.append((start, end, statement))
        print(f"scan-sim: tied the scan enable of {plain(first)} on chain 0 low")
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def escape(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--liberty", nargs="+", required=True)
    trace.add_argument("--expect", required=True)
    trace.add_argument("--wrapper", required=True)
    icg = commands.add_parser("icg")
    icg.add_argument("liberty", nargs="+")
    icg.add_argument("--output", required=True)
    mutate = commands.add_parser("mutate")
    mutate.add_argument("netlist")
    mutate.add_argument("--models", nargs="+", required=True)
    mutate.add_argument("--liberty", nargs="+", required=True)
    mutate.add_argument("--kind", choices=("link", "enable"), required=True)
    mutate.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        return {"trace": command_trace, "icg": command_icg, "mutate": command_mutate}[arguments.command](arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan-sim: ERROR {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
