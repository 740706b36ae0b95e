#!/usr/bin/env bash
# Values of flow variables, as the flow's own makefile sets them
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
make --no-print-directory -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" \
  DESIGN_CONFIG="$root/flow/config.mk" $(printf 'print-%s ' "$@") | sed -n 's/^[A-Z_0-9]*: //p'
