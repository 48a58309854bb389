#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import re
import sys

MILLI = 1e3
PARTS = ("internal", "switching", "leakage")


class InputError(Exception):
    pass


def open_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no {what} (missing file)")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", encoding="utf-8", errors="replace")
    return open(path, encoding="utf-8", errors="replace")


def unparsed(path, number, line):
    return InputError(f"{path}:{number}: unparsed line: {line[:200]!r}")


class Power:
    def __init__(self):
        self.cells = 0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, row):
        self.cells += 1
        self.internal += row.internal
        self.switching += row.switching
        self.leakage += row.leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


# SIGN-OFF FIGURES
POWER_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
    "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
    "workload_energy_nj",
]


def read_report(path):
    with open_text(path, "sign-off report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not JSON ({error})")
    try:
        power = report["checks"]["power"]
        figures = {name: float(entry["value"]) for name, entry in power["figures"].items()}
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no power check with figures ({error!r})")
    missing = [name for name in POWER_FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: the power check gives no {', '.join(missing)}")
    return report, power, figures


# SIGN-OFF POWER TABLE
Row = collections.namedtuple("Row", "cell internal switching leakage")


def read_instances(path, header, extra=None):
    rows = {}
    extras = {}
    with open_text(path, "power table") as handle:
        first = handle.readline().rstrip("\n")
        if first != header:
            raise InputError(f"{path}:1: header {first!r}, expected {header!r}")
        columns = header.count("\t") + 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise unparsed(path, number, line)
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage = (float(value) for value in fields[2:5])
            except ValueError:
                raise unparsed(path, number, line)
            if name in rows:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = Row(cell, internal, switching, leakage)
            if extra is not None and fields[extra] != "-":
                try:
                    extras[name] = float(fields[extra])
                except ValueError:
                    raise unparsed(path, number, line)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows, extras


# WORKLOAD ACTIVITY
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    rates = {}
    tail = []
    with open_text(path, "activity file") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match and not tail:
                name = match.group(1).replace("\\", "")
                try:
                    rates[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise unparsed(path, number, line)
            elif len(tail) < len(ACTIVITY_TAIL) and line == ACTIVITY_TAIL[len(tail)]:
                tail.append(line)
            else:
                raise unparsed(path, number, line)
    if len(tail) != len(ACTIVITY_TAIL):
        raise InputError(f"{path}: the file ends before the lines that apply the rates")
    if "clk" not in rates or "pclk" not in rates:
        raise InputError(f"{path}: no toggle rate for the clock ports clk and pclk")
    return rates


# WORKLOAD RUN LOG
RUN_LOG = [
    (re.compile(r"workload: (\d+) tuples in (\d+) cycles, .*$"), "aggregation"),
    (re.compile(r"SUMMARY test=workload .*errors=0 cycles=(\d+) .*$"), "run"),
    (re.compile(r"(test=workload .*|FIGURE .*|BENCH PASS|SIGNOFF .*|- .*|)$"), None),
]


def read_run_log(path):
    found = {}
    with open_text(path, "workload run log") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for pattern, key in RUN_LOG:
                match = pattern.match(line)
                if match:
                    if key:
                        found[key] = tuple(int(value) for value in match.groups())
                    break
            else:
                raise unparsed(path, number, line)
    for key in ("aggregation", "run"):
        if key not in found:
            raise InputError(f"{path}: no {key} line")
    return found


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxzXZ_]+|\d+)"
                   r"|(/\*.*?\*/|//[^\n]*|\(\*.*?\*\))|(\S)", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.pins = {}


def tokenize(text):
    for match in TOKEN.finditer(text):
        if match.group(4):
            continue
        if match.group(1) is not None:
            yield "name", match.group(1), match.start()
        elif match.group(2) is not None:
            yield "name", match.group(2), match.start()
        elif match.group(3) is not None:
            yield "number", match.group(3), match.start()
        else:
            yield "mark", match.group(5), match.start()


