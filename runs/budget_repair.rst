.. ==========================================================================
.. budget_repair.rst : record of release 1.8, the budget repair
.. ==========================================================================

=============================================================
Glenelg-SF snoop filter: release 1.8, the budget repair
=============================================================

Release 1.8 repairs the base top's setup against the bank's maximum
budgets. On release 1.7's base top (T45) the top's part of ``u_bank7``'s
``mrsp_valid`` path took 808.9 ps against the bank's 800 ps input maximum,
so ``make budgets``, and with it ``make checks`` and ``make checks-eco1``,
failed. The RTL, the testbench, the model, the bank layouts, the 1 GHz
grade and the wide derivative are those of release 1.7. Setup is at SS and
hold at FF throughout.

1. Cause
========

T45's path, timed flat with the flow's parasitics, is listed in part
below (``make budgets``, flat func session at SS). The decode of the
mesh response's destination bank drives the long wire to the east bank
from an AND4x1.

::

     1    6.9   96.9  135.0  622.4 v u_mrsp.flit_hdr[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     5    6.6   33.9   80.5  703.1 v load_slew498/Y (BUFx4_ASAP7_75t_R)
     4    2.8   48.7   36.2  742.3 ^ _25793_/Y (INVx1_ASAP7_75t_R)
     1   19.0  300.5  173.6  916.4 ^ _25794_/Y (AND4x1_ASAP7_75t_R)
     1   15.5   92.7  105.2 1041.2 ^ load_slew6066/Y (BUFx3_ASAP7_75t_R)
     1   22.0  123.9   89.1 1149.8 ^ load_slew6065/Y (BUFx3_ASAP7_75t_R)
     1   12.5   72.4   79.2 1249.4 ^ load_slew6067/Y (BUFx3_ASAP7_75t_R)
                75.3    8.2 1257.6 ^ u_bank7/input3127/A (BUFx3_ASAP7_75t_SL)
                             199.3   slack (MET)

The flat path keeps 199.3 ps, because the bank itself keeps 208.2 ps at
that pin when its input arrives at the 800 ps maximum. The top was
repaired against the bank's extracted slow view, which asks only for what
the bank's own paths need, so no stage saw the budget. T45 leaves setup to
its routed ECO, which read +36.9 ps against that view and sized nothing
on this path.

2. Repair
=========

The bank's slow timing session now also writes the bank's own setup slack
through each input at its maximum input delay, and ``flow/budget_view.py``
raises every setup check of an input pin of the slow view by that slack,
as it raised the hold checks of the fast view for the minimum budgets
(the clocking document, section 4.4). On B20 it raised 339 input pins by
78.2 to 453.3 ps (``mrsp_valid`` by 208.2 ps), and 30 inputs have no setup
check. The view asks no margin, as ``make budgets`` asks none. The script
stops on a pin with a setup check and no slack: with ``mrsp_valid``'s line
taken out of the slack file it ended with status 1.

The two ways of reading the view that were laid out are listed below.
T46 read it from the clock tree stage on, as the top reads the fast
budget view. T47 read it in the ECO stage only, on T45's routed database,
which the flow rebuilds unchanged because the stages before the ECO read
the extracted view as before.

====  ======================  ============  ==============  ============  ===========  ===
Run   Slow budget view        Global route  ``mrsp_valid``  Hold buffers  Spare flops  DRC
====  ======================  ============  ==============  ============  ===========  ===
T45   not read                -175.5 ps     -8.9 ps         1.57%         1.32%        0
T46   from the tree stage on  -506.4 ps     --              --            --           --
T47   ECO stage only          -175.5 ps     +133.1 ps       1.57%         1.32%        0
====  ======================  ============  ==============  ============  ===========  ===

The ``mrsp_valid`` column is the worst margin over the maximum among the
eight placements (``make budgets``). On T46 the tree stage's repair, with
its 20 ps margin, found 8 endpoints short on placement estimates (the
worst ``u_bank3/req[14]``, -1.2 ps), resized 12,609 cells (6,759 on T45)
and rebuilt the buffer trees of ``mrsp_data``. Global route then read
-506.4 ps at ``u_bank7/mrsp_data[175]``, where a BUFx2 drove 58.9 fF at
481.7 ps of slew, and the tree stage had added 1,263 hold buffers (1,110
on T45). T46 was stopped before detailed routing.

T47's ECO read -9.4 ps at one endpoint in its first round, resized
``_25794_`` from AND4x1 (RVT) to AND4x2 (SLVT) and routed 101 nets again
(96 on T45), and its second round read +23.3 ps and stopped. No other
cell changed. The flow's final setup is +36.6 ps and hold +2.3 ps,
``u_bank7``'s ``mrsp_valid`` keeps 138.3 ps over its maximum, and the
hold buffers (1,165) and spare flops (112) are T45's.

3. Release run
==============

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit ``31366c4`` with an empty build folder, from 06:11:14 to
08:43:37 (152 min 23 s on 15 cores), and ended with status 0. Its final
DEFs equal those of the working runs byte for byte: B20, G-B5, G-T13, W-B5
and W-T7 as in release 1.7, and T47, whose detailed route equals T45's.
ECO 1 mapped onto B20 and T47 is E7; its bank equals E6's. The wide
layouts were built in the clone by ``make wide-top THREADS=8`` beside it
(06:11:25 to 07:28:08), and ``make signoff`` found them up to date when
the grades' chain reached them. A watcher meant to hold that chain if it
reached the wide steps first matched the chains' own command lines at
06:11:26 and stopped every process of ``make signoff`` for under two
minutes, until a continue signal lifted the stop; the layouts are
unchanged by it. The sign-off results are listed below.

================  =======  ===============  ========  =======
Configuration     Verdict  Setup / hold     Power     IR drop
================  =======  ===============  ========  =======
``sf_bank``       PASS     +62.2 / +8.8 ps  16.66 mW  0.28%
``sf_top``        PASS     +36.7 / +1.3 ps  147.1 mW  0.57%
``sf_bank_eco1``  PASS     +62.5 / +8.8 ps  16.64 mW  0.28%
``sf_top_eco1``   PASS     +36.7 / +1.3 ps  147.0 mW  0.57%
``sf_bank_1ghz``  PASS     +61.2 / +9.2 ps  20.49 mW  0.42%
``sf_top_1ghz``   PASS     +33.3 / +3.2 ps  183.4 mW  0.75%
``sf_bank_wide``  PASS     +73.5 / +8.7 ps  18.20 mW  0.77%
``sf_top_wide``   PASS     +74.2 / +2.2 ps  160.4 mW  0.56%
================  =======  ===============  ========  =======

The verdict lines read::

  SIGNOFF PASS sf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_wide: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_wide: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads N/A in the clone, which has no locked files beside it;
``signoff run --only lock`` on the eight configurations in the working
checkout, whose locked files are the same, passed. ``record`` reads N/A
because ``--record`` wrote ``runs/signoff.csv``, where only the rows of
``sf_top`` and ``sf_top_eco1`` changed. The top's sign-off hold is 1.0 ps
less than T45's (+1.3 against +2.3 ps) and its setup 0.4 ps less. ECO 1
added, removed, moved and resized no cell and rerouted 155 nets in the
bank and 21 in the top. Every draw of the mutant check caught what it
caught in release 1.7, with the same survivors.

The project's checks are listed below. All four passed.

=================================  ================  ================  ================  =================
Check                              ``checks``        ``checks-eco1``   ``checks-1ghz``   ``checks-wide``
=================================  ================  ================  ================  =================
Flat setup / hold, func            +36.6 / +2.3 ps   +36.6 / +2.3 ps   +32.6 / +3.2 ps   +73.9 / +2.2 ps
Skew with SRAM pins / flops, SS    75.0 / 54.0 ps    74.7 / 53.8 ps    51.5 / 42.8 ps    58.6 / 54.1 ps
Port registers outside 450 +/- 30  0 of 983          0 of 983          0 of 983          0 of 984
Spare flops, bank / top            1.15% / 1.32%     same cells        1.15% / 1.24%     1.01% / 1.06%
Hold buffers, bank / top           2.06% / 1.57%     same cells        1.62% / 3.14%     2.18% / 1.14%
Port-input setup, bank / top       +74.2 / +83.5 ps  +74.2 / +83.6 ps  +56.3 / +67.1 ps  +76.0 / +111.1 ps
Budgets, least over a maximum      +23.1 ps          +23.1 ps          met               met
Lockstep with the ECO 1 bank       --                --                --                0 mismatches
=================================  ================  ================  ================  =================

``make budgets`` on the base now reads ``mrsp_valid`` at +133.1 ps over
its maximum (``u_bank3``), and the least margin over any maximum is
``mrsp_data``'s, +23.1 ps at ``u_bank0`` (+24.7 ps on T45). The lockstep
compared 220,535 cycles a bank in the eleven runs.

``make handoff`` was then run in the clone in three parts, so that each
ran after the checks that share its folder (``make handoff GRADES=``,
``make handoff-1ghz``, ``make handoff-wide``). Each ended with status 0,
with the view-port and resolved-SDC checks passing on both levels of the
base's ECO'd layouts, the grade and the derivative. The base top's SDC
files name the reference pins of release 1.7
(``u_station3.snp_slot[168]`` for ``clk``, -0.18 ps from the mean at SS,
and ``u_csr.w_data[11]`` for ``axi_clk``, +0.45 ps). ``make clock-table``
then wrote the base's clock insertion table, whose figures moved by at
most 0.1 ps from release 1.7's, and the grades' hand-offs wrote their own,
whose figures did not move.

``make check-extraction`` on B20 and T47 reads::

  FAIL  sf_bank func  setup SS  flow   +45.6 ps, sign-off   +62.2 ps, difference -16.6 ps, flow's worst end rsp_data[33]
  FAIL  sf_bank shift setup SS  flow +3750.9 ps, sign-off +3777.9 ps, difference -27.0 ps, flow's worst end scan_out[3]
  PASS  sf_top  func  setup SS  flow   +36.6 ps, sign-off   +36.7 ps, difference  -0.2 ps, flow's worst end u_snp_arb.credits[7]$_SDFF_PP0_/D
  PASS  sf_top  func  hold  FF  flow    +2.3 ps, sign-off    +1.3 ps, difference  +1.1 ps, flow's worst end u_mrsp.mrsp_data[109]$_DFF_P_/D

The bank's figures are release 1.7's, as its layout is. The top's hold
now differs by 1.1 ps (0.0 ps on T45), within the 3 ps limit.

4. Open
=======

The items that stay open are in ``signoff/pending``: the 1 GHz top's
hold buffers (3.14% against 2.5%), the flow's bank setup against
sign-off's at the output ports, and the mutant survivors with their
arguments. Not run on these layouts: ``make check-extraction`` on the
ECO'd layouts, the grade and the derivative.

``make access-rates`` ran in the clone after the hand-off and passed (on
every port the enabled cycles and the gated clock edges agree). Its rates
differ from those of commit ``3681cae``, before the writeback mend, by up
to 0.67 points (``pet_wclk`` of bank 4, 3.42% then and 4.09% now), and its
window is 11,405 cycles (11,451). The committed record of the access
rates and the power derivation of the specification (section 9.2) keep
the figures of ``3681cae`` and were not rewritten, so both describe the
RTL before the mend; sign-off's power is measured on its own simulation
and does not rest on them.
The tops of the grade and the derivative do not read the slow budget
view, so their own repairs do not hold the bank budgets; both meet them
on the layouts of release 1.7, and a new layout of either is held to them
only by ``make budgets``.
