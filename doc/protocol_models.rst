.. ==========================================================================
.. protocol_models.rst : coherence and pipeline model checks
.. ==========================================================================

===============================================
Glenelg-SF snoop filter: protocol model checks
===============================================

The coherence protocol of the snoop filter is checked with two Murphi models
in ``model/protocol``. ``sf_msg.m`` holds the messages between the cores,
the LLC, the filter, the mesh and the home agent. ``sf_pipe.m`` holds one
bank cycle by cycle. ``make model`` builds both with Rumur, compiles the
generated C with ``cc -O2 -mcx16 -pthread`` and runs each checker with four
threads and a limit of 300 s. Each model also runs in variants that break one
rule. Every variant must fail on the property named for it, and a time-out
fails a run of either kind.

1. Message model
================

1.1 Contents
------------

The model has two cores, one set of two ways, three lines, two
pending-eviction entries and one dirty slot, which is the smallest size at
which an allocation evicts a line while requests for it are in flight. The
cores, lines and entries are symmetric and are reduced as such. The parts
are listed below.

==================  ===========================================================
Part                Behaviour
==================  ===========================================================
core cache          I, S, E and M for every line. A load miss sends
                    RD_SHARED, a store from I or S sends RD_UNIQUE, and a
                    store to E makes the line M. An eviction drops the line at
                    once, hands modified data to memory and queues an EVICT.
LLC                 one read and one EVICT queued for each core. It retries
                    a conflicted request, keeps a core's requests for one
                    line in order and runs one transaction for a line at a
                    time. With the returned presence it invalidates the other
                    holders for RD_UNIQUE, and for RD_SHARED it downgrades a
                    single other holder. It then fills the core from memory.
filter              directory of section 4.2 of the interface specification,
                    round-robin victim, pending-eviction table, the conflict
                    rules of section 4.3 and the entry free of section 4.5
mesh                a back-invalidate to every core in the mask and
                    acknowledgments (clean or dirty) in any order between
                    cores and entries
dirty slot          taken by a dirty acknowledgment, which the mesh holds
                    while the slot is busy. It is freed when the home agent
                    accepts the writeback.
==================  ===========================================================

Data is kept as a flag on every copy (cache, memory, fill in flight,
acknowledgment, dirty slot) that says whether it holds the latest written
value. A store clears the flag on every other copy of the line.

A conflicted request changes nothing, so the model leaves it queued rather
than firing a rule that returns the same state. With two cores a
transaction snoops at most one other core, so the LLC takes its next step
in the same rule as that core's reply.

1.2 Properties
--------------

The properties are listed below.

====================================================  =========================================================
Property                                              Meaning
====================================================  =========================================================
at most one writable copy and none beside readers     a core in E or M is the only core with a copy
every copy holds the last written value               every valid copy has the latest data
fill reads stale memory (assertion)                   memory holds the latest data whenever the LLC reads it
every copy is tracked by the filter                   a core with a copy is in the line's presence, in the mask
                                                      of a pending entry with its back-invalidate not yet
                                                      answered, or is the target of an LLC invalidate in flight
EVICT removes a core that holds the line or awaits    an EVICT never clears the presence of a core that holds
its fill (assertion)                                  the line or has a fill on its way that it will keep
acknowledgment not expected, second dirty             the mesh protocol errors of section 4.5 never occur
acknowledgment (assertions)
every request completes and every entry is freed      from every state, a state with no request, EVICT, entry
(liveness)                                            or dirty slot in use can be reached
deadlock (stuttering)                                 no state whose every rule returns to itself
====================================================  =========================================================

The third clause of the tracking property is needed because RD_UNIQUE
removes the other holders from the presence at the response, before the
LLC invalidate reaches them.

2. Pipeline model
=================

2.1 Contents
------------

The model is one bank with two sets of one way. Lines 0 to 2 map to set 0
and lines 3 and 4 to set 1. It has two cores, two pending-eviction entries,
one dirty slot and the three snoop credits of the station's skid queue. Both
sets start full, set 0 with line 0 held by both cores and set 1 with line 3
held by core 0, so every miss evicts. The scheduler issues at most four
RD_SHARED requests, from either core to any line, each in any cycle that the
slot rule and the same-set interlock allow. Each cycle also chooses freely
whether a mesh flit arrives, whether the oldest queued snoop leaves the skid
queue for the mesh port and whether the home agent accepts the pending
writeback. The flits are listed below.

