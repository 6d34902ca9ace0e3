Hron-MMU plan
=============

Hron-MMU is the hashed page-table translation unit of one server core. It sits
behind the core's effective-to-real caches, takes one translation request per
cycle and returns a real address with its attributes. Each hardware thread has
its own segment lookaside buffer (SLB). A 1,024-entry TLB holds page
translations, four reload engines walk the page table in memory through L2, and
a snoop filter with an invalidation engine removes translations whose page
table entries other agents rewrite. The block is one flat ASAP7 level,
``hron_mmu``, closed at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C with 5% OCV.
There is one unit per core and 32 per die, so area is paid for 32 times.

The ports, registers, translation function and ordering rules are specified in
the Hron-MMU interface note. This note covers how the block does it, the
clocking, test, floorplan and power grid, and derives the main sizes and
margins.

Sizing
------

``THREADS`` in ``hron_mmu_pkg`` sets the number of threads with their own SLB.
The requirements plan 8 and accept 4 to 8. Each thread costs two 32x46 macros
and about 4,700 synthesized cells, and throughput does not depend on it. The
requirements ask for about 82,000 placed cells, counted as the sign-off counts
them (the clock tree and hold buffers included). Synthesis at 4, 5 and 6
threads and placement at 4 and 8 put 4 threads nearest that figure (run 005),
so the block is built with ``THREADS`` = 4 and 25 macros. The eight-thread level that the
requirements plan is built beside it as ``hron_mmu8`` (section Eight-thread level), and its
measured counts are recorded there as they are: 98,337 placed cells, 20% over the
requirements' estimate.

====================  =========  =======================================
Memory                Count      Use
====================  =========  =======================================
``fakeram_256x64``    8          TLB tag and data, one each per way
``fakeram_256x64``    8          snoop filter, 2,048 vectors of 64 bits
``fakeram_256x64``    1          group tags, four 16-bit tags per set
``fakeram_32x46``     2 x 4      VSID and flags of each thread's SLB
====================  =========  =======================================

Every macro sits behind a wrapper (``mem_256x64``, ``mem_32x46``) that holds
its BIST collar. Clock gates sit behind ``clock_gate`` and synchronizers behind
``sync_2ff``.

Units
-----

=================  ==========================================================
Unit               Contents
=================  ==========================================================
``lookup_pipe``    Request register, stage valids, slot arbitration between
                   lookups, replays, fills and management operations, VPN and
                   set hash, protection, R/C decision, response register.
``slb_thread``     One per thread. 32 entries of ESID, segment size and valid
                   in flops with a parallel match, VSID and flags in two 32x46
                   macros.
``tlb``            4 ways by 256 sets. Tag and data macros per way, valid, R
                   and C bits and replacement pointers in flops, way compare
                   and hit select.
``reload_ctrl``    8-entry miss queue, allocation with merging of misses to
                   one page, replay of waiting requests.
``reload_engine``  Four. PTEG hash, L2 read, two PTE compares per beat, fill
                   sequence, stale mark.
``rc_queue``       R/C stores, acknowledgements, the open-store check that
                   holds a reload and a snoop credit.
``snoop_filter``   Snoop queue with credits, own-store and range check, the
                   filter in eight macros, the clearing sweep.
``inval_engine``   Walks of the four sets that a filter bit marks, group-tag
                   macro, valid-bit clears, filter bit clears.
``ahb_regs``       AHB-Lite slave on ``hclk`` with the configuration and BIST
                   registers.
``cfg_cdc``        Handshakes that carry configuration and BIST start to
                   ``clk`` and BIST status back.
``mbist_ctrl``     March C- controller for all macros in parallel.
``mbist_collar``   Input mux, comparator and sticky fail flag of one macro.
``reset_sync``     Reset synchronizer of each domain.
=================  ==========================================================

Lookup pipeline
---------------

A request accepted at edge 0 is answered at edge 7 when it hits and no other
work takes its slot. Every macro input comes from a register, and the collar's
mux sits between that register and the macro pin in a cycle that holds only
wire and the mux. The functional compare paths therefore see no BIST logic.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
1      ESID match in every thread tile against the broadcast EA, qualified by
       thread. One-hot to index, SLB address register.
2      SLB macros of the requesting thread read (chip enable per thread).
3      VSID and flags selected by thread, VPN formed, set hash, TLB address
       register placed beside the TLB.
4      Eight TLB macros read. Valid, R and C bits of the set selected.
5      Way compare of tag, partition and valid, hit select, in the cycle in
       which tag and data arrive.
6      Valid bit of the hit way checked again, protection, RA, R/C decision,
       miss handed to the reload logic.
7      Response register drives ``rsp_*``.
=====  ===================================================================

A fill, a management operation and a replay each take a pipeline slot ahead of
new requests, and ``req_ready`` is low for that cycle. The pipeline never
freezes, because the macros of the stages behind a miss have already been
clocked. A request is accepted only while the miss queue and the R/C queue
each have a free entry for every lookup in flight, so a miss or an R/C store
coming out of cycle 6 always has a place. Both queues have 8 entries: six
lookups in cycles 1 to 6 plus the lag of the registered ``req_ready``.

A replay answers from its engine's result and does not look the TLB up again,
so a page fault or machine check cannot loop.

Reload, R/C and snoop ordering
------------------------------

The rules below are model-checked in two small models (see the protocol
model note). Their effect at the ports is in the interface note.

- A miss hashes the VPN and reads the primary PTEG in four beats, matching two
  PTEs a beat, then the secondary one. Misses to one page merge onto one
  engine.
- A reload whose PTEG has an R/C store queued or unacknowledged holds its L2
  read until the acknowledgement.
