009 Scan-enable tree repaired on the routed database
====================================================

Run 008 met every slack at sign-off but left 30 pins of the scan_en tree over the 0.32 ns slew
limit at SS. The layout tool's timer reads no real slew on a net held constant by case
analysis, and scan_en and test_mode are constant in all three modes, so neither repair in
placement and routing nor the checks of the flow saw them.

Fix
---

The ECO stage (``flow/eco.tcl``) now takes the case analysis off both ports in every mode,
runs two rounds of the repair on extracted wires for limits, without hold repair and with 10%
of the slew limit in hand, and reads the constraints again before the usual repair of setup
and hold. With the case analysis off, the repair counted 51 pins at or over their limits.
``repair_design`` resized four cells and added two buffers, the router wired the changed nets
again in the same round, and the round was kept:

=================================  ==============  ==============
Repair on extracted wires, SS/FF   Before round 1  After round 1
=================================  ==============  ==============
Setup slack                        40.910 ps       40.910 ps
Setup TNS                          0               0
Hold slack                         13.902 ps       13.902 ps
Pins at or over limits             51              0
=================================  ==============  ==============

Results
-------

==============================  ==============  ==============
Figure (sign-off, extracted)    Run 008         Run 009
==============================  ==============  ==============
Setup WNS func and bist, SS     +53.1 ps        +53.1 ps
Setup TNS, every mode           0               0
Setup WNS shift, SS             +4,680 ps       +4,680 ps
Hold WNS every mode, FF         +12.7 ps        +12.7 ps
Slew pins over the limit        30              0
Electrical items passed         16 of 19        19 of 19
Cells                           79,481          79,483
Router violations               0               0
==============================  ==============  ==============

The routed netlist of run 009 is equivalent to the RTL (exit 0), all 16 chains shift in
simulation, and the floorplan and target check passes (SLVT 1.7%).

Not finished when this was written: the clocks check of sign-off, which was still running
after 40 minutes on both runs 008 and 009. The flow reports 59.6 ps between the earliest and
latest clk registers, derates included, after the clock tree.