==================  ============================================================
Flit                Source
==================  ============================================================
clean               a core still in the mask of an entry whose snoop has left
dirty, beat 0       as a clean flit, while the dirty slot is free and the entry
                    has no dirty data yet. Beat 1 follows in the next cycle.
early               a clean flit from a core in the mask of an entry whose snoop
                    is still in the skid queue. The bank must ignore it.
==================  ============================================================

The stages are the ones stated in sections 4.4 and 4.5 of the interface
specification and are listed below, with the issue cycle as t.

=========  =====================================================================
Cycle      Work
=========  =====================================================================
t          issue, only 2 or at least 4 cycles after the previous issue, and at
           least 4 after it for the same set
t+2        directory read and pending-eviction match
t+3        hit, victim and conflict. A new entry is visible to the match from
           the next cycle, and its mask goes into the one-entry allocation
           buffer.
t+5        directory write
=========  =====================================================================

The table's write port takes the acknowledgment write first and the
allocation buffer otherwise. An acknowledgment reads the mask in the cycle
it counts (the second flit of a dirty one) and writes it in the next cycle,
and the read takes the value being written in the same cycle to the same
entry. An entry is freed when its mask is empty and any writeback has been
accepted.

The buffer writes its mask only while the bank holds a skid credit, and the
snoop is handed to the skid queue in the same cycle, taking the credit. The
credit comes back when the snoop leaves the queue for the mesh port, which
the model allows in any later cycle, and it can be used from the cycle after
its return. Queued snoops leave in the order in which they were handed over.
An entry takes acknowledgments only after its snoop has left (section 4.5 of
the interface specification).

An allocation is refused when the buffer holds an entry and does not write
it in that cycle (section 4.3 of the interface specification). The cover
counts of the base run below show that both sides of this rule are reached.

=================================================  ==========
Cover                                              Hits
=================================================  ==========
allocation taken in the cycle the buffer writes    992
allocation refused while the buffer is occupied    2,400
acknowledgment ignored before its snoop left       3,126,932
=================================================  ==========

With two entries the three credits never run out. The run
``sf_pipe.one_credit`` therefore gives the station one credit, so that a
queued snoop can hold up the next buffer write. A run of it with a cover on
that wait hit the cover 416,760 times. The cover is not kept in the model,
because the base run never reaches it and Rumur fails a run with a cover
that is not hit.

2.2 Properties
--------------

The properties are listed below. They are assertions in the cycle rule,
checked in every cycle.

=================================  ============================================================
Property                           Meaning
=================================  ============================================================
directory port used twice          no read and write of the directory in one cycle
set read before the earlier write  no read of a set while an earlier request to it is at t+3 to
                                   t+5
request misses a pending victim    a request to a line with an allocated entry matches it
mask wrong after acknowledgment    every mask written by an acknowledgment equals the cores
                                   that have not yet acknowledged
mask changed before the snoop      no mask is written by a flit that arrived while the
left                               entry's snoop was in the skid queue
entry freed while its snoop is     no entry is freed while its snoop is in the skid queue
queued
deadlock (stuttering)              the bank can always drain and free every entry
=================================  ============================================================

Every event after the last request is finite, so a bank that can no longer
free an entry ends in a state whose only cycle returns to itself. The
deadlock check therefore stands for the liveness of every entry. A drained
bank toggles one flag in its idle cycles so that it is not reported.

3. Results
==========

The runs below were made by ``make -C model/protocol`` on this project's
machine with four threads. A variant is named by the constants set to 1.
The message model has not changed. Its two passing runs were repeated with
the same counts, and its other rows are from its earlier runs.

