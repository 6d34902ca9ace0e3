Run 042: release runs of release 1.4
====================================

``signoff run signoff/LEVEL.toml --release`` ran from the project's checkout at commit ef12873,
whose ``runs/signoff.csv`` holds the figures that record 040 recorded, on the databases of
record 040 (built from 82bc5f1; no layout input changed since). The release bars leave
nothing open, and the run compares the lock, the goals, the faults and the recorded figures.

``hron_mmu8_eco2`` (``build/signoff/release-hron_mmu8_eco2``, 44 minutes on six jobs)::

  PASS  frozen       7 of 7 items passed, 218 s
  PASS  gatesim      24 of 24 items passed, 1393 s
  PASS  mutants      2 of 2 items passed, 2196 s
  PASS  clocks       24 of 24 items passed, 2661 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       10 of 10 items passed, 586 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS hron_mmu8_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``hron_mmu_eco1`` (``build/signoff/release-hron_mmu_eco1``, 34 minutes on eight jobs)::

  PASS  frozen       7 of 7 items passed, 266 s
  PASS  gatesim      22 of 22 items passed, 1093 s
  PASS  clocks       24 of 24 items passed, 1489 s
  PASS  mutants      2 of 2 items passed, 1622 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 305 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hron_mmu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every check of each run passed, and each of the faults was caught again by the test of its
case. Release 1.4 is declared on these two runs, with the sign-off of record 040 and the CI
of record 041. ``make signoff`` was not run as one command in a clean checkout for this
release, and releases 1.0 and 1.3, whose plans the repaired levels take, were not signed off
again.
