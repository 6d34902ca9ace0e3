011 SRAM clock buffers, a grid sized from the current, and the BIST restart
============================================================================

The whole sign-off of run 010 failed port skew (48.4 ps against 41.65 ps) and IR drop
(4.84% VDD, 4.00% VSS against 3%). Run 011 takes a fix for each, found from the reports,
and the RTL fix of a lost BIST start. It was laid out from synthesis at commit cecfe2b
(``build/run011``) and judged with ``signoff run --only slack,electrical,clocks``
(``build/signoff/quick011``) and ``--only power,ir`` (``build/signoff/ir011``).

Port skew
---------

Sign-off named the late port registers::

  port_skew/func/SS/clk  fail  0.048411 ns (at most 0.04165),
    u_pipe.slb_lookup_ea[571]$_DFF_P_/CLK at 0.3228, mean 0.2744; 30 of 1311 port registers over

These are the thread tiles' copies of the request EA, which take the EA straight from the
port. Tracing their clock paths in run 010 showed that every late one sat under six leaf
buffers whose parents also drove SRAM clock pins. The tree script had hung each SRAM's
clock pin on the net above its nearest leaf buffer, and two 25 fF pins on the BUFx8
``clkbuf_7_5__f_clk`` made it 59 ps slow instead of about 35 ps::

  clkbuf_7_5__f_clk    BUFx8   in 194.1  out 253.0  fanout 5 leaves + 2 SRAM clock pins
  clkbuf_leaf_105_clk  BUFx12f in 267.0  out 310.5  40 flops, 15 of them EA copies

The tree was balanced before the SRAMs joined it, so nothing made up for the load. Each
SRAM now gets a BUFx4 of its own on the net above that one, so the leaf parents drive only
buffers. The SRAMs are then clocked with the flops around them: 225 to 249 ps at SS against
the flops' mean of 235 ps (no derate, the flow's extraction), where run 010 clocked them
just before their leaves.

Power and IR drop
-----------------

The power table of run 010, summed by unit with ``scripts/power_by_unit.py``, showed where
the 189.4 mW went: 161.8 mW in the macros, 27.6 mW in the logic. Each macro's Liberty already
charges 1.345 pJ on every clock edge and 0.13 mW of leakage, 3.37 mW on the workload, and
the configuration added the specification's whole estimate (4.0 and 1.2 mW) on top. The
configuration now adds only the difference to 4.0 mW for a 256x64 macro (0.65 mW). A 32x46
macro gets nothing, because its Liberty figure is already 2.8 times the 1.2 mW estimate, so
the thread band is judged at 3.37 mW a macro.

Run 011 on the workload (``build/signoff/ir011``)::

  Unit                                                   Cells       mW   Share
  SRAM macros, fakeram_256x64                               17    68.32   55.7%
  SRAM macros, fakeram_32x46                                 8    26.95   22.0%
  clock tree buffers                                       662     7.57    6.2%
  TLB logic                                               4229     6.19    5.0%
  lookup pipe and compare                                 1736     3.44    2.8%
  cells without a unit name (synthesis numbered them)    60126     3.36    2.7%
  reload engines                                          2135     2.34    1.9%
  snoop filter                                            1556     2.30    1.9%
  R/C queue                                                613     0.88    0.7%
  invalidation engine                                      432     0.63    0.5%
  AHB, configuration, BIST                                 358     0.41    0.3%
  thread tiles (SLB match arrays)                         5352     0.30    0.2%
  Total                                                  77224   122.70

The thread tiles' own cells draw little, because each SLB entry's ESID flops have a clock
gate and load only on a management write. The EA copies in the lookup pipe draw 1.36 mW in
all, and loading only the addressed tile's copies would save at most about three quarters
of that and of the compare's switching, under 1% of the block. The drop in the thread band
comes from its eight 32x46 macros (27 mW), so we made no RTL change for it.

The current map of run 010 with the corrected macro power (``build/signoff/ir_macro010``,
2.87% VDD, 2.70% VSS) put the drop at the 32x46 macros of thread 3. Following the current
from there: up the macro's M5 straps, then along M6 to the nearest M7 strap, up to 5.4 um
away, with up to 1.8 mA on one M6 strap and about 12 mV along M6; and about 6 mV on the M9
straps between the bumps. The grid changes accordingly (plan, section Power):

======  ==================  ==================
Layer   Run 010             Run 011
======  ==================  ==================
M7      0.544 um, 10.8 um   0.544 um, 5.4 um
M8      1.6 um, 10.8 um     1.9 um, 6.2 um
M9      1.6 um, 10.8 um     1.9 um, 6.2 um
======  ==================  ==================

The bumps stay in the 28 um checkerboard; ``signoff/bumps.toml`` was generated again from
run 011's DEF, since the M9 straps moved (177 feed points a rail under 45 pads).

BIST restart
------------

A directed simulation of the memory test found that done is reported while the unit still
clears the snoop filter for 256 cycles, and a start written in that time was dropped
although busy read 0. The unit control now keeps such a start and begins the test when the
clearing ends, with busy set meanwhile (interface, section Memory test). Synthesis gave
64,170 cells, 16,241 of them registers (one more).

Results
-------

==============================  ==================  ==================
Figure                          Run 010             Run 011
==============================  ==================  ==================
Synthesized cells               64,866              64,170
Cells after routing             77,069              77,224
Setup WNS, flow, worst mode     +25.4 ps            +11.4 ps
Setup WNS, sign-off, SS         +36.1 ps            +20.6 ps
Hold WNS, sign-off, FF          +9.7 ps             +12.6 ps
Port skew, clk, SS              48.4 ps             13.5 ps
Power, TT workload              189.4 mW            122.7 mW
IR drop VDD / VSS               4.84% / 4.00%       1.36% / 1.58%
==============================  ==================  ==================

Sign-off of run 011 (``build/signoff/quick011``)::

  port_skew/func/SS/clk  pass  0.013515 ns (at most 0.04165),
    u_tlb.g_way[2].u_data.u_collar.local_in_range$_DFF_P_/CLK at 0.2673, mean 0.2538; 0 of 1312 port registers over
  setup/func/SS          0.020573 ns, u_pipe.slb_lookup_ea[508]$_DFF_P_/QN to g_thread[3].u_slb.ram_addr[1]$_DFF_P_/D
  hold/func/FF           0.012626 ns

Both fixes closed their items, and the pending rows for port skew and IR drop went. Setup
lost 15 ps. The worst path now starts at an EA copy, whose SDFHx1 drives eight comparators
and its scan successor with a 150 ps slew at SS; run 014 lets the repair size those flops.
