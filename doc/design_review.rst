.. ==========================================================================
.. design_review.rst : review table of the architecture
.. ==========================================================================

=========================================
Glenelg-SF snoop filter: design review
=========================================

1. Review table
===============

The architecture plan was reviewed against the requirements by working
concrete cases through it: ordinary operation, limits and errors, mode
changes, and budgets. The changes that followed were reviewed in the same
way. Each failing case was fixed in the plan or the specification, or is
kept with its reason.

Rows DR-1 to DR-15 come from the review of the plan, rows R2-1 to R2-5 from
the review of the changes, rows R3-1 to R3-5 from the review of the
release 1.1 change (gated memory clocks, minimum port delays from the flat
design, resolved hand-off constraints) against the requirements, and rows
R4-1 and R4-2 from the review of the release 1.2 change (the partition
budgets honoured by the top, the flow's extraction brought to sign-off's),
rows DR-21 to DR-26 from the review of release 1.3 (spare cells, the
memory clock lead and the metal-only ECO 1), rows DR-27 to DR-32 from
the review of release 1.4 (the 1 GHz grade), and rows DR-33 to DR-38 from
the review of release 1.5 (the wide derivative). Every row names the testbench
run, model or flow check that covers it, or says that none does yet, and
the specification's section 10 lists the changes that the rows caused.

=====  ======================================  ========  ======================================  ==============================
Row    Failing case                            Severity  Fix or reason for none                  Covered by
=====  ======================================  ========  ======================================  ==============================
DR-1   Four sharers acknowledge one a cycle    Serious   Acknowledgments keep the write port. A  conflicts run,
       into a bank while two lookups two                 lookup that needs the occupied buffer   sf_pipe.drop_second_alloc
       cycles apart both allocate. The second            answers conflict. The snoop leaves
       finds the allocation buffer full, its             when its mask is written. Back-to-back
       mask is never written and its line                acknowledgments of one entry use a
       conflicts forever.                                bypass.

DR-2   Skid queues and the gather at the       Serious   One station a bank column. Each bus     top floorplan check (spine of
       spine centre bring about 2,000 wires              runs once along the spine, 957 wires    50.22 um), and the routed top
       there against about 1,380 tracks.                 counted at the worst cross-section, in  of run T14: global route over
                                                         a spine of 50.22 um.                    its adjusted capacity only,
                                                                                                 detailed route and sign-off
                                                                                                 routing clean.

DR-3   Four abutted buffer macros bury the     Serious   Two facing pairs with pin channels of   bank floorplan check
       pin edges of three of them, 624 of 832            6 um or more, the directory macros      (channels), and the routed
       pins.                                             likewise.                               bank of run B7: 4 gcell edges
                                                                                                 over the adjusted capacity,
                                                                                                 detailed route and sign-off
                                                                                                 routing clean.

DR-4   A clock divided inside the block loses  Serious   axi_clk is a port from the clock        csr and errors runs, and flat
       its phase after scan shift, leaving               controller with edges on every second   timing of both levels in both
       210 ps for AXI paths. One-cycle error             clk edge, and its tree is balanced to   modes at SS and FF on runs B7
       pulses are lost and register strobes              the core's. Errors are counted in clk   and T14 (setup +58.9 ps, hold
       act twice.                                        and strobes cross as toggles.           +12.7 ps).

DR-5   A core reset alone leaves the tag       Serious   rst_n is shared with the neighbours     reset_core run
       pipeline with six credits for a four-             and released in the same cycle.
       entry queue, and snoop credits                    Senders hold no credits in reset and
       overflow or are lost.                             flits in flight are dropped.

DR-6   A flipped bank bit under byte parity    Serious   SECDED on the request. One bit is       errors run
       returns a credit for the wrong bank,              corrected and counted, two bits drop
       and a flipped ID bit answers one                  the request with no response or
       request twice.                                    credit.

DR-7   A tag parity error in one way makes     Serious   Parity per field. A presence or state   errors run
       every later request to the set                    error forces the entry out with all 32
       conflict forever. Taken as a miss                 presence bits. A tag error disables
       instead, it leaves two cores with the             the way and raises an interrupt.
       line.

