# Endpoint slack differences between the flow's nominal parasitics and sign-off's scale
import sys
from pathlib import Path

folder = Path(sys.argv[1])
design = sys.argv[2]
scales = {"slow": "1.12", "fast": "0.88"}


def read(path):
    if not path.is_file():
        sys.exit(f"correlation: missing {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        check, endpoint, slack = line.split("\t")
        slacks[(check, endpoint)] = float(slack)
    if not slacks:
        sys.exit(f"correlation: no endpoints in {path}")
    return slacks


print(f"{'mode':6}{'corner':7}{'check':7}{'nominal':>9}{'scaled':>9}{'endpoints':>10}{'worst':>8}{'p5':>8}{'median':>8}")
for mode in ("func", "shift"):
    for corner, scale in scales.items():
        nominal = read(folder / f"{design}_{mode}_{corner}_1.tsv")
        scaled = read(folder / f"{design}_{mode}_{corner}_{scale}.tsv")
        for check in ("setup", "hold"):
            common = [key for key in nominal if key in scaled and key[0] == check]
            differences = sorted(scaled[key] - nominal[key] for key in common)
            worst_nominal = min(value for key, value in nominal.items() if key[0] == check)
            worst_scaled = min(value for key, value in scaled.items() if key[0] == check)
            print(f"{mode:6}{corner:7}{check:7}{worst_nominal:9.3f}{worst_scaled:9.3f}{len(common):10d}"
                  f"{differences[0]:8.3f}{differences[len(differences) // 20]:8.3f}{differences[len(differences) // 2]:8.3f}")
