020 Collar cost on the functional SRAM paths at eight threads
=============================================================

Record 013 timed the collars' cost on the functional SRAM paths of ``hron_mmu``. This record
does the same for ``hron_mmu8``, whose 33 macros all carry a collar, on the routed layout of
run 019 with sign-off's extraction of it, at SS in ``func`` and in ``bist``::

  make -o build/run019/final.gds -o build/run019/final.odb collar-paths LEVEL=hron_mmu8 \
    FLOW_OUT=build/run019 COLLAR_SPEF=build/signoff/run019/parasitics/SS.spef TOOL_THREADS=2

The method is record 013's. Every figure rests on the typical-only SRAM views, derated by
10%, and is an estimate.

Input side
----------

==========  ============  =========  ============  ========  ==========  =========
Class       Pins          func (ps)  Collar gates  Gates ps  Buffers ps  bist (ps)
==========  ============  =========  ============  ========  ==========  =========
TLB tag     address       211.8      OR2, OAI21    189.0     180.9       391.8
TLB tag     write enable  441.6      OAI22         45.1      105.8       429.5
TLB tag     chip enable   452.7      OAI22         35.2      98.9        471.0
TLB tag     data          215.3      OR2, NAND2    179.0     91.2        343.1
TLB data    address       212.6      OR2, OAI21    187.4     180.9       403.5
TLB data    write enable  442.7      OAI22         54.9      96.5        401.1
TLB data    chip enable   423.3      OAI22         54.9      110.3       454.1
TLB data    data          209.7      OR2, NAND2    190.2     194.1       341.4
Filter      address       245.3      NAND2, OAI21  152.4     208.8       405.9
Filter      write enable  356.6      AO32          70.8      83.7        472.0
Filter      chip enable   428.4      OAI22         48.2      87.8        461.1
Filter      data          132.0      AO21          102.8     0           322.6
Group tags  address       458.6      AO32          113.2     0           469.2
Group tags  write enable  475.4      AO32          89.5      0           505.7
Group tags  chip enable   499.3      OAI22         23.5      128.1       487.1
Group tags  data          486.3      AO21          59.8      0           449.9
SLB VSID    address       440.0      OAI22         55.2      101.6       434.7
SLB VSID    write enable  416.0      OAI22         77.1      120.7       432.8
SLB VSID    chip enable   430.5      OAI22         68.7      116.9       440.3
SLB VSID    data          450.4      AO21          80.6      0           364.2
SLB flags   address       454.6      OAI22         57.7      87.0        420.0
SLB flags   write enable  427.7      OAI22         57.4      132.5       461.7
SLB flags   chip enable   449.4      OAI22         56.3      110.7       420.5
SLB flags   data          460.7      AO21          87.9      0           281.8
==========  ============  =========  ============  ========  ==========  =========

The collar gates cost 24 to 190 ps on input paths that keep 132 to 500 ps of slack. The
TLB's address and data paths kept 71 to 140 ps less than on the release database of record
013, mostly in the buffers after the shared OR2, since the TLB's registers now stand in the
strip west of the stack and drive across its width.

Read side
---------

==========================  ===============================  =========  =========  =====  ======
Class                       Endpoint                         func (ps)  bist (ps)  Cells  Collar
==========================  ===============================  =========  =========  =====  ======
TLB tag, way compare and    ``u_pipe.p5_data``               80.6       80.6       11     0
hit select
TLB data, hit select        ``u_pipe.p5_data``               412.1      412.1      2      0
Filter                      ``u_snoop.vector_empty``         123.9      123.9      7      0
Group tags                  ``u_inval.filter_clear_bits``    60.0       60.0       15     0
SLB VSID                    ``u_tlb.row_set``                91.3       91.3       8      0
SLB flags                   ``u_tlb.row_set``                99.1       99.1       9      0
==========================  ===============================  =========  =========  =====  ======

No read path holds a cell that a collar or its select reaches. The collars' compare is one
more load on the read data, as at four threads. The way compare and hit select keep 80.6 ps
(93.7 ps on the release database of record 013), and the SLB read into the TLB's set index 91.3 ps across the
wider band. In ``bist`` the collars' own compare into the fail flags keeps 92.9 ps at the
worst (TLB tag).

Not checked here: hold, and the TT and FF corners, which the sign-off of run 019 passed in
every mode.