- A fill first clears the victim's valid bit and reserves that way, then
  updates the group-tag word and the filter word by read, merge and write,
  then writes tag and data, and last sets the valid bit in its pipeline slot.
  The filter and group-tag macros have no write mask, so a later update of an
  open word takes the merged value forwarded from the earlier one, and a probe
  or walk of an open word waits for it.
- A snoop inside the table is compared on arrival with every engine holding
  its PTEG, from the L2 read until the fill's valid bit is set and its last
  replay has answered. A match marks the engine stale: the valid bit is not set
  and the engine reads the PTEG again before it answers later replays.
- A probe reads the filter vector of the PTEG. For each set bit the walk reads
  the group tags of four sets and clears every valid way whose tag matches.
  The group tag holds the PTEG index bits that select the vector and a 5-bit
  fold of the bits above, so a walk clears other groups' entries only when
  the fold collides, and afterwards the bit is cleared when no valid entry with
  that vector index remains in its sets. The filter therefore does not fill up
  with stale bits between sweeps.
- A snoop's credit returns when its walk is done, when the lookups that were in
  the pipeline at its last clear have passed cycle 6, and when every R/C store
  to its PTEG that was queued or sent is acknowledged. A snoop outside the
  table walks nothing, but while any R/C store is open or a table change is
  under way it takes an entry and its probe finds the stores to its line,
  which may belong to an earlier table. R/C stores are never
  cancelled: each writes only the byte of R or of C, so it cannot overwrite a
  rewritten PTE, and a change bit that the core has relied on always reaches
  memory.
- In cycle 6 the hit way's valid bit is checked again. A lookup whose entry a
  walk cleared after cycle 5 becomes a miss and refetches.
- TLB invalidate all, the end of ``rst_n``, the end of BIST and a change of
  table base or size clear the filter with a 256-cycle sweep. No fill slot is
  granted during the sweep, probes wait, and engines in flight are marked
  stale.
- After a change of table base or size, lookups and replays of the old table
  queue R/C stores in the cycle of the change and the eight after it, and the
  sweep loses their filter bits. No snoop is probed from the change until its sweep has ended, so the
  probe of every snoop that arrived in that time finds those stores.

Clocks, resets and modes
------------------------

``clk`` (833 ps) drives everything except ``ahb_regs`` and the ``hclk`` side
of ``cfg_cdc``. ``hclk`` (1250 ps) is asynchronous to it. Configuration crosses
under a four-phase request and acknowledge handshake that starts only on an AHB
write or on the ``clk`` side's request for a copy after its reset. The data
crosses from a holding register without reset, so a transfer cut by
``hresetn`` is completed with the written values or discarded whole. BIST start
crosses the same way and BIST status returns through ``sync_2ff`` instances.
Each crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of one destination period.

Every flop has a synchronous reset or none, because ASAP7 has no scan flop with
an asynchronous reset. ``reset_sync`` brings each pin reset into its domain
through two flops. Both flops are on the scan chains, so test patterns set the
reset of each domain through them and the pin needs no bypass. A bypass mux was
tried first: synthesis built it with a consensus term that kept the raw pin in
the cone of 2,098 flops even with ``test_mode`` held low, which the crossing
check rightly rejects. Clock gates on the SLB entry
registers and the reload engines take ``test_mode | scan_en`` as test enable,
and the synchronous reset is part of each gate's enable, so gated registers see
an edge during reset.

==========  =============  ===========  ==============================  ========
Mode        ``test_mode``  ``scan_en``  Clocks                          Collars
==========  =============  ===========  ==============================  ========
``func``    0              0            ``clk`` 833 ps, ``hclk`` 1250   function
``bist``    0              0            ``clk`` 833 ps, ``hclk`` 1250   BIST
``shift``   1              1            both 10 ns from the tester      function
==========  =============  ===========  ==============================  ========

In ``bist`` the collar select register of ``mbist_ctrl`` is held at 1 by case
analysis, so the timed paths are the march's.

Test
----

Scan
~~~~

Every flop is on one of 16 chains, balanced to within one flop. Flops are
swapped to ``SDFH*`` cells after the floorplan and stitched by location after
the first global placement. The ``hclk`` flops head their chains, followed by
a ``DLLx1`` lockup latch and then ``clk`` flops. ``SDFH`` has only an inverted
output, so a chain inverts at each flop, and the shift simulation expects it.
``scan_en`` is distributed by a buffer tree.

Memory BIST
~~~~~~~~~~~

March C- applies ten operations to each word, with a solid and a
checkerboard background, to all macros in parallel (25 at four threads, 33 at
eight):
2 x 10 x 256 = 5,120 cycles plus the pipeline and the drain, against the
requirements' 20,000. The 32-word macros take part at addresses 0 to 31.
Each collar registers the BIST bus next to its macro, compares the read data
with the expected data and holds a sticky fail flag.

Timing budgets
--------------

==========================  =========  ==========================================
Path                        Budget ps  Basis
==========================  =========  ==========================================
Period                      833        requirements
Setup uncertainty           25         requirements
Flop clock-to-Q and setup   about 70   ASAP7 SS, LVT
TLB compare cycle           about 590  macro clock-to-output 218 ps typical, 240
                                       with the 10% derate of a typical-only view;
                                       wire 40, 62-bit compare 200, hit select
                                       80, setup 30; 808 ps left after
                                       uncertainty
East port paths             353        833 - 455 - 25 for clock-to-output, wire
                                       and setup, so east port registers sit
                                       within a few microns of their pins
West input paths            478        833 - 330 - 25
West output paths           433        833 - 375 - 25
AHB paths                   587        1250 x 50% - 38
==========================  =========  ==========================================

Every port is registered at the edge of the block.

Floorplan
---------

The floorplan follows the data flow. Requests enter on the west, the thread
tiles match the EA in the west band, the TLB sits in the centre and the L2,
R/C and snoop ports leave on the east, where their registers sit within a few
microns of the pins.

