source flow/settings/hron_mmu8_eco3_hold.tcl
