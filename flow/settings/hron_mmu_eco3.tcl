# The snoop repair of release 1.6 keeps the outline, macros and pins of releases 1.0, 1.4
# and 1.5, which are equal pin for pin.
source flow/settings/hron_mmu_eco2.tcl