The outline is sized from the netlist after the scan swap (run 010): 11,032 um2
of cells and 12,483 um2 of macros (17 x 702.2 + 8 x 68.1) at 66% give 35,629 um2
of core, so 238.788 by 149.31 um at 1.599:1 once the core is rounded to whole
sites and rows. The die adds 1.08 um on each side for the pins: 240.948 by
151.47 um, 36,496 um2.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that rewrote the invalidation engine's
variable-index updates, and the outline above is fixed with it in
``flow/floorplan.tcl``. From here on an RTL change needs a reason from a report,
a review or a failing test.

=============  ================  ===========================================
Band           x (um)            Contents
=============  ================  ===========================================
Thread tiles   1.1 to 97.1       four SLB tiles in two columns of two, their
                                 eight 32x46 macros in a spine down the
                                 middle, each facing its own tile; request
                                 register in the middle of the west edge
Centre stack   97.1 to 182       filter macros 0 to 3 as the top row, the
                                 TLB below in two rows of two way-pairs (tag
                                 mirrored, data upright) that face one
                                 compare channel each
East columns   182 to 228.5      filter macros 4 to 7 and the group-tag
                                 macro in two back-to-back columns, the west
                                 one facing the stack, the east one the port
                                 strip
East strip     228.5 to 240.5    east port registers, reload engines, miss
                                 queue, R/C queue
=============  ================  ===========================================

The placement differs from the bands above in one way, which the picture in the
README shows: the TLB's per-entry valid, changed and pointer flops fill the middle
of the thread band between the two macro pairs, and the four tiles sit along the
west edge around them, so threads 0 and 2 lie up to 50 um from their macros. The
SLB paths meet timing there (release database, record 017), so the placer's
choice was kept.

The 256x64 macros have all pins on one vertical edge (M4), so they stand R0 or
MY and pair back to back. The channels keep room for about five hold buffers
at each macro input. The thread band was 56.8% dense at global placement
(57.0% after legalizing), under the 70% that the review set for it.

Clock tree
----------

``clk`` and ``hclk`` each get a buffered tree of LVT buffers, built with a
skew bound of 20 ps. The macros' clock pins are taken off the clock net before
the tree is built, or the builder gives them a tree of their own that arrives
well before the flops (run 003). Afterwards each macro gets a BUFx4 of its own,
driven from the net above the leaf buffer nearest its clock pin, so it is
clocked with the flops around it. In run 010 the pins were hung on that net
directly: two 25 fF macro pins on one BUFx8 made it 20 ps slower, and the
flops of its five leaves, among them the thread tiles' EA copies, arrived up
to 50 ps after the mean. Those are port registers, so port skew failed at 48.4
ps against its 41.65 ps bound (run 011 record).

Hold is repaired at the fast corner after the tree and again after global
routing, and ``scan_en`` gets a buffer tree of its own.

Power
-----

The block draws 122.7 mW at TT on the workload (run 011): 95.3 mW in the
macros, 16.4 mW in the flops, 7.8 mW in the clock tree and 3.3 mW in the rest
of the logic. The requirements give 4.0 mW per 256x64 macro and 1.2 mW per 32x46
macro as estimates. The macros' Liberty already charges 1.345 pJ on every
clock edge, enabled or not, plus 0.13 mW of leakage, 3.37 mW on the workload,
and sign-off adds its configured macro power to that. So each 256x64 macro gets
0.65 mW more, to reach 4.0 mW, and the 32x46 macro gets nothing: its Liberty
figure alone is 2.8 times the estimate, and the thread band is judged with it.
Run 010 had added the full estimates on top of the Liberty (189 mW in all).

At 0.7 V that is 176 mA per rail. The limit of 3% is 21 mV per rail for the
block alone; the parent's grid drop adds to it.

Feed
~~~~

The package is assumed to place bumps in a 28 um checkerboard (9 by 5 over the
die, 23 VDD and 22 VSS) with 16 um pads, each pad joining every M9 strap of its
rail under it. The pitch was set from the first IR runs of run 010, in which 40
um bumps gave 4.84% and 28 um 3.86%, and it is not made denser: further gains
come from the grid. ``scripts/bumps.py`` writes the feed points from the routed
DEF into ``signoff/bumps.toml``.

Grid
~~~~

M1 rails and M2 followpins carry the cell supply. M5 and M6 straps at 5.4 um
feed the rows, M7 straps join M6 to a mesh on M8 and M9, which carry no
signal, and the macros' M4 supply bars join M6 through M5 straps at 2.16 um
over each macro.

The worst drop sits at the 32x46 macros in the thread band, where a flags and
a VSID macro stand together and draw 9.6 mA within 25 um. The current maps of
run 010 show where it accrued: a macro's current rises through its M5 straps
and then runs along M6 (horizontal, 0.288 um) to the nearest M7 strap, up to
5.4 um away at the old M7 pitch of 10.8 um. That run along M6 carried up to
1.8 mA per strap and gave about 12 mV, and the M9 straps (1.6 um at a pitch
of 10.8 um, 30% of the area, 0.4 ohm a square) gave about 6 mV between the
bumps. The grid was sized from those figures:

======  ==================  ==================  ==========================
Layer   Run 010             Run 011             Reason
======  ==================  ==================  ==========================
M6      0.288 um, 5.4 um    unchanged           carries signals, 116 mm
                                                of them
M7      0.544 um, 10.8 um   0.544 um, 5.4 um    halves the run along M6
                                                to the next M7 strap
M8      1.6 um, 10.8 um     1.9 um, 6.2 um      61% of the area, 2.1 times
M9      1.6 um, 10.8 um     1.9 um, 6.2 um      the conductance; 2 um is
                                                the widest M8 or M9 and 1
                                                um the wide-metal spacing
