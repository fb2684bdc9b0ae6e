#!/usr/bin/env python3
"""Share of flops clocked through a clock gate, per level and over the whole design."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, Library, NetlistError, read_verilog  # noqa: E402

GATE_MODULES = {'thc_clock_gate'}
LIMIT = 0.90


def clock_source(design, net):
    """Follow a clock net up through buffers and inverters to a gate, a port or something else."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            if design.port_directions.get(net) == 'input':
                return 'port', net
            return 'undriven net', net
        instance, _ = driver
        cell, _ = design.cells[instance]
        if cell in design.library.clock_gates or cell in GATE_MODULES:
            return 'gate', instance
        through = design.library.buffer_input(cell)
        if through is None:
            return 'cell', f'{instance} ({cell})'
        net = design.pin_net(instance, through[0])
        if net is None:
            return 'unconnected', instance
    return 'loop at', net


def count_level(design):
    """Flops of this level: (total, gated, ungated examples, clock ports with their flop counts)."""
    total = 0
    gated = 0
    ungated = []
    by_port = {}
    for instance, (cell, _) in design.cells.items():
        if cell not in design.library.flops:
            continue
        clock_pins = design.library.clock_pins.get(cell, set())
        if len(clock_pins) != 1:
            raise NetlistError(f"{cell} has clock pins {sorted(clock_pins)}")
        net = design.pin_net(instance, next(iter(clock_pins)))
        if net is None:
            raise NetlistError(f"{instance} ({cell}) has no clock connection")
        total += 1
        kind, source = clock_source(design, net)
        if kind == 'gate':
            gated += 1
        else:
            ungated.append((instance, kind, source))
            if kind == 'port':
                by_port[source] = by_port.get(source, 0) + 1
    return total, gated, ungated, by_port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True, help='final netlists, the top first')
    parser.add_argument('--top', required=True)
    parser.add_argument('--limit', type=float, default=LIMIT)
    options = parser.parse_args()

    try:
        for path in options.liberty + options.netlist:
            if not os.path.isfile(path):
                raise NetlistError(f"missing input {path}")
        library = Library(options.liberty)
        modules = read_verilog(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"module {options.top} is in no netlist")

        levels = {}
        for name, module in modules.items():
            levels[name] = count_level(Design(module, library, modules))

        # Whole design
        # A block counts once for each instance. Its flops that are clocked from its own clock
        # port are gated if the parent gates the net into that port.
        def whole(name):
            design = Design(modules[name], library, modules)
            total, gated, _, _ = levels[name]
            for instance, (cell, _) in design.cells.items():
                if cell not in modules:
                    continue
                block_total, block_gated = whole(cell)
                _, _, _, by_port = levels[cell]
                for port, count in by_port.items():
                    net = design.pin_net(instance, port)
                    if net is not None and clock_source(design, net)[0] == 'gate':
                        block_gated += count
                total += block_total
                gated += block_gated
            return total, gated

        design_total, design_gated = whole(options.top)
    except (NetlistError, RecursionError) as error:
        print(f"clock_gating: {error}")
        print("CHECK clock_gating FAIL input error")
        return 1

    # Report
    print(f"{'level':<12} {'flops':>8} {'gated':>8} {'share':>8}")
    worst = 1.0
    for name, (total, gated, ungated, _) in sorted(levels.items()):
        share = gated / total if total else 0.0
        worst = min(worst, share)
        print(f"{name:<12} {total:>8} {gated:>8} {100 * share:>7.2f}%")
    design_share = design_gated / design_total if design_total else 0.0
    print(f"{'design':<12} {design_total:>8} {design_gated:>8} {100 * design_share:>7.2f}%")
    for name, (_, _, ungated, _) in sorted(levels.items()):
        for instance, kind, source in ungated[:10]:
            print(f"ungated in {name}: {instance} from {kind} {source}")
        if len(ungated) > 10:
            print(f"ungated in {name}: {len(ungated) - 10} more")

    figure = f"{100 * design_share:.2f}% design, {100 * worst:.2f}% worst level"
    if design_total == 0 or worst < options.limit or design_share < options.limit:
        print(f"CHECK clock_gating FAIL {figure}")
        return 1
    print(f"CHECK clock_gating PASS {figure}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
