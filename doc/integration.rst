Hron-MMU integration notes
==========================

``hron_mmu`` is the hashed page-table translation unit of one server core, hardened as one
flat ASAP7 block of 240.948 by 151.47 um with 25 SRAM macros (``THREADS`` = 4). The core's
load-store and fetch logic sits to the west. L2 and the snoop sender sit to the east, and
the AHB-Lite fabric and the tester reach the block from the south. The ports, registers and
ordering rules are specified in the Hron-MMU interface note. These notes give what the
parent needs to place, power, clock and test the block, and the rules that its neighbours
must keep.

Both levels are signed off as release 1.1 (``hron_mmu`` unchanged since release 1.0),
release 1.2 of ``hron_mmu8`` adds one register, and release 1.3 is a second layout of release
1.2 with the same pins and function. Release 1.4 repairs five functional faults at both
levels: ``hron_mmu_eco1`` replaces release 1.0 and ``hron_mmu8_eco2`` replaces release 1.3
for integration, with the same pins, outline and supply pins (section Release 1.4). Release
1.5 repairs a sixth fault at both levels: ``hron_mmu_eco2`` and ``hron_mmu8_eco3`` replace
the two levels of release 1.4, again with the same pins, outline and supply pins (section
Release 1.5). What is closed and open is kept in the status of the Hron-MMU README. Every figure below names the
layout run that it comes from.

Normal operation
----------------

After both resets have ended, the unit clears its snoop filter and takes a copy of the
registers from the ``hclk`` side, which takes at most 300 ``clk`` cycles. It then raises
``req_ready`` and ``mgmt_ready`` and returns its 8 snoop credits. From then on:

- The core offers one request per cycle on the west edge. A TLB hit is answered 7 cycles
  after it is accepted, and ``rsp_valid`` has no ready. Misses are answered later, out of
  request order, and ``rsp_tag`` identifies them.
- A miss sends one PTEG read to L2 on the east edge, and L2 returns four 256-bit beats.
- A translation that sets R or C sends an 8-byte R/C store to L2, which acknowledges it
  once it is ordered.
- The snoop sender sends a snoop for every ordered write to a page-table line, and the
  unit returns one credit pulse for each.
- Software writes the table base, size and partition over AHB-Lite and polls
  CONFIG_STATUS until the copy to ``clk`` is done.

Hand-off views
--------------

``make views`` writes the views from the final database of a layout into ``views/`` beside
it, with a ``notes.rst`` that states how each was written. ``make views-check`` reads them
back.

==========================================  ==================================================
View                                        Contents
==========================================  ==================================================
``hron_mmu.gds``                            layout, with the SRAMs as empty cells
``hron_mmu.lef``                            abstract: outline, signal pins on M4 and M5, VDD
                                            and VSS on M9, obstructions by layer
``hron_mmu.v``                              routed netlist with the scan chains stitched
``hron_mmu_{slow,typical,fast}.lib``        timing models of the ``func`` mode
``hron_mmu_{slow,typical,fast}.spef``       parasitics of the routed layout
``sdc/{func,shift,bist}.sdc``               constraints of each mode, written by the timer
``scan_chains.rst``, ``.json``, ``.def``    scan description: chains, ports, flop order,
                                            lockup latch and inversions
``bist.rst``                                the Hron-MMU memory BIST note
==========================================  ==================================================

Pins
----

Signal pins stand on the edge that faces their neighbour: requests, responses and the
management port on the west, the L2 reload, R/C stores and snoops on the east, and
AHB-Lite, clocks, resets and test pins on the south. West and east pins are on M4 and
south pins on M5, at least two tracks (0.096 um) apart. The placer orders the pins of an
edge by the netlist. Interfaces of one edge therefore interleave, and their positions
along the edge move from one layout to the next. The parent takes the positions from the
LEF of the views that it is given, and the edges and layers from the table below.

The table is printed by ``scripts/pin_table.py`` from the routed DEF of a layout
(``python3 scripts/pin_table.py FLOW_OUT/final.def``). The script stops with an error on a
DEF without pins (``tests/cases/pin_table_no_pins.def``), on a pin that belongs to no
interface and on an interface that spans two edges. Its output for the release database (record 017):

