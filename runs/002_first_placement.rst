002 First placement
===================

The first floorplan and placement of the real netlist, with the scan flops swapped in, 16
chains stitched, clock gates and the 5% derates in, and ideal clocks.

Floorplan
---------

The core is sized from the netlist after the scan swap: 13,122 um2 of cells and 13,028 um2
of macros at 66% give a core of 251.8 by 157.4 um (1.6:1). The large macros take the
centre and east as planned, which leaves the thread band 108 um wide, against the
100 um that the plan asked for.

=============  ===================  ========  =========================
Band           x (um)               Cells     Density after legalizing
=============  ===================  ========  =========================
Thread tiles   1.1 to 109.5         56,366    61.9%
Macros         109.5 to 240.9       26,187    48.5%
East strip     240.9 to 252.9       6,880     52.3%
=============  ===================  ========  =========================

The thread band stays under the 70% that DR-9 asks for; global placement ran at a uniform
target of 70%.

Scan
----

All 19,709 flops are SDFH cells on 16 chains of 1,231 or 1,232 flops. The 210 hclk flops
head chain 13, which covers the stripe that holds the AHB registers, followed by one DLLx1
lockup latch on hclk. ``scripts/check_floorplan.py`` passes on the placed DEF and fails on
``tests/cases/floorplan_bad.def``.

Timing
------

=======  ==========  ==========  ===========
Mode     WNS (ps)    TNS (ps)    Cells
=======  ==========  ==========  ===========
func     -12.0       -39.1       89,466
bist     -8.6        -100.0      90,411
=======  ==========  ==========  ===========

Both modes are above the -42 ps target for this stage. The bist figure is from the first
placement of the same flow on the RTL of a few minutes earlier, before the RTL moved. The
worst paths are RTL paths::

  u_snoop.g_macro[0].u_filter.u_ram/rd_out[53] -> u_snoop.snoop_state[12]   24 cells  -8.6 ps
  u_pipe.r0[107] -> u_pipe.req_ready   13 cells, three of them full adders      -7.2 ps

The first reads a filter macro and feeds its word through 24 cells into the snoop state in
the same cycle. The second computes the acceptance test for ``req_ready`` through an adder.
Both belong to the RTL owners; layout keeps them short but cannot remove the depth.

Not checked here: hold (ideal clocks) and the shift mode, which the early sign-off run
times with the stitched chains.
