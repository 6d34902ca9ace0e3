018 Testbench at eight threads
==============================

The eight-thread level ``hron_mmu8`` builds the release RTL with ``THREADS`` = 8. The testbench
and the reference model already took the thread count from the package, so all eleven runs
built and passed at eight threads unchanged, but several runs capped their threads. The
workload set up six threads, so threads 6 and 7 never looked up in the measured window, and
only threads 0 and 1 ever saw an SLB invalidate thread. The model needed no change: its SLB
holds eight threads at every level.

We kept the run list (the same eleven runs) and every four-thread run as it was, because the
sign-off of release 1.0 compares its bench figures with the recorded ones. New stimulus is
therefore either bounded by ``thread_count``, which returns the same value at four threads
with no extra random draw, or runs only above four threads.

Changes
-------

=====================  ==========================  ===================================================
Run                    Task                        What it adds at eight threads
=====================  ==========================  ===================================================
``+test=workload``     test_workload               Segments, pages and lookups of all eight threads
                                                   (two segments and eight pages each). The scoreboard
                                                   counts translated lookups by thread in the measured
                                                   window, and the test fails when a thread has none.
``+test=mgmt``         every_thread_invalidate     The SLB of each thread is invalidated in turn,
                                                   from 0 to 7, and every page is looked up after each
                                                   one. Above four threads only.
``+test=mgmt``         every_slb_field             Three passes over all 256 SLB entries: random
                                                   fields in 256 MB segments, their complement, then
                                                   1 TB segments. Each entry's page (PP 01) is stored
                                                   to in privileged and in problem state and fetched,
                                                   which reads back Ks, Kp and N. Above four threads
                                                   only.
``+test=reload``       every_tlb_entry             Two more rounds of four fills into each full TLB
                                                   set, each round in its own random order, after
                                                   which all four pages of each set must hit. Above
                                                   four threads only.
=====================  ==========================  ===================================================

The SLB writes and entry invalidations of threads 4 to 7 come from the workload set-up,
``every_slb_entry`` and ``every_slb_field``, and ``+test=random +seed=3`` draws more than four
threads. Every response is checked by the scoreboard against the model, so a thread
invalidation that reaches another thread or misses its own shows as a wrong response. We
checked that the new checks fail on bad input, in copies of the sources under
``build/bench8``. With the workload capped at six threads again, the window check fails::

  ERROR 4194.355 ns: no translated lookup of thread 6 in the measured window

With thread 5's invalidate decode cut in a copy of ``slb_thread.sv``, ``+test=mgmt`` fails::

  ERROR 13061.640 ns: wrong response {fault 0 wimg 0000 ra fdab66e2e44bae} for tag 57 thread 5
        ea fbe63104b26c9bae type 00000 accepted 13054.976 ns; allowed: {fault 1 wimg 0000 ra 00000000000000}

Four-thread runs
----------------

``signoff run signoff/hron_mmu.toml --only bench -v`` ran before the change
(``build/signoff/bench4-before``) and after the last commit (``build/signoff/bench4-after``).
All eleven run logs are the same line for line, apart from the simulator's wall-time lines at
the end. The figures are those of the release: lookup rate 100%, snoop rate 100%, hit latency
7 cycles, ``bench_cycles`` 4,396 (3,489 to 64,086 over the runs), memory test 5,141 cycles.

Survivors of the eight-thread draw
----------------------------------

The first function check of ``hron_mmu8``, on the bench with only the workload and thread
invalidation changes (commit ``f4985be``), caught 25 of 30 mutants and missed the bar of 85%::

  fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

Three of its survivors are new to the eight-thread draw:

====  =======  =========================================  ============================================
No.   Draw     Place                                      Caught by
====  =======  =========================================  ============================================
16    all      ``hron_mmu.sv:324``, Kp of thread 7 stuck  ``every_slb_field``: a problem-state store
               at 0 in the thread select                  to a PP 01 page under Kp = 1 must fault
31    all      ``slb_thread.sv:104``, ESID bit 12 of      ``every_slb_field``: the complement pass
               thread 4 entry 24 stuck at 0               writes every ESID bit at both values
