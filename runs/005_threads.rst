005 Choice of THREADS
=====================

The requirements accept 4 to 8 threads with their own SLB and ask for about 82,000 placed
cells. We count placed cells as the sign-off figure does: every cell of the final database
but fill, decap and taps, so the clock tree and the hold buffers are in it.

Synthesis of one RTL at four sizes (same script, same constraints):

=======  ==========  =========  ==============
THREADS  Cells       Registers  Area um2
=======  ==========  =========  ==============
4        60,862      14,571     21,291
5        65,091      15,933     22,197
6        70,258      17,173     23,111
8        74,407      19,709     24,370
=======  ==========  =========  ==============

The 8-thread figure comes from an earlier RTL, so only the steps between 4, 5 and 6 are
like for like: a thread costs about 4,700 synthesized cells.

Placement measured at two sizes, after global placement with its timing-driven repair:

=======  =====================  ==========================
THREADS  Cells after placement  Routed cells
=======  =====================  ==========================
8        89,572 (run 002)       97,334 (run 003)
4        76,278                 about 82,800 (projected)
=======  =====================  ==========================

The layout added 8.7% from placement to routing at 8 threads (tree, hold and repair
buffers). Applied to 4 threads this gives about 82,800 routed cells, and about 86,400 at 5,
so THREADS = 4 comes nearest 82,000. The package now sets THREADS = 4: 4 thread tiles, 25
macros (17 of 256x64 and 8 of 32x46), throughput unchanged.

Not done: a routed run at 5 threads. The floorplan script placed the 32x46 macros of an odd
thread count on top of each other (MPL-0041), so 5 was not placed.
