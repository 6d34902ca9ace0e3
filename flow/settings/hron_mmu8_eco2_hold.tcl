source flow/settings/hron_mmu8_layout2_hold.tcl
