#!/usr/bin/env python3
# Clock periods by mode, as "mode clock period_ns" lines, from a level's sign-off limits

import json
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_periods.py LIMITS_TOML")
    with open(sys.argv[1], "rb") as handle:
        clocks = tomllib.load(handle).get("timing", {}).get("clock", [])
    periods = {}
    for clock in clocks:
        for mode in clock.get("modes", []):
            periods[(mode, clock["name"])] = float(clock["period_ns"])
    if not periods:
        sys.exit(f"clock_periods: no clock periods by mode in {sys.argv[1]}")

    # The functional periods must also be the ones that design.json gives.
    with open("design.json") as handle:
        design = {clock["port"]: float(clock["period_ns"]) for clock in json.load(handle)["clocks"]}
    for (mode, name), period in periods.items():
        if mode == "func" and name in design and abs(design[name] - period) > 1e-9:
            sys.exit(f"clock_periods: {name} is {period} ns in func but {design[name]} ns in design.json")

    for (mode, name), period in sorted(periods.items()):
        print(mode, name, period)


if __name__ == "__main__":
    main()