Pins of the routed DEF of record 017, a die of 240.948 by 151.470 um.

=================  =====  =====  ========  ===================  =========  ============
Interface          Edge   Layer  In / out  Span (um)            Min pitch  Median pitch
=================  =====  =====  ========  ===================  =========  ============
Request            west   M4     81 / 1    y 23.436 to 71.244   0.096      0.192
Response           west   M4     0 / 73    y 4.332 to 61.260    0.096      0.288
Management         west   M4     134 / 1   y 2.028 to 100.332   0.096      0.192
L2 reload          east   M4     263 / 52  y 2.124 to 93.132    0.096      0.096
R/C stores         east   M4     5 / 129   y 3.660 to 109.356   0.096      0.384
Snoops             east   M4     58 / 1    y 2.028 to 53.292    0.096      0.432
AHB-Lite           south  M5     52 / 34   x 2.124 to 186.348   0.096      0.096
Clocks and resets  south  M5     4 / 0     x 85.740 to 172.524  13.440     31.104
Test               south  M5     18 / 16   x 2.028 to 225.036   0.096      4.320
=================  =====  =====  ========  ===================  =========  ============

=============  =====  =====  ===========
Pin            Edge   Layer  Centre (um)
=============  =====  =====  ===========
``clk``        south  M5     x 116.844
``rst_n``      south  M5     x 85.740
``hclk``       south  M5     x 172.524
``hresetn``    south  M5     x 159.084
``test_mode``  south  M5     x 134.028
``scan_en``    south  M5     x 95.340
=============  =====  =====  ===========

===  =====  ========  =====  ==========  ==========  ==================  ================
Net  Layer  Straps    Count  Width (um)  Pitch (um)  Centres (um)        Length (um)
===  =====  ========  =====  ==========  ==========  ==================  ================
VDD  M9     vertical  38     1.9         6.2         x 5.180 to 234.580  1.071 to 150.399
VSS  M9     vertical  39     1.9         6.2         x 2.080 to 237.680  1.071 to 150.399
===  =====  ========  =====  ==========  ==========  ==================  ================

"In / out" counts input and output pins. The span and the pitches are measured between pin
centres along the edge. Run 010, from which the README's figures come, has the same edges,
layers and pin counts, with other positions along each edge.

Budgets at the pins
~~~~~~~~~~~~~~~~~~~

Every port is registered at the edge of the block. The block was closed with the external
delays below, counted from the mean clock arrival at its port registers, with a BUFx2
driving every input and 10 fF on every output. The parent's logic on each side must fit
within them. Hold was closed with a minimum external delay of zero on every port.

=============================  =====  ======================  ======================
Pins                           Clock  Input (ps)              Output (ps)
=============================  =====  ======================  ======================
West: ``req_*``, ``mgmt_*``,   clk    330                     375
``rsp_*``
East: ``l2_*``, ``rc_*``,      clk    455                     455
``snp_*``
South: ``ahb_*``               hclk   625                     625
South: ``scan_in*``,           clk    416.5 (func, bist),     416.5 (func, bist),
``scan_out*``                         5,000 (shift)           5,000 (shift)
=============================  =====  ======================  ======================

``rst_n`` and ``hresetn`` are asynchronous at the pin. Inside the block each is bounded at
one period of its clock from the pin to its synchronizer.

Supply
------

VDD and VSS are pins on M9, the top layer of the block's mesh. Their straps run north to
south over the whole height of the die, and the table under Pins gives their positions for
run 011. The straps are 1.9 um wide and stand every 6.2 um on each net, with VDD and VSS
alternating 3.1 um apart. Run 010 had 1.6 um straps every 10.8 um. M9 carries no signal,
and the abstract leaves it free of obstructions, so the parent can join the straps anywhere
along their length.

The figures below come from sign-off's power and static IR analysis of run 011
(``build/signoff/ir011``), on its workload in the ``func`` mode at TT, 0.70 V.

==================================  ==============================================
Figure                              Run 011
==================================  ==============================================
Power, whole block                  122.7 mW
Power of the 25 SRAM macros         95.3 mW
Current per rail, the power at      175.3 mA into VDD and out of VSS
0.70 V
Worst static drop, VDD              1.36% (9.5 mV), at the VSID macro of thread 3
                                    (52.1, 44.4 um)