======  ==================  ==================  ==========================

The denser M7 costs tracks on the least used signal layer (45 mm of wire in
run 010). With the grid of run 011 the drop is 1.36% on VDD and 1.58% on VSS,
both at the thread band's 32x46 macros.

Scan capture
------------

The tester captures with ``scan_en`` low and ``test_mode`` high, and pulses ``clk`` and
``hclk`` together at the shift period of 10 ns. Capture has no mode of its own, because
``shift`` already times its paths. Each ``SDFH`` cell has one setup and one hold arc from
``CLK`` to ``D`` without a condition, and two more of each under the conditions ``!SE*SI``
and ``!SE*!SI``. Under case analysis the timer disables an arc whose condition is false, so
with ``scan_en`` at 1 only the unconditional arcs remain. In every ``SDFH`` cell of the SS and
FF libraries these are at least as large as the conditional ones at every table point, so
each ``D`` check in ``shift`` bounds the same check in capture.

``shift`` therefore checks setup and hold on the ``D`` pin of every flop whose ``D`` is not
tied (22,030 of 22,068 flops at eight threads), with both clocks propagated, at 10 ns and in
phase. ``test_mode`` is 1 in capture as in shift, and ``scan_en`` drives only the ``SE``
pins and the clock gates' test enable, which ``test_mode`` holds high in both, so its case
analysis removes no data path of capture. The checks cover the crossings in both directions
and the collar select ``u_mbist.bist_sel``. The ``hclk`` tree reaches its flops well before
the ``clk`` tree (92 ps against 285 to 313 ps at SS), so the ``hclk`` to ``clk`` paths carry
hold buffers that only this check asks for, for example seven ``BUFx4`` and three ``BUFx2``
between ``u_cfg_cdc.held_table_base[20]`` and ``u_cfg_cdc.table_base[20]``.

=========================================  =================================  ==========  ==========
Capturing flop                             Launching flop                     Clocks      Hold, FF
=========================================  =================================  ==========  ==========
``u_pipe.installed_set[2]``                ``u_pipe.install_set[2]``          clk, clk    +15.1 ps
``u_cfg_cdc.u_sync_config_request.first``  ``u_cfg_cdc.config_request_h``     hclk, clk   +26.3 ps
``u_cfg_cdc.table_changed``                ``u_cfg_cdc.held_table_base[25]``  hclk, clk   +40.4 ps
``u_cfg_cdc.table_base[20]``               ``u_cfg_cdc.held_table_base[20]``  hclk, clk   +66.4 ps
``u_cfg_cdc.u_sync_bist_done.first``       ``status_done``                    clk, hclk   +149.8 ps
=========================================  =================================  ==========  ==========

The figures are from the shift mode of release run 021 at FF. At release 1.2 the ECO adds the
crossing from ``u_cfg_cdc.held_inhibit`` (``hclk``) to ``u_cfg_cdc.inhibit`` (``clk``), whose
hold at FF is +10.4 ps after the ECO's repair gave it one ``BUFx2`` (record 026), so there
``hclk`` may lead ``clk`` at the pins by 10 ps only. No mode checks the following:

- The ``scan_en`` edges. ``scan_en`` is constant in every mode, so no ``SE`` pin is timed.
  Its buffer tree reaches the ``SE`` pins 0.20 to 2.50 ns after the port at SS, and the
  tester must change it far enough from both clock edges.
- Capture at the functional period. ``func`` times the same ``D`` paths at 833 and 1250 ps,
  but with ``test_mode`` low, the collar select held clear and the crossings bounded by
  ``set_max_delay`` with no hold check.
- Capture with the clocks apart. At FF the slacks above allow ``hclk`` to lead ``clk`` at the
  pins by 26 ps, and ``clk`` to lead ``hclk`` by 150 ps.

ECO
---

A late change of a frozen level is made on its routed database, so that nothing else moves.
The frozen RTL, bench and scripts stay as they are, and make still rebuilds the release.

- Source. The patches in ``eco/`` apply, in the order of their names, to a copy of the frozen
  sources under ``build/``, which the ECO's design file names. The copy is synthesized with
  the level's settings.
- Finding the change. ``scripts/eco_cones.py`` reads the release and the patched synthesized
  netlists and gives every net a value over 65,536 random patterns of the start points
  (register outputs, input ports and macro outputs), which it names as both netlists do.
  A register whose ``D`` differs, and a register that only the patched netlist has, has
  changed. Registers whose cones are equal in structure are not simulated. Equivalence of
  the ECO'd netlist with the patched RTL proves the result.
- Copy. ``flow/functional_eco.tcl`` takes the fill out, copies each changed register's
  combinational cone up to its start points into the database, connects it to the
  register's ``D``, and removes the gates of the old cone that drive nothing. Given the
  routed netlist (``--reuse``), ``eco_cones.py`` also stops a cone at any net of the release
  that already has the function it needs, by the same random values, unless the net reads a
  new register.
- Place. A new gate starts at the mean of the cells that it connects to, a new flop at the
  mean of its fan-in, and both are legalized with every start cell held.
- Clock and scan. A new flop hangs on the nearest leaf of its own clock's tree that no clock
  gate drives, and goes into the chain behind the nearest flop of its clock, ahead of the
  lockup latch for ``hclk``. Chain-end flops then move to neighbouring chains until no two
  chains differ by more than one flop.
- Route. Every net whose pins changed loses its wires and is routed again (incremental
  global route, then detailed route), and the wires are extracted.
- Repair. The release met every mode and corner, so only paths through a changed net can
  fail, and a general repair would rework the whole block. Each round takes the endpoints
  under 5 ps of setup at SS or of hold at FF in every mode, and the nets that break a slew or
  load limit. A hold miss gets a BUFx2 in front of its endpoint. A setup miss or a broken
  limit sizes up the ECO's own cells, or buffers the loads where the driver cannot grow. Only
  the new and resized cells may move, and what changed is routed and extracted again. A miss
  on a path that no changed net carries stops the stage, and so does a limit broken on a
  release net. The release's fill then goes back where its sites are free.
