Run 040: repaired levels laid out anew and signed off
=====================================================

The repaired RTL of each level (``eco/05_repair_rtl.patch``, with its tests in
``eco/06_repair_bench.patch``) was laid out again under the level names of the failed ECO of
record 039, on the plan of the release that it replaces. ``hron_mmu8_eco2`` takes the settings
of release 1.3 as they are. ``hron_mmu_eco1`` takes release 1.0's outline and macros, and its
floorplan places every signal pin at release 1.0's position, layer and size, read from the
release's routed DEF (``floorplan: 922 pins from build/hron_mmu/final.def``), since release 1.0
left its pins to the placer. Both were built by make in the project's build folder, the
releases from a clean checkout of 27d10d9 and the repaired levels from 82bc5f1; CI rebuilt
all four byte for byte from a clean clone of 82bc5f1 (record 041).

Flow
----

=====================  ==========  ==========  ==========  ==========  ==============
Level                  place       cts         route       final       cells, area
=====================  ==========  ==========  ==========  ==========  ==============
``hron_mmu8_eco2``     +7.7 ps     +11.4 ps    +22.8 ps    +22.8 ps    90,092, 28,278
``hron_mmu_eco1``      +18.0 ps    +10.3 ps    +72.8 ps    +72.8 ps    75,086, 24,456
=====================  ==========  ==========  ==========  ==========  ==============

Setup is the flow's own figure at SS; area is the flow's, macros included. Hold after the
final stage was +10.5 ps and +11.4 ps, with no router violation on either.

Sign-off
--------

``make signoff-hron_mmu_eco1`` (commit 82bc5f1) gave ``SIGNOFF PASS hron_mmu_eco1: 30
passed; not applicable: antenna, rebuilt, levels, record``, and its own checks passed: the
four-state check and its bad case, the scan flush of 16 chains and the floorplan check with
their bad cases, equivalence and the pin comparison (``pin_table: PASS, all 924 pins equal
those of build/hron_mmu/final.def``, and the moved pin seen). ``make signoff-hron_mmu8_eco2`` (same commit) gave ``SIGNOFF PASS
hron_mmu8_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record``, and its own
checks passed in the same way, with the hold-buffer census (``pin_table: PASS, all 924 pins
equal those of build/hron_mmu8_layout2/final.def``). Its ten faults were all caught: the five
of CONTROL by the ``control`` run, as in release 1.3, and the five of the repair.

All five faults of the repair were caught at both levels, each by the test of its case::

  faults repair_store_table_undone pass caught by bench:run/test=cases: BENCH FAIL, after:
    ERROR 22267.123 ns: rc_store_across_table_change, reload released -17 cycles from the TAB...
  faults repair_install_undone pass caught by bench:run/test=cases ... wrong response
    {fault 0 wimg 0010 ra 4d08a8156a58ea} for tag 138
  faults repair_stale_undone pass caught by bench:run/test=cases ... wrong response
    {fault 2 wimg 0000 ra 00000000000000} for tag 201
  faults repair_settle_start_undone pass caught by bench:run/test=bist ...
    bist_start_after_hclk_reset, address phase in hclk cycle 1 after hresetn
  faults repair_reset_start_undone pass caught by bench:run/test=bist ...
    bist_start_under_clk_reset, rst_n rising 4 cycles after the write

======================================  ==============  ==================  ==============  ==================
Figure                                  release 1.0     ``hron_mmu_eco1``   release 1.3     ``hron_mmu8_eco2``
======================================  ==============  ==================  ==============  ==================
Setup at SS, func and bist              +68.9 ps        +81.0 ps            +43.1 ps        +35.8 ps
Hold at FF                              +12.2 ps        +11.2 ps            +8.3 ps         +10.4 ps
Port skew                               6.7 ps          14.8 ps             15.9 ps         14.0 ps
Placed cells                            73,926          75,061              89,902          90,059
Cell area                               11,891.7 um2    11,973.3 um2        15,248.6 um2    15,250.4 um2
Power, TT, workload                     122.8 mW        123.0 mW            154.1 mW        153.7 mW
Static drop, VDD / VSS                  1.36 / 1.58%    1.35 / 1.57%        2.00 / 1.55%    1.48 / 1.55%
SLVT                                    3.1%            2.6%                2.2%            3.3%
Hold buffers (census)                   5,295           5,657               2,154           2,388
Coverage, lines / branches              99.6 / 99.3%    99.6 / 99.3%        99.6 / 99.3%    99.6 / 99.3%
Mutants, all / control                  27/30, 17/20    27/30, 17/20        27/30, 17/20    27/30, 17/20
======================================  ==============  ==================  ==============  ==================

The release columns are those of records 021 and 036. The hold buffers come from ``make
hold-census`` on each final netlist; ``hron_mmu8_eco2`` has 107 on scan links (75 between
flops, 32 at scan ports and the lockup latch) where release 1.3 has 26, and stays under the
targets of 3,500 and 1,000. Port skew of ``hron_mmu_eco1`` rose from 6.7 to 14.8 ps, under
the limit of 41.65 ps. Its scan chains hold 1,018 or 1,019 flops, and those of ``hron_mmu8_eco2`` 1,382 or 1,383.

Views
-----

``make views`` and ``make views-check`` on both layouts: every corner read back with no fault,
and the LEF's 924 pins found in the GDS with shape and label. The typical views give a
``clk`` tree path at the first slew of 286.2, 217.3 and 179.6 ps at slow, typical and fast for
``hron_mmu8_eco2``, and 295.5, 218.0 and 174.7 ps for ``hron_mmu_eco1``.

Not run
-------

``make signoff`` as one command in a clean checkout: the releases' databases came from a clean
checkout of 27d10d9 and the repaired ones from 82bc5f1, built in the same folder, and CI's
clean rebuild gave the same DEFs. The releases 1.0 and 1.3 were not signed off again in this
run; their sign-off stands in records 021 and 036.
