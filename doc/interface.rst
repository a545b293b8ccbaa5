.. ==========================================================================
.. interface.rst : ports, transfers and registers of the snoop filter
.. ==========================================================================

=====================================
Glenelg-SF snoop filter: interface
=====================================

The snoop filter (``sf_top``) tracks every line that the 32 cores of the chip
hold in their private L2 caches for one LLC slice. It answers one lookup a
cycle from the LLC tag pipeline, keeps a presence vector for each tracked
line, and when an allocation finds its set full it evicts an entry, sends a
multicast back-invalidate to the cores in the victim's presence vector over
the mesh, collects the acknowledgments and any dirty data, and writes dirty
lines to the home agent. This document gives everything that can be seen at
the ports and in the registers. The numbers in it are the ones that
verification uses.

1. Conventions
==============

Every port except ``axi_*`` is synchronous to the rising edge of ``clk``
(1,250 ps). The ``axi_*`` ports are synchronous to ``axi_clk`` (2,500 ps),
whose rising edges coincide with every second rising edge of ``clk``. A
cycle is a ``clk`` cycle unless stated. A transfer on a ``valid`` port takes
place in every cycle in which ``valid`` is high (and, for ``ha_``, ``ready``
is high). A credit is one cycle of a credit port high.

Addresses are line addresses ``la[39:0]`` (46-bit physical address, 64-byte
lines). The fields are used as follows.

=============  =============================================================
Bits           Use
=============  =============================================================
``la[3:0]``    slice, equal to ``slice_id`` on every well-formed request
``la[6:4]``    bank, one of eight
``la[14:7]``   set, one of 256 in the bank
``la[39:15]``  tag, 25 bits
=============  =============================================================

2. Ports
========

The ports of ``sf_top`` are listed below. Budgets count from the clock at the
neighbours' flops, which is 450 ps after the ``clk`` port.

=====================  ====  =====  ==============================================
Port                   Dir   Width  Description
=====================  ====  =====  ==============================================
``clk``                in    1      core clock, 800 MHz
``rst_n``              in    1      core reset, active low, synchronous to ``clk``
``axi_clk``            in    1      register clock, 400 MHz, ``clk`` divided by two
``rst_axi_n``          in    1      register reset, active low, synchronous to ``axi_clk``
``slice_id``           in    4      static strap, the slice number
``tp_req_valid``       in    1      request valid
``tp_req_data``        in    72     request payload and check bits (section 3.1)
``tp_req_credit``      out   8      one request credit returned for bank ``b`` on bit ``b``
``tp_rsp_valid``       out   1      response valid
``tp_rsp_data``        out   48     response (section 3.2)
``mesh_snp_valid``     out   1      snoop valid
``mesh_snp_data``      out   80     snoop (section 3.3)
``mesh_snp_credit``    in    1      one snoop credit returned by the mesh stop
``mesh_rsp_valid``     in    1      snoop response flit valid
``mesh_rsp_hdr``       in    16     snoop response header (section 3.4)
``mesh_rsp_data``      in    256    snoop response data beat
``mesh_rsp_credit``    out   1      one response credit returned to the mesh stop
``ha_wb_valid``        out   1      writeback beat valid
``ha_wb_hdr``          out   48     writeback header (section 3.5)
``ha_wb_data``         out   256    writeback data beat
``ha_wb_ready``        in    1      home agent accepts the beat
``axi_aw*``            both  --     AXI4-Lite write address (``axi_awaddr``, 12 bits)
``axi_w*``             both  --     write data (``axi_wdata``, 32 bits) and strobes
``axi_b*``             both  --     write response
``axi_ar*``            both  --     read address (``axi_araddr``, 12 bits)
``axi_r*``             both  --     read data (``axi_rdata``, 32 bits) and response
``axi_irq``            out   1      interrupt, level, in ``axi_clk``
``scan_en``            in    1      scan shift enable
``scan_in``            in    36     scan chain inputs
``scan_out``           out   36     scan chain outputs
=====================  ====  =====  ==============================================

