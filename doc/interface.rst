Hron-MMU interface
==================

Hron-MMU translates effective addresses (EA) of one server core into real
addresses (RA). It holds a segment lookaside buffer (SLB) for each hardware
thread, a 1,024-entry TLB, and four reload engines that walk a hashed page
table in memory through L2. It watches the writes of other agents to the page
table through a snoop port, so that no stale translation survives a change of
a page table entry (PTE).

This note gives what is seen at the ports and registers. Every rule that a
testbench needs is stated here once. Internal structure is in the plan.

Clocks and resets
-----------------

===========  =====================================================================
Signal       Use
===========  =====================================================================
``clk``      Main clock, 833 ps. Every port except ``ahb_*`` is sampled and
             driven on its rising edge.
``rst_n``    Active-low reset of the ``clk`` domain, asynchronous at the pin.
``hclk``     AHB-Lite fabric clock, 1250 ps, asynchronous to ``clk``.
``hresetn``  Active-low reset of the ``hclk`` domain, asynchronous at the pin.
===========  =====================================================================

Each reset is synchronized inside the block (two ``clk`` or ``hclk`` edges),
so it must be held low for at least four edges of its clock. Both resets may
be asserted together, alone, or in any order.

Ports
-----

Widths and directions are from the block's view. A transfer on a port with
``valid`` and ``ready`` happens at a rising edge where both are high.

The core may lower ``req_valid``, or change the request, while ``req_ready`` is
low. Only what is offered at the accepting edge counts. A management operation,
once offered, is held unchanged with ``mgmt_valid`` high until it is taken.

Request (west)
~~~~~~~~~~~~~~

================  ===  =====  ====================================================
Signal            Dir  Width  Meaning
================  ===  =====  ====================================================
``req_valid``     in   1      A request is offered.
``req_ready``     out  1      The unit accepts it at this edge. Driven from a
                              register.
``req_thread``    in   3      Hardware thread. Threads at or above ``THREADS`` have
                              no SLB and always take a segment fault, except in
                              real mode.
``req_ea``        in   64     Effective address.
``req_type``      in   5      Access type, see below.
``req_tag``       in   8      Returned with the response. The core must not reuse
                              a tag that is still outstanding.
================  ===  =====  ====================================================

=============  ============  ==========================================================
``req_type``   Name          Meaning
=============  ============  ==========================================================
bit 0          store         Write access. Needs write permission and sets C.
bit 1          fetch         Instruction fetch. Faults on a no-execute segment or page.
bit 2          problem       Problem (user) state. Selects the SLB entry's Kp key,
                             otherwise Ks.
bit 3          no_rc         Translate and check but never update R or C (touch and
                             prefetch).
bit 4          real          Real mode. No translation: RA is ``req_ea[55:0]``, WIMG is
                             ``0010`` (``0110`` under CONTROL.inhibit), no fault, no
                             R/C update. The other bits are ignored.
=============  ============  ==========================================================

Response (west)
~~~~~~~~~~~~~~~

================  ===  =====  ====================================================
Signal            Dir  Width  Meaning
================  ===  =====  ====================================================
``rsp_valid``     out  1      One response, for one accepted request. There is no
                              ready: the core always takes it.
``rsp_tag``       out  8      The request's ``req_tag``.
``rsp_ra``        out  56     Real address. Zero when the fault code is not zero.
``rsp_attr``      out  8      ``[7:4]`` WIMG of the page (zero on a fault),
                              ``[3:0]`` fault code. I is ``[6]``.
================  ===  =====  ====================================================

Every output of the unit is driven from a register.

===========  ====================  =================================================
Fault code   Name                  Cause
===========  ====================  =================================================
0            none                  Translation returned.
1            segment               No valid SLB entry of the thread matches the EA,
                                   or the thread is at or above ``THREADS``.
2            page                  Neither PTEG holds a matching valid PTE.
3            protection            The page's PP bits and the segment key forbid the
                                   access.