- Hold. ``[frozen]`` in the ECO's sign-off configuration holds ports, pins, pin order,
  outline, the placement of every release cell, the clock tree and the M8 and M9 supply
  wiring against the release database, and lists each removed cell and added flop with its
  reason. Its goals bound the cells added and nets rerouted by the size of the patch's
  synthesized cones.

The next ECO adds its patch to ``eco/`` (the patches of earlier ECOs stay, so the copy
holds the whole change), starts from the database of the last release, and runs the same
stage with a new prefix, a design file and a sign-off configuration of its own. On a layout
whose chains walk the clock tree leaf by leaf, a new flop goes behind a flop of its own leaf,
and balancing passes flops between the end of chain i and the head of chain i + 1 (behind
the lockup latch on the chain that holds the ``hclk`` part), since only those ends meet.

The stage suits a change of a few registers and shallow cones. It copies every changed
cone whole, up to register outputs, ports and macro outputs, and places the copy at the mean
of its connections, so a wide change with deep cones cannot close: the repair below, as an
ECO, copied about 1,900 cells and missed setup by 600 to 740 ps (record 039). Nor can a
change of a load enable that many registers share. The snoop repair of release 1.5 changes
the enable of 616 snoop entry bits, and each bit took a copy of its multiplexer behind an
unbuffered copy of the enable. With the release's nets taken wherever they had the function,
it still copied 778 cells and missed setup by 1,105 ps (record 043).

Repaired levels
---------------

The repair of the frozen RTL (``eco/05_repair_rtl.patch``) applies to every level. Each
level's repaired copy is laid out anew on its release's plan: ``hron_mmu8_eco2`` with the
settings of release 1.3 (outline, macros, regions, pin plan, leaf-order chains, hold margins
and delay cells), and ``hron_mmu_eco1`` with release 1.0's outline and macros and every
signal pin taken from release 1.0's routed DEF. Ports, pins, pin order, outline and the M8
and M9 supply wiring are therefore the releases', and ``[frozen]`` in each sign-off
configuration holds them. CONTROL stays unmapped at ``hron_mmu``, because its copy takes the
repair without the patches of release 1.2.

=====================================  ===================================================
Change                                 Design
=====================================  ===================================================
R/C store after a table change         Cycle 6 forms the PTEG address of an R/C store from
                                       a copy of the table base and size. A translation
                                       of the old table reaches cycle 6 at the latest
                                       eight cycles after the cycle of ``table_changed``:
                                       a hit in that cycle, or a replay granted before the
                                       engines' stale mark, which comes two cycles after
                                       the change. The copy keeps the old values one
                                       cycle longer. A translation of the new table needs
                                       a new read and a fill, about 20 cycles.
Fill against TLB invalidate all        A fill that decides in the cycle of ``clear_all``
                                       is not installed. Earlier fills lose to the clear,
                                       and later ones see their engine's stale mark.
Snoop during the secondary read        Only the offer of a primary read clears an engine's
                                       stale mark. A mark taken in the secondary step
                                       survives its read, and the reload goes back to the
                                       primary PTEG.
BIST start after ``hresetn``           A start written while the ``hclk`` side settles
                                       waits in a flop and is sent once settled, as a
                                       configuration write is.
BIST start during ``rst_n``            The start's acknowledge rises only out of
                                       ``rst_n``, so a start written during it is taken
                                       after it, and one taken before it is not taken
                                       again.
=====================================  ===================================================

The copy of base and size adds 43 flops without reset and a four-bit counter, and the
start adds one flop.

The snoop repair of release 1.5 (``eco/07_snoop_rtl.patch``) applies on top of it at both
levels. ``hron_mmu8_eco3`` and ``hron_mmu_eco2`` are laid out anew with the settings of
``hron_mmu8_eco2`` and ``hron_mmu_eco1``, so their ports, pins, pin order, outline and M8
and M9 supply wiring are release 1.4's, and ``[frozen]`` holds them against it. A snoop
outside the table that arrives while any R/C store is open takes a free snoop entry instead
of its credit. Its entry carries a flag that makes the probe result read as an empty vector,
so it walks nothing, and its credit waits for the stores that the probe finds to its line,
as a snoop inside the table does. With no R/C store open it is credited at once, as before.
The probe reads the filter word at the line's index bits, which takes a probe slot and
changes nothing. Such a probe starts no walk, so it does not hold back the probe of a snoop
that needs one. The repair adds eight flops without reset and one gate on the filter's read
path.

The repair of release 1.6 (``eco/09_snoop_change_rtl.patch``) applies on top of that.
``hron_mmu8_eco4`` and ``hron_mmu_eco3`` are laid out anew with the settings of release 1.5,
and ``[frozen]`` holds the ports, pins, pin order, outline and M8 and M9 supply wiring against
it. A flop set by ``table_changed`` stays set while the sweep that follows is asked for or
runs. From ``table_changed`` to the cycle after the sweep, every snoop that is not own takes
an entry, also one outside the table with no store open, and no probe starts. The store mask
of each such snoop is therefore taken after the last store of the old table is queued. The
repair adds one flop and three gates.

Eight-thread level
------------------

``hron_mmu8`` is the same RTL at ``THREADS`` = 8, which its design file sets
(``designs/hron_mmu8.json``, define ``HRON_THREADS``). It has 33 macros, two
32x46 macros for each of the eight threads, and the same ports, clocks, modes
and limits as ``hron_mmu``. Its own settings are selected by the level in the
flow scripts, so ``hron_mmu`` builds as released.

