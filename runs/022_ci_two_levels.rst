022 CI with both levels from a clean clone
==========================================

CI now runs each level's function checks and four-state check, then both flows at full
size side by side, each on its pinned thread count (7 for ``hron_mmu8``, 8 for
``hron_mmu``) and each with its layout checks, equivalence, early sign-off, floorplan check
and scan shift simulation. We ran ``.ci/run`` as CI does, from a fresh clone of commit
98adc48 outside the project's checkout, with ``build/`` empty, an empty ``HOME`` and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. The release run of
``hron_mmu8`` (record 021) shared the machine with it on 6 jobs.

It passed every step in 2,123 s (35 minutes), within the hard limit of three hours and near
the aim of 30 minutes for each level::

  === function-hron_mmu8: pass
  === function-hron_mmu: pass
  === xcheck-hron_mmu8: pass
  === xcheck-hron_mmu: pass
  === flows: pass
  5 passed, 0 failed

===============================================  ===========  ==================================
Step                                             Time         Result
===============================================  ===========  ==================================
design, bench, coverage, mutants: ``hron_mmu8``  10 min       pass (mutants 620 s of it)
design, bench, coverage, mutants: ``hron_mmu``   8 min        pass (mutants 491 s of it)
four-state reset checks, both levels             1 min        pass, each bad case failing first
both flows side by side, to the final database,  16.8 min     pass, each bad case failing first
then the early sign-off, layout checks,
equivalence, floorplan check and scan shift of
each
===============================================  ===========  ==================================

The flows' figures equal those of record 021 for both levels (``hron_mmu8`` after the ECO
+38.1 ps and +15.3 ps, 98,370 cells; ``hron_mmu`` +55.2 ps and +12.3 ps, 73,951 cells), so
a rebuild repeats exactly on the pinned thread counts.
