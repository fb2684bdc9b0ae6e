#!/usr/bin/env python3
# Port timing of a hand-off Liberty view against the figures of a sign-off report
#
# Sign-off reports the worst path of each kind per mode and corner, so only the ports that those
# paths start or end at can be compared. With the port budgets counted from the mean clock
# arrival M at the registers, period T, uncertainty U and external delay D, the Liberty figures
# follow from a reported slack as:
#   input setup      T - U(setup) - D(max) - M - slack
#   input hold       D(min) + M - U(hold) - slack
#   clock-to-output  T + M - D(max) - U(setup) - slack

import argparse
import bisect
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typ": "typ_1p20V_25C"}


def finish(name, verdict, reason):
    print(f"CHECK handoff-{name} {verdict} {reason}")
    return 0 if verdict == "PASS" else 1


def floats(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# Pins of one cell with their arcs: kind, related pin, values and the load index of a table
def read_liberty(path, cell):
    pins = {}
    current_cell = None
    pin = None
    arc = None
    table = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                current_cell = found.group(1)
                continue
            if current_cell != cell:
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                pins[pin] = {"direction": None, "arcs": []}
                continue
            if pin is None:
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and arc is None:
                pins[pin]["direction"] = found.group(1)
            if re.match(r"\s*timing\s*\(\s*\)", line):
                arc = {"type": None, "related": None, "tables": {}}
                pins[pin]["arcs"].append(arc)
                continue
            if arc is None:
                continue
            found = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if found:
                arc["related"] = found.group(1)
            found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if found:
                arc["type"] = found.group(1)
            found = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(", line)
            if found:
                table = arc["tables"].setdefault(found.group(1), {"index": None, "values": None})
            found = re.match(r'\s*index_1\s*\(\s*"([^"]*)"', line)
            if found and table is not None:
                table["index"] = floats(found.group(1))
            found = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
            if found and table is not None:
                table["values"] = floats(found.group(1))
                table = None
    return pins


def at_load(table, load):
    values = table["values"]
    index = table["index"]
    if not index or len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (load - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


# Setup, hold and clock-to-output of each port, the worse of rise and fall
def liberty_figures(pins, load):
    figures = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["related"] is None:
                continue
            kind = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold",
                    "removal_rising": "hold", "rising_edge": "output"}.get(arc["type"])
            if kind is None:
                continue
            keys = ("cell_rise", "cell_fall") if kind == "output" else ("rise_constraint", "fall_constraint")
            values = [at_load(arc["tables"][key], load) for key in keys if key in arc["tables"]]
            if values:
                figures[(name, kind)] = (arc["related"], max(values))
    return figures


# Clocks, uncertainties and port delays from a hand-off SDC with numbers
def read_sdc(path):
    clocks = {}
    delays = {}
    loads = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
            if found:
                clocks.setdefault(found.group(1), {})["period"] = float(found.group(2))
            found = re.match(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)", line)
            if found:
                clocks.setdefault(found.group(3), {})[found.group(1)] = float(found.group(2))
            found = re.match(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                             r"\[get_ports \{(\S+)\}\]", line)
            if found:
                direction, value, clock, bound, port = found.groups()
                delays[(port, direction, bound)] = (clock, float(value))
            found = re.match(r"set_load -pin_load ([0-9.]+)", line)
            if found:
                loads.append(float(found.group(1)))
    return clocks, delays, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off SDC of the mode")
    parser.add_argument("--cell", default="thc_top")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ns")
    parser.add_argument("--name", default="port-timing")
    arguments = parser.parse_args()
    name = arguments.name

    for path in (arguments.liberty, arguments.report, arguments.sdc):
        if not os.path.isfile(path):
            print(f"port_timing: missing input {path}")
            return finish(name, "FAIL", f"missing input {path}")
    found = re.search(r"_(slow|fast|typ)\.lib$", arguments.liberty)
    if not found:
        return finish(name, "FAIL", f"{arguments.liberty} names no corner")
    corner = CORNERS[found.group(1)]

    # Liberty side
    clocks, delays, loads = read_sdc(arguments.sdc)
    load = max(loads) if loads else 0.0
    pins = read_liberty(arguments.liberty, arguments.cell)
    if not pins:
        return finish(name, "FAIL", f"no cell {arguments.cell} in {arguments.liberty}")
    figures = liberty_figures(pins, load)
    print(f"port_timing: {arguments.liberty}, corner {corner}, outputs at {load * 1000:.1f} fF")
    print(f"{'port':28} {'clock':6} {'setup':>8} {'hold':>8} {'clk-to-out':>10}")
    for pin in sorted(pins, key=lambda text: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", text)]):
        row = {kind: figures.get((pin, kind)) for kind in ("setup", "hold", "output")}
        clock = next((entry[0] for entry in row.values() if entry), "")
        cells = [f"{row[kind][1]:8.3f}" if row[kind] else f"{'-':>8}" for kind in ("setup", "hold")]
        output = f"{row['output'][1]:10.3f}" if row["output"] else f"{'-':>10}"
        print(f"{pin:28} {clock:6} {cells[0]} {cells[1]} {output}")

    # Sign-off side
    with open(arguments.report) as handle:
        report = json.load(handle)
    design = report.get("top") or report.get("name")
    if design != arguments.cell:
        return finish(name, "FAIL", f"report is of {design}, not {arguments.cell}")
    slack = report.get("checks", {}).get("slack")
    if not slack or not slack.get("items"):
        return finish(name, "FAIL", "report has no slack section")
    arrivals = report.get("figures", {})

    rows = []
    problems = []
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[1] != arguments.mode or parts[2] != corner:
            continue
        kind = parts[0]
        if kind not in ("setup", "hold", "output_setup"):
            continue
        # A missed item names its path the same way, followed by the count of missing endpoints.
        parsed = re.match(r"([-0-9.eE+]+) ns .*?, (\S+) to (\S+?)(?:;.*)?$", item["text"])
        if not parsed:
            problems.append(f"unparsed item {item['name']}: {item['text']}")
            continue
        value, start, end = float(parsed.group(1)), parsed.group(2), parsed.group(3)
        port = end if kind == "output_setup" else start
        if port not in pins:
            print(f"port_timing: {item['name']}: {start} to {end}, no port path")
            continue
        direction = "output" if kind == "output_setup" else "input"
        bound = "min" if kind == "hold" else "max"
        figure = "output" if kind == "output_setup" else kind
        if (port, direction, bound) not in delays:
            problems.append(f"no {direction} delay -{bound} for {port} in {arguments.sdc}")
            continue
        clock, delay = delays[(port, direction, bound)]
        mean_key = f"clock_arrival_{clock}_{arguments.mode}_{corner}_ns"
        if mean_key not in arrivals:
            problems.append(f"report has no figure {mean_key}")
            continue
        mean = arrivals[mean_key]
        period = clocks[clock]["period"]
        if kind == "setup":
            signoff = period - clocks[clock].get("setup", 0.0) - delay - mean - value
        elif kind == "hold":
            signoff = delay + mean - clocks[clock].get("hold", 0.0) - value
        else:
            signoff = period + mean - delay - clocks[clock].get("setup", 0.0) - value
        liberty = figures.get((port, figure))
        if liberty is None:
            problems.append(f"{port} has no {figure} arc in the Liberty view")
            continue
        rows.append((port, figure, clock, liberty[1], signoff, value))

    if problems:
        for problem in problems:
            print(f"port_timing: {problem}")
        return finish(name, "FAIL", "; ".join(problems[:3]))
    if not rows:
        return finish(name, "FAIL", f"report has no port path in {arguments.mode} at {corner}")

    print(f"{'port':28} {'figure':8} {'clock':6} {'liberty':>9} {'signoff':>9} {'difference':>10} {'slack':>8}")
    worst = 0.0
    for port, figure, clock, liberty, signoff, value in rows:
        difference = liberty - signoff
        worst = max(worst, abs(difference))
        print(f"{port:28} {figure:8} {clock:6} {liberty:9.3f} {signoff:9.3f} {difference:10.3f} {value:8.3f}")
    if worst > arguments.tolerance:
        return finish(name, "FAIL", f"Liberty and sign-off differ by up to {worst:.3f} ns "
                                    f"(at most {arguments.tolerance:g})")
    return finish(name, "PASS", f"{len(rows)} port figures within {worst:.3f} ns of sign-off at {corner}")


if __name__ == "__main__":
    sys.exit(main())