Sizing
~~~~~~

==============================  ===========  ===========
Figure                          hron_mmu     hron_mmu8
==============================  ===========  ===========
Cells at synthesis              61,983       78,761
Cells as sign-off counts them   61,958       78,728
Placed cells (record 021)       73,926       98,337
Registers                       16,252       22,068
Registers of the thread tiles   5,220        10,440
Cell area after the scan swap   11,032 um2   14,240 um2
Macro area                      12,483 um2   13,028 um2
==============================  ===========  ===========

Each thread adds 1,305 registers (32 ESIDs of 38 bits, their write data and
index) and about 4,200 synthesized cells, close to the 4,700 of run 005. At 66%
the core is (14,240 + 13,028) / 0.66 = 41,315 um2, so 257.15 by 160.92 um at
1.598:1 once rounded to sites and rows, and the die adds 1.08 um a side for
the pins (259.31 by 163.08 um, 42,288 um2).

Bands
~~~~~

The macro stack keeps the sizes of ``hron_mmu``: three rows of 42 um with
4.32 um between them from the top of the core, the centre stack of 87.4 um
and the east columns of 34 um with a 10 um channel before them, and the
12 um east strip. The core is 11.6 um taller, so the rows under the stack
grow from 14.7 to 25.2 um. What is left in the west goes to the thread tiles
and to a strip for the TLB's entry logic.

=============  ===============  ==============================================
Band           x in core (um)   Contents
=============  ===============  ==============================================
Thread tiles   0 to 91.7        an 8 um strip along the west edge for the
                                request and response registers, then eight
                                tiles in two columns of four, 37.9 or 45.9 by
                                39 um; the sixteen 32x46 macros in a spine at
                                x = 45.9, each pair at the middle of its
                                tile's height and facing its tile
TLB strip      91.7 to 113.7    the TLB's entry flops and their set decode
                                and read select, which also fill the rows
                                under the stack
Centre stack   113.7 to 201.2   filter macros 0 to 3, then the TLB as two rows
                                of way-pairs facing their compare channels
East columns   211.2 to 245.2   filter macros 4 to 7 and the group-tag macro
East strip     245.2 to 257.2   east port registers, reload engines, queues
=============  ===============  ==============================================

The strip is 22 um wide because the TLB's entry logic is larger than its
flops. The 4,210 TLB registers (0.3645 um2 each after the scan swap) come with
about 17,900 gates of set decode, write enables and read select, 3,500 um2 in
all, and the strip and the rows under the stack offer 5,420 um2 of rows. With
a 12 um strip that region was 88.6% full at global placement.

A tile holds its thread's 1,305 registers, the thread's 144 EA copies and its
lookup valid (1,450 registers), and about 1,720 gates, 700 um2 in all. The
tiles of column A give up the west strip and are 37.9 um wide, so they start
near 60% and those of column B near 50%. The thread band as a whole was 54.0%
dense at global placement in run 019, under the 70% that the review set.

Regions
~~~~~~~

At four threads the placer put the TLB's entry flops in the middle of the
thread band, and threads 0 and 2 ended up to 50 um from their macros. At
eight threads this is designed. ``flow/regions.tcl`` makes one region for each
tile and one for the TLB's entry logic, over the boxes above. Registers join by
name: ``g_thread[n]``, the tile's lookup valid and its 144 bits of the flat EA
copy vector (``u_pipe.slb_lookup_ea``, 144 bits a thread) to tile n, and
``u_tlb`` to the TLB region. A gate then joins a region when more than half of
its neighbours that already have a region hold that one, over four rounds
outward from the registers, without following nets of more than 32 pins.
Gates on a macro's pins join no region, so that the way compare stays in its
channels.

The placer closes a region to every other cell, whatever its type. The tile
boxes therefore leave the 8 um west strip and 1.08 um channels between the
tiles, and the 4,800 um2 of cells outside every region (pipeline, reload,
snoop, queues, control) had 8,940 um2 of rows, 53.7%. The regions hold only
for global placement. ``flow/place.tcl`` writes the layout with its regions
(``place_global.def``, which the floorplan check reads) and then releases
them, so that the clock tree, the port buffers and the repairs can put their
cells beside the cells that they drive. Legalizing then moves cells by less
than a site row or two.

At global placement in run 019 each tile's register centre lay 18.9 to 20.9
um from the centre of its two macros, and its farthest register 51 to 58 um.

Pin plan
~~~~~~~~

Each interface is one group on its own edge, in bit order (names sorted with
their indices), and centred on the unit that it serves. ``flow/pins.tcl``
computes every position from the die and the port list, so pins stay where
they are from one layout of the level to the next, and writes them to
``reports/pin_plan.csv``.

==========  ======  =====  ===========  =================================
Group       Edge    Layer  Pitch (um)   Centred on
==========  ======  =====  ===========  =================================
request     west    M4     0.384        the middle of the edge, at the
                                        request register
management  west    M4     0.384        just above the request group
response    west    M4     0.384        just below the request group,
                                        at the response register
l2          east    M4     0.240        the middle of the edge, at the
                                        reload engines
snoop       east    M4     0.240        just above the L2 group
rc          east    M4     0.240        just below the L2 group
scan        south   M5     0.192        each pair under the stripe that
                                        its chain covers
control     south   M5     0.192        the middle of the edge (``clk``,
                                        ``rst_n``, ``test_mode``,
                                        ``scan_en``)
ahb         south   M5     0.192        under the east columns, with
                                        ``hclk`` and ``hresetn``
==========  ======  =====  ===========  =================================

Pins are 0.024 by 0.192 um on a track of their layer. The west groups span
111 um of the 163 um edge and the east ones 122 um.

Port timing
~~~~~~~~~~~