4            no_execute            A fetch from a segment or page marked no-execute.
5            machine_check         L2 returned ``l2_rsp_err`` on a beat of the reload.
===========  ====================  =================================================

Management (west)
~~~~~~~~~~~~~~~~~

=================  ===  =====  ===================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ===================================================
``mgmt_valid``     in   1      An operation is offered.
``mgmt_ready``     out  1      Accepted at this edge. Never high in the same cycle
                               as ``req_ready``.
``mgmt_op``        in   2      0 SLB write entry, 1 SLB invalidate entry, 2 SLB
                               invalidate thread, 3 TLB invalidate all.
``mgmt_thread``    in   3      Thread of the SLB operations. Operations on a thread
                               at or above ``THREADS`` are accepted and have no
                               effect.
``mgmt_data``      in   128    Operand, see below.
=================  ===  =====  ===================================================

=================  ===============  ================================================
``mgmt_data``      Field            Used by
=================  ===============  ================================================
``[4:0]``          entry            SLB write entry, SLB invalidate entry
``[5]``            V                SLB write entry: the entry is valid
``[6]``            B                segment size: 0 is 256 MB, 1 is 1 TB
``[7]``            Ks               key in privileged state
``[8]``            Kp               key in problem state
``[9]``            N                no-execute segment
``[55:10]``        VSID             46-bit virtual segment ID
``[91:56]``        reserved         ignored
``[127:92]``       ESID             ``EA[63:28]`` of the segment; for B = 1 only
                                    ``ESID[35:12]`` (``EA[63:40]``) is compared
=================  ===============  ================================================

Operations take effect in acceptance order with respect to requests: a request
accepted before the operation sees the old state, one accepted after sees the
new state. This holds for a lookup against an SLB write or invalidate of the
same entry. TLB invalidate all removes every TLB entry, marks every reload in
flight stale (it refetches, see Snoops) and clears the snoop filter. While its
clearing runs ``mgmt_ready`` stays low and requests are still accepted. The
clearing ends at most 275 cycles after the edge that accepts the operation
(262 to 269 in simulation). Requests that need the TLB miss and are answered
once the clearing ends. Real-mode requests and segment faults keep their
latency of 7.

L2 reload (east)
~~~~~~~~~~~~~~~~

=================  ===  =====  ===================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ===================================================
``l2_req_valid``   out  1      A PTEG read is offered.
``l2_req_ready``   in   1      L2 takes it at this edge.
``l2_req_id``      out  2      Reload engine. An engine has at most one read
                               outstanding.
``l2_req_addr``    out  49     PTEG address, ``RA[55:7]``.
``l2_rsp_valid``   in   1      One beat of read data.
``l2_rsp_id``      in   2      Engine that the beat belongs to.
``l2_rsp_beat``    in   2      Beat number. Beat k holds bytes 32k to 32k+31 of the
                               PTEG, that is PTE 2k in ``[127:0]`` and PTE 2k+1 in
                               ``[255:128]``.
``l2_rsp_data``    in   256    Data.
``l2_rsp_err``     in   1      The beat is bad. The reload then ends in a machine
                               check.
=================  ===  =====  ===================================================

Once high, ``l2_req_valid`` stays high with the same ``l2_req_id`` and
``l2_req_addr`` until L2 takes the read, or until ``rst_n``. L2 returns exactly
four beats for each read, in any order, at any time after the read is taken,
and beats of different engines may interleave. There is no ready on the
response: each engine holds its own buffer.

R/C stores (east)
~~~~~~~~~~~~~~~~~

==================  ===  =====  ==================================================
Signal              Dir  Width  Meaning
==================  ===  =====  ==================================================
``rc_valid``        out  1      An 8-byte store is offered.
``rc_ready``        in   1      L2 takes it at this edge.
``rc_id``           out  3      Store ID, unique among unacknowledged stores.
``rc_addr``         out  53     Doubleword address, ``RA[55:3]``.
``rc_data``         out  64     Data.
``rc_strb``         out  8      Byte enables; only bytes 6 (C) and 7 (R) are ever
                                written.