======================================  ===================  ==========  =======  ==============================
Run                                     Variant              States      Time     Result
======================================  ===================  ==========  =======  ==============================
``sf_msg.base``                         none                 7,262,860   240 s    pass
``sf_msg.loose_order``                  LOOSE_ORDER          7,262,860   240 s    pass
``sf_msg.evict_retry_ordered``          EVICT_RETRY          14,022,808  300 s    time-out, miss
``sf_msg.evict_retry``                  EVICT_RETRY,         29,378      0 s      fails as expected
                                        LOOSE_ORDER
``sf_msg.hold_binv``                    HOLD_BINV            70,626      2 s      fails as expected
``sf_msg.keep_late_fill``               KEEP_LATE_FILL       855         0 s      fails as expected
``sf_msg.skip_pet_check``               SKIP_PET_CHECK       6,785       0 s      fails as expected
``sf_msg.dirty_e_only``                 DIRTY_E_ONLY         6,855       0 s      fails as expected
``sf_pipe.base``                        none                 2,936,218   109 s    pass
``sf_pipe.one_credit``                  ONE_CREDIT           2,986,676   110 s    pass
``sf_pipe.slot_three``                  SLOT_THREE           335         0 s      fails as expected
``sf_pipe.no_interlock``                NO_INTERLOCK         96          0 s      fails as expected
``sf_pipe.late_match``                  LATE_MATCH           422,719     9 s      fails as expected
``sf_pipe.no_ack_bypass``               NO_ACK_BYPASS        26,355      0 s      fails as expected
``sf_pipe.drop_second_alloc``           DROP_SECOND_ALLOC    326,490     6 s      fails as expected
``sf_pipe.ack_before_sent``             ACK_BEFORE_SENT      580         0 s      fails as expected
======================================  ===================  ==========  =======  ==============================

The counts of the failing message runs are from single-thread runs, whose
traces are the shortest ones. The failing pipeline runs were made with four
threads, so their counts vary a little from run to run.
``sf_msg.evict_retry_ordered`` completed its safety search with no error but
was stopped by the 300 s limit in its liveness pass, so deadlock freedom is
unchecked for it. It is run by ``make slow`` and not by ``make model``.
``sf_msg.base`` also reached a dirty acknowledgment for an entry whose
directory state was S (234,494 times). The first version of the message
model, with one-bit data values and separate rules for the LLC's snoop
reply, was stopped after 600 s at 58 million states. The two reductions of
section 1.1 bring it to the size above without removing a behaviour.

The pipeline model had 7,467,837 states (207 s) before the skid queue was
added. The credit then came back in any cycle, independent of the snoops,
and it now returns only for a queued snoop, which removes those states. The
early flits add rules but no states, because the bank ignores them.

4. Rules settled by the models
==============================

The following rules are not stated in the interface specification, or are
stated only in part. The message model holds with them, and the variant
named with each fails without it.

1. Any acknowledgment may carry dirty data, including one for a victim that
   the directory holds as S. This happens when an RD_SHARED has made the
   entry S and the victim is chosen before the LLC's downgrade reaches the
   former owner, which still holds the line modified
   (``DIRTY_E_ONLY``). A dirty slot must therefore be available for any
   acknowledgment, as the credit rule of section 4.6 provides.
2. A core answers a back-invalidate at once from its cache state and never
   holds it behind its own outstanding request (``HOLD_BINV``). Held, the
   acknowledgment waits for the request, the request conflicts on the
   pending victim until the entry is freed, and the entry waits for the
   acknowledgment.
3. A core that receives a back-invalidate while its own request for the
   line is outstanding uses the data of that request's fill for the one
   access and does not keep the line. A store is not performed with such a
   fill and is requested again (``KEEP_LATE_FILL``). The filter may have
   performed the request and then chosen the line as a victim, so the
   back-invalidate can overtake the fill.
4. When a core that the LLC snoops for its own action (invalidate or
   downgrade) answers that it has no copy, its data may be on its way to
   memory through a pending entry. The LLC then sends LOOKUP until it no
   longer conflicts and reads memory only after that (``SKIP_PET_CHECK``).
   No order between the LLC's downgrade and the filter's back-invalidate is
   needed. If the downgrade arrives first, the owner writes its data
   through the LLC and the back-invalidate finds it in S. If the
   back-invalidate arrives first, the data goes to the home agent and the
   LOOKUP waits for the writeback.
