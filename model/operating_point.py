#!/usr/bin/env python3
"""Report of model/operating_point.sh: saturation bound of the operating point's shift, and the
share of nodes that change per sweep in the settled partial window for each variant.

With the summary of a power check on the final netlists, each variant also gets an estimate of
its partial ratio: the tiles' gated trees and data of the partial run at the operating point are
scaled by the variant's count of changed nodes, and the rest of the partial run is kept. The
same summary gives two estimates of a further gate. A band skip closes a tile's root clock gate
while its band is quiet (state zero, facing edge rows of the bands next to it zero, no energy
binned): each tile's power falls to its idle figure in the share of sweeps in which its band is
quiet, and the band's state feeder stops reading. A column skip leaves out the columns whose
sweep would write only zeros over zeros, each of which is taken to cost, above idle, what a
column of a band that is quiet in every sweep costs today.
"""
import re
import sys
from pathlib import Path

GRID_NODES = 1024
BANDS = 4
PARTIAL_WINDOW = 10


def fail(message):
    print(f"CHECK operating-point FAIL {message}")
    sys.exit(1)


def read_run(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    steps = {}
    for match in re.finditer(r"^info: model step (\d+) nonzero (\d+) changed (\d+) hottest (\d+) quiet_bands ([01]{4})"
                             r" quiet_columns (\d+) (\d+) (\d+) (\d+)$", text, re.M):
        step, nonzero, changed, hottest, quiet = match.groups()[:5]
        columns = [int(value) for value in match.groups()[5:]]
        steps[int(step)] = (int(nonzero), int(changed), int(hottest), quiet, columns)
    if not steps:
        fail(f"{path} has no model trace")
    verdict = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else "FAIL" if re.search(r"^BENCH FAIL$", text, re.M) else None
    if verdict is None:
        fail(f"{path} has no verdict: the run stopped")
    errors = re.findall(r"^ERROR [0-9.]+ ns: (.*)$", text, re.M)
    settled = re.search(r"^FIGURE partial_settled_step (\d+)$", text, re.M)
    return {"steps": steps, "verdict": verdict, "errors": errors, "settled": int(settled.group(1)) if settled else None}


def summary_blocks(path):
    """Rows of the power summary's breakdown blocks, by block title, as lists of floats."""
    lines = Path(path).read_text().splitlines()
    runs = None
    blocks = {}
    title = None
    for line in lines:
        if line.startswith("part of the clock network ") or line.startswith("unit "):
            title = "clock" if line.startswith("part") else ("unit_share" if "mW share" in line else "unit_side")
            if title == "clock":
                runs = re.findall(r"(\S+) mW (?:share|of full)", line)
            blocks[title] = {}
            continue
        if title is None or not line.strip() or line.startswith("("):
            title = None if not line.strip() or line.startswith("(") else title
            continue
        tokens = line.split()
        values = []
        while tokens and re.fullmatch(r"-?[0-9.]+%?|-", tokens[-1]):
            values.insert(0, tokens.pop())
        blocks[title][" ".join(tokens)] = values
    if runs is None or "clock" not in blocks or "unit_side" not in blocks:
        fail(f"{path} has no breakdown by part of the clock network or by unit")
    return runs, blocks


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: operating_point.py OUT [POWER_SUMMARY]")
    out = Path(sys.argv[1])
    status = 0

    # Saturation bound of the shift
    print("Shift of the operating point: hottest value in the full-load workload")
    bound = {}
    for shift in (17, 18):
        run = read_run(out / f"workload_shift{shift}.log")
        hottest = max(value[2] for value in run["steps"].values())
        first = min((step for step, value in run["steps"].items() if value[2] >= 65535), default=None)
        bound[shift] = hottest
        where = f", 65535 first in step {first}" if first is not None else ""
        print(f"  shift {shift}: hottest {hottest}{where}, bench {run['verdict']}")
        if run["verdict"] != "PASS":
            status = 1
    if not (bound[17] >= 65535 > bound[18]):
        print("  shift 18 is not the smallest shift without saturation")
        status = 1

    # Partial window of each variant
    names = ["partial", "partial_a_half", "partial_a_double", "partial_c_half", "partial_c_double",
             "partial_k_s_half", "partial_k_s_double", "partial_k_r_1", "partial_k_r_2"]
    print("")
    print("Settled partial window (10 steps) of the reference model")
    print(f"{'variant':20s} {'settled':>8s} {'nonzero':>8s} {'changed':>8s} {'share':>7s} {'quiet band-sweeps by band 0-3':>30s}"
          f" {'quiet columns by band 0-3':>26s}  bench")
    figures = {}
    for name in names:
        run = read_run(out / f"{name}.log")
        if run["settled"] is None:
            print(f"{name:20s} did not settle: {run['errors'][:1]}")
            status = 1
            continue
        window = [run["steps"][step] for step in range(run["settled"] + 1, run["settled"] + 1 + PARTIAL_WINDOW)
                  if step in run["steps"]]
        if len(window) != PARTIAL_WINDOW:
            fail(f"{name}: the trace holds {len(window)} of the window's {PARTIAL_WINDOW} steps")
        nonzero = sum(value[0] for value in window) / len(window)
        changed = sum(value[1] for value in window) / len(window)
        # quiet_bands prints band 3 first
        quiet = [sum(value[3][BANDS - 1 - band] == "1" for value in window) / len(window) for band in range(BANDS)]
        columns = [sum(value[4][band] for value in window) / len(window) for band in range(BANDS)]
        figures[name] = (changed, quiet, columns)
        note = run["verdict"] if not run["errors"] else f"{run['verdict']} ({run['errors'][0]})"
        print(f"{name:20s} {run['settled']:8d} {nonzero:8.1f} {changed:8.1f} {100 * changed / GRID_NODES:6.1f}% "
              f"{' '.join(f'{100 * q:6.0f}%' for q in quiet):>30s} {' '.join(f'{c:6.1f}' for c in columns):>26s}  {note}")

    if len(sys.argv) == 3:
        runs, blocks = summary_blocks(sys.argv[2])
        for run in ("workload", "partial", "idle"):
            if run not in runs:
                fail(f"{sys.argv[2]} has no {run} run")
        column = {run: 2 * index for index, run in enumerate(runs)}

        def clock_row(row, run):
            if row not in blocks["clock"]:
                fail(f"{sys.argv[2]} has no row '{row}'")
            return float(blocks["clock"][row][column[run]])

        workload = clock_row("total", "workload")
        partial = clock_row("total", "partial")
        tiles = clock_row("tiles gated trees", "partial") + clock_row("tiles data", "partial")
        base = figures.get("partial")
        if base is None:
            fail("the operating point's partial run gives no window")
        print("")
        print(f"Partial ratio estimated from the breakdown of {sys.argv[2]}")
        print(f"  measured at the operating point: partial {partial:.3f} of workload {workload:.3f} mW"
              f" ({100 * partial / workload:.1f}%); tiles' gated trees and data {tiles:.3f} mW")
        for name in names:
            if name not in figures:
                continue
            estimate = partial - tiles * (1.0 - figures[name][0] / base[0])
            print(f"  {name:20s} {100 * estimate / workload:5.1f}%")

        # Further gates: each unit above its idle figure
        side = blocks["unit_side"]
        index = {run: position for position, run in enumerate(runs)}

        def unit_power(prefix, run):
            rows = [values for row, values in side.items() if row == prefix or row.startswith(prefix + "/")]
            if not rows:
                fail(f"{sys.argv[2]} has no unit {prefix}")
            return sum(float(values[index[run]]) for values in rows)

        above = []
        for band in range(BANDS):
            tile_above = unit_power(f"u_tile{band}", "partial") - unit_power(f"u_tile{band}", "idle")
            feeder_above = unit_power(f"g_state[{band}]", "partial") - unit_power(f"g_state[{band}]", "idle")
            above.append(tile_above + feeder_above)
            print(f"  band {band}: quiet in {100 * base[1][band]:.0f}% of the window's sweeps, {base[2][band]:.1f} of 32 columns"
                  f" quiet; tile {tile_above:.3f} mW and state feeder {feeder_above:.3f} mW above idle")
        band_saving = sum(base[1][band] * above[band] for band in range(BANDS))
        print(f"  band skip (tile's root gate closed, no state reads): saves {band_saving:.3f} mW, partial "
              f"{100 * (partial - band_saving) / workload:.1f}% (measured {100 * partial / workload:.1f}%)")

        # A quiet column costs what a column of a band that is quiet in every sweep costs
        quiet = [band for band in range(BANDS) if base[1][band] == 1.0]
        if quiet:
            per_column = sum(above[band] for band in quiet) / (32.0 * len(quiet))
            columns = sum(base[2])
            column_saving = columns * per_column
            print(f"  column skip: {columns:.1f} quiet columns at {per_column:.4f} mW each (the quiet bands' cost per column)"
                  f" save {column_saving:.3f} mW, partial {100 * (partial - column_saving) / workload:.1f}%")
        else:
            print("  column skip: no band is quiet in every sweep, so a quiet column's cost is not measured")

    print(f"CHECK operating-point {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
