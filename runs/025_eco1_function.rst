Run 025: function of ECO 1, and its steps in CI
===============================================

The model and bench patches (``eco/02_control_model.patch``, ``eco/03_control_bench.patch``)
were written from the changed interface specification, apart from the RTL patch. The model holds CONTROL, copies inhibit with the other four values and sets I in
every response without a fault while its ``clk`` copy is 1. The bench's new ``control`` run
checks the reset value and read-back, pending after a CONTROL write, inhibit on hits, after
reloads and in real mode (``0110``), faults with WIMG ``0000``, the PTE's own WIMG once
inhibit is cleared with no L2 read (so the copy invalidated nothing), eight copies during a
stream of hits, ``hresetn`` alone and ``rst_n`` alone in mid-traffic, an access in the first
cycle after each, and a workload phase with inhibit set. Besides the scoreboard, each
response's WIMG is compared with the page's own PTE.

The control run failed on two broken copies of the patched RTL, which were not kept: with
inhibit forced to 0 in the pipeline (5,735 wrong responses, the first ``wrong response
{fault 0 wimg 0001 ...}; allowed: {fault 0 wimg 0101 ...}``), and with CONTROL writes that
start no copy (``CONFIG_STATUS.pending not set right after a CONTROL write``).

The function checks of the ECO configuration (``signoff run signoff/hron_mmu8_eco1.toml -j 8
--only lock,design,bench,coverage,mutants``, commit 751c2e7's patches, folder
``build/signoff/eco1-function``) passed every item but the pending rows, which were removed::

  PASS  bench        16 of 16 items passed, 114 s
  figures: bench_lookup_rate_pct=100 bench_snoop_rate_pct=100 bench_hit_latency_cycles=7
    bench_cycles=5755 bench_bist_cycles=5141 bench_inhibit_lookup_rate_pct=100
    bench_inhibit_snoop_rate_pct=100 bench_inhibit_hit_latency_cycles=7

==========================  ===============  ===============
Figure                      Release 1.1      ECO 1
==========================  ===============  ===============
Bench runs                  11, all pass     12, all pass
Lookup and snoop rate       100%, 100%       100%, 100%, and with inhibit set
Hit latency                 7 cycles         7 cycles, and with inhibit set
Lines, branches             99.6%, 99.3%     99.6%, 99.3%
Mutants, all                27 of 30         27 of 30 (90%)
Mutants, control            17 of 20         17 of 20 (85%)
==========================  ===============  ===============

The six survivors are the RTL sites of runs 016 and 018 (``tlb.sv`` R/C update and victim
clear, ``reload_ctrl.sv`` result ready, ``inval_engine.sv`` walk clear, ``lookup_pipe.sv``
replay referenced), with the reasons given there; the draw numbers moved by one, since the
patched RTL has more sites. No mutant of this draw lies in the new CONTROL logic, so the
mutants say nothing about the new test; the two broken copies above stand for it.

Four-state runs of the patched copy first compiled the frozen bench files, because the
four-state simulator looks for included files in its working folder first. Runs now start
from the copy's own root; the ``control`` run then passed in four states (13,084 cycles, the
same figures).

The ECO's CI steps were timed on the machine while the whole sign-off of a clean clone ran
beside them: the function step (``make eco-source`` and lock, design and bench) took 71 s,
and ``make ci-eco1`` (patched synthesis, ECO stage, router checks, early sign-off, scan
flush, floorplan check, pin comparison and equivalence) took 393 s. Its ECO'd DEF was
identical to that of record 024.

Not tested: a CONTROL write while ``rst_n`` is low, a CONTROL write of the value already held,
and R/C stores compared with inhibit on and off other than by the scoreboard's general
checks. The bench's treatment of ``hresetn`` during an AHB data phase rests on its own
reading, since the specification asks for an idle bus during ``hresetn`` but does not say
whether a transfer whose data phase ends after it counts.
