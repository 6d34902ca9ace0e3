Run 047: CI in three lanes
==========================

The project's CI of commit e56e713 ended with exit 1 after 3,999 s. The part of its output
that was kept ends inside the last step, so it does not show which step failed. ``.ci/run``
of the same commit, in a fresh clone with an empty ``HOME`` and with nothing else running on
this machine, passed all 17 steps from 21:58 to 23:09 (4,266 s, 71 minutes), and its six final
DEFs equal those of record 045. Run one step after another, CI takes about as long as the
time after which that run ended, and its output of over 300 lines hides a failed step.

``tests/ci.sh`` was changed in commit 5ad287d:

- Every step writes its output to ``build/ci/NAME.log`` and prints one line with its verdict
  and time. The last 25 lines of each failed step's log are printed at the end, and a step
  with no verdict counts as failed.
- Once the patched sources are made and the four-state checks have run, three lanes run side
  by side: the function of every level (sign-off's design, bench, coverage and mutants), the
  layouts of the eight-thread levels (releases 1.3, 1.4 and 1.5) and those of the four-thread
  levels (releases 1.0, 1.4 and 1.5). In a layout lane the checks of one layout run while the
  next is laid out. The layouts keep their pinned thread counts.
- The checks are those of before: the early sign-off of each placement, the router checks,
  equivalence, the floorplan check, the scan shift, their bad cases, the four-state check, the
  hold-buffer census at eight threads and the pin comparison with the release before.
  ``make ci-checks`` and ``make ci-LEVEL-checks`` run them on a routed level.

``.ci/run`` of 5ad287d ran in a fresh clone with an empty ``HOME`` from 23:26 to 00:04, with
nothing else running. All 27 steps passed in 2,254 s (``time``: 37 minutes 34 s)::

  === layout-hron_mmu                  pass   450 s, ended at   455 s
  === layout-hron_mmu8_layout2         pass   538 s, ended at   543 s
  === function-hron_mmu8               pass   553 s, ended at   558 s
  === function-hron_mmu                pass   506 s, ended at  1064 s
  === layout-hron_mmu_eco1             pass   561 s, ended at  1016 s
  === layout-hron_mmu8_eco2            pass   642 s, ended at  1185 s
  === layout-hron_mmu_eco2             pass   513 s, ended at  1529 s
  === function-hron_mmu_eco2           pass   115 s, ended at  1711 s
  === layout-hron_mmu8_eco3            pass   633 s, ended at  1818 s
  === checks-hron_mmu_eco2             pass   349 s, ended at  1878 s
  === checks-hron_mmu8_eco3            pass   436 s, ended at  2254 s
  ci: 2254 s
  27 passed, 0 failed

The used memory, read every 10 s, peaked at 34.7 GB of 47 GB, and the load average at 22 on
15 cores. A layout took 450 to 642 s instead of about 400 to 480 s alone. The six final DEFs
equal, byte for byte, those of record 045 and of the project's build folder, from which the
sign-off of record 044 ran (sha256 16e72e7d…, e5c62e97…, 5f6f0c0a…, 32477ef9…, c01de3cb…
and 506b697a… for ``hron_mmu``, ``hron_mmu8_layout2``, ``hron_mmu8_eco2``,
``hron_mmu_eco1``, ``hron_mmu8_eco3`` and ``hron_mmu_eco2``).

The run stays above the aim of 30 minutes: the eight-thread lane lays out three levels one
after another, 30 minutes, and then checks the last.
