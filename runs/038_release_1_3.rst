Run 038: release run of the second layout
=========================================

``signoff run signoff/hron_mmu8_layout2.toml --release -j 6`` ran in the project's checkout at
commit b3ddb21, with the lock compared, on the database of the clean rebuild of record 036
(``-D layout=`` its ``build/hron_mmu8_layout2``), from 17:08 to 18:11::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 408 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS hron_mmu8_layout2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals record 036's: setup +43.1 ps at SS, hold +8.3 ps at FF, 15,249 um2 of
cells within the goal of 15,500, 154.06 mW, and the 23 recorded figures within their bounds.
Nothing was open and ``signoff/pending`` was empty. Release 1.3 is declared on this run.
