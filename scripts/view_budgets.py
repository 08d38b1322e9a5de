#!/usr/bin/env python3
import re
import sys

PERIODS = {"clk": 941.0, "ring_clk": 5000.0}  # ps
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
CORNERS = ("SS", "TT", "FF")

# PORT GROUPS
# Name, ports, clock, port delay (ps) and, for outputs, the load (fF), as
# the function constraints set them. The scan ports have a nominal 100 ps.
INPUTS = [
    ("record inputs", r"s_axis_(tdata|tuser)\[\d+\]|s_axis_tvalid", "clk", 425.0),
    ("result ready", r"m_axis_tready", "clk", 470.0),
    ("ring inputs", r"ring_in_data\[\d\]|ring_in_frame", "ring_clk", 2250.0),
    ("core scan inputs", r"scan_in\[([0-9]|1[0-4])\]", "clk", 100.0),
    ("ring scan input", r"scan_in\[15\]", "ring_clk", 100.0),
]
OUTPUTS = [
    ("record ready", r"s_axis_tready", "clk", 425.0, 5.0),
    ("result outputs", r"m_axis_tdata\[\d+\]|m_axis_tvalid", "clk", 470.0, 10.0),
    ("ring outputs", r"ring_out_data\[\d\]|ring_out_frame", "ring_clk", 2250.0, 5.0),
    ("core scan outputs", r"scan_out\[([0-9]|1[0-4])\]", "clk", 100.0, 5.0),
    ("ring scan output", r"scan_out\[15\]", "ring_clk", 100.0, 5.0),
]

# Ports without arcs: the result bit that is always zero, the scan enable,
# which is held low in function, and the supplies.
UNTIMED = r"m_axis_tdata\[31\]|scan_en|VDD|VSS"

# RESETS
# Each reset pin is bounded by a max delay from the pin, to its
# synchronizers in the listed domains and to the ports whose gate it forces.
RESETS = [
    ("rst_n", 941.0, ("clk", "ring_clk"), r"s_axis_tready|m_axis_tvalid"),
    ("ring_rst_n", 5000.0, ("ring_clk",), r"ring_out_data\[\d\]|ring_out_frame"),
]


