Run 034: second layout with delay cells for the hold repair
===========================================================

Run 033 left 1,556 hold buffers behind input ports, because each input path needs about
40 ps at FF and BUFx2 or BUFx4 give 12 to 17 ps each. This run freed the HB delay cells
(``HB1xp67`` to ``HB4xp67``) for the repairs behind the tree, in the second layout's hold
settings alone, and kept the ``hclk`` part of the scan chains on chain 13, where release 1.1
has it, as the review asked (design review, L3). The margins stayed at 5, 5 and 8 ps.

The first build (commit 4824f26) gave 2,385 hold buffers and passed a partial sign-off
(``--only slack,electrical,clocks,parasitics``): setup +60.2 ps, hold +10.69 ps. Its views
then failed the read-back: seven ``INVx1`` cells had no load on their outputs. The scan
order had removed the buffers of the old links but stopped at inverters, which the setup
repair had put on 111 links at placement, so each such link left an inverter pair behind.
The read-back had printed the fault but passed, because its output went through ``tee``.
Commit f43a08d removes inverters with the buffers (``9 cells of the old links removed``) and
makes the read-back fail through its pipe. This record gives the figures of that build,
which the clean checkout of the same commit reproduced byte for byte in its final DEF::

  scan_order: 22071 flops on 16 chains, hclk part on chain 13, 9 cells of the old links removed
  scan_order: 21313 of the 22055 flop-to-flop links stay on one leaf
  cts wns 21.8 tns 0.0 hold_wns 7.5 cells 89164 ...
  global_route wns 28.3 tns 0.0 hold_wns 8.8 cells 89916 ...
  eco wns 31.1 tns 0.0 hold_wns 8.4 cells 89935 ...
  checks: PASS, 0 unrouted nets, 0 router violations, 0 open supply pins

The hold repairs chose delay cells almost everywhere. Of the 741 flop-to-flop scan links
between leaves one carries a hold buffer, and none inside a leaf does; the other 25 buffers
on scan links sit after the ``scan_in`` ports and at the lockup latch. The census::

  HB1xp67_ASAP7_75t_R           1315        76.7
  HB2xp67_ASAP7_75t_R            328        23.9
  HB3xp67_ASAP7_75t_R            182        15.9
  HB4xp67_ASAP7_75t_R            324        33.1
  (a) scan links only             26         1.7
  (b) after input ports         1048        75.8
  (c) hclk to clk and back       195        15.8
  (d) D pins and logic inputs    885        56.8
  hold_census: 150.0 of 15248.6 um2 of cell area (1.0%) in hold buffers, 89902 cells, 22071 scan flops
  hold_census: 453 delay cells under other names (input 411, load_slew 2, rebuffer 39)

The hold repair also sized 411 input port buffers down to ``HB1xp67``. They stay the
ports' buffers, so the census lists them beside the hold buffers and not among them; counted
in, the layout holds 2,607 delay and hold cells, under the target of 3,500 either way.

Partial sign-off (``build/signoff/hron_mmu8_layout2-quick-c``): parasitics, electrical,
slack and clocks passed, with setup +43.1 ps at SS and hold +8.27 ps at FF in every mode,
port skew 15.9 ps and clock skew 23.9 ps. The flow's own hold at the end was +8.4 ps, so the
routed repair's margin of 8 ps held to within 0.13 ps of sign-off. The views were written and
read back at every corner with no fault, the 924 pins equal those of release 1.2, and all 16
chains shift.

==============================  =====================  =========  =========
Figure                          Release 1.2            Run 033    This run
==============================  =====================  =========  =========
Hold buffers, all               10,407                 3,427      2,154
Hold buffers on scan links      7,116                  81         26
After input ports               1,553                  1,556      1,048
``hclk`` to ``clk``             475                    447        195
Other                           1,263                  1,343      885
Hold buffer area                844.3 um2              294.3 um2  150.0 um2
Scan links between leaves       13,828                 740        741
Cell area                       15,932.4 um2           15,378.8   15,248.6
Placed cells (census)           98,458                 91,094     89,902
Setup, SS                       +40.7 ps               +55.8 ps   +43.1 ps
Hold, FF                        +10.4 ps               +10.33 ps  +8.27 ps
Port skew                       15.8 ps                17.4 ps    15.9 ps
==============================  =====================  =========  =========

The whole sign-off, power, IR drop and the own checks of this layout come from the clean
rebuild of record 035.
