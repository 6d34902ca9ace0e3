Run 046: release runs of release 1.5
====================================

``signoff run signoff/LEVEL.toml --release`` ran from the project's checkout, at commit 0bcd2eb
for ``hron_mmu8_eco3`` and at 3dba38c for ``hron_mmu_eco2`` (the commits between change only
documents and records), whose ``runs/signoff.csv`` holds the figures that record 044
recorded, on the databases of record 044. The release bars leave nothing open, and the run
compares the lock, the goals, the faults and the recorded figures.

``hron_mmu8_eco3`` (``build/signoff/release-hron_mmu8_eco3``, 64 minutes on six jobs)::

  PASS  frozen       7 of 7 items passed, 294 s
  PASS  gatesim      24 of 24 items passed, 1817 s
  PASS  mutants      2 of 2 items passed, 2555 s
  PASS  clocks       24 of 24 items passed, 3226 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       11 of 11 items passed, 570 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS hron_mmu8_eco3: 31 passed; not applicable: antenna, rebuilt, levels

``hron_mmu_eco2`` (``build/signoff/release-hron_mmu_eco2``, 38 minutes on eight jobs)::

  PASS  frozen       7 of 7 items passed, 286 s
  PASS  gatesim      22 of 22 items passed, 1400 s
  PASS  clocks       24 of 24 items passed, 1687 s
  PASS  mutants      2 of 2 items passed, 1699 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       6 of 6 items passed, 290 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hron_mmu_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Every check of each run passed, and each fault was caught again by the test of its case,
``snoop_outside_undone`` by ``outside_snoop_store_held``. Release 1.5 is declared on these two
runs, with the sign-off of record 044 and the CI of record 045. ``make signoff`` was not run as
one command in a clean checkout for this release, and releases 1.0 to 1.4, on which the
levels rest, were not signed off again.

