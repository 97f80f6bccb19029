#!/usr/bin/env bash
# Tool installation
set -euo pipefail

# check the machine image's EDA tools
missing=()
for tool in yosys openroad verilator iverilog klayout signoff; do
  if ! command -v "$tool" >/dev/null; then
    missing+=("$tool")
  fi
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_tools: missing from the machine image: ${missing[*]}" >&2
  exit 1
fi

# add Debian packages that the scripts call
packages=()
for pair in make:make rsync:rsync xvfb-run:xvfb python3:python3 rumur:rumur; do
  command -v "${pair%%:*}" >/dev/null || packages+=("${pair#*:}")
done
if [ ${#packages[@]} -gt 0 ]; then
  echo "install_tools: installing ${packages[*]}"
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${packages[@]}"
fi
echo "install_tools: all tools present"
