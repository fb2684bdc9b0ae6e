#!/usr/bin/env python3
# Port bits of one RTL module, as "direction name" lines, elaborated by the slang frontend

import json
import os
import subprocess
import sys
import tempfile


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rtl_ports.py MODULE")
    module = sys.argv[1]
    with open("design.json") as handle:
        files = json.load(handle)["files"]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"rtl_ports: missing RTL {' '.join(missing)}")

    # The clock gate instantiates a kit cell, so the kit's Liberty is read as a library.
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for sram in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"):
        libraries.append(os.path.join(kit, "sg13g2_sram", "lib", f"{sram}_typ_1p20V_25C.lib"))

    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "ports.json")
        script = (f"read_liberty -lib {' '.join(libraries)}; "
                  f"read_slang {' '.join(files)} --top {module}; "
                  f"hierarchy -top {module}; write_json {output}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.isfile(output):
            sys.stderr.write(run.stdout + run.stderr)
            sys.exit(f"rtl_ports: elaboration of {module} failed")
        with open(output) as handle:
            ports = json.load(handle)["modules"][module]["ports"]

    for name, port in ports.items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            print(port["direction"], name)
            continue
        for index in range(width):
            print(port["direction"], f"{name}[{offset + index}]")


if __name__ == "__main__":
    main()
