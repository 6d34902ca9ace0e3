Run 026: whole sign-off of the three configurations from a clean checkout
=========================================================================

``make signoff`` ran in a clean clone of commit 751c2e7 with ``build/`` empty, from 20:25 to
22:21 (116 minutes) while other work shared the machine. It rebuilt both levels side by side,
applied the three patches of ``eco/`` to a copy, synthesized it at eight threads, ran the ECO
stage on the rebuilt ``hron_mmu8`` database, and signed off the three configurations one
after the other with ``--record``. Later commits changed documents and CI only. The verdicts::

  SIGNOFF PASS hron_mmu8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu8_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone, which has no copy of the locked limits beside
it; the release run below compares it. The own scripts passed on each configuration: the
four-state reset check (after its bad case failed as it must), the scan flush of all 16
chains, the floorplan check, and equivalence of the routed netlist with its RTL (for the ECO,
the patched RTL). For the ECO they also include the pin comparison with release 1.1. The
figures of ``hron_mmu8`` and ``hron_mmu`` equal those of record 021, and their rows in
``runs/signoff.csv`` did not change. The ECO's ``[frozen]`` check passed with the one swept
gate and the three new flops as the only exceptions, and its goals passed (122 cells added
against 133, 278 nets rerouted against 294)::

  PASS  frozen       10 of 10 items passed, 302 s
          note: placement: frozen.except allows 1 changes
          note: clock_tree: frozen.except allows 3 changes
  PASS  goals        7 of 7 items passed, 0 s

==========================  ===============  ===============
Figure                      Release 1.1      Release 1.2
==========================  ===============  ===============
Cells added                                  122
Cells removed                                1
Cells moved or resized                       0
Nets rerouted                                278
Setup, SS                   +40.8 ps         +40.7 ps
Hold, FF                    +14.7 ps         +10.4 ps (shift); +14.7 ps in func and bist
Port skew                   15.9 ps          15.8 ps
Static IR drop, VDD / VSS   1.80% / 1.55%    1.80% / 1.55%
Power, TT, workload         153.8 mW         153.8 mW
SLVT share                  3,397 (3.5%)     3,398 (3.5%)
Placed cells                98,337           98,458
Synthesized cells           78,728           78,900
DRC markers, LVS            0, pass          0, pass
Gate simulations            22 of 22         24 of 24
==========================  ===============  ===============

The hold slack of the ECO is lower than the release's in shift mode only. The stage's own
timing read +15.2 ps there, so sign-off sees about 5 ps less on the repaired path into
``u_cfg_cdc.inhibit``. Not run here: CI end to end with the ECO's steps (record 025 timed them
alone).
