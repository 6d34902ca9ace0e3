Run 044: levels of release 1.5 signed off
=========================================

The snoop repair laid out anew (record 043) was signed off at both levels on the layouts that
make built in the project's build folder from commit fbdb15a, with the bench of commit
567ade1, which adds ``eco/08_snoop_bench.patch`` and changes no layout input. CI rebuilt both
layouts byte for byte from a clean clone (record 045).

Sign-off
--------

``make signoff-hron_mmu8_eco3`` (70 minutes on six jobs, beside CI) gave ``SIGNOFF PASS
hron_mmu8_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record``, and
``make signoff-hron_mmu_eco2`` (34 minutes on eight jobs) gave ``SIGNOFF PASS hron_mmu_eco2:
30 passed; not applicable: antenna, rebuilt, levels, record``. Their own checks passed: the
four-state check and its bad case, the scan flush of 16 chains, the floorplan check and its
bad cases, equivalence with the patched RTL (``eqcheck: PASS``), the hold-buffer census at
eight threads and ``pin_table: PASS, all 924 pins equal those of`` release 1.4's DEF, with the
moved pin seen. The frozen check held ports, pins, pin order, outline and the M8 and M9
wiring against release 1.4 at both levels.

Every fault was caught, 11 at eight threads and 6 at four, the new one by the bench test of
its case at both::

  faults snoop_outside_undone pass caught by bench:run/test=cases: BENCH FAIL, after:
    ERROR 61339.405 ns: outside_snoop_store_held: snoop of line 000000002015b outside the
    table credited 2 cycles after it, while the R store to 000000002015b1 is held by
    rc_ready low; expected the credit only after the store's acknowledgement

=======================================  ==================  ==================  ==================  ==================
Figure                                   ``hron_mmu_eco1``   ``hron_mmu_eco2``   ``hron_mmu8_eco2``  ``hron_mmu8_eco3``
=======================================  ==================  ==================  ==================  ==================
Setup at SS, func and bist               +81.0 ps            +56.7 ps            +35.8 ps            +71.9 ps
Hold at FF, every mode                   +11.2 ps            +12.3 ps            +10.4 ps            +8.5 ps
Port skew                                14.8 ps             10.2 ps             14.0 ps             13.1 ps
Power on the workload, TT                123.0 mW            123.2 mW            153.7 mW            153.9 mW
Static drop, VDD and VSS                 1.35%, 1.57%        1.35%, 1.58%        1.48%, 1.55%        1.48%, 1.55%
``clk`` tree arrival at SS               267.5 ps            266.4 ps            279.7 ps            274.0 ps
Placed cells                             75,061              76,683              90,059              89,168
Cell area                                11,973.3 um2        12,063.5 um2        15,250.4 um2        15,263.0 um2
Hold buffers (census)                    5,657               5,967               2,388               1,842
SLVT cells                               2.6%                3.2%                3.3%                3.5%
=======================================  ==================  ==================  ==================  ==================

The columns of release 1.4 are those of record 040. Coverage stays at 99.6% of lines and
99.3% of branches, and 27 of 30 mutants and 17 of 20 in control logic are caught at both
levels, as at release 1.4. The worst setup path at eight threads runs from ``req_ea[53]`` to
``u_pipe.slb_lookup_ea[1033]``, and the worst hold path at FF is the scan link from
``u_reload.l2_req_addr[36]`` to ``u_rc_queue.pteg[175]``, both outside the snoop filter.
The power goals (2% over release 1.4) were met at 153.9 of 156.8 mW and
123.2 of 125.5 mW.

The hand-off views of both levels were rebuilt (``make views``) and read back by ``make
views-check`` with no fault at every corner, with 924 pins of the DEF found in the GDS with
shape and label.

Bench time
----------

The two new cases make the ``cases`` run 75,404 cycles (73,315 before). Measured in Verilator
outside sign-off at eight threads, the twelve runs took 23.3 and 24.0 s, against 20.3 and
21.4 s for release 1.4's bench on the same builds; at four threads 11.1 and 14.5 s.

Not run
-------

``make signoff`` was not run as one command in a clean checkout for this release; its layouts
were built step by step in the build folder and rebuilt by CI. Releases 1.0 to 1.4, on which
these levels rest, were not signed off again. The fix of design review row S1 has no bench
test.