The input and output delays are 810 ps for ``tp_``, 680 ps for ``mesh_``,
560 ps for ``ha_`` and 1,000 ps for ``axi_`` against ``axi_clk``. The resets
and the strap take half a cycle of their clock. The scan ports take half a
cycle of the 100 MHz shift clock.

3. Payloads
===========

3.1 Request
-----------

``tp_req_data[63:0]`` is the payload and ``tp_req_data[71:64]`` its check
bits.

==============  ======  ======================================================
Bits            Field   Meaning
==============  ======  ======================================================
``[3:0]``       op      0 LOOKUP, 1 RD_SHARED, 2 RD_UNIQUE, 3 EVICT, 4 to 15 reserved
``[8:4]``       core    requesting core
``[19:9]``      id      request ID, returned in the response
``[59:20]``     la      line address
``[63:60]``     rsvd    reserved, must be zero
``[71:64]``     check   SECDED check bits
==============  ======  ======================================================

The check bits form a (72,64) SECDED code. Data bit ``i`` is given the
``i``-th 7-bit number, counting from 3, that is not a power of two (3, 5, 6,
7, 9, ... 71). Check bits ``[70:64]`` are the XOR of the numbers of all data
bits that are one. Check bit ``[71]`` makes the XOR of all 72 bits zero.

On receipt the syndrome is the XOR of the received and recomputed check bits
``[70:64]``, and the parity is the XOR of all 72 bits. The outcome is:

=======  ===============  ====================================================
Parity   Syndrome         Outcome
=======  ===============  ====================================================
0        zero             no error
1        zero             check bit 71 flipped; corrected, counted
1        a power of two   that check bit flipped; corrected, counted
1        a data number    that data bit flipped; corrected, counted
1        other            uncorrectable
0        non-zero         uncorrectable
=======  ===============  ====================================================

A corrected request is processed as if it had arrived without error. An
uncorrectable request is dropped: it gets no response and no credit, it is
counted in ``ECC_UNCORRECTABLE``, its syndrome is logged in ``ECC_LOG``, and
``IRQ_STATUS[0]`` is set. Because its bank and ID are unknown, its sender
loses one credit; this is a fatal error of the link.

A request is malformed when its opcode is reserved, its reserved bits are not
zero, or ``la[3:0]`` differs from ``slice_id``. A malformed request is
answered with ``conflict = 1``, ``hit = 0``, ``way = 0`` and ``presence = 0``,
changes nothing, returns its credit to bank ``la[6:4]`` as usual and is
counted in ``MALFORMED``.

3.2 Response
------------

==============  ==========  ==================================================
Bits            Field       Meaning
==============  ==========  ==================================================
``[0]``         hit         the line was found in the directory
``[3:1]``       way         hit way, or the way allocated on a miss, else 0
``[35:4]``      presence    presence vector before the request's update, 0 on a miss
``[36]``        conflict    the request was not performed and must be retried
``[47:37]``     id          the request's ID
==============  ==========  ==================================================

3.3 Snoop
---------

==============  ==========  ==================================================
Bits            Field       Meaning
==============  ==========  ==================================================
``[1:0]``       opcode      always 1 (back-invalidate)
``[7:2]``       entry       pending-eviction entry, echoed in the response
``[39:8]``      mask        destination cores, the victim's presence vector
``[79:40]``     la          victim line; ``la[3:0]`` is ``slice_id``, ``la[6:4]`` the bank
==============  ==========  ==================================================

The opcode field is shared with the LLC's own snoops on the mesh. This block
sends only back-invalidates, so ``mesh_snp_data[1:0]`` is constant (01).

3.4 Snoop response
------------------

