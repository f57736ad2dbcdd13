#!/usr/bin/env bash
# Layout stage run

set -euo pipefail

level=$1
stage=$2
logs=$FLOW_RESULTS/logs
mkdir -p "$logs"

echo "flow: $level $stage"
start=$(date +%s)
if ! $FLOW_TOOL -log "$logs/$stage.log" "flow/$stage.tcl" > /dev/null; then
  tail -20 "$logs/$stage.log"
  exit 1
fi
echo "$stage $(( $(date +%s) - start )) s" | tee "$logs/$stage.time"
