.. ==========================================================================
.. specification.rst : design, pipeline, memories and verification plan
.. ==========================================================================

=========================================
Glenelg-SF snoop filter: specification
=========================================

1. Design
=========

The snoop filter sits beside one slice of the last-level cache (LLC) and is
inclusive of the private L2 caches of the chip's 32 cores. For each line
whose address belongs to the slice and that any core holds, the filter keeps
an entry with the line's tag, a presence vector of one bit a core, and a
state. The LLC tag pipeline sends it a request for each core access that
changes or needs the presence of a line. The filter answers with the
presence vector, so the LLC knows which cores to snoop, and updates the
entry as the request requires.

A core may only hold a line that the filter tracks. When an allocation finds
its set full, the filter picks a victim entry and sends a back-invalidate to
the cores in the victim's presence vector, as one multicast snoop on the
mesh. It collects the acknowledgments, keeps any dirty data that comes back,
and writes that data to the home agent. Until the victim's last
acknowledgment has arrived and its dirty data has been accepted by the home
agent, requests for the victim's line are answered with conflict, so the
line cannot be fetched again before memory holds its data.

The directory is split into eight banks by ``la[6:4]``. Each bank holds 256
sets of 8 ways and takes one request every two cycles. The top distributes
requests to the banks, gathers their responses, snoops and writebacks, and
holds the registers. The block accepts one request a cycle and answers it six
cycles later when its bank is free. The ports, payloads, request actions,
registers and resets are defined in the interface specification and are not
repeated here.

The main sizes follow from the address split and the core count.

=========================  ===========  =====================================================
Quantity                   Value        Derivation
=========================  ===========  =====================================================
tag                        25 bits      40 line-address bits less 4 slice, 3 bank and 8 set bits
directory entry            64 bits      25 tag, 32 presence, 2 state and 5 parity bits
directory word             128 bits     two ways, so one set of 8 ways is 4 words
entries a bank             2,048        256 sets of 8 ways
entries in the block       16,384       8 banks, so 1 MiB of 64-byte lines tracked a slice
bank request rate          0.5 a cycle  one read and one write of the single-port macros
block request rate         1 a cycle    one request a cycle on the ``tp_`` port
pending-eviction entries   48 a bank    section 5.4
dirty-line slots           32 a bank    section 5.2
snoop skid entries         3 a bank     section 5.3
=========================  ===========  =====================================================

2. Units
========

The top ``sf_top`` holds the shared logic along a horizontal spine and
places the bank partition ``sf_bank`` eight times, as ``u_bank0`` to
``u_bank3`` in the upper row (west to east) and ``u_bank4`` to ``u_bank7``
in the lower row. The shared buses run once along the spine and are tapped
or merged (AND-OR) at each station.

The units are listed below with their place.

================  =====  =====  ============================  ========================================================
Unit              Level  Count  Placement                     Function
================  =====  =====  ============================  ========================================================
``sf_front``      top    1      west end of the spine         request input register, SECDED check and correction,
                                                              format check, eight 4-entry bank queues, scheduler
                                                              with pass-over counters, issue register, request
                                                              credits, response output register, error counters
``sf_station``    top    4      spine, one a column of two    request taps, a 3-entry snoop skid queue a bank,
                                banks                         writeback beat registers, merges of the response, snoop,
                                                              writeback and register buses, reset and register-bus
                                                              stages of its banks (station ``s`` serves banks ``s``
                                                              and ``s+4``)
``sf_snp_arb``    top    1      spine centre, north           round-robin grant of one snoop a cycle over the skid
                                                              queues, 8-bit mesh snoop credit counter, slice and
                                                              bank insertion, output register
``sf_mrsp``       top    1      spine centre, north           mesh response input register, broadcast to the banks on
                                                              one 256-bit spine bus, response credits
``sf_wb_gather``  top    1      spine centre, south           writeback grant of a line every second cycle, 7-beat
                                                              buffer at the ``ha_`` port, acceptance pulse to the bank
``sf_csr``        top    1      west end, by the AXI pins     AXI4-Lite slave, AXI-domain registers, ``axi_irq``,
                                                              toggle handshake to the core-domain register bus
``sf_rst``        top    1      west end, by the reset pins   reset pipelines of both clock domains
``sf_lookup``     bank   8      between the directory macros  directory access and clear, parity check, 8-way compare,
                                                              victim choice, presence update, response, directory
                                                              write
``sf_pet``        bank   8      between directory and pins    pending-eviction table, line match, allocation buffer,
                                                              acknowledgment masks, entries of the snoops in the
                                                              station, protocol error log
``sf_snpgen``     bank   8      beside ``sf_pet``             snoop output register and skid credits
``sf_dlb``        bank   8      by the buffer macros          dirty-line buffer and its slot allocator
``sf_wb``         bank   8      beside ``sf_dlb``             writeback of completed dirty lines, list of granted lines
``sf_bank_csr``   bank   8      near the request pins         counters, status, error log, error injection
================  =====  =====  ============================  ========================================================

The floorplan and grid document gives the outlines, the macro placement
(section 2) and the pin assignment (sections 3 and 6). The clocking and constraints document gives the clock trees
(section 3) and the split of each top-to-bank path between the spine and the
bank (section 4.2).

3. Lookup pipeline
==================

3.1 Cycle by cycle
------------------

A request on the ``tp_`` port in cycle 0 that finds its bank queue empty and
its bank free is issued in cycle 1 and answered in cycle 6. The bank sees the
request in cycle 2 and answers in cycle 5, three cycles later. The
cycles are given below.

=====  ===========================  ===================================================================
Cycle  Unit                         Work
=====  ===========================  ===================================================================
0      ``sf_front``                 request on the port, loaded into the input register
1      ``sf_front``                 SECDED check and correction, format check, bank decode, enqueue,
                                    issue of one queue head (a request to an empty queue bypasses
                                    it unless a head is overdue), issue register loaded
2      spine, ``sf_bank``           request bus with a one-hot valid, bank input register loaded
3      ``sf_lookup``, ``sf_pet``    set address to the four directory macros, line matched against
                                    all pending victims, match registered
4      ``sf_lookup``                read data: parity, 8-way compare, hit way, victim, conflict,
                                    allocation, response register loaded, new pending victim
                                    loaded into the match flops
5      ``sf_lookup``, spine         ``rsp_valid`` from the bank, response merged along the spine into
                                    the top output register, update word formed and registered
6      ``sf_front``, ``sf_lookup``  response on ``tp_rsp_valid`` and ``tp_rsp_data``, directory write
=====  ===========================  ===================================================================

With the issue cycle called ``t`` (cycle 1 above), a request reads the
directory in ``t+2`` and writes it in ``t+5``. The update word is the whole
128-bit word of the macro that holds the changed way, formed from the read
data, so the other way in that word is written back unchanged. A read or
EVICT that hits, an allocation and the handling of a parity error write the
directory. A LOOKUP, a miss that allocates nothing, a conflict and a
malformed request write nothing, so error injection (``INJECT``) waits for
the next request of the first kind.

The read-data cycle is the longest of the bank. The directory macros deliver
their data 218 ps after the clock in their typical view, 240 ps with the 10%
derate. Their clock pins are clocked 30 ps before the mean of the flops
(clocking and constraints document, section 3.3), so after the 40 ps setup
uncertainty about 1,000 ps of the cycle remain for the parity trees, the compare, the
victim choice and the response register.
Victim choice is therefore kept to the lowest invalid way or a round-robin
pointer, both of which fit beside the compare.

3.2 Slot rule and same-set interlock
------------------------------------

The directory macros are single-port, so each bank cycle holds at most one
access. The scheduler applies the following rule to the gap ``d`` between a
request and the previous request issued to the same bank.

======  ============  =====================================================
``d``   Issue         Reason
======  ============  =====================================================
1       no            a later gap of 2 would place two requests 3 apart
2       another set   one read and one write each two cycles
3       no            the read would fall on the previous request's write
4 +     any set       no hazard remains
======  ============  =====================================================