Worst static drop, VSS              1.58% (11.0 mV), at the flags macro of
                                    thread 2 (52.1, 106.7 um)
==================================  ==============================================

The drop was computed with ideal supplies at the bumps of a model feed, which
``scripts/bumps.py`` generates from the routed DEF into the sign-off configuration. The
bumps stand in a checkerboard of 28 um pitch, 9 by 5 over the die (26.8 by 30.3 um), with
pads of 16 um, and VDD and VSS alternate along both axes. Each bump feeds every M9 strap of
its own net that lies under its pad, at three points along the strap, which gives 177 feed
points on each net for run 011.

The parent must give the block:

- A drop of its own, from the supply to the block's M9 straps, within its share of the 3%
  budget of the specification. The drops of the levels add, and that share is 3% less the
  block's drop of each rail: 1.64% (11.5 mV) on VDD and 1.42% (10.0 mV) on VSS for run
  011.
- Bumps no sparser than the model feed (a 28 um checkerboard with 16 um pads over the
  block, each pad on straps of its own net), or a feed of no higher resistance.
- M9 straps of its own, where it runs any over the block, on the positions and nets of the
  block's straps and joined to them, to avoid leaving a strap of the block without a feed.

The SRAM power is an estimate, and the power and the drop are estimates with it. Each
256x64 macro is taken at the specification's 4.0 mW: its Liberty charges 3.36 to 3.41 mW
on the workload, and sign-off adds 0.65 mW. Each 32x46 macro keeps its Liberty's own 3.37
mW, because that is above the specification's estimate of 1.2 mW (see the comment on macro
power in the sign-off configuration). The switching activity comes from a simulation of
the workload without cell delays, which leaves glitch power out.

Clocks and resets
-----------------

=========  ===========  =========  =================================================
Clock      Frequency    Period     Use
=========  ===========  =========  =================================================
``clk``    1.2 GHz      833 ps     every port except ``ahb_*``, all macros
``hclk``   800 MHz      1250 ps    AHB-Lite slave and the configuration registers
=========  ===========  =========  =================================================

The two clocks are asynchronous, and the parent needs no phase or frequency relation
between them. Every crossing inside the block passes a synchronizer or a four-phase
handshake.

The timing models carry the insertion delay of each clock tree as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, a table over the slew at the
clock pin. The figures below are the rising edge at a slew of 20 ps, from the views that
``make views`` wrote on the final database of run 011. The parent balances its own tree
against them.

=======  ===========  ===========  ===========  ============  ============
Corner   Conditions   ``clk`` min  ``clk`` max  ``hclk`` min  ``hclk`` max
=======  ===========  ===========  ===========  ============  ============
slow     SS, 0.63 V,  226.0 ps     303.7 ps     78.0 ps       88.8 ps
         100 C
typical  TT, 0.70 V,  166.4 ps     228.1 ps     59.1 ps       67.0 ps
         25 C
fast     FF, 0.77 V,  132.6 ps     185.9 ps     47.6 ps       54.2 ps
         0 C
=======  ===========  ===========  ===========  ============  ============

Each reset may be asserted alone, together with the other or in either order, and must be
held low for at least four edges of its own clock.

- ``rst_n`` alone clears the ``clk`` side. Requests not yet answered get no response, and
  the registers keep their values. After it ends the unit goes through the start-up of
  at most 300 cycles. A request offered in the first cycle after the reset ends is taken when
  ``req_ready`` rises and is translated with the copied registers.
- ``hresetn`` alone returns the registers to their reset values and leaves the ``clk`` side
  running with its current copy. An AHB access in the first two or three ``hclk`` cycles
  after the reset ends is held with wait states and then served normally.

The exact edges, and what happens to a configuration copy or a BIST start that a reset
cuts, are specified in the Hron-MMU interface, sections Clocks and resets and Resets.

Test
----

=========  ===============  =============  ===========================================
Mode       ``test_mode``    ``scan_en``    Clocks
=========  ===============  =============  ===========================================
func       0                0              ``clk`` 833 ps, ``hclk`` 1250 ps
shift      1                1              both driven by the tester at 10 ns, in phase
bist       0                0              ``clk`` 833 ps, ``hclk`` 1250 ps
=========  ===============  =============  ===========================================

