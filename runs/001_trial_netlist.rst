001 Trial netlist at THREADS = 8
================================

The first synthesis of the complete RTL, at SS with LVT, RVT and SLVT, registers kept by
name and polarity, and only flops that have a scan twin. It decides the outline and gives the
cell count that the sizing decision starts from.

Results
-------

==============================  ================
Figure                          Value
==============================  ================
Cells in the netlist            74,407
Registers                       19,709
Clock gates (ICGx1)             268
Area, cells and macros          24,370 um2
Area, macros                    13,028 um2
Vt mix (cells)                  75% RVT, 20% LVT, 5% SLVT
Estimate of setup at 833 ps     -63 ps ideal, -16 ps with trees
==============================  ================

The synthesis estimate names its latest path, which is RTL work and not layout work::

  Note: [FLOW-046] the latest path runs from u_reload.scan[2]$_DFF_P_/QN to
  u_reload.entry_engine[13]$_DFFE_PP_/D

Sizing (DR-11)
--------------

The requirements count 82,000 placed cells. The netlist grows in layout by the scan swap
(area only), placement repair, the clock tree and hold buffers. Run 002 measured 89,466
placed cells and run 003 97,529 routed cells, so the layout adds 20% and 31% to the
netlist. Of the placed cells, 56,366 lie in the thread band west of the large macros; the
band also holds the request register and the pipeline's front, so a thread costs at most
about 7,000 routed cells. Projected routed counts are then:

=======  ==================
THREADS  Routed cells
=======  ==================
8        97,500 (measured)
7        about 90,500
6        about 83,500
5        about 76,500
=======  ==================

THREADS = 6 comes nearest 82,000. The choice is made in the package by the RTL owners and is
not taken here; these counts are from the first RTL and move with it.