DR-8   A register read open when rst_n clears  Serious   Such an access ends with SLVERR, and    reset_core run
       the bank is never answered.                       SLVERR holds until every bank is out
                                                         of reset.

DR-9   An entry lives 87 to 94 cycles, so 32   Serious   The snoop leaves when its entry is      evict run (500 evictions per
       entries give 0.34 to 0.37 evictions a             written and a clean entry frees on its  1,000 cycles)
       cycle, short of 0.4.                              last acknowledgment. The rate is
                                                         measured (see R2-5).

DR-10  Victim choice by fewest sharers takes   Minor     A choice that fits the read cycle,      bank placed and routed timing
       about 1,265 ps at the slow corner.                since replaced by R2-2.

DR-11  Banks mirrored only about the spine     Minor     The east half is mirrored about the     top floorplan check
       turn the east banks' data pins away               vertical centre line.                   (orientation)
       from the centre.

DR-12  Eight cores polling one line get a      Minor     None. A bypass of the update word       conflicts run (same-set
       lookup every four cycles.                         would lengthen the read cycle. The      requests answered four cycles
                                                         rate is stated.                         apart). The workload run does
                                                                                                 not check the rate.

DR-13  The top bit of the snoop's entry field  Minor     Every constant output bit is listed     sign-off structure check. The
       is constant at 32 entries.                        with its reason.                        bit is live at 48 entries, so
                                                                                                 no case arises.

DR-14  With oldest-first issue a backlog in    Minor     Round-robin over the queue heads, and   workload run (latency spread,
       one bank holds later requests past 7              bank-conflict waits defined.            longest queue wait 39 cycles).
       cycles.                                                                                   Its 6-cycle check covered no
                                                                                                 request. The random and
                                                                                                 conflicts runs check it.

DR-15  About five hold buffers an SRAM input   Minor     SRAM clock pins may be clocked early    hold-buffer area check after
       use half the 10% budget.                          by a stated amount.                     routing, both levels

R2-1   An EVICT crosses the back-invalidate    Serious   An EVICT that matches a pending victim  conflicts run,
       and gets conflict. The core fetches               is answered done with no action. The    sf_msg.evict_retry
       the line again after the entry frees,             LLC keeps one core's requests for one
       and the retried EVICT removes it,                 line in order across retries.
       leaving an untracked E copy.

R2-2   Lowest-way victim choice in a set of    Serious   Round-robin victim when no way is       conflicts run
       private lines evicts the newest line              invalid.
       at every allocation.

R2-3   Port budgets counted from the block's   Serious   Trees put the mean arrival at 450 ps,   project clock check on the
       own mean arrival hide violations when             and a check of the project's own holds  routed top of run T14: all
       the tree settles away from 450 ps.                port-register arrival to 450 ps.        1,258 port registers within
                                                                                                 450 +/- 30 ps (worst +13.1 ps),
                                                                                                 mean of the clk flops 450.1 ps.
                                                                                                 With the mean at 450 ps the
                                                                                                 sign-off port budgets count
                                                                                                 from the neighbours' instant.

R2-4   Snoop credits returned while the block  Serious   mesh_snp_credit passes unreset          reset_core run,
       is still in its reset pipeline are                registers at least as deep as the       credits from the first
       lost.                                             reset pipeline ahead of the counter.    cycle after reset

R2-5   32 entries with slots reserved at       Serious   40 entries or more (48 in the design),  evict and credits runs
       allocation give 32 / 87 = 0.37                    slots taken on data arrival, writeback
       evictions a cycle against 0.4.                    without waiting for other
                                                         acknowledgments, response credits held
                                                         back when slots run short, a dirty
                                                         line's two beats back to back.

R3-1   A bank input's minimum delay taken      Serious   Each minimum is measured in the flat    flat check at FF in both modes
       from its own mean arrival plus the                design at FF through every bank pin in  on B14 and T23 (hold +2.2 ps);
       launching register's clock-to-output              all eight placements, and the least     the budget check failed on five
       and wire, without the launching                   figure less 10 ps is the budget         input groups there, which R4-1
       register's FF arrival against the                 (clocking document, section 4.3).       closes
       bank's mean, overstates what the top
       delivers where that register is
       clocked earlier, and hold is missed
       flat.

