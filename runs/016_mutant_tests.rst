016 Directed tests for the surviving mutants
============================================

The whole sign-off of run 010 (``build/signoff/full010``) caught 17 of 30 mutants drawn over
all modules (56.7%, at least 85%) and 9 of 20 in control logic (45%, at least 70%). We took
each survivor, worked out from the RTL what it changes at the ports, and added tests that
observe that, written from the interface note. The RTL was not changed for this, and the bench
keeps its eleven runs.

How the tests were proved
-------------------------

Each survivor was applied by hand to a copy of the RTL in ``build/mut_tests``, each behind its
own plusarg so that one build serves all of them. The copy was built the way the mutation check
builds its bench: assertions off, unknown initial values drawn at random. Against the bench of
run 010, 22 of the 24 survivors also survived there. The two start-up ones (9 and 106) hung
the memory test instead, because the RTL and the flattened netlist draw different initial
values. The tests below catch both without relying on that.

Most survivors sit in one instance of a repeated structure: one TLB entry, one SLB entry, one
miss-queue entry, one engine. For those we also moved the same fault to the other instances
that a test claims to cover, and the test caught each one:

- all eight miss-queue entries for the segment's no-execute flag,
- all four engines for the index after a table change and for the installed way,
- every engine and miss-queue entry that a reload can hold, for the replay in flight,
- twelve SLB positions for the two kinds of ESID enable fault, at both ends of a thread's
  entries and in between, on all four threads.

New tests
---------

====================  =================  ==========================================================
Run                   Task               What it holds the unit to
====================  =================  ==========================================================
``+test=reload``      every_tlb_entry    Four pages in each of the 256 sets fill all four ways and
                                         hit. Four more replace all four by the round-robin
                                         pointer. Each fill of a page with R clear sends exactly
                                         one R store, and a second access none. Each first store
                                         to a page with C clear sends exactly one C store, and a
                                         second store none. A snoop of each set's group removes
                                         all four entries, and the next lookup reads the new PTE.
``+test=reload``      reload_across\_    On each engine in turn, a reload waits to answer behind a
                      resize             full R/C queue while the table changes between 2^12 and
                                         2^13 groups. A request accepted after CONFIG_STATUS.pending
                                         reads zero joins the refetch and must get the RPN from the
                                         group of the new size.
``+test=mgmt``        every_slb_entry    All 32 entries of every thread are written upwards and then
                                         downwards, and each is looked up after the others were
                                         written. Every odd entry is then invalidated.
``+test=mgmt``        no_execute_misses  Eight fetches from a no-execute segment wait in the miss
                                         queue behind held reloads, and each gets the no-execute
                                         fault.
``+test=cases``       replay_under\_     A reload found by the secondary hash is snooped while the
                      snoop              replay of its request is in flight. The replay's R store
                                         must go to the secondary group. This runs on every engine
                                         and miss-queue entry that a reload can hold.
``+test=reset_hclk``  test_reset_hclk    ``rst_n`` ends while ``hresetn`` is held for 600 cycles.
                                         The unit must stay closed, because it cannot take its
                                         copy.
every run             scoreboard         Nothing is accepted or credited in the first 256 cycles
                                         after ``rst_n``, the time to clear the 256 words of each
                                         filter macro.
====================  =================  ==========================================================

The L2 agent can now hold back the beats of chosen groups. The scoreboard's check that a read
or store hits an expected group now keeps those groups in a table that grows with the seen
VPNs and configurations. The machine-check search goes only through reads that had a bad beat,
and the check that every R/C store is explained now indexes accesses by PTE. None of these
checks changed what it accepts. The group check and the store check were seen to fail on bad
input (a group that no request hashed to, and stores that no access explains). The
machine-check search keeps its condition. Without these changes the sweep of every TLB entry
would have added seven seconds to the reload run.

Survivors of run 010
--------------------

====  =======  ========================  ==================================================  ==============================
No.   Draw     Place                     Effect at the ports                                 Caught by
====  =======  ========================  ==================================================  ==============================
0     all      tlb.sv:90, set 83 way 1   updates of the set's other ways land in way 1 and   reload, every_tlb_entry
                                         its own are lost, so a store sends no C store
7     all      reload_engine.sv:231,     the first read after a table change uses the index  reload, reload_across_resize
               engine 0                  of the old size
9     all      unit_control.sv:62        the unit opens when the copy arrives, 18 cycles     every run, scoreboard
                                         after ``rst_n``, before the filter is clear
14    all      clock_gate.sv SE, thread  the ESID of entry 25 takes every management word    mgmt, every_slb_entry
               1 entry 25
