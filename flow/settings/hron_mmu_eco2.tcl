# The snoop repair of release 1.5 keeps the outline, macros and pins of releases 1.0 and 1.4,
# which are equal pin for pin.
source flow/settings/hron_mmu_eco1.tcl
