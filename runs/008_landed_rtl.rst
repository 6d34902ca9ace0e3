008 Layout of the landed RTL
============================

The RTL with the BIST patterns carried as two-bit pairs and the shortened paths (filter read to
snoop state, ``req_ready``, reload scan, SLB cycle 1, port registers) taken from synthesis to
GDS with the fixes of run 006: port buffers, the scan_en tree repaired with slew in hand, and
the lockup latches joined to the supplies after the stitch. Run 007 was the same flow on the
RTL of a few minutes earlier, before the last reload-engine fix, and is in the table only.

Synthesis and outline
---------------------

Synthesis gave 66,383 cells with 16,240 registers (area 22,163 um2) and estimated the clock
missed by 20 ps (``u_inval.remaining``). After the scan swap, 11,157 um2 of cells and
12,483 um2 of macros at 66% give a core of 239.44 by 149.85 um (1.598:1, start utilization
65.9% once the core is rounded to whole rows).

Results
-------

=====================  =========  =========  ==========  =========  ==========
Stage                  WNS (ps)   TNS (ps)   Hold (ps)   Cells      Util. (%)
=====================  =========  =========  ==========  =========  ==========
Placement (ideal)      +40.5      0          -6.5        72,306     67.1
Clock tree             +0.4       0          +13.3       78,118     68.7
Global route           +32.8      0          +15.0       79,481     69.1
Routed, extracted      +41.0      0          +13.9       79,481     69.1
=====================  =========  =========  ==========  =========  ==========

The slacks are the worst of the three modes, setup at SS and hold at FF; bist equals func
now that the collars register their patterns. Global routing had no overflow (163 edges over
the adjusted capacity, all with free tracks) and the router ended with no violation. The ECO
stage found nothing to repair. Placement buffered 519 inputs and 307 outputs, and the scan_en
tree holds 967 buffers for 16,240 scan-enable pins. Hold repair added 5,153 buffers behind the
tree and 1,219 after global routing. SLVT is 1.7% of the cells.

Density by band at global placement (after legalizing in brackets):

============  ==================  =======  ================
Band          x (um)              Cells    Density
============  ==================  =======  ================
Thread tiles  1.08 to 97.09       46,915   56.8% (57.0%)
Macros        97.09 to 228.51     24,994   53.1% (53.2%)
East strip    228.51 to 240.52    5,808    46.7% (48.7%)
============  ==================  =======  ================

Checks on the final layout:

- Equivalence of the routed netlist with the RTL, scan held off: EQUIVALENT, exit 0, 25 macros
  compared at their pins (48 s).
- Scan shift of the routed netlist: all 16 chains of 1,015 flops pass; with one flop of chain 5
  bypassed (``tests/cases/scan_broken_chain.txt``) chain 5 fails, 30 of 65 bits wrong.
- Floorplan and targets: PASS (1.598:1, 65.9% at the start, SLVT 1.7%, chains of 1,015).
- Layout checks: no unrouted net, no router violation, no open supply pin, every mode met.

Sign-off
--------

``--only slack,electrical,clocks`` (build/signoff/quick_008) passed all 54 slack items: func
and bist setup +53.1 ps at SS, hold +12.7 ps at FF in every mode, shift setup +4,680 ps. The
port buffers now pass. Electrical failed on slew alone, now 30 pins up to 0.439 ns against
0.32, all on the scan_en tree::

  rebuffer3638/A                          0.320000    0.439154   -0.119154 (VIOLATED)
  u_tlb.g_way[1].u_tag.u_collar.local_write_pair[0]$_DFF_P_/SE    0.320000    0.381408   -0.061408 (VIOLATED)

The slew margin given to placement and routing did not help, because the layout tool's timer
reads no real slew on a net that case analysis holds constant: it gave 0.106 ns at
``rebuffer3638/A``, and later sizing for area shrank the tree's cells unseen. Run 009 repairs the
tree with the case analysis taken off.
