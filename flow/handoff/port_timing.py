#!/usr/bin/env python3
# Port timing of a hand-off Liberty view against the flat netlist, at one corner
#
# The view is instantiated in a wrapper whose ports carry the same names, and both the wrapper and
# the hand-off netlist with its parasitics are timed with the hand-off SDC, each in its own session.
# The worst setup and hold slack of every port must agree within the tolerance.
#
# The port delays of the SDC count from the clock arrival at a register inside the top, which the
# wrapper does not have. The netlist session reports that arrival, late and early, and the
# wrapper's SDC moves each delay by it, the late one for -max and the early one for -min, as the
# timer does with a reference pin.

import argparse
import math
import os
import re
import subprocess
import sys
import time

WRAPPER = "thc_top_model"
SESSION_TIMEOUT = 1800


def finish(name, verdict, reason):
    print(f"CHECK handoff-{name} {verdict} {reason}")
    return 0 if verdict == "PASS" else 1


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Pins of one cell and their directions, the supplies left out
def liberty_pins(path, cell, supplies):
    pins = {}
    current_cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                current_cell = found.group(1)
                pin = None
                continue
            if current_cell != cell:
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                if pin not in supplies:
                    pins[pin] = None
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin in pins and pins[pin] is None:
                pins[pin] = found.group(1)
    return pins


