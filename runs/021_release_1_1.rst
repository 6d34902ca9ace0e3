021 Release 1.1: both levels from a clean checkout
==================================================

``make signoff`` ran in a clean clone of commit b8545fd, with an empty ``build/``. It laid
out both levels, ``hron_mmu8`` on 7 threads and ``hron_mmu`` on 8, then ran the whole
sign-off of each with ``--record`` and the own scripts of each (four-state check, scan
shift through every chain, floorplan check, equivalence). The eight-thread layout had been
started from commit b2dd76d in the same clone; the commits between change only the bench's
record and the documents, and the flow's content stamps found nothing to rebuild.

The layout of ``hron_mmu8`` differs from run 019 in one way. Freezing the outline rounds the
middle of the west edge to the track below, so the request group sits one track (48 nm)
lower, and placement starts from other pins. The layout of ``hron_mmu`` is that of release
1.0: every stage summary matches record 017 to the cell.

Flow
----

=========  ============  ========  ========  =========  ========  ==========  ======  ======
Level      Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router DRC  Cells   Util.
=========  ============  ========  ========  =========  ========  ==========  ======  ======
hron_mmu8  place         +18.0     0.0       -6.2                             87,107  67.4%
hron_mmu8  cts           +18.6     0.0       +15.0                            94,946  69.3%
hron_mmu8  global route  +15.6     0.0       +15.0      0                     96,174  69.5%
hron_mmu8  route         +35.3     0.0       +8.5       0         0           96,174  69.5%
hron_mmu8  eco           +38.1     0.0       +15.3      0         0           98,370  70.0%
hron_mmu   eco           +55.2     0.0       +12.3      0         0           73,951  68.4%
=========  ============  ========  ========  =========  ========  ==========  ======  ======

The ECO of ``hron_mmu8`` inserted 2,195 hold buffers and one repair buffer, which took hold
from +8.5 to +15.3 ps at the fast corner on extracted wires.

Sign-off
--------

::

  SIGNOFF PASS hron_mmu8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's own folder, and the record is
written, not compared, by a run that records. The release run below compares both.

===============================  =====================  =====================
Figure (sign-off)                hron_mmu8              hron_mmu
===============================  =====================  =====================
Setup slack, SS, func and bist   +40.8 ps               +68.9 ps
Setup slack, SS, shift           +4.67 ns               +4.70 ns
Hold slack, FF                   +14.7 ps               +12.2 ps
Port skew (limit 41.65 ps)       15.9 ps                6.7 ps
Placed cells                     98,337                 73,926
Synthesized cells                78,728                 61,958
Die                              42,288 um2             36,496 um2
Power, TT workload               153.8 mW               122.8 mW
Static IR drop, VDD / VSS        1.80% / 1.55%          1.36% / 1.58%
Coverage, lines / branches       99.6% / 99.3%          99.6% / 99.3%
Mutants, all / control           27 of 30 / 17 of 20    27 of 30 / 17 of 20
BIST cycles                      5,141                  5,141
DRC, LVS, equivalence            clean, clean, pass     clean, clean, pass
===============================  =====================  =====================

The figures of ``hron_mmu`` equal those of record 017 and the rows of ``runs/signoff.csv``.
Its branch coverage reads 99.3% against 99.1% in record 017, on bench runs whose logs are
unchanged at four threads; the cause was not traced. The worst drop of ``hron_mmu8`` on VDD
moved from an SLB macro in run 019 (1.48%) to a clock buffer in the row gap between the TLB
macros (1.80%, 12.6 mV at 152.4, 70.5 um). It stays well inside the 3%.

The whole run took about 90 minutes: about 7 minutes for the layout of ``hron_mmu``
(that of ``hron_mmu8`` had been built before), about 55 minutes for the sign-off of
``hron_mmu8`` on 6 jobs and its own scripts, and about 27 minutes for ``hron_mmu`` on 8 jobs and its
own scripts.

Own scripts
-----------

Both levels: the four-state check passed and failed on its bad design, all 16 scan chains
shifted (1,379 or 1,380 flops at eight threads, 1,015 or 1,016 at four), the floorplan
check passed, and equivalence of the final netlist with the RTL passed. For ``hron_mmu8``
the floorplan check also held all 922 pins to their plan and found each tile's register
centre 18.8 to 21.1 um from its macros, with the thread band 53.6% dense at global
placement.

Release run
-----------

From the project's own checkout at commit 98adc48, on the database in the clean clone's
``build/hron_mmu8`` (``CLONE`` below names that clone)::

  signoff run signoff/hron_mmu8.toml -j 6 --release -D layout=$CLONE/build/hron_mmu8 \
    --out build/signoff/release021

It compared the lock and the 20 recorded figures and passed every check, with nothing
open::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        54 of 54 items passed, 1485 s
  PASS  ir           2 of 2 items passed, 1572 s
  PASS  mutants      2 of 2 items passed, 2762 s
  PASS  clocks       24 of 24 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS hron_mmu8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views of this database (``make views views-check LEVEL=hron_mmu8`` in the same clone)
were read back with no fault at any corner, with 924 pins in the LEF, the DEF and the GDS,
and no arc of the timing models through any of the 33 macros. The release run took 71
minutes beside CI (record 022).