Sign-off times all three modes. In functional use both test pins must be held low, because
``test_mode`` enables every clock gate and ``scan_en`` selects the scan inputs.

Scan runs on 16 chains of 1,015 flops each, from ``scan_in[i]`` to ``scan_out[i]``. The
chains shift with both test pins high and capture with ``scan_en`` low. Chain 12 starts
with the ``hclk`` flops, and a lockup latch on ``hclk`` hands over to its ``clk`` flops.
Each scan flop inverts, and the tester must expect the inversions that the scan
description lists for every flop. The flop order, the lockup latch and the inversions are
in the scan description of the views (``scan_chains.rst`` with its JSON and DEF).

Memory BIST needs no test pin. Software starts it by a write to BIST_CONTROL over AHB-Lite,
with both test pins low, and polls BIST_STATUS. The march takes 5,125 ``clk`` cycles
once started. The steps, the fail-flag map and the effect on traffic are in the Hron-MMU
memory BIST note, which goes out with the views as ``bist.rst``.

Timing models
-------------

Each model was written at one corner (slow, typical or fast) in a session with only that
corner's libraries loaded. The models describe the ``func`` mode with both test pins low
and the collars passing the functional ports. They are written without driving cells,
because the parent times its own drivers into the pins.

- Every path of the block that starts or ends at a macro rests on the typical-only SRAM
  views, taken with a 10% derate at every corner, and the block's closure of those paths
  is an estimate. Every port is registered, and no arc of the models runs through a macro
  (``views: 0 port paths through 25 macros`` in the views log of run 011).
- ``test_mode``, ``scan_en`` and the 90 input bits that the block never reads (listed
  with their reasons in the sign-off configuration) have no arcs in the models.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics.
- The ``shift`` and ``bist`` modes have no timing model. The parent times them from the
  SDC of the views with the netlist and SPEF.
- The SRAM power and the switching activity behind the supply figures are estimates, as
  the Supply section says.

Rules for the neighbours
------------------------

East partners and ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface logic of the L2 reload, the R/C stores and the snoop sender must be reset by
the same ``rst_n`` as the unit. During ``rst_n`` the snoop sender's credit count goes to
zero, and L2 drops the unit's outstanding reads and acknowledgements. When the start-up
ends, the unit returns its 8 credits, one pulse per cycle. A partner that kept its state
across ``rst_n`` alone would overflow its credit count and would deliver read beats and
acknowledgements to engines and stores that no longer expect them. Transfers in the first
edges of the reset count as cut, as the interface specifies in section Resets.

L2
~~

- L2 returns exactly four beats for each PTEG read, in any order, and may interleave the
  beats of different engines. The response has no ready.
- L2 acknowledges every R/C store exactly once, in any order, once the store is ordered. It
  must never wait for a snoop to be sent or credited before it does so. The unit holds the
  credit of every snoop that is not own, in the table or outside it, until its R/C stores to
  the same line are acknowledged, so two units that each waited for the other would hang.
- ``rc_ready`` and the answers to PTEG reads never depend on snoop credits, because a store
  can wait at the head of the queue for a read of its PTEG.

Snoop sender
~~~~~~~~~~~~

- A snoop is sent for every ordered write to a line of the page table. The unit whose R/C
  store made the write gets it with ``snp_own`` set, or does not get it at all.
- The sender records every ordered write whatever its credits, and may merge a write into a
  snoop of the same line that it has not sent yet.
- It holds 8 credits, sends only while it holds one, and takes exactly one credit pulse back
  for each snoop, in any order. A pulse does not say which snoop it credits.
- A write is complete at the unit once every snoop sent up to and including its own has been
  credited. The sender knows this when it holds all 8 credits again, or when it has counted
  as many pulses as it had snoops outstanding after sending its own, while sending no
  further snoop.

Core and software
~~~~~~~~~~~~~~~~~

- The core never reuses a ``req_tag`` that is still outstanding, and takes every response
  in the cycle that it is driven.