================  ==========  ================================================
Bits              Field       Meaning
================  ==========  ================================================
``[2:0]``         bank        ``la[6:4]`` of the snoop, echoed
``[8:3]``         entry       entry of the snoop, echoed
``[13:9]``        core        responding core
``[14]``          data        the flit carries a dirty data beat
``[15]``          beat        beat number of a data flit, 0 for a clean flit
================  ==========  ================================================

A clean acknowledgment is one flit with ``data = 0``. A dirty acknowledgment
is two flits with ``data = 1`` in consecutive cycles, beat 0 then beat 1,
each carrying 256 bits of the line on ``mesh_rsp_data`` (beat 0 holds bytes 0
to 31). A dirty acknowledgment counts when its second flit arrives.
``mesh_rsp_data`` is not read on a clean flit.

3.5 Writeback
-------------

==============  ==========  ==================================================
Bits            Field       Meaning
==============  ==========  ==================================================
``[39:0]``      la          line address
``[44:40]``     core        core that returned the dirty data
``[45]``        beat        0 for bytes 0 to 31, 1 for bytes 32 to 63
``[47:46]``     rsvd        zero; reserved for partial-line writebacks
==============  ==========  ==================================================

A writeback is two beats, beat 0 first. The second beat may be held by
``ha_wb_ready`` but always follows the first before any beat of another line.

4. Operation
============

4.1 Directory
-------------

Each bank holds 256 sets of 8 ways. An entry holds a tag, a 32-bit presence
vector and a state: I (invalid), S (one or more clean sharers), E (exactly
one owner, which may have modified the line without telling the filter), or
DISABLED (the way of that set is out of use after a tag parity error). An
entry that becomes I or DISABLED is written with tag and presence zero.

4.2 Requests
------------

A request acts as follows, where ``c`` is the requesting core and ``P`` the
entry's presence before the request.

=============  =================================================  ===================================
Opcode         Hit                                                Miss
=============  =================================================  ===================================
LOOKUP         no update                                          no allocation
RD_SHARED      ``P | c``; E becomes S unless ``P`` is only ``c``  allocate, presence ``c``, state E
RD_UNIQUE      presence ``c``, state E                            allocate, presence ``c``, state E
EVICT          ``P & ~c``; an empty entry becomes I               no action
=============  =================================================  ===================================

The response gives ``P``, so that the LLC knows whom to snoop for its own
actions. The filter sends back-invalidates only for its own victims.

An allocation takes the lowest invalid way of the set. When no way is
invalid, it takes the way at the bank's round-robin pointer, or the next way
after it that is not DISABLED, evicts that way's line, and moves the pointer
to the way after the victim. The pointer is zero after reset and shared by all sets of the bank
and moves only on such an eviction, never on a forced eviction after a
parity error. The new line is written into the
victim's way in the same directory write that removes the victim.

4.3 Conflicts
-------------

A response with ``conflict = 1`` means that the request changed nothing and
must be retried. Its ``hit``, ``way`` and ``presence`` fields are zero.
Conflict is returned when (in this order of precedence):

1. the request is malformed (section 3.1);
2. a directory parity error was found in the set (section 4.7), tag errors
   first;
3. the line matches a pending victim (section 4.5), unless the request is an
   EVICT;
4. an allocation needs a victim and the pending-eviction table has no free
   entry, or its allocation buffer is occupied and does not write its mask
   in that cycle.

An EVICT whose line matches a pending victim is answered with ``conflict =
0``, ``hit = 0`` and ``presence = 0`` and changes nothing. The core has
already dropped the line, and the back-invalidate in flight will be
acknowledged by it anyway. Were the EVICT retried instead, it could meet a
later allocation of the same line for the same core and remove it.

The LLC must keep the requests of one core for one line in their original
order across retries: it may not send a later request of that core for that
line while an earlier one awaits retry.

4.4 Ordering and latency
------------------------

