Run 036: clean rebuild and sign-off of the four configurations
==============================================================

``make signoff`` ran in a fresh clone of commit f43a08d with an empty ``build/`` from 14:01.
It laid out ``hron_mmu8`` and ``hron_mmu`` side by side, then the ECO of release 1.2 beside
the second layout, in 12 minutes, and signed off ``hron_mmu8`` and ``hron_mmu`` with their
own scripts. The bench patch and the faults of record 035 landed while it ran (commit
b776610). They change only the bench and the sign-off configurations of the two
configurations that hold CONTROL, and no input of any layout, so the run was stopped as the
ECO's sign-off began, the clone was brought to b776610, and ``make signoff-eco1`` and ``make
signoff-layout2`` ran there on the same databases (15:28 to 17:07). make rebuilt no layout
stage, since no stage's inputs had changed in content. The machine also ran CI (record 037)
from 15:30, so the durations are long.

::

  SIGNOFF PASS hron_mmu8: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hron_mmu8_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
  PASS  faults       5 of 5 items passed, 248 s
  SIGNOFF PASS hron_mmu8_layout2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The own scripts passed on each: the four-state check (its bad case failing first), the scan
flush of all 16 chains, the floorplan check and its bad cases, equivalence of the final
netlist with the RTL or the patched RTL (``eqcheck: PASS``), for the ECO and the second
layout the comparison of 924 pins with release 1.1 and release 1.2, and for the second layout
the hold-buffer census against its targets. The final DEFs of ``hron_mmu8`` and ``hron_mmu``
equal those of records 029 and 032 byte for byte, and that of ``hron_mmu8_layout2`` the one of
record 034. ``runs/signoff.csv`` took the new row of ``hron_mmu8_layout2``; no other row moved.

The hold gap measured on the second layout's own sign-off parasitics (``make hold-gap
LEVEL=hron_mmu8_layout2``, design review L6): the flow's extraction is at most 4.78 ps
optimistic at the endpoints within 30 ps of the limit, 3.2 ps inside the routed margin of
8 ps. Sign-off's worst hold, +8.27 ps at FF, agrees with the flow's +8.4 ps.

Second layout against release 1.2
---------------------------------

=============================  =====================  =====================
Figure                         Release 1.2            Release 1.3 (layout2)
=============================  =====================  =====================
Hold buffers, all (census)     10,407                 2,154
  on scan links                7,116                  26
  after input ports            1,553                  1,048
  ``hclk`` to ``clk``          475                    195
  other                        1,263                  885
Scan links between leaves      13,828                 741
Cell area                      15,932.4 um2           15,248.6 um2
Placed cells                   98,458                 89,902
Wire length                    860.2 mm               827.3 mm
Power at TT, workload          153.8 mW               154.1 mW
  clock tree                   8.92 mW                9.31 mW
  combinational                4.54 mW                4.45 mW
  leakage                      4.32 mW                4.30 mW
Setup, SS                      +40.7 ps               +43.1 ps
Hold, FF                       +10.4 ps (shift)       +8.3 ps (every mode)
Port skew                      15.8 ps                15.9 ps
Static IR drop                 1.80% VDD, 1.55% VSS   2.00% VDD, 1.55% VSS
SLVT share                     3.5%                   2.2%
Utilization                    70.5%                  68.8%
=============================  =====================  =====================

Cell area fell by 684 um2 (4.3%) and placed cells by 8,556. Power did not fall: the clock
tree of the new netlist takes 0.39 mW more, and the 0.09 mW that the combinational logic and
the 0.02 mW that leakage give back do not make it up. The hold buffers that left were mostly
on scan links, whose toggling in functional operation follows the flops' outputs and costs
little. The worst VDD drop moved to another clock buffer beside the TLB (161.2, 70.5 um, 14
mV). The figures that touch an SRAM rest on its typical-only views and are estimates.
