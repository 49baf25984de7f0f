#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views against the port budgets of the limits file."""
import argparse
import fnmatch
import gzip
import re
import sys
import tomllib

SIDES = [
    ("west", ("dsc_", "dma_", "pay_")),
    ("east", ("out_",)),
    ("north", ("fil_",)),
    ("south", ("rng_",)),
    ("scan", ("scan_",)),
]
CLOCKS = {"clk", "rng_clk"}
RESETS = {"rst_n", "rng_rst_n"}

# Ports without an arc by design
UNTIMED = {"scan_en": "held constant by case analysis in each mode",
           "pay_tlast": "not read, the slice counts the bytes itself"}
UNTIMED.update({f"pay_tkeep[{bit}]": "not read, the slice counts the bytes itself" for bit in range(16)})
UNTIMED.update({f"dsc_data[{bit}]": "must-be-zero field, not read" for bit in range(125, 128)})
UNTIMED.update({f"dma_data[{bit}]": "tied to zero" for bit in range(73, 96)})

CHECKS = ("setup", "hold", "late", "early")


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name):
        return self.attributes.get(name, [None])[0]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    found, position = [], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if not (token[0].isspace() or token.startswith("/*") or token == "\\\n"):
            found.append(token[1:-1] if token[0] == '"' else token)
    return found


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        words = tokens(stream.read(), path)
    stack, index = [Group("file", [])], 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            index += 1
        elif word == ";":
            index += 1
        elif following == ":" and index + 2 < len(words):
            # One word a value, since some kits leave out the semicolon
            stack[-1].attributes.setdefault(word, []).append(words[index + 2])
            index += 3
        elif following == "(":
            end = words.index(")", index)
            args = [arg for arg in words[index + 2:end] if arg != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(args)
                index = end + 1
        else:
            raise ValueError(f"{path}: unexpected '{word}' before '{following}'")
    if len(stack) != 1 or not stack[0].groups:
        raise ValueError(f"{path}: unbalanced braces or no library")
    return stack[0].groups[0]


def numbers(text, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise ValueError(f"{where}: unparsed value '{text[:60]}'") from None


class Table:
    """Lookup table with linear interpolation, and extrapolation beyond its ends as timers do."""

    def __init__(self, group, templates, where):
        name = group.args[0] if group.args else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise ValueError(f"{where}: unknown table template {name}")
        self.variables, self.axes = [], []
        for number in (1, 2, 3):
            variable = template.value(f"variable_{number}") if template else None
            if variable is None:
                continue
            axis = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if not axis:
                raise ValueError(f"{where}: no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(" ".join(axis[0]), where))
        if len(self.axes) > 2:
            raise ValueError(f"{where}: table of three axes")
        rows = [numbers(row, where) for row in (group.value("values") or [])]
        flat = [value for row in rows for value in row]
        expected = 1
        for axis in self.axes:
            expected *= len(axis)
        if not flat or len(flat) != expected:
            raise ValueError(f"{where}: {len(flat)} values against axes of {[len(axis) for axis in self.axes]}")
        self.flat = flat

    def at(self, point):
        def bracket(axis, x):
            if len(axis) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= x) - 1))
            return low, low + 1, (x - axis[low]) / (axis[low + 1] - axis[low])

        if not self.axes:
            return self.flat[0]
        first = bracket(self.axes[0], point[self.variables[0]])
        if len(self.axes) == 1:
            return self.flat[first[0]] + first[2] * (self.flat[first[1]] - self.flat[first[0]])
        width = len(self.axes[1])
        second = bracket(self.axes[1], point[self.variables[1]])
        near, far = ([self.flat[row * width + column] for column in second[:2]] for row in first[:2])
        near = near[0] + second[2] * (near[1] - near[0])
        far = far[0] + second[2] * (far[1] - far[0])
        return near + first[2] * (far - near)


def templates_of(library):
    return {group.args[0]: group for group in library.find("lu_table_template")}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def read_sdc(path):
    text = open(path).read()
    means = {}
    for clock, figures in re.findall(r"^#\s*(\S+): mean arrival (.*)$", text, flags=re.M):
        for value, corner in re.findall(r"([-\d.]+) ps at (\w+)", figures):
            means[(clock, corner.lower())] = float(value)
    driver = re.findall(r"^set_driving_cell -lib_cell (\S+) -pin (\S+) \[get_ports \{([^}]*)\}\]$", text, flags=re.M)
    loads = re.findall(r"^set_load ([\d.]+) \[get_ports \{([^}]*)\}\]$", text, flags=re.M)
    periods = re.findall(r"^create_clock -name (\S+) -period ([\d.]+) ", text, flags=re.M)
    delays = re.findall(r"^set_(input|output)_delay -clock (\S+) .*-(min|max) ([\d.]+) \[get_ports \{([^}]*)\}\]$",
                        text, flags=re.M)
    if not means or len(driver) != 1 or not loads or not periods or not delays:
        raise ValueError(f"{path}: expected mean arrivals, one driving cell, the loads, clocks and port delays")
    cell, pin, driven = driver[0]
    return {"means": means, "driver": (cell, pin, driven.split()),
            "loads": [(float(value), ports.split()) for value, ports in loads],
            "periods": {clock: float(value) for clock, value in periods},
            "delays": [(direction, clock, bound, float(value), ports.split())
                       for direction, clock, bound, value, ports in delays]}


