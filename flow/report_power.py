#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys
from collections import defaultdict

try:
    import tomllib
except ModuleNotFoundError:
    print("FAIL tomllib needs python 3.11 or later")
    sys.exit(1)

SUM_TOLERANCE = 0.01

# A row's total_w must equal its three parts to within this share, or the groups could not be summed from them.
PART_TOLERANCE = 1e-6

WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)")
ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')
INSTANCES_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
UNESCAPE = re.compile(r"\\(.)")
INDEX = re.compile(r"\[\d+\]")
GROUP_ROW = re.compile(r"\s*(?P<label>\S.*?)\s{2,}(?P<cells>[0-9,]+)\s+(?P<mw>-?\d+\.\d{3})\s+(?P<share>-?\d+\.\d%)(\s.*)?")

# cells without hierarchy, by the step that added them
FLAT_KINDS = (
    ("spares", re.compile(r"spare_")),
    ("hold buffers", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|load_slew)\d+$")),
    ("repair gates", re.compile(r"remap\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
)
LOGIC_ROWS = (
    ("hold buffers", "hold buffers (hold*)"),
    ("repair buffers", "repair buffers (rebuffer*, load_slew*)"),
    ("repair gates", "repair gates (remap*)"),
    ("port buffers", "port buffers (input*, output*)"),
    ("other logic", "other logic"),
)
UNIT_COLUMNS = ("clock", "register internal", "register output", "logic", "leakage", "memory", "planned")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"unparsed number {text!r} in {where}")
    if not math.isfinite(value):
        fail(f"{where} holds {text}, not a finite number")
    return value


def open_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def count(value):
    return f"{value:,}"


def flat_kind(name):
    if "." in name:
        return None
    return next((kind for kind, rule in FLAT_KINDS if rule.match(name)), None)


# bus pattern of a register or gate, with the numbered spares taken together
def pattern(name):
    name = INDEX.sub("[]", name.split("$", 1)[0])
    return re.sub(r"\d+", "[]", name) if flat_kind(name) == "spares" else name


def unit_of(name):
    if "." in name:
        return INDEX.sub("", name.split(".", 1)[0])
    return flat_kind(name) or "top level"


# sign-off figures and power window
def read_report(path):
    try:
        with open_text(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not valid JSON ({error})")
    figures = report.get("figures")
    check = report.get("checks", {}).get("power")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"sign-off's power check in {path} is {check.get('status')}, not pass")
    windows = [WINDOW_NOTE.search(note) for note in check.get("notes", [])]
    windows = [match for match in windows if match]
    if len(windows) != 1:
        fail(f"{path} gives {len(windows)} activity windows in the power check's notes, not 1")
    return report, figures, [number(text, f"{path} power window") for text in windows[0].groups()]


def figure(figures, key, path):
    value = figures.get(key)
    if key not in figures:
        fail(f"{path} has no figure {key}")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} figure {key} is {value!r}, not a number")
    return float(value)


def read_planned(path):
    try:
        with open_text(path) as handle:
            limits = tomllib.loads(handle.read())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} is not valid TOML ({error})")
    planned = limits.get("power", {}).get("macro_mw")
    if not isinstance(planned, dict) or not planned:
        fail(f"{path} has no [power] macro_mw")
    for cell, value in planned.items():
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} macro_mw.{cell} is {value!r}, not a number")
    return {cell: float(value) for cell, value in planned.items()}


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != INSTANCES_HEADER:
            fail(f"unparsed line 1 of {path}: {header}")
        for index, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"unparsed line {index} of {path}: {line.rstrip()}")
            where = f"line {index} of {path}"
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > PART_TOLERANCE * abs(total) + 1e-15:
                fail(f"{where}: total_w {fields[5]} is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path} lists {fields[0]} twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path} has no instances")
    return rows


# toggles per second and share of time high, by instance.pin
# The file ends in the loop that hands these to the timer. It is counted and skipped, and nothing may follow it.
def read_activity(path):
    activity = {}
    trailer = 0
    with open_text(path) as handle:
        for index, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer:
                trailer += 1
                continue
            match = ACTIVITY_LINE.fullmatch(line)
            if match:
                where = f"line {index} of {path}"
                activity[UNESCAPE.sub(r"\1", match[1])] = (number(match[2], where), number(match[3], where))
            elif line.startswith("foreach ") and activity:
                trailer = 1
            else:
                fail(f"unparsed line {index} of {path}: {line}")
    if not activity:
        fail(f"{path} has no activity")
    if trailer and line != "}":
        fail(f"{path} does not end with the loop that follows its activity")
    return activity, trailer


