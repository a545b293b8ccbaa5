.. ==========================================================================
.. wide.rst : record of release 1.5, the wide derivative
.. ==========================================================================

===========================================================
Glenelg-SF snoop filter: release 1.5, the wide derivative
===========================================================

The wide derivative is the release 1.3 function (the RTL with ECO 1 and
``eco/wide_directory.patch``, on a copy) built at 800 MHz in a region at
most 240 um tall, with the directory as eight ``fakeram_256x64`` a bank
(the specification, section 15, and the floorplan document, section 13).
Its runs are W-B1 onwards for the bank and W-T1 onwards for the top, each
level in ``build/wide``. Every figure below is at SS for setup and FF for
hold.

1. First placed runs (W-B1, W-T1)
=================================

Both levels were placed on the derivative's floorplan with release 1.3's
budgets, the request and response groups 40 ps tighter (the clocking
document, section 10.2). The locked testbench passed on the derivative's
copy before any layout, at both levels (sign-off ``bench``, 1,000 lookups
and 500 evictions a kilocycle). The worst placed path of each class is
given below, as ``make path-classes`` read it (ideal clocks at the planned
insertion, placement parasitics).

===================================================  ==========  ==========
Class                                                W-B1        W-T1
===================================================  ==========  ==========
Memory output to register (read cycle)               +77.1 ps    --
Into the pending-eviction table (match, ack)         +68.5 ps    --
Register to memory input                             +320.0 ps   --
Register to register                                 +65.4 ps    +70.0 ps
Request across the spine (to a bank pin)             --          +186.4 ps
Response across the spine (from a bank pin)          --          +220.2 ps
Input ports (``req*`` / ``tp_*``)                    +105.7 ps   +237.9 ps
Output ports (``rsp*`` / ``tp_*``)                   +70.2 ps    +106.0 ps
Crossing ``clk`` to ``axi_clk``                      --          +355.7 ps
Crossing ``axi_clk`` to ``clk``                      --          +454.1 ps
Worst of all                                         +65.4 ps    +70.0 ps
===================================================  ==========  ==========

The 8-way compare, which now gathers from eight macros over 190.8 um, keeps
77.1 ps: its worst path runs from ``g_dir[0]``, the west end, through parity
and compare to ``rsp_data``. The bank's worst path is a dirty-line buffer
pick (``u_dlb.ready`` to ``pick_entry``) and the top's the front end's
check-bit decode. The request to the east-end bank (``u_bank3``) keeps
186.4 ps at its 1,040 ps budget. No class was short, so no RTL change was
made beyond the directory patch.

2. Clock-tree trial (W-T1)
==========================

The tree of the first placed top was built on the bank views of W-B1 and
read at the tree stage (placement estimates) before any routing. The bank's
own tree (W-B1, routed) puts its flops 152.7 to 168.0 ps and its SRAM clock
pins 149.4 to 168.2 ps after its clock pin. The figures are listed below.

==========================================  ==================  ==================
Sinks (slow corner, tree stage)             Least               Most
==========================================  ==================  ==================
Top flops, both clocks (7,078)              436.7 ps            463.5 ps
Bank clock pins (8)                         296.3 ps            301.3 ps
Bank flops, flat (clock pin plus bank)      449.0 ps            469.3 ps
Bank SRAM clock pins, flat                  445.7 ps            469.5 ps
==========================================  ==================  ==================

Insertion stays under 470 ps against the 600 ps limit, the flat spread with
the SRAM pins is about 33 ps against the 80 ps goal, and every top flop,
the port registers among them, lies within 450 +/- 30 ps. The tree stage
put two BUFx4 at ``clk`` (455.4 ps mean) and five cells at ``axi_clk``, as
release 1.3 did, and the tree balances the banks' clock pins at about
300 ps, 35 ps later than release 1.3 (263.7 ps), for the 65 um that the
spine grew at each end. The trial passed, so the first routed run kept
release 1.3's tree settings.

A flat reading of the same trial with ``make check-clock`` on a SPEF that
the router's estimator wrote at the tree stage gave insertions 175 ps
lower than the flow's own timer, and it was not used.

3. First routed pass (W-B1, W-T1)
=================================

Both levels routed clean. The bank passed every sign-off check but the
record (no row yet), with +55.0 ps of setup, +9.4 ps of hold and
18.16 mW. The top failed sign-off ``electrical`` and, through the bank's
report, ``levels``. ``make checks-wide`` on W-T1 failed four checks. The
causes and fixes are listed below.

=====================  ==================================================  =========================================
Check                  Cause                                               Fix
=====================  ==================================================  =========================================
sign-off electrical    26 pins over the 320 ps slew limit at SS, up to     The ECO resizes the driver of each pin
                       365 ps: the port driver of ``ha_wb_hdr[18]`` and    over its limit (``ECO_SLEW_SIZING``),
                       one scan-enable branch at the home agent's          since the top's ECO adds no repeaters.
                       registers. The top's ECO repairs no slew.