The rule prevents collisions. Take two requests of one bank issued in
``t1 < t2``, with ``d = t2 - t1``. The first uses the macros in ``t1+2``
(read) and ``t1+5`` (write), the second in ``t2+2`` and ``t2+5``. Two reads
or two writes coincide only when ``d = 0``, which one issue a cycle rules
out, and a write of the second cannot meet a read of the first because it
comes later. The read of the second meets the write of the first only when
``t2+2 = t1+5``, that is ``d = 3``. Neighbouring requests are not 3 apart
by the rule. Requests that are not neighbours are separated by at least two
gaps of 2 or more, hence by 4 cycles or more. No pair of a bank's requests is
therefore 3 cycles apart, and no read meets a write.

The interlock prevents stale reads. The write of the first request lands at
the end of ``t1+5``, so a second request to the same set must read in
``t1+6`` or later, that is ``d >= 4``. The interlock holds a request for the
same set as its bank's previous request until 4 cycles after that request.
Requests that are not neighbours are 4 or more apart anyway, so only the
previous request has to be compared. The same bound protects the update
word. Between the read in ``t1+2`` and the write in ``t1+5`` no other
request reads or writes the set, so the way that shares the word is written
back as it was.

A bank thus takes one request every two cycles, and a set one every four
cycles. Eight cores polling one line get a lookup every four cycles. A
bypass of the update word into the compare would double that rate, but it
would lengthen the read-data cycle, so it is not built.

3.3 Pending-victim match
------------------------

Each request is matched against the line addresses of all pending victims
of its bank, held in flops, in its directory-read cycle (``t+2``), and the
match is registered beside the read data. An allocation issued in ``t``
chooses its victim in ``t+3`` and loads the victim's line into the match
flops at the end of that cycle. A later request of the bank is issued in
``t+2`` or later and matches in ``t+4`` or later, so it sees the new entry.

The match is what keeps a victim's line from being fetched again. The victim
is in the same set as the allocating request, so a request for it waits for
the interlock and is issued in ``t+4`` at the earliest. It reads in ``t+6``,
after the write in ``t+5`` has replaced the victim, and finds no tag. Only
the match tells it that the line is still pending, and the flops are loaded
two cycles before it looks. A request that matches an entry in the cycle in
which the entry is freed gets conflict and is retried, which is safe.

3.4 Scheduler and latency
-------------------------

The scheduler issues at most one request a cycle. A request that arrives at
an empty queue, and whose bank may take it in cycle 1 under section 3.2,
bypasses the queue and is issued in cycle 1 ahead of the queue heads. In all
other cases the request waits in its queue, and each cycle the scheduler
issues the first head that may issue, in round-robin order from the bank
after the one issued last.

Each bank counts the cycles in which its head may issue but another request
is issued. The count returns to zero when the head issues. A head passed
over eight times is overdue. While any head is overdue no request bypasses
its queue, and only the overdue heads issue, in the same round-robin order.
An overdue head can always issue, because its bank has taken nothing while
it waited, so the flag is taken from the count alone and stays off the
bypass path. At most seven other overdue heads go first, so a head is
passed over at most 15 times (interface specification, section 4.4).

A request's latency is six cycles plus the cycles it waits in its queue. A
request that arrives at an empty queue, whose bank may take it in cycle 1
and while no head is overdue, is answered in cycle 6, with one cycle of
margin on the limit of 7 cycles. Every other request meets a bank conflict.
The wait of a bank conflict is bounded as follows. A queue head is held by
the slot rule or the interlock for at most three cycles after the previous
request of its bank and is then passed over at most 15 times, so it issues
within 19 cycles of that request. A queue holds at most four requests, one a
credit, so a request issues at most 4 x 19 = 76 cycles after its arrival and
is answered by cycle 82. This is a bound from the rule and is not reached in
the bench. The testbench checks the 6-cycle latency on every request that
meets no bank conflict, and the workload run reports the latency of all
requests as a spread and the longest queue wait (section 8.1).

Four credits a bank are enough for the bank's full rate. A request that
leaves its queue in cycle 1 returns its credit on the port in cycle 2
(interface specification, section 4.6), and the tag pipeline can use it in
cycle 3, so a credit loop takes ``3 + w`` cycles for a queue wait of ``w``.
At one request every two cycles four credits cover a wait of up to 5 cycles
a request.

4. Directory and memories
=========================

4.1 Directory entry
-------------------

An entry is 64 bits. Each way of a set has one, and the four directory
macros hold ways ``2m`` (bits 63:0) and ``2m+1`` (bits 127:64) in macro
``m``, at the set's address. The fields are listed below.

=========  ==================  =============================================
Bits       Field               Content
=========  ==================  =============================================
[24:0]     tag                 ``la[39:15]``
[56:25]    presence            one bit a core
[58:57]    state               0 I, 1 S, 2 E, 3 DISABLED
[60:59]    tag parity          even parity of tag bits 12:0 and 24:13
[62:61]    presence parity     even parity of presence bits 15:0 and 31:16
[63]       state parity        even parity of the state
=========  ==================  =============================================

Even parity makes an all-zero entry a valid I entry, so the directory clear
after reset writes zeros. The clear takes 256 cycles, one set a cycle in all
four macros, and then the bank raises ``init_done``. A set that holds
DISABLED ways has fewer ways in use, and a set whose eight ways are all
DISABLED has no victim, and answers all allocations with conflict.

4.2 Memories
------------

Each macro sits behind a wrapper in ``rtl/common`` (``sf_dir_ram``,
``sf_pet_ram``, ``sf_dlb_ram``). A bank holds nine macros, the block 72. They
are listed below for the default of 48 pending-eviction entries.

=========================  ======================  ==========  ==================================================
Use                        Macro                   Count a     Organisation
                                                   bank
=========================  ======================  ==========  ==================================================
directory                  ``fakeram_256x128``     4           single port, one word a set, two ways a word, all
                                                               four read with the same set address
pending-eviction masks     ``fakeregfile_64x64``   1           one read and one write port, one word an entry
                                                               (48 of 64 used), acknowledgment mask and status
                                                               in bits 45:0, upper 18 bits zero
dirty-line buffer          ``fakeregfile_64x64``   4           one read and one write port, word address
                                                               ``{slot, beat}``, macro ``k`` holds bits
                                                               ``64k+63`` to ``64k`` of each 256-bit beat
=========================  ======================  ==========  ==================================================

At 32 entries or fewer, ``sf_pet_ram`` places a ``fakeregfile_32x46``
instead. The macros have only a typical view (0.7 V, 25 C). Timing uses that
view at all corners with a 10% derate, so all timing, power and IR figures
that rest on the macros are estimates. The behavioural models in
``macros/`` give an unknown read word after an idle cycle of the directory
macro, and the register files return the old word when a read and a write
meet at one address. The design uses no such word. Directory data is taken
only in the cycle after a read, and the bypass of section 5.1 replaces a
mask that is read in the cycle of its write.

Each macro clock pin has a clock gate of its own (``sf_clock_gate``), so a
macro is clocked only in the cycles of an access on that port. A directory
macro's gate is enabled by its chip enable, and a register file's read and
write clocks by its read and write enables. Every gate takes ``scan_en`` as
its test enable. ``sf_clock_gate`` instantiates the kit's latch-based clock
gate (``ICGx1_ASAP7_75t_R``), so that every simulation latches the enable
while ``clk`` is low, as the layout does.

5. Evictions
============

5.1 Pending-eviction table
--------------------------

Each pending entry holds its victim's line address ``la[39:7]`` and a valid
bit in flops, for the match of section 3.3, and its acknowledgment mask and
status in the table's macro. An allocation takes the lowest free entry and
places ``{entry, line, mask}`` in a one-entry allocation buffer. The buffer
writes the mask into the macro when the write port is free and the bank
holds a skid credit for its station, and ``sf_snpgen`` registers the snoop
toward the station in the same cycle. A buffer that writes its mask in the
decision cycle of the next allocation takes that allocation as well. The
write decision comes from registers (``buffer_full``, the acknowledgment
stage and the credit count), so it settles early in the read-data cycle.