19    all      tlb.sv:215, sets x D way  way 1 of those sets never hits                      reload, every_tlb_entry
               1
20    all      tlb.sv:73, set 79 way 3   a walk sets the valid bit instead of clearing it    reload, every_tlb_entry
21    all      reload_ctrl.sv:420,       engine 1 refetches while entry 2's replay is in     cases, replay_under_snoop
               engine 1 entry 2          flight, and that replay's R store goes to the
                                         primary group
22    all      tlb.sv:90, set dc way 0   see below                                           not caught
24    all      tlb.sv:217, sets x C      a store three slots behind another takes its C      reload, every_tlb_entry
25    all      tlb.sv:69, set 14 way 1   see below                                           not caught
26    all      tlb.sv:86, set d6 way 2   a fill keeps the R and C of the page it replaced    reload, every_tlb_entry
27    all      reload_ctrl.sv:330,       see below                                           not caught
               entry 0
28    all      tlb.sv:69, set 42 way 2   that way never turns valid                          reload, every_tlb_entry
90    control  tlb.sv:90, set b6 way 0   R and C of that way are never updated               reload, every_tlb_entry
93    control  reload_ctrl.sv:394,       entry 4's N bit follows whatever leaves the         mgmt, no_execute_misses
               entry 4                   pipeline
97    control  inval_engine.sv:227       see below                                           not caught
98    control  slb_thread.sv:95, thread  entry 18 takes the ESID of every write of its       mgmt, every_slb_entry
               1 entry 18                thread
99    control  tlb.sv:104, set 8d        the pointer follows unrelated victims               reload, every_tlb_entry
100   control  tlb.sv:90, set ed way 2   as 22                                               not caught
101   control  tlb.sv:104, set d7        the pointer never moves                             reload, every_tlb_entry
106   control  cfg_cdc.sv:237            the unit opens without a copy, 261 cycles after     reset_hclk, test_reset_hclk
                                         ``rst_n`` while ``hresetn`` is low
108   control  tlb.sv:90, set 38 way 3   that way takes every other way's R and C            reload, every_tlb_entry
109   control  reload_engine.sv:273,     a replay's R goes to the way that the pipeline      reload, every_tlb_entry
               engine 1                  last chose
110   control  lookup_pipe.sv:549        none, see below                                     not caught
====  =======  ========================  ==================================================  ==============================

Lines from the mutant runs in ``build/mut_tests``::

  mutant 0 CAUGHT by test=reload: first store to each entry: 0 R/C stores to the PTE of page 809 (set 83), expected one
  mutant 7 CAUGHT by test=reload: wrong response {fault 0 wimg 1001 ra 7c2ac9d22b3d46} ... allowed: {fault 0 wimg 1001 ra 94acf41d140d46}
  mutant 21 CAUGHT by test=cases: R/C store sets R at 000dcd375af631, whose R was never clear
  mutant 106 CAUGHT by test=reset_hclk: unit ready 261 cycles after rst_n while hresetn was still low

The six that remain:

- 22 and 100 add the R and C of a replay to a way whose entry its engine has lost. That shows
  only when the engine's fill landed in that one way, was removed before the replay, and
  another page filled the same way before the replay answered. Setting that up for each of
  the 1,024 entries takes more than 100 cycles apiece.
- 25 leaves the victim's valid bit set when a fill starts. That shows only when a snoop then
  makes the fill give up its way, within a window of two cycles, and the way is that one
  entry. Covering every way takes a separately timed snoop for each of 1,024 fills.
- 27 offers entry 0 for a replay while its engine 1 is not ready yet. The offer is dropped,
  and later entries wait until engine 1 has its result. Nothing else waits on those replays,
  so only the time of the answers changes, and the interface note gives no bound for an
  answer after a miss.
- 97 raises the walk's clear strobe with no ways to clear. Nothing in the TLB or the engines
  changes, and the walk ends one cycle later. So the credit of a snoop that walks comes a
  cycle later, and the filter-bit clear is given up if a fill starts in that cycle, which
  costs one later walk. The interface note bounds only the credit of a snoop that finds no
  filter entry.
- 110 forces the R bit of the cycle-5 bypass, which differs only when the previous replay of
  the same engine updated C alone. That replay found R already set, either in the engine's
  own bit or through the bypass of an earlier update, and the engine takes every update into
  its bit at the next edge. So the engine's bit is already set when the forced term differs,
  and the outputs are the same in every reachable state.

RTL fault found on the way
--------------------------

