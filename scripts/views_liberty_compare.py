"""Bank Liberty view against the routed bank's flat port figures at one corner."""
import argparse
import re
import sys
from bisect import bisect_left

TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            try:
                end = tokens.index(")", position)
            except ValueError:
                raise ValueError(f"{path}: the Liberty ends inside {token}(...)") from None
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise ValueError(f"{path}: cannot read the Liberty at '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(loads, delays, load):
    if len(loads) == 1:
        return delays[0]
    index = min(max(bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[index - 1], loads[index]
    return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)


# Liberty figures by (kind, port, rise or fall), clock-to-output as (capacitance, loads, delays)
def liberty_figures(path, cell_name, clock, supplies):
    library = parse_liberty(path).find("library")
    if len(library) != 1:
        raise ValueError(f"{path}: no library group")
    cells = [cell for cell in library[0].find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell_name}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    figures = {}
    ports = {}
    others = 0
    for pin in pins:
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if name == clock or name in supplies or direction not in ("input", "output"):
            continue
        ports[name] = direction
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising") and related == clock:
                for rise_fall in ("rise", "fall"):
                    for table in timing.find(f"{rise_fall}_constraint"):
                        key = (kind.split("_")[0], name, rise_fall)
                        figures[key] = numbers(table.attributes["values"])[0]
            elif kind == "rising_edge" and related == clock:
                capacitance = float(pin.attributes["capacitance"])
                for rise_fall in ("rise", "fall"):
                    for table in timing.find(f"cell_{rise_fall}"):
                        delays = numbers(table.attributes["values"])
                        loads = numbers(table.attributes.get("index_1", ["0"]))
                        if len(loads) != len(delays):
                            raise ValueError(f"{path}: {name} cell_{rise_fall} has {len(delays)} values on {len(loads)} loads")
                        figures[("clock_to_output", name, rise_fall)] = (capacitance, loads, delays)
            else:
                others += 1
    return ports, figures, others


def flat_figures(path):
    ports = {}
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) not in (4, 5) or fields[0] not in ("setup", "hold", "clock_to_output"):
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        kind, port, rise_fall, value = fields[:4]
        ports[port] = "output" if kind == "clock_to_output" else "input"
        if value == "none":
            continue
        figures[(kind, port, rise_fall)] = (float(value), float(fields[4]) if kind == "clock_to_output" else 0.0)
    return ports, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--cell", default="smu_bank")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--bound", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--delay-derates", required=True,
                        help="late cell derate that the reader applies to the view's delay arcs, by corner: SS=1.134,FF=1.05")
    options = parser.parse_args()

    derates = dict(item.split("=") for item in options.delay_derates.split(","))
    if options.corner not in derates:
        raise ValueError(f"no delay derate for corner {options.corner} in {options.delay_derates}")
    options.delay_derate = float(derates[options.corner])
    failures = []
    liberty_ports, liberty, others = liberty_figures(options.liberty, options.cell, options.clock, options.supplies)
    flat_ports, flat = flat_figures(options.flat)
    print(f"views_liberty {options.corner}: {options.liberty}: {len(liberty_ports)} ports, {len(liberty)} arcs; "
          f"flat: {len(flat_ports)} ports, {len(flat)} figures; clock-to-output read at a derate of {options.delay_derate:g}")
    if others:
        failures.append(f"{others} arcs in the Liberty are no {options.clock} setup, hold or clock-to-output arc")

    # Ports on both sides
    for port in sorted(set(liberty_ports) | set(flat_ports)):
        if port not in liberty_ports:
            failures.append(f"{port}: not in the Liberty")
        elif port not in flat_ports:
            failures.append(f"{port}: not in the routed netlist")
        elif liberty_ports[port] != flat_ports[port]:
            failures.append(f"{port}: {liberty_ports[port]} in the Liberty, {flat_ports[port]} in the netlist")

    # Differences, Liberty minus flat
    differences = {"setup": [], "hold": [], "clock_to_output": []}
    for key in sorted(set(liberty) | set(flat)):
        kind, port, rise_fall = key
        if port not in liberty_ports or port not in flat_ports:
            continue
        if key not in liberty:
            failures.append(f"{port}: no {kind} {rise_fall} arc in the Liberty, {flat[key][0]:.1f} ps in flat timing")
            continue
        if key not in flat:
            failures.append(f"{port}: a {kind} {rise_fall} arc in the Liberty, no path in flat timing")
            continue
        flat_value, load = flat[key]
        if kind == "clock_to_output":
            capacitance, loads, delays = liberty[key]
            liberty_value = interpolate(loads, delays, capacitance + load) * options.delay_derate
        else:
            liberty_value = liberty[key]
        differences[kind].append((liberty_value - flat_value, port, rise_fall, liberty_value, flat_value))

    # Figures by kind
    largest = None
    for kind, entries in differences.items():
        if not entries:
            failures.append(f"no {kind} figure to compare")
            continue
        entries.sort()
        worst = max(entries, key=lambda entry: abs(entry[0]))
        middle = entries[len(entries) // 2][0]
        print(f"  {kind:<15} {len(entries):4d} figures, Liberty minus flat {entries[0][0]:+7.1f} to {entries[-1][0]:+7.1f} ps "
              f"(median {middle:+.1f}), largest at {worst[1]} {worst[2]}: {worst[3]:.1f} against {worst[4]:.1f} ps")
        if largest is None or abs(worst[0]) > abs(largest[0]):
            largest = (worst[0], kind, worst[1], worst[2])
        over = [entry for entry in entries if abs(entry[0]) > options.bound]
        for entry in sorted(over, key=lambda entry: -abs(entry[0]))[:5]:
            failures.append(f"{entry[1]} {kind} {entry[2]}: Liberty {entry[3]:.1f} ps, flat {entry[4]:.1f} ps, "
                            f"{entry[0]:+.1f} ps apart, beyond the bound of {options.bound:g} ps")
        if len(over) > 5:
            failures.append(f"{len(over) - 5} more {kind} figures over the bound of {options.bound:g} ps")

    if largest:
        print(f"views_liberty {options.corner}: largest difference {largest[0]:+.1f} ps, {largest[1]} at {largest[2]} {largest[3]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"views_liberty {options.corner}: {len(failures)} failures")
        return 1
    print(f"views_liberty {options.corner} passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"Error: views_liberty: {type(error).__name__}: {error}")
        sys.exit(1)
