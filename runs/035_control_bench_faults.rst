Run 035: CONTROL bench, pending after the start-up copy, and kept faults
========================================================================

Records 025 and 029 listed four weaknesses of the ECO bench: the broken copies of the patched
RTL on which the ``control`` run failed were not kept, the interface specification did not
say whether the copy that follows the end of ``rst_n`` sets CONFIG_STATUS.pending, the
``control`` run used one seed, and no case had a copy still crossing when ``rst_n`` rose.

Pending after the start-up copy
-------------------------------

``cfg_cdc`` sets pending only on a register write. While ``rst_n`` is low, and until the
``clk`` side first takes a copy after it, the ``clk`` side keeps asking for copies; these
copies never set pending, and they clear it. The interface specification (Configuration
registers, Resets) now says so: with no write outstanding, pending reads 0 during ``rst_n`` and
through the start-up, and a write still crossing when ``rst_n`` rises reaches the ``clk`` side
before ``req_ready`` rises.

Bench patch
-----------

``eco/04_control_bench.patch`` applies after the three patches of release 1.2 and changes
only ``tb/hron_mmu_control_cases.svh``. The ``control`` run now also:

- reads CONFIG_STATUS back to back through a pulse of ``rst_n`` and its start-up copy, with
  inhibit set, and fails on any read of pending as 1 (9 reads during ``rst_n``, 64 after),
  then writes CONTROL and requires pending to read 1;
- writes CONTROL with a new value at each ``hclk`` offset from 6 edges before the end of
  ``rst_n`` to 6 after it, offers requests in the first cycle after the rise, and checks their
  I bit and CONTROL's value. At least one write must still be pending when ``rst_n`` rises
  (7, 6 and 5 of 7 were);
- runs that sweep three times, under the run's seed and two more seeds of the bench's
  generator. The sign-off configuration allows at most 12 bench runs, and the ECO bench has
  12, so the extra seeds run inside the one ``control`` run. The ``hclk`` phase is set by the
  run's own seed and does not change between the three sweeps.

The ``control`` run grew from 15,582 to 29,955 cycles (1.4 s in Verilator; 30,071 in four
states). All 12 runs passed in Verilator by sign-off (``signoff run
signoff/hron_mmu8_eco1.toml --only lock,design,bench,faults``, folder ``build/signoff/ctl-eco1``)
and in four states.

Faults
------

Five broken copies of the patched RTL are kept in ``tests/faults`` and are ``[[fault]]``
entries of ``signoff/hron_mmu8_eco1.toml`` and ``signoff/hron_mmu8_layout2.toml``. Each build
step makes the patched copy afresh and applies its patch to it. The same run gave::

  PASS  faults       5 of 5 items passed, 438 s

==================================  ===========  ==============================================================
Fault                               Unit         First error in the ``control`` run
==================================  ===========  ==============================================================
``inhibit_ignored``                 lookup_pipe  WIMG 0001 where 0101 was allowed
``control_write_no_copy``           ahb_regs     pending not set right after a CONTROL write
``startup_copy_without_inhibit``    cfg_cdc      first requests after ``rst_n``: WIMG 0010, expected 0110
``startup_copy_sets_pending``       cfg_cdc      pending reads 1 during ``rst_n`` with no write (new case)
``write_lost_behind_startup_copy``  cfg_cdc      a CONTROL write 1 to 3 edges after the rise is lost (new case)
==================================  ===========  ==============================================================

Each fault also failed the ``control`` run in four states for seeds 1 to 3, run by hand.
The mutant draw still has no site in the CONTROL logic; the faults stand for it and now run
at every sign-off.