``rc_ack_valid``    in   1      L2 has ordered the store.
``rc_ack_id``       in   3      The store's ``rc_id``.
==================  ===  =====  ==================================================

Once high, ``rc_valid`` stays high with the same ``rc_id``, ``rc_addr``,
``rc_data`` and ``rc_strb`` until L2 takes the store, or until ``rst_n``. L2
acknowledges every store exactly once, in any order. It must acknowledge a
store once the store is ordered, and must never wait for a snoop to be sent
or credited before it does so, nor before it takes a store or answers an L2
read, because a store can wait at the head of the queue for a read of its
PTEG. A unit waits for acknowledgements before it returns the credit of any
snoop that is not own while an R/C store to its line is open, so two units
that each waited for the other's credit would hang.

Snoops (east)
~~~~~~~~~~~~~

================  ===  =====  ====================================================
Signal            Dir  Width  Meaning
================  ===  =====  ====================================================
``snp_valid``     in   1      A write to the 128-byte line at ``snp_addr`` has
                              been ordered. Sent only with a credit.
``snp_addr``      in   56     Address of the line; bits ``[6:0]`` are ignored.
``snp_own``       in   1      The write is one of this unit's R/C stores.
``snp_credit``    out  1      A one-cycle pulse returns one credit.
================  ===  =====  ====================================================

The sender holds 8 credits. It sends a snoop only while it holds a credit, and
each snoop returns exactly one credit pulse. The unit may return credits in
any order relative to the snoops that used them, and a pulse carries no
identity. A write is therefore complete at this unit once every snoop sent up
to and including its own has been credited. The sender sees that when it
holds all 8 credits again, or when it has counted as many pulses as it had
snoops outstanding after sending its own, while sending no further snoop.

AHB-Lite (south)
~~~~~~~~~~~~~~~~

