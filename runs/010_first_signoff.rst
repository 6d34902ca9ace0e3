010 First whole sign-off and the reset synchronizer
===================================================

The first whole sign-off ran on a saved copy of run 009 (``build/frozen009``). We stopped it
after 35 minutes, once its first groups had reported, because two of its failures called
for an RTL change and a new layout.

What it found
-------------

====================  =========  ==================================================
Check                 Verdict    Figure or cause
====================  =========  ==================================================
lock, design, size    pass       66,241 synthesized cells
placement, grid, lvs  pass
equiv, rtl, corners   pass       routed netlist equal to the synthesized one and to
                                 the RTL, scan held off
bench, coverage       pass
structure             fail       one lockup latch and 90 reserved input bits not
                                 listed
crossings             fail       the raw ``rst_n`` pin in the cone of 2,098 flops in
                                 func and bist
====================  =========  ==================================================

The crossings report named the synchronizer's "first stage" as the SLB's RAM enable
register, not ``u_reset_clk.u_sync_reset.first``. The netlist showed why: synthesis had
built the test-mode bypass of the reset synchronizer as one OA222 gate with a consensus
term::

  OA222x2 _070119_ (.A1(~test_mode), .A2(rst_n), .B1(test_mode), .B2(second),
                    .C1(rst_n), .C2(second))

With ``test_mode`` held at 0 the gate still has ``rst_n`` in its ``C`` term, which is
logically redundant but structurally live, so case analysis cannot cut the pin off.

Fixes
-----

- The bypass is gone. Both synchronizer flops are on the scan chains, so test patterns set
  each domain's reset through them.
- The lockup latches and the reserved input bits (AHB address bits 1:0 and ``htrans[0]``,
  reserved PTE bits, reserved management bits, the snoop line offset) are listed with their
  reasons.
- The shift-mode crossing entry went, since the shift mode is not searched.

The mutation check had failed earlier (build/signoff/function2) with the RTL as its reader
builds it: ``test=snoop`` returned a translation at 3314 ns that a snoop had removed, while
simulation of the source passed. We ran the two readings side by side on the same stimulus
and compared every output each cycle, keeping one module at a time as source. With
``inval_engine`` kept as source the outputs agreed and the run passed; with ``snoop_filter``
kept they did not. After its variable part-select and bit-index writes were rewritten as
masks and constant selects, the whole design agreed in both readings.

Layout of the changed RTL
-------------------------

Run 010 took the RTL without the bypass through the flow of run 009 (the inval_engine rewrite
came after it and is equivalent; sign-off's rtl check compares the routed netlist with the
current RTL).

==========================  ==============
Figure (flow)               Run 010
==========================  ==============
Synthesized cells           64,866
Setup WNS, worst mode, SS   +25.4 ps
Hold WNS, FF                +10.0 ps
Cells                       77,069
Utilization                 68.9%
Router violations           0
==========================  ==============

The outline is fixed from here on at the size this run derived: a core of 238.788 by
149.31 um inside a die of 240.948 by 151.47 um (36,496 um2).

Whole sign-off of run 010
-------------------------

``signoff run signoff/hron_mmu.toml -D layout=build/run010 --record`` (66 minutes, -j 6)
passed 25 checks and failed three::

  FAIL  mutants      fail all: 56.667 % (at least 85), 17 of 30 caught
                     fail control: 45 % (at least 70), 9 of 20 caught
  FAIL  ir           fail drop/VDD: 4.8414 % (at most 3), 33.9 mV at g_thread[2].u_slb.u_flags_ram.u_ram
                     fail drop/VSS: 3.9986 % (at most 3), 28 mV at g_thread[2].u_slb.u_vsid_ram.u_ram
  FAIL  clocks       fail port_skew/func/SS/clk: 0.048411 ns (at most 0.04165), u_pipe.slb_lookup_ea[571]
  SIGNOFF FAIL hron_mmu (not signed off): 25 passed; failed: mutants, ir, clocks

==========================  ===========================
Figure                      Run 010, whole sign-off
==========================  ===========================
Setup slack (worst mode)    +35.7 ps
Hold slack (worst mode)     +9.75 ps
Synthesized cells           64,841
Die area                    36,496 um2
Power (workload, TT)        189.4 mW
DRC, LVS, routing           pass
gatesim                     22 of 22 runs pass
==========================  ===========================

A second ``--only power,ir`` run with bumps at a 28 um checkerboard (105 VDD and 102 VSS
feed points against 48 and 54) gave 3.86% and 3.64%, at the same SLB macros. The drop is
regional, cells beside those macros read the same voltage, and four times the feed points
took only a point off, so the next fix is more metal in the grid below M7 in the thread band.

The skew failure comes from the per-tile copies of the request EA (four per tile) that the
SLB timing fix added: they take the EA from the port, so they count as port registers, yet
they stand in the tiles, 30 of them more than 5% of the period from the mean arrival.

Not done: a layout with a changed grid or with the EA copies placed by the port, and the
directed tests that the mutation survivors need.
