#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/infra
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p $build

rtl="rtl/hron_mmu_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/mbist_collar.sv
     rtl/mem_256x64.sv rtl/mem_32x46.sv rtl/slb_thread.sv rtl/mbist_ctrl.sv rtl/ahb_regs.sv rtl/cfg_cdc.sv"
models="sim/fakeram_256x64.sv sim/fakeram_32x46.sv"

for top in sync_2ff reset_sync clock_gate mem_256x64 mem_32x46 slb_thread mbist_ctrl ahb_regs cfg_cdc; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN tb/unit/lint.vlt -v $cells $rtl $models --top-module $top
done

bench() {
  name=$1
  shift
  verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir $build/$name "$@" --top-module $name > $build/$name.build.log 2>&1
  $build/$name/V$name | tee $build/$name.log | grep -E "ERROR|BENCH"
  grep -q "^BENCH PASS" $build/$name.log && ! grep -q "BENCH FAIL" $build/$name.log
}

bench mem_model_tb $rtl $models tb/mem_model_tb.sv
bench reset_sync_tb rtl/sync_2ff.sv rtl/reset_sync.sv tb/unit/reset_sync_tb.sv
bench slb_thread_tb -v $cells $rtl $models tb/unit/slb_thread_tb.sv
bench mbist_ctrl_tb $rtl $models tb/unit/mbist_ctrl_tb.sv
bench ahb_cdc_tb $rtl $models tb/unit/ahb_cdc_tb.sv
