# ECO 2 of release 1.3 keeps the second layout's plan, chain order and hold cells.
source flow/settings/hron_mmu8_layout2.tcl
