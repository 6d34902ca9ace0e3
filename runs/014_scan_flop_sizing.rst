014 Scan flops sized by the repair
==================================

Sign-off of run 011 met setup by 20.6 ps, 15 ps less than run 010. Its worst paths all start
at a thread tile's copy of the request EA::

  u_pipe.slb_lookup_ea[508]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_R)  fanout 9  slew 151.8  delay 154.3
  ... ESID compare, match OR tree, priority encode ...
  g_thread[3].u_slb.ram_addr[1]$_DFF_P_/D                                     slack 11.4 (flow)

Each copy drives the compare of eight SLB entries and its scan successor from the weakest
scan flop, and the repair could not size it: every stage listed ``*SDF*`` as don't-use, so
that no sequential cell would be swapped in, and that also held every scan flop at the
drive strength that synthesis gave its plain twin. The don't-use list now keeps the SDFL
flops, latches and clock gates out but lets the repair size the SDFH scan flops. Sizing
keeps each flop's function, pins and scan order.

Run 014 took the RTL and flow of run 011 with that change alone (it was built as
``build/run012`` and renamed, so the commit that made it calls it run 012). Run 014 has 553
SDFHx2, 60 SDFHx3 and 34 SDFHx4 flops, against 13, 2 and none in run 011.

===============================  ==============  ==============
Figure (flow)                    Run 011         Run 014
===============================  ==============  ==============
Setup WNS after the ECO          +11.4 ps        +26.3 ps
Hold WNS, FF                     +12.4 ps        +13.1 ps
Cells after routing              77,224          76,580
Cell area                        24,578 um2      24,583 um2
Utilization                      68.9%           68.9%
Router violations                0               0
===============================  ==============  ==============

The worst path is still an EA copy into an SLB tile's RAM address (+26.3 ps), next the L2
request address to its port (+37.5 ps). The layout of run 014 is what the clean rebuild of
``make signoff`` gives from the same commit; its sign-off figures are in the record of that
run.
