#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=${CHECKS_DIR:-$root/build/checks}/x_after_reset
rtl_dir=$root/rtl
sram_model=$root/tb/models/fakeram7_64x256.sv
bench=$root/tests/x_after_reset_tb.sv
run_rtl=1
netlists=()
time_limit=1800

usage() {
  echo "usage: $0 [--no-rtl] [--rtl-dir DIR] [--sram-model FILE] [--scratch DIR] [NETLIST ...]"
  echo "The RTL runs first, then each netlist (default build/pnr/6_final.v)."
}

while [ $# -gt 0 ]; do
  case $1 in
    --no-rtl) run_rtl=0 ;;
    --rtl-dir) rtl_dir=$2; shift ;;
    --sram-model) sram_model=$2; shift ;;
    --scratch) scratch=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) netlists+=("$1") ;;
  esac
  shift
done
if [ ${#netlists[@]} -eq 0 ]; then
  netlists=("$root/build/pnr/6_final.v")
fi

failures=0
fail() {
  echo "check_x_after_reset: error: $*"
  failures=$((failures + 1))
}

# Check tools and inputs
for tool in iverilog vvp python3 yosys timeout; do
  command -v $tool >/dev/null || { echo "check_x_after_reset: error: $tool not found"; echo "check_x_after_reset: FAIL"; exit 1; }
done
for file in "$bench" "$sram_model"; do
  [ -f "$file" ] || { echo "check_x_after_reset: error: missing $file"; echo "check_x_after_reset: FAIL"; exit 1; }
done
mkdir -p "$scratch"

# Compile and run one design
simulate() {
  local name=$1
  shift
  local log=$scratch/$name.log
  echo "check_x_after_reset: compiling $name"
  if ! iverilog -g2012 -o "$scratch/$name.vvp" -s x_after_reset_tb "$bench" "$@" "$sram_model" \
      >"$scratch/$name.compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$scratch/$name.compile.log" | head -20
    fail "$name does not compile"
    return
  fi
  echo "check_x_after_reset: simulating $name"
  timeout $time_limit vvp -n "$scratch/$name.vvp" >"$log" 2>&1
  local status=$?
  grep "^x_after_reset:" "$log"
  if [ $status -ne 0 ]; then
    tail -5 "$log"
    fail "$name simulation ended with status $status"
  elif ! grep -q "^x_after_reset: RESULT PASS" "$log"; then
    fail "$name has unknown outputs or did not finish its traffic"
  fi
}

# Run the RTL
# Icarus cannot parse every construct of the RTL (struct patterns, arrays of
# structs), so yosys-slang elaborates it as synthesis does and writes it out
# before any optimization, and Icarus simulates that.
if [ $run_rtl -eq 1 ]; then
  package=$rtl_dir/chalk_csu_pkg.sv
  sources=()
  [ -f "$package" ] && sources+=("$package")
  for file in "$rtl_dir"/*.sv; do
    [ "$file" != "$package" ] && [ -f "$file" ] && sources+=("$file")
  done
  elaborated=$scratch/rtl_elaborated.v
  if [ ${#sources[@]} -eq 0 ]; then
    fail "no RTL in $rtl_dir"
  elif ! python3 "$root/scripts/gate_sim_prep.py" --out "$scratch/rtl_cells" --rtl "${sources[@]}"; then
    fail "cannot prepare the cell models for the RTL"
  elif ! yosys -q -l "$scratch/rtl_elaborate.log" -p "
      read_verilog -lib $scratch/rtl_cells/cells.v
      read_verilog -lib -sv $sram_model
      read_slang --top chalk_csu --ignore-assertions ${sources[*]}
      hierarchy -check -top chalk_csu
      proc
      bwmuxmap
      opt_clean
      setattr -unset init
      write_verilog -noattr $elaborated" >/dev/null 2>&1; then
    tail -5 "$scratch/rtl_elaborate.log"
    fail "yosys cannot elaborate the RTL"
  else
    echo "check_x_after_reset: RTL elaborated into $elaborated"
    mapfile -t kit <"$scratch/rtl_cells/kit_files.txt"
    simulate rtl "$elaborated" "$scratch/rtl_cells/cells.v" "${kit[@]}"
  fi
else
  echo "check_x_after_reset: RTL run left out on request"
fi

# Run each netlist
index=0
for netlist in "${netlists[@]}"; do
  index=$((index + 1))
  name=netlist$index
  echo "check_x_after_reset: $name is $netlist"
  if python3 "$root/scripts/gate_sim_prep.py" --out "$scratch/$name" --netlist "$netlist"; then
    mapfile -t kit <"$scratch/$name/kit_files.txt"
    simulate $name "$scratch/$name/netlist.v" "$scratch/$name/cells.v" "${kit[@]}"
  else
    fail "cannot prepare $netlist"
  fi
done

if [ $failures -ne 0 ]; then
  echo "check_x_after_reset: FAIL ($failures)"
  exit 1
fi
echo "check_x_after_reset: PASS"
