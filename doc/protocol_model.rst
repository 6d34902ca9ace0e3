Protocol model check
====================

The reload, R/C store and snoop rules of the plan (section Reload, R/C and snoop ordering)
are model-checked in Murphi with rumur. We wrote two models. The message model checks the
traffic between two units and one L2. The pipeline model checks, cycle by cycle, the fill
sequence that reads and later writes the filter word, the group-tag word and the TLB valid
bits. Both run with ``make model``, which calls ``model/murphi/run.sh``. The message model
passes with the rules as written. The pipeline model found one flaw in the filter-bit clear
after a walk (MC-10). The rule was changed so that the bit stays while a fill into its sets is
open, and the model passes with the change.

Rules checked
-------------

The models refer to the rules by these numbers.

#. A lookup reads the valid bits for its hit decision and checks the hit way's valid bit again
   in cycle 6. A lookup whose entry a walk cleared in between becomes a miss.
#. A hit that needs R or C sets the entry's bits and queues an R/C store that writes only the
   byte of R or of C. A request is accepted only while the miss queue and the R/C queue have a
   free entry for every lookup in flight.
#. A reload whose PTEG has an R/C store queued or unacknowledged holds its L2 read until the
   acknowledgement.
#. L2 acknowledges an R/C store once it is ordered and never waits for a snoop credit.
#. Misses to one page merge onto one engine, and replays answer from the engine's result.
#. A fill clears the victim's valid bit and reserves the way, updates the group-tag word and
   the filter word by read, merge and write, writes tag and data, and sets the valid bit in its
   slot unless the engine is stale. A later update of an open word takes the merged value
   forwarded from the earlier one, and a probe or walk of an open word waits.
#. A snoop inside the table marks stale every engine holding its PTEG, from the L2 read until
   the fill's valid bit is set and its last replay has answered. A stale engine sets no valid
   bit and refetches.
#. A probe reads the filter vector, a walk clears every valid way of the marked sets whose
   group tag matches, and the bit is cleared when no valid entry with that vector index
   remains in its sets and no fill into them is open (the last condition from MC-10).
#. A snoop's credit returns when its walk is done, the lookups in the pipeline at its last
   clear have passed cycle 6, and every R/C store to its PTEG queued or sent before is
   acknowledged. Queued R/C stores are never cancelled.
#. TLB invalidate all, the end of ``rst_n`` and of BIST clear the filter with a 256-cycle
   sweep. No fill slot is granted during it, probes wait, and engines in flight are stale.
#. A change of table base or size invalidates the TLB and marks every engine stale.
#. The east partners share ``rst_n``, and the unit returns its 8 credits after it.

Message model
-------------

``model/murphi/messages.m`` contains two units that share one L2 and one PTEG of two PTEs. Each
PTE in memory holds a valid bit, a version number that stands for the RPN, WIMG and PP fields,
and the C bit. An R/C store sets only the C byte (rule 2), but it carries the version it was
made from, so that a store landing after a rewrite is caught. Software changes a PTE in the
order that the Power ISA prescribes. It clears V,
waits until the write is complete, and only then writes a new version with V set. Every software
write and every R/C store ordered by L2 is snooped to the units that did not issue it.

Each unit contains:

- a TLB entry per page (valid, version, C),
- one lookup slot with a cycle-5 valid read and a cycle-6 decision as separate steps, so that a
  snoop can clear the valid bit between them,
- one reload engine (hold for R/C, L2 request, data, fill and replay),
- an R/C queue of two entries (queued, sent to L2, acknowledged),
- one snoop in progress (arrival, probe and walk, credit), with one credit.

L2 orders an R/C store, updates memory, acknowledges it and records a snoop for the other unit
in one step. A reload response carries the whole PTEG as read when L2 handled the request.
``rc_ready`` low is an R/C entry that stays queued while other rules fire.

