import argparse
import os
import sys

KINDS = ("new", "cut", "tapped", "tie")
CORNERS = (("SS", "setup"), ("FF", "hold"))
SIDES = ("before", "after")

# A worst path read in its own session must give its endpoint's slack to within this much.
PATH_AGREEMENT_PS = 0.05

# Coupling figures that differ by less than this are taken as equal.
COUPLING_EPSILON_FF = 0.001

SHOWN_FAILURES = 20


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if value == value and abs(value) != float("inf") else None


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read().splitlines()


# change list: one net a line, "<kind> <name>", names as in the layout's DEF or Verilog
def read_change_list(path):
    nets = {}
    for index, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in KINDS:
            fail(f"unparsed line {index} of {path}: {line}")
        kind, name = fields
        name = name.replace("\\", "")
        if nets.get(name, kind) != kind:
            fail(f"{path} lists net {name} as both {nets[name]} and {kind}")
        nets[name] = kind
    return nets


def check_header(path, fields, layout, mode, corner, check, period):
    expected = ["layout", layout, "mode", mode, "corner", corner, "check", check, "period", period]
    if fields != expected:
        fail(f"{path} begins with {' '.join(fields)}, not {' '.join(expected)}")


def split_file(path, layout, mode, corner, check, period):
    lines = read_lines(path)
    if not lines:
        fail(f"{path} is empty")
    check_header(path, lines[0].split("\t"), layout, mode, corner, check, period)
    last = lines[-1].split("\t")
    if len(last) != 2 or last[0] != "end" or not last[1].isdigit():
        fail(f"{path} stops before its end line")
    return [line.split("\t") for line in lines[1:-1]], int(last[1])


# endpoint slacks and the pins of each change net in one layout, mode and corner
def read_ends(path, layout, mode, corner, check, period, change_nets):
    rows, count = split_file(path, layout, mode, corner, check, period)
    slacks = {}
    pins = {}
    references = {}
    for fields in rows:
        if fields[0] == "endpoint" and len(fields) == 3:
            value = None if fields[2] == "none" else number(fields[2])
            if fields[2] != "none" and value is None:
                fail(f"unparsed line in {path}: {' '.join(fields)}")
            if fields[1] in slacks:
                fail(f"{path} gives endpoint {fields[1]} twice")
            slacks[fields[1]] = value
        elif fields[0] == "reference" and len(fields) == 6 and None not in [number(field) for field in fields[3:]]:
            references[fields[1]] = (fields[2], [number(field) for field in fields[3:]])
        elif fields[0] == "net" and len(fields) == 3 and fields[2] == "absent":
            pins[fields[1]] = None
        elif fields[0] == "net" and len(fields) >= 3 and fields[2] == "present":
            pins[fields[1]] = fields[3:]
        else:
            fail(f"unparsed line in {path}: {' '.join(fields)}")
    if count != len(slacks):
        fail(f"{path} ends on a count of {count} endpoints, not the {len(slacks)} that it gives")
    if set(pins) != set(change_nets):
        fail(f"{path} does not give the pins of exactly the nets of the change list")
    if set(references) != {"clk", "cfg_clk"}:
        fail(f"{path} does not give the reference registers of clk and cfg_clk")
    return slacks, pins, references