port registers         982 of 1,259 outside 450 +/- 30 ps, worst           Each clock trimmed on its own port
                       +58.9 ps. Before the trim ``axi_clk``'s lay at      registers in BUFx2 steps, and one
                       395 to 400 ps and ``clk``'s at 444 to 485 ps; one   BUFx4 fewer at ``clk`` at the tree stage
                       BUFx4 at both pins moved ``clk``'s to 466 to        (``flow/sf_top_wide.mk``, clock tree
                       509 ps.                                             and ECO).
spares                 155 cells of the west column over 30 um from a      The spare grid's offset moved from 25 to
                       cluster (up to 69.1 um): no grid column fell in     2.5 um, which puts a column in the west
                       the west column of the wider die.                   column and in each bank channel.
budgets                ``mrsp_data`` got 0.6 ps less than its 950 ps       The second budget step (section 4).
                       maximum in ``u_bank7``.
floorplan (top)        The check read release 1.3's bank view: the         The grade's checks now name the bank's
                       caller's bank folder leaked through the             folder (the Makefile, section 13).
                       environment of the derivative's checks.
=====================  ==================================================  =========================================

The leak of the bank folder also reached the 1 GHz grade's checks in
release 1.4, where the base bank's view has the grade's outline, so the
floorplan, area and spare checks of the grade's top read the same outline;
the grade's flat timing, clock and scan checks take their bank from the
build folder and were not affected.

Routed, the top read +47.4 ps of setup and -20.1 ps of hold before its ECO,
and +52.7 / +2.2 ps after it. Its hold cells took 2.57% of the cell area
(``make check-area``), over the 2.5% goal: 1,706 cells, of which 685 lay on
``mrsp_data`` bank inputs, whose bank paths kept 71.6 ps of hold at their
95 ps minimum.

4. Partition budgets and the top's hold cells (W-B2, W-T2, W-T3)
=================================================================

The bank's budgets were split again from W-T1 and W-B1 with
``flow/budget_split.py --bank-floor`` (the clocking document, section
10.2), which let each minimum input delay fall to the least at which the
bank alone keeps 10 ps of hold. ``mrsp_data`` fell from 95 to 35 ps and
``mrsp`` from 105 to 30 ps, so the top no longer padded those inputs to
release 1.3's minimums. The same run took the tree settings, spare offset
and slew sizing of section 3.

W-T2, the top on the bank of W-B2, read -10.6 ps at global route, at a
register pair of ``u_snp_arb`` 70 ps apart in that run's tree. The repair
there sizes the whole layout before detailed routing: it inserted 21,396
buffers and resized 19,898 cells (55,215 cells against 33,127), and the
detailed route ended with 41,043 violations. The top now leaves setup to
its ECO on routed wires (``GRT_SETUP_MARGIN``); W-T1 had read +10.3 ps
there, had been left alone and routed clean. W-T3 on the same bank read
+19.9 ps at global route, routed clean and closed at +60.4 / +2.3 ps in
the flow, with its port registers at 427.7 to 463.2 ps (``clk``) and
457.9 to 462.1 ps (``axi_clk``) without a trim cell. Its hold cells fell to
1.10% of the cell area (``make check-area``), against 2.57% on W-T1, and
W-B2 and W-T3 both passed sign-off whole.

``make checks-wide`` on W-B2 and W-T3 then failed one check, the
port-input setup goal of +50 ps, at both levels, as listed below.

=======  ==========  =====================================================
Level    Worst       Cause
=======  ==========  =====================================================
bank     +26.5 ps    ``mrsp_data`` at its first-split maximum of 1,015 ps,
                     which gave the bank the cycle that the top's padding
                     had used on W-T1 (the top kept +254 ps there on W-T3)
top      +48.2 ps    ``tp_req_data[26]``, two delay cells of hold padding;
                     the ECO read +60.4 ps against its 55 ps goal in its
                     two-corner session and left them
=======  ==========  =====================================================

The budgets were split once more from W-T3 and W-B2 (``mrsp_data`` 900 ps,
``mrsp`` 905 ps), and the top's ECO goal for port inputs was raised to
70 ps, 55 ps plus the 12.2 ps between the two readings.

5. Closure of the top on the final bank (W-B3, W-T4)
====================================================

W-B3, the bank on the second split, signed off whole at +70.7 ps of setup,
+7.8 ps of hold and 18.35 mW, with its hold cells at 2.05% of its cell area
in the flow's count. W-T4, the top on it, read +58.9 ps of setup and
-24.6 ps of hold routed, and its tree put ``clk``'s port registers at 418.2
to 464.9 ps before any trim, 46.7 ps apart (35.5 ps on W-T3). Their
midpoint must then lie within 6.6 ps of 450 ps. The ECO stage was run four
times on the routed W-T4, each from the same routed layout, as listed
below. ``axi_clk``'s port registers span only 2 to 5 ps and lie within the
window in every attempt.

