Run 027: release run of ECO 1 (release 1.2)
===========================================

``signoff run signoff/hron_mmu8_eco1.toml --release -j 6`` ran from 22:37 to 23:27 in the
working checkout at commit 8863c75, where the locked limits lie beside it, so that the lock is
compared. Its database was built there by the same make targets as in the clean checkout of
record 026 (``make gds LEVEL=hron_mmu8``, then ``make ci-eco1``). Both final DEFs are
byte-equal to those of record 026; the GDS files differ only in the time stamp of their
header. The figures recorded by record 026 were compared::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       10 of 10 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS hron_mmu8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals record 026 (setup +40.7 ps, hold +10.4 ps, port skew 15.8 ps, 153.8 mW,
static drop 1.80% on VDD, 98,458 placed cells). Release 1.2 of ``hron_mmu8`` is declared on
this run. Not applicable: antenna (the kit has no antenna rules), rebuilt (no committed
views), levels (no hardened block inside), faults (no project fault is listed).
