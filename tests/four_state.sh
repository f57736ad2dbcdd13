#!/usr/bin/env bash
# Four-state reset check of the top level

set -uo pipefail
cd "$(dirname "$0")/.."

# The four-state simulator command comes from the tool make include. It takes
# --top NAME, the sources and plusargs.
sim=${SIM:-}
if [ -z "$sim" ]; then
  echo "four_state: FAIL, SIM names no simulator (usage: SIM=COMMAND tests/four_state.sh [SOURCE...])"
  exit 1
fi
log=${FOUR_STATE_LOG:-build/tb/four_state.log}
mkdir -p "$(dirname "$log")"

if [ $# -gt 0 ]; then
  sources=("$@")
else
  sources=(models/*.sv rtl/common/*.sv rtl/chan/*.sv rtl/top/*.sv tb/nile_ref_pkg.sv tb/nile_tb.sv)
fi

# Run the bench's four-state case, which applies both resets at minimum
# length with the block disabled, then loads the tables and runs a short frame
echo "four_state: simulating ${#sources[@]} files from an unknown start"
$sim --top nile_tb "${sources[@]}" +test=four_state ${FOUR_STATE_PLUSARGS:-} > "$log" 2>&1
status=$?
grep -E "^\[|^ERROR|^BENCH" "$log" | tail -n 12

# Fail unless the run started unknown and ended clean
if [ $status -ne 0 ]; then
  echo "four_state: FAIL, the simulator exited with $status (log $log)"
  exit 1
fi
if ! grep -q "^\[.*\] outputs unknown before reset: out_valid 1" "$log"; then
  echo "four_state: FAIL, the run did not start from unknown flops (log $log)"
  exit 1
fi
if grep -q "^ERROR" "$log" || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "four_state: FAIL, see $log"
  exit 1
fi
echo "four_state: PASS"