# pin directions, clock pins and the kind of each cell
LIBERTY_GROUP = re.compile(r'\s*(cell|pin|bus|ff|latch)\s*\(\s*"?([^")]*)"?\s*\)')
LIBERTY_ATTRIBUTE = re.compile(r"\s*(direction|clock|function|clock_gating_integrated_cell|clock_gate_enable_pin"
                               r'|clock_gate_test_pin)\s*:\s*"?([^";]*)"?\s*;')
LIBERTY_WORDS = ("cell", "pin", "bus", "ff", "latch", "direction", "clock", "function")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                if not any(word in line for word in LIBERTY_WORDS):
                    continue
                match = LIBERTY_GROUP.match(line)
                if match:
                    group, name = match[1], match[2].strip()
                    if group == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "kind": "logic"})
                        pin = None
                    elif cell is not None and group in ("pin", "bus"):
                        pin = cell["pins"].setdefault(name, {})
                    elif cell is not None and cell["kind"] == "logic":
                        cell["kind"] = "register"
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if not match or cell is None:
                    continue
                if match[1] == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                elif pin is not None:
                    pin[match[1]] = match[2].strip()
    if not cells:
        fail(f"no Liberty cells in {' '.join(paths)}")

    for cell in cells.values():
        pins = cell["pins"]
        cell["outputs"] = [name for name, pin in pins.items() if pin.get("direction") in ("output", "inout")]
        cell["inputs"] = [name for name, pin in pins.items() if pin.get("direction") == "input"]
        cell["clocks"] = [name for name, pin in pins.items() if pin.get("clock") == "true"]
        cell["enable"] = [name for name, pin in pins.items() if pin.get("clock_gate_enable_pin") == "true"]
        cell["test"] = [name for name, pin in pins.items() if pin.get("clock_gate_test_pin") == "true"]
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            function = pins[cell["outputs"][0]].get("function", "").replace(" ", "")
            source = cell["inputs"][0]
            if function in (source, f"!{source}", f"(!{source})", f"!({source})"):
                cell["kind"] = "buffer"
    return cells