R3-2   A hand-off SDC resolved to plain        Serious   Each resolved file names the reference  make handoff: both modes
       numbers counts every budget from the              register pin, whose arrival the timer   re-timed at SS and FF on the
       reference's arrival at one corner. The            takes at each corner, and its head      hand-off netlist and SPEF
       reference lies about 66 ps nearer the             gives the pin's offset from the mean    against the project's
       mean at FF than at SS, so the budgets             at SS and FF.                           constraints; the damaged case
       are wrong at the other corner.                                                            fails (the project check
                                                                                                 runs, section 10)

R3-3   An expected power that scales the       Minor     The specification counts the macro      sign-off power of B14 (bank)
       specification's macro power by the                power of the specification, the cells   and T23 (block) against the
       access rate falls below the floor that            and the macros' leakage as a floor and  expected figures and goals
       sign-off adds per instance whatever               adds only the measured clock-pin edges  (specification, section 9.4)
       the activity.                                     on top of it (specification,
                                                         section 9).

R3-4   The bank's ``scan_in`` pins come from   Minor     Their minimum counts from the top's     shift-mode flat check at FF
       the top's ports, not from a register.             port reference at 0 ps through the      on B14 and T23, and the
       Budgeted like the other inputs they               top's wire to the bank's mean (30 ps),  top's 32 ``scan_in`` ports
       would lose the hold padding of the                and the top keeps a 5 ps flow margin    timed in the top's sign-off
       chains' first flops.                              on its 32 bank ``scan_in`` ports.

R3-5   A mutant that holds a clock gate's      Minor     None to the bench or the design. A      sign-off mutants on B14: 26 of
       enable, or the macro enable behind it,            mutant that the check proves harmless   30 caught; survivors 6 and 9
       high changes only power, or nothing               is replaced; one that survives is       listed in signoff/pending
       while ``scan_en`` is low, so no run               listed in signoff/pending with its
       can catch it.                                     reason.

R4-1   The top repairs hold at a bank pin to   Serious   The top's tree, route and ECO stages    make budgets on B16 and T26:
       what the bank's extracted view asks,              repair against a budget view of the     every input at least 20.6 ps
       the minimum less the bank's own slack,            bank, whose hold checks are raised by   over its minimum, every maximum
       so T23 delivered 7.2 to 27.8 ps less              the bank's slack plus 10 ps; the        kept (clocking document,
       than minimum plus margin on five                  maximums of ten spine and scan groups   sections 4.2 and 4.4), in
       groups, and ten groups took more than             are re-split between the two sides      make checks
       their maximum delay.                              (clocking document, 4.2 and 4.4).

R4-2   The flow's extraction read 2 to 21%     Serious   The routed stages and the hand-off use  make check-extraction on B16
       more capacitance than sign-off's by               the open extractor with sign-off's      and T26: equal SPEF by class,
       class, so the ECO repaired against                rules, model and cut resistances; the   port registers 0.00 ps apart,
       other parasitics than sign-off read               ECO hold margin is set from the         hold and the top's setup within
       (top hold +4.1 against +2.0 ps, port              residual (clocking document,            0.4 ps; the bank's setup at its
       registers 11.8 ps apart) and the                  section 6).                             output ports 23 to 25 ps apart
       hand-off SPEF was not sign-off's.                                                         (the timers), listed open

DR-21  The top blocks the new bank word.       Serious   The top's decode passes word 11, as a   protocol_log run (word 11 of
       ``sf_csr`` forwards a bank word only              metal-only ECO of the top on its own    every bank read through
       when its number is 10 or less, so a               spares, with its own sign-off           AXI4-Lite), and sign-off
       read of word 11 (0x12C for bank 0) is             configuration.                          frozen, equiv and rtl on
       answered SLVERR and never reaches the                                                     sf_top_eco1
       bank.

DR-22  A log loaded with the counted error     Serious   The log loads at the edge that          protocol_log run: each kind,
       records the wrong flit.                           registers ``proto_error``, enabled by   back-to-back errors, a dirty
       ``proto_error`` is registered and the             its next-state term, with the kind      pair rejected at beat 0, the
       counter counts it one edge later, so a            from the term that fired. The count     read between the log and the
       log enabled by ``proto_error`` loads              follows a cycle later, and the          count
       the next flit.                                    interface specification says so.