# worst path to each traced endpoint and through the points of each change net
def read_paths(path, layout, mode, corner, check, period):
    rows, count = split_file(path, layout, mode, corner, check, period)
    paths = {}
    throughs = {}
    for fields in rows:
        if fields[0] == "path" and len(fields) == 3 and fields[2] in ("absent", "none"):
            paths[fields[1]] = None
        elif fields[0] == "path" and len(fields) >= 5 and number(fields[2]) is not None and fields[4].isdigit():
            data = int(fields[4])
            if len(fields) < 5 + data:
                fail(f"unparsed line in {path}: {' '.join(fields)}")
            paths[fields[1]] = {"slack": number(fields[2]), "start": fields[3], "nets": fields[5:5 + data],
                                "sides": fields[5 + data:]}
        elif fields[0] == "through" and len(fields) == 3 and fields[2] == "absent":
            throughs[fields[1]] = None
        elif fields[0] == "through" and len(fields) == 4 and fields[2] == "none" and fields[3].isdigit():
            throughs[fields[1]] = {"slack": None, "points": int(fields[3])}
        elif fields[0] == "through" and len(fields) == 6 and number(fields[2]) is not None and fields[3].isdigit():
            throughs[fields[1]] = {"slack": number(fields[2]), "points": int(fields[3]), "start": fields[4],
                                   "end": fields[5]}
        else:
            fail(f"unparsed line in {path}: {' '.join(fields)}")
    if count != len(paths) + len(throughs):
        fail(f"{path} ends on a count of {count}, not the {len(paths) + len(throughs)} results that it gives")
    return paths, throughs


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


class Comparison:
    def __init__(self, options):
        self.options = options
        self.period = str(options.period)
        self.change_nets = read_change_list(options.list)
        self.layouts = {"before": options.before, "after": options.after}
        self.modes = options.modes.split()
        for mode in self.modes:
            if mode not in ("func", "shift", "capture"):
                fail(f"unknown mode {mode}")
        if not self.modes:
            fail("no mode given")

    def file(self, name):
        return os.path.join(self.options.dir, name)

    def ends(self, mode, corner, check):
        result = {}
        for side in SIDES:
            result[side] = read_ends(self.file(f"{side}_{mode}_{corner}.ends"), self.layouts[side], mode, corner,
                                     check, self.period, self.change_nets)
        for name in self.change_nets:
            if result["before"][1][name] is None and result["after"][1][name] is None:
                fail(f"change net {name} is in neither layout")
        return result

    # endpoints moved by more than the bound, and those timed in one layout only
    def moves(self, ends):
        before, after = ends["before"][0], ends["after"][0]
        moved = {}
        single = {}
        neither = 0
        largest = None
        for name in sorted(set(before) | set(after)):
            old, new = before.get(name), after.get(name)
            if old is None and new is None:
                neither += 1
            elif old is None or new is None:
                single[name] = "after" if old is None else "before"
            else:
                move = new - old
                if largest is None or abs(move) > abs(largest[0]):
                    largest = (move, name)
                if abs(move) > self.options.bound:
                    moved[name] = (old, new)
        return moved, single, neither, largest

    def points(self, ends, net):
        found = set()
        for side in SIDES:
            found.update(ends[side][1][net] or [])
        return sorted(found)

    def query(self):
        for mode in self.modes:
            for corner, check in CORNERS:
                ends = self.ends(mode, corner, check)
                moved, single, _, _ = self.moves(ends)
                lines = [f"trace\t{name}" for name in sorted(set(moved) | set(single))]
                for net in sorted(self.change_nets):
                    lines.append("\t".join(["through", net] + self.points(ends, net)))
                with open(self.file(f"{mode}_{corner}.query"), "w") as handle:
                    handle.write("".join(line + "\n" for line in lines))


