Run 031: CI with the three new CONTROL cases
============================================

``.ci/run`` ran in a fresh clone of commit 46c2aae, with ``HOME`` pointing at an empty folder,
``build/`` empty and the machine otherwise idle. The bench patch of commit 5300c40 is the only
change to a CI input since record 028. All eight steps passed in 2,126 s (35 minutes)::

  === function-hron_mmu8_eco1: pass
  === xcheck-hron_mmu8_eco1: pass
  flows: 713 s
  eco: 407 s
  8 passed, 0 failed

==========================  ===============  ===============
Figure                      Record 028       This run
==========================  ===============  ===============
Both flows, side by side    743 s            713 s
ECO stage and its checks    425 s            407 s
Whole CI                    2,094 s          2,126 s
==========================  ===============  ===============

The log of this run's folder also holds a few lines from an earlier attempt on the same
commit, which was stopped after its four-state steps failed because it had been started with
the whole environment cleared (``env -i``), so that the machine's tool variables were missing;
that attempt does not stand for CI and is not counted.
