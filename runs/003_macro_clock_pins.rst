003 SRAM clock pins on the register tree
========================================

The SRAMs' clock pins leave the clock net before the tree is built and join the register
tree afterwards, since the tree builder otherwise gives them a tree of their own. The first
pass hung each SRAM on the leaf net nearest its clock pin.

Cause
-----

After the tree, setup fell from -12 ps (placed, ideal clocks) to -60.5 ps. Every one of the
worst 20 paths starts at a filter macro and ends in ``u_snoop.snoop_state``. The chosen leaf
buffer drove 21 loads and the macro's long clock wire, so the macro was clocked late and with
a slow edge::

  clkbuf_leaf_285_clk/Y (BUFx8_ASAP7_75t_L)    21 loads  65.5 fF  slew 113.7  at 316.1
  u_snoop.g_macro[0].u_filter.u_ram/clk                        slew  85.7  at 321.0
  u_snoop.snoop_state[9]$_DFFE_PP_/CLK                                     at 244.0 (+833)
  slack -60.5

The macro fires 77 ps after the flops that capture its read data, and that data then passes
24 cells (run 002).

Fix
---

Each SRAM now joins the net one buffer above the leaf nearest its pin. Its read data leave
earlier, and its inputs, which come from registers through wire alone, gain hold margin.

======================  ===============  ===============
Figure                  Leaf (pass 1)    One above (pass 2)
======================  ===============  ===============
CTS setup WNS (ps)      -60.5            -23.8
CTS setup TNS (ps)      -1,628           -477
Routed setup WNS (ps)   -50.3            -12.7
Routed setup TNS (ps)   -1,577           -122
Routed hold WNS (ps)    6.4              5.5
Routed cells            97,529           97,334
Router violations       0                0
======================  ===============  ===============

The filter macro still fires about 50 ps after the capturing flops in pass 2, so the flow now
joins the SRAMs two buffers above the leaf (run 004). The 24-cell path behind the filter read
remains an RTL path.

Not checked: the bist and shift modes, which run 004 takes up, and timing on extracted
parasitics (sign-off), since these slacks rest on global-route estimates.
