Run 033: second layout, chains in tree order and derived margins
================================================================

The first layout of ``hron_mmu8_layout2`` (commit fbf7125, ``make gds
LEVEL=hron_mmu8_layout2``, 7 threads) took release 1.2's patched sources onto release 1.1's
outline, macros and pins, stitched the chains again after the tree (``flow/scan_order.tcl``)
and repaired hold 5 ps past the uncertainty at the tree and global-route stages and 8 ps on
routed wires (record 032). The flow's stages read::

  scan_order: 22071 flops on 16 chains, hclk part on chain 14, 0 cells of the old links removed
  cts wns 11.1 tns 0.0 hold_wns 6.5 cells 90328 ...
  global_route wns 26.5 tns 0.0 hold_wns 8.1 cells 90957 ...
  eco wns 45.2 tns 0.0 hold_wns 10.5 cells 91127 ...
  checks: PASS, 0 unrouted nets, 0 router violations, 0 open supply pins

The tree stage inserted 2,622 hold buffers, where release 1.1 inserted 6,959. A partial
sign-off (``--only slack,electrical,clocks,parasitics``, folder
``build/signoff/hron_mmu8_layout2-quick``) passed all four checks: setup +55.8 ps at SS, hold
+10.33 ps at FF in every mode, port skew 17.4 ps.

The census of the final netlist::

  (a) scan links only             81         6.4
  (b) after input ports         1556       142.9
  (c) hclk to clk and back       447        33.9
  (d) D pins and logic inputs   1343       111.1
  hold_census: 294.3 of 15378.8 um2 of cell area (1.9%) in hold buffers, 91094 cells, 22071 scan flops

The scan links were the whole gain. 21,314 of the 22,054 flop-to-flop links now stay on one
leaf, against 8,223 in release 1.1, and 41 of the 740 links between leaves carry a buffer.
The three other classes did not shrink with the margin, against the plan's expectation.

Input ports
-----------

The paths from input ports were read at FF on the flow's extraction. Each input counts its
0 ps budget from the register whose arrival lies nearest the mean over all corners, which is
``u_pipe.slb_lookup_ea[483]`` at 150.5 ps at FF. The port registers at the west and east edges
arrive 176 to 179 ps, so a path from a port needs about 26 ps of lateness, 8 ps of uncertainty
and up to 7 ps of library hold time, 40 ps in all, whatever the margin::

  l2_rsp_data[5] (in)                       151.3
  input11469/Y (BUFx2_ASAP7_75t_R)          163.7
  hold17477/Y (BUFx4_ASAP7_75t_R)           180.4
  hold17478/Y (BUFx4_ASAP7_75t_R)           196.9
  hold17479/Y (BUFx2_ASAP7_75t_R)           209.1
  hold18109/Y (BUFx4_ASAP7_75t_R)           225.4   u_reload.beat_data[5]/D, required 194.4

A BUFx2 or BUFx4 gives 12 to 17 ps at FF, so such a path takes three or four of them. The
stages bar every weak cell (``*xp*``), the HB delay cells among them. Run 034 frees those for
the repairs behind the tree.

Review of this layout
---------------------

The review of the plan's section (doc/design_review.rst, second layout review) worked its
cases on this database. Besides the counts above it found that the ``hclk`` part had moved
from chain 13 to chain 14, because the script chose the chain by distance and measured the
shares with the ``hclk`` flops left in, and that the tree-stage margin of 5 ps leaves a fifth
of the near-critical ``D`` pins to the routed repair. Both are taken up in run 034.

==============================  =====================  =====================
Figure                          Release 1.2            This run
==============================  =====================  =====================
Hold buffers, all               10,407                 3,427
Hold buffers on scan links      7,116                  81
Scan links between leaves       13,828                 740
Cell area                       15,932.4 um2           15,378.8 um2
Placed cells (census)           98,458                 91,094
Setup, SS                       +40.7 ps               +55.8 ps
Hold, FF                        +10.4 ps               +10.33 ps
Port skew                       15.8 ps                17.4 ps
==============================  =====================  =====================

Not run on this layout: power, IR drop, DRC, LVS, the bench on its netlist and the own
checks other than the census. It was replaced by run 034.
