include = ["signoff/hron_mmu_eco3.limits.toml", "signoff/bumps.toml"]
design = "designs/hron_mmu_eco3.json"

# The level's layout folder and the release 1.5 layout that it replaces; a sign-off of
# saved layouts gives -D layout=FOLDER -D release=FOLDER.
[vars]
layout = "build/hron_mmu_eco3"
release = "build/hron_mmu_eco2"

# The repaired RTL synthesized with the level's settings.
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

# MACRO POWER
# The specification's estimates are 4.0 mW for a 256x64 macro and 1.2 mW for a 32x46 macro.
# The macros' Liberty already charges 1.345 pJ on each clock edge and 0.13 mW of leakage,
# 3.36 to 3.41 mW on the workload, and macro_mw is added to that. The 256x64 gets the
# difference to 4.0 mW. The 32x46 gets no entry: its Liberty figure alone is above 1.2 mW.
[power]
mode = "func"
macro_mw.fakeram_256x64 = 0.65

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT DRIVERS AND LOADS
# The specification gives no drive or load for the block's ports; a two-times buffer and 10 fF
# stand for the neighbouring logic at every port.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# TEST PORTS IN THE FUNCTIONAL MODES
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0, 50]
output_pct = [0, 50]

# SHIFT MODE
# The tester runs both clocks at 10 ns; every port keeps its functional budget in ns.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "mgmt_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "rc_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "snp_*"
modes = ["shift"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "asynchronous pin resets, each brought into its domain by reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_request_h", "u_cfg_cdc.bist_request_h", "u_cfg_cdc.config_ack", "u_cfg_cdc.copy_needed", "u_cfg_cdc.bist_ack", "status_busy", "status_done"]
reason = "requests and acknowledges of the four-phase handshakes, and the BIST status levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_table_base", "u_cfg_cdc.held_table_size", "u_cfg_cdc.held_partition", "u_cfg_cdc.held_bist_check"]
reason = "held while the request is up and taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_large", "u_mbist.fail_small"]
reason = "stable before done rises and taken when the synchronized done rises"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between the hclk and the clk part of a scan chain"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers take word accesses only, and SEQ and NONSEQ transfers are served alike"

[[allow]]
what = "unread_input"
names = ["l2_rsp_data[9]", "l2_rsp_data[10]", "l2_rsp_data[11]", "l2_rsp_data[12]", "l2_rsp_data[108]", "l2_rsp_data[109]", "l2_rsp_data[110]", "l2_rsp_data[111]", "l2_rsp_data[113]", "l2_rsp_data[114]", "l2_rsp_data[115]", "l2_rsp_data[116]", "l2_rsp_data[117]", "l2_rsp_data[118]", "l2_rsp_data[119]", "l2_rsp_data[121]", "l2_rsp_data[122]", "l2_rsp_data[123]", "l2_rsp_data[124]", "l2_rsp_data[125]", "l2_rsp_data[126]", "l2_rsp_data[127]", "l2_rsp_data[137]", "l2_rsp_data[138]", "l2_rsp_data[139]", "l2_rsp_data[140]", "l2_rsp_data[236]", "l2_rsp_data[237]", "l2_rsp_data[238]", "l2_rsp_data[239]", "l2_rsp_data[241]", "l2_rsp_data[242]", "l2_rsp_data[243]", "l2_rsp_data[244]", "l2_rsp_data[245]", "l2_rsp_data[246]", "l2_rsp_data[247]", "l2_rsp_data[249]", "l2_rsp_data[250]", "l2_rsp_data[251]", "l2_rsp_data[252]", "l2_rsp_data[253]", "l2_rsp_data[254]", "l2_rsp_data[255]"]
reason = "reserved PTE bits and the bits beside R and C in bytes 14 and 15, which the interface specification leaves unused"

[[allow]]
what = "unread_input"
names = ["mgmt_data[56]", "mgmt_data[57]", "mgmt_data[58]", "mgmt_data[59]", "mgmt_data[60]", "mgmt_data[61]", "mgmt_data[62]", "mgmt_data[63]", "mgmt_data[64]", "mgmt_data[65]", "mgmt_data[66]", "mgmt_data[67]", "mgmt_data[68]", "mgmt_data[69]", "mgmt_data[70]", "mgmt_data[71]", "mgmt_data[72]", "mgmt_data[73]", "mgmt_data[74]", "mgmt_data[75]", "mgmt_data[76]", "mgmt_data[77]", "mgmt_data[78]", "mgmt_data[79]", "mgmt_data[80]", "mgmt_data[81]", "mgmt_data[82]", "mgmt_data[83]", "mgmt_data[84]", "mgmt_data[85]", "mgmt_data[86]", "mgmt_data[87]", "mgmt_data[88]", "mgmt_data[89]", "mgmt_data[90]", "mgmt_data[91]"]
reason = "reserved bits of the management operand"

[[allow]]
what = "unread_input"
names = ["snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]", "snp_addr[5]", "snp_addr[6]"]
reason = "a snoop names a 128-byte line, so the byte offset is ignored"

# FAULTS OF THE REPAIR
# Each undoes one change of the repair in a copy made afresh, and the bench test of its case
# must fail: the table change, TLB invalidate all and snoop cases in the cases run, the BIST
# start cases in the bist run.
[[fault]]
name = "repair_store_table_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/repair_store_table_undone.patch"
fails = "bench:run/test=cases*"

[[fault]]
name = "repair_install_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/repair_install_undone.patch"
fails = "bench:run/test=cases*"

[[fault]]
name = "repair_stale_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/repair_stale_undone.patch"
fails = "bench:run/test=cases*"

[[fault]]
name = "repair_settle_start_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/repair_settle_start_undone.patch"
fails = "bench:run/test=bist*"

[[fault]]
name = "repair_reset_start_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/repair_reset_start_undone.patch"
fails = "bench:run/test=bist*"

# FAULTS OF THE SNOOP REPAIRS
# The first undoes the wait of a snoop outside the table for the R/C stores to its line that
# are open at its arrival, the second the hold of snoops while a table change is under way.
[[fault]]
name = "snoop_outside_open_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/snoop_outside_open_undone.patch"
fails = "bench:run/test=cases*"

[[fault]]
name = "snoop_change_undone"
build = "rm -f build/hron_mmu_eco3/src/applied && make hron_mmu_eco3-source && patch -d build/hron_mmu_eco3/src -p1 --fuzz=0 < tests/faults/snoop_change_undone.patch"
fails = "bench:run/test=cases*"

# FROZEN AGAINST RELEASE 1.5
# The repair of the table change is laid out anew on the plan of releases 1.4 and 1.5, so its
# ports, its pins in their order, its outline and its M8 and M9 supply wiring are the release's;
# placement and clock tree are new.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a new layout of the repair replaces release 1.5 without a change in the parent"

# REPAIR TARGETS
# The repair adds one flop and a few gates, so the level may draw at most 2% more power on the
# workload than release 1.5 (123.2 mW).
[[goal]]
figure = "power_mw"
max = 125.7
