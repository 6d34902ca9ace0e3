Run 041: CI with the repaired levels
====================================

``.ci/run`` ran in a fresh clone of commit 82bc5f1 with an empty ``HOME``, from 06:40, while
the machine also ran the sign-off of ``hron_mmu_eco1`` (record 040) and the views of
``hron_mmu8_eco2``. All 12 steps passed in 2,823 s (47 minutes)::

  === function-hron_mmu8_eco2: pass
  === function-hron_mmu_eco1: pass
  === xcheck-hron_mmu8_eco2: pass
  === xcheck-hron_mmu_eco1: pass
  flows: 869 s
  repaired levels: 774 s
  12 passed, 0 failed

The function step now runs lock, design and bench of the three patched copies (release 1.3's
and the two repaired ones), and the four-state check runs on five design files. The flows
step lays out release 1.0 and release 1.3 side by side, and the new step lays out both
repaired levels side by side on those plans, each with its router checks, the early
sign-off of its placement, equivalence, the floorplan check, the scan shift and their bad
cases, the hold-buffer census at eight threads and the pin comparison with its release.
Releases 1.1 and 1.2 are no longer laid out in CI.

The final DEFs of the clone equal, byte for byte, those that the same commits built in the
project's own build folder for the sign-off of record 040:

=====================  ==================
Level                  final.def sha256
=====================  ==================
``hron_mmu``           16e72e7da70dcc89…
``hron_mmu8_layout2``  e5c62e978f7db619…
``hron_mmu8_eco2``     5f6f0c0af62af6b9…
``hron_mmu_eco1``      32477ef930f74cbb…
=====================  ==================

The run stays above the aim of 30 minutes: four full layouts in two pairs take 27 minutes,
and the machine was shared.
