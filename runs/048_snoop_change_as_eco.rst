Run 048: the table change repair as an ECO on release 1.5, then laid out anew
=============================================================================

The repair of the table change (``eco/09_snoop_change_rtl.patch``) was first made as an ECO
on the routed databases of release 1.5, built by make in the project's build folder:
``hron_mmu8_eco4`` on ``hron_mmu8_eco3`` and ``hron_mmu_eco3`` on ``hron_mmu_eco2``, by
``make eco-hron_mmu8_eco4`` and ``make eco-hron_mmu_eco3`` at commit 20b552c. The stage is
that of record 043, with ``eco_cones.py --reuse``.

Change found
------------

Synthesis gave 79,379 cells and 22,128 registers at eight threads, and 62,348 cells and
16,309 registers at four. The one new register is ``table_clearing``. Its output enters the
load enable of the eight snoop entries, through the term that lets a snoop outside the table
take an entry, and the probe start, so the 392 line bits and 224 index bits of the entries,
the entry states and flags, the candidate register and ``credits_owed`` change again.

=======================================  ==================  ==================
Figure                                   ``hron_mmu8_eco4``  ``hron_mmu_eco3``
=======================================  ==================  ==================
Registers changed / added                678 / 1             677 / 1
Cone cells, with ``--reuse``             7,261               5,858
Nets of the release taken                751                 802
Cells added / removed                    996 / 3             844 / 5
Nets rerouted                            2,694               not reached
Setup after routing (SS)                 -1,354.3 ps         not reached
Hold (FF)                                +5.7 ps             not reached
Endpoints under margin after 3 rounds    400                 not reached
=======================================  ==================  ==================

At eight threads the worst endpoints were the copied ``credits_owed`` adder (-1,354.3 ps at
``credits_owed[2]``), the entry states (-765.4 ps) and the macro enables ``op_ce``
(-723.4 ps), the same failure as in record 043. The repair rounds left 141, 33 and then 27
limits broken, and the stage stopped at a broken limit on ``rebuffer12819/A``, a net that the
ECO did not change. At four threads the stage stopped while balancing the chains, because
chain 11 would have ended on ``u_cfg_cdc.u_sync_bist_request.first``, as in record 043.

Decision
--------

The ECO cannot meet the limits, for the reason that record 043 gives: the change rewrites the
load enable of 616 entry bits and the credit count, and the stage cannot rebuild that logic
in place. The repaired RTL is laid out anew under the same level names on the plan of release
1.5 (``make gds LEVEL=hron_mmu8_eco4`` and ``make gds LEVEL=hron_mmu_eco3``).

New layouts
-----------

=====================  ==========  ==========  ===========  ==========  ==============
Level                  place       cts         global rt.   route, eco  cells, area
=====================  ==========  ==========  ===========  ==========  ==============
``hron_mmu8_eco4``     +9.5 ps     +0.8 ps     +17.8 ps     +21.7 ps    90,215, 28,232
``hron_mmu_eco3``      +112.1 ps   +9.6 ps     +8.5 ps      +17.6 ps    75,043, 24,420
=====================  ==========  ==========  ===========  ==========  ==============

Setup is the flow's own figure at SS, and area is the flow's, macros included. Hold after the
last stage was +8.0 ps and +12.7 ps. At eight threads the worst path is now the comparison of
``held_table_base`` with ``table_base`` into ``table_changed`` in the configuration crossing,
which carries five hold buffers, and the worst path inside ``clk`` alone has +23.8 ps. The
snoop filter's paths are not among the worst.

Checks of the new layouts
-------------------------

``make hron_mmu8_eco4-checks`` and ``make hron_mmu_eco3-checks`` passed: the four-state check
and its bad case, the scan flush of 16 chains (1,382 or 1,383 and 1,019 or 1,020 flops),
the floorplan check and its bad cases, equivalence with the patched RTL, the hold-buffer
census at eight threads (151.1 um2, 1.0% of cell area, with its bad cases) and ``pin_table:
PASS, all 924 pins equal those of`` release 1.5's DEF, with the moved pin seen. Before the
layouts, every bench run of both levels passed on the repaired copies (12 runs at eight
threads, 11 at four). Sign-off follows in record 049.
