Run 029: three more CONTROL tests, and the whole sign-off from a clean checkout
==============================================================================

The bench patch (``eco/03_control_bench.patch``, commit 5300c40) adds three directed cases to
the ``control`` run of the patched copy, each written from the interface specification
(Configuration registers, Resets), covering the three cases that record 025 left untested:

- CONTROL written while ``rst_n`` is low, in two pulses of ``rst_n``: with 1, then ``rst_n``
  held low 40 cycles more; with 0, then ``rst_n`` raised right after the read-back. Each time
  CONFIG_STATUS.pending must read 1 and CONTROL the value right behind the write, and requests
  offered in the first cycle after ``rst_n`` ends (real mode and a translation) must carry the
  value written, as must the reloads after it. On a broken copy of the patched RTL whose
  start-up copy leaves inhibit out, the run failed with ``first requests after CONTROL was
  written with 1 during rst_n ... WIMG 0010, expected 0110``. That copy was not kept.
- CONTROL written with the value it holds, with 1 and with 0: CONFIG_STATUS.pending reads 1
  in the transfer right behind the write, CONTROL reads the value, and the pages that hit
  before hit again with the same WIMG and no L2 read.
- Up to eight pairs of twin pages, each the only page of its two groups, loaded and then
  stored to twice alike, one page of each pair with inhibit set and the other with it clear:
  each pair's L2 reads and R/C stores, counted from the PTE, must be the same, and each set
  must give two R/C stores a page. The case failed on a broken copy whose R/C stores
  depend on inhibit, which was not kept.

The ``control`` run grew from 13,050 to 15,582 cycles (0.9 s). It passed in four states too
(15,647 cycles), and the 12 runs of the patched bench pass.

Whole sign-off
--------------

The machine was replaced before this run, so nothing was built. ``make signoff`` ran in a
fresh clone of 5300c40 with ``build/`` empty, on an otherwise idle machine, from 03:37 to 05:40
(123 minutes). It laid out both levels side by side, applied the three patches, made the ECO
on the rebuilt ``hron_mmu8`` database, and signed off the three configurations with
``--record``::

  SIGNOFF PASS hron_mmu8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu8_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The own scripts passed on each configuration: the four-state check (after its bad case failed,
as it must, with ``FAIL no_reset``), the scan flush of all 16 chains, the floorplan check and
equivalence, and for the ECO the pin comparison (``all 924 pins equal``, after the moved pin of
its bad case was seen). ``runs/signoff.csv`` did not change: every recorded figure of the three
configurations equals that of records 021 and 026. The ECO's checks of the function::

  PASS  bench        16 of 16 items passed, 881 s
  PASS  coverage     3 of 3 items passed, 335 s
  PASS  mutants      2 of 2 items passed, 2150 s
          90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
          85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

==========================  ===============  ===============
Figure                      Record 026       This run
==========================  ===============  ===============
``control`` run             13,050 cycles    15,582 cycles
Bench runs                  12, all pass     12, all pass
Lines, branches             99.6%, 99.3%     99.6%, 99.3%
Mutants, all and control    27/30, 17/20     27/30, 17/20
Setup, SS                   +40.7 ps         +40.7 ps
Hold, FF                    +10.4 ps         +10.4 ps
Port skew                   15.8 ps          15.8 ps
Power, TT, workload         153.8 mW         153.8 mW
Static IR drop, VDD         1.80%            1.80%
Placed cells                98,458           98,458
``make signoff``            116 minutes      123 minutes
==========================  ===============  ===============

Record 026's time was taken with other work on the machine; this one's on an idle machine
but with the longer ``control`` run and the one-off cost of a new machine's first builds.

Weaknesses that remain, listed in the README:

- The mutant draw still has no site in the new CONTROL logic; the broken copies above and
  those of record 025 stand for it, and were run by hand, not kept.
- The ``control`` run uses one seed.
- In the second pulse the copy started by the write may still be crossing when ``rst_n``
  rises; whether it is depends on the crossing's timing in simulation, and the run does not
  check that it is.
- The interface specification does not say whether the start-up copy after ``rst_n`` sets
  CONFIG_STATUS.pending. The RTL sets pending only on a register write, and the bench only
  waits for pending to read zero.
- That pending reads 1 right after a write while ``rst_n`` is low rests on the general rule
  of Configuration registers, which the specification does not restate for that case.
- The twin-page case compares L2 reads and R/C stores, not snoops.

Not run here: the release run, which record 030 made on this database, and CI on this commit.
