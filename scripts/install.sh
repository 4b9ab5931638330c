#!/usr/bin/env bash
# Tool installation
set -euo pipefail

# install Debian packages
export DEBIAN_FRONTEND=noninteractive
missing=()
for package in make git rsync python3 tcl tcllib; do
  dpkg -s "$package" >/dev/null 2>&1 || missing+=("$package")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "install: apt-get install ${missing[*]}"
  apt-get update -q
  apt-get install -y -q "${missing[@]}"
fi

# PyYAML reads the flow's variable table (scripts/stage_stamp.py)
if ! python3 -c "import yaml" >/dev/null 2>&1; then
  echo "install: apt-get install python3-yaml"
  apt-get update -q
  apt-get install -y -q python3-yaml
  if ! python3 -c "import yaml" >/dev/null 2>&1; then
    echo "install: python3 -m pip install pyyaml"
    python3 -m pip install -q pyyaml
  fi
fi

# check the EDA tools of the machine image
status=0
for tool in signoff openroad yosys verilator iverilog klayout; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "install: $tool at $(command -v "$tool")"
  else
    echo "install: $tool is missing; it comes with the machine image and cannot be installed here"
    status=1
  fi
done
for folder in "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" "${PDK_ROOT:-/opt/pdk}/asap7"; do
  if [ -d "$folder" ]; then
    echo "install: found $folder"
  else
    echo "install: $folder is missing"
    status=1
  fi
done
exit $status
