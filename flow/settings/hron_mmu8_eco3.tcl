# The snoop repair of release 1.5 keeps release 1.4's plan, chain order and hold cells.
source flow/settings/hron_mmu8_eco2.tcl
