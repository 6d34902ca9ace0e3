Run 030: release run of ECO 1 on the database of record 029
==========================================================

``signoff run signoff/hron_mmu8_eco1.toml --release -j 6`` ran from 05:54 to 06:42 (47
minutes) in the working checkout at commit 5300c40, where the locked limits lie beside it, so
that the lock is compared. Its database is that of record 029: the build folders of the clean
clone (``build/hron_mmu``, ``build/hron_mmu8``, ``build/hron_mmu8_eco1``) were copied into the
working checkout's ``build/`` unchanged, since both checkouts are at the same commit. The
figures recorded in ``runs/signoff.csv`` were compared::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       10 of 10 items passed, 346 s
  PASS  bench        16 of 16 items passed, 393 s
  PASS  coverage     3 of 3 items passed, 434 s
  PASS  mutants      2 of 2 items passed, 2617 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS hron_mmu8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals records 026, 027 and 029 (setup +40.7 ps, hold +10.4 ps, 153.8 mW,
98,458 placed cells, mutants 27 of 30 and 17 of 20). Release 1.2 stands on this run with the
bench of commit 5300c40. Not applicable: antenna (the kit has no antenna rules), rebuilt (no
committed views), levels (no hardened block inside), faults (no project fault is listed). The
own scripts of the ECO were not run again here; record 029 ran them on the same database.