def grade_problems(constraints, limits):
    """Clock periods and port delays of the constraints that differ from the limits, as when the
    SDC of one speed grade is read against the limits of another."""
    problems = []
    for mode, sdc in sorted(constraints.items()):
        for clock, period in sdc["periods"].items():
            expected = limits.clock(clock, mode)[0]
            if abs(period - expected) > 0.05:
                problems.append(f"{mode} constraints: {clock} period {period:g} ps, the limits' {expected:g} ps")
        for direction, clock, bound, value, ports in sdc["delays"]:
            period = sdc["periods"][clock]
            budgets = {limits.budget(port, mode, direction, period)[bound == "max"] for port in ports}
            if any(abs(value - budget) > 0.05 for budget in budgets):
                problems.append(f"{mode} constraints: {direction} delay -{bound} {value:g} ps on {' '.join(ports)}, "
                                f"the limits' {'/'.join(f'{budget:g}' for budget in sorted(budgets))} ps")
    return problems


class Driver:
    """The SDC's driving cell at one corner: slew and delay into a load, from an ideal input edge.
    The delay is that into the load less that into no load, which is how the timer counts a
    driving cell on a port."""

    def __init__(self, path, cell_name, pin_name):
        library = parse_liberty(path)
        templates = templates_of(library)
        cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
        pins = [pin for pin in cells[0].find("pin") if pin.args == [pin_name]] if cells else []
        arcs = pins[0].find("timing") if pins else []
        if not arcs:
            raise ValueError(f"{path}: no arc on {cell_name}/{pin_name}")
        where = f"{path} {cell_name}/{pin_name}"
        self.tables = {kind: Table(arcs[0].find(kind)[0], templates, where)
                       for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}

    def drive(self, edge, load):
        def point(capacitance):
            return {"input_net_transition": 0.0, "total_output_net_capacitance": capacitance}
        delay = self.tables[f"cell_{edge}"]
        return self.tables[f"{edge}_transition"].at(point(load)), delay.at(point(load)) - delay.at(point(0.0))


class Limits:
    def __init__(self, path):
        with open(path, "rb") as stream:
            timing = tomllib.load(stream)["timing"]
        self.clocks, self.ports = timing["clock"], timing["port"]

    def clock(self, name, mode):
        for entry in self.clocks:
            if matches(name, entry["name"]) and mode in entry.get("modes", [mode]) and "period_ns" in entry:
                hold, setup = entry["uncertainty_ns"]
                return entry["period_ns"] * 1000, hold * 1000, setup * 1000
        raise ValueError(f"no period of clock {name} in {mode}")

    def budget(self, port, mode, direction, period):
        for entry in self.ports:
            if matches(port, entry["name"]) and mode in entry.get("modes", [mode]):
                if f"{direction}_ns" in entry:
                    return [value * 1000 for value in entry[f"{direction}_ns"]]
                if f"{direction}_pct" in entry:
                    return [value * period / 100 for value in entry[f"{direction}_pct"]]
        raise ValueError(f"no {direction} budget for {port} in {mode}")


def bus_ranges(names):
    bits = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, []).append(bit)
    words = []
    for base, found in bits.items():
        if None in found:
            words.append(base)
        elif sorted(found) == list(range(min(found), max(found) + 1)):
            words.append(f"{base}[{max(found)}:{min(found)}]" if len(found) > 1 else f"{base}[{found[0]}]")
        else:
            words += [f"{base}[{bit}]" for bit in sorted(found)]
    return ", ".join(words)


def side_of(port):
    for side, prefixes in SIDES:
        if port.startswith(prefixes):
            return side
    return None


def cell_pins(library, path):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    pins = {pin.args[0]: pin for pin in cells[0].find("pin")}
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", [bus.value("direction")])
            pins[pin.args[0]] = pin
    return pins


