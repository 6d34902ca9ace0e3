Hron-MMU integration notes
==========================

These notes are for the core and chip integrators. The ports and registers are
specified in the Hron-MMU interface note, and the views are built by
``make views``.

Hand-off views
--------------

=====================  ===============================================
View                   Use
=====================  ===============================================
GDS                    layout of the block
LEF                    abstract with pin placement, M1 to M7 signals
Liberty                timing model for the slow, typical and fast corners
Netlist                routed, scan-stitched netlist
SPEF                   extracted parasitics for each corner
SDC                    constraints for the ``func``, ``shift`` and ``bist`` modes
Scan description       16 chains, their ports, lengths and inversions
BIST description       registers, run time and fail-flag order
=====================  ===============================================

East partners and ``rst_n``
---------------------------

The interface logic of the east partners (L2 reload, R/C stores and the snoop
sender) must share ``rst_n`` with the unit. During ``rst_n`` the snoop sender's
credit count goes to zero, and L2 drops the unit's outstanding reads and R/C
acknowledgements. When the reset ends, the unit returns its 8 credits, one
pulse per cycle. A partner that kept its state across ``rst_n`` alone would
overflow its credit count and deliver read beats and acknowledgements to
engines and stores that no longer expect them.

L2 rules
--------

- L2 returns exactly four beats for each PTEG read, in any order, and may
  interleave engines.
- L2 acknowledges an R/C store once the store is ordered. It must never wait
  for a snoop to be sent or credited before it does so. The unit holds some
  snoop credits until its R/C stores to the same PTEG are acknowledged, so two
  units that each waited for the other would hang.
- A snoop is sent for every ordered write to a line of the page table, also to
  the unit whose R/C store made it (with ``snp_own`` set), or not to that unit
  at all. The sender records every ordered write whatever its credits, and may
  merge a write into a snoop of the same line that it has not sent yet.
- ``rc_ready`` never depends on snoop credits.

Software rules
--------------

- The table base must be aligned to the table size.
- A valid PTE is changed by clearing V, waiting until the write is complete,
  and then writing the new contents. A write to the page table is complete for
  its writer when every unit has returned the credit of its snoop. An R/C
  store that was ordered before the clear can still set R or C in the cleared
  entry, which software must allow for, as on other machines with hardware R/C
  updates.
- SLB and TLB contents are lost across a memory BIST run. Software rewrites the
  SLB afterwards.
- A request is translated with new configuration values once CONFIG_STATUS
  reads zero after the write.

Clocks and test
---------------

``clk`` and ``hclk`` are asynchronous and need no relation at the chip level.
In the ``shift`` mode both clock ports are driven at 10 ns from the tester, in
phase, with ``test_mode`` and ``scan_en`` high. The ``hclk`` flops head their
chains and a lockup latch follows them.
