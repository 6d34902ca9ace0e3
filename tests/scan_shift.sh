#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
layout=${FLOW_OUT:-build/hron_mmu}
netlist=${1:-$layout/final.v}
bad_case=${2:-}
report=${SCAN_REPORT:-$layout/reports/scan_chains.txt}
out=$layout/scan_shift
if [ -n "$bad_case" ]; then
  out=$layout/scan_shift_$(basename "$bad_case" .txt)
fi
rm -rf "$out"
mkdir -p "$out"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# CHAIN LENGTHS
# Taken from the stitch, so that the netlist is held to the chains that were built.
plusargs=()
while read -r chain flops _; do
  plusargs+=("+length_${chain}=${flops}")
done < <(awk '/^chain/ {print $2, $3}' "$report")
if [ ${#plusargs[@]} -ne 16 ]; then
  echo "scan_shift: FAIL, $report lists ${#plusargs[@]} chains"
  exit 1
fi

# NETLIST
# Row fillers and taps have no function and no model. A bad case reconnects one scan input.
python3 - "$netlist" "$out/netlist.v" "$bad_case" <<'PY'
import json, re, subprocess, sys
source, target, bad_case = sys.argv[1:4]
text = open(source).read()
text = re.sub(r"\n\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w* \S+ \([^;]*\);", "", text)
if bad_case:
    subprocess.run([sys.executable, "scripts/scan_chains.py", source, "--json", target + ".chains.json"], check=False)
    chains = json.load(open(target + ".chains.json"))["chains"]
    for line in open(bad_case):
        words = line.split()
        if len(words) != 4 or words[0] != "bypass":
            continue
        chain, position = int(words[1]), int(words[3])
        elements = chains[chain]["elements"]
        skipped, following = elements[position], elements[position + 1]
        start = -1
        for candidate in ("\\" + following["name"] + " ", following["name"] + " "):
            start = text.find(candidate)
            if start >= 0:
                break
        end = text.find(";", start)
        body = text[start:end]
        source_net = skipped["si"] if re.fullmatch(r"\w+", skipped["si"]) else "\\" + skipped["si"] + " "
        changed = re.sub(r"\.SI\(\s*\\?%s\s*\)" % re.escape(following["si"]), lambda m: ".SI(%s)" % source_net, body)
        if start < 0 or changed == body:
            sys.exit("scan_shift: cannot apply %s" % line.strip())
        text = text[:start] + changed + text[end:]
        print("scan_shift: bad case, chain %d bypasses %s" % (chain, skipped["name"]))
open(target, "w").write(text)
PY

# CELL MODELS
# The kit models its RVT cells; the LVT and SLVT twins share their function and take their names.
for vt in R L SL; do
  for file in "$cells"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$file"
  done > "$out/cells_$vt.v"
done
{
  echo "$out/cells_R.v"
  echo "$out/cells_L.v"
  echo "$out/cells_SL.v"
  echo sim/fakeram_256x64.sv
  echo sim/fakeram_32x46.sv
  echo "$out/netlist.v"
  echo tb/scan_shift_tb.sv
} > "$out/files.f"

# SHIFT
status=0
bash tools/netlist_sim.sh "$out" scan_shift_tb "$out/files.f" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
grep "scan_shift:" "$out/sim.log" | tail -20
if [ $status -ne 0 ] || ! grep -q "scan_shift: PASS" "$out/sim.log"; then
  echo "scan_shift: FAIL (simulator exit $status), see $out/sim.log"
  exit 1
fi