The macro has one write port, shared by allocations (at most one every two
cycles) and acknowledgments (at most one a cycle). Acknowledgments win,
because the mesh response bus has no flow control toward a single bank and
cannot wait. A lookup that needs an allocation while no entry is free, or
while the buffer is occupied and does not write in that cycle, is answered
with conflict and changes nothing.

An entry takes acknowledgments only once its snoop has left the station for
the mesh port. The bank keeps the entries of the snoops it has handed to its
station in order, up to the three skid entries, and marks the oldest as sent
when a skid credit returns. The station returns that credit in the cycle in
which the snoop is on ``mesh_snp_valid``. A flit for an entry that is not
marked sent is a protocol error (interface specification, section 4.5).

A clean flit, or the second flit of a dirty acknowledgment, clears the
responding core's bit of the entry's mask by a read-modify-write of the
macro. The mask written in one cycle is passed straight to the next cycle's
update when the next acknowledgment is for the same entry, because the macro
read would still return the old mask. An entry is freed when its mask is
empty and, if dirty data came back, the home agent has accepted the second
beat of its writeback. A forced eviction after a presence or state parity
error that finds no free entry, or the allocation buffer occupied and not
writing its mask in that cycle, changes nothing, and the next request to the
set tries it again.

The cycles from the last flit of an entry on ``mesh_rsp`` (cycle 0) to its
free are listed below.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
0      flit on the port, loaded into the input register of ``sf_mrsp``
1      bank decode and spine broadcast, flit at the bank's input
2      flit register in ``sf_pet``, mask read from the macro
3      check, mask write, entry marked drained
4      entry released, still seen by the match
5      entry free for the match and for the next allocation
=====  ===================================================================

A request whose match (cycle ``t+2`` of section 3.3) falls in cycle 4 or
earlier gets conflict. Such a request reaches ``tp_req_data`` no later than
cycle 1 when it waits in no queue.

5.2 Dirty-line buffer and response credits
------------------------------------------

Any acknowledgment may carry dirty data. A bank takes its lowest free dirty
slot when the first beat arrives and writes the second beat into the same
slot in the next cycle. The slot is then ready, and ``sf_wb`` requests a
writeback without waiting for other acknowledgments of the entry. The ready
slots of a bank are written back in round-robin order, and the bank requests
while it holds a ready line that no grant has claimed.

``sf_wb_gather`` grants a line in every second cycle at most, to the
requesting banks in round-robin order, and the bank sends the line's two
beats on consecutive cycles. A grant in cycle 0 brings the beats to the
gather in cycles 5 and 6 from every bank alike (gather, bank and station
registers), so lines granted two cycles apart never meet on the spine. The
banks cannot be stalled, so the gather grants a line only while two beats of
room are free, and a beat holds its room from the grant until the home agent
accepts it, 7 or 8 cycles with a home agent that is ready. A line every
second cycle therefore needs 8 beats of room, which are the port register
and a 7-entry buffer. Six beats would carry 0.375 lines a cycle and seven
0.43, against the goal of 0.4 for one bank. The gather pulses ``wb_done`` to
the bank when the home agent accepts a line's second beat, and the bank
frees the slot and marks the entry's writeback done in the next cycle. A
bank keeps its granted lines in an 8-entry list in grant order. At most five
are in use, since the gather holds room for four lines and a line leaves the
list two cycles after its acceptance.

A slot is held only from the first beat to its release, about 13 cycles with
a home agent that is ready, and not for the whole life of the entry. At the
bank's ceiling of 0.5 dirty evictions a cycle it then uses about 7 slots
(an estimate), which is why the 32 slots do not bound the eviction rate.
They fill only when the home agent holds ``ha_wb_ready`` low.

To keep a dirty acknowledgment from arriving with no free slot, the block
holds back mesh response credits while any bank has 12 or fewer free slots
(interface specification, section 4.6). The threshold is derived from the
flits that can still reach a bank after its free count falls to 12. The
stage counts in the table are the budget of the design.

============================================================  =====
Flits that can still arrive                                   Count
============================================================  =====
credits held by the mesh stop                                 8
flits in the block, from the port to the bank's input         3
credits returned while ``dlb_low`` reaches the credit logic   2
total                                                         13
============================================================  =====

Only the first flit of a dirty pair takes a slot, and the two flits of a
pair come on consecutive cycles, so 13 flits take at most 7 slots. The
threshold of 12 leaves 5 slots of margin for a longer flag or data path.

5.3 Eviction throughput
-----------------------

A bank sustains ``N / R`` evictions a cycle, where ``N`` is the number of
pending entries and ``R`` the residency of an entry in cycles, from the
allocation that takes it to the first allocation that can take it again. The
residency of an entry with a clean victim is given below, with the mesh round
trip of 80 cycles that the testbench's mesh model applies.

================================================================  ======
Step                                                              Cycles
================================================================  ======
allocation in the read-data cycle                                 1
mask write and snoop to the bank's output register                1
bank output register to the station's skid queue                  1
skid queue to the arbiter's grant register                        1
grant to the ``mesh_snp`` output register                         1
mesh round trip, from the snoop on the port to the last flit      80
last flit to free (section 5.1)                                   5
total                                                             90
================================================================  ======

With 48 entries the table alone would sustain 48 / 90 = 0.53 evictions a
cycle, against the goal of 0.4 (400 in 1,000 cycles). A dirty victim stays
until the home agent accepts its writeback. The path from the second beat to
the entry's release passes about 14 registers (slot ready, request, grant,
buffer read, beat registers in the bank, station and gather, the acceptance
pulse back and the release), so a dirty entry is estimated at 100 cycles and
a bank of dirty victims at 48 / 100 = 0.48 evictions a cycle. The ``ha_``
port takes one beat a cycle, a line every second cycle for the whole block,
and the gather grants one bank's lines at that rate (section 5.2), so the
port allows 0.5 dirty evictions a cycle to a single bank.

The table is not the tightest bound. Each eviction needs an allocating
request, and a bank takes one request every two cycles, so 0.5 evictions a
cycle is the ceiling, reached only when no request of the bank is lost to a
conflict. A request for a pending victim, or an allocation that finds the
allocation buffer occupied, spends a request slot and is retried.

The buffer drains only when the bank holds a skid credit. A credit spent in
the cycle of a mask write is back in the bank's counter five cycles later:
the snoop passes the bank's output register, the station's queue and the
arbiter's grant register, the station registers the returned credit, and
the bank counts it straight from that register. Three credits therefore
carry 3 / 5 = 0.6 snoops a cycle, above the bank's 0.5, and two would carry
only 0.4. The evict run reaches the ceiling of 500 evictions per 1,000
cycles with no eviction conflicts (section 8.1). With every victim dirty the
entries stay about 97 cycles, the table is full now and then, and the
``evict_dirty`` run gives 465.

The mesh snoop port carries one snoop a cycle for the whole block, so banks
that evict together share that rate. The arbiter serves the banks with a
snoop waiting in round-robin order, so while credits are available a snoop
waits behind at most seven snoops of other banks. The eviction goal is set
for one bank.

5.4 Size parameter
------------------

``sf_bank`` has one size parameter, ``PET_ENTRIES``, the number of
pending-eviction entries. Its default is 48 and the legal range 16 to 48.
The dirty slots stay at 32 at all values.

Section 5.3 sets the lower bound. At 0.4 evictions a cycle a bank needs
0.4 x 90 = 36 entries with clean victims, and an estimated 0.4 x 100 = 40
with dirty ones. With 32 entries the rate would be 32 / 90 = 0.36. Above
32 entries the wrapper places the 64x64 register file, 132 um2 larger than
the 32x46, and all values up to 48 fit in it. Beyond that step an entry
costs only its line-address flops and its comparator in the match.

Within the range the value is chosen from the first synthesis, to bring the
bank nearest its planned 24,000 cells. A trial synthesis of the bank gave
14,323 cells at 40 entries and 15,139 at 48, both well under the plan, so
the default is 48. The 8 entries above the lower bound leave room for longer
waits on the write port and the arbiter. The upper end of the range bounds
the match logic, which must settle in the directory-read cycle. The 6-bit entry field of the snoop and
its response carries all legal values. At 32 entries or fewer its top bit
is constant zero.

