set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF); the SRAM views last.
foreach vt {L R SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_32x46.lef

# Only flops that have a scan twin (DFFHQN to SDFH) are mapped, so the floorplan can swap them.
# Weak and fractional drives are left out as the platform does, to keep the rows routable.
set_dont_use {*DFFHQx4* *DFFL* *DFFASR* *DHL* *DLL* *SDF* *ICG* *x1p*_ASAP7* *xp*_ASAP7* TAPCELL* FILLER* DECAP*}

# DESIGN
# Registers keep their names and polarity, so that equivalence and the RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort high -stages $out/synth_stages
write_netlist $out/synth.v

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
