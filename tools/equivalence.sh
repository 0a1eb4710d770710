#!/bin/bash
# usage: tools/equivalence.sh DESIGN_JSON NETLIST.v OUT_DIR [REFERENCE.v]
# Proves a layout netlist equal to the RTL in functional mode: the reference is built from the
# RTL without the scan outputs, and scan_en and test_mode are held at 0. Given REFERENCE.v, a
# netlist already proved equal to the RTL, the layout netlist is proved equal to that one.
set -euo pipefail
design_json=$1
netlist=$2
out=$3
reference_netlist=${4:-}
threads=${THREADS:-8}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")

# the checker refuses paths through links and inputs in its own folder
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
mkdir -p "$out/reference" "$out/layout"

libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  for family in AO OA SIMPLE; do
    libs+=("$lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz")
  done
done
libs+=("$lib_dir/fakeram7_256x256.lib" "$lib_dir/fakeregfile_64x64.lib")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# a netlist copy loses the scan outputs, which stay as wires
strip_scan_outputs() {
  python3 - "$1" "$2" <<'STRIP'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end], count=1)
body = re.sub(r"\boutput(\s*\[15:0\]\s*)scan_out\s*;", r"wire\1scan_out;", text[header_end:], count=1)
if body == text[header_end:]:
    sys.exit("equivalence: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
STRIP
}

if [ -z "$reference_netlist" ]; then
  gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$out/reference/findings.txt" -o "$out/reference/reference.v" $files \
    > "$out/reference.log" 2>&1
  reference_paths="['reference/reference.v', 'reference/reference.v.boxes']"
else
  strip_scan_outputs "$reference_netlist" "$out/reference/reference.v"
  reference_paths="['reference/reference.v']"
fi
strip_scan_outputs "$netlist" "$out/layout/$top.v"

{
  echo "input_paths:"
  echo "  - $reference_paths"
  if [ -z "$reference_netlist" ]; then
    echo "  - ['layout/$top.v', 'reference/reference.v.boxes']"
  else
    echo "  - ['layout/$top.v']"
  fi
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "budget_wall_s: 1800"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
# exit 3 marks a difference found, which the damaged case must give; any other miss is 1
if [ "$status" -eq 1 ]; then
  echo "equivalence: the netlists differ, see $out/eqcheck.log"
  exit 3
elif [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (exit $status), see $out/eqcheck.log"
  exit 1
fi
echo "equivalence: $netlist equals ${reference_netlist:-the RTL}"
