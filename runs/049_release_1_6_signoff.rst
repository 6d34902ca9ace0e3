Run 049: sign-off of release 1.6
================================

Whole sign-off of ``hron_mmu8_eco4`` and ``hron_mmu_eco3`` by ``make signoff-hron_mmu8_eco4``
and ``make signoff-hron_mmu_eco3``, one after the other, on the layouts of record 048 (built
from commit 20b552c) with the bench patch of commit 6466bc5, which changes no layout input.

Verdicts
--------

::

  SIGNOFF PASS hron_mmu8_eco4: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS hron_mmu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

A first whole run of ``hron_mmu_eco3``, with the bench patch of commit 9276b5b, failed in
``faults``: ``snoop_outside_open_undone: no item of bench:run/test=cases* went from pass to
fail``. The cases of release 1.5 that catch that fault send their snoop during the clearing
after the table change, where the repair already holds every snoop, so the wait for open
stores went untested. Commit 6466bc5 adds ``outside_snoop_after_clearing``, which sends the
snoop after the clearing; it failed on the fault at four threads and passed on the repaired
copy before both levels were signed off again.

The own scripts passed after each run: the four-state check and its bad case, the scan flush
of 16 chains, the floorplan check and its bad cases, equivalence with the patched RTL, the
hold-buffer census at eight threads and ``pin_table: PASS, all 924 pins equal those of``
release 1.5's DEF, with the moved pin seen. ``make views`` and ``make views-check`` read the
views of both levels back with no fault at every corner (``views_check: slow PASS, 0
faults``, and the same at typical and fast, ``view_pins: PASS, 0 faults``).

Figures
-------

=====================================  ==================  ==================  ==================  ==================
Figure                                 ``hron_mmu_eco2``   ``hron_mmu_eco3``   ``hron_mmu8_eco3``  ``hron_mmu8_eco4``
=====================================  ==================  ==================  ==================  ==================
Setup at SS, func and bist             +56.7 ps            +36.1 ps            +71.9 ps            +29.5 ps
Hold at FF                             +12.3 ps            +12.1 ps            +8.5 ps             +8.0 ps
Port skew                              10.2 ps             7.2 ps              13.1 ps             12.3 ps
Power on the workload (TT)             123.2 mW            122.9 mW            153.9 mW            154.2 mW
Static drop, VDD and VSS               1.35%, 1.58%        1.36%, 1.58%        1.48%, 1.55%        2.73%, 1.55%
Placed cells                           76,683              75,018              89,168              90,182
Hold buffers (census)                  5,967               5,709               1,842               2,064
Faults caught                          6 of 6              7 of 7              11 of 11            12 of 12
Mutants, all and control               27/30, 17/20        27/30, 17/20        27/30, 17/20        27/30, 17/20
=====================================  ==================  ==================  ==================  ==================

The columns of release 1.5 are those of record 044. The drop on VDD of ``hron_mmu8_eco4``
sits at the clock buffer ``clkbuf_2_2_0_clk`` (19.1 mV at 157.3, 70.5 um), on release 1.5's
grid; the cause was not looked into. In ``+test=cases`` the case ``snoop_as_table_changes``
met the store in 231 of 308 combinations at both levels with no early credit, and the run
took 255,124 cycles (7.7 s of simulation at eight threads).

The fault ``snoop_change_probe_early`` (probes during a table change) is not in the
configurations: the four-thread cases run passed with it (design review, S8). The release
runs (``--release``) of release 1.6 were not made in this session.
