019 First layout of the eight-thread level
==========================================

``hron_mmu8`` is the RTL of release 1.0 at ``THREADS`` = 8, set by its design file. Synthesis
gave 78,761 cells with 22,068 registers (61,983 and 16,252 at four threads), and the
floorplan sized the core at 66% of the swapped netlist and the macros: 257.148 by 160.92 um,
1.598:1. This layout decided the floorplan, and its outline is now frozen.

Regions
-------

The first try made one region a tile and one for the TLB's registers, over the whole thread
band. The placer closes a region to every other cell, and global placement stopped::

  [ERROR GPL-0301] Utilization 123.535 % exceeds 100% in region top-level.

The regions then took the gates next to their registers by a vote, left an 8 um west strip
and 1.08 um channels free, and were released after global placement. With a 12 um TLB strip
the TLB region was 88.6% full (4,210 registers with about 20,000 gates), so the strip went
to 22 um. The review of the plan found two more faults on these placements: the EA copies,
one flat vector, were matched by bit index and stayed outside their tiles (R8-3), and the
vote pulled the TLB way compare into the TLB region (R8-5). Both were fixed before this run.

===================================  ==============  ==============
Figure (flow, global placement)      First regions   Run 019
===================================  ==============  ==============
Thread band density                  stopped         54.0%
TLB strip density                    88.8%           60.6%
Registers in each tile               1,307           1,450
Tile register centre to its macros   n/a             18.9 to 20.9 um
Setup WNS after placement            -3.7 ps         +26.4 ps
===================================  ==============  ==============

Flow and sign-off
-----------------

============  ========  ========  =========  ========  ==========  ======  ======
Stage         WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Router DRC  Cells   Util.
============  ========  ========  =========  ========  ==========  ======  ======
place         +26.4     0.0       -6.4                             87,039  67.4%
cts           +10.1     0.0       +15.0                            94,613  69.2%
global route  +22.7     0.0       +15.0      0                     95,675  69.4%
route, eco    +30.3     0.0       +12.7      0         0           95,676  69.4%
============  ========  ========  =========  ========  ==========  ======  ======

The whole sign-off of this layout (``signoff run signoff/hron_mmu8.toml -j 6 -D
layout=build/run019 --out build/signoff/run019``) passed 27 checks and failed two::

  FAIL  mutants      1 of 2 items passed, 2517 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for hron_mmu8: run once with --record, and commit it

===============================  ======================
Figure (sign-off, run 019)       hron_mmu8
===============================  ======================
Setup slack, SS                  +38.8 ps (func, bist)
Hold slack, FF                   +12.2 ps
Port skew                        9.1 ps (limit 41.65)
Clock skew, clk                  20.8 ps
Power, TT workload               153.6 mW (macros 122.2)
Static IR drop                   1.48% VDD, 1.55% VSS
Placed cells                     95,643
Synthesized cells                78,728
Die                              259.308 x 163.08 um, 42,288 um2
Utilization                      70.0%
Coverage                         99.6% lines, 99.3% branches
Mutants                          25/30 all, 16/20 control
DRC, LVS, equivalence            clean, clean, pass
===============================  ======================

The mutants that survived are answered by the bench (record 018); the record row comes with
the first ``--record`` run. Power rests on the typical-only SRAM views and is an estimate.
The bumps of this run are the 28 um checkerboard fitted to the die with no pitch under 28
um (9 by 5 at 28.8 by 32.6 um, 174 feed points a rail).