- The table base is aligned to the table size.
- A valid PTE is changed by clearing V, waiting until the write is complete, and then
  writing the new contents. A write to the page table is complete for its writer when
  it is complete at every unit, as the snoop sender above tells. An R/C store that was ordered before
  the clear can still set R or C in the cleared entry, which software must allow for, as
  on other machines with hardware R/C updates.
- A request is translated with new configuration values once CONFIG_STATUS reads zero
  after the write.
- Register accesses are 32 bits wide. Other sizes get an ERROR response and have no
  effect.
- SLB and TLB contents are lost across a memory BIST run, and software writes the SLB
  again afterwards.
- A BIST start written after done, while the unit still clears its snoop filter, is kept
  and begins when the clearing ends (Hron-MMU interface, section Memory test).

Eight-thread level
------------------

``hron_mmu8`` is the same unit with its own SLB for eight threads: the same ports,
registers, clocks, resets, modes and budgets, and 33 SRAM macros (sixteen 32x46). Its die is
259.308 by 163.08 um (42,288 um2), frozen at its first routed layout. Its views carry the
same names as those of ``hron_mmu`` (the cell is ``hron_mmu`` in the GDS, LEF, Liberty and
netlist) and are written by ``make views LEVEL=hron_mmu8`` into ``build/hron_mmu8/views``.
A parent instantiates one level or the other, never both.

Its pins follow a fixed plan (Hron-MMU plan, Eight-thread level), so they stay where they
are from one layout of the level to the next. Each interface is one group on its own edge,
in bit order (names sorted with their indices), on every eighth M4 track on the west, every
fifth on the east, and every fourth or third M5 track on the south.
``build/hron_mmu8/reports/pin_plan.csv`` lists every pin's position, and the floorplan
check holds the routed layout to it. Pins of the release database of ``hron_mmu8`` (record
021):

=================  =====  =====  ========  =====================  =========
Interface          Edge   Layer  In / out  Span (um)              Pitch (um)
=================  =====  =====  ========  =====================  =========
Request            west   M4     81 / 1    y 65.772 to 96.876     0.384
Response           west   M4     0 / 73    y 35.772 to 63.420     0.384
Management         west   M4     134 / 1   y 99.276 to 150.732    0.384
L2 reload          east   M4     263 / 52  y 43.740 to 119.100    0.240
R/C stores         east   M4     5 / 129   y 9.564 to 41.484      0.240
Snoops             east   M4     58 / 1    y 121.356 to 135.276   0.240
AHB-Lite           south  M5     52 / 34   x 220.044 to 232.284   0.144
hclk, hresetn      south  M5     2 / 0     x 219.756 to 219.900   0.144
clk, rst_n, test   south  M5     4 / 0     x 129.276 to 129.852   0.192
Scan               south  M5     16 / 16   x 8.940 to 250.188     0.192
=================  =====  =====  ========  =====================  =========

The control pins (``clk``, ``rst_n``, ``test_mode``, ``scan_en``, in that order) sit at the
middle of the south edge. Each scan pair sits under the middle of the 16.07 um stripe that
its chain covers.

=======================================  ==========================================
Figure                                   hron_mmu8, release database (record 021)
=======================================  ==========================================
M9 straps                                41 VDD and 42 VSS, 1.9 um every 6.2 um
Power on the workload, TT                153.8 mW (macros 122.2 mW)
Current per rail at 0.70 V               219.7 mA
Worst static drop, VDD                   1.80% (12.6 mV), at a clock buffer
                                         beside the TLB (152.4, 70.5 um)
Worst static drop, VSS                   1.55% (10.9 mV), at thread 6's flags
                                         macro (50.2, 55.1 um)
Model feed                               9 by 5 bumps at 28.8 by 32.6 um, 16 um
                                         pads, 174 feed points a rail
Clock tree path, typical view            297.9, 224.8 and 184.2 ps at slow,
                                         typical and fast, at the first slew
Scan                                     16 chains of 1,379 or 1,380 flops
Memory BIST                              5,141 ``clk`` cycles for all 33 macros
=======================================  ==========================================

The parent's share of the drop is 3% less the block's. For release 1.3 that is 1.00% on
VDD and 1.45% on VSS (record 036), with bumps no sparser than the model feed.
BIST_FAIL_SMALL holds sixteen flags.

At eight threads, chain 13 holds the ``hclk`` flops and the only lockup latch
(``scan_lockup_13``).