The checks are listed below. Each is an assertion at the step where it can first be seen.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A translation returned for a lookup accepted after the credit of the snoop that removed
       version v has a version above v.
   * - data
     - An R/C store lands only on the version that it was made from, so C is never set on a
       rewritten PTE. A fill installs exactly the PTE read by L2.
   * - order
     - A unit never returns an older version of a page after a newer one. A reload does not
       read the PTEG while an R/C store that the unit queued before the request is still open.
   * - C bit
     - When software sees a removal complete, C is set in memory if a store translation of
       that version was returned, and no store translation of a version is returned after its
       removal completed.
   * - deadlock
     - Every state with no enabled rule is quiescent (no lookup, engine, R/C store, snoop or
       software write open). Lookups and software writes are bounded, so every run ends.

Sizes: 2 units, 2 PTEs in one PTEG, 2 lookups per unit, 1 engine per unit, 2 R/C entries per
unit, 1 credit per unit. Software removes and rewrites page 0 once (versions 0 and 1). One page
of both units' TLBs starts valid with C clear, which saves a lookup. The run takes
11.4 million states, 89 to 103 s with 2 threads over three runs.

Left out of the message model:

- the R bit (it follows the same path as C),
- own snoops (``snp_own``), the table range check and a change of table base or size,
- the primary and secondary PTEGs, L2 beats and ``l2_rsp_err`` (one PTEG, one response),
- more than one lookup in flight per unit, and merging of misses on an engine,
- 8 credits (1 in the model, which is where a held credit blocks the next snoop soonest),
- reset and BIST.

Pipeline model
--------------

``model/murphi/pipeline.m`` contains one TLB set of two ways, one filter word with the bits of
two PTEGs, one group-tag word with the tags of both ways, and two reload engines. Engine e
fetches PTEG e and fills way e, so two fills collide on both words. One rule is the clock edge.
Inputs (L2 data, a fill slot, a snoop, TLB invalidate all) arrive between edges.

A fill takes three cycles. The group-tag and filter updates of rule 6 (steps b and c) are done
in the same two cycles here, because only their completion before the valid set matters:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - A
     - Read both words. When the fill ahead is in B, take its merged words instead (forwarding).
   * - B
     - Merge the filter bit and the way's tag, and write both words at the end of the cycle.
   * - C
     - Set the valid bit, unless the engine is marked stale, in which case the engine refetches.

A snoop marks its PTEG's engine stale when it arrives while the engine is between its L2 request
and its valid set in cycle C (rule 7). The probe then reads the filter word, the walk reads the group-tag word
and clears the valid bit of each matching way, and the credit follows. The probe and the walk
wait while a fill is in A or B, and during the sweep. TLB invalidate all clears the valid bits,
marks every busy engine stale and starts the sweep, which clears the filter word in its last
cycle. No fill slot is granted during the sweep.

The two PTEGs have the same vector index and the two ways lie in sets of one filter bit, so they
share that bit. After the walk, the snoop clears the bit unless a way still holds it (rule 8),
as a write in the cycle after the walk that waits for open updates like the probe. Under the
recommended change a way holds the bit while it is valid and while its fill is past the slot
(cycles A to C).

Invariants: every valid way has its PTEG's filter bit set and its own group tag, and no valid way
holds a version older than the newest snoop to its PTEG whose credit has returned. Sizes: 2 ways,
2 PTEGs, 2 engines, one foreign write per PTEG, one TLB invalidate all, a 2-cycle sweep. The run
takes 23,618 states and under 1 s.

Left out of the pipeline model: the tag and data macro writes (step d), lookups (the cycle-5 read and cycle-6 recheck are checked in
the message model), the filter hash and more than one filter word, replacement (each engine owns
a way), the TLB invalidate all by management write versus ``rst_n`` (both start the same
sweep), and the R/C queue.

Runs
----

All figures are from ``model/murphi/run.sh`` (rumur 2025.02.02, ``cc -O2 -mcx16``, 2 threads)
on the project machine. The broken runs are ``run.sh --broken NAME``, and their traces are kept
in ``model/murphi/cex/NAME.txt``.