Standard AHB-Lite slave signals on ``hclk``: ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` in, and ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
out. Every access with ``hsize`` of 32 bits completes with no wait state and
an OKAY response. An access of any other size gets the two-cycle ERROR
response and has no effect. Reads of unmapped addresses return zero, and
writes to them and to read-only registers are ignored. While ``hresetn`` is
low the bus must be idle, as AHB-Lite requires. Counting the first rising
``hclk`` edge with ``hresetn`` low as edge 1, as Resets counts for ``rst_n``,
``hreadyout`` and ``hresp`` are sampled high and OKAY from edge 5 on, also from
power-up, because the response flops have no reset and take that long to
flush. Wait states occur only right after
``hresetn``, see Resets.

Test (south)
~~~~~~~~~~~~

=================  ===  =====  ===================================================
Signal             Dir  Width  Meaning
=================  ===  =====  ===================================================
``test_mode``      in   1      Low in functional use. High enables every clock
                               gate.
``scan_en``        in   1      Low in functional use. Shift enable of the chains.
``scan_in``        in   16     Chain inputs.
``scan_out``       out  16     Chain outputs.
=================  ===  =====  ===================================================

Registers
---------

All registers are 32 bits wide, in the ``hclk`` domain, and return to the
reset value on ``hresetn``.

======  =====================  ====  ============  ==========================================
Offset  Name                   Type  Reset         Fields
======  =====================  ====  ============  ==========================================
0x000   ID                     RO    0x484D0100    Block identifier and version.
0x008   TABLE_BASE_LO          RW    0             ``[31:18]`` table base ``RA[31:18]``;
                                                   ``[17:0]`` read as zero.
0x00C   TABLE_BASE_HI          RW    0             ``[23:0]`` table base ``RA[55:32]``.
0x010   TABLE_SIZE             RW    0             ``[4:0]`` size n: the table holds
                                                   2^(11+n) PTEGs. Values above 17 are
                                                   written as 17.
0x014   PARTITION              RW    0             ``[7:0]`` partition ID.
0x018   CONFIG_STATUS          RO    0             ``[0]`` pending: a copy to the ``clk``
                                                   side is not complete.
0x01C   CONTROL                RW    0             ``[0]`` inhibit: responses without a
                                                   fault return I set, see below;
                                                   ``[31:1]`` read as zero. ``hron_mmu8``
                                                   from release 1.2 only.
0x020   BIST_CONTROL           RW    0             ``[0]`` start, write 1 (reads zero);
                                                   ``[1]`` check: invert the expected data
                                                   of the last read element, so that every
                                                   macro must fail.
0x024   BIST_STATUS            RO    0             ``[0]`` busy, ``[1]`` done, ``[2]`` fail.
0x028   BIST_FAIL_LARGE        RO    0             ``[16:0]`` fail flag of each 256x64
                                                   macro, see Memory test.
0x02C   BIST_FAIL_SMALL        RO    0             ``[2*THREADS-1:0]`` fail flag of each
                                                   32x46 macro.
======  =====================  ====  ============  ==========================================

Bits outside the fields listed read as zero and ignore writes.

A write to TABLE_BASE_LO, TABLE_BASE_HI, TABLE_SIZE, PARTITION or CONTROL
starts a copy of all five values to the ``clk`` side and sets
CONFIG_STATUS.pending. Only these writes set it. A write during a copy starts
another copy once the first ends, and pending clears when a copy that holds
the last write has completed. The ``clk`` side takes the values of one copy
together, and a request accepted after CONFIG_STATUS.pending has been read
back as zero uses them. Requests in flight during a copy may use the old or
the new values. Inhibit is applied when the response register loads, later
than the table values, so a request in flight during a copy that changes both
may return a translation made with the old table and the new I bit.

CONTROL exists at the level ``hron_mmu8`` from release 1.2 on. At ``hron_mmu``,
and at ``hron_mmu8`` of release 1.1, offset 0x01C is unmapped: it reads zero
and a write to it is ignored and starts no copy. In the sources, the change of
release 1.2 maps CONTROL at every value of ``THREADS``, and the sources of
releases 1.0 and 1.1 leave it unmapped at every value. The ``hron_mmu`` level of
release 1.4 takes the repair without that change.

While the ``clk`` side's copy of CONTROL.inhibit is 1, every response with
fault code 0 returns WIMG with I set: translated hits, responses after a
reload, and real-mode responses, which return ``0110`` in place of ``0010``. A
response with a fault keeps WIMG zero. Inhibit changes no TLB entry, reload,
R/C store or snoop, so once a copy with inhibit 0 has been taken, responses
return the PTE's own WIMG again.

The table base is aligned to the table size: base bits below bit 18 + n are
taken as zero where the base is used. TABLE_BASE_LO still reads back as
written.

A copy that changes the table base or size invalidates the whole TLB, marks
every reload in flight stale and clears the snoop filter, as TLB invalidate
all does. A copy that changes only the partition ID or CONTROL invalidates
nothing, because TLB entries carry the partition ID and only match the current
one, and inhibit acts on the response alone.

Translation
-----------

This is the function of a request, which the reference model computes.

Segment lookup
~~~~~~~~~~~~~~

Entry e of thread t matches when it is valid and its ESID equals ``EA[63:28]``
(``B`` = 0) or ``ESID[35:12]`` equals ``EA[63:40]`` (``B`` = 1). When several
entries match, the lowest-numbered one is used. With no match the response is
a segment fault.

The virtual page number (VPN, 62 bits) is ``{VSID, EA[27:12]}`` for ``B`` = 0
and ``{VSID[45:12], EA[39:12]}`` for ``B`` = 1.

Hashed page table
~~~~~~~~~~~~~~~~~

The primary hash is ``h = VPN[54:16] ^ {23'b0, VPN[15:0]}`` (39 bits), and the
secondary hash is ``~h``. The PTEG index is the hash masked to 11 + n bits,
and the PTEG address is ``base | (index << 7)``.

A PTE is 16 bytes, little-endian, as two doublewords:

=============  ========  ===================================================
Bits           Field     Meaning
=============  ========  ===================================================
``[0]``        V         Valid
``[1]``        H         Found by the secondary hash
``[2]``        N         No-execute page
``[4:3]``      PP        Page protection
``[8:5]``      WIMG      Storage attributes
``[12:9]``     (zero)    Reserved
``[63:13]``    AVPN      ``VPN[61:11]``
``[107:64]``   RPN       ``RA[55:12]``
``[111:108]``  (zero)    Reserved
``[112]``      C         Changed, alone in byte 14
``[120]``      R         Referenced, alone in byte 15
=============  ========  ===================================================

A PTE matches when V is set, H equals the hash in use, and AVPN equals
``VPN[61:11]``. The primary PTEG is read first and its lowest matching slot is
used. With no match there, the secondary PTEG is read. With no match in
either, the response is a page fault. An ``l2_rsp_err`` on any beat of a read
ends the reload with a machine check and no further read. Page faults and
machine checks are not installed in the TLB, so a later request for the page
reloads again.

TLB
~~~

The TLB has 256 sets of 4 ways. The set of a VPN is
``VPN[7:0] ^ VPN[15:8] ^ VPN[23:16] ^ VPN[31:24] ^ VPN[39:32] ^ VPN[47:40] ^ VPN[55:48] ^ {2'b0, VPN[61:56]}``.
An entry hits when it is valid, its VPN matches and its partition ID equals the
current one. A fill replaces an invalid way of the set if there is one, else a
way chosen by a round-robin pointer of the set. Which way is replaced is not
visible at the ports, except as a later miss.

Protection
~~~~~~~~~~

The key is Kp in problem state and Ks otherwise.

==========  =============  =============
PP          key 0          key 1
==========  =============  =============
00          read, write    none
01          read, write    read
10          read, write    read, write
11          read           read
==========  =============  =============

A fetch from a segment or page with N set gives a no-execute fault. Otherwise
an access that the table forbids gives a protection fault. A load or fetch
needs read permission and a store needs write permission. A request with both
store and fetch set is checked for both.

Faults are decided in this order: segment, page, machine check, no-execute,
protection. A request that finds no PTE therefore gets a page fault whatever
its segment's N bit. An ``l2_rsp_err`` on a beat of either read gives a
machine check, also when the primary PTEG held no match.

Reference and change bits
~~~~~~~~~~~~~~~~~~~~~~~~~

A translated request without a fault and without ``no_rc`` needs R when the
entry's R is clear, and C when it is a store and the entry's C is clear. The
unit then sets the bits in its TLB entry and sends one R/C store to the PTE's
second doubleword: ``rc_addr`` is ``(PTEG address + 16 x slot + 8) >> 3``,
``rc_strb[7]`` is set for R and ``rc_strb[6]`` for C, and ``rc_data`` holds
``0x01`` in each enabled byte and zero elsewhere. The store is sent even when
the response has already gone out, and a snoop never cancels it. A request
with a fault updates nothing.

Because R and C are alone in their bytes, a store never changes another field
of the PTE, even one that another agent has just rewritten.

Requests and responses
----------------------

A request is accepted when ``req_valid`` and ``req_ready`` are high at a
rising edge. That edge is edge 0. A request that hits in the TLB, or that
takes a segment fault or is in real mode, is answered with ``rsp_valid``
rising at edge 7 when no other work contends (a fill, a replay or a
management operation in the same pipeline slot). The response register is
loaded at edge 7, so the core first samples ``rsp_valid`` high at edge 8. The
figure ``hit_latency_cycles`` counts from edge 0 to the edge that loads the
response register, so a hit gives 7.

The unit accepts one request per cycle while hits continue. ``req_ready`` is
low in a cycle in which a fill, a replay or a management operation takes the
pipeline slot, while the miss queue or the R/C queue could overflow, and
during reset, memory BIST and the start-up clearing described under Resets.

A request that misses waits for a reload and is answered later, so responses
can leave out of request order; ``rsp_tag`` identifies them. Misses to one page
share one reload and are answered in any order. Every accepted request gets
exactly one response, unless ``rst_n`` falls before it is answered.

Outcomes where requests meet
----------------------------

==========================================  ============================================
Case                                        Outcome
==========================================  ============================================
Lookup and SLB write or invalidate of the   Acceptance order decides: earlier requests
same entry                                  see the old entry, later ones the new.
Lookup and a fill of the same set           The same translation either way. Whether the
                                            lookup hits or waits for the reload is free.
Two fills to one set, or to one filter      Both entries are installed (unless the set's
vector                                      replacement chooses the first as the second's
                                            victim), and a later snoop of either PTEG
                                            removes its entry.
Snoop of a PTEG and a reload of it          A request accepted after the snoop's credit
                                            pulse never returns a translation from the PTE
                                            contents before the snooped write. The reload
                                            refetches when needed.
Snoop of a PTEG and a fill of it            As above, at every offset between the snoop
                                            and the fill.
Snoop and an R/C store of the same PTEG     The store is still sent. Unless the snoop is
                                            own, the credit returns only after every R/C
                                            store to that PTEG is acknowledged that was
                                            queued or sent before it, or sent by a request
                                            that was in the pipeline when it arrived.
Reload and an R/C store of its PTEG         The reload's L2 read is not sent while an R/C
                                            store to the same PTEG is queued or
                                            unacknowledged.
TLB invalidate all and reloads in flight    No request accepted after the operation is
                                            answered with a translation installed or
                                            fetched before it.
Configuration write and traffic             See Registers: either values for requests in
                                            flight, the new values once pending reads zero.
BIST start and traffic                      See Memory test: every request accepted
                                            before is answered, none is accepted during.
Two snoops of one PTEG                      Each returns its own credit; order is free.
First access after each reset               See Resets.
==========================================  ============================================

Snoops
------

A snoop with ``snp_own`` set is credited with no effect. A snoop whose line
lies outside the table (below the base or at or above base + 2^(18+n) bytes)
removes nothing, and is credited once every R/C store to its line has been
acknowledged that was queued or sent before it, or sent by a request that was
in the pipeline when it arrived. This holds for a line of an earlier table
too, because a translation of that table still sends its stores there, also
after the new base or size has reached the ``clk`` side. Any other snoop
removes every TLB entry that was loaded from that PTEG and stops any reload of
it from installing the contents it read before the snoop; such a reload reads
the PTEG again before it answers. Its credit is returned when
that is done, when the requests that were in the pipeline at the last removal
have passed the point at which they could still use the entry, and when every
R/C store to that PTEG is acknowledged that was queued or sent before the
snoop, or sent by a request that was in the pipeline when it arrived.

Guarantee: a request accepted at or after the edge that follows the edge at
which the credit pulse is sampled high never returns a translation that the
snooped write removed.

A snoop that finds no entry for its PTEG in the snoop filter returns its
credit within 8 cycles, so the unit takes one snoop per cycle with the 8
credits while no snoop needs a walk and no R/C store to its PTEG is open.
A snoop outside the table is credited within 2 cycles while no R/C store is
open and no table change is under way, and otherwise as a snoop that finds no
entry.

A table change is under way from the cycle in which a new base or size
reaches the ``clk`` side until the 256-cycle clearing of the filter that
follows it has ended. No snoop is probed in that time. Every snoop that is
not own and arrives then, inside the table or outside it, and every snoop
still waiting for its probe when the change lands, waits for the end of the
clearing. The filter is empty then, so such a snoop walks nothing. The
waiting snoops are probed one a cycle from the end of the clearing, and each
is credited within 8 cycles of its probe once the R/C stores to its line are
acknowledged. A snoop that needs a probe while the clearing after TLB
invalidate all or after the memory test runs also waits for its end. A snoop
outside the table with no R/C store open is not held by that clearing.

A snoop whose filter vector has k bits set needs a walk, which reads the group
tags of the four TLB sets of each set bit, one set a cycle. Walks run one at a
time, and a fill's access to the group-tag macro goes ahead of a walk's read.
With no fill in the way and no R/C store to the PTEG open, the credit pulse
of a snoop that needs a walk is sampled 16 + 4k or 17 + 4k cycles after the
snoop. The
filter may report an entry that is no longer there. The walk that follows
costs cycles but changes nothing that can be seen at the ports. A snoop may
also remove an entry of another PTEG whose group tag is the same (the tag
holds the 11 PTEG index bits of the filter vector and a 5-bit fold of the
bits above). Such an entry is loaded again by its next request, so only the
latency is seen.

Two requests in flight together can each send an R/C store for one PTE.
Both are correct, because each store only sets its bytes.

Memory test
-----------

Writing BIST_CONTROL with bit 0 set starts the memory test, unless it is
already busy. BIST_STATUS.busy is set once the start has crossed to the
``clk`` side. The unit then:

1. stops accepting requests and management operations,
2. answers every request already accepted, completes every reload and sends
   every queued R/C store and waits for its acknowledgement,
3. clears every SLB and TLB valid bit and runs March C- on all macros (25 at four threads) in
   parallel, with a solid and a checkerboard background,
4. clears the snoop filter and accepts requests again.

Snoops during the test are credited with no effect, because the TLB is empty
afterwards. SLB and TLB contents are lost: after the test every request takes
a segment fault until software writes the SLB again. When the march ends,
BIST_STATUS.done is set and BIST_STATUS.fail is set if any macro failed, with
the macro's bit in BIST_FAIL_LARGE or BIST_FAIL_SMALL. A new start clears
done, fail and both fail registers by the time busy reads as set. Done is set
while the snoop filter is still being cleared (step 4), so a start written
then is kept: busy reads as set once it has crossed, and the test begins when
the clearing ends. The test
takes under 20,000 ``clk`` cycles. The ``check`` bit makes every macro fail, which shows
that the fail flags work. It is taken with the start, so a write while the
test is busy changes BIST_CONTROL but not the running test.

A reset of one domain during the test:

- ``hresetn`` alone: the registers read their reset values while it is
  asserted, and the march goes on. An access held by the wait states after it
  ends can still read busy 0, and busy reads 1 from the next access on. At the
  end of the march done, fail and both fail registers report it.
- ``rst_n`` alone: the march is abandoned. Busy, done, fail and both fail
  registers read 0, and the unit goes through its start-up. A start after it
  runs a whole test.

Outside a march, BIST_STATUS and both fail registers read 0 while ``hresetn``
alone is asserted, and show the last run's done, fail and fail flags again
once it has ended. After ``rst_n`` alone they read 0.

BIST_FAIL_LARGE bit order: 0 to 3 TLB tag macros of ways 0 to 3, 4 to 7 TLB
data macros of ways 0 to 3, 8 to 15 filter macros 0 to 7 (filter vectors
256k to 256k + 255 in macro k), 16 group-tag macro. BIST_FAIL_SMALL bit
2t is the VSID macro of thread t and bit 2t + 1 its flags macro.

Resets
------

``rst_n`` alone clears the ``clk`` side: SLB and TLB valid bits, reloads,
queues, R/C stores and snoop state. Requests not yet answered get no response.
The east partners share ``rst_n``, so during it the snoop sender's credit
count goes to zero and L2 drops outstanding reads and acknowledgements.
Counting the first rising edge after ``rst_n`` falls as edge 1, the reset
synchronizer takes edges 1 and 2 and the output registers are cleared at edge
3. From edge 4 until ``rst_n`` ends, ``req_ready``, ``mgmt_ready``,
``rsp_valid``, ``l2_req_valid``, ``rc_valid`` and ``snp_credit`` are sampled
low. Transfers sampled at edges 1 to 3 count as cut by the reset. After it
ends, the unit asks the ``hclk`` side for a copy of the registers (which keep
their values), and clears the snoop filter. If ``hresetn`` discards that copy,
the ``clk`` side asks again once the ``hclk`` side is out of reset, and takes
the register values of that time. Once both are done, it raises ``req_ready``
and ``mgmt_ready`` and returns its 8 credits, one pulse per cycle. Counting
the first rising edge at which ``rst_n`` is sampled high as edge 1,
``req_ready`` is sampled high by edge 300 while ``hresetn`` is high and no
BIST start is waiting (from edge 262 to edge 277 in simulation). A request
offered in the first cycle after ``rst_n`` ends is accepted when ``req_ready``
rises and is translated with the copied registers.

``hresetn`` alone returns the registers to their reset values. It never starts
a copy. A copy that it cuts is either completed with the values written before
it, or discarded whole; the ``clk`` side never takes the reset values from
it, and keeps its current copy until the next write. A BIST start in flight is
likewise completed or discarded. Traffic on the ``clk`` side continues
undisturbed. CONTROL therefore reads 0 after ``hresetn`` alone while
responses still carry I set if the ``clk`` side's copy of inhibit is 1. The
next write to any of the five registers copies the reset values of the others
with it.

``rst_n`` alone clears the ``clk`` side's copy of every configuration value,
inhibit included, and leaves the registers as they are. The copy that the
``clk`` side asks for after ``rst_n`` brings CONTROL back before ``req_ready``
rises, so the first request accepted after ``rst_n`` already sees it. A
write while ``rst_n`` is low completes on ``hclk`` and may clear
CONFIG_STATUS.pending before the ``clk`` side has taken the value. The value
reaches the ``clk`` side with the start-up copy, still before ``req_ready``
rises.

A BIST start written while ``rst_n`` alone is low is kept. The ``clk`` side
takes it once ``rst_n`` has ended, and the march runs after the start-up
clearing, so busy reads 1 once the start has crossed, and ``req_ready`` rises
only when the march and its closing sweep have ended. Until the start has
crossed, BIST_STATUS reads 0 and a second start is ignored. A start that the
``clk`` side had taken before ``rst_n`` fell is abandoned with its march, as
Memory test says.

The start-up copy leaves CONFIG_STATUS.pending as it is, because only register
writes set it. With no write outstanding, pending reads 0 while ``rst_n`` is
low and through the whole start-up.

A write that ends shortly before ``rst_n`` rises can still be crossing when it
does, so that pending still reads 1 after the rise. Its value then reaches the
``clk`` side with that copy or a later one, still before ``req_ready`` rises,
so the first request accepted after ``rst_n`` sees it. A write made after
``rst_n`` has ended, while the start-up copy is still crossing, is copied once
the start-up copy ends, as any write during a copy is. Requests accepted after
pending has then been read back as zero use its value.

The slave's registers leave reset two or three ``hclk`` edges after
``hresetn`` rises, because of the reset synchronizer. An access whose address
phase falls in those cycles is held with wait states (``hreadyout`` low) and
served normally at the first edge out of reset, so no transfer is taken while
the registers are still in reset. Later accesses have no wait state.

When both resets end, the copy asked for by the ``clk`` side takes place once
the ``hclk`` side is out of reset.