def read_netlist(path):
    with open_text(path, "netlist") as handle:
        text = handle.read()
    tokens = list(tokenize(text))
    position = 0

    def fail(message):
        _, value, start = tokens[min(position, len(tokens) - 1)]
        line = text.count("\n", 0, start) + 1
        raise InputError(f"{path}:{line}: {message}, found {value!r}")

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end")
        token = tokens[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            fail(f"expected {value or kind}")
        position += 1
        return token[1]

    def peek():
        return tokens[position][:2] if position < len(tokens) else (None, None)

    def net_reference():
        kind, value = peek()
        if kind == "name":
            name = take()
            if peek() == ("mark", "["):
                take()
                index = take("number")
                take("mark", "]")
                name = f"{name}[{index}]"
            return [name]
        if kind == "number":
            return [take()]
        if (kind, value) == ("mark", "{"):
            take()
            names = []
            while True:
                names += net_reference()
                if peek() == ("mark", ","):
                    take()
                    continue
                take("mark", "}")
                return names
        fail("expected a net")

    netlist = Netlist()
    take("name", "module")
    take("name")
    take("mark", "(")
    while peek() != ("mark", ")"):
        take()
    take("mark", ")")
    take("mark", ";")
    while True:
        kind, value = peek()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            direction = take()
            width = None
            if peek() == ("mark", "["):
                take()
                high = int(take("number"))
                take("mark", ":")
                low = int(take("number"))
                take("mark", "]")
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = take("name")
                if direction != "wire":
                    for bit in (width if width is not None else [None]):
                        netlist.ports[name if bit is None else f"{name}[{bit}]"] = direction
                if peek() == ("mark", ","):
                    take()
                    continue
                take("mark", ";")
                break
            continue
        if kind != "name":
            fail("expected a cell or a declaration")
        if value == "assign":
            fail("an assign statement, which the generator does not read")
        cell = take("name")
        if peek() == ("mark", "#"):
            fail("a parameterized instance")
        name = take("name")
        take("mark", "(")
        pins = {}
        while peek() != ("mark", ")"):
            take("mark", ".")
            pin = take("name")
            take("mark", "(")
            pins[pin] = [] if peek() == ("mark", ")") else net_reference()
            take("mark", ")")
            if peek() == ("mark", ","):
                take()
        take("mark", ")")
        take("mark", ";")
        if name in netlist.cells:
            fail(f"instance {name} twice")
        netlist.cells[name] = cell
        netlist.pins[name] = pins
    return netlist


# LIBERTY
class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop = False
        self.clock_gate = False

    @property
    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "output"}

    @property
    def inputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "input"}

    @property
    def buffer_or_inverter(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        source = next(iter(self.inputs))
        function = self.functions.get(next(iter(self.outputs)), "").replace(" ", "")
        return function in (source, f"({source})", f"!{source}", f"(!{source})", f"!({source})")


LIBERTY_GROUP = re.compile(r"\s*(cell|pin|bus|ff)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with open_text(path, "Liberty file") as handle:
            depth = 0
            cell = None
            cell_depth = None
            pin = None
            pin_depth = None
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell" and cell is None:
                        cell = LibertyCell(name) if name in wanted else None
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus") and pin is None:
                        pin = name.strip()
                        pin_depth = depth
                    elif cell is not None and kind == "ff":
                        cell.flop = True
                elif cell is not None:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and pin_depth == depth - 1:
                            if key == "direction":
                                cell.directions[pin] = value.strip()
                            elif key == "function":
                                cell.functions[pin] = value.strip()
                            elif key == "clock" and value.strip() == "true":
                                cell.clock_pins.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell_depth is not None and depth <= cell_depth:
                    if cell is not None:
                        cells[cell.name] = cell
                    cell = None
                    cell_depth = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise InputError(f"no Liberty cell for {', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
    for cell in cells.values():
        if not cell.outputs and not cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            raise InputError(f"Liberty cell {cell.name} has no output pin")
    return cells


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in netlist.pins.items():
            cell = liberty[netlist.cells[name]]
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise InputError(f"{name}: pin {pin} is not in the Liberty cell {cell.name}")
                for index, net in enumerate(nets):
                    key = (name, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")
                    if direction == "output":
                        self.driver[net] = key
                    else:
                        self.loads[net].append(key)

    def output_nets(self, name):
        cell = self.liberty[self.netlist.cells[name]]
        return [net for pin in cell.outputs for net in self.netlist.pins[name].get(pin, [])]


# NAMES AND CLASSES
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


def unit_of_name(name):
    first = name.split(".")[0]
    if first.startswith("u_"):
        return first
    if re.match(r"g_\w+\[\d+\]$", first) and "." in name:
        return ".".join(name.split(".")[:2])
    return None


# Flow-added cells, by the names that the flow's steps give them (flow/*.tcl and the resizer's own prefixes)
ADDED = [
    (re.compile(r"^(clkbuf_|clkload\d+$|delaybuf_\d+_|clkroot\d+$)"), "clock tree"),
    (re.compile(r"^scan_hold_\d+$"), "scan-link hold"),
    (re.compile(r"^hold_load_\d+$"), "load-pin hold"),
    (re.compile(r"^hold\d+$"), "resizer hold"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(place|wire|load_slew)\d+$"), "slew and wire"),
    (re.compile(r"^(rebuffer\d+|split\d*|clone\d+)$"), "setup repair"),
    (re.compile(r"^scan_(in|out)_buffer_\d+$"), "scan ports"),
    (re.compile(r"^eco_"), "ECO"),
]
ADDED_CAUSES = {
    "clock tree": ("``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``clkroot*``", "``clock_tree_synthesis``: "
                   "buffers, dummy loads and latency delay buffers, and the root buffer of ``flow/post_cts.tcl``"),
    "scan-link hold": ("``scan_hold_*``", "``flow/scan_hold.tcl`` in the clock step"),
    "load-pin hold": ("``hold_load_*``", "``flow/hold_load.tcl`` before the repair at global route"),
    "resizer hold": ("``hold*``", "``repair_timing`` hold repair, after the clock tree and at global route"),
    "port buffers": ("``input*``, ``output*``", "the flow's port buffering at global placement"),
    "slew and wire": ("``place*``, ``wire*``, ``load_slew*``", "``repair_design``, most of them at global "
                      "placement"),
    "setup repair": ("``rebuffer*``, ``split*``, ``clone*``", "``repair_timing`` setup repair"),
    "scan ports": ("``scan_in_buffer_*``, ``scan_out_buffer_*``", "``flow/scan_stitch.tcl``"),
    "tie cells": ("the name of the load", "one tie cell for each constant input"),
    "ECO": ("``eco_*``, and the ECO's ``hold_load_*``", "``flow/eco.tcl``: cells that the base flow's final "
            "netlist does not hold"),
}


def added_cause(name, cell):
    for pattern, cause in ADDED:
        if pattern.match(name):
            return cause
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return None


CLASSES = ["flip-flops", "clock gates", "clock tree", "hold buffers", "repair and port buffers",
           "combinational logic", "tie cells", "taps and fill", "register-file macros"]
HOLD_NAMES = re.compile(r"^(hold\d+|hold_load_\d+|scan_hold_\d+)$")
REPAIR_NAMES = re.compile(r"^(place|wire|load_slew|rebuffer|split|clone|input|output)\d+$|^split$"
                          r"|^eco_split_|^scan_(in|out)_buffer_")


def trace_clock_tree(graph, root):
    # tree cells, gates and sinks below a net, each with its gate
    tree = {}
    gates = {}
    sinks = {}
    other = []
    frontier = [(root, None)]
    while frontier:
        net, gate = frontier.pop()
        for name, pin in graph.loads.get(net, []):
            cell = graph.liberty[graph.netlist.cells[name]]
            if cell.clock_gate and pin in cell.clock_pins:
                gates[name] = gate
                frontier += [(out, name) for out in graph.output_nets(name)]
            elif cell.buffer_or_inverter:
                if name in tree:
                    raise InputError(f"clock tree of {root}: {name} reached twice")
                tree[name] = gate
                frontier += [(out, gate) for out in graph.output_nets(name)]
            elif pin in cell.clock_pins or pin.split("[")[0] in cell.clock_pins:
                sinks[(name, pin)] = gate
            else:
                other.append((name, pin))
    return tree, gates, sinks, other


def units_driven(graph, names):
    # units reached through unnamed cells
    reached = {}
    for start in names:
        if start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            loads = [load for net in graph.output_nets(name) for load, _ in graph.loads.get(net, [])]
            loads += ["(ports)" for net in graph.output_nets(name) if net in graph.netlist.ports]
            pending = [load for load in loads if load not in reached and load != "(ports)"
                       and unit_of_name(load) is None and load != name]
            if pending and not expanded:
                stack.append((name, True))
                stack += [(load, False) for load in pending]
                continue
            units = set()
            for load in loads:
                if load == "(ports)":
                    units.add("(top-level ports)")
                elif unit_of_name(load) is not None:
                    units.add(unit_of_name(load))
                elif load != name:
                    units |= reached.get(load, set())
            reached[name] = frozenset(units)
    return reached


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value}")
    return "\n".join(lines)


def mw(value):
    return f"{value * MILLI:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def power_rows(groups, order, base):
    rows = []
    for key in order:
        group = groups.get(key)
        if group is None or group.cells == 0:
            continue
        rows.append([key, f"{group.cells:,}", mw(group.internal), mw(group.switching), mw(group.leakage),
                     mw(group.total), share(group.total, base)])
    total = Power()
    for key in order:
        if key in groups:
            group = groups[key]
            total.cells += group.cells
            total.internal += group.internal
            total.switching += group.switching
            total.leakage += group.leakage
    rows.append(["total", f"{total.cells:,}", mw(total.internal), mw(total.switching), mw(total.leakage),
                 mw(total.total), share(total.total, base)])
    return rows


POWER_HEADER = ["Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"]


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off layout on the workload")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off's activity/activity.tcl")
    parser.add_argument("--run-log", required=True, help="sign-off's activity/run.log")
    parser.add_argument("--netlist", required=True, help="final netlist (the ECO's 6_final.v)")
    parser.add_argument("--base-netlist", required=True, help="final netlist of the base flow, before the ECO")
    parser.add_argument("--synthesis", required=True, help="synthesis netlist (1_2_yosys.v)")
    parser.add_argument("--liberty", required=True, nargs="+", help="typical Liberty files of the cells")
    parser.add_argument("--typical", required=True, help="power_typical.tsv of flow/report_power.tcl")
    parser.add_argument("--slow", required=True, help="power_slow.tsv of flow/report_power.tcl")
    parser.add_argument("--run", required=True, help="the run that made the layout, as the record names it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        text = build(args)
    except InputError as error:
        print(f"power_table: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"power_table: wrote {args.output}")
    return 0


def build(args):
    _, power_check, figures = read_report(args.report)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    rows, _ = read_instances(args.instances, header)
    rates = read_activity(args.activity)
    run_log = read_run_log(args.run_log)
    netlist = read_netlist(args.netlist)
    base_netlist = read_netlist(args.base_netlist)
    synthesis = read_netlist(args.synthesis)
    session_header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
    typical, clock_pin = read_instances(args.typical, session_header, extra=5)
    slow, _ = read_instances(args.slow, session_header, extra=5)
    liberty = read_liberty(args.liberty, set(netlist.cells.values()) | set(synthesis.cells.values()))
    graph = Graph(netlist, liberty)

    # CONSISTENCY OF THE INPUTS
    sums = {part: sum(getattr(row, part) for row in rows.values()) for part in PARTS}
    for part in PARTS:
        figure = figures[f"{part}_power_mw"]
        if abs(sums[part] * MILLI - figure) > 1e-6 * max(1.0, figure):
            raise InputError(f"{args.instances}: {part} power sums to {sums[part] * MILLI:.6f} mW, but "
                             f"{args.report} gives {figure:.6f} mW, so they are not from one run")
    logic_rows = {name: row for name, row in rows.items() if not PHYSICAL.match(row.cell)
                  or row.cell.startswith(("TIEHI", "TIELO"))}
    missing = sorted(set(logic_rows) - set(netlist.cells))
    extra = sorted(set(netlist.cells) - set(rows))
    if missing or extra:
        raise InputError(f"{args.netlist} does not hold the cells of {args.instances}: {len(missing)} missing "
                         f"(first {missing[:3]}), {len(extra)} not in the table (first {extra[:3]})")
    for name, table in (("typical", typical), ("slow", slow)):
        if set(table) != set(rows):
            raise InputError(f"the {name} session's table does not hold the cells of {args.instances}")
    macros = {name for name, row in rows.items() if not STANDARD_CELL.search(row.cell)
              and not PHYSICAL.match(row.cell)}

    # CLOCK TREES
    clock_trees = {}
    for root in ("clk", "pclk"):
        if root not in netlist.ports:
            raise InputError(f"{args.netlist}: no clock port {root}")
        clock_trees[root] = trace_clock_tree(graph, root)
        if clock_trees[root][3]:
            raise InputError(f"clock {root} reaches pins that are neither clock pins nor tree cells: "
                             f"{clock_trees[root][3][:3]}")
    tree_cells = set().union(*(tree for tree, _, _, _ in clock_trees.values()))
    gate_cells = set().union(*(gates for _, gates, _, _ in clock_trees.values()))

    # CELL CLASSES
    def cell_class(name, row):
        if name in macros:
            return "register-file macros"
        if row.cell.startswith(("TIEHI", "TIELO")):
            return "tie cells"
        if PHYSICAL.match(row.cell):
            return "taps and fill"
        cell = liberty[row.cell]
        if cell.flop:
            return "flip-flops"
        if cell.clock_gate:
            return "clock gates"
        if name in tree_cells:
            return "clock tree"
        if HOLD_NAMES.match(name):
            return "hold buffers"
        if REPAIR_NAMES.search(name):
            return "repair and port buffers"
        return "combinational logic"

    classes = {name: cell_class(name, row) for name, row in rows.items()}
    unclassified_gates = gate_cells - {name for name, cls in classes.items() if cls == "clock gates"}
    if unclassified_gates:
        raise InputError(f"clock gates on the tree that are not clock-gate cells: {sorted(unclassified_gates)[:3]}")
    by_class = collections.defaultdict(Power)
    for name, row in rows.items():
        by_class[classes[name]].add(row)
    macro_power = by_class["register-file macros"]
    cell_power = sum(group.total for key, group in by_class.items() if key != "register-file macros")
    groups_sum = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw"))
    specification_macro_mw = figures["macro_power_mw"] - macro_power.total * MILLI

    # UNITS
    # A net between two units carries the name of the top level, which holds no logic, so only a unit's own net
    # names its driver's unit.
    synthesis_driver_unit = {}
    for name, pins in synthesis.pins.items():
        cell = liberty.get(synthesis.cells[name])
        if not SYNTHESIS_NAME.match(name) or cell is None:
            continue
        for pin in cell.outputs:
            for net in pins.get(pin, []):
                if unit_of_name(net) is not None:
                    synthesis_driver_unit[name] = unit_of_name(net)
    flat = [name for name in netlist.cells if unit_of_name(name) is None]
    reached = units_driven(graph, flat)
    unit_basis = collections.Counter()

    def unit_of(name):
        unit = unit_of_name(name)
        if unit is not None:
            unit_basis["name"] += 1
            return unit
        if name in synthesis_driver_unit:
            unit_basis["net"] += 1
            return synthesis_driver_unit[name]
        units = reached[name]
        unit_basis["loads"] += 1
        if not units:
            return "(drives nothing)"
        if len(units) == 1:
            return next(iter(units))
        return "(several units)"

    by_unit = collections.defaultdict(Power)
    unit_classes = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in rows.items():
        if classes[name] in ("taps and fill", "register-file macros"):
            continue
        unit = unit_of(name)
        by_unit[unit].add(row)
        unit_classes[unit][classes[name]] += row.internal + row.switching + row.leakage

    def unit_key(unit):
        match = re.match(r"(.*)\[(\d+)\](.*)", unit)
        return (unit.startswith("("), match.group(1) if match else unit, int(match.group(2)) if match else 0)

    unit_order = sorted(by_unit, key=unit_key)

    # THRESHOLD VOLTAGE
    by_vt = collections.defaultdict(Power)
    by_vt_slow = collections.defaultdict(Power)
    for name, row in rows.items():
        if classes[name] in ("taps and fill", "register-file macros"):
            continue
        vt = VT_NAMES[STANDARD_CELL.search(row.cell).group(1)]
        by_vt[vt].add(row)
        by_vt_slow[vt].add(slow[name])
    slow_macros = Power()
    for name in macros:
        slow_macros.add(slow[name])

    # CLOCK NETWORK
    clk_gates = clock_trees["clk"][1]
    flops = {name for name, cls in classes.items() if cls == "flip-flops"}
    flop_sinks = {}
    for root, (_, _, sinks, _) in clock_trees.items():
        for (name, pin), gate in sinks.items():
            if name in flops:
                if name in flop_sinks:
                    raise InputError(f"flip-flop {name} is clocked from two trees")
                flop_sinks[name] = (root, gate)
    if set(flop_sinks) != flops:
        raise InputError(f"{len(flops - set(flop_sinks))} flip-flops have no clock from clk or pclk")
    if set(clock_pin) != flops:
        raise InputError(f"{args.typical}: the clock-pin figures cover {len(clock_pin)} cells, the flip-flops "
                         f"are {len(flops)}")
    clock_parts = collections.OrderedDict()

    def tree_part(name, gate):
        place = "behind a gate" if gate else "free or above the gates"
        if name.startswith("clkload"):
            return f"dummy loads, {place}"
        if name.startswith("delaybuf_"):
            return f"delay buffers, {place}"
        return f"buffers, {place}"

    for root, (tree, gates, _, _) in clock_trees.items():
        for name in sorted(tree, key=lambda name: tree_part(name, tree[name])):
            clock_parts.setdefault(f"{root}: {tree_part(name, tree[name])}", Power()).add(rows[name])
        for name in sorted(gates):
            clock_parts.setdefault(f"{root}: clock gates", Power()).add(rows[name])
    clock_pins_power = {root: Power() for root in clock_trees}
    for name in flops:
        root = flop_sinks[name][0]
        clock_pins_power[root].cells += 1
        clock_pins_power[root].internal += clock_pin[name]
    typical_flops = Power()
    signoff_flops = Power()
    for name in flops:
        typical_flops.add(typical[name])
        signoff_flops.add(rows[name])
    # The free branch's delay chain: delaybuf_* cells in series from the clk port, or from the root buffer
    # (clkroot*) that the port drives.
    root_net = "clk"
    root_loads = [load for load, _ in graph.loads.get(root_net, [])]
    if len(root_loads) == 1 and root_loads[0].startswith("clkroot"):
        root_net = graph.output_nets(root_loads[0])[0]
    free_branch = []
    net = root_net
    while True:
        chain_loads = [load for load, _ in graph.loads.get(net, []) if load.startswith("delaybuf_")]
        if len(chain_loads) != 1 or (free_branch and len(graph.loads.get(net, [])) != 1):
            break
        free_branch.append(chain_loads[0])
        net = graph.output_nets(chain_loads[0])[0]
    if not free_branch:
        raise InputError(f"{args.netlist}: no delay buffer chain starts at the clock port clk or its root buffer")
    branch_tree, branch_gates, branch_sinks, _ = trace_clock_tree(graph, graph.output_nets(free_branch[-1])[0])
    branch_flops = [name for (name, _), gate in branch_sinks.items() if name in flops and gate is None]
    branch_cells = Power()
    for name in branch_tree:
        branch_cells.add(rows[name])
    branch_dummies = sum(1 for name in branch_tree if name.startswith("clkload"))
    branch_pins = sum(clock_pin[name] for name in branch_flops)
    other_delay = Power()
    other_delay_free = 0
    for name in tree_cells:
        if name.startswith("delaybuf_") and name not in free_branch:
            other_delay.add(rows[name])
            _, _, sinks, _ = trace_clock_tree(graph, graph.output_nets(name)[0])
            other_delay_free += sum(1 for gate in sinks.values() if gate is None)

    # CLOCK GATING
    # A gate's opening rate is its output's toggle rate over its own clock input's; a register behind it is
    # clocked at the output's rate over the clock port's, which differs only where a gate sits behind another.
    gate_rates = {}
    gate_opening = {}
    nested = 0
    for root, (_, gates, _, _) in clock_trees.items():
        for gate, upstream in gates.items():
            clock_in = rates.get(f"{gate}.CLK")
            gated = rates.get(f"{gate}.GCLK")
            if clock_in is None or gated is None:
                raise InputError(f"{args.activity}: no toggle rate for the pins CLK and GCLK of {gate}")
            gate_opening[gate] = gated[0] / clock_in[0]
            gate_rates[gate] = gated[0] / rates[root][0]
            nested += upstream is not None
    gated_flops = collections.defaultdict(list)
    for name, (root, gate) in flop_sinks.items():
        gated_flops[gate].append(name)
    weighted = {"clk": 0.0, "pclk": 0.0}
    own_rate = {"clk": 0.0, "pclk": 0.0}
    changes = {}
    for name, (root, gate) in flop_sinks.items():
        weighted[root] += gate_rates[gate] if gate else 1.0
        pin_rate = rates.get(f"{name}.CLK")
        if pin_rate is None:
            raise InputError(f"{args.activity}: no toggle rate for {name}.CLK")
        own_rate[root] += pin_rate[0] / rates[root][0]
        # new values taken per cycle
        outputs = liberty[rows[name].cell].outputs
        output_rate = rates.get(f"{name}.{next(iter(outputs))}") if len(outputs) == 1 else None
        if output_rate is None:
            raise InputError(f"{args.activity}: no toggle rate for the output of {name}")
        changes[name] = output_rate[0] / (rates[root][0] / 2)

    def pattern(name):
        return re.sub(r"\[\d+\]", "[*]", name)

    def gate_key(gate):
        unit = unit_of_name(gate) or "gbu (top level)"
        kind = gate[len(unit) + 1:] if gate.startswith(unit + ".") else gate
        return pattern(unit), pattern(re.sub(r"\.u_icg$", "", kind))

    gating_rows = collections.OrderedDict()
    for gate in sorted(gate_rates, key=unit_key):
        entry = gating_rows.setdefault(gate_key(gate), {"gates": 0, "flops": 0, "macros": 0, "rates": [],
                                                        "weighted": 0.0, "changes": 0.0})
        entry["gates"] += 1
        entry["flops"] += len(gated_flops.get(gate, []))
        entry["changes"] += sum(changes[name] for name in gated_flops.get(gate, []))
        entry["rates"].append(gate_opening[gate])
        entry["weighted"] += gate_rates[gate] * len(gated_flops.get(gate, []))
    macro_pins = {}
    for root, (_, _, sinks, _) in clock_trees.items():
        for (name, pin), gate in sinks.items():
            if name in macros:
                macro_pins[(name, pin)] = gate
                if gate is not None:
                    gating_rows[gate_key(gate)]["macros"] += 1
    free_flops = collections.Counter()
    free_changes = collections.Counter()
    for name in gated_flops.get(None, []):
        unit = unit_of_name(name) or "gbu (top level)"
        free_flops[(flop_sinks[name][0], pattern(unit))] += 1
        free_changes[(flop_sinks[name][0], pattern(unit))] += changes[name]

    # ADDED CELLS
    synthesis_cells = set(synthesis.cells)
    final_cells = set(netlist.cells)
    base_cells = set(base_netlist.cells)
    added = collections.defaultdict(Power)
    added_names = collections.defaultdict(set)
    for name in sorted(final_cells - synthesis_cells):
        cause = "ECO" if name not in base_cells else added_cause(name, netlist.cells[name])
        if cause is None:
            raise InputError(f"{args.netlist}: cell {name} ({netlist.cells[name]}) is not in the synthesis netlist "
                             f"and its name gives no known cause")
        added[cause].add(rows[name])
        added_names[cause].add(name)
    eco_hold = sum(1 for name in added_names["ECO"] if name.startswith("hold_load_"))
    removed = synthesis_cells - final_cells
    removed_kinds = collections.Counter()
    for name in removed:
        cell = liberty.get(synthesis.cells[name])
        removed_kinds["buffers and inverters" if cell is not None and cell.buffer_or_inverter else "other"] += 1
    physical = collections.defaultdict(Power)
    for name, row in rows.items():
        if PHYSICAL.match(row.cell) and not row.cell.startswith(("TIEHI", "TIELO")):
            physical["taps" if row.cell.startswith("TAPCELL") else "fillers and decaps"].add(row)

    # RECORD
    std_base = cell_power
    lines = []
    out = lines.append
    title = f"Power breakdown of {args.run} on the workload"
    out(title)
    out("=" * len(title))
    out("")
    run = args.run
    out(f"The figures below come from {run}'s sign-off: its power check's figures, its table of "
        f"the power of every cell at the typical corner (TT) on the workload's toggle rates, those toggle rates, "
        f"and the final netlist. This file is written by ``scripts/power_table.py`` (``make power-table``), which "
        f"fails on a missing input, a line it cannot read or a figure that is not there. Two openroad sessions of "
        f"``flow/report_power.tcl`` on the same layout and toggle rates add the flip-flops' clock-pin power at TT "
        f"and the power of every cell at the slow corner (SS).")
    out("")
    tuples, aggregation_cycles = run_log["aggregation"]
    out(f"The toggle rates are those of the whole workload run, {run_log['run'][0]:,} cycles of ``clk`` "
        f"({figures['workload_ns']:,.0f} ns): reset, the register files' init sweep, the sampling pass, the "
        f"aggregation pass ({tuples:,} tuples in {aggregation_cycles:,} cycles), flush and drain. They cannot be "
        f"split by pass, so every rate and power below is the whole run's average, not the aggregation pass's. "
        f"Glitches are left out, since the toggle rates come from a simulation without cell delays.")
    out("")

    out("Sign-off's figures")
    out("------------------")
    out("")
    out(f"The power check's figures, as ``report.json`` names them (``{power_check['items'][1]['text']}``):")
    out("")
    figure_rows = []
    for name, value in figures.items():
        unit = "ns" if name.endswith("_ns") else ("nJ" if name.endswith("_nj") else "mW")
        figure_rows.append([f"``{name}``", f"{value:,.3f} {unit}"])
    out(list_table(["Figure", "Value"], figure_rows))
    out("")
    out(f"Internal, switching and leakage power sum to {mw(sum(sums.values()))} mW, the power of every cell in the "
        f"table, the 22 register files' Liberty power ({mw(macro_power.total)} mW) among them. The total adds the "
        f"register files' specification power on top ({specification_macro_mw:.3f} mW, "
        f"{specification_macro_mw / macro_power.cells:.2f} mW each), and "
        f"``macro_power_mw`` is the two together. The standard cells draw {mw(std_base)} mW, which is also "
        f"the sum of the clock, sequential and combinational figures ({groups_sum:.3f} mW). Every share below is "
        f"a share of these {mw(std_base)} mW, so a 10% cut of the standard-cell power is "
        f"{std_base * MILLI * 0.1:.2f} mW. The register files' Liberty power splits into "
        f"{mw(macro_power.internal)} mW internal, {mw(macro_power.switching)} mW switching and "
        f"{mw(macro_power.leakage)} mW leakage.")
    out("")

    out("By cell class")
    out("-------------")
    out("")
    out("Flip-flops and clock gates are found by their Liberty cells. The clock tree is every buffer and inverter "
        "reached from ``clk`` or ``pclk`` through buffers, inverters and clock gates. Hold buffers and repair "
        "buffers are the flow's cells named by the step that added them (below), outside the clock tree. "
        "Combinational logic is the rest: synthesis cells, resized or not.")
    out("")
    class_order = [cls for cls in CLASSES if cls not in ("register-file macros",)]
    out(list_table(["Class"] + POWER_HEADER, power_rows(by_class, class_order, std_base)))
    out("")
    clock_group = by_class["clock tree"].total + by_class["clock gates"].total
    other_group = cell_power - clock_group - by_class["flip-flops"].total
    out(f"The register files are left out above ({macro_power.cells} cells, {mw(macro_power.total)} mW of Liberty "
        f"power). The clock tree and the gates ({mw(clock_group)} mW) are what sign-off counts as clock power "
        f"({figures['clock_power_mw']:.3f} mW), the flip-flops ({mw(by_class['flip-flops'].total)} mW) its "
        f"sequential power ({figures['sequential_power_mw']:.3f} mW), and the other standard cells "
        f"({mw(other_group)} mW) its combinational power ({figures['combinational_power_mw']:.3f} mW).")
    out("")

    out("By unit")
    out("-------")
    out("")
    out(f"A cell whose name carries a unit's instance belongs to that unit ({unit_basis['name']:,} cells). A "
        f"synthesis cell whose output net in the synthesis netlist carries a unit's name belongs to that unit "
        f"({unit_basis['net']:,} cells). Every other cell is given to the unit that it drives through cells of no "
        f"unit ({unit_basis['loads']:,} cells), or to the row of several units where it drives more than one. "
        f"The lanes and the combine stage hold no registers, so their logic shows under the unit whose names its "
        f"nets carry, or that it drives. The clock tree's upper levels are in the row of several units.")
    out("")
    unit_rows = power_rows(by_unit, unit_order, std_base)
    for row in unit_rows[:-1]:
        classes_here = unit_classes[row[0]]
        main = max(classes_here, key=classes_here.get)
        row.append(f"{main} {share(classes_here[main], sum(classes_here.values()))}")
    unit_rows[-1].append("")
    out(list_table(["Unit"] + POWER_HEADER + ["Largest class"], unit_rows))
    out("")

    out("By threshold voltage")
    out("--------------------")
    out("")
    out("Standard cells by the suffix of their name (``_L``, ``_SL``, ``_R``), at TT, with the leakage of the "
        "same cells at SS from the slow session:")
    out("")
    vt_rows = power_rows(by_vt, ["LVT", "SLVT", "RVT"], std_base)
    leak_tt = sum(group.leakage for group in by_vt.values())
    leak_ss = sum(group.leakage for group in by_vt_slow.values())
    for row in vt_rows:
        key = row[0]
        if key == "total":
            row += [mw(leak_ss), "100.0%"]
        else:
            row += [mw(by_vt_slow[key].leakage), share(by_vt_slow[key].leakage, leak_ss)]
    out(list_table(["Vt"] + POWER_HEADER + ["Leakage at SS (mW)", "Share of SS leakage"], vt_rows))
    out("")

    out("Clock network")
    out("-------------")
    out("")
    parts = list(clock_parts.items())
    network = Power()
    rows_clock = []
    for key, group in parts:
        rows_clock.append([key, f"{group.cells:,}", mw(group.internal), mw(group.switching), mw(group.leakage),
                           mw(group.total), share(group.total, std_base)])
        network.cells += group.cells
        network.internal += group.internal
        network.switching += group.switching
        network.leakage += group.leakage
    for root, group in clock_pins_power.items():
        rows_clock.append([f"{root}: flip-flop clock pins (internal)", f"{group.cells:,}", mw(group.internal), "",
                           "", mw(group.internal), share(group.internal, std_base)])
        network.internal += group.internal
    rows_clock.append(["total", f"{network.cells:,} cells", mw(network.internal), mw(network.switching),
                       mw(network.leakage), mw(network.total), share(network.total, std_base)])
    out("The tree's cells and gates from sign-off's table, and the flip-flops' clock pins from the typical "
        "session. A tree cell's switching power is that of the net it drives, the register clock pins' load among "
        "them.")
    out("")
    out(list_table(["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
                   rows_clock))
    out("")
    clock_pin_total = sum(group.internal for group in clock_pins_power.values())
    out(f"The clock pins are separated in the typical session: with every other pin of each flip-flop held still "
        f"at its duty, what is left of its internal power is its clock pin's. They draw "
        f"{mw(clock_pin_total)} mW of the flip-flops' {mw(typical_flops.internal)} mW of internal power "
        f"({share(clock_pin_total, typical_flops.internal)}). With every pin toggling, the session gives the "
        f"flip-flops {mw(typical_flops.total)} mW, against {mw(signoff_flops.total)} mW in sign-off's table.")
    out("")
    branch = Power()
    for name in free_branch:
        branch.add(rows[name])
    gates_below = f"{len(branch_gates)} clock gates" if branch_gates else "no clock gate"
    free_below = f"{other_delay_free} register clock pins" if other_delay_free else "no register clock pin"
    chain_start = "port ``clk``" if root_net == "clk" else "root buffer at the port ``clk``"
    out(f"The {len(free_branch)} delay buffers ``{free_branch[0]}`` to ``{free_branch[-1]}`` run in one chain from "
        f"the {chain_start} to the free branch ``clk_regs``, which clocks {len(branch_flops):,} flip-flops and "
        f"{gates_below}. Together they draw {mw(branch.total)} mW ({mw(branch.internal)} "
        f"internal, {mw(branch.switching)} switching, {mw(branch.leakage)} leakage), "
        f"{share(branch.total, std_base)} of the standard-cell power. The other {other_delay.cells} delay buffers "
        f"sit in the tree above the clock gates, with {free_below} below them outside a "
        f"gate, and draw {mw(other_delay.total)} mW.")
    out("")
    out(f"The free branch below the chain is {branch_cells.cells - branch_dummies} buffers and inverters and "
        f"{branch_dummies} dummy loads, which draw {mw(branch_cells.total)} mW, and its flip-flops' clock pins draw "
        f"{mw(branch_pins)} mW more: {mw(branch_cells.total + branch_pins)} mW, "
        f"{share(branch_cells.total + branch_pins, std_base)} of the standard-cell power, for "
        f"{share(len(branch_flops), len(flops))} of the flip-flops.")
    out("")
    out(list_table(["Buffer", "Cell", "Internal (uW)", "Switching (uW)", "Leakage (uW)", "Total (uW)"],
                   [[f"``{name}``", rows[name].cell, f"{rows[name].internal * 1e6:.2f}",
                     f"{rows[name].switching * 1e6:.2f}", f"{rows[name].leakage * 1e6:.2f}",
                     f"{(rows[name].internal + rows[name].switching + rows[name].leakage) * 1e6:.2f}"]
                    for name in free_branch]))
    out("")
    out("Clock gating")
    out("------------")
    out("")
    clk_flops = [name for name, (root, _) in flop_sinks.items() if root == "clk"]
    pclk_flops = [name for name, (root, _) in flop_sinks.items() if root == "pclk"]
    clk_gated = [name for name in clk_flops if flop_sinks[name][1]]
    scan_flops = [name for name in flops if rows[name].cell.startswith("SDF")]
    scan_gated = [name for name in scan_flops if flop_sinks[name][1]]
    total_changes = sum(changes[name] for name in clk_flops)
    out(f"The netlist has {len(flops):,} flip-flops ({len(scan_flops):,} scan flip-flops and "
        f"{len(flops) - len(scan_flops)} reset synchronizer flip-flops): {len(clk_flops):,} on ``clk`` and "
        f"{len(pclk_flops):,} on ``pclk``. Traced from each gate's output through the tree, "
        f"{len(clk_gated):,} flip-flops sit behind one of the {len(gate_rates)} clock gates: "
        f"{share(len(clk_gated), len(clk_flops))} of those on ``clk`` and {share(len(scan_gated), len(scan_flops))} "
        f"of the scan flip-flops. So do {sum(1 for gate in macro_pins.values() if gate):,} of the "
        f"{len(macro_pins)} register-file clock pins. "
        f"{'No gate sits behind another.' if not nested else f'{nested} gates sit behind another gate.'}")
    out("")
    out(f"A gate's opening rate is the toggle rate of its output over that of its clock input. Weighted by "
        f"flip-flops, the flip-flops on ``clk`` are clocked in {share(weighted['clk'], len(clk_flops))} of the "
        f"cycles (from each flip-flop's own clock pin: {share(own_rate['clk'], len(clk_flops))}), as many as "
        f"{weighted['clk']:,.0f} flip-flops clocked in every cycle. The gated ones alone are clocked in "
        f"{share(weighted['clk'] - (len(clk_flops) - len(clk_gated)), len(clk_gated))} of the cycles, and the "
        f"{len(clk_flops) - len(clk_gated):,} on free branches in every cycle.")
    out("")
    out(f"In the table, flip-flops clocked is the number of flip-flops times the rate at which they are clocked, "
        f"and flip-flops changing is the sum of the rates at which their outputs toggle, each toggle being a "
        f"cycle in which a flip-flop took a new value. On ``clk`` that is {total_changes:,.0f} flip-flops a cycle "
        f"against {weighted['clk']:,.0f} clocked, so {share(total_changes, weighted['clk'])} of the clock edges "
        f"that reach a flip-flop load a new value.")
    out("")
    gating_table = []
    for (unit, kind), entry in gating_rows.items():
        flop_rate = entry["weighted"] / entry["flops"] if entry["flops"] else None
        gating_table.append([f"``{unit}``", f"``{kind}``", str(entry["gates"]), f"{entry['flops']:,}",
                             str(entry["macros"]), f"{min(entry['rates']):.3f} to {max(entry['rates']):.3f}",
                             "" if flop_rate is None else f"{flop_rate * entry['flops']:,.0f}",
                             "" if flop_rate is None else f"{entry['changes']:,.0f}"])
    for (root, unit), count in sorted(free_flops.items(), key=lambda item: (item[0][0] != "clk", -item[1])):
        gating_table.append([f"``{unit}``", f"none (``{root}``)", "", f"{count:,}", "", "1", f"{count:,}",
                             f"{free_changes[(root, unit)]:,.0f}"])
    gating_table.append(["total on ``clk``", "", str(len(clk_gates)), f"{len(clk_flops):,}",
                         str(len(macro_pins)), "", f"{weighted['clk']:,.0f}", f"{total_changes:,.0f}"])
    out(list_table(["Unit", "Gate", "Gates", "Flip-flops", "Register-file clock pins", "Opening rate",
                    "Flip-flops clocked, average", "Flip-flops changing, average"], gating_table))
    out("")

    out("Cells added by the flow")
    out("-----------------------")
    out("")
    std_final = sum(1 for name in netlist.cells if name not in macros)
    std_synthesis = sum(1 for name in synthesis.cells if not synthesis.cells[name].startswith("fakeregfile"))
    taps = physical["taps"]
    out(f"Synthesis gave {len(synthesis.cells):,} cells ({std_synthesis:,} standard cells and "
        f"{len(synthesis.cells) - std_synthesis} register files); the final netlist holds {len(netlist.cells):,} "
        f"({std_final:,} standard cells). The flow removed {len(removed):,} synthesis cells "
        f"({removed_kinds['buffers and inverters']:,} buffers and inverters, at the start of global placement) "
        f"and added {len(final_cells - synthesis_cells):,}. The layout's count of "
        f"{std_final + taps.cells:,} standard cells includes {taps.cells:,} tap and edge cells, which draw no "
        f"power. Causes come from the names that the flow's steps give their cells (the ECO's cells are those "
        f"that the base flow's final netlist does not hold, {eco_hold} load-pin hold buffers among them):")
    out("")
    added_rows = []
    added_total = Power()
    for cause in ADDED_CAUSES:
        group = added.get(cause)
        if group is None:
            continue
        added_rows.append([cause, ADDED_CAUSES[cause][0], f"{group.cells:,}", mw(group.internal),
                           mw(group.switching), mw(group.leakage), mw(group.total), share(group.total, std_base)])
        added_total.cells += group.cells
        added_total.internal += group.internal
        added_total.switching += group.switching
        added_total.leakage += group.leakage
    added_rows.append(["total", "", f"{added_total.cells:,}", mw(added_total.internal), mw(added_total.switching),
                       mw(added_total.leakage), mw(added_total.total), share(added_total.total, std_base)])
    out(list_table(["Cause", "Names"] + POWER_HEADER, added_rows))
    out("")
    out(list_table(["Cause", "Added by"], [[cause, ADDED_CAUSES[cause][1]] for cause in ADDED_CAUSES
                                           if cause in added]))
    out("")

    out("Leakage")
    out("-------")
    out("")
    slow_cells = Power()
    for name, row in slow.items():
        if classes[name] not in ("taps and fill", "register-file macros"):
            slow_cells.add(row)
    out(f"At TT the standard cells leak {mw(leak_tt)} mW ({share(leak_tt, std_base)} of their power) and the "
        f"register files {mw(macro_power.leakage)} mW. SLVT cells, "
        f"{share(by_vt['SLVT'].cells, sum(group.cells for group in by_vt.values()))} of the standard cells, give "
        f"{share(by_vt['SLVT'].leakage, leak_tt)} of the standard cells' leakage. "
        f"The slow session (SS Liberty at 0.63 V and 100 C, the same parasitics and toggle rates) gives the "
        f"standard cells {mw(leak_ss)} mW of leakage, {share(by_vt_slow['SLVT'].leakage, leak_ss)} of it SLVT, "
        f"and {mw(slow_cells.total)} mW in all ({mw(slow_cells.internal)} internal, {mw(slow_cells.switching)} "
        f"switching). The register files have only a typical Liberty view, which the slow session reads too, so "
        f"their {mw(slow_macros.leakage)} mW of leakage there is the typical figure, not an SS one.")
    out("")

    out("What was not measured")
    out("---------------------")
    out("")
    out("- Glitch power: the toggle rates come from a simulation without cell delays.")
    out("- The aggregation pass alone: the toggle rates are the whole bench run's.")
    out("- The register files' power at SS, for which there is no Liberty view.")
    out("- Wire power apart from the cells: a cell's switching power is that of the net it drives.")
    out("")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
