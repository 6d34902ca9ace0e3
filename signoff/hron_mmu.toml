include = "signoff/hron_mmu.limits.toml"
design = "design.json"

[files]
synth = "build/hron_mmu/synth.v"
def = "build/hron_mmu/final.def"
gds = "build/hron_mmu/final.gds"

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
