015 CI from a clean clone
=========================

CI had only ever run step by step. We ran ``.ci/run`` as CI does, from a fresh clone of
commit 402df61 outside the project's checkout, with ``build/`` empty, an empty
``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment. Two layout
runs and the sign-off checks of run 011 shared the machine with it.

It passed every step in 2,381 s (40 minutes), ten minutes over the aim of 30::

  === function: pass
  === xcheck: pass
  === flow: pass
  3 passed, 0 failed

==================================  ===========  ===========================================
Step                                Time         Result
==================================  ===========  ===========================================
design, bench, coverage, mutants    11.7 min     pass, mutants open as signoff/pending lists
                                                 (mutants 697 s of it)
four-state reset check              under 1 min  pass, its bad case failing first
synthesis and layout to the final   18.5 min     setup +11.4 ps, hold +12.4 ps, no router
database                                         violation
early sign-off of the placement     7.1 min      pass
layout checks, equivalence,         2.4 min      pass, each bad case failing first
floorplan check, scan shift
==================================  ===========  ===========================================

The flow's figures equal those of run 011, built from the same commit in the working
checkout, so a rebuild repeats exactly on the pinned eight threads. Nothing had to be
fixed. The step times come from the times of the files that each step wrote. The flow and the
mutation check are most of the run; on a quiet machine it should come nearer 30 minutes.
