012 Hand-off views of run 010 and their read-back
================================================

We built the hand-off views from the saved layout of run 010 and read each of them back with
tools other than the one that wrote them::

  make -o build/run010/final.gds -o build/run010/final.odb views FLOW_OUT=build/run010 TOOL_THREADS=2
  make views-check FLOW_OUT=build/run010 TOOL_THREADS=2
  make views-check-bad FLOW_OUT=build/run010 TOOL_THREADS=2

``make -n`` showed first that none of run 010's stages would run again. The views took 2 min
54 s (three corner sessions and one for the constraints), the read-back 3 min 20 s and the bad
case 3 min 11 s. The views are in ``build/run010/views`` with their notes (``notes.rst``), and
the read-back logs in ``build/views_check`` and ``build/views_check_bad``.

What was wrong with the views
-----------------------------

The views as the rule then made them had four faults, which came out while the read-back was
written.

- The SDC of the views was a copy of ``constraints/``, whose port budgets source the sign-off
  command's helper from its install path. It can't be read on another machine.
- An SDC written by the timer instead named the slow corner's library on each of its 615
  driving cells, so a session at another corner stopped at the first one::

    [ERROR STA-0115] library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

- The abstract blocked M9 over the whole die, and with it the 45 VDD and VSS straps that the
  parent joins there. OpenROAD's own abstract of the same DEF does the same. A parent grid
  would stop its straps at the block's edge.
- The three timing models all gave 0.70 V and 25 C as their nominal corner, although their
  delays were those of SS, TT and FF (the clock tree path at the first slew is 319.4, 235.2
  and 189.1 ps).

Fixes
-----

- A session of its own reads the three modes on the final layout with the SPEF of each corner
  and writes each mode's SDC from the timer. The budgets stand as numbers against a
  register's clock pin (``-reference_pin``), and the library name is left out of the driving
  cells. ``constraints/`` is unchanged.
- The abstract keeps its obstructions on M1 to M8 and the implant layers, and drops the one on
  the layer of the supply pins. The read-back checks that M9 holds no metal outside the pins.
- Each model takes the nominal voltage and temperature of the kit's libraries at its corner.
- The extraction names its rules file, as OpenROAD needs it, and the views' logs go to
  ``views/logs`` rather than the layout folder.

=============================  ==============================  ==============================
View                           Before                          After
=============================  ==============================  ==============================
SDC                            copy of ``constraints/``,       written by the timer, 0
                               sources ``/opt/signoff``        unmatched objects at SS, TT, FF
Abstract, M9                   obstruction over the die and    no obstruction, straps only
                               the 45 supply straps
``hron_mmu_slow.lib``          0.70 V, 25 C                    0.63 V, 100 C
``hron_mmu_fast.lib``          0.70 V, 25 C                    0.77 V, 0 C
=============================  ==============================  ==============================

Read-back
---------

OpenROAD reads the final netlist with the kit's libraries of each corner (396,795 instances,
922 ports), then that corner's model, the three SDCs and the SPEF. At typical it also reads the
abstract. KLayout opens the GDS and compares it with the abstract and the final DEF.

==================  =========================================================================
View                Result at each corner
==================  =========================================================================
Liberty             922 pins, all ports of the netlist with their directions; 521 setup, 519
                    hold and 614 clock-to-output arc sets; clock tree path falls from slow
                    to fast
SDC func            2 clocks, 1,218 input-delay and 614 output-delay lines, 3 case values, 0
                    unmatched objects
SDC shift           the same delays, 2 case values, 0 unmatched objects
SDC bist            the same delays, 3 case values, 0 unmatched objects
SPEF                79,126 nets; 142 drivers unannotated, each alone on its net
LEF                 240.948 by 151.470 um, 922 signal pins, VDD and VSS on M9, obstructions
                    on M1 to M8
GDS                 924 of 924 pins with the DEF's shape, layer and label; outline equal to
                    the die
==================  =========================================================================

The 92 pins without arcs are ``test_mode`` and ``scan_en``, which the functional mode holds at
0, and the 90 reserved input bits that the logic never reads (44 of ``l2_rsp_data``, 36 of
``mgmt_data``, 7 of ``snp_addr``, 2 of ``ahb_haddr`` and 1 of ``ahb_htrans``). The 142 unannotated drivers are
unused outputs of full adders (``CON``), whose nets have no other pin and no wire. No path of the
functional mode runs from an input to a macro or from a macro to an output, so no arc of the
models passes through one of the 25 macros.

::

  views_check: typical clk tree path at the first slew, slow typical fast: 319.41 235.2 189.08 ps
  views_check: typical SPEF, 79126 nets, 142 drivers unannotated of which 142 drive no load, 0 in part
  view_pins: DEF 924 pins, GDS 924 of the LEF's 924 pins found with shape and label
  view_pins: PASS, 0 faults

Bad case
--------

``make views-check-bad`` reads the good views with four replaced: the abstract
``tests/cases/views_bad.lef``, the functional SDC ``tests/cases/views_bad_func.sdc``, the
typical SPEF ``tests/cases/views_bad.spef`` and, as the slow model, the fast one. Every corner
and the pin comparison fail (7, 9 and 4 faults at slow, typical and fast, 19 in the pins), and
each of the 15 expected messages is found::

  views_check: FAULT slow: Liberty: the file holds library hron_mmu_fast, not hron_mmu_slow
  views_check: FAULT slow: Liberty: nom_voltage is 0.77, the kit's SS libraries have 0.63
  views_check: FAULT typical: Liberty: clk tree paths 189.08 235.2 189.08 ps do not fall from slow to fast
  views_check: FAULT typical: SDC func: sources a file: source /opt/signoff/sdc.tcl
  views_check: FAULT typical: SDC func: unmatched object: [WARNING STA-0366] port 'req_vaild' not found.
  views_check: FAULT typical: SPEF: 79035 drivers with loads have no parasitics, first ahb_haddr[10]
  views_check: FAULT typical: LEF: 3 signal pins, the netlist has 922 ports; 919 missing, first ahb_hready
  view_pins: FAULT pin req_valid has moved: (0, 28416, 84, 28440) in the LEF, (0, 27456, 84, 27480) in the DEF
  view_pins: FAULT supply pin VDD: 1 of its 1 shapes lie under an obstruction of M8
  the view read-back fails on every bad view, as it must

Open
----

- No parent has placed the block, routed to its pins or joined its grid, so the abstract is
  read, not used. The models were not compared with flat timing of the block.
- The three SPEF files hold the same parasitics, since ASAP7 has one set of extraction rules.
- The models' area is the cells' 24,284 um2, not the outline's 36,496 um2.
- The netlist holds the 319,726 filler and tap cells of the layout, which have no timing view.
- The SRAMs have no layout in the GDS, and every macro path inside the block rests on their
  typical-only views. The notes of the views say so.
- The read-back is not a CI step.

Release database
----------------

``make views views-check`` on the database of record 017, in its clean clone, wrote every
view and read each back with no fault at any corner: 922 ports and Liberty pins (92 without
arcs: ``test_mode``, ``scan_en`` and the 90 reserved input bits), 0 unmatched objects in the
three SDCs, 76,008 nets in each SPEF with 149 unannotated drivers that drive no load, the
abstract of 240.948 by 151.470 um with VDD and VSS on M9, and every LEF pin found in the GDS
where the DEF has it. The clock tree path at the first slew is 265.6, 197.8 and 159.8 ps at
slow, typical and fast.
