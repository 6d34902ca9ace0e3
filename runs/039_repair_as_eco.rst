Run 039: the RTL repair as an ECO on releases 1.3 and 1.0
=========================================================

The repair of the five faults of the frozen RTL (``eco/05_repair_rtl.patch``, commit e8d7e13)
was first made as an ECO on the routed release databases, as ECO 1 was: ``hron_mmu8_eco2``
on release 1.3 (``hron_mmu8_layout2``) and ``hron_mmu_eco1`` on release 1.0, both rebuilt
from a clean checkout of commit 27d10d9. The stage was the one of commit 3224a50.

Change found
------------

Synthesis of the repaired copies gave 78,764 cells and 22,119 registers at eight threads
(78,933 and 22,071 for release 1.3's copy), and 62,418 cells and 16,300 registers at four
threads. ``scripts/eco_cones.py`` first found 330 of the 392 changed bits of the R/C queue's
PTEG address registers: their new cones differ only behind the write enable of one entry,
which random patterns seldom reach, and entry 7 never. A register whose cone changed in
structure and reads a new register now counts as changed, and the cones of ECO 1 come out
unchanged.

=======================================  ==================  ==================
Figure                                   ``hron_mmu8_eco2``  ``hron_mmu_eco1``
=======================================  ==================  ==================
Registers changed / added                401 / 48            401 / 48
Cone cells copied                        1,883               1,895
Cells of the old cones removed           13                  11
Nets rerouted                            3,316               3,089
Setup after routing (SS)                 -599.8 ps           -738.5 ps
Hold after routing (FF)                  +6.5 ps             +11.4 ps
=======================================  ==================  ==================

The worst path of release 1.3's ECO runs from ``u_pipe.p5[33]`` to
``u_rc_queue.pteg[349]``: the register's output now also drives the copied hash cone, at
33.8 fF and 530 ps of slew, into a copied ``FAx1`` of 702 ps::

    u_pipe.p5[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)     3   33.8  530.0  296.9  587.4 ^
    eco2_090391_/SN (FAx1_ASAP7_75t_R)                2   15.2  495.4  701.9 1289.4 v
    eco2_108766_/Y (AO32x1_ASAP7_75t_R)               9   11.7  144.9  243.8 1533.1 v
    eco2_135891_/Y (AO32x1_ASAP7_75t_R)               1    5.1   66.7  114.3 1647.4 v
                                                                          -599.8 slack

Of the 403 paths under margin that the first round took (at most 200 a scene), 400 ended at
PTEG address bits of the R/C queue, in ``func`` and ``bist``, and 3 were hold misses. The stage's
repair only sizes the ECO's own cells and buffers broken limits; four rounds inserted 59
buffers and resized 407 cells and left 400 endpoints, at -571.1 ps.

Decision
--------

The change rewrites the address of every entry of the R/C queue from a new copy of the table
base and size, through the PTEG hash. Copied whole and placed at the mean of its connections,
that cone cannot meet 833 ps without a general repair, which would rework the block. The
repaired RTL is therefore laid out again under the same level names, on each release's plan
(record 040). The ECO stage stays as it is for small changes; its leaf-order insertion and
the new rule of ``eco_cones.py`` were not exercised to a routed database that closes.