# Wrapper module: every pin of the cell on a port of the same name
def write_wrapper(pins, cell, path):
    buses = {}
    for pin, direction in pins.items():
        found = re.match(r"(.+)\[(\d+)\]$", pin)
        base, bit = (found.group(1), int(found.group(2))) if found else (pin, None)
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise ValueError(f"bits of {base} differ in direction")
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module {WRAPPER} ({', '.join(sorted(buses, key=natural))});"]
    for base in sorted(buses, key=natural):
        entry = buses[base]
        keyword = {"input": "input", "output": "output", "inout": "inout"}.get(entry["direction"])
        if keyword is None:
            raise ValueError(f"pin {base} has no direction")
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {keyword}{width} {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses, key=natural))
    lines += [f"  {cell} u_{cell} (\n    {connections}\n  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# The hand-off SDC for the wrapper, each reference pin replaced by its clock arrival
def write_wrapper_sdc(source, references, path):
    delay = re.compile(r"(set_(?:input|output)_delay) ([-0-9.]+) (.*?)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
    lines = []
    unplaced = []
    with open(source) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        if re.match(r"\s*current_design\b", line):
            continue
        found = delay.match(line)
        if found:
            command, value, options, pin, targets = found.groups()
            if pin not in references:
                unplaced.append(f"no clock arrival for reference pin {pin}")
                continue
            late, early = references[pin]
            bounds = [bound for bound in ("min", "max") if f"-{bound} " in options] or ["min", "max"]
            options = re.sub(r"-(min|max) ", "", options)
            # An input delay counts on from the arrival, an output delay back from it.
            sign = 1 if command == "set_input_delay" else -1
            for bound in bounds:
                shifted = float(value) + sign * (late if bound == "max" else early)
                lines.append(f"{command} {shifted:.4f} {options}-{bound} {targets}")
            continue
        if re.search(r"get_(pins|cells|nets)\b", line):
            unplaced.append(f"no wrapper object for: {line.strip()[:120]}")
            continue
        lines.append(line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return unplaced


def run_session(label, environment, log):
    started = time.monotonic()
    command = ["sta", "-no_splash", "-no_init", "-threads", str(environment.pop("threads")), "-exit",
               "flow/handoff/port_slacks.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT).returncode
    except subprocess.TimeoutExpired:
        return f"{label} session timed out after {SESSION_TIMEOUT} s", 0.0
    seconds = time.monotonic() - started
    with open(log) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("port_slacks:")]
    for line in verdicts:
        print(line)
    if status != 0 or not any(": PASS " in line for line in verdicts):
        return f"{label} session ended with status {status}, see {log}", seconds
    return None, seconds


def read_slacks(path):
    ports = {}
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()}")
            name, kind, first, second = fields
            if kind == "reference":
                references[name] = (float(first), float(second))
            else:
                ports[name] = (kind, float(first), float(second))
    return ports, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=("slow", "fast", "typ"))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--work", required=True, help="folder for the wrapper, its SDC and the logs")
    parser.add_argument("--cell", default="thc_top")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ns")
    parser.add_argument("--supplies", default="VDD VSS", help="Liberty pins that the wrapper leaves open")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--name", default="port-timing")
    arguments = parser.parse_args()
    name = arguments.name
    corner = arguments.corner

    for path in (arguments.liberty, arguments.netlist, arguments.spef, arguments.sdc):
        if not os.path.isfile(path):
            print(f"port_timing: missing input {path}")
            return finish(name, "FAIL", f"missing input {path}")
    os.makedirs(arguments.work, exist_ok=True)
    work = arguments.work

    # Flat netlist
    netlist_slacks = os.path.join(work, f"netlist_{corner}.tsv")
    problem, netlist_seconds = run_session("netlist", {
        "threads": arguments.threads, "HANDOFF_SIDE": "netlist", "HANDOFF_CORNER": corner,
        "HANDOFF_NETLIST": arguments.netlist, "HANDOFF_SPEF": arguments.spef, "HANDOFF_SDC": arguments.sdc,
        "HANDOFF_TILE_VIEWS": arguments.tile_views, "HANDOFF_SLACKS": netlist_slacks,
    }, os.path.join(work, f"netlist_{corner}.log"))
    if problem:
        return finish(name, "FAIL", problem)

    # Liberty view in its wrapper
    pins = liberty_pins(arguments.liberty, arguments.cell, arguments.supplies.split())
    if not pins:
        return finish(name, "FAIL", f"no cell {arguments.cell} in {arguments.liberty}")
    wrapper = os.path.join(work, f"{WRAPPER}_{corner}.v")
    wrapper_sdc = os.path.join(work, f"{WRAPPER}_{corner}.sdc")
    try:
        write_wrapper(pins, arguments.cell, wrapper)
        netlist_ports, references = read_slacks(netlist_slacks)
    except (OSError, ValueError) as error:
        return finish(name, "FAIL", str(error))
    unplaced = write_wrapper_sdc(arguments.sdc, references, wrapper_sdc)
    if unplaced:
        for line in unplaced:
            print(f"port_timing: {line}")
        return finish(name, "FAIL", f"{len(unplaced)} SDC lines can't be applied to the wrapper: {unplaced[0]}")
    for pin, (late, early) in sorted(references.items()):
        print(f"port_timing: reference {pin}: clock arrival late {late:.4f}, early {early:.4f} ns")

    model_slacks = os.path.join(work, f"model_{corner}.tsv")
    problem, model_seconds = run_session("model", {
        "threads": arguments.threads, "HANDOFF_SIDE": "model", "HANDOFF_CORNER": corner,
        "HANDOFF_NETLIST": wrapper, "HANDOFF_LIBERTY": arguments.liberty, "HANDOFF_SDC": wrapper_sdc,
        "HANDOFF_DESIGN": WRAPPER, "HANDOFF_SLACKS": model_slacks,
    }, os.path.join(work, f"model_{corner}.log"))
    if problem:
        return finish(name, "FAIL", problem)
    print(f"port_timing: sessions took {netlist_seconds:.0f} s (netlist) and {model_seconds:.0f} s (model)")
    try:
        model_ports, _ = read_slacks(model_slacks)
    except (OSError, ValueError) as error:
        return finish(name, "FAIL", str(error))

    # Port by port
    problems = []
    for port in sorted(set(netlist_ports) ^ set(model_ports), key=natural):
        side = "netlist" if port in netlist_ports else "model"
        problems.append(f"{port} only in the {side}")
    worst = {}
    print(f"{'port':28} {'dir':6} {'setup netlist':>13} {'model':>8} {'diff':>7} {'hold netlist':>13} {'model':>8} {'diff':>7}")
    for port in sorted(set(netlist_ports) & set(model_ports), key=natural):
        direction, *netlist = netlist_ports[port]
        model_direction, *model = model_ports[port]
        if direction != model_direction:
            problems.append(f"{port} is {direction} in the netlist and {model_direction} in the model")
            continue
        cells = []
        for kind, flat, view in zip(("setup", "hold"), netlist, model):
            if math.isinf(flat) and math.isinf(view):
                cells.append(f"{'-':>13} {'-':>8} {'':>7}")
                continue
            if math.isinf(flat) or math.isinf(view):
                problems.append(f"{port} {kind}: {flat} in the netlist, {view} in the model")
                cells.append(f"{flat:13.4f} {view:8.4f} {'':>7}")
                continue
            difference = view - flat
            cells.append(f"{flat:13.4f} {view:8.4f} {difference:7.4f}")
            key = (direction, kind)
            if key not in worst or abs(difference) > abs(worst[key][1]):
                worst[key] = (port, difference)
        print(f"{port:28} {direction:6} {cells[0]} {cells[1]}")

    if problems:
        for problem in problems:
            print(f"port_timing: {problem}")
        return finish(name, "FAIL", f"{len(problems)} port slacks not matched: {'; '.join(problems[:3])}")
    if not worst:
        return finish(name, "FAIL", f"no port has a constrained path at {corner}")
    summary = ", ".join(f"{direction} {kind} {port} {difference:+.3f}"
                        for (direction, kind), (port, difference) in sorted(worst.items()))
    largest = max(abs(difference) for _, difference in worst.values())
    if largest > arguments.tolerance:
        return finish(name, "FAIL", f"model and netlist slacks differ by up to {largest:.3f} ns "
                                    f"(at most {arguments.tolerance:g}) at {corner}: {summary}")
    return finish(name, "PASS", f"model and netlist slacks within {largest:.3f} ns at {corner}: {summary}")


if __name__ == "__main__":
    sys.exit(main())
