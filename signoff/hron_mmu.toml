include = "signoff/hron_mmu.limits.toml"
design = "design.json"

# The layout folder; a sign-off of a saved layout gives -D layout=FOLDER.
[vars]
layout = "build/hron_mmu"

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

[power]
mode = "func"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_32x46 = 1.2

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