A bank accepts a request at most every second cycle, never three cycles
after the previous one, and a request to the same set as its bank's previous
request waits until four cycles after that one. A request that is accepted
in cycle 0 is answered in cycle 6 when, on arrival, its bank queue is empty,
its bank may take it in cycle 1, and no queue head of another bank has been
passed over for eight cycles. Every other request meets a bank conflict, and
each cycle that it waits in its queue adds to its latency. Responses of one
bank leave in the order of their requests. The order of responses of
different banks is free.

Requests to one set are performed in the order in which they leave the bank
queue, which is their arrival order. Each sees the directory as its
predecessor left it.

The scheduler issues one request a cycle. A queue head is passed over in
each cycle in which it may issue and another request is issued, and after
eight such cycles it is overdue. A request that arrives at an empty queue of
a bank that may take it is issued in the cycle after its arrival, ahead of
the queue heads, unless a head is overdue. While any head is overdue, no
request bypasses its queue and the overdue heads issue in round-robin order
starting after the last bank issued (bank 0 first after reset); otherwise
the queue heads that may issue are taken in that order. A request that does
not bypass can issue from its queue, and is passed over, from cycle 2 on. A
head is therefore passed over at most 15 times.

4.5 Pending evictions
---------------------

Each bank has a pending-eviction table of ``PET_ENTRIES`` entries (48). An
eviction takes a free entry, holding the victim's line address and an
acknowledgment mask equal to its presence vector. Every later request to
that line matches the entry, from the request issued two cycles after the
evicting one onwards, until the entry is freed.

The back-invalidate leaves with the mask as destination once the entry's
mask is written, which waits while acknowledgments use the table's write
port. Each acknowledgment from core ``c`` to entry ``e`` clears bit ``c`` of
its mask. An entry is freed when its mask is empty and, if dirty data came
back, when the home agent has accepted the second beat of its writeback.
Until then every request to the line gets conflict, so memory holds the data
before the line can be fetched again. A request that reaches ``tp_req_data``
before the flit (or the accepted writeback beat) that frees the entry, and
waits in no queue, still meets it, and one that arrives 24 or more cycles
after that flit no longer does; in between the outcome is free.

Any acknowledgment may carry dirty data: a core holding the line modified
returns it, whatever state the directory recorded, since an E owner may have
written the line and an LLC downgrade may be in flight. A dirty slot in the
bank's dirty-line buffer (32 slots) is taken when the first beat arrives, and
the writeback is requested once both beats are written, without waiting for
other acknowledgments of the entry. A dirty line takes the lowest-numbered free
slot. Slots with a line ready are written back in round-robin order of slot
number, starting after the slot written back last (slot 0 first after
reset), so the order of a bank's writebacks follows from the order in which
its dirty lines arrive and complete.

The following are protocol errors: an acknowledgment for an entry that is
not pending or whose snoop has not left, from a core not in its mask, a
second dirty acknowledgment for one entry, or a beat-1 flit without its
beat 0. Each is counted once in the bank's ``PROTOCOL_ERRORS``, logged in
its ``PROTOCOL_LOG``, sets ``IRQ_STATUS[2]`` and is otherwise ignored. A
dirty pair that fails is counted and logged at its beat 0 and its beat 1
is dropped. A beat 0 that is not
followed by its beat 1 in the next cycle releases its slot and changes
nothing else.

4.6 Credits
-----------

``tp_``: four credits a bank. A credit for bank ``b`` is returned on
``tp_req_credit[b]`` in the cycle after a request of bank ``b`` leaves its
queue. After reset each bank first clears its directory (256 cycles); then
four credits are returned for each bank, one a cycle on the bank's own bit,
all eight banks in the same four cycles. ``tp_req_valid`` is
ignored until every bank has cleared its directory, which is before the
first credit is returned.