5. An EVICT on a pending victim is answered without conflict, as section
   4.3 states. With the earlier rule (EVICT retried with conflict) the
   model fails only when the LLC may send a later request of the core for
   the line while the EVICT awaits retry (``EVICT_RETRY`` with
   ``LOOSE_ORDER``). With the order rule of section 4.3 kept, the earlier
   rule meets every safety property, but its liveness was not checked
   within the time limit (``sf_msg.evict_retry_ordered``). With the present
   rule, order across retries does not matter for EVICT on a pending
   victim (``sf_msg.loose_order``), but it still matters for an EVICT
   conflicted by a directory parity error, which the model leaves out.
6. The LLC cannot tell E from S in a response, because the response
   carries the presence only. It downgrades any single other holder for
   RD_SHARED and grants E to the requester when no other core is present.
7. The LLC runs one transaction for a line at a time, from the request to
   the filter until the fill reaches the core. Without this, two RD_UNIQUE
   of different cores performed back to back invalidate each other and
   both cores fill E from memory.
8. A core hands modified data to the LLC ahead of its EVICT and of any
   later message for the line, so memory holds the data before the EVICT
   is sent.

5. Test cases for the conflicts run
===================================

Each counterexample is written below as a sequence for the testbench's
``conflicts`` run. C0 and C1 are two cores, and A, B and C three lines of
one set of a bank, with the set holding only A and B before the step that
evicts. Each case passes on a correct design by ending in the result given.

5.1 Message cases
-----------------

``conflicts_evict_refetch`` (``EVICT_RETRY`` with ``LOOSE_ORDER``)

