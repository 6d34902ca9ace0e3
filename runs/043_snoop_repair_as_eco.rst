Run 043: the snoop repair as an ECO on release 1.4, then laid out anew
======================================================================

The snoop repair (``eco/07_snoop_rtl.patch``) was first made as an ECO on the routed databases
of release 1.4, built by make in the project's build folder from 1be35a9: ``hron_mmu8_eco3`` on
``hron_mmu8_eco2`` and ``hron_mmu_eco2`` on ``hron_mmu_eco1``. The stage was that of commit
6343bf8, whose ``eco_cones.py --reuse`` takes a net of the routed release wherever one already
has the function that a cone needs.

Change found
------------

Synthesis gave 77,969 cells and 22,127 registers at eight threads, and 62,983 cells and
16,308 registers at four. At both levels 638 registers changed and 8 were added (the entry
flags): the 392 line bits and 224 index bits of the eight snoop entries, whose load enable
now includes a snoop outside the table, the entry states, ``credits_owed``, ``snp_credit`` and
``vector_empty``. A first form of the RTL, which kept the flag in a register of its own
beside ``vector_empty``, changed 880 registers, among them 49 walk PTEG bits and 163 registers
of the invalidation engine behind ``walk_start``. The flag now enters ``vector_empty``, whose
path from the filter macro had 89 ps of slack, and the walk is untouched.

=======================================  ==================  ==================
Figure                                   ``hron_mmu8_eco3``  ``hron_mmu_eco2``
=======================================  ==================  ==================
Registers changed / added                638 / 8             638 / 8
Cone cells, without ``--reuse``          2,070               not run
Cone cells, with ``--reuse``             770                 762
Nets of the release taken                750                 727
Cells added / removed                    778 / 4             770 / 4
Nets rerouted                            2,263               not reached
Setup after routing (SS)                 -1,182.3 ps         not reached
Setup after four repair rounds (SS)      -1,105.4 ps         not reached
Hold (FF)                                +10.5 ps            not reached
=======================================  ==================  ==================

Paths
-----

At eight threads the four repair rounds inserted 172 buffers and resized 413 cells, and left
400 endpoints under margin with 6 limits broken. The worst path runs from the snoop port's
line register through the range check into the copied ``credits_owed`` adder, which synthesis
builds from ``FAx1`` cells that the layout of the release had placed together::

  u_snoop.port_line[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   6   17.9  279.5  208.1   521.4 ^
  _083263_/Y (INVx1_ASAP7_75t_L)                          11   15.9  207.2  137.7   662.3 v
  eco3_126390_/Y (OR2x6_ASAP7_75t_SL)                      2   12.9   40.4   38.9  1068.2 ^
  eco3_129957_/SN (FAx1_ASAP7_75t_L)                       1   10.1  355.4  258.7  1330.2 v
  eco3_130115_/SN (FAx1_ASAP7_75t_L)                       1    7.1  252.3  185.6  1723.9 v
  eco3_130118_/SN (FAx1_ASAP7_75t_L)                       1    7.0  247.4  186.8  2046.0 v
  u_snoop.credits_owed[1]$_SDFF_PP0_/D                                              2159.3
                                                                      -1105.4 slack

The entry bits fail the same way: each copied ``AO32`` sits at the mean of its connections
behind a copied enable that drives 83 loads (``eco3_130057_``, ``OR3x4``, 168.8 ps of slew),
and ``snoop_pteg_index[219]`` misses by 467.1 ps. The release nets that the cones take are
driven by the release's small cells, and the new loads break their slew limits.

At four threads the stage stopped while balancing the chains: the flop to be passed on would
have left chain 11 ending on ``u_cfg_cdc.u_sync_bist_request.first``, which the stage does not
allow.

Two further forms of the stage were tried on the netlists alone and not carried into a
layout: giving the nets of the old enables their new function in place, and moving single
pins of the kept multiplexers. Both need to know which release net stands for which new one.
Random patterns cannot tell, because an entry's enable needs a snoop inside the table, which
they never produce: the old enable reads as constant 0, and each entry bit's ``D`` reads as
its own output.

Decision
--------

The change rewrites the load enable of 616 bits and the credit count, so as an ECO it copies
a wide multiplexer layer behind new, unbuffered enables, and the stage's repair, which only
sizes its own cells and buffers broken limits, cannot close it. The repaired RTL is therefore
laid out anew under the same level names on release 1.4's plan, as the requirement allows.
The targets ``make eco-hron_mmu8_eco3`` and ``make eco-hron_mmu_eco2`` rebuild this run into
``build/eco_NAME`` and stay outside make signoff and CI.

New layouts
-----------

``make gds`` of each level in the project's build folder. A first layout of the repair gave
+27.3 ps and +32.3 ps. The review of the repair (design review, Snoop repair review, S1) then
found that the probes of outside snoops held back the probe of a snoop that needs a walk, and
the probe of an outside snoop no longer counts against the walk (``probe_may_walk``). The
layouts of that RTL:

=====================  ==========  ==========  ===========  ==========  ==============
Level                  place       cts         global rt.   route, eco  cells, area
=====================  ==========  ==========  ===========  ==========  ==============
``hron_mmu8_eco3``     +36.6 ps    +8.6 ps     +60.2 ps     +68.0 ps    89,201, 28,291
``hron_mmu_eco2``      +30.8 ps    +0.8 ps     +41.6 ps     +48.1 ps    76,708, 24,546
=====================  ==========  ==========  ===========  ==========  ==============

Setup is the flow's own figure at SS and area the flow's, macros included. Hold after the last
stage was +8.8 ps and +12.5 ps. ``hron_mmu_eco2`` took its 922 signal pins from release 1.0's
routed DEF, which release 1.4 equals pin for pin. Its own checks then passed at both levels:
the four-state check and its bad case, the scan flush of 16 chains, the floorplan check and
its bad cases, equivalence with the patched RTL, the hold-buffer census at eight threads
(132.3 um2, 0.9% of cell area) and ``pin_table: PASS, all 924 pins equal those of`` release
1.4's DEF, with the moved pin seen. Sign-off follows in record 044.
