Hron-MMU memory BIST
====================

Hron-MMU tests its 25 SRAM macros at four threads (17 of 256x64 and 8 of 32x46) with one
March C- controller, ``mbist_ctrl``, on ``clk``. Every macro sits in a wrapper
(``mem_256x64``, ``mem_32x46``) with its own collar, ``mbist_collar``. The controller drives
one narrow bus to all collars at once. Each collar registers that bus beside its macro,
widens the pattern to the word, puts it on the macro pins through its input mux, compares
the read data and keeps a sticky fail flag. Software starts the test and reads the result
over AHB-Lite.

The rules that a testbench checks are stated in the Hron-MMU interface, sections Registers
and Memory test. These notes explain how the test runs, what it costs and what we measured.

Registers
---------

All four registers are in the ``hclk`` domain and return to zero on ``hresetn``.

======  ===================  ====  ===================================================
Offset  Register             Type  Fields used by the test
======  ===================  ====  ===================================================
0x020   BIST_CONTROL         RW    ``[0]`` start, write 1 (reads 0); ``[1]`` check
0x024   BIST_STATUS          RO    ``[0]`` busy, ``[1]`` done, ``[2]`` fail
0x028   BIST_FAIL_LARGE      RO    ``[16:0]`` one flag per 256x64 macro
0x02C   BIST_FAIL_SMALL      RO    ``[7:0]`` one flag per 32x46 macro, two per thread
======  ===================  ====  ===================================================

Running a test
--------------

Software runs a test in these steps:

1. Write BIST_CONTROL with 0x1, or with 0x3 for a check run.
2. Poll BIST_STATUS until busy reads 1. The start crosses to ``clk`` and busy crosses back,
   which took 13 to 14 ``clk`` cycles in simulation. Until busy has been seen, done and fail
   may still hold the previous run's result.
3. Poll until busy reads 0 and done reads 1.
4. If fail reads 0, every macro passed. Otherwise read BIST_FAIL_LARGE and BIST_FAIL_SMALL.
5. Write BIST_CONTROL with 0 after a check run. The check bit keeps the value written.
   A write while busy reads 1 changes BIST_CONTROL but not the running test.
6. Write the SLB again. The test clears every SLB and TLB valid bit, so until then every
   request takes a segment fault.

Once the start has reached ``clk``, the unit stops accepting requests and management
operations, answers every request already accepted, completes every reload and waits for
the acknowledgement of every R/C store. It then clears the valid bits and starts the
controller. When the controller reports done, the unit clears the snoop filter with its
256-cycle sweep and only then raises ``req_ready`` and ``mgmt_ready`` again (interface,
section Memory test).

The march
---------

March C- applies ten operations to every word in six elements. Each operation takes one
``clk`` cycle, and all macros take the same operation in the same cycle.

=======  =========  ==========  ==========================================
Element  Order      Operations  Per 256-word pass
=======  =========  ==========  ==========================================
M0       up         w0          256 cycles
M1       up         r0, w1      512 cycles
M2       up         r1, w0      512 cycles
M3       down       r0, w1      512 cycles
M4       down       r1, w0      512 cycles
M5       up         r0          256 cycles
=======  =========  ==========  ==========================================

"0" is the background of the pass and "1" its complement. We run two passes: a solid
background (all zeros) and a checkerboard, in which the even bits of a word take bit 0 of
its address and the odd bits take the inverse. Both patterns are fixed by one value for the
even bits and one for the odd bits, so the bus carries only that pair (``bist_write_pair``,
``bist_expect_pair``) and each collar copies it across 64 or 46 bits.

An operation passes two registers on its way to the macro: the controller's bus register
and the collar's local register beside the macro. The compare strobe and the expected pair
follow one stage behind, so they reach the collar together with the read data, in the cycle
after the macro's read edge. A mismatch sets the collar's fail
flag, which only the next start clears. After the last operation the controller waits five
cycles for the last compare, takes the 25 flags, drops busy, sets done and returns every
collar to its functional port.

All 25 macros run in parallel. The 32x46 macros take part at addresses 0 to 31 only. At
higher addresses their collar holds the chip enable low and ignores the compare strobe, so
each of them sees a complete March C- on its 32 words, with idle cycles between elements.
Note that every 256x64 macro is enabled in every cycle of the march, which no functional
workload does.