Release 1.2 of the eight-thread level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 of ``hron_mmu8`` adds one register, CONTROL at offset 0x01C, whose bit 0 makes
every response without a fault cache-inhibited (Hron-MMU interface, Configuration
registers). Nothing else changes for the parent: the ports, pins, pin order, outline, power
grid, modes and budgets are those of release 1.1, and the views keep their names. The
change was made as a functional ECO on the routed release 1.1 database (Hron-MMU plan,
ECO), so the placement of every release cell, the clock tree and the M8 and M9 supply
wiring stand as they were, and the new cells sit in free sites.

- ID reads 0x484D0100 in both releases. Software that needs CONTROL takes the level and
  release from the part that it runs on; at ``hron_mmu`` and release 1.1 the offset is
  unmapped, reads zero and ignores writes.
- The three new flops join the scan chains, which stay 16 chains within one flop of each
  other. The tester takes the flop order and inversions from the scan description of the
  release 1.2 views; the description of release 1.1 no longer holds.
- A parent that was timed with the views of release 1.1 must be timed again with those of
  release 1.2, because the ECO added cells inside the block. Its supply, clock and port
  figures are those of release 1.1 within 0.1 ps and 0.1 mW (record 026: setup +40.7 ps,
  port skew 15.8 ps, 153.8 mW, static drop 1.80% on VDD and 1.55% on VSS).
- ``make views LEVEL=hron_mmu8_eco1`` writes the views of release 1.2 into
  ``build/hron_mmu8_eco1/views``. They were read back with no fault at any corner, and the
  924 pins of the routed layout equal those of release 1.1, shape for shape (record 024).

Release 1.3 of the eight-thread level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (``hron_mmu8_layout2``) replaces release 1.2 with the same function, ports, pin
places and order, outline of 259.308 by 163.08 um, supply pins and bump plan. It is a second
layout of release 1.2's RTL, made to recover area and power (Hron-MMU plan, Second layout of
the eight-thread level). A parent changes only the views.

- The scan chains are stitched again once the clock tree is built, so each chain walks the
  flops of one clock leaf after another. There are still 16 chains of 1,379 or 1,380 flops
  between the same ``scan_in[i]`` and ``scan_out[i]`` pins, and chain 13 still starts with the
  ``hclk`` flops and ``scan_lockup_13``, but the order of the flops on every chain is new.
  The tester must take the order and inversions from the scan description of the release
  1.3 views; those of releases 1.1 and 1.2 no longer hold.
- Hold is repaired with HB delay cells and to margins derived from sign-off's extraction,
  so the block holds 2,154 hold buffers where release 1.2 holds 10,407, and about 8,500
  fewer cells. Power, timing models and parasitics differ, and a parent timed with the views
  of release 1.2 must be timed again with those of release 1.3. The figures are in the
  README's table of results.
- The static drop on VDD is 2.00% where release 1.2 drops 1.80%, so the parent's share on
  VDD is 1.00% in place of 1.20%. On VSS both drop 1.55%, and the share stays 1.45%.
- ``make views LEVEL=hron_mmu8_layout2`` writes the views into
  ``build/hron_mmu8_layout2/views``. They were read back with no fault at every corner, and
  the 924 pins of the routed layout equal those of release 1.2, shape for shape (``make
  layout2-pins``, record 034).

Release 1.4: repair of both levels
----------------------------------

Release 1.4 repairs five faults of the RTL that every earlier release carries (Hron-MMU
design review, rows F1 to F5): an R/C store of a translation made with the old table went
to the PTEG of the new table, a fill three slots ahead of TLB invalidate all or of a table
change stayed valid, a snoop of the primary PTEG during the secondary read was lost, and a
BIST start written just after ``hresetn``, or while ``rst_n`` alone was low, was dropped.
The interface is unchanged, apart from the rules that the repair now keeps (Hron-MMU
interface, Resets and Memory test).

=====================  ===========================  ==================================
Release 1.4 level      Replaces for integration     Plan
=====================  ===========================  ==================================
``hron_mmu_eco1``      release 1.0 (``hron_mmu``)   release 1.0's outline, macros and
                                                    pins, CONTROL unmapped
