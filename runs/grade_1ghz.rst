.. ==========================================================================
.. grade_1ghz.rst : record of release 1.4, the 1 GHz grade
.. ==========================================================================

==================================================
Glenelg-SF snoop filter: release 1.4, 1 GHz grade
==================================================

The 1 GHz grade is the release 1.3 function (the RTL with ECO 1, on a
copy) built again at both levels with ``clk`` at 1,000 ps and ``axi_clk``
at 2,000 ps, on the floorplan, pins, power grid, spare grid and scan
chains of release 1.3 (the clocking document, section 9). Its runs are
G-B1 onwards for the bank and G-T1 onwards for the top, each level in
``build/1ghz``. Every figure below is at SS for setup and FF for hold.

1. First placed runs (G-B1, G-T1)
=================================

Both levels were synthesized at 1,000 ps with RVT logic left out, so that
synthesis and repair chose between LVT and SLVT, and placed on the
release 1.3 floorplan with spares and scan flops. Synthesis estimated
both levels at the clock with 2 to 3 ps to spare. The worst placed path
of each class is given below, as ``make path-classes`` read it (ideal
clocks at the planned insertion, placement parasitics).

===================================================  ==========  ==========
Class                                                G-B1        G-T1
===================================================  ==========  ==========
Memory output to register (read cycle)               +61.6 ps    --
Into the pending-eviction table (match, ack)         +80.7 ps    --
Register to memory input                             +234.2 ps   --
Register to register                                 +52.1 ps    +37.3 ps
Request across the spine (to a bank pin)             --          +109.5 ps
Response across the spine (from a bank pin)          --          +104.4 ps
Input ports (``req*`` / ``tp_*``)                    +104.8 ps   +170.2 ps
Input ports ``ha_*``                                 --          +87.7 ps
Output ports (``rsp*`` / ``tp_*``)                   +58.4 ps    +37.0 ps
Crossing ``clk`` to ``axi_clk``                      --          +226.6 ps
Crossing ``axi_clk`` to ``clk``                      --          +337.0 ps
Worst of all                                         +52.1 ps    +28.9 ps
===================================================  ==========  ==========

The bank's read cycle, which the plan expected to bind, keeps 61.6 ps: the
worst runs from a directory macro's read data through parity, the 8-way
compare and the victim choice to ``rsp_data``. The bank's worst path is a
32-bit event counter's carry (``u_csr.counter``), and the top's the
front end's check-bit decode (``u_front.in_data`` to ``queue_count``) and
the reset's fan-out from ``rst_n``. No class was short at placement, so
no RTL change was needed, and the placed timing of both levels was within
5% of the period before any lever was used. The top's input ports still
have their hold padding ahead of them, which comes with the tree (section
4). The scan paths keep their 10,000 ps shift clock and do not bind: the
flat shift-mode setup of the final layouts is over 4,400 ps, and in func
mode the scan feedthroughs of the top are input paths, held to the
port-input goal with the others (section 4).

Routed, G-B1 read +24.3 ps and G-T1 +56.3 ps in the flow's own timing,
but their hold buffers took 3.49% and 3.90% of the cell area against the
2.5% goal. Every register had become LVT (SDFHx1_ASAP7_75t_L), whose
faster clock-to-output shortened the shift paths and the paths into the
memories. The hold split of G-B1 (``make hold-split``) gave 1,180 buffers
at scan inputs and 641 at memory pins.

2. Threshold voltage (G-B2, G-T2, G-T3)
=======================================

G-B2 offered every Vt to synthesis. It chose RVT for most cells and its
registers, LVT and SLVT where the clock needed them, and placed at
+50.6 ps. It routed at +26.6 ps with 1.96% in hold buffers (504 at scan
inputs, 514 at memory pins) and 7.0% SLVT, and passed every sign-off
check at its first run but ``record`` (setup +40.0 ps, hold +7.2 ps,
20.56 mW).

G-T2 did the same at the top and placed at +50.9 ps. Synthesis chose RVT
for the spine's buffers, whose long wires it does not see, and at global
route the mesh response to ``u_bank4`` read 134 ps short. The repair there
added 13,647 buffers and resized 19,427 cells (SLVT rose to 17.2%), and
put slow RVT buffers ahead of the scan feedthroughs: after detailed
routing ``scan_in[4]`` to ``u_bank1/scan_in[0]`` read -68.5 ps, behind a
BUFx2_ASAP7_75t_R of 147.9 ps on a 136 ps slew. The run was stopped in
its ECO.

