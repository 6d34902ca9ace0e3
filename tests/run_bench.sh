#!/usr/bin/env bash
set -euo pipefail

simulator=${1:-verilator}
filter=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/$simulator
mkdir -p "$build"
threads=3

# SOURCES
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
python3 - "$build/files.f" "$build/runs.txt" <<'PY'
import json, os, sys, glob
files, runs = sys.argv[1], sys.argv[2]
design = {}
if os.path.exists("design.json"):
    design = json.load(open("design.json"))
rtl = list(design.get("files") or ["rtl/hron_mmu_pkg.sv"])
rtl = [f for f in rtl if f.endswith("_pkg.sv")] + sorted(f for f in set(rtl + glob.glob("rtl/*.sv")) if not f.endswith("_pkg.sv"))
bench = (design.get("bench") or {}).get("files") or ["model/hron_mmu_model.sv", "tb/hron_mmu_tb.sv"]
macros = [f for f in ("sim/fakeram_256x64.sv", "sim/fakeram_32x46.sv") if os.path.exists(f) and f not in rtl + bench]
with open(files, "w") as out:
    for name in rtl + macros + bench:
        out.write(name + "\n")
plusargs = [
    "+test=workload", "+test=bist", "+test=reset_clk", "+test=reset_hclk", "+test=snoop", "+test=reload",
    "+test=mgmt", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=cases"]
listed = (design.get("bench") or {}).get("plusargs") or []
if listed != plusargs:
    print("note: design.json lists bench runs %s" % listed)
with open(runs, "w") as out:
    for entry in plusargs:
        out.write(entry + "\n")
PY
period=$(python3 -c "import json,os; d=json.load(open('design.json')) if os.path.exists('design.json') else {}; print((d.get('clocks') or [{'period_ns':0.833}])[0]['period_ns'])")

# BUILD
case $simulator in
  verilator)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j $threads \
      --top-module hron_mmu_tb -Mdir "$build/obj" -o hron_mmu_tb \
      -f "$build/files.f" "$cell_model" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
    ;;
  poppy)
    ;;
  *)
    echo "unknown simulator $simulator"; exit 2 ;;
esac

# RUNS
failed=0
total_start=$(date +%s.%N)
while read -r entry; do
  [ -z "$entry" ] && continue
  if [ -n "$filter" ] && [[ "$entry" != *"$filter"* ]]; then continue; fi
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  status=0
  case $simulator in
    verilator) "$build/obj/hron_mmu_tb" $entry +period_ns=$period > "$log" 2>&1 || status=$? ;;
    poppy) poppy sim --threads 1 --build-threads $threads --cache "$build/cache" --timescale 1ps/1ps \
             --top hron_mmu_tb -f "$build/files.f" "$cell_model" $entry +period_ns=$period > "$log" 2>&1 || status=$? ;;
  esac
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