Run time
~~~~~~~~

==================================================  ==============
Part                                                ``clk`` cycles
==================================================  ==============
Operations, 2 passes x (256 + 4 x 512 + 256)        5,120
Drain of the last read through the collars          5
Controller busy, start to done                      5,125
==================================================  ==============

The testbench measures from the AHB write of the start to the BIST_STATUS read that shows
done. That figure adds the start crossing, the drain of the traffic in flight, the clearing
cycle, the done crossing and the polling, in which one read takes two ``hclk`` cycles (three
``clk`` cycles).

=================================================  ===========  ==========================
Run (``+test=bist``)                               Cycles       Source
=================================================  ===========  ==========================
RTL, Verilator                                     5,141        sign-off of run 010, bench
Synthesized netlist of run 010, four start states  5,145        sign-off gate simulation
Routed netlist of run 010, four start states       5,145        sign-off gate simulation
=================================================  ===========  ==========================

All three pass, well within the requirements' 20,000 cycles. The netlist figures come from
sign-off's own gate-level simulation of the bench, not from a run of ours. The difference of
four cycles is the phase of the crossings and of the polling against ``clk``, since the
march itself is fixed by the controller's counters. In the directed run described below,
starts at different times gave 5,141 to 5,145 cycles on the RTL alone.

Fail flags
----------

A set flag names the failing macro. The controller records no address, bit or element, so
diagnosis below the macro needs a test of that macro on its own. The fail flops are scan
flops, so a scan unload also reads them.

=====================  ======  =================================  ========================
Register               Bit     Macro instance                     Contents
=====================  ======  =================================  ========================
BIST_FAIL_LARGE        0-3     ``u_tlb.g_way[w].u_tag``           TLB tags of ways 0 to 3
BIST_FAIL_LARGE        4-7     ``u_tlb.g_way[w].u_data``          TLB data of ways 0 to 3
BIST_FAIL_LARGE        8-15    ``u_snoop.g_macro[k].u_filter``    filter macros 0 to 7
BIST_FAIL_LARGE        16      ``u_inval.u_group_tags``           group tags
BIST_FAIL_SMALL        2t      ``g_thread[t].u_slb.u_vsid_ram``   VSIDs of thread t
BIST_FAIL_SMALL        2t + 1  ``g_thread[t].u_slb.u_flags_ram``  flags of thread t
=====================  ======  =================================  ========================

The check bit inverts the expected data of element M5 in both passes, so every macro must
fail: BIST_FAIL_LARGE reads 0x1FFFF and BIST_FAIL_SMALL 0xFF. This shows that each flag can
be set and reaches its register. The bench runs it on the RTL and on both netlists.

Traffic, resets and a second start
----------------------------------

=======================  ==================================================================
Event during a march     What happens
=======================  ==================================================================
Requests                 Those accepted before the start are answered before the march.
                         Later ones wait with ``req_ready`` low until the sweep after the
                         march ends, and then take a segment fault until the SLB is written.
Management operations    Held with ``mgmt_ready`` low in the same way.
Reloads and R/C stores   Completed during the drain, with every acknowledgement awaited.
Snoops                   Probed as usual during the drain. From the clearing to the end of
                         the march they are credited with no probe, because the TLB is
                         empty afterwards. During the sweep a probe waits for it.
``hresetn``              The registers return to zero and BIST_STATUS reads 0 while the
                         ``hclk`` side is in reset. The march runs on, and at its end done,
                         fail and both fail registers show its result as usual.
``rst_n``                The controller and the collars' flags are reset, so the march is
                         abandoned. BIST_STATUS reads busy 0 and done 0, and both fail
                         registers read 0. The unit goes through its start-up, and a new
                         start then runs normally.
A second start           Ignored while busy reads 1, and its check bit does not reach the
                         running march. That march ends at its normal time and no second
                         march follows.
A start after done       Kept while the sweep after the march runs, see below.
=======================  ==================================================================

The bench covers each of these events in ``+test=bist``. Its first part, ``test_bist``, runs a
march with requests, management operations and snoops offered during it, a march started in
mid-workload, the check run and a run that follows it. Its last step,
``bist_restarts_and_resets``, runs the following cases:

- ``bist_start_after_done`` starts a march from idle, writes a check run as soon as done is
  read and a plain run 40 cycles after the next done (see below).
- ``bist_second_start_ignored`` writes a check run right after busy is seen and again 2,000
  cycles later. The march must end within 16 cycles of a march from idle with no flag set,
  BIST_STATUS must read done alone for the next 400 cycles, and ``req_ready`` must rise in
  that time.
- ``bist_under_hclk_reset`` holds ``hresetn`` low for six ``hclk`` cycles 2,000 cycles into a
  check run and reads TABLE_BASE_LO in the first cycle after it. The registers must read
  their reset values, ``req_ready`` must rise within 16 cycles of its time in the march
  above, and lookups must then use the table copied before the reset.
- ``bist_under_clk_reset`` holds ``rst_n`` low for six cycles in element M5 of the first pass
  of a check run, and offers two requests in the first cycle after it. ``req_ready`` must
  rise within 400 cycles and take the first of them, the registers must keep their values,
  and the next start must end within 16 cycles of a march from idle with no flag set.
- ``bist_start_after_hclk_reset`` holds ``hresetn`` low for six ``hclk`` edges and writes a
  start with its address phase in ``hclk`` cycle 1 to 12 after the rise. Busy must be seen
  within 400 cycles, and a whole march must end with no flag set.
- ``bist_start_under_clk_reset`` writes a start 8 cycles into ``rst_n`` alone and lets
  ``rst_n`` rise 4, 8, 12, 30 or 200 cycles after the write. Busy must be seen within 1,000
  cycles of the rise, and a whole march must run. A start that the ``clk`` side took before
  ``rst_n`` fell must stay abandoned, with busy 0 after the start-up.

Apart from busy in the last two cases, the bench reads no BIST_STATUS or fail register after
either reset until the next start.
The register values given for the resets in the table above, which the interface states in
section Memory test, come from an earlier one-off directed run of the RTL, outside the
bench. In that run, with ``hresetn`` low 2,000 cycles into a march, done showed 5,154 cycles
after the start with no flag set, and after ``rst_n`` at the same point of a check run, busy,
done and both fail registers read 0.

The figures below are from the RTL bench under Verilator. The netlists have not yet been
run with these cases.

=========================================================  ==============
Case                                                       ``clk`` cycles
=========================================================  ==============
March from idle, start to done                             5,141
Start written when done is read, start to done             5,384
Start written 40 cycles after done, start to done          5,335
Second start during the march, start to done               5,143
Same march, start to ``req_ready``                         5,393
``hresetn`` in mid-march, start to ``req_ready``           5,393
``rst_n`` in mid-march, end of ``rst_n`` to ``req_ready``  265
Start after that ``rst_n``, start to done                  5,141
=========================================================  ==============

A start right after done
~~~~~~~~~~~~~~~~~~~~~~~~

Done and busy 0 are reported when the march ends, while the unit still sweeps the snoop
filter for 256 cycles. A start that reaches ``clk`` during that sweep is kept by the unit
control. Busy reads 1 once the start has crossed, and by then done, fail and both fail
registers are clear. The next march begins when the sweep ends, so ``req_ready`` stays low
until that march and its own sweep are over. A start written at done therefore ends later
than a march from idle by the rest of the sweep (243 cycles in the table above).

An earlier unit control took a start only when it was idle and dropped a start that arrived
during the sweep. Busy never rose and done kept the previous result, for starts written up
to 240 ``clk`` cycles after done was read. Our bench started no test that soon and passed.
``bist_start_after_done`` now covers that window. On the earlier unit control it fails: busy
is not seen within 20,000 cycles of the start written at done, and a request offered after
that start is accepted once the sweep ends.

Timing
------

Sign-off times the ``bist`` mode at every corner with the collar select held at 1 by case
analysis (plan, section Clocks, resets and modes). On the routed layout of run 010 at SS,
the collars' own paths into the macros have at least 241.8 ps of slack and the compare
into the fail flags at least 53.4 ps. On the functional side the collar adds one or two
gates in front of each macro pin and no cell between the read data and the TLB way
compare. The figures are in the run record *Collar cost on the functional SRAM paths*, and,
like every path that touches a macro, they rest on the typical-only SRAM views and are
estimates.