``hron_mmu8_eco2``     release 1.3                  release 1.3's outline, macros, pin
                                                    plan and chain order, CONTROL at
                                                    0x01C
=====================  ===========================  ==================================

Each level is a new layout of its repaired RTL, so the ports, pins, pin order, outline, M8
and M9 supply pins and bump plan are those of the release that it replaces (``[frozen]`` in
its sign-off configuration, and ``make hron_mmu_eco1-pins`` and ``make hron_mmu8_eco2-pins``,
which find all 924 pins equal shape for shape). Placement, clock tree, hold buffers and scan
order are new:

- The tester takes the flop order and inversions from the scan description of the release 1.4
  views. ``hron_mmu_eco1`` has 16 chains of 1,018 or 1,019 flops, ``hron_mmu8_eco2`` 16 of
  1,382 or 1,383 flops in tree order, with the ``hclk`` part and ``scan_lockup_13`` at the head
  of chain 13.
- A parent timed with earlier views must be timed again with those of release 1.4, and must
  take the clock and supply figures below.

========================================  =====================  =====================
Figure (record 040)                       ``hron_mmu_eco1``      ``hron_mmu8_eco2``
========================================  =====================  =====================
Setup at SS, func and bist                +81.0 ps               +35.8 ps
Hold at FF, every mode                    +11.2 ps               +10.4 ps
Port skew                                 14.8 ps                14.0 ps
Power on the workload, TT                 123.0 mW               153.7 mW
Worst static drop, VDD and VSS            1.35% and 1.57%        1.48% and 1.55%
Parent's share of the drop, VDD and VSS   1.65% and 1.43%        1.52% and 1.45%
``clk`` clock tree arrival at SS          267.5 ps               279.7 ps
========================================  =====================  =====================

``make views LEVEL=hron_mmu8_eco2`` and ``make views LEVEL=hron_mmu_eco1`` write the views
into ``build/LEVEL/views``, with the cell named ``hron_mmu`` as before. Both were read back with no fault at every corner (record 040).

Release 1.5: snoop repair of both levels
----------------------------------------

Release 1.5 repairs a fault that releases 1.0 to 1.4 carry (Hron-MMU design review, row P1).
After a table change, a snoop of a line of the old table was credited at once while an R/C
store to that line was still open, so software that took the credit as the end of its
write could read C back as clear. Such a snoop now removes nothing and is credited once the
R/C stores to its line that were queued or sent before it are acknowledged (Hron-MMU
interface, Snoops). L2 must take stores and answer reads without waiting for a snoop credit,
because nearly every snoop may now wait for a store (Hron-MMU interface, R/C stores).

=====================  ===========================  ==================================
Release 1.5 level      Replaces for integration     Plan
=====================  ===========================  ==================================
``hron_mmu_eco2``      ``hron_mmu_eco1``            release 1.4's outline, macros and
                                                    pins, CONTROL unmapped
``hron_mmu8_eco3``     ``hron_mmu8_eco2``           release 1.4's outline, macros, pin
                                                    plan and chain order, CONTROL at
                                                    0x01C
=====================  ===========================  ==================================

Each level is a new layout, so ports, pins, pin order, outline, M8 and M9 supply pins and
bump plan are release 1.4's (``[frozen]``, and ``make hron_mmu_eco2-pins`` and ``make
hron_mmu8_eco3-pins``, which find all 924 pins equal shape for shape), while placement, clock
tree, hold buffers and scan order are new. The tester takes the flop order from the scan
description of the release 1.5 views: ``hron_mmu_eco2`` has 16 chains of 1,019 or 1,020
flops, ``hron_mmu8_eco3`` 16 of 1,382 or 1,383 flops in tree order, with the ``hclk`` part
at the head of chain 13. A parent timed with earlier views must be timed again.

========================================  =====================  =====================
Figure (record 044)                       ``hron_mmu_eco2``      ``hron_mmu8_eco3``
========================================  =====================  =====================
Setup at SS, func and bist                +56.7 ps               +71.9 ps
Hold at FF, every mode                    +12.3 ps               +8.5 ps
Port skew                                 10.2 ps                13.1 ps
Power on the workload, TT                 123.2 mW               153.9 mW
Worst static drop, VDD and VSS            1.35% and 1.58%        1.48% and 1.55%
Parent's share of the drop, VDD and VSS   1.65% and 1.42%        1.52% and 1.45%
``clk`` clock tree arrival at SS          266.4 ps               274.0 ps
========================================  =====================  =====================

