#!/usr/bin/env bash
# Synthesized size by module
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

sizes=${BUILD:+$BUILD/sizes}
sizes=$(realpath -m "${sizes:-/var/cache/chalk-csu/sizes}")
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}
mkdir -p "$sizes"
echo "module_sizes: building in $sizes"

# Copy the synthesis script with the hierarchy kept
# Both flattens go, the one of the generic pass and the final one, because the first alone would leave only the plane
# units apart. Each edit must match exactly once, so that a changed flow/synth.tcl stops the run.
modules_script=$sizes/synth_modules.tcl
for pattern in '^synth -top chalk_csu -flatten ' '^flatten$'; do
  if [[ $(grep -c -- "$pattern" flow/synth.tcl) -ne 1 ]]; then
    echo "module_sizes: flow/synth.tcl does not have exactly one line matching '$pattern'"
    exit 1
  fi
done
sed -e 's/^\(synth -top chalk_csu\) -flatten /\1 /' -e '/^flatten$/d' flow/synth.tcl > "$modules_script"
echo 'tee -q -o $out/synth_stat.json stat -json -top chalk_csu' >> "$modules_script"
if grep -q -e '-flatten' -e '^flatten$' "$modules_script"; then
  echo "module_sizes: $modules_script still flattens"
  exit 1
fi

# Copy the RTL at each lane count
for lanes in 4 8; do
  copy=$sizes/lanes$lanes
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/"
  sed -i "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" "$copy/rtl/chalk_csu_pkg.sv"
  if ! grep -q "parameter int LANES = $lanes;" "$copy/rtl/chalk_csu_pkg.sv"; then
    echo "module_sizes: could not set LANES = $lanes in $copy/rtl/chalk_csu_pkg.sv"
    exit 1
  fi
done

# Synthesize flat and by module at both lane counts
# The four runs go side by side, one thread each, and take about four minutes.
pids=()
labels=()
logs=()
for lanes in 4 8; do
  for style in flat modules; do
    copy=$sizes/lanes$lanes
    script=$root/flow/synth.tcl
    if [[ $style == modules ]]; then
      script=$modules_script
    fi
    mkdir -p "$copy/$style/synth"
    echo "module_sizes: synthesizing LANES = $lanes, $style"
    (
      cd "$copy"
      BUILD=$copy/$style TMPDIR=/tmp timeout 3600 yosys -q -l "$copy/$style/synth/synth.log" -c "$script" \
        > "$copy/$style/yosys.out" 2>&1
    ) &
    pids+=($!)
    labels+=("LANES = $lanes, $style")
    logs+=("$copy/$style/yosys.out")
  done
done
failed=0
for index in "${!pids[@]}"; do
  if wait "${pids[$index]}"; then
    echo "module_sizes: ${labels[$index]} done"
  else
    echo "module_sizes: ${labels[$index]} failed"
    tail -n 20 "${logs[$index]}" | sed 's/^/    /'
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  exit 1
fi

# Tabulate cells and flops
python3 - "$sizes" <<'EOF'
import json
import re
import sys
from pathlib import Path

sizes = Path(sys.argv[1])
order = ["reset_stage", "clock_divider", "particle_in", "bspline_weights", "plane_sequencer", "charge_products",
         "plane_unit", "grid_out", "csr_axil"]
sram = "fakeram7_64x256"


def fail(message):
    print(f"module_sizes: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text()


# Cells and flops below each instance of the top, SRAMs apart
def by_module(lanes):
    path = sizes / f"lanes{lanes}" / "modules" / "synth" / "synth_stat.json"
    modules = {name.lstrip("\\"): module for name, module in json.loads(read(path))["modules"].items()}
    if "chalk_csu" not in modules:
        fail(f"{path} has no module chalk_csu")

    def count(name):
        cells = flops = srams = 0
        for kind, number in modules[name]["num_cells_by_type"].items():
            kind = kind.lstrip("\\")
            if kind in modules:
                below = count(kind)
                cells += number * below[0]
                flops += number * below[1]
                srams += number * below[2]
            elif kind == sram:
                srams += number
            else:
                cells += number
                flops += number if kind.startswith("DFF") else 0
        return cells, flops, srams

    rows = {}
    glue = [0, 0]
    srams = 0
    for kind, number in modules["chalk_csu"]["num_cells_by_type"].items():
        kind = kind.lstrip("\\")
        if kind not in modules:
            if kind == sram:
                srams += number
            else:
                glue[0] += number
                glue[1] += number if kind.startswith("DFF") else 0
            continue
        match = re.fullmatch(r"(\w+)\$chalk_csu\.(\w+)", kind)
        if not match or number != 1:
            fail(f"{path}: {kind} is not one instance of the top")
        cells, flops, below = count(kind)
        rows[(match.group(1), match.group(2))] = (cells, flops)
        srams += below
    rows[("chalk_csu", "top-level glue")] = tuple(glue)
    rows[(sram, "SRAMs")] = (srams, 0)
    return rows


# Cells and flops of the flat run, as flow/synth.tcl reports them
def flat(lanes):
    path = sizes / f"lanes{lanes}" / "flat" / "synth" / "synth_stat.txt"
    text = read(path)
    cells = re.findall(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
    flops = re.findall(r"^flops (\d+)$", text, re.M)
    if len(cells) != 1 or len(flops) != 1:
        fail(f"{path} does not give one cell count and one flop count")
    return int(cells[0]), int(flops[0])


def rank(key):
    module, instance = key
    if module == "chalk_csu":
        return (-1, instance)
    if module == sram:
        return (len(order) + 1, instance)
    return (order.index(module) if module in order else len(order), instance)


tables = {lanes: by_module(lanes) for lanes in (4, 8)}
if set(tables[4]) != set(tables[8]):
    fail("the two lane counts have different instances")
for lanes in (4, 8):
    if tables[lanes][(sram, "SRAMs")][0] != 10:
        fail(f"LANES = {lanes} has {tables[lanes][(sram, 'SRAMs')][0]} SRAMs, expected 10")
flats = {lanes: flat(lanes) for lanes in (4, 8)}

print("module_sizes: synthesized cells and flops, hierarchy kept")
print(f"{'module':18} {'instance':16} {'LANES = 4':>15} {'LANES = 8':>15}")
print(f"{'':35} {'cells':>7} {'flops':>7} {'cells':>7} {'flops':>7}")
for key in sorted(tables[4], key=rank):
    figures = " ".join(f"{value:7d}" for lanes in (4, 8) for value in tables[lanes][key])
    print(f"{key[0]:18} {key[1]:16} {figures}")
totals = {lanes: tuple(sum(row[index] for row in tables[lanes].values()) for index in (0, 1)) for lanes in (4, 8)}
print(f"{'total, by module':35} " + " ".join(f"{value:7d}" for lanes in (4, 8) for value in totals[lanes]))
print(f"{'total, flat':35} " + " ".join(f"{value:7d}" for lanes in (4, 8) for value in flats[lanes]))
print(f"{'difference':35} " + " ".join(f"{totals[lanes][index] - flats[lanes][index]:+7d}"
                                        for lanes in (4, 8) for index in (0, 1)))
for lanes in (4, 8):
    share = 100.0 * (totals[lanes][0] - flats[lanes][0]) / flats[lanes][0]
    print(f"module_sizes: LANES = {lanes}, the module total is {share:+.2f}% of the flat cell count")
EOF