DR-23  With the RTL, model and bench changed   Serious   rtl/, tb/, model/ and the base's        clean make signoff, with the
       in place, a clean checkout could not              scripts hold the base's content. The    base's final DEFs equal to the
       rebuild the base.                                 change is eco/eco1.patch,               base run's
                                                         which make applies to a copy, and each
                                                         level's ECO has its own configuration.

DR-24  The kit has no 2:1 mux and its scan     Minor     The clusters carry AO22, AOI22 and      the netlist of the ECO stage,
       flop has only QN, so a spare register             inverters, and the mix is checked       sign-off equiv
       bit cannot be built from a mux and a              against a register with load enable
       flop.                                             and synchronous reset.

DR-25  Mutant 23 (``ack_slot`` stuck at 1)     Minor     Each behavioural survivor gets a        sign-off mutants, bank and top
       may be out of reach, because the bank             better test, and one that no stimulus
       holds back response credits at 12 free            within the interface specification can
       slots.                                            reach stays listed with that argument.
                                                         Bank 16 and 23 and top 9 stayed listed
                                                         with their arguments in that draw. The
                                                         specification, section 8.4, gives the
                                                         survivors that are listed.

DR-26  "Every goal of release 1.2 held"        Minor     That goal is held no worse than in      make check-extraction
       included a goal that release 1.2                  release 1.2.
       misses, the flow's bank setup against
       sign-off's.

DR-27  The top's port inputs are hold-bound:   Serious   Each input group's window at 1 GHz is   make port-windows on T37 and
       the worst ``tp_*`` input, +74.9 ps at             derived before the first run (the       on the grade; make port-setup
       800 MHz, would read -13.1 ps at 1 GHz             clocking document, section 9.2), and    and sign-off hold on the
       unchanged, because hold repair puts               the ECO swaps padding on short input    grade's top
       back any delay that a faster cell                 paths for SLVT delay cells, whose
       saves.                                            delay spreads least between corners.

DR-28  Budgets from the only flat context,     Serious   A first pass gives each level 80% of    make budgets and make
       the 800 MHz one, would give the bank              its 800 MHz share; the budgets are      check-flat-timing at FF in
       the whole 250 ps and leave its                    then split again from the grade's own   both modes on the grade
       minimum budgets stale once the top's              flat design (``flow/budget_split.py``,
       launch registers move to LVT.                     run G-T3).

DR-29  The requirements give AXI at 400 MHz,   Serious   Not adopted: ``axi_clk`` stays the      the grade's SDC; integration
       a 5:2 ratio with 500 ps edge pairs                core clock divided by two (500 MHz),    notes, section 9.1
       against 1 GHz.                                    and the integration notes state that
                                                         the grade needs it.

DR-30  The port-input goal scaled to +40 ps    Minor     The goal stays +50 ps.                  make port-setup on the grade
       would not cover the port registers'
       window and the neighbours' clock,
       which do not scale.

DR-31  A workload run at 1,250 ps gives the    Minor     The grade's design files give the       the clock line of sign-off's
       power figure 20% too few toggles a                1,000 ps period to the bench and the    workload run on the grade
       second.                                           power run.                              (``clk 1.000 ns``)

DR-32  A duplicated register adds a scan       Minor     The cycle rule binds the functional     scan shift simulation and the
       flop and changes its chain's                      ports in func mode; a chain may change  scan-order view on the grade
       ``scan_out`` timing.                              length and its order is handed off
                                                         again.

DR-33  The wide derivative's clock estimate    Serious   ``clk`` stays where the base puts it,   the clock-tree trial on the
       had no stated source pin; from the                on the north edge over the spine        first placed top (W-T1) and
       west edge the far bank pin would be               centre (floorplan document, section     make check-clock on the
       about 756 um away.                                13.3). A clock-tree trial on the        derivative
                                                         first placed top measured insertion,
                                                         skew and the port registers before
                                                         routing (clocking document, section
                                                         10.1).