The request EA reaches 32 copies, four in each tile, as at four threads. The
farthest copy sits in the top of tile 4, about 100 um east and 80 um north of
the request pins, against 50 and 75 um at four threads. The input budget is
833 - 330 - 25 = 478 ps, so the extra wire (about 30 ps buffered) fits. The
copies are port registers, so the tree must hold their clock arrivals within
the 41.65 ps port skew over a band 11.6 um taller than before. In the sign-off of
run 019 the 1,891 port registers of ``clk``, the 1,152 EA copies among them, lay
within 9.0 ps of their mean arrival at SS (275.6 ps) and 9.1 ps at FF, the
farthest being a snoop port register, not a copy. The request EA reached its
copies with 105 ps to spare at placement.

Power and grid
~~~~~~~~~~~~~~

On the workload at TT the eight-thread level draws 153.6 mW (sign-off of run 019), 30.9
mW more than ``hron_mmu``. Almost all of it is the eight added 32x46 macros at their
Liberty's 3.37 mW each. Summed by unit and by band with ``scripts/power_by_unit.py``:

===============================  ========  =========
Unit                             mW        Share
===============================  ========  =========
256x64 macros (17)               68.4      44.5%
32x46 macros (16)                53.9      35.1%
Clock tree buffers               8.7       5.7%
TLB logic                        6.2       4.0%
Lookup pipe and compare          4.7       3.0%
Gates without a unit name        4.5       3.0%
Reload, snoop, R/C, inval        6.2       4.1%
Thread tiles' registers          0.6       0.4%
AHB, configuration, BIST         0.4       0.3%
===============================  ========  =========

=====================  ===============  =======  ======================
Band                   x (um)           mW       Current at 0.70 V
=====================  ===============  =======  ======================
Thread tiles           1.08 to 92.83    64.3     91.9 mA, 4.4 W/mm2
TLB strip              92.83 to 114.8   5.4      7.7 mA
Macro stack, columns   114.8 to 246.2   80.5     115.1 mA, 3.8 W/mm2
East strip             246.2 to 258.2   3.3      4.7 mA
=====================  ===============  =======  ======================

The thread band is now the densest part of the block, and its current sits in the spine,
where each pair of 32x46 macros draws 9.6 mA within 25 um as at four threads. The tiles
are 40 um high, so the pairs stand 40 um apart in each column, against 75 um at four
threads. The grid of ``hron_mmu`` was sized for exactly such a pair (M7 at 5.4 um, so no
macro current runs more than 2.7 um along M6), and most of a pair's drop arises on that
short run, so the grid is kept and run 019 measured it. The bumps follow the 28 um
checkerboard, fitted to the die without coming closer than 28 um (9 by 5 at 28.8 by 32.6
um). The worst static drop in run 019 was 1.48% on VDD at thread 0's VSID macro and 1.55%
on VSS at thread 6's flags macro, against 1.36% and 1.58% at four threads.

Second layout of the eight-thread level
---------------------------------------

``hron_mmu8_layout2`` lays out release 1.2's function again, as a drop-in for release 1.2:
the patched copy of the sources (``designs/hron_mmu8_layout2.json``, ``THREADS`` = 8), release
1.1's outline of 259.308 x 163.08 um, its 33 macro places, regions, 924 pins and bump file.
Its settings stand in ``flow/settings/hron_mmu8_layout2.tcl`` and
``flow/settings/hron_mmu8_layout2_hold.tcl``. Every other level takes the defaults in
``flow/setup.tcl``, so ``hron_mmu``, ``hron_mmu8`` and ``hron_mmu8_eco1`` build as released.
The aim is area and power. Each of the 32 units on the die pays for every square micron, and
release 1.1 spends much of its repair on hold buffers that serve only the scan chains.

Hold buffers of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_census.py`` reads a final netlist and sorts the hold buffers (``hold<N>``)
by what they feed. A buffer that fits two classes counts in the first one listed. On
release 1.1's routed netlist, as ``make gds LEVEL=hron_mmu8`` rebuilds it (record 032):

====================================================  =======  =========
Class                                                 Buffers  Area um2
====================================================  =======  =========
Scan links (every load an ``SI``, a lockup latch or   7,116    552.6
``scan_out``)
After input ports                                     1,553    142.0
``hclk`` to ``clk`` paths (configuration copy)        474      46.0
Other ``D`` pins and logic inputs (223 at SRAM pins)  1,263    103.6
All                                                   10,406   844.2
====================================================  =======  =========

That is 5.3% of the cell area of 15,921.5 um2. Of the 22,051 flop-to-flop scan links,
13,828 join flops on different clock leaves, and 6,114 of these carry 7,042 buffers. Only 30
of the 8,223 links inside one leaf carry any. The chains are stitched by location after
global placement, before the tree exists, so a chain crosses leaves at random, and the skew
between two leaves plus 8 ps of uncertainty and 15 ps of margin must be made up in buffers.

Scan order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are still stitched by location after global placement, so that placement,
the port buffers and the early repair see the same netlist as in release 1.1. Once the tree
is built and the macros' clock buffers are hung, ``flow/scan_order.tcl`` takes them apart
and stitches them again:

- Every scan flop is found by its cell (``SDFH*``), its clock by following ``CLK`` back
  through buffers and clock gates to ``clk`` or ``hclk``, and its leaf as the net on ``CLK``.
- The leaves of each clock are ordered depth first through the tree. At every node the
  branches are taken from west to east by the mean x of the flops below them, so the next
  leaf shares the deepest branch that it can.
- Inside a leaf the flops follow a nearest-neighbour path that starts next to the last
  flop of the leaf before.
