004 BIST mode on the routed database
====================================

The flow repairs the functional mode, in which the BIST select register is held clear by
case analysis. The routed database of run 003 was then timed in the bist mode
(``make timing STAGE=route MODE=bist``), with global-route estimates.

Cause
-----

=======  ===========  ============  ============
Mode     WNS (ps)     TNS (ps)      Hold WNS (ps)
=======  ===========  ============  ============
func     -12.7        -122          5.5
bist     -180.0       -24,485       -11.3
=======  ===========  ============  ============

The worst bist paths run from the controller's pattern register across the die into the
data pins of every macro, through one cycle of logic and a buffer chain that repair never
saw::

  u_mbist.write_pair[1]$_DFF_P_/QN                        at 401.6
  _076763_/Y (OR2x2_ASAP7_75t_R)   46.5 fF  slew 367.0    at 581.5
  ... six buffers and inverters ...
  g_thread[4].u_slb.u_vsid_ram.u_ram/wd_in[7]             at 1192.9
  slack -180.0

The hold misses are the collars' own registers (``local_we``, ``local_ce``, ``local_addr``)
into their macros at FF, which hold repair in the functional mode did not see either.

Fix under way
-------------

The two modes differ only in the BIST select. Freeing it in the flow's reading of the
functional constraints (``unset_case_analysis`` on the select register's output) times both
arms of every collar, so that one repair serves both modes. A trial of that change stalled
in placement after global placement for over nine minutes on one thread and was stopped; it
is not committed, and the flow stands as in run 003. The trial also joined the SRAMs two
buffers above the leaf (run 003's next step), which was stopped with it.

The bist data broadcast is better fixed in the RTL as well: a register stage on the BIST
write data and expected data in each collar, as the collar already has for ``bist_ce`` and
the address, would leave one cycle of wire from the controller to every collar.

Not checked: the shift mode on the routed database, and any mode on extracted parasitics.
