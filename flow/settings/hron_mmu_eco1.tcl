# The repaired four-thread level: release 1.0's outline and macros, and its pins taken from the
# release's routed DEF.
set plan_level hron_mmu
set pins_from build/hron_mmu/final.def