- The ``clk`` order is cut into 16 chains of equal length, to within one flop. The ``hclk``
  flops head chain 13, which held them in release 1.1 (found by its lockup latch), followed by
  a new ``DLLx1`` lockup latch on the leaf of the last ``hclk`` flop and then the chain's
  ``clk`` flops. The latch is transparent while ``hclk`` is low, so it holds the last
  ``hclk`` bit over the first half period.
- A synchronizer's first stage never ends a chain, as before.
- The old links and any buffer that fed only them are removed. The port buffers of
  ``scan_in`` and ``scan_out`` stay.

21,313 of the 22,055 links then stay on one leaf (run 034). A link between two leaves of one
branch sees the skew of that branch only. The chains no longer lie in stripes, so the wires
from the south-edge scan pins to the chain ends reach up to 250 um. They are timed in every
mode and met their budgets with over 120 ps to spare.

A later functional ECO on this layout must keep the order. The ECO stage of release 1.2
moves a chain's last flop to a neighbouring chain, which is short only for chains in
stripes. Here the last flop of chain i belongs at the head of chain i + 1, which follows it in
leaf order.

Hold margin
~~~~~~~~~~~

Release 1.1 repairs hold 15 ps beyond the 8 ps uncertainty after the tree and after global
routing, and 10 ps beyond it on the routed wires. We measured what these margins must cover.
``flow/hold_gap.tcl`` loads release 1.1's routed database at FF, one mode a session, and
reads the hold slack of every endpoint four times: with the placement estimate that the
tree stage repairs on, with the estimate from a new global route, with the flow's own
extraction that the routed repair uses, and with the parasitics that sign-off extracted from
the same layout. ``scripts/hold_gap.py`` gives the flow's slack minus sign-off's over the
endpoints within 30 ps of the limit (``make hold-gap LEVEL=hron_mmu8``, record 032). A
positive gap means that the flow reads more slack than sign-off. In ps, for ``func``:

==============  =========  ============  ======  ======  ======
Endpoints       Number     Source        Median  99%     Max
==============  =========  ============  ======  ======  ======
All             17,126     placement     0.35    5.34    17.10
All             17,126     global route  0.39    3.84    12.67
All             17,126     extraction    0.56    2.51    5.31
``SI`` pins     15,741     placement     0.32    3.70    8.68
``D`` pins      963        placement     1.02    10.15   17.10
``D`` pins      963        global route  0.73    5.88    12.67
``D`` pins      963        extraction    0.85    4.14    5.31
SRAM inputs     422        placement     1.28    7.44    8.66
==============  =========  ============  ======  ======  ======

``shift`` and ``bist`` give the same figures for ``SI`` and ``D`` pins. Their SRAM inputs
reach 7.74 ps on the extraction, the largest gap of all, and 16.13 ps on the global route.

- Routed repair. The margin must cover the worst endpoint, since nothing follows it, so
  it is 8 ps, above the largest gap of 7.74 ps. The gap is measured again on the second
  layout's own database before release.
- Tree and global-route repair. 5 ps covers 99% of the near-critical endpoints, but most of
  those are ``SI`` pins, which the new order takes out of the near-critical set. About a fifth
  of the ``D`` pins and SRAM inputs read more than 5 ps too much slack at placement. The
  repair after global routing and the routed repair, on better estimates, mend them (run 034:
  747 buffers after global routing, none needed on the routed wires). Covering them at the
  tree would cost 10 to 17 ps on every near-critical endpoint.

Input ports and hclk-to-clk paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Input ports. Every input has a hold budget of 0 ps from the register whose clock
  arrival lies nearest the mean over all corners, which is the specification's. At FF that
  register is clocked at about 150 ps, while the port registers at the west and east edges
  are clocked 25 to 30 ps later. With 8 ps of uncertainty and up to 7 ps of library hold
  time, a path from a port needs about 40 ps of delay, whatever the margin, which took three
  or four BUFx2 and BUFx4 in run 033. Clocking the port registers earlier would spend port
  skew, whose bound is 41.65 ps, and the setup of the ports' own paths, which include the
  worst setup path of release 1.1 (``req_ea[50]`` to ``u_pipe.slb_lookup_ea[634]``, +40.8 ps).
  Instead the repairs behind the tree may use the HB delay cells (``HB1xp67`` to
  ``HB4xp67``), which the stages otherwise bar with every weak cell. One delay cell, or the
  port buffer sized down to one, takes the place of the string of buffers.
- ``hclk`` to ``clk``. ``shift`` runs both clocks from the tester in phase at 10 ns, so a path
  from an ``hclk`` flop to the ``D`` pin of a ``clk`` flop has a hold check in that mode.
  The functional modes exclude these paths (asynchronous clock groups). ``SDFH`` has an
  unconditional hold arc on ``D``, so the check stands even while ``scan_en`` selects ``SI``.
  The paths are the configuration copy from ``u_cfg_cdc.held_*`` into the ``clk`` side. The
  repair mends them like any other, with delay cells.

Counts
~~~~~~

======================  ===========  ========  ========
Class                   Release 1.1  Run 033   Run 034
======================  ===========  ========  ========
Scan links              7,116        81        26
After input ports       1,553        1,556     1,048
``hclk`` to ``clk``     474          447       195
Other                   1,263        1,343     885
All                     10,406       3,427     2,154
Hold buffer area (um2)  844.2        294.3     150.0
Cell area (um2)         15,921.5     15,378.8  15,248.6
======================  ===========  ========  ========

In run 034 the hold repair also sized 411 input port buffers down to ``HB1xp67``. They are
the port buffers that every input keeps, and the census lists them beside the hold buffers.
Only one of the 741 flop-to-flop links between leaves carries a hold buffer; the other 25
on scan links follow the ``scan_in`` ports or the lockup latch.

The targets of the second layout are at most 3,500 hold buffers in all and at most 1,000 on
scan links, by the census, and at most 15,500 um2 of cell area. Every other target is
``hron_mmu8``'s.