=====  =================================================  ==========================  ===========================================
ECO    Root trim of ``clk``                               Port registers of ``clk``    Result
=====  =================================================  ==========================  ===========================================
1      one BUFx2 added (+17.8 ps)                         436.1 to 482.8 ps           2.8 ps late; setup +59.5, hold +2.2 ps
2      none added, the cells sized among buffers and      418.3 to 465.2 ps           1.7 ps early; setup +63.4, hold +2.3 ps,
       delay cells: the root cell became an HB1xp67                                   but a mesh input net routed to 394 ps of
       (45 ps of slew into the tree)                                                  slew and hold ended at -10.7 ps
3      none added, sized among buffers only: the          418.3 to 465.2 ps           1.7 ps early; setup +63.4, hold +2.3 ps,
       BUFx4 stays the nearest                                                        clean; the release layout
4      one BUFx2 added and the root cell sized to a       0.9 ps from 450 ps          the legalized move of the wider cell set
       BUFx6f                                                                         off hold -45.2 ps and setup -88.4 ps in
                                                                                      later rounds; stopped
=====  =================================================  ==========================  ===========================================

(In the second attempt the port registers' figures are those of the first
round, before the later rounds' reroutes.) The third attempt is the
release layout, with the port-register goal open by about 2 ps (section 6
and ``signoff/pending``). What limits it is the step of the root's delay
against a span of 46.7 ps: no buffer in place of the root's BUFx4 is slower
by the 8.5 ps that the midpoint needs, a delay cell there degrades the
tree's input slew, and a cell added at the pin moves the midpoint 17.8 ps.
A finer step needs a trim that keeps the cells' places, such as a root
cell sized with room reserved beside it at the tree stage, or a tree that
brings the west front end's registers nearer the centre's.

6. Release run
==============

``make signoff THREADS=8`` ran in a clean clone of commit ``0b231bb`` beside
the locked limits, with an empty build folder, from 10:06 UTC, in its two
chains side by side (the base with ECO 1, and the 1 GHz grade with the
derivative). The derivative's layouts were those of W-B3 and of W-T4's
third ECO, rebuilt byte for byte (the bank's DEF against W-B3's, and the
top's flow figures against that ECO's). The derivative's sign-off and
check figures are listed below.

=================================================  =======================  =======================
Figure                                             ``sf_bank_wide``         ``sf_top_wide``
=================================================  =======================  =======================
Sign-off                                           SIGNOFF PASS (29)        SIGNOFF PASS (30)
Setup / hold slack, SS / FF (sign-off)             +70.7 / +7.8 ps          +74.0 / +2.3 ps
Power at the workload                              18.35 mW                 160.61 mW
Static IR drop, worst rail                         0.31%                    0.56%
Die area                                           17,951 um2               197,385 um2
Mutants caught, all / control                      26 of 30 / 20 of 20      29 of 30 / 20 of 20
Coverage, lines / branches                         100% / 99.2%             100% / 99.6%
Hold cells (``make check-area``)                   2.06%                    1.24%
SLVT cells                                         2.7%                     4.0%
Port-input setup, SS (``make port-setup``)         +74.0 ps                 +74.9 ps
Spares: area, flops, farthest cell                 1.51%, 1.04%, 24.1 um    1.39%, 1.12%, 26.9 um
=================================================  =======================  =======================

Flat over both levels (``make check-flat-timing``), func mode read
+63.4 ps of setup at SS and +2.3 ps of hold at FF, and shift mode
+4,403.8 / +2.3 ps. ``make check-clock`` read 497.7 ps of latest insertion,
62.7 ps of skew over the flops and 67.2 ps with the SRAM pins at SS, and 10
of the 1,258 port registers outside 450 +/- 30 ps, the worst 1.7 ps early
(``runs/clock_table_wide.rst``, made by ``make handoff-wide`` in the same
checkout). The floorplan (die height 239.220 um), four-state, scan shift
and lockstep checks passed, and ``make port-setup`` passed at both levels.

``make checks-wide`` failed three checks. The port registers and
``make budgets`` (``u_bank7``'s ``wb_req``, 6.8 ps past its maximum in the
top's part of a path that is met flat at +138.2 ps) are open goals in
``signoff/pending``. ``check-spares`` stopped without a verdict in both
grades' checks, because the spare list's path came from the caller's
environment and named ``build/checks``, which the base's checks, running in
the other chain, had not yet made. Run again by hand in the same checkout
with each grade's arguments, it passed at both levels of both grades, with
the figures in the table; the Makefile now leaves that path to each level's
own make.

The 1 GHz top's sign-off was killed in the release run, when the base's
and the grade's top sign-offs ran side by side and the machine ran out of
memory (killed at 8.2 GB). It was run again alone in the same checkout
and gave SIGNOFF PASS (30 passed, +45.5 ps of setup, 182.94 mW, the
figures of release 1.4), and ``make signoff`` now runs the tops' sign-offs
one at a time. The release run took 118 min 18 s; ``make checks`` and
``make checks-eco1`` passed, and every final DEF and GDS of the 800 MHz
base and of the 1 GHz grade is byte for byte that of releases 1.3 and
1.4.
