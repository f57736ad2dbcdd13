#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail

if [ $# -lt 7 ]; then
  echo "usage: tools/eqcheck.sh LEVEL TOP NETLIST STAGES 'CLOCKS' 'MACROS' RTL.." >&2
  echo "a macro is a kit macro's name or the path of its Liberty file" >&2
  exit 2
fi
level=$1
top=$2
netlist=$3
stages=$4
clocks=($5)
macros=($6)
shift 6
sources=("$@")
threads=${EQCHECK_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}

for path in "$netlist" "$stages"; do
  if [ ! -e "$path" ]; then
    echo "eqcheck: $path is missing" >&2
    exit 1
  fi
done

# Work in the real folder, with the inputs one folder below, since eqcheck
# refuses paths through links and inputs in its working folder
mkdir -p build/eq
work=$(realpath build/eq)/$level
rm -rf "$work"
mkdir -p "$work/in"

# Gather the slow libraries, macros last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for macro in "${macros[@]}"; do
  case $macro in
    */*) libraries+=("$(realpath "$macro")") ;;
    *) libraries+=("$lib_dir/$macro.lib") ;;
  esac
done

# Write the reference without the scan outputs, which only the layout drives
echo "eqcheck: reference of $top from ${#sources[@]} files"
gatesyn ref --top "$top" --threads "$threads" $(printf -- '--lib %s ' "${libraries[@]}") \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist without its scan outputs, and the synthesis stages as hints
python3 tools/drop_ports.py "$netlist" "$work/in/net.v" "$top" scan_out
cp -r "$stages" "$work/in/stages"

# Write the job
quoted() {
  local words=()
  for word in "$@"; do
    words+=("'$word'")
  done
  local IFS=,
  echo "[${words[*]}]"
}
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  # Crossings between the clocks are left to the sign-off crossing check
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove; only exit 0 passes, and 2 means no answer
echo "eqcheck: $netlist against the RTL, clocks ${clocks[*]}"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -o "Verdict: .*" "$work/run.log" | cut -c1-200 || tail -5 "$work/run.log"
if [ $status -ne 0 ]; then
  echo "eqcheck: $level FAILED (exit $status), see $work/run.log" >&2
  exit 1
fi

# Count the spare flops
# The checker keeps them as registers of the netlist alone and passes, since
# their open QN reaches no compared point.
python3 - "$netlist" "$work/report.json" <<'EOF_PY'
import json
import re
import sys

text = open(sys.argv[1]).read()
spares = len(re.findall(r"^\s*(?:SDF|DFF)\w*\s+\\?spare_\S*\s*\(", text, re.M))
golden, netlist = json.load(open(sys.argv[2]))["counted"]["stores"]
print(f"eqcheck: {netlist} registers in the netlist and {golden} in the reference, "
      f"{spares} spare flops left unpaired since they reach no compared point")
EOF_PY
echo "eqcheck: $level equivalent"
