# Chalk-CSU run table row

import os
import re
import sys

pnr = os.path.join(os.environ.get("BUILD", "build"), "pnr")
reports = os.path.join(pnr, "reports")


def figures(stage):
    """The key-value pairs of a stage excerpt, by corner where they have one."""
    path = os.path.join(reports, f"{stage}.txt")
    if not os.path.exists(path):
        return None
    found = {}
    for line in open(path):
        words = line.split()
        corner = words[0] if words[0] in ("ss", "ff") else ""
        pairs = words[1:] if corner else words
        for key, value in zip(pairs[0::2], pairs[1::2]):
            found[f"{corner}_{key}" if corner else key] = value
    return found


def last_match(log, pattern):
    path = os.path.join(pnr, log)
    if not os.path.exists(path):
        return None
    hits = re.findall(pattern, open(path, errors="replace").read(), re.M)
    return hits[-1] if hits else None


# Take the latest stage that left an excerpt
stages = ["3_place", "4_cts", "5_global_route", "6_final"]
reached = [stage for stage in stages if figures(stage)]
if not reached:
    print("run_row: no stage excerpt found in", reports)
    sys.exit(1)
stage = reached[-1]
values = figures(stage)
print(f"run_row: figures from {stage}", file=sys.stderr)

# Prefer the final timing of each corner alone, as sign-off reads it
for corner in ("ss", "ff"):
    alone = figures(f"6_final_{corner}")
    if alone:
        values.update({key: value for key, value in alone.items() if key.startswith(corner)})
        print(f"run_row: {corner} timing from 6_final_{corner}", file=sys.stderr)

overflow = last_match("5_route.log", r"^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
violations = last_match("5_route.log", r"Number of violations = (\d+)")
row = [
    stage,
    values.get("ss_setup_wns_ps", "-"),
    values.get("ss_setup_tns_ps", "-"),
    values.get("ff_hold_wns_ps", "-"),
    overflow or "-",
    violations or "-",
    values.get("cell_area_um2", "-"),
    values.get("cells", "-"),
]
print("   * - " + "\n     - ".join(row))