G-T3 keeps the top's logic in LVT and SLVT and lets synthesis choose the
registers' Vt, which came out RVT as at 800 MHz. At global route it read
+6.0 ps with 1.92% in hold buffers and 11.0% SLVT, and the repair there
resized cells only.

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 G-B1        G-B2        G-T1        G-T2        G-T3
=====================  ==========  ==========  ==========  ==========  ==========
Logic Vt               LVT, SLVT   any         LVT, SLVT   any         LVT, SLVT
Register Vt            LVT         RVT         LVT         RVT         RVT
Placed setup           +52.1 ps    +50.6 ps    +28.9 ps    +50.9 ps    -8.1 ps
Global-route setup     +21.3 ps    +11.6 ps    +29.7 ps    -93.3 ps    +6.0 ps
Routed setup, flow     +24.3 ps    +26.6 ps    +56.3 ps    -68.5 ps
Hold buffers           3.49%       1.96%       3.90%       --
SLVT cells             6.7%        7.0%        6.8%        17.2%
=====================  ==========  ==========  ==========  ==========  ==========

3. Partition budgets, second step (G-T3 to G-T5, G-B3, G-B4)
=============================================================

The first-pass budgets gave each level 80% of its 800 MHz share. On G-T3
with G-B2, ``make budgets`` (the flow's top SPEF, sign-off's bank SPEF)
found one group short: the top took 21.6 ps more than the 660 ps of
``scan_out`` (``u_bank1/scan_out[0]``), and ``make port-setup`` read the
bank's request inputs at +39.0 ps against the +50 ps goal
(``req[41]`` to ``u_lookup.s1_req[41]``, with sign-off's SPEF), because
the first pass had taken 50 ps of the bank's 250 ps share of the spine
request. Every other group kept its budget, the least being ``scan_in``
(+27.5 ps over its maximum) and the minimum groups at least +17.8 ps over
their release 1.3 figures at FF.

``flow/budget_split.py`` split every group's cycle again from those
sessions, halfway between what the top showed and the delay at which the
bank's own worst path of the group has no slack, and rewrote the bank's
constraints of both modes and its sign-off configuration. The main moves
are listed below.

==============  ===  ===========  ============  ============  ===========
Pin group       Dir  First pass   Top's margin  Bank's slack  Split again
==============  ===  ===========  ============  ============  ===========
``req``         in   800 ps       +138.1 ps     +40.6 ps      750 ps
``req_valid``   in   800 ps       +211.2 ps     +61.3 ps      725 ps
``mrsp_valid``  in   640 ps       +149.2 ps     +104.4 ps     615 ps
``scan_in``     in   780 ps       +27.5 ps      +59.8 ps      795 ps
``rsp_data``    out  800 ps       +265.2 ps     +17.2 ps      675 ps
``rsp_valid``   out  800 ps       +301.8 ps     +21.8 ps      660 ps
``scan_out``    out  660 ps       -21.6 ps      +112.3 ps     725 ps
``err_fatal``   out  500 ps       +403.5 ps     +137.1 ps     365 ps
==============  ===  ===========  ============  ============  ===========

The first version also raised every minimum input delay to what G-T3
delivered at FF less 10 ps. The bank (G-B3) then needed fewer hold
buffers (1.33% of its cell area against 1.96%), but the top, whose budget
view asks each bank input for its minimum plus 10 ps, needed more: 3.03%
at the tree on G-T4 against 2.03% on G-T3, over the 2.5% goal. G-T4 was
stopped at global route. A minimum is now only lowered, where the top
delivers less than it plus 10 ps, which on G-T3 left every release 1.3
minimum as it was. G-B4 is the bank with the split maximums and the
release 1.3 minimums: +50.1 ps setup and +8.3 ps hold in the flow, 1.39%
in hold buffers and 4.1% SLVT.

4. Top closure (G-T5 to G-T7)
=============================

G-T5 is the top on G-B4. Its hold buffers took 2.70% of the cell area at
the tree and 2.68% at the end, and ``make port-setup`` read the worst
``tp_*`` input at +48.7 ps, both just outside their goals (2.5% and
+50 ps). The tree's hold repair had padded the top with 1,784 buffers
against 1,362 on G-T3, 447 of them at scan inputs, on a new placement
around the new bank views.

G-T6 lowers the tree stage's hold margin from 15 to 10 ps, as the bank's
8 ps, and leaves the rest to the ECO, which repairs hold on the extracted
wires with a 2 ps margin. The hold buffers fell to 2.44%, but the worst
``tp_*`` input read +44.3 ps. Its padding, after the port buffer, was two
BUFx3_ASAP7_75t_SL and four BUFx4_ASAP7_75t_L that hold repair had placed
(``hold14506``, ``hold17463`` and on, 197 ps at SS), and at FF, timed one
corner a session as sign-off does, it kept 34.6 ps of hold. The ECO's
recovery swapped only the delay cells of ``HOLD_BUFFER_CELLS``, so it left
them. The ECO also reads both corners in one session, where the
constraints' reference pin lies 17 ps later at SS and 8.5 ps earlier at
FF than in a session of either corner alone, so it read that path at
+27.4 ps of setup and 26.0 ps of hold.

G-T7 lets the recovery swap the buffers that hold repair placed as well
(``ECO_PORT_RECOVERY_BUFFERS``, the grade's top only), for the SLVT cells
of least spread, while their loads keep 4 ps of hold
(``ECO_PORT_RECOVERY_HOLD``, 10 ps at 800 MHz). It was rebuilt from the
ECO stage of G-T6.

=============================  ==========  ==========  ==========
Figure                         G-T5        G-T6        G-T7
=============================  ==========  ==========  ==========
Tree hold margin               15 ps       10 ps       10 ps
Hold buffers at the tree       2.70%       2.52%       2.52%
Routed setup, flow             +10.9 ps    +15.6 ps    +15.6 ps
Routed hold, flow              -17.1 ps    -11.0 ps    -11.0 ps
Cells swapped on input paths   65          83          102
ECO's port-input setup         +23.9 ps    +27.4 ps    +37.3 ps
``make port-setup``, top       +48.7 ps    +44.3 ps    +54.3 ps
Hold buffers, final            2.68%       2.44%       2.44%
SLVT cells, final              12.8%       9.6%        9.6%
=============================  ==========  ==========  ==========

5. Sign-off and the hold cells of the top (G-T8, G-T9)
======================================================

G-B4 passed sign-off whole at its first run (``sf_bank_1ghz``, 28 items,
setup +52.4 ps, hold +8.3 ps, 20.61 mW), and G-T7 on it
(``sf_top_1ghz``, 29 items, ``levels`` judging the grade's bank, setup
+38.9 ps, hold +3.3 ps, 182.94 mW). Both were recorded.

``make check-area`` then counted 3.41% of the top's cell area in hold
cells (2,182 cells, 175.5 um2), against 2.44% of delay cells in the flow's
own report: it also counts instances named ``hold<n>`` whatever their
type, and 382 BUFx4_ASAP7_75t_L and 255 BUFx2_ASAP7_75t_L carry such
names. ``make hold-split`` counts 2.36% on hold paths. Two more attempts
were made and both left the layout as it was:

- G-T8 kept hold repair to the delay cells, at the tree and in the ECO.
  The tree stage inserted exactly the cells of G-T6 and the ECO those of
  G-T7, so the buffers are not placed by hold repair.
- G-T9 took the setup margin at global route from 10 to 0 ps. The layout
  after global route held 660 such buffers against 651, so they are hold
  cells that the sizing of all cells before detailed routing turns into
  buffers, which no margin of the repair controls. It was stopped in its
  ECO.

Both settings were taken out again, and the goal stays open in
``signoff/pending``. The bank keeps 1.45%.

While the grade's checks were run, a fault in ``make checks-eco1`` came
to light: the make that runs the ECO'd checks passed its own choice of
netlists and parasitics to the checks through the environment, so in
release 1.3 the flat timing and the clock report of ``checks-eco1`` read
the base layouts (their logs name ``build/signoff/sf_top/layout/final.v``).
The ``budgets`` check read them in the same way. ``checks-eco1`` and
``checks-1ghz`` now leave those variables out of the environment, as
``make signoff`` already did for ``checks``, and the release run of 1.4
gives the ECO'd layouts' own figures.

6. Port registers of the two clocks (G-T10)
===========================================

With the checks reading the grade's own layouts, ``make check-clock`` on
G-T7 found 311 of the top's 1,258 port registers later than 480 ps, the
worst at 483.7 ps (``u_mrsp.mrsp_data[157]``, for ``mesh_rsp_data``). On
the extracted wires the ECO had measured the port registers from 399 to
461 ps: those of ``axi_clk`` (107, the AXI ports and ``rst_axi_n``) at 399
to 403 ps, those of ``clk`` at 433 to 461 ps. The tree stage pads each
clock's mean flop arrival towards 450 ps on estimated wires, and the
estimate of the ``axi_clk`` root chain (three HB4xp67_ASAP7_75t_R and
three BUFx4_ASAP7_75t_L) came out about 45 ps long. The ECO's trim, which
adds one BUFx4 at both clock pins alike while the midpoint of all port
registers lies more than half a step under 450 ps, put one cell at each
pin, which moved the ``clk`` registers late.

G-T10 trims each clock on its own port registers (``ROOT_TRIM_EACH``, the
grade's top only), and the paths between the clocks are repaired again in
the same ECO round. The ECO put no cell at ``clk`` (midpoint 446.8 ps) and
two at ``axi_clk`` (midpoint 451.6 ps).

=====================================  ===============  ===============
Figure                                 G-T7             G-T10
=====================================  ===============  ===============
Port registers outside 450 +/- 30 ps   311 of 1,258     0 of 1,258
Worst port register                    +33.7 ps         -17.2 ps
Skew with SRAM pins, SS, flat          74.2 ps          73.8 ps
``make port-setup``, top               +54.3 ps         +70.2 ps
ECO's setup / hold                     +37.3 / +2.7 ps  +38.9 / +2.2 ps
Hold cells, ``make check-area``        3.41%            3.38%
=====================================  ===============  ===============

The figures are from the flow's SPEF of each run. G-T10 is the grade's
top of the release.


7. Release run
==============

``make signoff THREADS=8`` ran in a clean checkout of commit ``df36651``,
beside the locked limits, with an empty build folder, in 123 min 30 s on
15 cores. It rebuilt the 800 MHz base of both levels to the final DEFs and
GDS of release 1.3 byte for byte (B19, T37), ECO 1 on it, and the grade
(G-B4 and G-T10, each final DEF byte for byte that of the working run),
and gave SIGNOFF PASS for all six configurations, then PASS for ``make
checks``, ``make checks-eco1`` and ``make checks-1ghz``.

::

    SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sf_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sf_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sf_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  checks
    PASS  checks-eco1
    PASS  checks-1ghz

The grade's figures from that run are listed below, with release 1.3's
after ECO 1 for comparison. The after-ECO flat, clock and budget figures
are the ECO'd layouts' own for the first time (section 5).

============================================  ==================  ==================
Figure                                        1.3 after ECO 1     1.4, 1 GHz
============================================  ==================  ==================
Sign-off setup / hold, bank                   +64.0 / +8.6 ps     +52.4 / +8.3 ps
Sign-off setup / hold, top                    +85.1 / +1.9 ps     +45.5 / +3.4 ps
Flat setup / hold, SS / FF, both modes        +63.3 / +2.2 ps     +38.9 / +2.2 ps
Skew with SRAM pins, flops, SS                56.4 / 47.7 ps      73.8 / 58.3 ps
Insertion, latest                             509.1 ps            494.3 ps
Port registers outside 450 +/- 30 ps          0, worst +25.5 ps   0, worst -17.2 ps
Budgets: least input hold over minimum        +17.0 ps            +13.1 ps
Budgets: least margin over a maximum          +41.1 ps            +23.4 ps
Port-input setup, bank / top                  +61.5 / +74.9 ps    +56.3 / +70.2 ps
Power, bank / block                           16.73 / 147.26 mW   20.61 / 182.94 mW
Hold cells, bank / top (make check-area)      2.26% / 1.71%       1.45% / 3.38%
SLVT cells, bank / top                        3.4% / 3.0%         4.1% / 9.7%
Static IR drop, bank / top                    0.34% / 0.51%       0.82% / 0.69%
Spares: area, flops, farthest cell, bank      1.68%, 1.18%, 24.3  1.58%, 1.10%, 24.6
Spares: area, flops, farthest cell, top       1.52%, 1.20%, 26.7  1.37%, 1.12%, 26.1
============================================  ==================  ==================

``make handoff`` then ran in the same checkout and wrote the views of
both grades, the 800 MHz ones from the ECO'd layouts in ``build/handoff``
and the grade's in ``build/handoff/1ghz``, with the view check passing on
both. ``make check-extraction`` was not run in this release; its figures
are those of release 1.3.
