Run 037: CI with the second layout
==================================

``.ci/run`` ran in a fresh clone of commit b776610 with an empty ``HOME``, from 15:30, while
the machine also ran the sign-off of record 036. All 8 steps passed in 2,845 s (47 minutes),
against the limit of three hours::

  flows: 935 s
  eco: 491 s
  eco and second layout: 824 s
  8 passed, 0 failed

The new step lays out ``hron_mmu8_layout2`` through detailed routing beside the ECO of
release 1.2, with its router checks, the early sign-off of its placement, equivalence, the
floorplan check, the scan shift and their bad cases, the hold-buffer census, and then the
pin comparison with the ECO's layout. The second layout added about 5.5 minutes to the step
of the ECO. The whole run stays above the aim of 30 minutes, since the machine was shared.
