013 Collar cost on the functional SRAM paths
============================================

The requirements ask for memory BIST without any cost to the functional SRAM paths, and name
the TLB way compare and hit select, which take the tag and data in the cycle in which they
arrive, with the collar muxes in front of the same macros. We timed the routed layout of
run 010 (``build/run010/final.odb``) at SS with sign-off's extraction of it
(``build/signoff/full010/parasitics/SS.spef``), in the ``func`` mode and again in the
``bist`` mode, where the case analysis holds the collar select at 1::

  make -o build/run010/final.gds -o build/run010/final.odb collar-paths FLOW_OUT=build/run010 \
    COLLAR_SPEF=build/signoff/full010/parasitics/SS.spef TOOL_THREADS=2

``flow/collar_paths.tcl`` finds the worst path into the address, write-enable, chip-enable
and data pins of each macro class, and out of its read data. It marks every cell that the
collar select register or a collar register reaches. On a path into a macro, the first such
cell is where the collar's mux joins. On a read path there must be none. The run took 31 s.

Every figure below rests on the typical-only SRAM views, derated by 10%, and is an
estimate. The input paths end at the macros' setup checks, the read paths start with their
clock-to-output (218 ps typical, 239.8 ps derated), and the last collar gate drives a pin
capacitance taken from the same view. Only the delays of the collar gates themselves come
from the SS standard-cell libraries.

Input side
----------

Synthesis merged each collar mux into one or two gates: an OAI22 or AO21/AO32 for the
enables and the SLB pins, and an OR2 of the select with the functional register followed
by an OAI21 or NAND2 for the address and data of the large macros. The TLB's OR2 is shared
by the eight TLB collars, since they take the same address and select.

==========  ============  =========  ===================  ========  ===========  =========
Class       Pins          func (ps)  Collar gates         Gates ps  Buffers ps   bist (ps)
==========  ============  =========  ===================  ========  ===========  =========
TLB tag     address       269.5      OR2, OAI21           179.1     92.7         487.4
TLB tag     write enable  462.0      OAI22                58.3      0            519.4
TLB tag     chip enable   478.8      OAI22                59.4      0            540.5
TLB tag     data          271.7      OR2, NAND2           171.4     84.5         290.9
TLB data    address       266.0      OR2, OAI21           184.1     92.7         482.2
TLB data    write enable  435.9      OAI22                52.5      0            495.2
TLB data    chip enable   472.8      OAI22                43.3      80.9         496.3
TLB data    data          280.1      OR2, NAND2           172.0     92.7         328.0
Filter      address       225.9      NAND2, OAI21         132.2     201.6        456.2
Filter      write enable  379.9      AO32                 99.2      0            458.7
Filter      chip enable   317.9      OAI22                69.3      173.6        334.8
Filter      data          225.2      AO21                 96.7      0            327.3
Group tags  address       345.4      AO32                 80.3      118.3        439.6
Group tags  write enable  458.5      AO32                 115.1     0            514.1
Group tags  chip enable   484.4      OAI22                59.5      89.4         493.9
Group tags  data          493.7      AO21                 71.7      0            388.6
SLB VSID    address       373.0      OAI22                103.3     0            417.7
SLB VSID    write enable  369.7      OAI22                79.3      144.3        419.0
SLB VSID    chip enable   371.0      OAI22                84.1      151.0        395.0
SLB VSID    data          417.1      AO21                 64.4      0            333.2
SLB flags   address       383.4      OAI22                91.2      0            484.3
SLB flags   write enable  469.9      OAI22                64.0      0            469.2
SLB flags   chip enable   433.9      OAI22                69.6      97.7         448.9
SLB flags   data          437.3      AO21                 56.7      0            241.8
==========  ============  =========  ===================  ========  ===========  =========

"func" is the slack of the worst functional path, which starts at the unit's own macro
register in every row. "Buffers" are those that repair placed after the first collar gate.
At the macro pins they are hold buffers (``hold*``), which every register-to-macro path
needs for the macros' hold time. Between the TLB's shared OR2 and its eight collars they are
repair's fanout buffers, which the register would otherwise need. The collar therefore
costs 43 to 184 ps of gates on input paths that keep 225 to 494 ps of slack. "bist" is the
worst path into the same pins with the select held. It starts at the collar's own local
register in every row, and the functional launch of each row is not timed there.

Read side
---------