def port_timing(path, constraints, limits, drivers, problems, notes, port_sets):
    """Worst setup, hold, latest and earliest output with their slack, by side, for one view."""
    library = parse_liberty(path)
    match = re.fullmatch(r"\w+_(func|shift)_(ss|ff)", library.args[0] if library.args else "")
    if not match:
        raise ValueError(f"{path}: library name gives no mode and corner")
    mode, corner = match.groups()
    if mode not in constraints:
        raise ValueError(f"{path}: no constraints given for {mode}")
    sdc = constraints[mode]
    templates = templates_of(library)
    pins = cell_pins(library, path)
    port_sets[path] = set(pins)

    # Operating point: the SDC's driving cell on every input and clock, and its load on every output
    driver = None
    if corner in drivers:
        library_path = drivers[corner]
        if isinstance(library_path, str):
            drivers[corner] = Driver(library_path, *sdc["driver"][:2])
        driver = drivers[corner]

    def driven(port, edge):
        if driver is None:
            return None, 0.0
        if not matches(port, sdc["driver"][2]):
            raise ValueError(f"{path}: {port} has no driving cell in the {mode} constraints")
        return driver.drive(edge, float(pins[port].value(f"{edge}_capacitance")))

    def output_load(port):
        loads = [value for value, ports in sdc["loads"] if matches(port, ports)]
        if len(loads) != 1:
            raise ValueError(f"{path}: {port} has {len(loads)} loads in the {mode} constraints")
        return loads[0] + float(pins[port].value("capacitance"))

    def look_up(table_group, point, worst, where):
        table = Table(table_group, templates, where)
        if driver is None:
            return max(table.flat) if worst == "max" else min(table.flat)
        return table.at(point)

    worst = {}
    for name, pin in sorted(pins.items()):
        where = f"{path}: {name}"
        direction = pin.value("direction")
        arcs = pin.find("timing")
        if name in CLOCKS:
            continue
        if name in UNTIMED:
            if arcs:
                problems.append(f"{where} has arcs, but is listed as without ({UNTIMED[name]})")
            elif name not in notes.setdefault(UNTIMED[name], []):
                notes[UNTIMED[name]].append(name)
            continue
        side = "reset" if name in RESETS else side_of(name)
        if side is None:
            problems.append(f"{where} fits no port group")
            continue
        if not arcs:
            problems.append(f"{where} has no timing arc")
            continue

        for arc in arcs:
            kind, clock = arc.value("timing_type"), arc.value("related_pin")
            period, hold_uncertainty, setup_uncertainty = limits.clock(clock, mode)
            if (clock, corner) not in sdc["means"]:
                raise ValueError(f"{where}: no mean arrival of {clock} at {corner} in the {mode} constraints")
            mean = sdc["means"][(clock, corner)]
            clock_slew, clock_delay = driven(clock, "rise")

            # The tables count from the clock edge at the pin, and the mean arrival from the SDC's
            # clock source ahead of the driving cell, so the clock driver's delay is added to each value
            results = []
            if direction == "input" and kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                budget = None if side == "reset" else limits.budget(name, mode, "input", period)
                for edge in ("rise", "fall"):
                    data_slew, data_delay = driven(name, edge)
                    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                    for table_group in arc.find(f"{edge}_constraint"):
                        value = look_up(table_group, point, "max", where)
                        if budget is None:
                            slack = None
                        elif check == "setup":
                            slack = (period + clock_delay - value - setup_uncertainty
                                     - (mean + budget[1] + data_delay))
                        else:
                            slack = mean + budget[0] + data_delay - (clock_delay + value) - hold_uncertainty
                        results.append((value, slack, budget[1] if budget else None))
            elif direction == "output" and kind == "rising_edge" and side != "reset":
                # The writer puts the early delays in the group with an sdf_cond
                check = "early" if arc.value("sdf_cond") is not None else "late"
                budget = limits.budget(name, mode, "output", period)
                point = {"input_net_transition": clock_slew}
                if driver is not None:
                    point["total_output_net_capacitance"] = output_load(name)
                for edge in ("rise", "fall"):
                    for table_group in arc.find(f"cell_{edge}"):
                        value = look_up(table_group, point, "min" if check == "early" else "max", where)
                        if check == "late":
                            slack = period + mean - budget[1] - setup_uncertainty - (clock_delay + value)
                        else:
                            slack = clock_delay + value - (mean - budget[0]) - hold_uncertainty
                        results.append((value, slack, budget[1]))
            else:
                problems.append(f"{where} has an unexpected {kind} arc")
                continue
            if not results:
                raise ValueError(f"{where}: {kind} arc without tables")

            held = worst.setdefault(side, {})
            if side == "reset":
                value = max(result[0] for result in results)
                if check not in held or value > held[check][0]:
                    held[check] = (value, None, None, name)
                continue
            value, slack, budget = min(results, key=lambda result: result[1])
            if check not in held or slack < held[check][1]:
                held[check] = (value, slack, budget, name)

    for side, _ in SIDES:
        held = worst.get(side, {})
        for check, direction in zip(CHECKS, ("input", "input", "output", "output")):
            members = [name for name in pins if side_of(name) == side and name not in UNTIMED
                       and name not in RESETS and pins[name].value("direction") == direction]
            if members and check not in held:
                problems.append(f"{path}: no {check} arc on the {side} {direction}s")
    return mode, corner, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="hand-off views, named DESIGN_MODE_CORNER in the library line")
    parser.add_argument("--sdc", nargs="+", required=True,
                        help="hand-off constraints of the limits' speed grade, one a mode, named ..._MODE.sdc")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--driver", action="append", default=[], metavar="CORNER=LIB",
                        help="kit Liberty with the SDC's driving cell; without it each table's worst value is taken")
    options = parser.parse_args()

    limits = Limits(options.limits)
    constraints = {re.sub(r"\.sdc$", "", path).rsplit("_", 1)[-1]: read_sdc(path) for path in options.sdc}
    drivers = dict(item.split("=", 1) for item in options.driver)
    problems, notes, views, port_sets = grade_problems(constraints, limits), {}, [], {}
    for path in options.liberty:
        views.append(port_timing(path, constraints, limits, drivers, problems, notes, port_sets))

    # Every view has the same ports
    every = set.union(*port_sets.values())
    for path, names in port_sets.items():
        if names != every:
            problems.append(f"{path} lacks ports of the other views: {bus_ranges(sorted(every - names))}")

    # FF must be faster than SS on every side
    latest = {(mode, corner, side): checks["late"][0]
              for mode, corner, worst in views for side, checks in worst.items() if "late" in checks}
    for (mode, corner, side), value in latest.items():
        if corner == "ff" and latest.get((mode, "ss", side), value + 1) <= value:
            problems.append(f"{side} outputs in {mode}: latest clock to output at FF ({value:.1f} ps) "
                            f"not below SS ({latest[(mode, 'ss', side)]:.1f} ps)")

    print("Port timing of the hand-off Liberty views, in ps")
    print(f"Budgets from {options.limits}, clock arrivals from {' '.join(options.sdc)}")
    if all(corner in drivers for _, corner, _ in views):
        print("Tables read at the SDC's driving cell on each input and clock pin and its load on each output")
    else:
        print("Tables read at their worst point, and driving cells counted as no delay (no kit Liberty given)")
    print("Slack when the outside uses exactly its budget from the SDC's mean clock arrival (M):")
    print("  input setup  = period - setup uncertainty - (M + budget + input driver) + (clock driver - setup)")
    print("  input hold   = M + minimum input delay + input driver - (clock driver + hold) - hold uncertainty")
    print("  output late  = period + M - budget - setup uncertainty - (clock driver + latest)")
    print("  output early = clock driver + earliest - (M - minimum output delay) - hold uncertainty")
    print()
    layout = "{:<6} {:<6} {:<6} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8}"
    print(layout.format("side", "mode", "corner", "budget", "setup", "slack", "hold", "slack",
                        "budget", "latest", "slack", "earliest", "slack"))
    order = {"func": 0, "shift": 1, "ss": 0, "ff": 1}
    views.sort(key=lambda view: (order[view[0]], order[view[1]]))
    for side, _ in SIDES:
        for mode, corner, worst in views:
            checks = worst.get(side, {})
            cells = [side, mode, corner.upper()]
            for pair in (CHECKS[:2], CHECKS[2:]):
                budgets = {checks[check][2] for check in pair if check in checks}
                cells.append("/".join(f"{value:g}" for value in sorted(budgets)) or "-")
                for check in pair:
                    cells += [f"{checks[check][0]:.1f}", f"{checks[check][1]:+.1f}"] if check in checks else ["-", "-"]
            print(layout.format(*cells))

    print()
    print("Worst ports")
    for side, _ in SIDES:
        for mode, corner, worst in views:
            checks = worst.get(side, {})
            print(f"  {side} {mode} {corner.upper()}: "
                  + ", ".join(f"{check} {checks[check][3]}" for check in CHECKS if check in checks))
    for mode, corner, worst in views:
        if "setup" in worst.get("reset", {}):
            value, _, _, name = worst["reset"]["setup"]
            print(f"Resets (no budget) in {mode} at {corner.upper()}: largest setup {value:.1f} at {name}")
    print("Ports without arcs")
    for reason, names in notes.items():
        print(f"  {reason}: {bus_ranges(names)}")

    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL {error}")
