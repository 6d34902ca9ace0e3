006 First layout at THREADS = 4
===============================

The trial at THREADS = 4 stalled in placement for over 35 minutes on one core. This run finds
the cause, makes every stage repair all three modes, and takes the 4-thread netlist (64,381
cells, 15,392 registers, the synthesis of the trial) through routing, fill and GDS.

Cause of the stall
------------------

The stall was in the scan stitch, not in repair. A chain must not end on a synchronizer's first
stage, and the stitch swapped the last two flops of a chain for as long as the last was one.
At four threads the west half of chain 12 ended on the CDC block's cluster of synchronizers,
so both of its last flops were first stages and the swap never ended. A guard in the loop
stopped it with::

  LOOP chain 12: u_mbist.fail_small\[0\]$_DFFE_PP_ u_cfg_cdc.u_sync_config_request.second$_DFF_P_
                 u_cfg_cdc.u_sync_config_request.first$_DFF_P_ u_cfg_cdc.u_sync_bist_request.first$_DFF_P_

The stitch now moves the last flop that is no first stage to the end of the chain, and takes
under two seconds. The stall in run 004's trial came at the same step and is taken to have had
the same cause; it was not rerun.

Modes
-----

The flow repaired the functional mode alone. Run 003's routed database, timed by the layout
tool with each mode at both corners, showed what that leaves:

=====================  ==============  =============================================
Mode and check         Slack (ps)      Worst end
=====================  ==============  =============================================
func setup, SS         -13.9           ``u_snoop.snoop_state``
bist setup, SS         -180.0          collar write data (run 004)
bist hold, FF          -11.3           ``u_tlb.g_way[1].u_data.u_ram/we_in``
shift hold, FF         -81.8           ``u_cfg_cdc.u_sync_config_request.first/D``
=====================  ==============  =============================================

In shift both clocks run in phase, so the crossings from ``hclk`` to ``clk`` get a hold check
that the functional mode false-paths. Every stage now loads ``func``, ``shift`` and ``bist``,
each at SS and FF (six scenes), and repairs them together. On that database one hold repair
took every mode to +10.0 ps and one setup repair took bist from -180.0 to -13.6 ps.

With six scenes, each search of the mean clock arrival in the SDC took about a minute, and the
scan constraints searched four more times per mode. ``constraints/scan.sdc`` now reuses the
reference pin of ``constraints/ports.sdc``, which also ends the warning that ``scan_out`` had a
``-min`` over its ``-max`` (two searches had picked different pins).

Results
-------

Outline: 10,699 um2 of cells and 12,483 um2 of macros at 66% give a core of 237.11 by
148.23 um (1.600:1). The macros keep the arrangement of DR-9.

=====================  =========  =========  ==========  =========  ==========
Stage                  WNS (ps)   TNS (ps)   Hold (ps)   Cells      Util. (%)
=====================  =========  =========  ==========  =========  ==========
Placement (ideal)      +26.9      0          -10.4       69,315     67.0
Clock tree             +11.8      0          +15.0       76,114     69.1
Global route           +8.3       0          +15.0       77,667     69.5
Routed, extracted      +21.9      0          +13.2       77,667     69.5
=====================  =========  =========  ==========  =========  ==========

The slacks are the worst of the three modes, setup at SS and hold at FF. The router closed
with no violation after six iterations, and global routing had no overflow (100 edges over
the adjusted capacity, all with free tracks). The ECO stage found nothing to repair.

Density by band after legalizing:

============  ==================  =======  ========
Band          x (um)              Cells    Density
============  ==================  =======  ========
Thread tiles  1.08 to 94.77       45,364   56.0%
Macros        94.77 to 226.19     23,859   52.5%
East strip    226.19 to 238.19    6,481    51.7%
============  ==================  =======  ========

Sign-off (``--only slack,electrical,clocks``, build/signoff/quick_006) passed all 54 slack
items: func and bist setup +16.8 ps at SS, hold +12.9 ps at FF in every mode, shift setup
+4,653 ps. It failed electrical on two counts:

- 25 scan-enable pins over the 0.32 ns slew limit at SS (worst 0.365 ns). The scan_en tree
  is constant in every mode, so the flow's timer never read its slews. Placement now repairs
  it with a quarter of the limit in hand, and routing repairs it again with 15%.
- 27 ports (``ahb_haddr`` and others) meet logic with no buffer. Placement now buffers the
  ports.

Not checked here: equivalence, since the synthesis of the trial was made from an RTL that is no
longer in the tree. The scan shift simulation of the final netlist passed on all 16 chains of
962 flops.
