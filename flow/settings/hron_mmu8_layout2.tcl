# Second layout of the eight-thread level: release 1.2's function on release 1.1's outline,
# macros, regions and pins, with the chains stitched again in the order of the tree.
set plan_level hron_mmu8
set scan_order leaves