1. C1 RD_SHARED A, hit 0. C0 RD_SHARED B, hit 0. The set holds A {C1} and B {C0}.
2. C1 drops A, and the LLC queues EVICT A for C1.
3. C1 RD_SHARED C evicts A (the pointer is on A's way). A back-invalidate goes to C1.
4. The EVICT A of C1 arrives while A is pending. It must be answered with
   ``conflict = 0``, ``hit = 0`` and ``presence = 0``.
5. C1 acknowledges clean and the entry is freed.
6. C1 RD_SHARED A evicts B and allocates A {C1}.
7. No later request removes C1 from A. A LOOKUP of A returns presence {C1}.

``conflicts_dirty_shared_victim`` (``DIRTY_E_ONLY``, ``SKIP_PET_CHECK``)

1. C1 RD_SHARED A, miss, allocated E {C1}. C1 writes A.
2. C0 RD_SHARED A returns presence {C1}, and the entry becomes S {C0, C1}.
   The LLC's downgrade of C1 is held back.
3. C1 RD_SHARED B. Then C1 RD_SHARED C evicts A, with mask {C0, C1}.
4. C1 answers the back-invalidate with a dirty acknowledgment.
   The bank must take it in a dirty slot and write it back although
   the directory held A as S.
5. A LOOKUP of A must return ``conflict = 1`` until the home agent has
   accepted the second writeback beat, and ``conflict = 0`` afterwards.

``conflicts_ack_before_fill`` (``HOLD_BINV``, ``KEEP_LATE_FILL``)

1. C1 RD_SHARED A, miss, allocated E {C1}. The fill to C1 is held back.
2. C0 RD_SHARED B, miss. C0 RD_SHARED C evicts A, with mask {C1}.
3. C1 acknowledges clean before its fill, and the entry is freed
   (``EVICTIONS`` rises by one).
4. A later RD_SHARED A of either core must miss and allocate.

5.2 Pipeline cases
------------------

These are timed from the issue of the first request to the bank (cycle 0).
Set 0 holds A {C0, C1}, and set 1 holds D {C0}. B and C are further lines
of set 0, and E is a further line of set 1. An acknowledgment cannot reach
the bank before the snoop it answers has left the station, so the
back-to-back acknowledgment writes that hold up the allocation buffer come
from an older entry X of another set, with mask {C2, C3}, whose snoop left
before cycle 0.

``conflicts_ack_back_to_back`` (``NO_ACK_BYPASS``)

1. Cycle 0: C0 RD_SHARED B evicts A, with mask {C0, C1}.
2. After A's snoop has left the station, the acknowledgment of C0 arrives,
   and that of C1 follows in the next cycle.
3. The entry must be freed (``EVICTIONS`` rises by one, ``STATUS`` entries
   in use returns to 0), and a later RD_SHARED A must not conflict.

``conflicts_late_match`` (``LATE_MATCH``)

1. Cycle 0: C0 RD_SHARED B evicts A, with mask {C0, C1}.
2. Cycle 2: C0 RD_SHARED E evicts D, with mask {C0}.
3. The acknowledgments of C2 and C3 for X, back to back, take the table's
   write port in cycles 6 and 7, so the mask of D is not yet written.
4. Cycle 6: C0 RD_SHARED D must be answered with ``conflict = 1``.

``conflicts_alloc_buffer`` (``DROP_SECOND_ALLOC``)

1. Cycle 0: C1 RD_SHARED B evicts A, with mask {C0, C1}.
2. Cycle 2: C1 RD_SHARED E evicts D, with mask {C0}. Its entry waits in
   the allocation buffer.
3. Cycle 4: C0 RD_SHARED C needs a victim (B).
4. The acknowledgments of C2 and C3 for X, back to back, take the table's
   write port in cycles 6 and 7, so the buffer does not write in cycle 7.
5. The request of cycle 4 must be answered with ``conflict = 1``. Its retry
   must evict B, and the back-invalidates for A, D and B must all be sent
   and their entries freed.

``conflicts_early_ack`` (``ACK_BEFORE_SENT``)

1. The mesh stop holds its snoop credits, so snoops stay in the station's
   skid queue.
2. Cycle 0: C0 RD_SHARED E evicts D, with mask {C0}.
3. A clean flit from C0 for D's entry arrives while its snoop is queued. It
   must raise ``PROTOCOL_ERRORS`` by one and change nothing else, so a
   RD_SHARED D must still be answered with ``conflict = 1``.
4. The credits are returned and the snoop reaches the mesh port. The
   acknowledgment of C0 that follows must free the entry.

``conflicts_slot_rule`` (``SLOT_THREE``, ``NO_INTERLOCK``)

1. RD_SHARED to set 0 and RD_SHARED to set 1 offered one cycle apart must
   be issued 2 cycles apart. Two requests to set 0 offered back to back
   must be issued 4 cycles apart.
2. The second request must see the first one's update (presence including
   the first core).

6. What the models leave out
============================

Both models leave out the request code and its errors, malformed requests,
directory parity errors and DISABLED ways, resets, the registers, the
two-beat writeback to the home agent and the mesh response credits, which
are replaced by holding a dirty acknowledgment until the slot is free. The
message model has no timing and treats a request and its filter response as
one step, which the pipeline model justifies. It has two cores, so the LLC
never snoops more than one core for a transaction. Its liveness property is
reachability, so it shows that no state is stuck but not that every
schedule is fair.

The pipeline model has one way per set and RD_SHARED only. EVICT and
RD_UNIQUE have the same read and write cycles, and the victim choice and
response fields are left out. It is bounded to four requests from a full
directory, so it has no invalid way and no entry is used twice. It does not
hold LOOKUP or the response path.

The skid queue is modelled by its order and its credits only. A snoop may
leave it in any cycle after it was handed over, which covers the station's
five-cycle credit loop and any wait for the mesh stop, and an acknowledgment
may follow in the next cycle. Early flits are clean and name an entry whose
mask is written. Early dirty flits, and flits for an entry whose mask is
still in the allocation buffer, are left out.

With two entries the three credits of the base run never run out. With the
one credit of ``sf_pipe.one_credit`` the buffer waits for its credit, but no
third allocation can then find a free entry, so a refusal caused by a
missing credit is not reached by either run.

The variant ``DROP_SECOND_ALLOC`` fails only when the buffer is still
occupied after the cycle's own write. That needs acknowledgment writes in
two consecutive cycles, which the model reaches only from the full start
state within its four requests.
