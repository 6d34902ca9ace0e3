Run 023: first ECO stage of ECO 1 on hron_mmu8
==============================================

The first run of the ECO stage (``make eco1-stage LEVEL=hron_mmu8_eco1``) on the release 1.1
database of ``hron_mmu8``, from the RTL patch ``eco/01_control_rtl.patch`` at commit 4de93b4.
The patched copy was synthesized at eight threads: 78,933 cells and 22,071 registers, against
78,728 and 22,068 for release 1.1.

The comparison of the two synthesized netlists found 8,547 registers whose cones differ in
structure, since synthesis restructures the whole design, but only three whose next state
differs and three new ones::

  eco_cones: changed u_ahb_regs.config_write, cone of 35 cells
  eco_cones: changed u_ahb_regs.hrdata[0], cone of 91 cells
  eco_cones: changed u_pipe.rsp_attr[6], cone of 6 cells
  eco_cones: added u_ahb_regs.inhibit, cone of 30 cells
  eco_cones: added u_cfg_cdc.held_inhibit, cone of 11 cells
  eco_cones: added u_cfg_cdc.inhibit, cone of 9 cells

With 256 patterns the two decode changes (``config_write`` and ``hrdata[0]``, which differ
on one address in 1,024) went unseen, so the stage uses 65,536. Two earlier attempts of the
stage stopped on its own errors (escaped names of the database, scan links that pass the
repair's inverter pairs); they changed nothing.

==========================  ===============  ==========
Figure                      Release 1.1      ECO stage
==========================  ===============  ==========
Cells added                                  121 (118 gates, 3 flops), then 1,083 hold buffers
Cells removed                                1 gate, 3,828 fill cells under new cells
Nets rerouted                                211
Scan chains                 12 x 1,379,      9 x 1,379, 7 x 1,380
                            4 x 1,380
Setup, flow timing          +38.1 ps         +34.3 ps
Hold, flow timing           +15.3 ps         -1.1 ps routed, +15.3 ps repaired
Router violations           0                0
Cells (no fill or taps)     98,370           99,574
==========================  ===============  ==========

The hold repair found one endpoint under its margin in shift mode after routing, but
inserted 1,083 buffers and resized 175 cells, which breaks the rule that only the changed
nets are repaired. The repair must be held to the changed nets (or the one endpoint mended by
a buffer of its own) before the database goes to sign-off. Not run on this database: sign-off,
scan shift, the four-state check, equivalence, views, port skew and IR.