Issued set by set, the sweep's first hit pass reported lost entries on the unchanged RTL, 40
of them before the bench's error limit. A fill whose victim row is
read in the cycle in which the previous fill of the same set sets its valid bit (grants five
cycles apart) does not see that way as valid. The way is not reserved either, since the
earlier fill has just left cycle 6 (``lookup_pipe.sv:403``, ``tlb.sv:110``). So the second
fill replaces the entry just installed while other ways of the set are still invalid. The
interface note's TLB section says that a fill replaces an invalid way if there is one. At the
ports this shows only as a later miss. A trace of the victim choice in a copy of the RTL::

  DBGFILL 3277.222 ns set 01 victim 0 free 1111 reserved 0000 row 0000 ptr 0 by_ptr 0
  DBGINSTALL 3280.554 ns set 01 way 0
  DBGFILL 3281.387 ns set 01 victim 0 free 1111 reserved 0000 row 0000 ptr 0 by_ptr 0

The fix would reserve the way for one more cycle, or bypass the install into the victim row.
The RTL is frozen, so this stands as a finding, and the sweep now issues pages in way order,
which keeps two fills of one set out of the pipeline together.

The RTL now keeps the way of a fill reserved for one more cycle after the fill sets its valid
bit, so the victim row read on that edge can no longer offer it (commit ``38f7b7a``). The
directed test ``fills_in_quick_succession`` in ``+test=reload`` covers the case from the
ports. One TLB invalidate all empties the TLB, and 31 cases then take a set each. In each case
four misses to the set are answered so that their last beats come 1 to 8 cycles apart, in
three ways: three beats of every read first and then the four last beats, whole reads one
after another, or requests spaced by the gap with L2 answering at once (4 to 8 cycles only).
The requests go in a random order, and the fills follow it or its reverse. A second pass over
the four pages must then hit with no L2 read. The slot arbiter never grants fills one or three
cycles apart, so last beats 1 and 3 cycles apart give fills 2 and 4 cycles apart. We did not
trace the grants in this run. The test was built in ``build/fill_tests/old`` with
``lookup_pipe.sv`` of commit ``796e3f3`` and in ``build/fill_tests/new`` with the fixed one::

  ERROR 36032.448 ns: fills of set a8 with last beats 5 cycles apart (style 0): page 2127 (set a8) was read from L2, its entry was lost

==========================  ====================  ===============================================
Victim choice               ``+test=reload``      Cases that lost entries
==========================  ====================  ===============================================
Commit ``796e3f3``          FAIL, 20 errors       the five at 5 cycles, 3 of 4 entries each
Fixed                       PASS, 49,016 cycles   none, and all eleven runs pass (9.2 s)
==========================  ====================  ===============================================

The sweep of every TLB entry still issues its pages in way order. The four-state bench, the
coverage and the mutation check were not run for this change.

Results
-------

``signoff run signoff/hron_mmu.toml -j 4 --only lock,design,bench,coverage,mutants --out
build/signoff/mut_tests`` ran on an export of commit ``e188964`` in 17 minutes::

  PASS  bench        15 of 15 items passed, 315 s
  PASS  coverage     3 of 3 items passed, 321 s
  FAIL  mutants      2 of 4 items passed, 1012 s
          fail pending/all: nothing fails under the pending row hron_mmu:mutants:all: remove the row
          fail pending/control: nothing fails under the pending row hron_mmu:mutants:control: remove the row

and in its ``report.json``::

  all      pass  90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
  control  pass  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

Both bars are met (``all``: 90%, 27 of 30 caught; ``control``: 85%, 17 of 20 caught, one more
proved equivalent). The check failed only on the two mutation rows that the pending list
still carried from run 010, and those rows have since been removed.

==============================  ===================  =====================
Figure                          Run 010 (full010)    This run (mut_tests)
==============================  ===================  =====================
Mutants, all draw               17 of 30, 56.7%      27 of 30, 90%
Mutants, control draw           9 of 20, 45%         17 of 20, 85%
Line coverage                   99.608%              99.609%
Branch coverage                 99.298%              99.13%
RTL simulation, eleven runs     4.5 s                11.5 s
Longest run                     28,033 cycles        43,624 cycles
                                (bist)               (reload)
Mutation check                  3,148 s              1,012 s
==============================  ===================  =====================

The control draw moved after the memory-test change to ``unit_control.sv`` (commit
``2aa20c7``). Its case-match mutant, caught in run 010, left the draw. The numbers after it
moved down by one, so survivor 110 of run 010 is 109 here. A second instance of the
miss-queue hand-off mutant came in as 110, and ``no_execute_misses`` catches it. The same
change adds the branch that is now uncovered (``unit_control.sv:119``), so branch coverage
fell. The simulation time was measured on a machine loaded with other jobs, and stays well
inside the 40 s of the bench.

Not run here: the four-state bench, the netlist simulations and the rest of the sign-off.
