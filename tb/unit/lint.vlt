`verilator_config

lint_off -rule DECLFILENAME -file "*rtl/hron_mmu_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/hron_mmu_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/hron_mmu_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slb_thread.sv" -match "*mgmt_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/slb_thread.sv" -match "*flags_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mbist_collar.sv" -match "*bist_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mbist_collar.sv" -match "*bist_addr*"
lint_off -rule TIMESCALEMOD
lint_off -file "*platforms/asap7/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb_regs.sv" -match "*haddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ahb_regs.sv" -match "*htrans*"