5.5 Protocol error log
----------------------

With ECO 1, each bank logs its last mesh protocol error in the register
word ``PROTOCOL_LOG``, whose fields are defined in the interface
specification, section 5. The ECO'd layouts, the 1 GHz grade and the wide
derivative carry it. The 800 MHz base (``sf_bank``, ``sf_top``) has no such
word and answers a read of bank word 11 with SLVERR at the AXI4-Lite port.
The change is made as a metal-only ECO with spare cells on the fixed
layouts (section 13), so it is kept to the register and its read path. No
port of ``sf_bank`` or ``sf_top`` changes.

The log is a 13-bit register in ``sf_pet``, ``protocol_log``, reset to
zero by the bank's synchronous ``rst_n``. It is loaded in the check stage
of the acknowledgments (cycle 3 of the table in section 5.1), from the
entry and core of the flit held there, at the same edge that registers
``proto_error``. Its load enable is the next-state term of
``proto_error``, the OR of three mutually exclusive terms (a clean flit
rejected, a beat 0 rejected, a beat 1 that does not follow its beat 0).
``proto_error`` leaves the bank as ``err_proto``, and ``sf_bank_csr``
counts it in ``PROTOCOL_ERRORS`` at the next edge. The count therefore
follows the log by one cycle, and a read in between returns the new log
with the old count.

The kind is coded from the flit's data and beat bits rather than from the
three terms. Bit 12 is the data bit, and bit 11 is set unless the flit is
a beat 0. While the enable is high these bits name exactly the term that
fired, and they take fewer spare gates. A dirty pair rejected at its beat
0 is logged with kind 2. Its beat 1 still matches the beat 0 of the cycle
before, so it raises no error and leaves the log unchanged.

``sf_bank`` passes the register to ``sf_bank_csr``, whose read multiplexer
returns it on word 11, with bits 31:13 zero. The address decode of
``sf_csr`` forwards bank words 0 to 11 to the banks, where the base
forwards 0 to 10. A write to word 11 reaches the bank and is ignored there,
as for the other read-only words, and answers OKAY.

6. Resets
=========

Both resets are synchronous and act on control flops only. ``rst_n`` passes
two registers in ``sf_rst`` and one more in each station before it reaches
the banks, so the banks see it three cycles after the port. ``rst_axi_n``
passes two registers in ``axi_clk``. The actions of each reset, alone and
together, are defined in the interface specification, section 6.

Each minimum length is the depth of the reset pipeline plus the longest
handshake that the reset must clear. The longest is the register access,
which crosses between the clocks as a toggle in each direction. Its budget
in ``clk`` cycles is given below.

=================================================================  ======
Step of a core-domain register access                              Cycles
=================================================================  ======
request toggle captured and its edge detected in ``clk``           2
register-bus stages in ``sf_csr`` and the station                  2
bank answer (``csr_ready`` within four cycles of ``csr_valid``)    4
read-data merge in the station and ``sf_csr``                      2
response toggle captured in ``axi_clk``                            2
total                                                              12
=================================================================  ======

A reset must last until the toggles that were in flight when it began have
landed. A shorter reset could let the far side take such a toggle as a new
access after the reset.

The mesh snoop credits pass a delay line of unreset registers, at least as
deep as the reset stages ahead of the snoop credit counter. The counter in
``sf_snp_arb`` is reset through the two registers of ``sf_rst``, so the line
has two registers. A credit that the mesh stop returns in the first cycle
after its reset then reaches the counter after the counter has left reset,
and credits that were in the line when the reset began drain out while the
counter is held. The line is shorter than the register access and does not
set the length.

The minimum lengths are derived below.

=============  ======================  ==================  ===========================
Reset          Pipeline                Longest handshake   Minimum length
=============  ======================  ==================  ===========================
``rst_n``      3 ``clk`` cycles        12 ``clk`` cycles   16 ``clk`` cycles
``rst_axi_n``  2 ``axi_clk`` cycles    6 ``axi_clk``       8 ``axi_clk`` cycles
                                       cycles
=============  ======================  ==================  ===========================

The core reset needs 15 cycles and is rounded up to 16, a whole number of
``axi_clk`` cycles, so that both resets have the same minimum length in time
and can be tested together at it. After ``rst_n`` rises each bank clears its
directory for 256 cycles before the request credits are returned.

Three rules of the reset are not set by the pipeline depth. The front end's
input register takes ``tp_req_valid`` only while all eight ``init_done``
flags are high, so a request sent without a credit during the clear never
reaches a bank. ``axi_bvalid`` and ``axi_rvalid`` are cleared from the
``rst_axi_n`` port itself and not through the two-stage pipeline, so a
pending response is dropped at the first ``axi_clk`` edge of the reset, as
``axi_irq`` is. After power-up the ready signals can stay high for the first
two ``axi_clk`` cycles of the reset. The RTL's assertions are held
off until their own block has seen four cycles of reset. From a random start
the pipeline's flops can give one block a short reset pulse that its
neighbours did not see, and only a reset from the port lasts four cycles.
The flag exists only in simulation.

7. Scan
=======

The chains are inserted after synthesis. Flops are swapped for scan flops
after the floorplan and stitched by location after a first global placement.
The scan flops of the kit have only an inverting output, so the data inverts
along each chain. Clock gates take ``scan_en`` as their test enable, and the
macros are not on any chain. In the shift mode both clock ports run at
10,000 ps from the tester.

The 36 chains are assigned as follows. Each chain stays within one clock
domain.

===================  ===========  ============  ==========================================
Chains               Registers    Clock         Ports
===================  ===========  ============  ==========================================
``4b`` to ``4b+3``   bank ``b``   ``clk``       ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
32 to 34             top          ``clk``       ``scan_in[34:32]``, ``scan_out[34:32]``
35                   top          ``axi_clk``   ``scan_in[35]``, ``scan_out[35]``
===================  ===========  ============  ==========================================

The chains of a bank are part of the hardened partition, so the eight banks
are stitched alike. The shift time is set by the longest chain, and the flow
reports the length of each chain.

8. Verification plan
====================

8.1 Testbench
-------------