==========================  ====================================  =========  =========  =====  ======  ===========
Class                       Endpoint                              func (ps)  bist (ps)  Cells  Collar  Collar load
==========================  ====================================  =========  =========  =====  ======  ===========
TLB tag, way compare        ``u_pipe.p5`` (hit way)               57.9       57.9       10     0       1 of 3
TLB tag, hit select         ``u_pipe.p5_data``                    60.3       60.3       11     0       1 of 3
TLB data, hit select        ``u_pipe.p5_data``                    356.6      356.6      2      0       1 of 4
Filter                      ``u_snoop.vector_empty``              107.2      107.2      7      0       1 of 2
Group tags                  ``u_inval.filter_clear_bits``         69.2       69.2       13     0       1 of 5
SLB VSID                    ``u_pipe.p3``                         94.2       94.2       8      0       1 of 3
SLB flags                   ``u_pipe.p3``                         68.3       68.3       9      0       2 of 3
==========================  ====================================  =========  =========  =====  ======  ===========

"Cells" are the cells from the read data to the endpoint, and "Collar" those of them that a
collar or select register reaches: none on any class. The collar's compare is a load on the
read data net ("Collar load", pins on the worst path's net), not a cell in series. The way
compare of run 010, with the collar's compare gate as one of three loads on ``rd_out[4]``::

     296.1 ^ u_tlb.g_way[0].u_tag.u_ram/clk (fakeram_256x64)
     535.9 ^ u_tlb.g_way[0].u_tag.u_ram/rd_out[4] (fakeram_256x64)     239.8
     548.4 v _072640_/Y (INVx1_ASAP7_75t_R)                            12.5
     ...   AO32, AO221, OR5, OR4, OR4, OR3 (compare), INV, NOR2, AO32 (hit way)
     982.2 v u_pipe.p5[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    1040.1   data required time                                    slack 57.9

  Net _017637_  pins 0.99-1.45 fF, wire 0.71 fF, loads _072640_/A, _084042_/B1,
  _095924_/B2 (AO221x1, the collar's compare, 0.31-0.45 fF)

The macro's clock-to-output in its view does not depend on the load, and its transition
rises by 0.44 ps per fF, so the collar's pin adds about 0.2 ps of slew to the read data.
The read paths time the same in ``bist`` as in ``func``, since the select holds no cell on
them. In ``bist`` the collars' own compare into the fail flags has 53.4 ps of slack at the
worst (filter macro 3), and 65.5 ps on the TLB tags.

Result
------

With the collars in place, every functional path into and out of the SRAM macros meets
833 ps at SS, by at least 57.9 ps on the read side and 225.2 ps on the input side. The
collars put no cell between the read data and the way compare or hit select. On the input
side they cost 43 to 184 ps of gates, which lie in cycles that hold only wire and the mux,
as the plan intends, and leave at least 225 ps of slack.

With the flow's own extraction in place of sign-off's (``COLLAR_SPEF`` empty, run in
``build/dft/extract``), the same paths read from 6.4 ps more to 14.6 ps less slack. The way
compare read 54.0 ps and the worst input path 212.5 ps.

Not checked here: hold, and the TT and FF corners, which sign-off of run 010 passed in every
mode. The cost of the collar's load on the read data is estimated from the macro's
transition table, not timed apart. The figures come from the layout of run 010, and the
make target takes ``FLOW_OUT`` and ``COLLAR_SPEF`` to repeat them on the final layout.

Release database
----------------

``make collar-paths`` on the database of record 017 with its sign-off SPEF at SS gave, in
the ``func`` mode (slack in ps; collar gates and their delay on the input side):

==========  ============  =====  ==================================  ==========
Class       Path          Slack  Collar gates                        Gates (ps)
==========  ============  =====  ==================================  ==========
TLB tag     address       352.3  OR2x4, OAI21x1                      155.9
TLB tag     data          286.4  OR2x2, NAND2x1                      167.6
TLB tag     read,          93.7  none on the path                    0
            compare and
            hit select
TLB data    address       331.9  OR2x4, OAI21x1                      131.0
TLB data    data          320.6  OR2x2, NAND2x1                      180.2
TLB data    read          413.5  none on the path                    0
Filter      address       269.1  NAND2x1, OAI21x1                    160.2
Filter      read           93.2  none on the path                    0
Group tags  address       277.3  AO32x1                              108.9
Group tags  read          109.8  none on the path                    0
SLB VSID    address       423.4  OAI22x1                             24.5
SLB VSID    read          111.2  none on the path                    0
SLB flags   address       407.9  OAI22x1                             63.3
SLB flags   read          120.3  none on the path                    0
==========  ============  =====  ==================================  ==========

Write and chip enables keep 321 to 494 ps. As on run 010, no collar cell lies between any
read data pin and the logic behind it, and every figure rests on the typical-only SRAM views.
