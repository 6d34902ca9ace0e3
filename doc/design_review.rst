Hron-MMU design review
======================

The plan was reviewed before design work against the requirements, by
reviewers who had no part in it, and a second time later from the plan and the
requirements alone. Each finding below was worked through a concrete case, and
the plan or the specification was changed as given. The last column names the
testbench run and directed test, or the layout run, that covers the finding.
Bench runs are named by their plusargs, and directed tests by their task in
``tb/hron_mmu_directed.svh``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A hit with R or C clear queues an R/C store while ``rc_ready`` is low. A
       foreign write to that PTE is snooped, the entry is removed and the credit
       returns. The OS rewrites the PTE, and the queued store then writes the old
       RPN, PP and R/C over it.
     - high
     - R/C stores write only the byte of R or of C, so they cannot overwrite
       other fields, and they are never cancelled. The credit waits until every
       R/C store to the PTEG queued or sent before it is acknowledged. The
       cycle-6 recheck turns a lookup whose entry was removed after cycle 5 into
       a miss.
     - ``+test=snoop``, ``dr1_store_held``; ``+test=cases``,
       ``mc1_store_queued_under_snoop``, ``mc2_snoop_around_cycle_six``,
       ``mc3_credit_waits_for_ack``; message model
   * - DR-2
     - A snoop of a PTEG arrives one cycle after its engine handed the fill to
       the pipeline. The engine is no longer compared, no walk happens, the
       credit returns and the stale entry turns valid.
     - high
     - Engines stay comparable from the L2 read until the fill's valid bit is
       set and the last replay has answered. A stale mark suppresses the valid
       bit and forces a refetch.
     - ``+test=snoop``, ``dr2_offset`` at offsets -4 to +10 from the last
       beat; ``+test=cases``, ``mc4_stale_mark``,
       ``mc9_stale_after_invalidate_all``
   * - DR-3
     - The filter and group-tag macros have no write mask. Two fills into one
       set or one filter vector in consecutive slots: the second reads the word
       before the first writes it and loses the first update.
     - high
     - Read, merge and write on both macros, forwarding of the merged word to a
       later update, probes and walks of an open word wait, misses to one page
       merge onto one engine.
     - ``+test=snoop`` and ``+test=cases``, ``dr3_pair``; pipeline model
       (forward variant)
   * - DR-4
     - Four engines are busy and a fifth miss reaches cycle 6 with six lookups
       behind it, so the request is dropped, or a fault loops through replays.
     - high
     - 8-entry miss queue, acceptance only with a free entry for every lookup
       in flight, fill and replay slots ahead of requests, replays answer from
       the engine's result.
     - ``+test=reload``, DR-4 section of ``test_reload``
   * - DR-5
     - The 256-cycle filter sweep after ``rst_n`` or TLB invalidate all clears a
       word after a fill set a bit in it, so a valid entry has no filter bit.
     - high
     - No fill slot during the sweep, engines in flight at invalidate all are
       marked stale, probes wait.
     - ``+test=reset_clk``, DR-5 section of ``test_reset_clk``;
       ``+test=reload`` and ``+test=cases``,
       ``invalidate_all_with_landing_reloads``; pipeline model (sweep variant)
   * - DR-6
     - BIST started during traffic overwrites every macro while the valid flops
       stay set, so a later lookup returns RA 0.
     - high
     - BIST start drains the unit, clears every valid bit and credits snoops
       with no probe; its end runs the sweep. The specification states that
       SLB and TLB contents are lost.
     - ``+test=bist``, ``test_bist`` (BIST in mid-workload)
   * - DR-7
     - ``rst_n`` alone with snoops queued returns 8 credits anew and overflows
       the sender; late L2 beats land on reused engines. ``hresetn`` alone flips
       a toggle handshake and copies defaults to the ``clk`` side.
     - high
     - The east partners share ``rst_n`` (integration notes). Four-phase
       handshake started only by a write or the ``clk`` side's request, data
       from a holding register without reset.
     - ``+test=reset_clk``, ``test_reset_clk``; ``+test=reset_hclk``,
       ``test_reset_hclk``
   * - DR-8
     - The table base moves from A to B with entries of A valid. A snoop of
       table A falls outside the new range and the entry survives a switch back.
     - high
     - A change of table base or size invalidates the TLB, sweeps the filter
       and marks every engine stale.
     - ``+test=snoop``, ``dr8_table_switch``; ``+test=reload``,
       ``reload_across_resize`` (a reload waiting on each engine refetches
       from the group of the new size)
   * - DR-9
     - The planned macro columns leave 79 um of width for thread tiles holding
       most of the cells: 72% at the start and 80 to 90% after scan growth.
     - high
     - Four filter macros as a row above the TLB, the other five as two
       back-to-back columns, thread band about 100 um wide, at most 70% dense.
     - Run 002: thread band 108 um wide, 61.9% after legalizing
   * - DR-10
     - 87 mW of macros on 38,000 um2 with one source point per bump gives 5 to
       7% of static drop, and without M7 straps the mesh reaches M6 only through
       sparse stacks.
     - medium
     - M7 straps join M6 and M8, sources along the M9 straps under each bump,
       pitch set from an early IR run aiming at 2.5%.
     - Sign-off ``ir`` of run 010: 4.84% with bumps at 40 um, 3.86% at
       28 um, so still open (the grid beside the SLB macros limits it)
   * - DR-11
     - The plan counted 82,000 as synthesized cells, but the requirements count
       placed cells, which the tree and hold buffers raise by about 16,000.
     - medium
     - Placed count projected at the first synthesis and measured at the first
       placement, ``THREADS`` chosen to come nearest 82,000 placed cells.
     - Runs 001 to 005 in the run table; run 010 places 77,069 cells at
       ``THREADS`` = 4
   * - DR-12
     - The kit's macro models OR each write into the word, so March C- fails its
       first read and every overwrite leaves old ones.
     - high
     - Own models in ``sim/`` that replace the word and give unknown read data
       after a cycle without a read, for RTL and netlist runs.
     - ``tb/mem_model_tb.sv`` (fails on the kit's model); ``+test=bist``,
       ``test_bist``
   * - DR-13
     - Gated registers with a synchronous reset outside the gate's enable never
       see an edge during reset.
     - medium
     - Reset is part of every clock gate's enable.
     - Four-state reset check, ``tests/xcheck.sh``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-14
     - A store hit returns a translation while its C update waits in the R/C
       queue. A snoop of another PTE of the same group cancels the update and
       removes the entry, but the core keeps writing the page through its own
       cache, so C stays clear in memory.
     - high
     - Queued R/C stores are sent, each writing only its byte, and the credit
       follows their acknowledgement (as in DR-1).
     - ``+test=cases``, ``mc1_store_queued_under_snoop``; message model
       (cancel variant)
   * - DR-15
     - A fill's filter and group-tag writes complete, but its valid bit is set
       many cycles later behind replays. A snoop in between is not compared
       with the engine and its walk finds the bit still clear. A second gap
       follows while the engine answers waiting replays from its old result.
     - high
     - Engines are compared with snoops until the valid bit is set and the
       last replay has answered. A match leaves no valid entry and refetches
       before later replays are answered.
     - ``+test=snoop``, ``dr2_offset`` (first gap) and
       ``dr15_snoop_during_replays`` (second gap); ``+test=cases``,
       ``mc4_stale_mark``, ``mc9_stale_after_invalidate_all``,
       ``replay_under_snoop`` (a replay in flight at the match, on every
       engine and miss-queue entry)
   * - DR-16
     - A fill overwrites the victim's group tag while the victim is still
       valid, so a snoop of the victim's group finds the new tag and leaves the
       victim usable.
     - high
     - The fill clears the victim's valid bit first and reserves the way until
       it sets the bit or is abandoned.
     - ``+test=cases``, ``dr16_victim_under_snoop``
   * - DR-17
     - Two units each hold a snoop credit until their own R/C store to the
       group is acknowledged, while L2 acknowledges only after both credits
       return. Both hang.
     - high
     - L2 acknowledges an R/C store once it is ordered and never waits for a
       snoop credit (interface note and integration notes).
     - Message model with two units (l2-credit variant fails); ``+test=cases``,
       ``mc6_acks_without_credits``
   * - DR-18
     - Six store lookups in flight hit six clean pages while ``rc_ready`` is
       low and the R/C queue has one free entry. Five updates have nowhere to
       go, and their C bits are lost.
     - high
     - A request is accepted only while the R/C queue also has a free entry for
       every lookup in flight. The queue has 8 entries.
     - ``+test=cases``, ``dr18_rc_queue_full``
   * - DR-19
     - Filter bits are set by fills and cleared only by sweeps, so after some
       milliseconds most are set and each snoop walks most of the TLB, removing
       entries of unrelated groups.
     - medium
     - The group tag holds the 11 index bits of the filter vector and a 5-bit
       fold of the bits above, and a walk clears its bit when no valid entry
       with that vector index remains in its sets and no fill into them is
       open (the last condition from MC-10 of the pipeline model).
     - ``+test=cases``, ``dr19_filter_stays_precise``; ``+test=snoop``,
       ``mc10_walk_under_fill``; pipeline model (bit-clear variant)
   * - DR-20
     - Software reads BIST_STATUS.done and writes the next start at once. The
       start reaches ``clk`` while the unit still sweeps the snoop filter after
       the march, and the unit control takes a start only when idle, so it is
       dropped. Busy never reads 1 and done keeps the previous result, so
       software that polls done alone takes the old result as the new one.
       Starts up to about 240 cycles after done were lost.
     - medium
     - A start that arrives during the sweep is kept and shown as busy, and
       the next march begins when the sweep ends. The specification states
       that such a start is kept.
     - ``+test=bist``, ``bist_start_after_done`` (fails on the earlier unit
       control)
   * - DR-21
     - Four misses to one empty TLB set are filled one after another, and two
       of the fills are granted five cycles apart. The later fill reads its
       victim row in the cycle in which the earlier one sets its valid bit,
       after the earlier one has left the stages that reserve its way. The
       later fill takes that way again while other ways are still invalid, and
       the first page misses on its next access.
     - medium
     - A fill whose valid bit was set on the edge that loaded the victim row
       keeps its way reserved for one more cycle.
     - ``+test=reload``, ``fills_in_quick_succession`` (fails on the earlier
       victim choice)

Eight-thread level review
-------------------------

The eight-thread level (``hron_mmu8``) changes the floorplan and the budgets, so its plan
was reviewed against the requirements and the specification before its first routed
layout, by a reviewer who had no part in it. The review worked on the floorplan, the first
placements and the synthesized netlist, with timing of its own at SS. Findings R8-3 and R8-4
were shown on the first placements and were fixed before run 019.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R8-1
     - The request register ``r0`` takes the request port, the replay data
       and the fill VPN from the engines in the east strip, and its set field
       drives the victim select over the TLB's entry flops. At the first
       placement it sat near the TLB (``r0[11]`` at 177.5, 95.0 um) and
       setup failed by 3.7 ps on ``r0[11]`` to ``p1_victim_valid[3]``. One
       port bit lay 204 um from its pin with 9.5 ps to spare, and
       ``req_ready``, ``mgmt_ready`` and ``rsp_valid`` sat near x = 178 um.
     - high
     - Once the tile regions held their gates and the way compare left the
       TLB region (R8-3, R8-5), the port fields of ``r0`` settled at the west
       edge (median x 5.5 um in run 019) and ``rsp_ra``, ``rsp_attr`` and
       ``rsp_tag`` within 7.2 um of it. The set field stays beside the TLB,
       where its victim select is. ``req_ready``, ``mgmt_ready`` and
       ``rsp_valid`` are decided from the pipeline's state and stay at x = 174
       to 179 um. Their paths meet the west budgets, so they get no region.
     - run 019 sign-off, ports and slack (setup +38.8 ps at SS, port skew 9.1 ps)
   * - R8-2
     - The cycle-1 SLB path (an EA copy through the ESID compare and encode
       into ``g_thread[5].u_slb.ram_addr[1]``) failed by 0.9 ps at
       placement, with the copies outside their tiles. The clock tree was
       expected to cost 15 ps more.
     - high
     - No change to the RTL. With the copies in their tiles (R8-3) and the
       repair free to size the scan flops (run 014), the path reached +10.1
       ps after the tree and +30.3 ps after routing in run 019.
     - run 019 sign-off, slack
   * - R8-3
     - The EA copies are one flat vector, so the tile pattern matched bit
       indexes instead of threads. 1,144 of the 1,152 copies stayed outside
       the tiles, and those of column B landed in the centre stack, up to
       68.5 um from their comparators.
     - high
     - A copy joins tile ``bit / 144``. Each tile now holds 1,450 registers.
     - floorplan log of run 019; ``make check-floorplan``, tile distances
   * - R8-4
     - The placer closes a region to all other cells. The first regions
       covered the whole thread band and stopped global placement at 123.5%
       in the rest of the core. With a 12 um TLB strip the TLB region was
       88.6% full, because 4,210 registers bring about 20,000 gates.
     - high
     - A 22 um TLB strip, an 8 um west strip and 1.08 um channels between
       the tiles outside every region, and the regions released after global
       placement. The bands were 54.0, 60.6, 61.4 and 60.4% at global
       placement in run 019.
     - ``make check-floorplan`` (thread band at most 70%, seen to fail at
       77.1% on its bad case)
   * - R8-5
     - The gate vote pulled 1,154 of the 1,359 sinks of the TLB macros' read
       data into the TLB region, so the way compare left its channels (a
       median of 72 um from the way-1 tag pins).
     - medium
     - Gates on a macro's pins join no region.
     - record 020, TLB way compare and hit select +80.6 ps at SS
   * - R8-6
     - The configuration of ``hron_mmu8`` had no bump feed, so sign-off would
       have fed every M9 strap and left out the M8 and M9 drop, where the
       sixteen 32x46 macros of the spine draw about 77 mA.
     - medium
     - ``scripts/bumps.py --no-denser`` writes the level's bumps, 9 by 5 at
       28.8 by 32.6 um, never closer than 28 um, into
       ``signoff/hron_mmu8_bumps.toml``.
     - run 019 sign-off, ir: 1.48% on VDD and 1.55% on VSS
   * - R8-7
     - The plan's eight-thread section gave a 12 um strip, 1,340 registers a
       tile and inclusive regions, which the flow and the placer contradict.
     - medium
     - The plan's Bands and Regions were rewritten from run 019.
     - Hron-MMU plan, Eight-thread level
   * - R8-8
     - The outline of ``hron_mmu8`` was not frozen, so a new netlist would
       move the die, the pins and the bumps.
     - low
     - Frozen at its first routed layout (257.148 by 160.92 um core, die
       259.308 by 163.08 um, 42,288 um2). The die-area goal joins the
       locked limits.
     - ``make check-floorplan`` (frozen outline)
   * - R8-9
     - The power grid generator reports M2 rails beside 15 macros with no
       via up over two strap pitches (PDN-0257), such as a 21.5 um rail
       above thread 0's VSID macro. Seven such rails are reported at four
       threads, where sign-off passed.
     - low
     - None. Sign-off's grid check finds no supply shape without a path to
       the pins, and its IR check no drop above 1.55% (run 019).
     - run 019 sign-off, grid and ir

ECO 1 review
------------

The CONTROL register of ECO 1 on ``hron_mmu8`` was reviewed against the requirements and the
changed specification before the ECO layout, by a reviewer who wrote none of the change. The
reviewer ran 14 reset and copy cases on the patched RTL (two-state and four-state), all as
the specification states, and timed trial placements of the new cells on the release
database at SS and FF with estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The bench lists a ``control`` run that it does not have, and the model has no
       inhibit bit. With ``inhibit_now`` stuck at 0 all eleven other runs pass.
     - high
     - The model patch computes the bit, and the bench patch adds the ``control`` test,
       written from the specification. It fails with inhibit forced to 0 in the pipeline
       (5,735 wrong responses) and with CONTROL writes that start no copy.
     - bench ``+test=control``; coverage and mutants of the ECO sign-off
   * - E2
     - Two new ``hclk`` flops must sit ahead of the only lockup latch (chain 13), which
       would then hold 1,381 flops against 1,379 elsewhere.
     - high
     - The ECO stage inserts each new flop behind the nearest chain flop of its clock and
       then moves chain-end flops to neighbouring chains until no two chains differ by more
       than one (first ECO run: 1,379 or 1,380 on every chain).
     - ECO stage log, scan shift and floorplan check (not yet run on the ECO)
   * - E3
     - A new ``hclk`` flop placed beside its load in the west would be about 240 um from
       the nearest ``hclk`` leaf.
     - medium
     - A new flop is placed at the mean of its fan-in, so it stays in its clock's region
       (first ECO run: ``hclk`` leaves 48.7 and 52.2 um away, ``clk`` leaf 3.2 um).
     - ECO stage log; sign-off clocks and slack (not yet run)
   * - E4
     - The copy of inhibit to ``rsp_attr[6]`` crosses 239 um of the die. Unbuffered it
       misses the slew limit (846 ps against 320) and setup by 2.1 ps, and the crossing needs
       shift-mode hold repair.
     - medium
     - The ECO stage repairs only endpoints whose failing path passes a changed net, and
       stops on any other miss. Record 024: the new ``clk`` flop is sized to SDFHx2 for
       the slew of its long output net, and one BUFx2 mends the shift-mode hold miss of
       -1.1 ps at its D pin (the first run's general repair had added 1,083 buffers).
     - ECO stage log; sign-off slack and electrical (record 024)
   * - E5
     - Cones copied up to start points duplicate shared decode and the reset buffers, and
       the sweep of old cones removes little.
     - medium
     - Not mended in ECO 1. The stage copies 118 gates and removes one. The worst case is the
       reset of ``u_cfg_cdc.inhibit``: its cone copies the inverter and BUFx24 (SLVT) that
       drive the 252 loads of the ``clk`` reset synchronizer, to serve one flop. Stopping a
       cone at a net that the database already has (equal value over the patterns, then
       proved by equivalence) is left to the next ECO and listed as a known limit.
     - sign-off goals cells_added (122, at most 133) and cells_removed (1)
   * - E6
     - The ECO configuration had no ``[frozen]`` table.
     - medium
     - Added against the release 1.1 DEF (ports, pins, pin order, outline, placement, clock
       tree, M8 to M9).
     - sign-off frozen (not yet run)
   * - E7
     - A copy that changes the table base and CONTROL together can reach a request between
       its TLB hit (cycle 5) and its response register (edge 7), which then returns the old
       table's RA with the new I.
     - medium
     - The interface specification (Configuration registers) now says that inhibit is
       applied when the response register loads, so a request in flight may return the old
       table's translation with the new I bit. The RTL is unchanged.
     - bench ``+test=control``, copy during traffic, which accepts either value in flight
   * - E8
     - ID reads 0x484D0100 at every level and release, so software can find CONTROL only by
       writing it.
     - medium
     - Not adopted. The ECO changes no register but CONTROL, and the interface
       specification names the level and release that have CONTROL; the integration notes
       tell software to take the level from the part it runs on.
     - none; listed as a known limit
   * - E9
     - A CONTROL write during ``rst_n`` clears pending before the ``clk`` side has the value,
       which arrives with the start-up copy.
     - low
     - The interface specification (Resets) now says that a write while ``rst_n`` is low
       may clear pending before the ``clk`` side has the value, which then arrives with the
       start-up copy before ``req_ready`` rises. The RTL is unchanged.
     - bench ``+test=control`` checks ``rst_n`` alone in mid-traffic with CONTROL kept, and
       CONTROL written with 1 and with 0 while ``rst_n`` is low, with requests offered in the
       first cycle after it (record 029)

Second layout review
--------------------

The plan's section on the second layout of ``hron_mmu8`` was reviewed against the
requirements and the reports of release 1.1 by a reviewer who wrote none of it. The reviewer
worked the cases on the first layout (run 033): a chain through the lockup latch, a chain that
leaves a leaf, balance and the scan pins' wires, shift hold at FF inside a leaf, functional
hold at the new margins, and port skew. No fault was found in the latch (``DLLx1`` open while
``hclk`` is low, +26.2 ps hold into it at FF in shift), in balance (1,379 or 1,380 flops),
in the scan pins' wires (up to 250.6 um, +128.3 ps at SS, slew within its limit), in shift
hold inside a leaf (the worst hold of the layout, +10.33 ps) or in port skew (17.4 ps).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - The plan expected about 800 buffers after input ports and under 3,000 in all. Run 033
       gave 1,556 and 3,427, 73 under the target of 3,500: the lower margins removed no
       buffer outside the scan links.
     - medium
     - The input budgets count from the register nearest the mean arrival, about 150 ps at
       FF, and the edge port registers arrive 25 to 30 ps later, so each input needs about
       40 ps whatever the margin (run 033). The repairs behind the tree may now use the HB
       delay cells. The plan gives the measured counts.
     - census of run 034 (2,154 in all, 1,048 after input ports)
   * - L2
     - The tree-stage margin of 5 ps was taken from all near-critical endpoints, 92% of them
       ``SI`` pins. For the 963 ``D`` pins the 99% gap is 10.15 ps, and 200 of them exceed 5
       ps (``u_snoop.port_line[32]/D``: 17.10 ps). The global-route estimate was not measured.
     - medium
     - The gap is now given by endpoint class and with a global-route column (record 032).
       The margin stays at 5 ps, and the plan says that the routed repair, at 8 ps on
       extracted wires, mends the ``D`` pins beyond it.
     - ``make hold-gap``; sign-off hold of run 034 and of the clean rebuild
   * - L3
     - The ``hclk`` part moved from chain 13 to chain 14, against the integration notes, and
       the script measured each chain's share with the ``hclk`` flops left in, so the last
       share was 1,153 flops long.
     - medium
     - The ``hclk`` part stays on the chain that held it before, found by its lockup latch,
       and the choice by distance is gone. The integration notes say that the flop order
       of the second layout is new and comes with its scan description.
     - ``scan_order`` log and ``reports/scan_chains.txt`` of run 034 (chain 13, 227 ``hclk``
       flops); scan shift of all 16 chains
   * - L4
     - The ECO stage moves a chain's last flop to a neighbouring chain. In this layout chain 5
       ends at (101.5, 4.3) um and chain 6 at (16.3, 123.9) um, so that move would make a
       205 um link across two top branches.
     - low
     - No ECO is planned on this layout. The plan says that an ECO here must move the last
       flop of chain i to the head of chain i + 1.
     - none; listed in the plan
   * - L5
     - The plan's link counts (21,328 of 22,055 on one leaf) came from the leaf sequences and
       not from the built chains, and the architecture's counts of release 1.1 differ from
       the census's.
     - low
     - The script counts the links of the chains that it builds, and the plan and records
       quote the census.
     - census of runs 033 and 034
   * - L6
     - The routed margin of 8 ps stands 0.26 ps above the largest extraction gap of release
       1.1 (7.74 ps, at SRAM address pins of TLB way 1).
     - low
     - Kept. The gap is measured again on the second layout's own sign-off parasitics before
       release.
     - ``make hold-gap LEVEL=hron_mmu8_layout2`` on the clean rebuild

Repair review
-------------

Five faults of the frozen RTL break rules of the interface specification with legal input,
at every level and release. Each was worked through its case on the RTL at four and eight
threads, and the repair (Hron-MMU plan, Repaired levels) was then reviewed against the
specification by a reviewer who wrote none of it. The reviewer worked the five cases at their
offsets, two table changes close together, changes during TLB invalidate all, BIST and
``rst_n``, fills and snoops against the kept stale mark, double BIST starts, ``hresetn`` and
``rst_n`` during a waiting start, the crossings and the hit latency, and found no fault in
them. The bench tests below each fail on the sources before the repair and pass after it,
and the undone repairs are faults of the sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - F1
     - A translation of the old table answered in the cycle of a table change, or by a
       replay granted before the stale mark, sends its R or C store to the PTEG of the new
       table, so the PTE that was used never gets its change bit.
     - high
     - Cycle 6 addresses R/C stores from a copy of base and size that keeps the old values
       for as long as an old translation can reach it.
     - ``rc_store_across_table_change`` in ``+test=cases``; fault
       ``repair_store_table_undone``
   * - F2
     - A fill deciding in the cycle of ``clear_all``, three slots ahead of a TLB invalidate
       all or a table-changing copy, is installed after the clear and answers later loads
       from before the operation.
     - high
     - The install decision also needs ``clear_all`` low.
     - ``fill_under_invalidation`` in ``+test=cases``; fault ``repair_install_undone``
   * - F3
     - A snoop of the primary PTEG after its read found no match marks the engine stale,
       but the offer of the secondary read clears the mark, so loads after the credit get
       a page fault.
     - high
     - Only the offer of a primary read clears the mark, and the reload reads the primary
       again.
     - ``snoop_after_primary_miss`` in ``+test=cases``; fault ``repair_stale_undone``
   * - F4
     - A BIST start written in the first eight ``hclk`` cycles after ``hresetn`` is
       answered OKAY and dropped.
     - medium
     - The start waits in a flop until the ``hclk`` side has settled.
     - ``bist_start_after_hclk_reset`` in ``+test=bist``; fault
       ``repair_settle_start_undone``
   * - F5
     - A BIST start written while ``rst_n`` alone is low is dropped when the reset lasts
       four or more cycles beyond the write.
     - medium
     - The start's acknowledge rises only out of ``rst_n``. The interface states the
       outcome (Resets).
     - ``bist_start_under_clk_reset`` in ``+test=bist``; fault
       ``repair_reset_start_undone``
   * - P1
     - After a table change, a snoop of a line of the old table lies outside the table and
       is credited at once, even while an R/C store to that line, queued before the change,
       is still open. Software that takes the credit as the end of its write can then read
       C back as clear.
     - high
     - Release 1.5 (``eco/07_snoop_rtl.patch``): a snoop outside the table that arrives
       while any R/C store is open takes a snoop entry, walks nothing, and is credited once
       the stores to its line that its probe finds are acknowledged.
     - ``outside_snoop_store_held`` and ``outside_snoop_ack_held`` in ``+test=cases``;
       fault ``snoop_outside_undone``
   * - P2
     - The comment on the copy of base and size said that it keeps the old values for the
       change cycle and eight more. It keeps them one cycle longer than the last old
       translation needs.
     - low
     - The comment and the plan say so. The spare cycle is harmless, because a translation
       of the new table needs a read and a fill.
     - ``rc_store_across_table_change`` sweeps offsets on both sides of the window
   * - P3
     - As an ECO on the routed releases, the repair copies about 1,900 cells of PTEG
       address cones and misses setup by 600 to 740 ps.
     - high
     - The repaired RTL is laid out anew on each release's plan, with its pins, outline and
       supply wiring held by ``[frozen]``.
     - records 039 and 040; sign-off of both repaired levels

Snoop repair review
-------------------

Release 1.5 repairs P1 (``eco/07_snoop_rtl.patch``). The change was reviewed against the
specification by a reviewer who wrote none of it, on the RTL of both levels and in a unit
testbench of the snoop filter that is not part of the project. The reviewer found no credit
lost or doubled, no store missed between a snoop's arrival and its probe, no walk or removal
by a snoop outside the table, no unknown value escaping from the entry flags, and no hang in
the memory test's drain, a reset, the filter clearing or a table change while such a snoop
waits. The bench tests of the repair were written from the specification by another author.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - With any R/C store open, snoops outside the table at one every three cycles or faster
       take a probe slot each and keep the walk from being free, so a snoop inside the table
       that needs the walk waits as long as the stream lasts.
     - medium
     - The probe of a snoop outside the table starts no walk, so it no longer counts against
       the walk (``probe_may_walk``).
     - the reviewer's unit testbench, before the fix (a needs-walk snoop walked at cycle
       3,797 to 7,506 behind streams of one snoop every one to three cycles, and at 1,529
       behind slower ones); no bench test
   * - S2
     - After a table change or TLB invalidate all, a snoop outside the table that arrives
       while any R/C store is open waits for the 256-cycle clearing of the filter, like a
       snoop inside the table, about 258 cycles against 2 before.
     - low
     - Kept, since probes wait for the clearing. The interface states the latencies
       (Snoops).
     - none in the bench; a check that a draft of the bench tests dropped saw 254 cycles
       with an earlier form of the repair
   * - S3
     - Every snoop that is not own may now keep its credit until a store is acknowledged,
       including one that L2 has not taken, or that waits at the head of the queue for an L2
       read of its PTEG.
     - low
     - The interface now also forbids L2 to wait for a snoop credit before it takes a store
       or answers a read (R/C stores).
     - none; a rule for the parent
   * - S4
     - The bench tests check that the snoop outside the table removed nothing by a later hit
       in the new table, whose entry shares only the index bits with the snooped line, so a
       snoop that walked by mistake would most likely still leave it.
     - low
     - Listed as a weakness of the tests. They also cover one offset, one seed and one store
       per line.
     - ``outside_snoop_store_held``, ``outside_snoop_ack_held``
   * - S5
     - The protocol models do not model a table, so the new rule is not model-checked.
     - low
     - Listed; the models stand for the rules inside one table.
     - none

Table change snoop repair review
--------------------------------

Release 1.6 (``eco/09_snoop_change_rtl.patch``) mends a fault that release 1.5 still carries
at both levels. The bench test below was written from the interface specification by an
author who did not write the repair. It fails on release 1.5 and passes after the repair.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S6
     - A store request hits under table A while TABLE_BASE_LO moves the table to B. A snoop
       of the PTEG line of A arrives in the cycle in which the new base lands. With no
       store open yet, it lies outside table B and is credited at once, but the request's C
       store to that line is queued one cycle later and acknowledged about ten cycles after
       the credit. Software that took the credit as the end of its clear then reads C as
       clear, or the store sets C in the new contents. Replays of reloads that use the old
       table in the eight cycles after the change have the same fault.
     - high
     - A flop set by ``table_changed`` holds while the sweep that follows is asked for or
       runs. In that time every snoop that is not own takes an entry and no probe starts,
       so each probe takes its store mask after the last store of the old table is queued.
       The lookup pipeline asserts that an old-table store is queued only in that time.
     - ``snoop_as_table_changes`` in ``+test=cases`` at both levels; fault
       ``snoop_change_undone``. The snoops of the cases of P1 now arrive during the
       clearing, so ``outside_snoop_after_clearing`` repeats them after it and catches the
       fault ``snoop_outside_open_undone``
   * - S7
     - Every snoop that is not own and arrives between a table change and the end of its
       sweep now waits for the sweep, also one outside the table with no store open, about
       260 cycles against 2 before. With 8 credits the snoop port stops after eight such
       snoops until the sweep ends.
     - low
     - Kept, since a table change is rare and already stops fills for the sweep. The
       interface states the latencies (Snoops).
     - ``snoop_as_table_changes`` waits up to 300 cycles for each credit
   * - S8
     - The bench does not fail when snoops are probed during the table change
       (``tests/faults/snoop_change_probe_early.patch``: the cases run passes with it at four
       threads). That half of the repair matters only when the sweep is held back by a fill
       or a walk's clear, or when the new table overlaps the old one, and the case covers
       neither.
     - medium
     - Listed as a weakness of the tests. The reasoning of S6 stands for that half, and the
       fault is not a fault of the sign-off configurations, since it would not be caught.
     - none
   * - S9
     - ``snoop_as_table_changes`` fails on release 1.5 in only 3 to 5 of its 308
       combinations (seeds 1 to 7), all with the snoop 5 cycles after a store accepted 1 or
       2 cycles from the register write. The landing of the copy cannot be seen at the ports,
       so a change of a few cycles in the copy's latency could move the window out of the
       sweep without any guard of the case failing. The bench's ``cycles_between`` rounds a
       distance of n cycles to n or n + 1, so the case measures its offsets by its own count.
     - low
     - Listed as weaknesses of the tests.
     - the case's guards: at least 25% of combinations meet the store (231 of 308 after
       the repair), and some store is translated by table B (72 of 308)
