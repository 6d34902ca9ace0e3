#!/usr/bin/env bash
set -euo pipefail

simulator=${1:-verilator}
filter=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
case $simulator in
  verilator) state=two-state ;;
  four-state) state=four-state ;;
  *) echo "usage: run_bench.sh [verilator|four-state] [RUN]"; exit 2 ;;
esac
design=${DESIGN_JSON:-design.json}
build=$root/build/tb/$simulator-$(basename "$design" .json)
mkdir -p "$build"

# SOURCES
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
python3 - "$build/files.f" "$build/runs.txt" "$cell_model" "$design" <<'PY'
import json, os, sys, glob
files, runs, cell_model, design_file = sys.argv[1:5]
design = json.load(open(design_file))
rtl = list(design["files"])
rtl_dir = os.path.dirname(rtl[0])
rtl = [f for f in rtl if f.endswith("_pkg.sv")] + sorted(f for f in set(rtl + glob.glob(rtl_dir + "/*.sv")) if not f.endswith("_pkg.sv"))
bench = design["bench"]["files"]
sim_dir = os.path.join(os.path.dirname(rtl_dir), "sim")
macros = [f for f in (sim_dir + "/fakeram_256x64.sv", sim_dir + "/fakeram_32x46.sv") if os.path.exists(f) and f not in rtl + bench]
defines = ["+define+%s=%s" % item for item in (design.get("defines") or {}).items()]
incdirs = ["+incdir+" + os.path.abspath(d) for d in design["bench"].get("inc") or []]
with open(files, "w") as out:
    for name in defines + incdirs + [os.path.abspath(f) for f in rtl + macros + bench] + [cell_model]:
        out.write(name + "\n")
with open(runs, "w") as out:
    for entry in design["bench"]["plusargs"]:
        out.write(entry + "\n")
PY
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")

# The four-state simulator looks for included files in its working folder first, so a patched
# copy runs from its own root, where its includes lie.
rundir=$(python3 -c "import json, os, sys; inc = json.load(open(sys.argv[1]))['bench'].get('inc') or ['.']; print(os.path.abspath(inc[0]))" "$design")

# BUILD
bash tools/simulate.sh build $state "$build" hron_mmu_tb "$build/files.f"

# RUNS
failed=0
total_start=$(date +%s.%N)
while read -r entry; do
  [ -z "$entry" ] && continue
  if [ -n "$filter" ] && [[ "$entry" != *"$filter"* ]]; then continue; fi
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  (cd "$rundir" && bash "$root/tools/simulate.sh" run $state "$build" hron_mmu_tb "$build/files.f" $entry +period_ns=$period) \
    > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
  # A failed assertion or a non-zero exit fails the run even after BENCH PASS
  if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ] \
     && ! grep -qE "BENCH FAIL|AssertFail|Assertion failed|^%Error|^\[[0-9]+\] %Error" "$log"; then
    printf "PASS %-24s %6.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "FAIL %-24s %6.1f s  see %s\n" "$name" "$seconds" "$log"
    grep -m 5 -E '^ERROR|AssertFail|Assertion failed|%Error' "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s, $failed failed"
[ $failed -eq 0 ]
