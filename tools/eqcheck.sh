#!/usr/bin/env bash
set -euo pipefail

out=$1
netlist=$2
stages=$3
shift 3
top=${EQ_TOP:-hron_mmu}
threads=${EQ_THREADS:-8}
wall=${EQ_WALL_S:-1500}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# FOLDERS
# The checker refuses a path through a link and inputs in its own folder.
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

# LIBRARIES
# Slow corner, every threshold; the SRAMs are compared at their pins as boxes.
libs=()
for vt in L R SL; do
  for group in INVBUF SIMPLE AO OA; do
    file=$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -1)
    zcat "$file" > "$out/in/${group}_${vt}.lib"
    libs+=("in/${group}_${vt}.lib")
  done
  cp $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib "$out/in/SEQ_${vt}.lib"
  libs+=("in/SEQ_${vt}.lib")
done
for macro in fakeram_256x64 fakeram_32x46; do
  cp $platform/lib/NLDM/$macro.lib "$out/in/$macro.lib"
  libs+=("in/$macro.lib")
done

# REFERENCE
# The RTL ties the scan outputs low; the stitched chains drive them, so they are not compared.
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done
# The RTL's clock gate wrapper instantiates the kit's ICG, which the sequential library describes.
defines=()
for define in ${EQ_DEFINES:-}; do defines+=(-D "$define"); done
(cd "$out" && gatesyn ref --top "$top" "${defines[@]}" --lib in/SEQ_R.lib \
  --lib $platform/lib/NLDM/fakeram_256x64.lib --lib $platform/lib/NLDM/fakeram_32x46.lib \
  --remove-port scan_out -o in/ref.v --findings in/ref.findings "${rtl[@]}") > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 1; }

# NETLIST
# A copy whose scan outputs are inner wires, without the cells that only fill rows.
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text)
text = re.sub(r",\s*\n\s*scan_out\)", ")", text)
text = re.sub(r"\n(\s*)output \[15:0\] scan_out;", r"\n\1wire [15:0] scan_out;", text)
text = re.sub(r"\n\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w* \S+ \([^;]*\);", "", text)
open(sys.argv[2], "w").write(text)
PY
rm -rf "$out/in/stages"
cp -r "$(realpath "$stages")" "$out/in/stages"

# JOB
# Two clocks, so the pulse rule is off and crossings stay with the CDC check. Scan and test
# logic are held off, as in the functional mode.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
} > "$out/job.yaml"

status=0
(cd "$out" && eqcheck --config job.yaml) > "$out/eqcheck.log" 2>&1 || status=$?
tail -5 "$out/eqcheck.log"
if [ $status -ne 0 ]; then
  echo "eqcheck: FAIL (exit $status), see $out/eqcheck.log"
  exit 1
fi
echo "eqcheck: PASS"