``mesh_`` snoops: the mesh stop returns one credit a snoop buffer on
``mesh_snp_credit``. The block sends at most one snoop a cycle. Banks with a
snoop waiting are served in round-robin order of their number, starting
after the bank served last (bank 0 first after reset), so while credits are
available a waiting snoop leaves behind at most seven snoops of other banks. The mesh stop never holds
more than 255 of its credits returned and unused. The block's counter is zero in reset, and credits
returned from the first cycle after ``rst_n`` rises are counted.

``mesh_`` responses: eight credits of one flit each. They are returned once
after reset, one a cycle, and then one for every flit that the block
consumes. While a bank has 12 or fewer free dirty slots, credits are held
back, so that a dirty acknowledgment always finds a slot.

``ha_``: valid and ready. ``ha_wb_valid`` and the beat stay unchanged until
``ha_wb_ready`` is high.

4.7 Errors
----------

==========================  ==================================================  ==========================
Error                       Action                                              Reported
==========================  ==================================================  ==========================
request, one bit            corrected, request performed                        ``ECC_CORRECTED``
request, two bits           dropped, no response or credit                      ``ECC_UNCORRECTABLE``, ``ECC_LOG``, IRQ bit 0
malformed request           conflict, nothing changed                           ``MALFORMED``
directory tag parity        way set DISABLED, conflict                          bank ``TAG_ERRORS``, ``ERROR_LOG``, IRQ bit 1
directory presence or       its line evicted with a mask of all 32 cores, its   bank ``PARITY_ERRORS``, ``ERROR_LOG``
state parity                way left I (a DISABLED way too), conflict
mesh protocol error         ignored                                             bank ``PROTOCOL_ERRORS``, ``PROTOCOL_LOG``, IRQ bit 2
==========================  ==================================================  ==========================

Parity is kept per field: two bits on the tag (bits 12 to 0 and 24 to 13),
two on the presence (bits 15 to 0 and 31 to 16) and one on the state, even
parity, so an all-zero entry is valid and I. Tag parity is checked on S and E
entries, presence and state parity on every entry. When several ways of a set
fail, a tag error acts before a presence or state error, and the lowest way
first. A forced eviction that finds no free pending-eviction entry, or the
allocation buffer occupied and not writing its mask in that cycle, is tried
again by the next request to the set. ``PARITY_ERRORS`` and ``ERROR_LOG``
change only when the forced eviction takes place, so a retried fault is
counted once; an entry with both presence and state errors is logged as a
presence error. A forced eviction sends its back-invalidate to the line that
the entry's stored tag names, even for an entry whose state was unreadable.

5. Registers
============

The registers are reached over AXI4-Lite with 32-bit words. Every writable
bit lies in byte 0, so a write acts only when ``axi_wstrb[0]`` is high and
``axi_wstrb[3:1]`` is not read. An access to an address that is not listed,
or not a multiple of four, answers SLVERR. Writes to read-only registers are
ignored and answer OKAY. Counters are 32 bits and wrap. The block answers
only OKAY (00) and SLVERR (10), so ``axi_bresp[0]`` and ``axi_rresp[0]`` are
always zero. A read and a write that are both pending are carried out one
after the other.

=========  ======================  ====  ======  =======================================
Address    Name                    Type  Clock   Description
=========  ======================  ====  ======  =======================================
0x000      ``ID``                  RO    axi     0x5346_0100
0x004      ``IRQ_ENABLE``          RW    axi     bits 2:0 enable the ``IRQ_STATUS`` bits, zero after ``rst_axi_n``
0x008      ``IRQ_STATUS``          W1C   core    0 request uncorrectable, 1 tag parity, 2 mesh protocol
0x00C      ``ECC_CORRECTED``       RO    core    requests with one corrected bit
0x010      ``ECC_UNCORRECTABLE``   RO    core    requests dropped as uncorrectable
0x014      ``MALFORMED``           RO    core    malformed requests
0x018      ``ECC_LOG``             RO    core    6:0 syndrome and 7 parity of the last uncorrectable request
0x100      bank 0, word 0          --    core    bank ``b`` word ``r`` (0 to 11) at 0x100 + 0x40 b + 4 r
=========  ======================  ====  ======  =======================================