class Unparsed(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Tokens:
    def __init__(self, text):
        self.items = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise Unparsed("the file ends inside a group")
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# A simple attribute may end at the line without its ';', as OpenSTA writes
# the cell area.
def parse_statements(stream, group):
    while stream.peek() is not None:
        token = stream.next()
        if token == "}":
            return
        following = stream.next()
        if following == ":":
            group.attributes[token] = stream.next().strip('"')
            if stream.peek() == ";":
                stream.next()
        elif following == "(":
            arguments = []
            argument = stream.next()
            while argument != ")":
                if argument != ",":
                    arguments.append(argument.strip('"'))
                argument = stream.next()
            after = stream.peek()
            if after == "{":
                stream.next()
                child = Group(token, arguments)
                parse_statements(stream, child)
                group.groups.append(child)
            elif after == ";":
                stream.next()
                group.attributes[token] = arguments
            else:
                raise Unparsed(f"{token}({', '.join(arguments)}) is followed by {after!r}")
        else:
            raise Unparsed(f"{token} is followed by {following!r}")
    if group.kind != "file":
        raise Unparsed(f"{group.kind}({', '.join(group.arguments)}) is not closed")


def read_liberty(path):
    with open(path) as channel:
        root = Group("file", [])
        parse_statements(Tokens(channel.read()), root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unparsed(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise Unparsed(f"table values {text!r} are not numbers")


def table_at(table, load):
    values = numbers(",".join(table.attributes.get("values", [])))
    if not values:
        raise Unparsed(f"{table.kind} has no values")
    if len(values) == 1:
        return values[0]
    index = numbers(",".join(table.attributes.get("index_1", [])))
    if len(index) != len(values):
        raise Unparsed(f"{table.kind} has {len(values)} values over {len(index)} loads")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def load_of(pin):
    for _, pattern, _, _, load in OUTPUTS:
        if re.fullmatch(pattern, pin):
            return load
    return 0.0


# MODEL
# Arcs of one corner's model: {(pin, related, type): {table: value}}, with
# output tables taken at the port's load.
def model_arcs(library):
    for template in library.find("lu_table_template"):
        if template.attributes.get("variable_1") != "total_output_net_capacitance":
            raise Unparsed(f"template {template.arguments} is indexed by {template.attributes.get('variable_1')}")
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"library {library.arguments} holds {len(cells)} cells")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    if not pins:
        raise Unparsed("the cell has no pins")
    directions = {}
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        directions[name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {}
            for table in timing.groups:
                if table.kind in ("rise_transition", "fall_transition"):
                    continue
                tables[table.kind] = table_at(table, load_of(name))
            if not tables:
                raise Unparsed(f"{name} has a {kind} arc without tables")
            arcs[(name, related, kind)] = tables
    return directions, arcs


def budget_rows(label, directions, arcs):
    rows = []
    faults = []
    used = set()

    def arc(pin, related, kind, tables):
        key = (pin, related, kind)
        if key not in arcs:
            faults.append(f"{label} {pin}: no {kind} arc from {related or 'the pin'}")
            return None
        used.add(key)
        values = [arcs[key][table] for table in tables if table in arcs[key]]
        if not values:
            faults.append(f"{label} {pin}: {kind} arc without {' or '.join(tables)}")
            return None
        return max(values)

    insertion = {}
    for clock in PERIODS:
        insertion[clock] = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            for table in ("cell_rise", "cell_fall"):
                value = arc(clock, "", kind, (table,))
                insertion[clock][(kind, table)] = value
    if faults:
        return insertion, rows, faults

    def check(group, check_name, values, offset, budget):
        if not values:
            faults.append(f"{label} {group}: no port found")
            return
        value, pin = max(values)
        rows.append((group, label, check_name, pin, value, value + offset, budget))

    for group, pattern, clock, delay in INPUTS:
        ports = [pin for pin, direction in directions.items()
                 if direction == "input" and re.fullmatch(pattern, pin) and not re.fullmatch(UNTIMED, pin)]
        latest = insertion[clock][("max_clock_tree_path", "cell_rise")]
        earliest = insertion[clock][("min_clock_tree_path", "cell_rise")]
        setups = []
        holds = []
        for pin in ports:
            setup = arc(pin, clock, "setup_rising", ("rise_constraint", "fall_constraint"))
            hold = arc(pin, clock, "hold_rising", ("rise_constraint", "fall_constraint"))
            if setup is not None:
                setups.append((setup, pin))
            if hold is not None:
                holds.append((hold, pin))
        check(group, "setup", setups, latest, PERIODS[clock] - delay - SETUP_UNCERTAINTY)
        check(group, "hold", holds, HOLD_UNCERTAINTY, earliest)

    for group, pattern, clock, delay, load in OUTPUTS:
        ports = [pin for pin, direction in directions.items()
                 if direction == "output" and re.fullmatch(pattern, pin) and not re.fullmatch(UNTIMED, pin)]
        earliest = insertion[clock][("min_clock_tree_path", "cell_rise")]
        delays = []
        for pin in ports:
            value = arc(pin, clock, "rising_edge", ("cell_rise", "cell_fall"))
            if value is not None:
                delays.append((value, pin))
        check(group, "clock-to-output", delays, -earliest, PERIODS[clock] - delay - SETUP_UNCERTAINTY)

    for reset, bound, clocks, gated in RESETS:
        for clock in clocks:
            latest = insertion[clock][("max_clock_tree_path", "cell_rise")]
            value = arc(reset, clock, "setup_rising", ("rise_constraint", "fall_constraint"))
            if value is not None:
                check(f"{reset} recovery", f"setup {clock}", [(value, reset)], latest, bound - SETUP_UNCERTAINTY)
        for group, pattern, clock, delay, load in OUTPUTS:
            ports = [pin for pin in directions if re.fullmatch(pattern, pin) and re.fullmatch(gated, pin)]
            delays = []
            for pin in ports:
                value = arc(pin, reset, "combinational", ("cell_rise", "cell_fall"))
                if value is not None:
                    delays.append((value, pin))
            if ports:
                check(f"{reset} to {group}", "delay", delays, 0.0, bound - delay - SETUP_UNCERTAINTY)

    grouped = [pattern for _, pattern, *_ in INPUTS + OUTPUTS] + [reset for reset, *_ in RESETS] + list(PERIODS) + [UNTIMED]
    for pin in directions:
        if not any(re.fullmatch(pattern, pin) for pattern in grouped):
            faults.append(f"{label} {pin}: port in no group")
    for key in sorted(set(arcs) - used):
        faults.append(f"{label} {key[0]}: unexpected {key[2]} arc from {key[1] or 'the pin'}")
    return insertion, rows, faults


def main():
    if len(sys.argv) < 3:
        print("usage: view_budgets.py REPORT LIB...", file=sys.stderr)
        return 1
    report_path, lib_paths = sys.argv[1], sys.argv[2:]
    lines = []
    faults = []
    corners = {}

    for lib_path in lib_paths:
        try:
            library = read_liberty(lib_path)
            label = library.arguments[0].rsplit("_", 1)[-1]
            if label not in CORNERS:
                raise Unparsed(f"library {library.arguments[0]} names no corner of {', '.join(CORNERS)}")
            if label in corners:
                raise Unparsed(f"corner {label} is given twice")
            directions, arcs = model_arcs(library)
            corners[label] = (lib_path, directions, budget_rows(label, directions, arcs))
        except (OSError, Unparsed, IndexError, AttributeError, ValueError, ZeroDivisionError) as error:
            faults.append(f"{lib_path}: unparsed: {error}")
    for label in CORNERS:
        if label not in corners:
            faults.append(f"corner {label}: no model given")

    port_sets = {label: set(directions) for label, (_, directions, _) in corners.items()}
    for label, ports in port_sets.items():
        for pin in sorted(set().union(*port_sets.values()) - ports):
            others = [other for other in CORNERS if pin in port_sets.get(other, ())]
            faults.append(f"{label} {pin}: missing, present at {' and '.join(others)}")

    lines.append("Port budgets of the timing models, written by scripts/view_budgets.py from")
    lines.append("  " + ", ".join(lib_paths))
    lines.append("")
    lines.append("The port delays count from the mean clock arrival at the registers, and the models count from")
    lines.append("the clock pin. The rising insertion delay is therefore added back, the latest for setup at the")
    lines.append("inputs and the earliest for hold and for clock-to-output, so that a neighbour clocked anywhere")
    lines.append("between the two still meets the budget:")
    lines.append("  input setup      setup + latest insertion <= period - input delay - 30 ps")
    lines.append("  input hold       hold + 8 ps <= earliest insertion")
    lines.append("  output           clock-to-output at the load - earliest insertion <= period - output delay - 30 ps")
    lines.append("  reset recovery   setup + latest insertion <= the pin's bound - 30 ps")
    lines.append("  reset to port    delay at the load <= the pin's bound - output delay - 30 ps")
    lines.append("For example, a 425 ps input delay on the 941 ps cycle leaves 516 ps inside the block, 486 ps")
    lines.append("after the setup uncertainty. Output tables are read at the constraint load (10 fF for the")
    lines.append("results, 5 fF elsewhere). m_axis_tdata[31] (always zero), scan_en (held low in function), VDD and")
    lines.append("VSS have no arcs.")
    lines.append("")
    lines.append(f"{'clock insertion (ps)':<22}{'corner':<8}{'min rise':>10}{'max rise':>10}{'min fall':>10}{'max fall':>10}")
    for label in CORNERS:
        if label not in corners:
            continue
        insertion = corners[label][2][0]
        for clock in PERIODS:
            values = [insertion.get(clock, {}).get((kind, table)) for table in ("cell_rise", "cell_fall")
                      for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            text = "".join(f"{value:>10.1f}" if value is not None else f"{'missing':>10}" for value in values)
            lines.append(f"{clock:<22}{label:<8}{text}")
    lines.append("")
    lines.append(f"{'group':<28}{'corner':<8}{'check':<17}{'worst port':<20}{'model':>9}{'counted':>9}"
                 f"{'budget':>9}{'margin':>9}  verdict")
    for label in CORNERS:
        if label not in corners:
            continue
        _, rows, corner_faults = corners[label][2]
        faults.extend(corner_faults)
        for group, corner, check_name, pin, value, counted, budget in rows:
            margin = budget - counted
            verdict = "pass" if margin >= 0 else "FAIL"
            if margin < 0:
                faults.append(f"{corner} {group} {check_name}: {pin} counts {counted:.1f} ps against {budget:.1f} ps")
            lines.append(f"{group:<28}{corner:<8}{check_name:<17}{pin:<20}{value:>9.1f}{counted:>9.1f}"
                         f"{budget:>9.1f}{margin:>9.1f}  {verdict}")
    lines.append("")
    for fault in faults:
        lines.append(f"FAIL  {fault}")
    if faults:
        lines.append(f"VIEW BUDGETS FAIL: {len(faults)} faults")
    else:
        lines.append(f"VIEW BUDGETS PASS: {len(CORNERS)} corners, every port group within its budget")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(report_path, "w") as channel:
        channel.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
