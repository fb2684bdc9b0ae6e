#!/usr/bin/env python3
"""Turn clock-gated registers into enabled registers on the root clock.

Reads a flattened Yosys JSON netlist in which every thc_clock_gate is still a cell (declared as
a black box), and writes one in which each register clocked by a gate's output is clocked by
the gate's own clock and enabled by GATE | SCE, ANDed over chained gates. The gate cells are
removed. This is the cycle behaviour of a latch-based integrated clock gate whose enable
settles before the rising edge, so the proof runs on one clock with no latches.

Registers clocked from the top's port CUT (directly or through gates) are removed, so that
their outputs are left undriven and become free inputs of the proof: a clock domain is cut off
at its registers.

Usage: gate_enables.py IN.json OUT.json TOP [CUT]
"""
import json
import sys

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffce",
         "$dffsr": "$dffsre"}
ENABLED = {"$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce", "$dffsre"}


def main():
    src, dst, top = sys.argv[1:4]
    design = json.load(open(src))
    module = design["modules"][top]
    cut_bit = None
    if len(sys.argv) > 4:
        if sys.argv[4] not in module["ports"]:
            sys.exit(f"gate_enables: {top} has no port {sys.argv[4]}")
        cut_bit = module["ports"][sys.argv[4]]["bits"][0]
    cells = module["cells"]
    next_bit = [1 + max(b for net in module["netnames"].values() for b in net["bits"]
                        if isinstance(b, int))]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0]

    def add_cell(name, kind, a, b):
        y = new_bit()
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {},
                       "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1",
                                      "B_WIDTH": "1", "Y_WIDTH": "1"},
                       "port_directions": {"A": "input", "B": "input", "Y": "output"},
                       "connections": {"A": [a], "B": [b], "Y": [y]}}
        return y

    gates = {name: cell for name, cell in cells.items() if cell["type"] == "thc_clock_gate"}
    if not gates:
        sys.exit("gate_enables: no thc_clock_gate cell in " + top)
    by_output = {}
    for name, cell in gates.items():
        conn = cell["connections"]
        for port in ("clk", "enable", "scan_en", "gated_clk"):
            if len(conn.get(port, [])) != 1:
                sys.exit(f"gate_enables: {name} has no single-bit {port}")
        by_output[conn["gated_clk"][0]] = name

    resolved = {}

    def resolve(name, depth=0):
        """Root clock bit and enable bit of a gate's output."""
        if name in resolved:
            return resolved[name]
        if depth > len(gates):
            sys.exit("gate_enables: loop of clock gates at " + name)
        conn = gates[name]["connections"]
        enable = add_cell(f"$gate_en${name}", "$or", conn["enable"][0], conn["scan_en"][0])
        clock = conn["clk"][0]
        if clock in by_output:
            parent_clock, parent_enable = resolve(by_output[clock], depth + 1)
            enable = add_cell(f"$gate_chain${name}", "$and", enable, parent_enable)
            clock = parent_clock
        resolved[name] = (clock, enable)
        return resolved[name]

    converted = 0
    removed = 0
    for name, cell in list(cells.items()):
        conn = cell["connections"]
        if "CLK" not in conn:
            continue
        if cut_bit is not None and conn["CLK"][0] == cut_bit:
            del cells[name]
            removed += 1
            continue
        if conn["CLK"][0] not in by_output:
            continue
        clock, enable = resolve(by_output[conn["CLK"][0]])
        if cut_bit is not None and clock == cut_bit:
            del cells[name]
            removed += 1
            continue
        kind = cell["type"]
        if kind in FLOPS:
            cell["type"] = FLOPS[kind]
            cell["parameters"]["EN_POLARITY"] = "1"
            conn["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
        elif kind in ENABLED:
            own = conn["EN"][0]
            if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
                own = add_cell(f"$gate_inv${name}", "$xor", own, "1")
            conn["EN"] = [add_cell(f"$gate_and${name}", "$and", own, enable)]
            cell["parameters"]["EN_POLARITY"] = "1"
        else:
            sys.exit(f"gate_enables: {name} of type {kind} is clocked by a gate")
        conn["CLK"] = [clock]
        converted += 1

    # Nothing but registers may read a gated clock
    for name, cell in cells.items():
        if cell["type"] == "thc_clock_gate":
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input" and port != "CLK" and \
                    any(b in by_output for b in bits):
                sys.exit(f"gate_enables: {name}.{port} reads a gated clock")
    for name in gates:
        del cells[name]
    for port, info in module["ports"].items():
        if info["direction"] == "output" and any(b in by_output for b in info["bits"]):
            sys.exit(f"gate_enables: output {port} is a gated clock")
    json.dump(design, open(dst, "w"), indent=1)
    print(f"gate_enables: {len(gates)} gates, {converted} registers moved to enables, "
          f"{removed} registers cut off")


if __name__ == "__main__":
    main()
