Run 032: hold buffers of release 1.1 and the gap behind the hold margins
========================================================================

Before the second layout of the eight-thread level, we counted where release 1.1 spends its
hold buffers and measured how far the flow's hold timing lies from sign-off's. Both ran on
release 1.1's routed layout (``build/hron_mmu8``). The layout was rebuilt at commit fbf7125,
whose flow scripts take the new level settings, and its final DEF and netlist were byte for
byte those measured, so the settings change nothing for ``hron_mmu8``.

Census
------

``make hold-census LEVEL=hron_mmu8`` (``scripts/hold_census.py``), which also fails on its
three bad netlists and on a missed limit::

  hold_census: 844.2 of 15921.5 um2 of cell area (5.3%) in hold buffers, 98337 cells, 22068 scan flops

==========================================  =======  ========
Class                                       Buffers  Area um2
==========================================  =======  ========
Scan links only                             7,116    552.6
After input ports                           1,553    142.0
``hclk`` to ``clk`` (configuration copy)    474      46.0
Other ``D`` pins and logic inputs           1,263    103.6
All (7,469 BUFx2, 2,937 BUFx4)              10,406   844.2
==========================================  =======  ========

Of the 22,051 flop-to-flop scan links, 13,828 join two clock leaves, and 6,114 of these carry
7,042 buffers. Of the 8,223 links inside one leaf, 30 carry one buffer each. 111 links pass a
setup buffer or an inverter and count as links too. 49 buffers after ``scan_in`` ports feed
only scan inputs and count as scan links.

Gap
---

Sign-off's parasitics of the same layout came from ``signoff run signoff/hron_mmu8.toml
--only parasitics`` (folder ``build/signoff/hron_mmu8-parasitics``). ``flow/hold_gap.tcl`` then
loaded the layout at FF, one mode a session, and read the hold slack of every endpoint with the
placement estimate, with the flow's extraction and with sign-off's SPEF. ``scripts/hold_gap.py``
gives the flow's slack minus sign-off's over the endpoints within 30 ps of the limit:

=======  ===========  =========  ======  ======  =======  ======
Mode     Source       Endpoints  Median  99%     99.9%    Max
=======  ===========  =========  ======  ======  =======  ======
func     placement    17,126     0.35    5.34    9.05     17.10
func     extraction   17,126     0.56    2.51    3.97     5.31
shift    placement    17,367     0.36    5.39    9.54     17.10
shift    extraction   17,367     0.57    2.58    4.10     7.74
bist     placement    16,989     0.35    5.36    9.59     17.10
bist     extraction   16,989     0.56    2.04    4.12     7.74
=======  ===========  =========  ======  ======  =======  ======

The worst endpoint is 14.66 ps by sign-off in every mode, as record 021 gives. The flow's own
extraction is never more than 7.74 ps optimistic, so the routed repair needs 8 ps beyond the
uncertainty and not 10. The placement estimate is within 5.4 ps on 99% of the near-critical
endpoints, so the tree and global-route repairs take 5 ps and leave the last percent to the
routed repair, where release 1.1 spent 15 ps on every endpoint. These margins went into
``flow/settings/hron_mmu8_layout2_hold.tcl`` and the plan, section Second layout.

Not checked: the gap of the global-route estimate, which the route stage repairs on, was not
measured, since the routed database keeps no guides. It is taken as the placement estimate's.
