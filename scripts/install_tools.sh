#!/usr/bin/env bash
# =============================================================================
# install_tools.sh : tools and packages that the checks use
# =============================================================================
set -euo pipefail

# Debian packages, installed only where missing
missing=()
command -v iverilog >/dev/null || missing+=(iverilog)
command -v klayout  >/dev/null || missing+=(klayout)
python3 -c 'import numpy' 2>/dev/null || python3 -m pip install -q numpy
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update -qq
    apt-get install -y -qq "${missing[@]}"
fi

# Tools of the machine image, which no registry serves
for tool in signoff yosys openroad sta verilator iverilog klayout python3; do
    command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
    echo "$tool: $(command -v $tool)"
done
test -d "$FLOW_HOME/platforms/asap7" || { echo "missing ASAP7 platform under FLOW_HOME"; exit 1; }