Each bank has these words. ``LOOKUPS`` counts every request that reaches
the bank, malformed ones included, and ``HITS`` the responses with ``hit =
1``. Bits that the tables leave out read as zero.

====  ====================  ====  ===============================================
Word  Name                  Type  Description
====  ====================  ====  ===============================================
0     ``LOOKUPS``           RO    requests received by the bank
1     ``HITS``              RO    requests that hit
2     ``ALLOCATIONS``       RO    misses that allocated an entry
3     ``EVICTIONS``         RO    pending-eviction entries freed
4     ``CONFLICTS``         RO    responses with conflict
5     ``PARITY_ERRORS``     RO    presence or state parity errors
6     ``TAG_ERRORS``        RO    tag parity errors
7     ``PROTOCOL_ERRORS``   RO    mesh protocol errors
8     ``STATUS``            RO    5:0 entries in use, 11:6 free dirty slots, 12 directory ready
9     ``ERROR_LOG``         RO    7:0 set, 10:8 way, 12:11 field (1 tag, 2 presence, 3 state)
10    ``INJECT``            RW    1:0 field to corrupt in the next directory entry written
                                  (0 none, 1 tag, 2 presence, 3 state); cleared once used.
                                  Requests that write an entry: RD_SHARED, RD_UNIQUE and
                                  EVICT hits, allocations and parity repairs; LOOKUPs,
                                  misses without allocation, conflicts and malformed
                                  requests write nothing.
                                  The first parity bit of that field is inverted. A write in
                                  the cycle of use wins.
11    ``PROTOCOL_LOG``      RO    5:0 entry, 10:6 core and 12:11 kind of the last mesh
                                  protocol error (1 clean acknowledgment rejected, 2 dirty
                                  beat 0 rejected, 3 beat 1 without its beat 0)
====  ====================  ====  ===============================================

``PROTOCOL_LOG`` holds the last mesh protocol error of the bank since
``rst_n`` and is zero after reset, so a kind of 0 means that no error has
been logged. The entry and core are those of the flit that caused the
error. The log is loaded one cycle before ``PROTOCOL_ERRORS`` counts the
same error, so a read can return the new log with the old count. A dirty
pair rejected at its beat 0 is logged with kind 2, and its beat 1 is not
logged. ``PROTOCOL_LOG`` is present with ECO 1, in the ECO'd layouts, the
1 GHz grade and the wide derivative. In the 800 MHz base (``sf_bank``,
``sf_top``) bank word 11 is not listed, and an access to it answers
SLVERR.

``axi_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. An
error that sets a bit of ``IRQ_STATUS`` in the cycle in which a write clears
it leaves the bit set.
Core-domain registers are read and written through a handshake that acts
exactly once in ``clk`` for each AXI access.

6. Resets
=========

``rst_n`` is synchronous to ``clk`` and resets the core domain: the front
end, the banks and the mesh and writeback ports. It must be held low for at
least 16 ``clk`` cycles. The tag pipeline, the mesh stop and the home agent
share it and leave reset in the same cycle, and flits in flight are
discarded. While ``rst_n`` is low, from the cycle after it falls, no port accepts a
transfer: no credit is returned, ``tp_rsp_valid``, ``mesh_snp_valid`` and
``ha_wb_valid`` are low, and ``mesh_rsp_valid`` and ``tp_req_valid`` are
ignored. A core reset alone
leaves the AXI domain running. AXI accesses to core-domain registers then
answer SLVERR until every bank is out of reset, including one that was open
when ``rst_n`` fell, unless the core domain answered it before ``rst_n``
fell. That one answers OKAY with its answer.

