Run 028: CI with ECO 1
======================

``.ci/run`` ran in a fresh clone of commit 653a7b3 with an empty ``HOME`` and ``build/`` empty,
on an otherwise idle machine. All eight steps passed in 2,094 s (35 minutes)::

  === function-hron_mmu8_eco1: pass
  === xcheck-hron_mmu8_eco1: pass
  flows: 743 s
  eco: 425 s
  8 passed, 0 failed

==========================  ===============  ===============
Figure                      Record 022       This run
==========================  ===============  ===============
Steps                       6                8
Both flows, side by side    not timed alone  743 s
ECO stage and its checks                     425 s
Whole CI                    2,123 s          2,094 s
==========================  ===============  ===============

The ECO's steps (function of the patched copy, its four-state check, and the ECO stage on the
routed eight-thread database with its router checks, early sign-off, scan flush, floorplan
check, pin comparison and equivalence) add about 8 minutes, far inside the three hours
allowed. The whole CI stays near 12 minutes a configuration.