DR-34  No 54% outline in the 240 um region     Serious   The specification states the            make check-floorplan on the
       meets 1.5:1, and the bank holds 13                derivative's own requirements           derivative (die height, macro
       macros (104 in the block), eight of               (section 15.2), with the region as      groups); the damaged DEF of
       them 256x64.                                      the reason; the outline goals are       the check's record
                                                         locked under the ``_wide`` names.

DR-35  The 1.0 mW IR power of the 256x64       Minor     Kept as a figure above the              sign-off ir on
       had a reason that did not hold: the               requirements' 0.5 mW, for margin,       ``sf_bank_wide``
       views charge every macro the same                 with that reason (specification,
       edge energy and leakage.                          section 15.4).

DR-36  The derivative's power estimate left    Minor     Estimate of about 18.5 mW a bank and    sign-off power on both
       out the four added macros' leakage                162 mW for the block (specification,    derivative levels
       (0.52 mW a bank).                                 section 15.4).

DR-37  No budgets existed before the           Minor     First pass with release 1.3's           make budgets and make
       derivative's first top layout; the                budgets and the request and response    port-setup on the derivative
       east-end request pins are 130 um                  groups 40 ps tighter, then derived
       farther from the front end.                       again from the derivative's flat
                                                         context (clocking document, section
                                                         10.2).

DR-38  "Every macro has its own clock gate"    Minor     18 gates a bank: eight directory        make check-floorplan and
       counted 13 gates, but every clock pin             pins, two table pins, eight buffer      sign-off structure and
       is gated.                                         pins (specification, section 15.3).     clocks on ``sf_bank_wide``
=====  ======================================  ========  ======================================  ==============================

2. Protocol model findings
==========================

The protocol models (chapter "Protocol models") found the cases below. Each
was shown as a counterexample of a deliberately broken variant of the model
and is held by the base model.

=====  ======================================  ========  ======================================  ==============================
Row    Failing case                            Severity  Fix or reason for none                  Covered by
=====  ======================================  ========  ======================================  ==============================
PM-1   A retried EVICT removes a re-fetched    Serious   EVICT on a pending victim is answered   sf_msg.evict_retry,
       presence when the LLC may send a later            without conflict (interface             conflicts run
       request while the EVICT awaits retry.             specification, section 4.3).

PM-2   A core holds a back-invalidate behind   Serious   Cores answer back-invalidates at once   sf_msg.hold_binv,
       its own conflicted request, and both              from their cache state (integration     conflicts run
       wait for ever.                                    notes, section 4.2).

PM-3   A back-invalidate overtakes a fill and  Serious   A fill that arrives after the answer    sf_msg.keep_late_fill,
       leaves a copy that the filter no                  is used once and not kept.              conflicts run (the filter's
       longer tracks.                                                                            side only)

PM-4   The LLC reads stale memory while the    Serious   The LLC sends LOOKUP until no conflict  sf_msg.skip_pet_check,
       dirty line sits in a pending                      before reading memory (integration      conflicts run
       writeback.                                        notes, section 4.1).

PM-5   An S victim returns dirty data, when    Minor     Any acknowledgment may be dirty, and a  sf_msg.dirty_e_only, conflicts
       an RD_SHARED downgrade has not yet                dirty slot is taken on arrival.         run (dirty S victim), random
       reached the old owner.                                                                    runs

PM-6   An issue three cycles after the last    Serious   Slot rule: 2 or at least 4 cycles.      sf_pipe.slot_three,
       one uses the directory port twice.                                                        conflicts run

PM-7   Without the same-set interlock a set    Serious   Four-cycle same-set interlock.          sf_pipe.no_interlock,
       is read before the earlier write.                                                         conflicts run

PM-8   A victim that becomes visible to the    Serious   Match flops written at issue + 3.       sf_pipe.late_match,
       match only with its mask write is                                                         conflicts run
       missed by the next request.

PM-9   Without the acknowledgment bypass the   Serious   Read-modify-write bypass of the mask.   sf_pipe.no_ack_bypass,
       mask of consecutive acknowledgments is                                                    conflicts run
       wrong.

PM-10  A second allocation while the buffer    Serious   Conflict while the buffer is occupied.  sf_pipe.drop_second_alloc
       is occupied is lost and its entry                                                         (older, stricter buffer rule),
       never frees.                                                                              conflicts run
=====  ======================================  ========  ======================================  ==============================
