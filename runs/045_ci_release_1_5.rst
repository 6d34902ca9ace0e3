Run 045: CI with the levels of release 1.5
==========================================

``.ci/run`` ran in a fresh clone of commit 3cbe71b with an empty ``HOME``, from 16:55 to 18:09,
while the machine also ran the views of both new levels and the whole sign-off of
``hron_mmu8_eco3`` (record 044). All 17 steps passed in about 4,430 s (74 minutes)::

  === function-hron_mmu8_eco3: pass
  === function-hron_mmu_eco2: pass
  === xcheck-hron_mmu8_eco3: pass
  === xcheck-hron_mmu_eco2: pass
  flows: 967 s
  === repaired-1.4: pass        (repaired levels: 908 s)
  === repaired-1.5: pass        (repaired levels: 1040 s)
  17 passed, 0 failed

The function step now also runs lock, design and bench of the two copies of release 1.5, and
the four-state check runs on seven design files. After the flows of releases 1.0 and 1.3, the
levels of release 1.4 and then those of release 1.5 are laid out side by side, each with its
router checks, the early sign-off of its placement, equivalence, the floorplan check, the
scan shift and their bad cases, the hold-buffer census at eight threads and the pin
comparison with the release it replaces.

The final DEFs of the clone equal, byte for byte, those that make built in the project's own
build folder, from which the sign-off of record 044 ran:

=====================  ==================
Level                  final.def sha256
=====================  ==================
``hron_mmu``           16e72e7da70dcc89…
``hron_mmu8_layout2``  e5c62e978f7db619…
``hron_mmu8_eco2``     5f6f0c0af62af6b9…
``hron_mmu_eco1``      32477ef930f74cbb…
``hron_mmu8_eco3``     c01de3cb865967ca…
``hron_mmu_eco2``      506b697a1d576d61…
=====================  ==================

The run is further above the aim of 30 minutes than before: six full layouts in three pairs
take 49 minutes. A CI that starts the levels of release 1.5 from saved layouts of the
releases would save 30 minutes, but a clean clone has none.
