#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
build=build/tb/xcheck_$(basename "$design" .json)
mkdir -p "$build"
defines=()
for define in $(python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$design"); do
  defines+=("-D$define")
done
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs the four-state reset check on the given design files, or on the
# design's own list; prints PASS or FAIL and returns 0 on PASS.
check() {
  local name=$1
  shift
  local list=$build/$name.f
  if [ $# -gt 0 ]; then
    printf '%s\n' rtl/hron_mmu_pkg.sv "$@" > "$list"
  else
    python3 - "$design" > "$list" <<'PY'
import glob, json, os, sys
design = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {}
rtl = list(design.get("files") or ["rtl/hron_mmu_pkg.sv"])
rtl_dir = os.path.dirname(rtl[0])
sim_dir = os.path.join(os.path.dirname(rtl_dir), "sim")
rtl = [f for f in rtl if f.endswith("_pkg.sv")] + sorted(f for f in set(rtl + glob.glob(rtl_dir + "/*.sv")) if not f.endswith("_pkg.sv"))
print("\n".join(rtl + [f for f in (sim_dir + "/fakeram_256x64.sv", sim_dir + "/fakeram_32x46.sv") if os.path.exists(f)]))
PY
  fi
  printf '%s\n' tb/xcheck_tb.sv "$cell_model" >> "$list"
  bash tools/simulate.sh run four-state "$build" xcheck_tb "$list" "${defines[@]}" > "$build/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$build/$name.log"; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (see $build/$name.log)"
  grep -m 5 "^XCHECK\|rror" "$build/$name.log"
  return 1
}

case ${1:-} in
  --self-test)
    if check no_reset tests/cases/xcheck_no_reset.sv; then
      echo "the check passed a design with an unreset output"
      exit 1
    fi
    check design
    ;;
  "")
    check design
    ;;
  *)
    check custom "$@"
    ;;
esac