``make views LEVEL=hron_mmu8_eco3`` and ``make views LEVEL=hron_mmu_eco2`` write the views into
``build/LEVEL/views``, with the cell named ``hron_mmu`` as before. Both were read back with no
fault at every corner (record 044).

Release 1.6: snoop repair of the table change
---------------------------------------------

Release 1.6 repairs a fault that release 1.5 still carries (Hron-MMU design review, row S6).
A request that hit under the old table as a new table base landed sent its C store to the old
table's PTEG after the credit of a snoop of that line, which arrived outside the new table
with no store yet open. A snoop that is not own is now credited only after every R/C store to
its line is acknowledged that was queued or sent before it, or sent by a request that was in
the pipeline when it arrived. From a table change to the end of the filter clearing that
follows it, every such snoop waits for the clearing, about 260 cycles, so a sender with 8
credits can stop for that long (Hron-MMU interface, Snoops). Nothing else changes at the
ports.

=====================  ===========================  ==================================
Release 1.6 level      Replaces for integration     Plan
=====================  ===========================  ==================================
``hron_mmu_eco3``      ``hron_mmu_eco2``            release 1.5's outline, macros and
                                                    pins, CONTROL unmapped
``hron_mmu8_eco4``     ``hron_mmu8_eco3``           release 1.5's outline, macros, pin
                                                    plan and chain order, CONTROL at
                                                    0x01C
=====================  ===========================  ==================================

Each level is a new layout, so ports, pins, pin order, outline, M8 and M9 supply pins and
bump plan are release 1.5's (``[frozen]``, and ``make hron_mmu_eco3-pins`` and ``make
hron_mmu8_eco4-pins``, which find all 924 pins equal shape for shape), while placement, clock
tree, hold buffers and scan order are new. The tester takes the flop order from the scan
description of the release 1.6 views: ``hron_mmu_eco3`` has 16 chains of 1,019 or 1,020
flops, ``hron_mmu8_eco4`` 16 of 1,383 flops in tree order, with the ``hclk`` part
at the head of chain 13. A parent timed with earlier views must be timed again.

========================================  =====================  =====================
Figure (record 049)                       ``hron_mmu_eco3``      ``hron_mmu8_eco4``
========================================  =====================  =====================
Setup at SS, func and bist                +36.1 ps               +29.5 ps
Hold at FF, every mode                    +12.1 ps               +8.0 ps
Port skew                                 7.2 ps                 12.3 ps
Power on the workload, TT                 122.9 mW               154.2 mW
Worst static drop, VDD and VSS            1.36% and 1.58%        2.73% and 1.55%
``clk`` clock tree arrival at SS          259.2 ps               276.0 ps
========================================  =====================  =====================

``make views LEVEL=hron_mmu8_eco4`` and ``make views LEVEL=hron_mmu_eco3`` write the views into
``build/LEVEL/views``, with the cell named ``hron_mmu`` as before. Both were read back with no
fault at every corner (record 049).

What these notes rest on
------------------------

- The pin table comes from the release database (record 017). The clock and supply figures
  come from run 011, which has the same grid, tree and outline; the whole sign-off of the
  release database gave 122.8 mW and the same drop (1.36% on VDD, 1.58% on VSS).
- The views of the release database were read back by ``make views-check`` with no fault at
  any corner, and the pins of their LEF and GDS matched the DEF. Its typical view gives a
  clock tree path of 265.6, 197.8 and 159.8 ps at slow, typical and fast at the first slew.
- The figures of ``hron_mmu8`` come from the whole sign-off of its release database
  (record 021). Its views were read back by ``make views-check`` with no fault at any
  corner, the pins of their LEF and GDS matched the DEF, and no arc of its models runs
  through any of its 33 macros.
- The drop is static, with ideal supplies at the model bumps. No dynamic drop was
  analysed, and the parent's share above holds only for a feed at least as good as the
  model.
- Every figure that rests on the SRAM views, for timing or for power, is an estimate.
