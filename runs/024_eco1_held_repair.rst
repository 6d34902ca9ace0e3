Run 024: ECO 1 with the repair held to the changed paths
========================================================

The ECO stage of run 023 repaired the whole block and added 1,083 hold buffers for one
endpoint. The stage now repairs only endpoints whose failing path passes a net that the ECO
changed, and stops if any other endpoint fails. Each round gives a hold miss a BUFx2 in front
of its endpoint, sizes up the ECO's own cells on a setup miss or a broken limit (or buffers the
loads where its driver cannot grow), routes what it changed and extracts again. The release
database was rebuilt from commit 168a5f5 with the same figures as record 021 (98,370 cells
after its ECO stage, setup +38.1 ps and hold +15.3 ps by the flow's timing). The stage ran at
commit 4cf7277 (``make eco1-stage LEVEL=hron_mmu8_eco1``, 45 s).

After routing the 211 changed nets, one endpoint and one limit failed::

  eco1_routed wns 34.3 tns 0.0 hold_wns -1.1 ... shift 4663.2/0.0/-1.1
  functional_eco: hold miss -1.1 ps at u_cfg_cdc.inhibit$_SDFFE_PP0P_/D in shift_fast
  functional_eco: u_cfg_cdc.inhibit$_SDFFE_PP0P_ sized to SDFHx2_ASAP7_75t_R for the limits of eco1_u_cfg_cdc_inhibit__SDFFE_PP0P__QN
  functional_eco: repair round 2, 0 endpoints under margin, 0 limits broken
  eco1 wns 34.3 tns 0.0 hold_wns 15.2 cells 98491 ...

The hold miss is the shift-mode path from ``u_cfg_cdc.held_inhibit`` (``hclk``) into the
new ``clk`` flop, which only the in-phase shift clocks time. The slew limit broke on the new
flop's output, which crosses the die to the response register at the west edge (review E4):
415 ps against 320 ps until the flop was sized.

The ECO targets of the configuration are derived from the patch's synthesized cones, which
hold 118 gates and the three new flops on 196 nets: at most 133 cells added (a tenth more for
repair) and 294 nets rerouted (half as many again for clock leaves, scan links, repair and the
neighbours that the router moves).

Partial sign-off of this database (``signoff run signoff/hron_mmu8_eco1.toml -j 6 --only
routing,frozen,slack,electrical,clocks,equiv,crossings,ir,structure,placement``, folder
``build/signoff/eco1-layout``): every check passed but two entries of the configuration.
``frozen`` failed on the one gate that the sweep removed (``_111902_``, the old next state
of ``u_ahb_regs.config_write``), which the configuration did not yet list, and on a
``FILLER*`` entry that matched no change. ``slack`` failed only on its pending row, which no
longer had a miss to cover. Both entries were corrected after the run.

==========================  ===============  ==========================================
Figure                      Release 1.1      ECO 1, this run
==========================  ===============  ==========================================
Cells added                                  122 (118 gates, 3 flops, 1 hold buffer)
Cells removed                                1 gate; 419 fill cells gave way
Cells moved or resized                       0
Nets rerouted                                278 by sign-off (214 by the stage)
Setup, sign-off             +40.8 ps         +40.7 ps
Hold, sign-off              +14.7 ps         +10.4 ps (shift, FF)
Port skew                   15.9 ps          15.8 ps
Static IR drop, VDD         1.80%            1.80%
Placed cells                98,337           98,458
Scan chains                 12 x 1,379,      9 x 1,379, 7 x 1,380
                            4 x 1,380
Router violations           0                0
==========================  ===============  ==========================================

The own checks passed on this database: the scan flush of all 16 chains, the floorplan check
against the release's plan and pin plan, equivalence of the final netlist with the patched
RTL (the equivalence checker: equivalent, exit 0), the four-state reset check of the patched RTL, the pin
comparison with release 1.1 (924 pins equal, and a pin moved by one track is seen), and the
read-back of the hand-off views at every corner. Power, DRC, LVS, the bench and the
gate-level simulations were not run here; they belong to the whole sign-off.