98    control  ``tlb.sv:104``, set 8d, pointer            ``every_tlb_entry``, second random-order
               condition inverted                         round
====  =======  =========================================  ============================================

``every_slb_entry`` writes random ESIDs, so mutant 31 shows only while the entry holds a 1 in
bit 12. On the bench of ``f4985be`` the mutated netlist runs 61 cycles longer in
``+test=mgmt`` than the RTL (16,531 against 16,470), and the agents draw cycle by cycle, so its
later ESIDs differ from those of the RTL run. Mutant 98 makes the set's pointer follow the
victim of whatever was last in the pipeline. When the replacing fills go in way order, the
neighbouring sets' victims step through the four ways, and so does the mutated pointer. One
random order caught it on hand-applied copies of the RTL (sets 00, 57 and 8d) but not on the
mutated netlist with the run's seed: the check on commit ``0e339c2`` passed with 27 of 30 and
16 of 20, with 98 still a survivor. The second round caught it there, on a build of the
check's mutated netlist with the new bench::

  ERROR 50225.102 ns: four fills of each set in random order 1: page 4009 (set 8d) was read
        from L2, its entry was lost

The remaining survivors are the RTL sites of run 016 (22, 25 and 27 there, 97, 100 and 110 in
its control draw), with the reasons given there.

Results
-------

Each function check ran as ``signoff run signoff/NAME.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/NAME-function``.

=============================  ===============  ===============  ===============  ===============
Figure                         hron_mmu8,       hron_mmu8,       hron_mmu,        hron_mmu,
                               ``f4985be``      ``b2dd76d``      release 1.0      ``0e339c2``
=============================  ===============  ===============  ===============  ===============
Line coverage                  99.612%          99.612%          99.612%          99.612%
Branch coverage                99.309%          99.309%          99.136%          99.309%
Mutants, all draw              25 of 30, FAIL   27 of 30         27 of 30         27 of 30
Mutants, control draw          16 of 20         17 of 20         17 of 20         17 of 20
Lookup rate, workload          100%             100%             100%             100%
Snoop rate, workload           100%             100%             100%             100%
Hit latency                    7 cycles         7 cycles         7 cycles         7 cycles
``bench_cycles`` (workload)    5,755            5,755            4,396            4,396
Memory test                    5,141 cycles     5,141 cycles     5,141 cycles     5,141 cycles
RTL simulation, eleven runs    9.2 s            16.9 s           6.2 s            9.7 s
=============================  ===============  ===============  ===============  ===============

The release columns of ``hron_mmu`` are from record 017 and ``build/signoff/bench4-before``.
The branch coverage of ``hron_mmu`` reads 99.309% now against 99.136% in record 017, with the
same four-thread runs. We did not trace the difference. The longest run at eight threads is
now ``+test=reload`` with 68,285 cycles, against its watchdog of 100,000. The bench of
``b2dd76d`` differs from that of ``0e339c2`` only above four threads.

The simulation times were taken on a machine shared with other jobs, so they vary by half
between identical runs. All stay well inside the bench's 40 s. At eight threads the memory
test covers 33 macros and still takes 5,141 cycles, since the macros are tested in parallel.

The four-state simulator ran all eleven runs at both thread counts from the design files'
sources, with ``HRON_THREADS`` defined for eight, and every run passed. Its cycle counts
differ from the two-state ones for some runs at both levels (``+test=bist`` 71,472 against
64,086), also in runs whose stimulus this change left alone.

Open points
-----------

- The new tasks of ``+test=mgmt`` and ``+test=reload`` run only above four threads, so at the
  four-thread level threads 2 and 3 still get no SLB invalidate thread, and the per-field SLB
  sweep and the random-order fills do not run there.
- The random-order rounds catch a pointer mutant by chance, not by construction. One round
  missed set 8d. Another draw of that mutant may still need a third.
- Gate-level simulation, the layout checks and the rest of the sign-off were not run. The
  interface note needed no change.