# ports, instances and pin nets of a flat netlist
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|([()\[\]{},.;:])|(//[^\n]*|/\*.*?\*/|\s+)|(.)", re.S)


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    statements = []
    statement = []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, value, mark, space, other = match.groups()
        if space is not None:
            continue
        if other is not None:
            fail(f"unparsed character {other!r} in {path} at offset {match.start()}")
        token = ("number", value) if value is not None else ("mark", mark) if mark is not None \
            else ("name", escaped if escaped is not None else word)
        if token == ("mark", ";") or token == ("name", "endmodule"):
            statements.append(statement + [token] if token[1] == "endmodule" else statement)
            statement = []
        else:
            statement.append(token)
    if statement:
        fail(f"{path} ends inside a statement")

    ports = {}
    instances = {}
    modules = 0
    for statement in statements:
        head = statement[0] if statement else ("mark", "")
        where = f"{path} at {' '.join(text for _, text in statement[:4])}"
        if head == ("name", "module"):
            modules += 1
        elif head == ("name", "endmodule") and len(statement) == 1:
            continue
        elif head[1] in ("input", "output", "inout"):
            for bit in declared(statement[1:], where):
                ports[bit] = head[1]
        elif head == ("name", "wire"):
            declared(statement[1:], where)
        elif head[0] == "name" and head[1] not in ("assign", "reg", "parameter", "supply0", "supply1"):
            cell, name, pins = instance(statement, where)
            if name in instances:
                fail(f"{path} holds instance {name} twice")
            instances[name] = (cell, pins)
        else:
            fail(f"unparsed statement in {where}")
    if modules != 1:
        fail(f"{path} holds {modules} modules, not one flat module")
    return ports, instances


def declared(items, where):
    bits = []
    low = high = None
    if items[:1] == [("mark", "[")]:
        if len(items) < 5 or items[2] != ("mark", ":") or items[4] != ("mark", "]"):
            fail(f"unparsed range in {where}")
        low, high = sorted((int(items[1][1]), int(items[3][1])))
        items = items[5:]
    for position, (kind, text) in enumerate(items):
        if position % 2 and (kind, text) != ("mark", ","):
            fail(f"unparsed declaration in {where}")
        if position % 2 == 0 and kind != "name":
            fail(f"unparsed declaration in {where}")
        if position % 2 == 0:
            bits += [text] if low is None else [f"{text}[{bit}]" for bit in range(low, high + 1)]
    return bits


def instance(statement, where):
    if len(statement) < 4 or statement[1][0] != "name" or statement[2] != ("mark", "(") \
            or statement[-1] != ("mark", ")"):
        fail(f"unparsed instance in {where}")
    body = statement[3:-1]
    pins = []
    position = 0
    while position < len(body):
        if body[position] == ("mark", ","):
            position += 1
            continue
        if body[position] != ("mark", ".") or body[position + 1][0] != "name" or body[position + 2] != ("mark", "("):
            fail(f"unparsed pin connection in {where}")
        end = position + 3
        depth = 1
        while depth:
            if end >= len(body):
                fail(f"unbalanced pin connection in {where}")
            depth += {("mark", "("): 1, ("mark", ")"): -1}.get(body[end], 0)
            end += 1
        pins += [(body[position + 1][1], net) for net in nets_of(body[position + 3:end - 1], where)]
        position = end
    return statement[0][1], statement[1][1], pins


def nets_of(items, where):
    nets = []
    position = 0
    while position < len(items):
        kind, text = items[position]
        if kind == "name" and items[position + 1:position + 2] == [("mark", "[")]:
            select = items[position + 2:position + 4]
            if len(select) != 2 or select[0][0] != "number" or select[1] != ("mark", "]"):
                fail(f"unparsed bit select in {where}")
            nets.append(f"{text}[{select[0][1]}]")
            position += 4
        elif kind == "name":
            nets.append(text)
            position += 1
        elif kind == "number" or text in ("{", "}", ","):
            position += 1
        else:
            fail(f"unparsed net expression in {where}")
    return nets


# net drivers and clock sources
class Design:
    def __init__(self, ports, instances, cells, memories):
        self.instances = instances
        self.cells = cells
        self.memories = memories
        self.drivers = {port: ("port", port) for port, direction in ports.items() if direction != "output"}
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            if library is None:
                fail(f"no Liberty cell {cell} for instance {name}")
            for pin, net in pins:
                if pin not in library["pins"]:
                    fail(f"instance {name} connects pin {pin}, which Liberty cell {cell} lacks")
                if pin in library["outputs"]:
                    if net in self.drivers:
                        fail(f"net {net} has two drivers, {self.drivers[net][1]} and {name}")
                    self.drivers[net] = ("instance", name)
        self.network = set()
        self.logic_drivers = set()
        self.sources = {}

    def kind(self, name):
        cell = self.instances[name][0]
        return "memory" if cell in self.memories else self.cells[cell]["kind"]

    def nets(self, name, pin):
        return [net for connected, net in self.instances[name][1] if connected == pin]

    def input_net(self, name, pins):
        nets = self.nets(name, pins[0]) if pins else []
        return nets[0] if nets else None

    # nearest clock gate and root port of a clock net, marking the buffers, inverters and gates passed
    def source(self, net):
        chain = []
        while net is not None and net not in self.sources:
            chain.append(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                found = (None, driver[1] if driver else "undriven")
                break
            name = driver[1]
            kind = self.kind(name)
            cell = self.cells[self.instances[name][0]]
            if kind == "gate":
                self.network.add(name)
                clock = self.input_net(name, cell["clocks"])
                found = (name, self.source(clock)[1] if clock else "undriven")
                break
            if kind != "buffer":
                self.logic_drivers.add(name)
                found = (None, "logic")
                break
            self.network.add(name)
            net = self.input_net(name, cell["inputs"])
        else:
            found = self.sources[net] if net is not None else (None, "undriven")
        for visited in chain:
            self.sources[visited] = found
        return found


def read_baseline(path):
    rows = {}
    in_table = False
    with open_text(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.split()[:1] == ["group"]:
                in_table = True
            elif in_table and not line.strip():
                break
            elif in_table:
                match = GROUP_ROW.fullmatch(line)
                if not match:
                    fail(f"unparsed group row in {path}: {line}")
                rows[match["label"]] = number(match["mw"], path)
    if not rows:
        fail(f"{path} has no group table")
    return rows


def build(arguments, lines):
    folder = arguments.signoff
    if not os.path.isdir(folder):
        fail(f"no sign-off folder {folder}")
    report_path = os.path.join(folder, "report.json")
    report, figures, window = read_report(report_path)
    power_mw = figure(figures, "power_mw", report_path)
    period_ns = figure(figures, f"period_{arguments.clock}_ns", report_path)
    if abs(period_ns * 1000 - arguments.period_ps) > 0.5:
        fail(f"{report_path} ran {arguments.clock} at {period_ns:g} ns, grade {arguments.grade} is "
             f"{arguments.period_ps / 1000:g} ns")
    planned = read_planned(arguments.limits)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    activity, trailer = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    baseline = read_baseline(arguments.baseline) if arguments.baseline else None
    cells = read_liberty(arguments.libs)
    memory_cells = read_liberty(arguments.memory_libs)
    cells.update(memory_cells)
    netlist_path = os.path.join(folder, "layout", "final.v")
    ports, instances = read_netlist(netlist_path)

    # power table against the netlist
    physical = set()
    for name, (cell, *_) in rows.items():
        if name not in instances and cell in cells:
            fail(f"{name} ({cell}) of instances.tsv is not in {netlist_path}")
        if name not in instances:
            physical.add(name)
        elif instances[name][0] != cell:
            fail(f"{name} is a {cell} in instances.tsv and a {instances[name][0]} in {netlist_path}")
    missing = [name for name in instances if name not in rows]
    if missing:
        fail(f"{count(len(missing))} instances of {netlist_path} are not in instances.tsv, {missing[0]} first")
    for name, (cell, _) in instances.items():
        if cell in memory_cells and cell not in planned:
            fail(f"memory {name} ({cell}) has no planned power in {arguments.limits}")

    # clock pins of registers, gates and memories back to their gate and root
    design = Design(ports, instances, cells, set(memory_cells))
    sinks = defaultdict(list)
    for name, (cell, _) in instances.items():
        kind = design.kind(name)
        if kind in ("register", "gate", "memory"):
            for pin in cells[cell]["clocks"]:
                sinks[kind] += [(name, design.source(net)) for net in design.nets(name, pin)]
    gates = {name for name in instances if design.kind(name) == "gate"}
    tree = {name for name in design.network if name not in gates}
    registers = [name for name in instances if design.kind(name) == "register"]

    # groups and units
    groups = defaultdict(float)
    group_cells = defaultdict(int)
    units = defaultdict(lambda: dict.fromkeys(UNIT_COLUMNS, 0.0))
    unit_cells = defaultdict(int)
    memory_count = defaultdict(int)
    for name, (cell, internal, switching, leakage) in rows.items():
        if name in physical:
            kind = "physical"
            unit = "fill, decap, tap"
        else:
            kind = design.kind(name)
            unit = "clock tree" if name in tree else unit_of(name)
        unit_cells[unit] += 1
        values = units[unit]
        if kind == "physical":
            groups["physical"] += internal + switching + leakage
            values["logic"] += internal + switching
            values["leakage"] += leakage
            continue
        if kind == "memory":
            memory_count[cell] += 1
            groups["memory"] += internal + switching + leakage
            groups["planned"] += planned[cell] / 1000
            values["memory"] += internal + switching + leakage
            values["planned"] += planned[cell] / 1000
            continue
        groups["leakage"] += leakage
        group_cells["leakage"] += 1
        values["leakage"] += leakage
        if name in design.network:
            row = "tree internal" if name in tree else "gate internal"
            groups[row] += internal
            groups["clock wire"] += switching
            group_cells[row] += 1
            values["clock"] += internal + switching
        elif kind == "register":
            groups["register internal"] += internal
            groups["register output"] += switching
            values["register internal"] += internal
            values["register output"] += switching
        else:
            row = flat_kind(name) if flat_kind(name) in dict(LOGIC_ROWS) else "other logic"
            groups[row] += internal + switching
            group_cells[row] += 1
            values["logic"] += internal + switching

    clock_w = groups["tree internal"] + groups["gate internal"] + groups["clock wire"]
    logic_w = sum(groups[row] for row, _ in LOGIC_ROWS)
    memories = sum(memory_count.values())
    standard_w = clock_w + groups["register internal"] + groups["register output"] + logic_w + groups["leakage"] \
        + groups["physical"]
    total_mw = (standard_w + groups["memory"] + groups["planned"]) * 1000
    difference = (total_mw - power_mw) / power_mw

    # header
    lines.append(f"Power of {arguments.grade} from sign-off run {report.get('name', '?')} in {os.path.abspath(folder)}.")
    lines.append(f"power_mw {power_mw:.3f} at the TT corner, activity counted from {window[0]:g} to {window[1]:g} ns "
                 f"of the run's {window[2]:g} ns, {(window[1] - window[0]) / period_ns:,.0f} cycles of "
                 f"{arguments.clock} at {1000 / period_ns:g} MHz.")
    lines.append(f"Read report.json, power/instances.tsv ({count(len(rows))} instances), activity/activity.tcl "
                 f"({count(len(activity))} pins and the {trailer} lines of the loop that applies them), "
                 f"layout/final.v ({count(len(instances))} instances), {len(arguments.libs) + len(arguments.memory_libs)} "
                 f"Liberty files for pin directions, clock pins and cell kinds, and the memories' planned power in "
                 f"{arguments.limits}.")
    lines.append("The clock network is found in the netlist by connectivity. From every clock pin "
                 f"({count(len(sinks['register']))} of registers, {count(len(sinks['gate']))} of clock gates and "
                 f"{count(len(sinks['memory']))} of memories) the walk goes back through buffers, inverters and clock "
                 "gates to a port, and each cell passed belongs to the network: "
                 f"{count(len(tree))} buffers and inverters and {count(len(design.network & gates))} of "
                 f"{count(len(gates))} clock gates.")
    named = {name for name in instances if name.startswith("clkbuf_")}
    lines.append(f"Of the {count(len(named))} cells named clkbuf_*, {count(len(named - tree))} reach no clock pin, "
                 f"and {count(len(tree - named))} tree cells have other names.")
    roots = defaultdict(int)
    for found in sinks.values():
        for _, (_, root) in found:
            roots[root] += 1
    lines.append("Clock pins by root: " + ", ".join(f"{root} {count(pins)}" for root, pins in sorted(roots.items())) + ".")
    if design.logic_drivers:
        lines.append(f"Clock pins are driven by {count(len(design.logic_drivers))} cells other than buffers, inverters "
                     f"and gates, such as {', '.join(sorted(design.logic_drivers)[:5])}.")
    lines.append("The clock wire is the switching power of the nets that the network drives, which sign-off charges "
                 "to the driving cell.")
    lines.append(f"Registers are the {count(len(registers))} cells with a flip-flop or latch in Liberty. Their "
                 "internal power includes the energy of every edge at their clock pin.")
    lines.append(f"Leakage is that of every standard cell in the netlist, and the memories' leakage stays in their "
                 f"Liberty row. The {count(len(physical))} fill, decap, tap and edge cells are in instances.tsv only, "
                 "and their row holds all of their power.")
    lines.append("Memories: " + ", ".join(f"{memory_count[cell]} {cell} at {planned[cell]:g} mW planned"
                                          for cell in sorted(memory_count)) + ".")
    lines.append("")

    # group table
    table = [
        ("clock network", len(design.network), clock_w),
        ("  tree buffers and inverters, internal", group_cells["tree internal"], groups["tree internal"]),
        ("  clock gates, internal", group_cells["gate internal"], groups["gate internal"]),
        ("  clock wire, switching", len(design.network), groups["clock wire"]),
        ("register internal power", len(registers), groups["register internal"]),
        ("register output switching", len(registers), groups["register output"]),
        ("combinational cells", sum(group_cells[row] for row, _ in LOGIC_ROWS), logic_w),
    ]
    table += [(f"  {label}", group_cells[row], groups[row]) for row, label in LOGIC_ROWS]
    table += [
        ("leakage of standard cells", group_cells["leakage"], groups["leakage"]),
        ("fill, decap, tap and edge cells", len(physical), groups["physical"]),
        ("memories, Liberty", memories, groups["memory"]),
        ("memories, planned", memories, groups["planned"]),
        ("total", len(rows), total_mw / 1000),
        ("standard cells", len(rows) - memories, standard_w),
    ]
    heading = f"{'group':<44}{'cells':>8}{'mW':>10}{'share':>8}"
    lines.append(heading + (f"{'base mW':>10}{'change':>9}" if baseline else ""))
    for label, cells_in_row, watts in table:
        row = f"{label:<44}{count(cells_in_row):>8}{watts * 1000:>10.3f}{watts * 1000 / power_mw:>8.1%}"
        if baseline:
            base = baseline.get(label.strip())
            if base is None:
                fail(f"{arguments.baseline} has no group row {label.strip()}")
            row += f"{base:>10.3f}" + (f"{(watts * 1000 - base) / base:>+9.1%}" if base else f"{'-':>9}")
        lines.append(row)
    lines.append("")
    lines.append(f"Standard cells (every cell but the memories, with their wires and the clock tree): "
                 f"{standard_w * 1000:.3f} mW, {standard_w * 1000 / power_mw:.1%} of power_mw.")
    if baseline:
        base = baseline["standard cells"]
        lines.append(f"Standard cells against {arguments.baseline}: {standard_w * 1000:.3f} mW for {base:.3f} mW, "
                     f"{(standard_w * 1000 - base) / base:+.1%}.")
    lines.append(f"The groups add to {total_mw:.3f} mW against power_mw {power_mw:.3f} mW, {difference:+.2%}.")
    lines.append("")

    # unit table
    lines.append(f"{'unit':<20}{'cells':>8}{'clock':>8}{'reg int':>9}{'reg out':>9}{'logic':>8}{'leak':>8}"
                 f"{'memory':>9}{'planned':>9}{'total mW':>10}{'share':>8}")
    totals = {unit: sum(values.values()) for unit, values in units.items()}
    for unit in sorted(units, key=lambda unit: (-totals[unit], unit)):
        values = [units[unit][column] * 1000 for column in UNIT_COLUMNS]
        lines.append(f"{unit:<20}{count(unit_cells[unit]):>8}{values[0]:>8.3f}{values[1]:>9.3f}{values[2]:>9.3f}"
                     f"{values[3]:>8.3f}{values[4]:>8.3f}{values[5]:>9.3f}{values[6]:>9.3f}"
                     f"{totals[unit] * 1000:>10.3f}{totals[unit] * 1000 / power_mw:>8.1%}")
    unit_mw = sum(totals.values()) * 1000
    lines.append(f"{'sum':<20}{count(sum(unit_cells.values())):>8}{'':>60}{unit_mw:>10.3f}{unit_mw / power_mw:>8.1%}")
    lines.append("A unit is the first level of the instance name. Cells without one are taken by the step that added "
                 "them, and the tree's buffers and inverters form the clock tree row. The clock column holds the "
                 "unit's clock gates.")
    lines.append("")

    # clock gates
    behind = defaultdict(list)
    for name, (gate, _) in sinks["register"]:
        if gate is not None:
            behind[gate].append(name)
    nested = sum(1 for _, (gate, _) in sinks["gate"] if gate is not None)
    gated_memories = sum(1 for _, (gate, _) in sinks["memory"] if gate is not None)
    gate_patterns = defaultdict(lambda: {"gates": 0, "registers": 0, "buses": defaultdict(int), "enable": [],
                                         "test": [], "gate": 0.0, "behind": 0.0})
    for gate in sorted(gates):
        cell = instances[gate][0]
        entry = gate_patterns[pattern(gate)]
        entry["gates"] += 1
        entry["gate"] += rows[gate][1] + rows[gate][2]
        for register in behind[gate]:
            entry["registers"] += 1
            entry["buses"][pattern(register)] += 1
            entry["behind"] += rows[register][1]
        for role in ("enable", "test"):
            if len(cells[cell][role]) != 1:
                fail(f"Liberty cell {cell} has {len(cells[cell][role])} clock gate {role} pins, not 1")
            pin = f"{gate}.{cells[cell][role][0]}"
            if pin not in activity:
                fail(f"activity.tcl has no activity for {pin}")
            entry[role].append(activity[pin][1])
    lines.append(f"Clock gates: {count(len(gates))} gates with {count(sum(map(len, behind.values())))} registers "
                 f"behind them. {count(nested)} gates and {count(gated_memories)} memory clock pins are behind a gate.")
    lines.append("Duty is the share of the window in which the pin is high. A gate passes the clock while ENA or SE "
                 "is high.")
    lines.append(f"{'gate pattern':<46}{'gates':>7}{'registers':>10}{'ENA mean':>9}{'min':>7}{'max':>7}{'SE max':>8}"
                 f"{'gate mW':>9}{'reg int mW':>11}")
    ordered = sorted(gate_patterns.items(), key=lambda item: (-(item[1]["gate"] + item[1]["behind"]), item[0]))
    for name, entry in ordered[:arguments.list or None]:
        enable = entry["enable"]
        lines.append(f"{name:<46}{count(entry['gates']):>7}{count(entry['registers']):>10}"
                     f"{sum(enable) / len(enable):>9.4f}{min(enable):>7.4f}{max(enable):>7.4f}{max(entry['test']):>8.4f}"
                     f"{entry['gate'] * 1000:>9.3f}{entry['behind'] * 1000:>11.3f}")
        buses = sorted(entry["buses"].items(), key=lambda item: (-item[1], item[0]))
        if buses:
            lines.append("    behind: " + ", ".join(f"{bus} {count(number_of)}" for bus, number_of in buses))
    if arguments.list and len(ordered) > arguments.list:
        lines.append(f"{len(ordered) - arguments.list} more gate patterns in the full report")
    lines.append("")

    # free-running registers
    frequency = {arguments.clock: 1e6 / arguments.period_ps}
    free = defaultdict(lambda: {"registers": 0, "internal": 0.0, "hold": [], "roots": set(), "mapped": set()})
    for name, (gate, root) in sinks["register"]:
        if gate is not None:
            continue
        entry = free[pattern(name)]
        entry["registers"] += 1
        entry["internal"] += rows[name][1]
        entry["roots"].add(root)
        entry["mapped"].add(name.split("$_", 1)[1].rstrip("_") if "$_" in name else "-")
        if root not in frequency and root not in ("logic", "undriven"):
            frequency[root] = 1000 / figure(figures, f"period_{root}_ns", report_path)
        outputs = [f"{name}.{pin}" for pin in cells[instances[name][0]]["outputs"] if design.nets(name, pin)]
        for pin in outputs:
            if pin not in activity:
                fail(f"activity.tcl has no activity for {pin}")
        if outputs and root in frequency:
            entry["hold"].append(1 - max(activity[pin][0] for pin in outputs) / (frequency[root] * 1e6))
    lines.append(f"Free-running registers: {count(sum(entry['registers'] for entry in free.values()))} behind no "
                 f"gate with {sum(entry['internal'] for entry in free.values()) * 1000:.3f} mW internal power, in "
                 f"{count(len(free))} bus patterns.")
    lines.append("Hold is the share of cycles in which the output holds, 1 - (toggles per second of Q or QN / clock "
                 "frequency), given as mean and least over the bus, with "
                 + " and ".join(f"{root} at {mhz:g} MHz" for root, mhz in sorted(frequency.items())) + ".")
    lines.append("The synthesis column gives the register kind from the name, where E marks a register with an enable.")
    lines.append(f"{'register pattern':<52}{'clock':>8}{'registers':>10}{'int mW':>9}{'hold':>7}{'min':>7}  synthesis")
    ordered = sorted(free.items(), key=lambda item: (-item[1]["internal"], item[0]))
    for name, entry in ordered[:arguments.list or None]:
        hold = entry["hold"]
        mean, least = (f"{sum(hold) / len(hold):.3f}", f"{min(hold):.3f}") if hold else ("-", "-")
        unread = entry["registers"] - len(hold)
        lines.append(f"{name:<52}{'/'.join(sorted(entry['roots'])):>8}{count(entry['registers']):>10}"
                     f"{entry['internal'] * 1000:>9.3f}{mean:>7}{least:>7}  {'/'.join(sorted(entry['mapped']))}"
                     + (f" ({unread} without a connected output or clock root)" if unread else ""))
    if arguments.list and len(ordered) > arguments.list:
        lines.append(f"{len(ordered) - arguments.list} more register patterns in the full report")
    lines.append("")

    if abs(difference) > SUM_TOLERANCE:
        fail(f"groups add to {total_mw:.3f} mW, sign-off power_mw is {power_mw:.3f} mW, {difference:+.2%} off "
             f"(limit {SUM_TOLERANCE:.0%})")
    lines.append(f"power breakdown {arguments.grade}: pass, the groups add to power_mw within {abs(difference):.2%}")


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, unit and clock gate")
    parser.add_argument("--signoff", required=True, help="sign-off folder of one level")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period-ps", required=True, type=float, help="the grade's period of --clock")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--libs", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--memory-libs", nargs="+", required=True, help="memory Liberty files")
    parser.add_argument("--baseline", default="", help="an earlier report or excerpt with the group table")
    parser.add_argument("--list", type=int, default=0, help="rows of each pattern list, 0 for all")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    try:
        build(arguments, lines)
        status = 0
    except Failure as failure:
        lines.append(f"FAIL {failure}")
        status = 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