``rst_axi_n`` is synchronous to ``axi_clk`` and resets the AXI domain. It
must be held low for at least 8 ``axi_clk`` cycles. While it is low, from
its first ``axi_clk`` edge, the AXI slave accepts nothing, ``axi_bvalid``,
``axi_rvalid`` and ``axi_irq`` are low, and a pending response is lost. An AXI reset alone leaves the
core running, with its registers and counters as they are. A core-domain
access that was launched before ``rst_axi_n`` fell is carried out in the core
and its response is lost with the AXI domain. No access is launched while
``rst_axi_n`` is low.

7. Scan
=======

``scan_en`` high selects scan shift. The chains are inserted after synthesis:
chains ``4b`` to ``4b+3`` pass through bank ``b`` and chains 32 to 35 through
the top's own registers. In the RTL the top connects ``scan_in[4b+3:4b]``,
``scan_out[4b+3:4b]`` and ``scan_en`` to bank ``b``, whose ``scan_out`` is
zero and whose ``scan_in`` is unread until the chains are stitched;
``scan_out[35:32]`` is zero and ``scan_in[35:32]`` unread likewise.

8. Bank partition ports
=======================

The bank partition ``sf_bank`` is placed eight times. Its ports are listed
below, for the top's integration and the partition's own constraints. Every
input goes to a register through at most a few gates, and every output comes
from a register, so that the spine's wire delay has most of the cycle.

==================  ====  =====  ============================================================
Port                Dir   Width  Description
==================  ====  =====  ============================================================
``clk``, ``rst_n``  in    1      clock; reset from the station's reset stage
``req_valid``       in    1      request for this bank, one cycle
``req``             in    52     51 malformed, 50:49 op, 48:44 core, 43:33 id, 32:8 tag, 7:0 set
``rsp_valid``       out   1      response, exactly three cycles after ``req_valid``
``rsp_data``        out   48     response as on ``tp_rsp_data``; zero while ``rsp_valid`` is low
``init_done``       out   1      directory cleared after reset
``snp_valid``       out   1      snoop to the station's skid queue
``snp``             out   71     70:38 la[39:7], 37:6 mask, 5:0 entry; zero while ``snp_valid`` is low
``snp_credit``      in    1      one skid entry left for the mesh port; the bank starts with
                                 three, and its oldest snoop counts as sent
``mrsp_valid``      in    1      mesh response flit for this bank
``mrsp``            in    13     12 beat, 11 data, 10:6 core, 5:0 entry
``mrsp_data``       in    256    data beat
``dlb_low``         out   1      12 or fewer free dirty slots
``wb_req``          out   1      a ready dirty line that no grant has claimed
``wb_grant``        in    1      the gather takes one of this bank's lines; one cycle
``wb_valid``        out   1      writeback beat; beat 0 three cycles after the grant, beat 1 in the next
``wb_hdr``          out   39     38 beat, 37:33 core, 32:0 la[39:7]; zero while ``wb_valid`` is low
``wb_data``         out   256    data beat; zero while ``wb_valid`` is low
``wb_done``         in    1      the home agent accepted the second beat of the bank's oldest granted line
``csr_valid``       in    1      register access for this bank, one cycle
``csr_write``       in    1      write
``csr_addr``        in    4      word
``csr_wdata``       in    32     write data
``csr_ready``       out   1      access done, one cycle, within four cycles of ``csr_valid``
``csr_rdata``       out   32     read data; zero while ``csr_ready`` is low
``err_fatal``       out   1      one cycle for each tag parity error
``err_proto``       out   1      one cycle for each mesh protocol error
``scan_en``         in    1      scan shift enable
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
==================  ====  =====  ============================================================

A bank receives requests that keep the rules of section 4.4, and none before
``init_done``. It never stalls: whatever it cannot perform it answers with
conflict. The gather grants in every second cycle at most, over all banks,
so the beats of two lines never meet on the spine. ``wb_req`` read in the
cycle after a grant already leaves out the granted line. A bank can hold up
to eight granted lines, which it sends in grant order, and ``wb_done`` comes
back for them in the same order.