# total capacitance of chosen nets and their coupling to the change nets, as the extractor wrote them
class Parasitics:
    def __init__(self, path, nets, change_nets):
        self.path = path
        self.totals = {}
        self.coupling = {}
        self.read(nets, change_nets)

    def read(self, nets, change_nets):
        if not os.path.isfile(self.path):
            fail(f"missing input {self.path}")
        names = {}
        connections = {}
        raw = {}
        scale = None
        net = None
        section = None
        in_map = False
        with open(self.path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head == "*C_UNIT":
                    units = {"PF": 1000.0, "FF": 1.0}
                    if len(fields) != 3 or number(fields[1]) is None or fields[2].upper() not in units:
                        fail(f"unparsed capacitance unit in {self.path}: {line.strip()}")
                    scale = number(fields[1]) * units[fields[2].upper()]
                elif head == "*NAME_MAP":
                    in_map = True
                elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    in_map = False
                elif head == "*D_NET":
                    in_map = False
                    if len(fields) != 3 or number(fields[2]) is None:
                        fail(f"unparsed net header in {self.path}: {line.strip()}")
                    net = self.name(fields[1], names)
                    section = None
                    if net in nets:
                        if scale is None:
                            fail(f"{self.path} gives no capacitance unit ahead of its nets")
                        self.totals[net] = number(fields[2]) * scale
                        raw[net] = []
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    net = None
                    section = None
                elif in_map and head.startswith("*") and len(fields) == 2:
                    names[head] = fields[1].replace("\\", "")
                elif section == "*CONN" and head in ("*P", "*I") and len(fields) >= 3:
                    connections[fields[1]] = net
                elif section == "*CAP" and net in raw and len(fields) == 4:
                    value = number(fields[3])
                    if value is None:
                        fail(f"unparsed coupling in {self.path}: {line.strip()}")
                    raw[net].append((fields[1], fields[2], value * scale))
        if scale is None:
            fail(f"{self.path} gives no capacitance unit")
        for net, entries in raw.items():
            for first, second, value in entries:
                ends = {self.node_net(first, names, connections), self.node_net(second, names, connections)}
                ends.discard(net)
                for other in ends:
                    if other in change_nets:
                        key = (net, other)
                        self.coupling[key] = self.coupling.get(key, 0.0) + value

    @staticmethod
    def name(token, names):
        return names.get(token, token.replace("\\", ""))

    # A node is a port, a pin of an instance (found in the nets' connections) or an inner node of a net.
    def node_net(self, node, names, connections):
        if node in connections:
            return connections[node]
        prefix, colon, suffix = node.rpartition(":")
        if colon and suffix.isdigit():
            return self.name(prefix, names)
        fail(f"coupling node {node} of {self.path} is on no net")


class Report:
    def __init__(self, comparison):
        self.comparison = comparison
        self.options = comparison.options
        self.lines = []
        self.summary = []
        self.table = []
        self.failures = 0
        self.parasitics = {}

    def say(self, text="", summary=False):
        self.lines.append(text)
        if summary:
            self.summary.append(text)

    # Only the first failures go to the terminal, since a wrong layout can move every endpoint.
    def fail_endpoint(self, text):
        self.failures += 1
        self.say(f"FAIL {text}", summary=self.failures <= SHOWN_FAILURES)

    def spef(self, side, corner, nets):
        key = (side, corner)
        path = os.path.join(self.comparison.layouts[side], "parasitics", f"{corner}.spef")
        known = self.parasitics.get(key)
        if known is None or not nets <= known[0]:
            wanted = nets | (known[0] if known else set())
            self.parasitics[key] = (wanted, Parasitics(path, wanted, self.comparison.change_nets))
        return self.parasitics[key][1]

    def run(self):
        comparison = self.comparison
        options = self.options
        kinds = [kind for kind in KINDS if kind in comparison.change_nets.values()]
        counted = ", ".join(f"{kind} {list(comparison.change_nets.values()).count(kind)}" for kind in kinds)
        self.say(f"slack comparison of grade {options.grade}, clk period {comparison.period} ps", summary=True)
        self.say(f"before: {comparison.layouts['before']}")
        self.say(f"after: {comparison.layouts['after']}")
        self.say(f"change nets: {len(comparison.change_nets)} in {options.list}" + (f" ({counted})" if counted else ""))
        self.say(f"An endpoint that moves by more than {options.bound:.1f} ps passes only where a change net lies on "
                 "its worst path in either layout (clocks included) or at another input of a cell on that path, "
                 "or where a net of either path is coupled to a change net by another capacitance in the two "
                 "extractions.")
        change_rows = []
        for mode in comparison.modes:
            for corner, check in CORNERS:
                change_rows += self.section(mode, corner, check)
        self.say()
        self.say("change nets: worst slack through their points (the net's pins in either layout), in ps")
        self.say(f"{'mode':<6} {'corner':<6} {'kind':<7} {'points':>6} {'before':>10} {'after':>10} {'move':>8}  net, "
                 "worst path after the change")
        for row in change_rows:
            self.say(row)
        if not change_rows:
            self.say("none")
        self.say()
        if self.failures > SHOWN_FAILURES:
            self.summary.append(f"{self.failures - SHOWN_FAILURES} more failures in {self.options.out}")
        verdict = "pass" if not self.failures else f"FAIL ({self.failures} endpoints)"
        self.say(f"slack comparison: {verdict}", summary=True)

    def section(self, mode, corner, check):
        comparison = self.comparison
        bound = self.options.bound
        ends = comparison.ends(mode, corner, check)
        moved, single, neither, largest = comparison.moves(ends)
        paths = {}
        throughs = {}
        for side in SIDES:
            paths[side], throughs[side] = read_paths(comparison.file(f"{side}_{mode}_{corner}.paths"),
                                                     comparison.layouts[side], mode, corner, check, comparison.period)
            if set(paths[side]) != set(moved) | set(single) or set(throughs[side]) != set(comparison.change_nets):
                fail(f"{side}_{mode}_{corner}.paths does not trace exactly the endpoints and nets of its query")
        both = sum(1 for name, slack in ends["before"][0].items() if slack is not None
                   and ends["after"][0].get(name) is not None)
        self.say()
        title = f"mode {mode}, {corner} corner, {check}"
        self.say(title, summary=True)
        self.say(f"  endpoints timed in both layouts {both}, in one only {len(single)}, in neither {neither}",
                 summary=True)
        if largest is None:
            fail(f"{title}: no endpoint is timed in both layouts")

        # worst paths of every moved endpoint, and how each is explained
        timed = [(name, side) for name in moved for side in SIDES] + list(single.items())
        for name, side in sorted(timed):
            path = paths[side][name]
            slack = ends[side][0][name]
            if path is None:
                fail(f"{title}: {name} has a slack but no path in the {side} layout")
            if abs(path["slack"] - slack) > PATH_AGREEMENT_PS:
                fail(f"{title}: the worst path to {name} in the {side} layout gives {path['slack']:+.3f} ps, "
                     f"its endpoint slack {slack:+.3f} ps")
        # A port's budget counts from the clock arrival at the reference register of its clock, so a port path
        # moves with that arrival, whichever register the constraints picked on each layout.
        # The timer takes the reference's early or late arrival by the check, so either may move a port path.
        shifts = {}
        references_moved = {}
        for clock in ("clk", "cfg_clk"):
            (old_pin, old_times), (new_pin, new_times) = [ends[side][2][clock] for side in SIDES]
            shifts[clock] = [new - old for old, new in zip(old_times[1:], new_times[1:])]
            references_moved[clock] = old_pin != new_pin
            self.say(f"  {clock} port reference {old_pin} at {old_times[1]:.2f} to {old_times[2]:.2f} ps, after "
                     f"{new_pin} at {new_times[1]:.2f} to {new_times[2]:.2f} ps (early {shifts[clock][0]:+.2f} ps, "
                     f"late {shifts[clock][1]:+.2f} ps)", summary=True)
        unexplained = {}
        rows = []
        for name in sorted(moved):
            old, new = moved[name]
            nets = []
            inputs = []
            for side in SIDES:
                nets += [net for net in paths[side][name]["nets"] if net not in nets]
                inputs += [net for net in paths[side][name]["sides"] if net not in inputs]
            hits = [net for net in nets if net in comparison.change_nets]
            side_hits = [net for net in inputs if net in comparison.change_nets]
            ports = [pin for side in SIDES for pin in (name, paths[side][name]["start"]) if "/" not in pin]
            clock = "cfg_clk" if any(pin.startswith("cfg_") for pin in ports) else "clk"
            # With another reference register the common clock path, and so the pessimism that the timer removes,
            # differs by launching register, so a port path may move by up to the change of either arrival.
            if references_moved[clock]:
                shift = max(abs(value) for value in shifts[clock])
                residual = max(0.0, abs(new - old) - shift)
            else:
                shift = min(shifts[clock], key=lambda value: min(abs(new - old - value), abs(new - old + value)))
                residual = min(abs(new - old - shift), abs(new - old + shift))
            if hits:
                rows.append((name, old, new, "change path", ", ".join(hits)))
            elif side_hits:
                rows.append((name, old, new, "side input", ", ".join(side_hits)))
            elif ports and residual <= bound:
                rows.append((name, old, new, "port reference",
                             f"{clock} reference {'moved' if references_moved[clock] else 'kept'}, {shift:+.2f} ps, "
                             f"{residual:.2f} ps left"))
            else:
                unexplained[name] = nets
        victims = self.victims(corner, unexplained)
        for name, nets in unexplained.items():
            old, new = moved[name]
            if victims.get(name):
                rows.append((name, old, new, "coupling victim", ", ".join(item[0] for item in victims[name])))
            else:
                rows.append((name, old, new, "FAIL", ""))
        verdicts = [row[3] for row in rows]
        self.say(f"  largest move {largest[0]:+.2f} ps at {largest[1]}; moved by more than {bound:.1f} ps: "
                 f"{len(moved)} (change paths {verdicts.count('change path')}, side inputs "
                 f"{verdicts.count('side input')}, port reference {verdicts.count('port reference')}, coupling victims "
                 f"{verdicts.count('coupling victim')}, failing "
                 f"{verdicts.count('FAIL')})", summary=True)
        listed = {}
        if rows:
            self.say(f"  {'endpoint':<58} {'before':>10} {'after':>10} {'move':>8}  verdict")
        for name, old, new, verdict, detail in sorted(rows):
            self.say(f"  {name:<58} {old:>+10.2f} {new:>+10.2f} {new - old:>+8.2f}  {verdict}"
                     + (f": {detail}" if detail else ""))
            for side in SIDES:
                path = paths[side][name]
                self.say(f"      {side}: {path['start']} -> {name}, {path['slack']:+.2f} ps, "
                         f"{len(path['nets'])} nets with the clocks")
            listed[name] = [verdict, detail, paths["before"][name]["start"], paths["after"][name]["start"],
                            " ".join(paths["before"][name]["nets"]), " ".join(paths["after"][name]["nets"])]
        for name in sorted(victims):
            if not victims[name]:
                continue
            self.say(f"  coupling of {name}, fF (total before, after; to each change net before, after):")
            for net, totals, couplings in victims[name]:
                text = ", ".join(f"{other} {old_cc:.3f}, {new_cc:.3f}" for other, old_cc, new_cc in couplings)
                self.say(f"      {net}: total {self.figure(totals[0])}, {self.figure(totals[1])}; {text}")

        # endpoints that only one layout times
        for name in sorted(single):
            side = single[name]
            instance = owner(name)
            on_change = sorted(net for net, pins in ends[side][1].items()
                               if pins and any(owner(pin) == instance for pin in pins))
            path = paths[side][name]
            where = f", worst path from {path['start']}"
            slack = ends[side][0][name]
            if on_change:
                self.say(f"  {name}: timed in the {side} layout only ({slack:+.2f} ps), change endpoint on "
                         f"{', '.join(on_change)}{where}")
                verdict = "change endpoint"
            else:
                self.fail_endpoint(f"{title}: {name} is timed in the {side} layout only ({slack:+.2f} ps) and no "
                                   f"pin of its cell is on a change net{where}")
                verdict = "FAIL"
            listed[name] = [verdict, ", ".join(on_change), path["start"] if side == "before" else "",
                            path["start"] if side == "after" else "", " ".join(path["nets"]) if side == "before" else "",
                            " ".join(path["nets"]) if side == "after" else ""]
        for name, old, new, verdict, _ in sorted(rows):
            if verdict == "FAIL":
                self.fail_endpoint(f"{title}: {name} moved by {new - old:+.2f} ps with no changed net on its path")

        # every endpoint of either layout for the table
        for name in sorted(set(ends["before"][0]) | set(ends["after"][0])):
            old, new = ends["before"][0].get(name), ends["after"][0].get(name)
            figures = ["none" if value is None else f"{value:.3f}" for value in (old, new)]
            move = "" if None in (old, new) else f"{new - old:.3f}"
            rest = listed.get(name, ["untimed" if old is None and new is None else "within bound", "", "", "", "", ""])
            self.table.append([mode, corner, check, name] + figures + [move] + rest)

        # the change's own paths
        change_rows = []
        for net in sorted(comparison.change_nets):
            figures = []
            for side in SIDES:
                result = throughs[side][net]
                figures.append(None if result is None else result["slack"])
            after = throughs["after"][net]
            points = len(comparison.points(ends, net))
            move = f"{figures[1] - figures[0]:+8.2f}" if None not in figures else f"{'':>8}"
            shown = [f"{value:+10.2f}" if value is not None else f"{'none':>10}" for value in figures]
            route = f"{after['start']} -> {after['end']}" if after and after["slack"] is not None else "no timed path"
            change_rows.append(f"{mode:<6} {corner:<6} {comparison.change_nets[net]:<7} {points:>6} {shown[0]} "
                               f"{shown[1]} {move}  {net}, {route}")
        return change_rows

    @staticmethod
    def figure(value):
        return "none" if value is None else f"{value:.3f}"

    # nets of each unexplained path with another coupling to a change net in the two extractions
    def victims(self, corner, unexplained):
        if not unexplained or not self.comparison.change_nets:
            return {name: [] for name in unexplained}
        nets = set()
        for names in unexplained.values():
            nets.update(names)
        extractions = {side: self.spef(side, corner, nets) for side in SIDES}
        result = {}
        for name, path_nets in unexplained.items():
            found = []
            for net in path_nets:
                couplings = []
                for other in sorted(self.comparison.change_nets):
                    old = extractions["before"].coupling.get((net, other), 0.0)
                    new = extractions["after"].coupling.get((net, other), 0.0)
                    if (old or new) and abs(new - old) >= COUPLING_EPSILON_FF:
                        couplings.append((other, old, new))
                if couplings:
                    totals = (extractions["before"].totals.get(net), extractions["after"].totals.get(net))
                    found.append((net, totals, couplings))
            result[name] = found
        return result

    def write(self):
        with open(self.options.out, "w") as handle:
            handle.write("".join(line + "\n" for line in self.lines))
        header = ["mode", "corner", "check", "endpoint", "before_ps", "after_ps", "move_ps", "verdict", "nets",
                  "start_before", "start_after", "path_nets_before", "path_nets_after"]
        with open(self.options.table, "w") as handle:
            for row in [header] + self.table:
                handle.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("nets", "query", "report"))
    parser.add_argument("--list", required=True)
    parser.add_argument("--dir")
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--modes", default="func")
    parser.add_argument("--period", type=int)
    parser.add_argument("--bound", type=float, default=1.0)
    parser.add_argument("--grade", default="")
    parser.add_argument("--out")
    parser.add_argument("--table")
    options = parser.parse_args()
    try:
        if options.step == "nets":
            names = sorted(read_change_list(options.list))
            with open(options.out, "w") as handle:
                handle.write("".join(name + "\n" for name in names))
            return 0
        for option in ("dir", "before", "after", "period"):
            if getattr(options, option) is None:
                fail(f"no --{option} given")
        comparison = Comparison(options)
        if options.step == "query":
            comparison.query()
            return 0
        if options.out is None or options.table is None:
            fail("no --out or --table given")
        report = Report(comparison)
        try:
            report.run()
        except Failure as failure:
            report.say(f"FAIL {failure}", summary=True)
            report.say("slack comparison: FAIL (cannot compare)", summary=True)
            report.write()
            print("\n".join(report.summary))
            return 1
        report.write()
        print("\n".join(report.summary))
        return 1 if report.failures else 0
    except Failure as failure:
        print(f"FAIL {failure}")
        print("slack comparison: FAIL (cannot compare)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
