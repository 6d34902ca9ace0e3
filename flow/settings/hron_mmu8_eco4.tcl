# The snoop repair of release 1.6 keeps the plan, chain order and hold cells of releases 1.4
# and 1.5.
source flow/settings/hron_mmu8_eco3.tcl
