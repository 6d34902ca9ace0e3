source flow/settings/hron_mmu8_eco2_hold.tcl