The self-checking testbench ``sf_tb`` places the block once and drives it
through models of the tag pipeline, the mesh stop, the home agent and an
AXI4-Lite master. The tag-pipeline model keeps the obligations of the LLC
(credits, retry on conflict, one core's requests for one line in order). The
mesh-stop model returns the acknowledgment of each destination core 80 cycles
after the snoop leaves the block, dirty or clean as its model of the core
caches says. The testbench is written from the specifications, not from the
RTL, and reaches no signal inside the block, so the same runs pass on a
netlist. Its runs are listed below. Each run must end with ``BENCH PASS``,
and all of them together must take less than 40 seconds.

==================  ===============================================================
Run                 Content
==================  ===============================================================
``workload``        sustained traffic on all banks with a realistic mix of hits,
                    misses and evictions, the LLC sending whenever it holds a
                    credit, ``FIGURE lookups_per_kcycle`` (goal 950), the
                    latency spread and the longest queue wait, activity for power
``evict``           evictions of one bank with the 80-cycle round trip and
                    clean victims, ``FIGURE evictions_per_kcycle`` (goal 400)
``evict_dirty``     the same bank over 40 sets with every victim dirty, a
                    request in every cycle that the bank may take one, 64
                    snoop buffers and ``ha_wb_ready`` always high,
                    ``FIGURE dirty_evictions_per_kcycle`` (goal 400, the run
                    fails below it)
``random`` seed 1   random requests of all opcodes, dirty data, random
                    home-agent ready and credit timing
``random`` seed 2   the same with another seed
``conflicts``       same set back to back, requests for a pending victim until
                    its writeback is accepted, an EVICT for a pending victim,
                    victim round-robin in a set of private lines,
                    acknowledgments every cycle into one bank while it
                    allocates, the protocol models' cases (section 8.3),
                    acknowledgments for entries whose snoop has not left,
                    second dirty acknowledgments and lone beats 1, every table
                    full
``errors``          single-bit errors in all 72 request bits, double-bit errors,
                    malformed requests, parity faults of each field in each
                    way, an ``INJECT`` write swept over the write that uses it,
                    mesh protocol errors, counters and interrupts
``csr``             all registers, write strobes, unused bits, W1C, a protocol
                    error swept over an ``IRQ_STATUS`` clear, SLVERR,
                    back-to-back single reads and writes
``reset_core``      ``rst_n`` alone at 16 cycles in mid-traffic, credits returned
                    once, snoop credits from the first cycle after reset, a
                    request at the first credit, ``rst_n`` in each cycle of a
                    register read and write and in each of 24 cycles after a
                    dirty acknowledgment
``reset_axi``       ``rst_axi_n`` alone at 8 cycles in each cycle of a register
                    access, an access in the first cycle after it, both resets
                    together, each reset from a random start state
``credits``         a home agent that is not ready, so that dirty slots run
                    short and mesh response credits are held back, the snoop
                    credit counter filled to 255, and from a fresh core reset
                    bursts of 20, 19, ... 1 dirty lines into every bank behind
                    a held home agent, so that each slot from 19 to 0 is once
                    the last line of a drain, with the acknowledgments of half
                    the bursts in reverse order
``protocol_log``    ECO 1 only: each kind with every entry and core bit in every
                    bank, back-to-back errors, a dirty pair rejected at its beat
                    0, an error swept 0 to 24 cycles after an AXI4-Lite read to
                    find the read between the log and the count, both resets,
                    word 11 of every bank read through AXI4-Lite, writes to
                    word 11
==================  ===============================================================

The testbench of the base has the first eleven runs. The testbench of ECO 1
has all twelve, and in it the ``csr`` run reads word 11 of every bank as a
read-only word, writes it, and takes word 12 (0x130, 0x170 and 0x2F0) as
its example of an unmapped bank word. The changes to the testbench and the
reference model are part of the ECO's patch (section 13.1), so the base's
testbench stays with the base's RTL. Run on the ECO's RTL, the base's
``csr`` run fails, because it expects SLVERR at word 11.

The eleven runs were made on the RTL and testbench of commit ``b4cff1d``
with the ``sim-`` targets (``make SIM_DIR=build/docs4 sim``), one after the
other while layout runs shared the machine. All eleven ended with ``BENCH
PASS`` and took 22.3 s of run time together. The figures of the workload,
evict and evict_dirty runs are listed below.

==============================================  ========  ========
Figure                                          Goal      Result
==============================================  ========  ========
``lookups_per_kcycle`` (workload)               950       999
``evictions_per_kcycle`` (evict)                400       500
``dirty_evictions_per_kcycle`` (evict_dirty)    400       465
latency p50 / p99 / max (workload)              --        13 / 37 / 44 cycles
longest queue wait (workload)                   --        38 cycles
eviction conflicts (evict)                      --        0
eviction conflicts, table full / other          --        50 / 106
(evict_dirty)
==============================================  ========  ========

The reference model follows the dirty slots of a bank only while it can
settle their placement, and in the evict_dirty run the buffer never
empties, so the model checks the slot order of only a few of that run's
writebacks. The order is checked on 1,680 writebacks of the credits run's
walk, 1,368 of them with other settled lines waiting.

Note that the 6-cycle latency check is reached only where a request meets no
bank conflict. It covered 0 requests in the workload run, 1 in evict, 1 in
evict_dirty, 711 in conflicts, 40 in credits and 3,453 and 3,800 in the two
random runs, and the other runs do not report it.

8.2 Reference model
-------------------

The reference model is a SystemVerilog package in ``model/``. From the
inputs alone it predicts the responses, snoops, writebacks, credits and
register values. The scoreboards match responses by request ID, in order
within a bank and in any order between banks, and compare snoops (mask and
line), writebacks (line, core and data) and registers.

8.3 Protocol models
-------------------

Two Murphi models are checked at the smallest size at which requests meet.
The message model covers the core caches, the LLC, the filter and the mesh,
and the pipeline model covers one bank cycle by cycle. Each is also run with
a deliberate fault, which it must find. Their results are given in the
protocol model checks document, their findings in the design review,
section 2, and every counterexample is a case of the ``conflicts`` run.

The pipeline model lags the RTL in two places. It has two snoop credits
against the RTL's three, and it refuses an allocation whenever the buffer
is occupied at the start of the cycle, where the RTL also takes one in the
cycle of the buffer's write. The RTL's same-cycle take is therefore checked
by the ``conflicts`` and ``evict`` runs only.

8.4 Coverage, mutants and netlists
----------------------------------

The checks on the design and its netlists are listed below.

===================  ============================================================
Check                Bar
===================  ============================================================
coverage             90% of the RTL's lines and branches over all runs
mutants              26 of 30 mutants over all modules and 14 of 20 in control
                     logic caught, each survivor that changes behaviour
                     answered with a better test, or listed with the argument
                     that no stimulus within the interface specification
                     reaches it
gate-level runs      all runs on the synthesized and the final netlist, from
                     three random start states and from all ones
four-state run       no control output unknown after reset
scan shift           a pattern shifted through each chain in the shift mode
equivalence          the last netlist of the CI flow proved equal to the RTL,
                     with ``scan_en`` held low and the scan outputs removed
===================  ============================================================

Three survivors stay listed in that way: bank mutants 17 (a bit of the
dirty-line buffer's free list stuck at 0) and 25 (the acknowledgment slot
flag stuck at 1), and top mutant 106 of the control draw (the write enable
of a bank's list of granted writeback lines stuck at 1). The first two
change an output only when all 32 dirty slots of a bank are taken, which
the credit hold-back of section 5.2 prevents. The third writes only the
list's tail entry, which is not in use, since at most five of the list's
eight entries ever are (section 5.2).

9. Power
========

9.1 Basis
---------

Nearly all of the block's power is drawn by its 72 macros. Each macro view
charges 1.345 pJ on every rise and every fall of each of its clock pins,
whether or not the macro is accessed, so an ungated pin draws 2.152 mW at
800 MHz. The specification also sets a macro power of 2.0 mW for each
``fakeram_256x128`` and 0.5 mW for each ``fakeregfile_64x64``, 10.5 mW a
bank, which is added per instance whatever its activity. No clock gating
removes it.

Sign-off of the ungated layouts B7 and T14, in which every macro clock pin
is clocked in every cycle, gave 45.83 mW a bank and 380.56 mW for the
block. Of the bank's figure, 30.13 mW was drawn by its 14 macro clock
pins. The clock gates of section 4.2 pass an edge to a pin only
in the cycles of an access on its port, so each pin's clock power scales
with its port's access rate.

9.2 Access rates and clock-pin power
------------------------------------

The access rates were measured in the workload run, whose activity sign-off
uses for power, by ``make access-rates`` at commit ``3681cae`` (build
``build/power/access``). The window runs from the release of ``rst_n`` to
the end of the run, 11,451 cycles, and holds the directory clear after
reset. The rate of a port is the share
of those cycles in which its enable was high at the rising edge of ``clk``,
and it equals the share of gated clock edges that reached the pin. The
memory port access rates record gives the rates of every bank.

The derivation for one bank at the rates of bank 0, whose activity the
bank's sign-off uses, is given below. The power before gating is that of
B7, and the power after gating is the edge energy on both edges of each
gated cycle at the measured rate.

=======================  =====================  =====  ============  ================  ======  =======  =====  =============
Use                      Macro                  Count  Clock pins    Access rate       Edge    Clock    Clock  Macro power
                                                                     (bank 0)          energy  pins,    pins,  of the
                                                                                       (pJ)    B7       gated  specification
                                                                                               (mW)     (mW)   (mW)
=======================  =====================  =====  ============  ================  ======  =======  =====  =============
directory                ``fakeram_256x128``    4      4 ``clk``     14.68% to 15.07%  1.345   8.61     1.28   8.0
pending-eviction masks   ``fakeregfile_64x64``  1      ``rclk``,     2.60% read,       1.345   4.30     0.14   0.5
                                                       ``wclk``      3.85% write
dirty-line buffer        ``fakeregfile_64x64``  4      4 ``rclk``,   0.75% each        1.345   17.22    0.13   2.0
                                                       4 ``wclk``
bank                                            9      14                                      30.13    1.54   10.5
=======================  =====================  =====  ============  ================  ======  =======  =====  =============

Over the eight banks the directory pins are open in 13.7% to 15.2% of the
cycles, the PET pins in 2.2% to 2.9% (read) and 3.3% to 4.1% (write) and
the DLB pins in 0.45% to 0.91%. The gated clock-pin power of a bank ranges
from 1.40 mW (bank 3) to 1.58 mW (bank 1).

9.3 Bank and block
------------------

The cells are those of the ungated bank B7 (3.85 mW) less its 14 macro
clock tap buffers (0.21 mW), which the gates replace, plus the 14 gates. A
gate takes at most 1.6 fJ of internal energy a cycle, open or closed, at
input slews up to 80 ps and loads up to 46 fF in its typical Liberty, and
loads the clock tree with 2.19 fF, 2.1 uW a gate in all. Its output net
switches only in open cycles, at the 9.9 uW that the tap buffer's net drew
in every cycle of B7. The feed buffers ahead of seven of the taps
(0.05 mW) are kept, so the cell figure errs high. The macros' leakage
(0.129 mW a macro) and the power of their data pins and outputs are taken
from B7.

The floor is the power with every macro clock gated off in every cycle. It
keeps the cells, the gates, the macros' leakage, data pins and outputs, and
the specification's macro power. The expected figure adds the clock-pin
power of the measured edges and the switching of the gate outputs, which
are both positive, so it cannot fall below the floor. The block is the top's
own cells (13.90 mW on T14) and eight banks, each at the figure
of bank 0, as sign-off counts it. The figures in mW are given below.

================================  ===========  ======  ========
Item                              B7 and T14   Floor   Expected
================================  ===========  ======  ========
cells, with the gates             3.85         3.67    3.68
macro leakage                     1.16         1.16    1.16
macro data pins and outputs       0.19         0.19    0.19
macro clock pins                  30.13        0.00    1.54
macro power of the specification  10.50        10.50   10.50
bank                              45.83        15.53   17.08
top's own cells                   13.90        13.90   13.90
block                             380.56       138.11  150.52
================================  ===========  ======  ========

The expected bank is 1.55 mW above the floor. With each bank at its own
rates the banks take 16.93 mW to 17.11 mW and the block 150.14 mW.

The figures are set against the architecture's estimate and the goals
below. All of them include the specification's macro power.

=======  ======================  ==============  =========
Figure   Architecture estimate   Goal            Expected
=======  ======================  ==============  =========
bank     18 to 21 mW             at most 23 mW   17.08 mW
block    157 to 180 mW           at most 200 mW  150.52 mW
=======  ======================  ==============  =========

Both expected figures meet their goals, with 5.92 mW of margin a bank and
49.48 mW for the block, and lie below the architecture's estimate. They are
estimates, because they rest on the macros' typical-only views, on the
cells of B7, in which the macro clocks are tapped from the tree without
gates, and on rates from the simulator's run of the workload,
which can draw another random sequence than sign-off's own simulation of
it.

9.4 Sign-off power of the gated layouts
---------------------------------------

Sign-off measured the gated layouts B14 and T23 at the workload, with the
specification's macro power added per instance. The bank is judged
alone on the activity of bank 0, and the block with all eight banks.

=======  =========  ==============  =====================  ==============
Figure   Expected   Sign-off        Run                    Goal
=======  =========  ==============  =====================  ==============
bank     17.08 mW   16.76 mW        B14, ``--record``      at most 23 mW
block    150.52 mW  147.44 mW       T23, ``--record``      at most 200 mW
=======  =========  ==============  =====================  ==============

Both goals are met. The measured figures lie between the floor and the
expected figure of section 9.3, which counted the cells of B7, and
sign-off's figure for the block is the top's own cells and the
eight banks of that run.

10. Changes from the plan
=========================

The specification departs from the architecture plan in the places listed
below. The design review table gives the failing case behind each row.

===================  ============================  ==============================  ==============================
Item                 Plan                          Specification                   Reason
===================  ============================  ==============================  ==============================
victim choice        an invalid way, else the      the lowest invalid way, else    the lowest-way rule evicts the
                     lowest way with at most one   the way at a bank round-robin   newest line of a set of
                     sharer, else round-robin      pointer that is not DISABLED    private lines (review row
                                                                                   R2-2)

EVICT, pending line  answered with conflict and    answered done with no action    a retried EVICT could remove a
                     retried                                                       core that fetched the line
                                                                                   again (review row R2-1)

eviction rate        32 entries, a dirty slot      48 entries (40 at least), a     32 entries with reserved slots
                     reserved at allocation,       slot taken when the first beat  give 0.37 evictions a cycle
                     conflict when no slot is      arrives, response credits held  (review row R2-5)
                     free                          back below 13 free slots,
                                                   writeback without waiting for
                                                   other acknowledgments, the two
                                                   beats of a dirty line back to
                                                   back

state code 3         an error, and a tag parity    one DISABLED way of one set     a way disabled for the whole
                     error disables the way                                        bank would drop the lines of
                                                                                   every other set in that way

dirty data           from the victims that the     from any acknowledgment         an E owner may have written
                     message model finds may be                                    the line, and an LLC downgrade
                     dirty                                                         may be in flight

snoop credits        counted from the end of       delayed through unreset         credits returned during the
                     reset                         registers ahead of the counter  reset pipeline were lost
                                                                                   (review row R2-4)

port clocks          budgets counted from the      a check of the project's own    a tree whose mean is not at
                     mean clock arrival            also holds the port registers'  450 ps hides violations
                                                   clock arrival to 450 ps         (review row R2-3)

scheduler            one queue head a cycle, a     a new request to an empty       with oldest-first issue a
                     new request bypassing an      queue and free bank first,      backlog in one bank holds
                     empty queue, order not        else round-robin over the       later requests past 7 cycles
                     stated                        queue heads, and no bypass      (review row DR-14), and an
                                                   while a head has been passed    unbounded bypass could hold
                                                   over eight times (section 3.4)  a head back for ever

snoop skid queue     two entries a bank            three entries a bank, credits   with two credits and a
                                                   counted straight from the       five-cycle loop a bank sent
                                                   station's register              at most 0.4 snoops a cycle

macro clocks         every macro clock pin on the  one kit clock gate a macro      the power report of B7
                     clock tree, clocked in every  clock pin, open in the cycles   gave 30.1 of the bank's
                     cycle                         of an access on its port and    45.8 mW to macro clock pins,
                                                   while ``scan_en`` is high       charged in every cycle whether
                                                   (section 4.2)                   or not the macro is accessed
                                                                                   (section 9)
===================  ============================  ==============================  ==============================

The design and its flow also follow the rules listed below, each with the
failing case that set it, in rows DR-21 to DR-26 of the design review.

===================  ==============================  ==============================
Item                 Rule                            Reason
===================  ==============================  ==============================
spare cells          fixed clusters of spare cells   a fix after the base layers
                     on a grid at both levels, 1%    are fixed needs no respin
                     to 2% of the cell area
                     (section 12)

memory clock aim     30 ps before the mean arrival   with a fixed aim after the
                     at the bank's registers         bank's clock pin the lead grew
                                                     with the register tree, and
                                                     the flat skew with the SRAM
                                                     pins rose to 86.7 ps (clocking
                                                     and constraints document,
                                                     section 3.3)

protocol error log   the last error's entry, core    a log enabled by
                     and kind in bank word 11,       ``proto_error`` records the
                     loaded at the edge that         next flit (review row DR-22)
                     registers ``proto_error``
                     (section 5.5)

bank words at the    words 0 to 11 forwarded to the  a read of word 11 was
AXI4-Lite port       banks with ECO 1                answered SLVERR (review row
                                                     DR-21)

ECO source           the RTL, model and testbench    a change in place left a clean
                     change of an ECO is one patch   checkout unable to rebuild the
                     that make applies to a copy,    base (review row DR-23)
                     and each level's ECO has its
                     own sign-off configuration
                     (section 13)

mutant survivors     a survivor that no stimulus     some survivors are out of
                     within the interface            reach of every legal stimulus
                     specification reaches stays     (review row DR-25)
                     listed with that argument
                     (section 8.4)
===================  ==============================  ==============================

11. RTL freeze
==============

The RTL is frozen from commit ``d9f5fc9`` ("Take acknowledgments only for
entries whose snoop has left for the mesh port"). With it the bank outline
is fixed at the 54% utilization and 1.5:1 ratio of the floorplan and grid
document, section 1, which gives the bank a core of 162.00 x 108.00 um and a
die of 164.16 x 110.16 um. Those figures were sized on the netlist of
commit ``716cbff``, before the last changes to ``sf_pet``, and the outline
of ``sf_bank`` stays at them for every later netlist.

A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit message. Two such changes are in the RTL.
The memory clock gates of section 4.2 (commit ``d6dec05``) were made
because the power report of B7 gave 30.1 of the bank's 45.8 mW to the
clock pins of its macros, which every clock edge charges whether or not
the macro is accessed (section 9). The writeback path of sections 5.2 and
5.3 (commit ``ebf1b3f``) was mended because with every victim dirty one
bank fell short of the eviction goal (the record of the writeback mend,
section 1).

ECO 1 changes the RTL for the protocol error log of section 5.5. The RTL in
the repository stays at the content of the 800 MHz base, and the change is
held in the ECO's patch (section 13.1). It is made on the fixed layouts with
spare cells, so it adds only the 13 flops of the log with their load logic,
one case of the bank's read multiplexer and a wider bound in the decode of
``sf_csr``, and changes no port.

12. Spare cells
===============

Both levels carry spare cells, placed and fixed with the base layout. A
logic fix found after the base layers are fixed can then be made in the
metal and via layers alone, with no respin of the base layers. A
metal-only ECO can add no cell, so every cell that a fix needs must
already be in place, the delay cells for the hold repair of its new paths
among them.

12.1 Clusters
-------------

The spares are grouped in clusters on a grid (section 12.2). A grid point
that is the nearest one for 100 or more logic cells at placement in the
bank, or 400 or more at the top, gets a full cluster, and any other grid
point a small one. The cells of each
cluster are listed below, as ``flow/sf_bank.mk`` and ``flow/sf_top.mk``
set them (section Placement). All cells are of the kit's RVT library.

===============  =========  ==========  =========  ==========
Cell             Bank full  Bank small  Top full   Top small
===============  =========  ==========  =========  ==========
SDFHx1           4          1           7          --
AO22x1           4          1           1          1
AOI22x1          1          --          1          --
NOR2x1           6          1           2          1
NAND2x1          3          1           2          1
OR2x2            4          --          --         --
AO21x1           --         --          1          --
OA21x2           1          --          --         --
XOR2x1           1          --          --         --
INVx1            5          2           2          2
BUFx4            2          1           --         --
BUFx2            --         --          1          1
HB1xp67          2          1           1          1
HB2xp67          1          --          --         --
TIELOx1          1          1           1          1
TIEHIx1          1          1           1          1
total            36         10          20         9
===============  =========  ==========  =========  ==========

The mix of each level follows its own logic, where a fix is most likely
to need the same cells again. The bank's netlist is mostly inverters,
buffers, the XOR2 cells of its parity and compare logic, AND and OR gates,
and AO and OA cells. The top's is mostly buffers, inverters, and AO32 and
AO21 cells.

The kit has no 2:1 multiplexer, and its scan flop SDFHx1 has only the
inverting output QN. A register bit with load enable and synchronous reset
is therefore built from a flop, an AO22 and a NOR2, as follows::

   next = NOR2(reset, AO22(load, new_n, hold, q_n))

Here ``hold`` is the inverse of ``load``, ``q_n`` the flop's QN and
``new_n`` the inverted new data, and ``reset`` is high while the reset is
asserted. A bank full cluster holds four such bits, the OR of a read
multiplexer, and the inverters and buffers that drive their controls. A
bank small cluster holds one bit. The top's full cluster has seven flops,
so that the top meets the flop goal of section 12.3 (the wide derivative's
top keeps six, which meet it there), and the gates of one such bit. The top's small cluster has no flop.

Every data input of a spare is tied low by the cluster's own TIELO, and
the cluster's TIEHI gives the high tie that an ECO may need. Every output
is left open.

12.2 Placement and hookup
-------------------------

The clusters are placed by ``flow/spares.tcl`` after global placement and
before the clock tree, on a grid of the following pitch.

=======  =================  ==========================  ==========================================
Level    Pitch (x by y)     Grid origin                 Clusters
=======  =================  ==========================  ==========================================
bank     40 x 36 um         centre of the core          directory channels and the logic area
top      50 x 27 um         centre of the core, offset  two lines along the spine, 13.5 um either
                            by 25 um in x and 13.5 um   side of its middle, and small clusters in
                            in y                        the channels between banks and at the west
                                                        edge
=======  =================  ==========================  ==========================================

A grid point gets a cluster wherever free rows lie within half a pitch of
it, and each cluster fills row segments of at most 9 um in the rows
nearest its point. The top's channels and its west edge hold few logic
cells at placement, but the repair later buffers the long nets there, so
they get small clusters too.

Every spare is placed with the status FIRM, so the legalizer moves the
logic off it. The gates, ties and tie nets are set ``dont_touch``, so no
repair step resizes or removes them. The flops are not, because the
tree builder must connect them.

Each spare flop takes the clock port of the nearest register, on the net of
the port itself, so it joins the ungated tree of that clock and is a clock
sink from the start. An ECO that uses it therefore adds no clock wire. Its
scan enable is ``scan_en`` and its data input is tied low. The clusters
are placed before the scan chains are stitched, so the spare flops are
stitched into the chains with the other flops.

12.3 Goals
----------

The goals below hold for each level's final layout. The standard-cell area
counts the spares and leaves out fill, decap and tap cells.

=====================================  =================================================
Goal                                   Limit
=====================================  =================================================
Spare area                             1% to 2% of the level's standard-cell area
Spare flops                            at least 1% of the level's other flops
Reach                                  every standard cell within 30 um of the cells of
                                       a cluster
=====================================  =================================================

``make check-spares`` (``checks/spares.py``) checks the goals on each
level's final DEF. It also requires every spare to be fixed and every
spare flop to have its clock, scan input and scan enable connected. In a
base layout it requires every spare to be unused, and after an ECO exactly
the patch's cells to be used. The check writes the list of the level's
spares, by cluster, type and place, with the state of each.

13. ECO 1 of release 1.3
========================

13.1 Base and flow
------------------

The base of ECO 1 is the final layout of the 800 MHz base (``sf_bank``,
``sf_top``) with the spare cells of section 12. ECO 1 adds
``PROTOCOL_LOG`` (section 5.5) as a metal-only change. ``rtl/``, ``tb/``,
``model/`` and the scripts of the base hold the base's content, so that a
clean checkout still rebuilds the base.

The changes to the RTL, the reference model and the testbench are one
patch, ``eco/eco1.patch``, which make applies to a copy
(``build/eco1/src``). Each level synthesizes the patched RTL on its own,
and that netlist is what equivalence compares the ECO's layout with. The
gate-level patch of each level (``eco/sf_bank_eco1.tcl``,
``eco/sf_top_eco1.tcl``, in the format given at the head of
``flow/eco_spares.tcl``) is mapped by ``flow/eco_metal.tcl`` onto the
nearest free spares of the base's final database and routed with metal and
via changes only. The stage stops if the number of instances changes. The
top's ECO reads the bank's layout after the bank's ECO.

The sign-off configurations ``sf_bank_eco1`` and ``sf_top_eco1`` hold the
limits of ``sf_bank`` and ``sf_top`` unchanged. Each adds a frozen table
against the base's final DEF, which keeps the base layers, the pins and
the outline, and goals of 0 cells added, removed, moved and resized.

The patches use the spares listed below.

=======  =====  ====================================================================
Level    Cells  Types
=======  =====  ====================================================================
bank     85     13 SDFHx1, 13 AO22x1, 29 NOR2x1, 14 OR2x2, 2 NAND2x1, 9 INVx1,
                5 BUFx4
top      8      4 NOR2x1, 2 NAND2x1, 2 INVx1
=======  =====  ====================================================================

13.2 Bank patch
---------------

The log loads on the next-state term of ``proto_error``. In the netlist
that is the input of the AND on that register's D pin that does not come
from ``rst_n``. The term is buffered once next to that gate, which is weak,
and again for each group of bits. Each of the 13 bits is a register bit of
section 12.1, whose reset inverter is fed from the nearest copy of
``rst_n``. The entry and core are taken from the QN outputs of the flit
register (``ack[10:0]``).

The kind is taken from the flit's data and beat bits (``ack[11]`` and
``ack[12]``). Log bit 12 is the data bit, and log bit 11 is set unless the
flit is a beat 0. Whenever the log loads, these bits equal the kind that
the RTL derives from the term that fired, and equivalence proves it.

Word 11 of the read multiplexer is decoded from the access register (an
access, not a write, to word 11). It ORs the log into the D pins of
``csr_rdata[12:0]``, whose next state is 0 for that word in the base.

13.3 Top patch
--------------

The decode of each AXI4-Lite address register (read and write) sees
address bit 2 cleared when the word's low four bits are 1011. Word 11 of a
bank therefore decodes as word 10 did, as a bank word, and every other
word decodes as in the base. The word that is sent to the bank (``op_word``)
keeps the true bit 2, because its multiplexer stays on the original
address inverters.

14. Speed grades
================

The block is made in two speed grades, 800 MHz and 1 GHz for the chip's
performance part. Both grades have the same function, the base RTL with
ECO 1 (``PROTOCOL_LOG``) and the writeback path of sections 5.2 and 5.3,
the same pins, outline, macros and floorplan, and the same behaviour at
every functional port in every cycle of the func mode. The grades are
listed below with the sign-off configurations of their levels.

=============  ===========  ===========  ========================  ========================================
Grade          ``clk``      ``axi_clk``  Configurations            Layout
=============  ===========  ===========  ========================  ========================================
800 MHz        1,250 ps     2,500 ps     ``sf_bank_eco1``,         ECO 1 mapped onto the base
                                         ``sf_top_eco1``           (``sf_bank``, ``sf_top``)
1 GHz          1,000 ps     2,000 ps     ``sf_bank_1ghz``,         laid out from the RTL of ECO 1
                                         ``sf_top_1ghz``
=============  ===========  ===========  ========================  ========================================

The 1 GHz grade is built from the RTL of ECO 1, which make writes to a copy
with ``eco/eco1.patch`` applied. A change that only the faster clock needs
is one more patch in ``eco/`` (``eco/1ghz_*.patch``), applied to the grade's
copy after ECO 1. Such a patch keeps every functional port's behaviour in
every cycle of the func mode, but a scan chain may change its length and
order. Its clocks, budgets and constraints are given in the clocking and
constraints document, section 9, and its hand-off in the integration
notes, section 9. The power goals of the grade are 29 mW a bank and
250 mW for the block at the workload, which runs at 1,000 ps.

15. The wide derivative
=======================

15.1 Purpose and function
-------------------------

The wide derivative of the block is made for the chip's second die, which
gives the snoop filter a region at most 240 um tall, where the 800 MHz base
is 274.86 um tall. The derivative has the function of ECO 1 at 800 MHz,
with the same ports on the same edges, the same bank pins on
the bank's long edge facing the spine, the same clocks, modes, budgets and
targets, and the same behaviour at every functional port in every cycle of
the func mode. Its sign-off configurations are ``sf_bank_wide`` and
``sf_top_wide``.

The derivative is built from the RTL of ECO 1 with one more patch,
``eco/wide_directory.patch``, which make applies to the derivative's copy
(``make wide-source``). The testbench, the reference model and ECO 1 are
those of the 800 MHz grade, and the derivative passes the testbench
unchanged.

15.2 Requirements that change
-----------------------------

No bank outline at the 54% starting utilization fits the region at the
requirements' 1.5:1. Two banks, the 50.22 um spine and the top's margins
must fit 240 um, so a bank die is at most 92.73 um tall and, at the base
bank's area, about 196 um wide. A directory macro of 84 um then leaves no
band for the lookup logic between it and the pins, so the directory moves
to half-height macros. The derivative states these requirements of its
own, with the region as the reason. Every other target of the requirements
stands as written.

==========================  ======================  =========================
Requirement                 800 MHz base            Wide derivative
==========================  ======================  =========================
Bank aspect ratio           1.5:1                   2.1:1 (194.40 x 92.34 um)
Macros a bank               9                       13
Macros in the block         72                      104
Directory macros a bank     4 ``fakeram_256x128``   8 ``fakeram_256x64``
Macro clock gates a bank    14                      18
Top height                  --                      at most 240 um
Bank die area (goal)        18,084 um2              18,200 um2
Top die area (goal)         --                      200,000 um2
==========================  ======================  =========================

15.3 Directory
--------------

The entry format and parity are those of section 4.1. Way ``w`` of every set
is held in directory macro ``w`` at the set's address, one entry a word.
A lookup reads all eight macros in cycle B+1. An update in cycle B+4
writes only the macro whose entry it changes, and the clear after reset
writes all eight in the same 256 cycles. The base, with two ways a word,
writes the changed entry's partner way back with it, from the B+1 read.
Here the scheduler rules of
section 3 keep every access to the same set out of cycles B+1 to B+4 of an
update, so the partner's word in the macro is always the word that was
read, and leaving it unwritten changes no later read.

The memories of a bank are listed below.

=========================  ======================  ==========  ===========  ===========================================
Use                        Macro                   Count a     Clock        Organisation
                                                   bank        gates
=========================  ======================  ==========  ===========  ===========================================
directory                  ``fakeram_256x64``      8           8            single port, one way a macro, all eight
                                                                            read with the same set address
pending-eviction masks     ``fakeregfile_64x64``   1           2            as section 4.2
dirty-line buffer          ``fakeregfile_64x64``   4           8            as section 4.2
=========================  ======================  ==========  ===========  ===========================================

The project's behavioural model of the 256x64 is
``macros/fakeram_256x64.v``, with the read and idle behaviour of the
256x128's. The macro is 16.72 x 42.0 um, with its pins on one vertical
edge on M4 and M1 to M4 obstructed, and has the 256x128's typical timing
view.

15.4 Power
----------

Every macro view charges the same energy for each clock edge and the same
leakage whatever its width. A lookup opens eight directory clock pins
instead of four, and an update one, as in the base, so the directory's gated
clock power rises by about 1.2 mW a bank (section 9.2 gives 1.28 mW for
four pins at the workload). The four added macros leak 0.52 mW. The
derivative is therefore expected at about 18.5 mW a bank and 162 mW for the
block. The IR analysis takes 1.0 mW for each ``fakeram_256x64``, above the
requirements' 0.5 mW for smaller macros. That is the 256x128's 2.0 mW scaled
by bits, which keeps the directory at 8.0 mW a bank, and is held for
margin. The goals are those of the 800 MHz base, at most 23 mW a bank and
200 mW for the block.

15.5 Results
------------

The derivative's figures on W-B5 and W-T7, from the release 1.8 run
(``make signoff`` and ``make checks-wide``), are listed below against its
goals.

=========================================  ======================  ==========================
Goal                                       Limit                   W-B5, W-T7
=========================================  ======================  ==========================
Sign-off, bank / top                       SIGNOFF PASS            PASS / PASS
Bank die area                              at most 18,200 um2      17,951 um2
Top die area / height                      200,000 um2 / 240 um    197,385 um2 / 239.22 um
Power at the workload, bank / block        23 / 200 mW             18.20 / 160.4 mW
Skew with the SRAM pins, SS                at most 80 ps           58.6 ps
Port registers                             450 +/- 30 ps           984 of 984 within, the
                                                                   worst 29.0 ps early
Hold cells, bank / top                     at most 2.5%            2.18% / 1.14%
Port-input setup, bank / top               at least +50 ps         +76.0 / +111.1 ps
Bank budgets kept by the top               every pin               every pin
=========================================  ======================  ==========================
