#!/usr/bin/env python3
"""Scan chains of a final netlist, traced from each scan_out bit back to its scan_in."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, Library, NetlistError, read_verilog  # noqa: E402

SCAN_DATA = 'SCD'
LATCH_DATA = 'D'
INVERTED_OUTPUTS = {'Q_N'}


class Tracer:
    def __init__(self, library, modules):
        self.library = library
        self.modules = modules
        self.designs = {}
        self.chained = {}
        self.traced = {}

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.library, self.modules)
            self.chained[name] = set()
        return self.designs[name]

    def trace(self, name, port_bit):
        """Back from an output port bit: (input port bit or None, flops, lockups, inverted, problem)."""
        # A block's chain is traced once, however many instances of the block there are.
        if (name, port_bit) not in self.traced:
            self.traced[name, port_bit] = self._trace(name, port_bit)
        return self.traced[name, port_bit]

    def _trace(self, name, port_bit):
        design = self.design(name)
        net = design.net(port_bit)
        flops = 0
        lockups = 0
        inverted = False
        visited = set()
        while True:
            if net in visited:
                return None, flops, lockups, inverted, f"loop at net {net}"
            visited.add(net)
            driver = design.drivers.get(net)
            if driver is None:
                if design.port_directions.get(net) == 'input':
                    return net, flops, lockups, inverted, None
                if net.startswith("1'b"):
                    return None, flops, lockups, inverted, f"tied to {net} after {flops} flops"
                return None, flops, lockups, inverted, f"net {net} is undriven"
            instance, pin = driver
            cell, _ = design.cells[instance]

            if cell in self.modules:
                inner, inner_flops, inner_lockups, inner_inverted, problem = self.trace(cell, pin)
                flops += inner_flops
                lockups += inner_lockups
                inverted ^= inner_inverted
                if problem:
                    return None, flops, lockups, inverted, f"in {instance}: {problem}"
                net = design.pin_net(instance, inner)
                if net is None:
                    return None, flops, lockups, inverted, f"{instance} pin {inner} is unconnected"
                continue

            if cell in self.library.flops:
                if instance in self.chained[name]:
                    return None, flops, lockups, inverted, f"flop {instance} is on two chains"
                self.chained[name].add(instance)
                flops += 1
                inverted ^= pin in INVERTED_OUTPUTS
                net = design.pin_net(instance, SCAN_DATA)
                if net is None:
                    return None, flops, lockups, inverted, f"flop {instance} ({cell}) has no scan input"
                continue

            if cell in self.library.latches:
                lockups += 1
                inverted ^= pin in INVERTED_OUTPUTS
                net = design.pin_net(instance, LATCH_DATA)
                continue

            through = self.library.buffer_input(cell)
            if through is None:
                return None, flops, lockups, inverted, f"net {net} is driven by {instance} ({cell})"
            inverted ^= through[1]
            net = design.pin_net(instance, through[0])
            if net is None:
                return None, flops, lockups, inverted, f"{instance} input is unconnected"

    def flop_count(self, name):
        design = self.design(name)
        count = 0
        for cell, _ in design.cells.values():
            if cell in self.library.flops:
                count += 1
            elif cell in self.modules:
                count += self.flop_count(cell)
        return count

    def unchained(self, name):
        """Flops of a module, and of the blocks below it, that are on no chain."""
        design = self.design(name)
        missing = []
        for instance, (cell, _) in design.cells.items():
            if cell in self.library.flops and instance not in self.chained[name]:
                missing.append(instance)
        return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chains', type=int, required=True, help='number of scan_out bits')
    parser.add_argument('--plusargs', help='file for the chain lengths, one plusarg a line')
    options = parser.parse_args()

    try:
        for path in options.liberty + options.netlist:
            if not os.path.isfile(path):
                raise NetlistError(f"missing input {path}")
        library = Library(options.liberty)
        modules = read_verilog(options.netlist)
        if options.top not in modules:
            raise NetlistError(f"module {options.top} is in no netlist")
        tracer = Tracer(library, modules)
        tracer.design(options.top)
        ports = dict(modules[options.top].port_bits())
        rows = []
        for chain in range(options.chains):
            port = f'scan_out[{chain}]'
            if ports.get(port) != 'output':
                raise NetlistError(f"{options.top} has no output {port}")
            rows.append((chain,) + tracer.trace(options.top, port))
    except (NetlistError, RecursionError) as error:
        print(f"scan_chains: {error}")
        return 2

    broken = 0
    print(f"{'chain':>5} {'from':<12} {'flops':>6} {'lockups':>7} {'inverted':>8}  problem")
    for chain, start, flops, lockups, inverted, problem in rows:
        if problem is None and start != f'scan_in[{chain}]':
            problem = f"starts at {start}"
        if problem is not None or flops == 0:
            broken += 1
            problem = problem or "no flop"
        print(f"{chain:>5} {str(start):<12} {flops:>6} {lockups:>7} {int(inverted):>8}  {problem or ''}")

    total = tracer.flop_count(options.top)
    chained = sum(row[2] for row in rows)
    print(f"scan_chains: {chained} of {total} flops on the chains, {broken} broken chains")
    for name in sorted(tracer.designs):
        missing = tracer.unchained(name)
        if missing:
            print(f"scan_chains: {len(missing)} flops of {name} on no chain, such as {', '.join(missing[:5])}")

    if options.plusargs:
        with open(options.plusargs, 'w') as handle:
            for chain, start, flops, lockups, inverted, problem in rows:
                handle.write(f"+length{chain}={flops}\n+inverted{chain}={int(inverted)}\n")
    return 1 if broken else 0


if __name__ == '__main__':
    sys.exit(main())