.. list-table::
   :header-rows: 1

   * - run
     - rule broken
     - result
     - case
   * - ``run.sh`` (messages)
     - none
     - no error, no deadlock, 11,441,343 states, 89 to 103 s
     -
   * - ``run.sh`` (pipeline)
     - none
     - no error, 23,618 states, under 1 s (with the rule 8 change of MC-10)
     -
   * - ``--broken cancel``
     - a snoop cancels queued R/C stores (the plan's first wording)
     - lost C
     - MC-1
   * - ``--broken recheck``
     - no valid recheck in cycle 6
     - lost C
     - MC-2
   * - ``--broken early-credit``
     - credit before R/C acknowledgements
     - lost C
     - MC-3
   * - ``--broken stale``
     - no stale mark on snoop arrival
     - ownership
     - MC-4
   * - ``--broken rc-order``
     - reload does not wait for R/C stores to its PTEG
     - order
     - MC-5
   * - ``--broken l2-credit``
     - L2 orders an R/C store only with a snoop credit in hand
     - deadlock
     - MC-6
   * - ``--broken forward``
     - no forwarding of the merged word
     - filter not conservative
     - MC-7
   * - ``--broken sweep``
     - fill slot granted during the sweep
     - filter not conservative
     - MC-8
   * - ``--broken fill-stale``
     - no stale mark of a filling engine
     - stale entry after credit
     - MC-9
   * - ``--broken bit-clear``
     - none: rule 8 as written
     - filter not conservative
     - MC-10
   * - ``--broken probe-wait``
     - probe and walk read a word with an update open
     - no error, 21,798 states
     -

The probe wait is not needed in the model, because a snoop that arrives while a fill is in A, B
or C marks the engine stale, and that alone keeps the entry invalid. We keep the wait as the
second guard. It is the only guard if the stale window is ever shortened. The wait is still
needed for the walk's own filter write, which must not be lost under a fill's write-back.

Rules decided here
------------------

The plan leaves these points open. The models take them as follows, and the specification
follows them unless an item says otherwise.

#. A walk clears a filter bit only when no way in its four sets is valid with that vector index
   and no fill into those sets is past its slot (between the victim clear and the valid set).
   This is the change to rule 8 that MC-10 requires.
#. The R/C stores that hold a snoop's credit are those to its PTEG that were queued or sent at
   its last valid-bit clear. Stores queued later (after a refill) do not hold it, so a stream
   of stores cannot keep the credit back. The cycle-6 recheck keeps stores for cleared entries
   out of the queue.
#. Software changes a valid PTE only by clearing V, waiting until the write is complete, and
   then writing the new contents. A write to the page table is complete for its writer only
   when every unit has returned the credit of its snoop.
#. The L2 snoop sender records every ordered write whatever the credits, and merges a write into
   an unsent snoop to the same line. ``rc_ready`` never depends on snoop credits (rule 4).
#. In the message model, a lookup that needs an R/C store while that page's R/C entry is still
   open is handled as a miss, because the model has one R/C entry per page. The design instead
   queues a second store (the interface note allows two stores for one PTE), which the model
   does not cover.
#. An engine marked stale answers none of its waiting lookups from the stale data. The replay
   answers from the refetch.
#. Forwarding takes the merged words of the update whose write completes in the cycle of the
   read. An update whose write has completed is read from the macro.
#. TLB invalidate all marks stale every busy engine, including a fill already past its slot.
   The writes of such a fill still complete, which leaves filter bits without entries.

Counterexamples
---------------

Each case is a sequence of port-level events for the top-level testbench. Page P is a mapped
4 KB page whose PTE has C clear, and Q is a second page in the same PTEG. "Foreign write"
means a snoop with ``snp_own`` low to the PTEG's line, inside the table range.

MC-1 (cancel of queued R/C stores, the plan's first wording, which rule 9 replaced). A store
translation is returned and its C update is cancelled, so C is never set.

#. Warm the TLB with a load to P, so that P is valid with C clear.
#. Hold ``rc_ready`` low. Send a store lookup to P. The response returns P's RA, and an R/C
   store to P's PTE is queued.
#. Software clears V in P's PTE. Drive the foreign write's snoop to the PTEG.
#. With a cancel, the entry is invalidated and ``snp_credit`` pulses. Software then reads C
   clear in P's PTE although the core stored through the translation.

Expected outcome (rule 9): no ``snp_credit`` while ``rc_ready``
is low. After ``rc_ready`` rises, exactly one ``rc_valid`` to P's PTE with C set, with the RPN
and PP of the old contents, then ``rc_ack_valid``, then ``snp_credit``. No ``rc_valid`` to the
PTEG after the credit. The design review's DR-1 run needs this expectation, since the store is
sent rather than cancelled.

MC-2 (cycle-6 recheck removed). Warm P as in MC-1. Send a store lookup to P and drive the
foreign snoop to the PTEG so that the walk clears P's valid bit in the cycle after the lookup's
cycle-5 read. Expected: the lookup does not return P's old RA and no R/C store is queued for
it. It misses, refetches and gets a page fault (V clear). ``snp_credit`` follows the walk.

MC-3 (credit before R/C acknowledgements). Warm P. Send a store lookup to P with ``rc_ready``
high but ``rc_ack_valid`` withheld by L2. Drive the foreign snoop to the PTEG. Expected: no
``snp_credit`` until ``rc_ack_valid`` for that store.

MC-4 (stale mark removed). Send a load to P that misses. Let L2 accept the reload request and
return all four beats with the old PTE, then, before the fill slot, drive the foreign snoop
(software cleared V). Expected: the fill is suppressed, the engine refetches, and the lookup
gets a page fault. After ``snp_credit``, a load to P misses and gets a page fault, never the old
RA.

MC-5 (reload ahead of the R/C store). Warm P, with Q not in the TLB. Hold ``rc_ready`` low,
send a store lookup to P (R/C store queued), then a load to Q that misses. Expected: no
``l2_req_valid`` for the PTEG until the R/C store to P is acknowledged.

MC-6 (L2 waiting for snoop credits, two-unit system test). Both units hold P valid with C
clear. Each sends a store to P, and each R/C store reaches L2. Software clears V in P. Each
unit's credit now waits for its own R/C acknowledgement. If L2 orders a store only with a
credit of the other unit in hand, neither store is acknowledged and both units stop. Expected
with rule 4: both stores are acknowledged, both credits return and software sees the write
complete. This case needs an L2 model in the testbench that can hold ``rc_ready`` and
``rc_ack_valid`` independently of credits.

MC-7 (forwarding removed). After TLB invalidate all and its sweep, send loads to two pages
whose PTEGs map to the same filter word and the same TLB set (different ways), with L2
responses timed so that the two fills take consecutive fill slots. Then drive a foreign snoop
to each PTEG and a load to each page after each credit. Expected: both loads miss and refetch
(this is DR-3's run).

MC-8 (fill during the sweep). Issue TLB invalidate all. During the 256-cycle sweep, return L2
data for a reload to P whose filter word is swept after the data lands. Then drive a foreign
snoop to P's PTEG and a load to P after the credit. Expected: no fill slot during the sweep, the
load misses (this is DR-5's run).

MC-9 (stale mark of a filling engine removed). Send a foreign snoop to P's PTEG, then TLB
invalidate all. Send a load to P that misses, and drive a second foreign snoop to P's PTEG while
its L2 data is held in the engine, just before its fill slot. Expected: the fill is suppressed,
the engine refetches, and a load after the second credit never returns the RA of the first
version (this is one point of DR-2's offset sweep).

MC-10 (rule flaw, rule 8 as written). Two PTEGs X and Y with the same vector index have pages
X1 and Y1 that hash to sets of one filter bit.

#. Load X1 and let it fill, so the bit is set.
#. Drive a foreign snoop to X's line. Time a miss to Y1 so that its L2 data arrives and its fill
   slot is granted while the snoop's walk is in progress.
#. The walk clears X1's way. Y1's fill has written the filter word but not yet set its valid
   bit, so no valid entry with that vector index is seen and the walk clears the bit. Y1's
   valid bit is then set with its filter bit clear.
#. Drive a foreign snoop to Y's line, then a load to Y1 after its credit.

Expected outcome with the recommended rule (decision 1 above): the bit stays set, the second
snoop walks and clears Y1, and the load misses and refetches. With rule 8 as written the second
snoop finds the bit clear, returns its credit with no walk, and the load hits the stale Y1.
The testbench should sweep the Y1 fill slot from 4 cycles before to 4 cycles after the walk.

No counterexample other than MC-10 was found with the rules as decided.
