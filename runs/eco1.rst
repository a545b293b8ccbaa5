.. ==========================================================================
.. eco1.rst : record of the release 1.3 base and ECO 1
.. ==========================================================================

=====================================================
Glenelg-SF snoop filter: release 1.3 base and ECO 1
=====================================================

1. Base with spare cells (B17, B18, T27 to T31)
===============================================

The layouts of release 1.2 held no spare cells. Spare clusters are now
placed on a grid after global placement, fixed before the clock tree, and
their flops join the scan chains with D tied (the specification, section
on spare cells). The bank's memory clock taps aim 30 ps before the mean
register arrival instead of 140 ps after the port (the clocking document,
section 3.3).

Three things failed on the way and were fixed at their cause:

- The first top grid put clusters only where logic lay after global
  placement, and repair then buffered the long nets in the channels: four
  buffers lay 73.5 um from a spare (T27). Every grid point with free rows
  now gets a cluster, the small one without a flop where little logic lies.
- Two channel clusters by the north pins then got flops, whose lone clock
  leaf missed the 60 ps clock slew at TT by 0.8 ps (T29, sign-off
  ``clocks``: ``60.829 ps (at most 60), spare_c58_4_sdfhx1/CLK``). Full
  clusters now need 400 logic cells in their grid cell, which left 56
  spare flops (0.80%, T30), so the 14 full spine clusters hold six each.
- An ECO cannot rebuild the base, so the top's bank build had taken the
  top's ECO settings through make's command line once; the top's bank is
  now built in its own folder with its own settings.

The figures of the base are listed below (B18 and T31; the flat figures
from ``make check-clock`` on both final layouts).

===========================================  ==============  ==============
Figure                                       Release 1.2     Release 1.3 base
===========================================  ==============  ==============
Bank sign-off                                PASS (B16)      PASS (B18, record)
Bank setup / hold, sign-off                  +59.5 / +11.3   +64.3 / +12.4 ps
Bank power                                   16.66 mW        16.76 mW
Bank spares: area, flops, farthest cell      --              1.67%, 1.18%, 24.3 um
Top spares: area, flops, farthest cell       --              1.52%, 1.20%, 27.0 um
Skew with SRAM pins, SS, flat                86.7 ps         59.7 ps
Skew of flops, SS, flat                      53.1 ps         51.7 ps
Insertion, latest, SS                        499.2 ps        504.5 ps
Port registers, worst offset from 450 ps     -20.2 ps        +21.5 ps
===========================================  ==============  ==============

2. ECO 1 (E1)
=============

ECO 1 adds ``PROTOCOL_LOG`` (bank word 11) and passes word 11 through the
top's decode, as a metal-only change on the spares of B18 and T31 (the
specification, section on ECO 1). The first bank mapping took each cell
to the nearest free spare: the ack register's nets gained 30 um stubs and
its base path to the free list lost 70 ps (flow WNS -29.3 ps), and a log
flop's output shared its scan wire with a distant read gate (sign-off
``electrical``: ``spare_c01_16_nor2x1/B 0.3942 ns (at most 0.32)``). Each
ack bit is now tapped by one non-inverting spare in the cluster beside the
register, and each group of three log bits fills one cluster with its
control and read gates. The flow then read +38.7 ps, the base's +39.1 ps.

The sign-off lines of the ECO'd bank are below.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 156, with no bound (run E1; bounded at
           170 from T32 on, section 3)
   SIGNOFF PASS sf_bank_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

===========================================  ==============  ==============
Figure                                       Bank (E1)       Top (E1)
===========================================  ==============  ==============
Spare cells used                             107             8
Cells added, removed, moved, resized         0, 0, 0, 0      see section 3
Nets rerouted (sign-off ``frozen``)          156             see section 3
Setup / hold, sign-off                       +59.4 / +12.3   see section 3
Setup / hold, flow                           +38.7 / +12.3   +60.0 / +2.3 ps
Power                                        16.74 mW        see section 3
===========================================  ==============  ==============

3. The top's scan-enable tree (T32)
===================================

The ECO'd top of E1 failed sign-off ``electrical`` on a net that the ECO
does not touch, and its base T31 failed the same way:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 39 pins over; worst
           u_wb_gather.fifo_data[486]$_DFFE_PP_/SE 0.3698 ns (at most 0.32)

Cause: the top's flow holds ``scan_en`` at 0 in its timing
(``SCAN_ENABLE_FREE = 0``). Placement lifts the hold for its repair of
limits and builds a tree whose leaves drive at most 24 pins (a BUFx5 with
24 loads in the writeback gather). The clock tree stage's setup repair
then took 2,152 buffers out, those of the held tree among them, as buffers
off every timed path, and merged the leaves into one BUFx2 with 38 loads:
0.342 ns at SS on the estimate there, 0.370 ns at sign-off. Its repair of
limits ran with the hold on, and took the net for a constant.

Fix (``flow/corners.tcl``): every repair of limits lifts the hold while it
runs; the tree's buffers are dont_touch during the timing repairs where the
flow holds ``scan_en``; the top's repair after the tree keeps a 15% slew
margin (``CTS_SLEW_MARGIN``). On T32 the tree kept placement's BUFx5 with
24 loads (418 tree buffers held), no scan-enable pin missed the limit at
the tree stage, and the flow read setup +68.5 ps and hold +2.3 ps
(T31: +60.0 and +2.3). The bank, which times ``scan_en``, rebuilt to
B18's final DEF byte for byte.

Sign-off of T32: 28 checks passed, ``electrical`` among them (13 of 13);
``levels`` failed, because the bank's stages had run again for the changed
scripts and written a new GDS from the same DEF, with new time stamps,
which no run of the bank's own had judged:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  levels       0 of 1 items passed
           fail sf_bank: no run of its own has judged this GDS
   SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: levels

The GDS is now written without time stamps (``flow/gds.py``): two builds
from B18's DEF gave the same bytes. The bank was signed off again on that
GDS (SIGNOFF PASS, 29 passed, the record check among them), and the top's
``levels`` and ``power`` checks were run again on it (both passed, 147.34
mW; a partial run, with its own output folder). The ECO'd top on T32 (E2-T,
21 nets rerouted) passed 29 checks and failed only ``levels`` for the same
reason; its ``levels`` and ``power`` passed again afterwards (147.16 mW).

4. The bank's hold cells (B19)
==============================

``make check-area`` on B18 counted the bank's hold cells at 2.78% of its
cell area, and ``make hold-split`` on sign-off's SPEF at 2.83% (1,507
cells: 836 at scan inputs, 550 at memory pins), against the goal of 2.5%
(release 1.2, B16: 1.82%, 641 and 225). Three trials from B18's placement,
judged by ``make hold-split`` on the flow's own SPEF:

=============================================  ======  =====  ======  =========
Trial                                          Scan    Macro  Share   Flow hold
=============================================  ======  =====  ======  =========
B18 as built (tree stage margin 15 ps)         836     550    2.83%   +12.4 ps
Scan inputs repaired apart to 8 ps             841     540    2.81%   +9.2 ps
Memory taps 50 ps before the registers         928     594    3.12%   +4.1 ps
Tree stage margin 8 ps (taken, B19)            641     465    2.33%   +8.7 ps
=============================================  ======  =====  ======  =========

The memory taps could not reach a target 50 ps early (most landed 35 to 45
ps late, two on the clock root), which spread the registers' arrivals
(161.0 to 192.3 ps at SS) and took more cells. The bank now keeps 8 ps at
the tree stage, and its ECO repairs what the routed wires take to 2 ps on
sign-off's extraction (the clocking document, section 6.3).

5. The top's port reference on the routed layout (T33, T34)
===========================================================

The first release run (commit ``213ef88``, B19 and T33) passed the bank
whole and failed the top on hold:

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.005447 ns (at least 0), mesh_rsp_data[31]
           to u_mrsp.mrsp_data[31]$_DFF_P_/D; 41 of 17142 endpoints miss
   SIGNOFF FAIL sf_top (not signed off): 29 passed; failed: slack

The flow had read that end at +2.1 ps. The top's port budgets count from
the register nearest the mean clock arrival, which the constraints choose
when they are read. The routed stages read them before their extraction;
sign-off reads them with the routed parasitics. A session of the flow's
kind on T33 gave:

.. code-block:: text

   constraints read before the SPEF:
     reference u_wb_gather.fifo_data[370]$_DFFE_PP_/CLK at 260.43 ps (FF)
     mesh_rsp_data[31] hold slack   +2.07 ps
   constraints read again after it:
     reference u_station3.snp_slot[202]$_DFFE_PP_/CLK at 253.28 ps (FF)
     mesh_rsp_data[31] hold slack   -5.08 ps

Sign-off's reference was ``u_station2.snp_slot[83]`` at 252.9 ps. On T32
the two choices had happened to agree within the margin, so the change of
the bank's views (B19) exposed it rather than caused it. The routed stages
now read the constraints again after each extraction
(``flow/extract_routed.tcl``). On T34 the ECO stage read -11.6 ps before
its first round and +2.0 ps after it; sign-off's slack check on T34 read
setup +88.3 ps and hold +1.9 ps against the flow's +88.2 and +2.2 ps. The
bank's final DEF did not change (B19).

6. Second release run
=====================

The second release run was made on commit ``21a6b1b``. It was cloned into an empty folder
beside the project's locked limits, with an empty build folder, and
``make signoff THREADS=8`` was run once: both levels from synthesis to
GDS, ECO 1 on them, the sign-off command on the four configurations, then
``make checks`` and ``make checks-eco1`` on sign-off's parasitics. It took
73 min 10 s on 15 cores and ended with exit 2, from the checks alone:

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS sf_bank_eco1: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   SIGNOFF PASS sf_top_eco1: 31 passed; not applicable: antenna, rebuilt,
   faults
   FAIL  port registers slow      11 of 1258 outside 450 +/- 30 ps, worst
         -31.3 ps at u_front.queue_entry[3][103]$_DFFE_PP_/CLK for slice_id[0]
   FAIL  checks: check-clock
   FAIL  checks-eco1: check-clock

Every final DEF and GDS of the run (base and ECO, both levels) is byte for
byte that of the working runs B19, T34 and E3. The lock and record checks
passed in all four configurations. Every other check of ``make checks``
and ``make checks-eco1`` passed: floorplan, four-state, scan shift (4 and
36 chains), flat timing, area, spares, port setup and budgets.

===========================================  ==============  ==============
Figure (release run)                         Base            After ECO 1
===========================================  ==============  ==============
Bank setup / hold, sign-off                  +67.0 / +8.6    +64.0 / +8.6 ps
Top setup / hold, sign-off                   +88.3 / +1.9    +87.9 / +1.9 ps
Bank / block power                           16.75 / 147.43  16.73 / 147.26 mW
Flat setup / hold, func, SS / FF             +80.5 / +2.2    +80.5 / +2.2 ps
Insertion, latest, SS                        483.5 ps        483.5 ps
Skew of flops / with SRAM pins, SS           48.8 / 56.7 ps  48.8 / 56.7 ps
Port registers outside 450 +/- 30 ps         11 (-31.3 ps)   11 (-31.3 ps)
Hold cells, bank / top (check-area)          2.26% / 1.71%   --
Port-input setup, bank / top                 +61.1 / +77.7   +61.5 / +77.7 ps
Budgets: least over minimum / maximum        +18.2 / +23.1   +18.2 / +23.1 ps
Spares, bank: area, flops, farthest cell     1.68%, 1.18%,   107 used
                                             24.3 um
Spares, top: area, flops, farthest cell      1.52%, 1.20%,   8 used
                                             26.7 um
Cells added, removed, moved, resized         --              0 at both levels
Nets rerouted (bound)                        --              156 (170) / 23 (30)
IR drop, bank / top, worst rail              0.33% / 0.51%   0.34% / 0.51%
===========================================  ==============  ==============

In the same clone, ``make handoff`` then built the hand-off of both ECO'd
levels with the spare lists before and after the ECO, and its view check
passed (1 min 29 s). ``make check-extraction`` passed every item but the
bank's func setup:

.. code-block:: text

   FAIL  sf_bank func  setup SS  flow   +42.1 ps, sign-off   +67.0 ps,
         difference -24.9 ps, flow's worst end rsp_data[31]
   PASS  sf_bank shift setup SS  flow +3767.3 ps, sign-off +3768.0 ps,
         difference -0.7 ps
   PASS  sf_top  func  setup SS  flow   +88.2 ps, sign-off   +88.3 ps,
         difference -0.1 ps
   PASS  sf_top  func  hold  FF  flow    +1.9 ps, sign-off    +1.9 ps
   PASS  sf_top  port registers SS  0 of 1258 more than 3 ps from
         sign-off's extraction

Against release 1.2 (-23.2 ps func, -24.5 ps shift) the bank's func
difference is 1.7 ps larger and its shift difference 23.8 ps smaller.

``.ci/run`` passed on a clean clone of ``213ef88`` with an empty ``HOME``
(13 min 51 s); the commits after it change only the flow's hold margin of
the bank and its reading of the constraints after extraction, which the CI
steps do not reach, and the records.

7. The port registers on the routed layout (T35 to T37)
=======================================================

``make check-clock`` of the second release run failed one item: 11 of the
top's 1,258 port registers arrived below 420 ps at SS, the worst at
418.7 ps (section 6). The tree stage pads each clock at its pin with whole
delay cells until the mean of its flops, on placement estimates, lies
within half a cell of 450 ps. A session of the flow's kind on the release
run's layouts read the port registers at each stage:

.. code-block:: text

   6_cts, placement estimates   435.5 to 459.3 ps (mean 441.0)
   10_final, sign-off's SPEF    418.7 to 451.3 ps (mean 440.9)
   u_front.queue_entry[3][103]  437.4 ps at 6_cts, 418.7 ps at 10_final

The estimates take the upper branches of the tree for unequally long: the
branch to the front end's queue registers (``slice_id`` reaches them) lost
18.7 ps once routed and extracted, that to the writeback gather almost
nothing. The padding was right on the estimates and the spread came after
it. Three attempts:

1. A finer last step at the tree stage (T35, three BUFx2 in place of two
   BUFx4): the mean at the tree stage came to 446.6 ps, but the flops of
   ``clockgate$_371`` reached 491.5 ps through a gated net with 100 ps of
   slew, and 32 port registers fell outside (worst +41.5 ps), with the
   skew with the SRAM pins at 89.7 ps. Not taken.
2. The padding finished on global routes: the global router's estimate
   read the same registers at 459.6 to 517.8 ps, 40 to 65 ps above the
   extraction, so it was not used.
3. The padding finished on the extracted wires (taken). In its first
   round the ECO stage measures the port registers on the open
   extractor's parasitics and puts one more BUFx4 at the pin of both
   clocks while the midpoint of the earliest and the latest lies more than
   half a step below 450 ps (``CLOCK_ROOT_TRIM``, ``flow/eco.tcl``). Both
   clocks take the same cell, so the crossings between them keep their
   timing, and every sink of a clock moves alike, so no skew changes.

The first build of attempt 3 (T36) placed the cell with ``insert_buffer``,
which legalized the rows around it and moved 1,500 decap cells in the
channel under the clock pin; the ECO's placement then took them for edits
and cleared them out of the channel, 4,116 cells up to 252 um, and the
second round began at -579.4 ps. It was stopped. The cell is now made and
connected in the database on the site of a decap cell beside the pin,
which is removed. T36 then read:

.. code-block:: text

   Port registers: 1258, 418.7 ps at u_front.queue_entry[3][103]$_DFFE_PP_/CLK
     to 451.4 ps at u_wb_gather.ha_wb_data[129]$_DFFE_PP_/CLK
   Clock clk: delay cell clock_trim_clk_0 (BUFx4_ASAP7_75t_L) 2.7 um from its
     pin, 1 decap cells removed
   Clock axi_clk: delay cell clock_trim_axi_clk_0 (BUFx4_ASAP7_75t_L) 6.0 um
     from its pin, 1 decap cells removed
   Root trim: 1 cells at each clock pin, port registers' midpoint 459.5 ps,
     target 450.0 ps
   Port registers: 1258, 442.9 ps ... to 475.5 ps ... (after the ECO)

The flow read setup +85.4 ps and hold +2.2 ps, and ``make check-clock`` on
the flow's SPEF passed: 0 of 1,258 outside, worst +25.5 ps, the skews
unchanged at 48.8 and 56.7 ps, the latest sink at 509.1 ps. The bank and
the top up to detailed routing were byte for byte those of B19 and T34.

The third release run, of T36 (commit ``dd64a1e``), passed the bank and failed the
top's sign-off: the trim cell and its net had one name, which a netlist
may not give a wire and a cell, so the sign-off command's netlist reader
stopped, and its extraction left both trim nets without parasitics:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 14 s
           error run: yosys exited with 1: .../layout/final.v:88601: ERROR:
           Cannot add cell `\clock_trim_axi_clk_0' because a signal with the
           same name was already created
   FAIL  parasitics   0 of 3 items passed, 209 s
           fail SS: 2 of 34888 loaded nets have no or partial parasitics
           (unrouted or open?): clock_trim_axi_clk_0, clock_trim_clk_0

The run was stopped there. The net is now ``clock_trim_net_<clock>_<n>``
(T37, commit ``75e86fe``). A partial sign-off of T37 (rtl, structure,
crossings, equiv, parasitics and slack, its own output folder) passed all
six, setup +85.1 ps and hold +1.9 ps.

8. Release run (the fourth)
============================

Release 1.3 is commit ``75e86fe``. It was cloned into an empty folder
beside the project's locked limits, with an empty build folder, and
``make signoff THREADS=8`` was run once: both levels from synthesis to
GDS, ECO 1 on them, the sign-off command on the four configurations, then
``make checks`` and ``make checks-eco1`` on sign-off's parasitics. It took
73 min 34 s on 15 cores and passed whole:

.. code-block:: text

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS sf_bank_eco1: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   SIGNOFF PASS sf_top_eco1: 31 passed; not applicable: antenna, rebuilt,
   faults
   PASS  port registers slow      0 of 1258 outside 450 +/- 30 ps, worst
         +25.5 ps at u_wb_gather.ha_wb_data[129]$_DFFE_PP_/CLK for ha_wb_data[129]
   PASS  checks
   PASS  checks-eco1

Every final DEF and GDS of the base is byte for byte that of the working
runs B19 and T37. The lock and record checks passed in all four
configurations. The bank and its ECO are those of the second release run
(B19, E3-B); the top and its ECO (T37, E4-T) carry the two trim cells.

===========================================  ==============  ==============
Figure (release run)                         Base            After ECO 1
===========================================  ==============  ==============
Bank setup / hold, sign-off                  +67.0 / +8.6    +64.0 / +8.6 ps
Top setup / hold, sign-off                   +85.1 / +1.9    +85.1 / +1.9 ps
Bank / block power                           16.75 / 147.44  16.73 / 147.26 mW
Flat setup / hold, func, SS / FF             +80.5 / +2.2    +80.5 / +2.2 ps
Insertion, latest, SS                        509.1 ps        509.1 ps
Skew of flops / with SRAM pins, SS           48.8 / 56.7 ps  48.8 / 56.7 ps
Port registers outside 450 +/- 30 ps         0 (+25.5 ps)    0 (+25.5 ps)
Hold cells, bank / top (check-area)          2.26% / 1.71%   --
Port-input setup, bank / top                 +61.1 / +74.9   +61.5 / +74.9 ps
Budgets: least over minimum / maximum        +17.1 / +23.1   +17.1 / +23.1 ps
Spares, bank: area, flops, farthest cell     1.68%, 1.18%,   107 used
                                             24.3 um
Spares, top: area, flops, farthest cell      1.52%, 1.20%,   8 used
                                             26.7 um
Cells added, removed, moved, resized         --              0 at both levels
Nets rerouted (bound)                        --              156 (170) / 23 (30)
IR drop, bank / top, worst rail              0.33% / 0.51%   0.34% / 0.51%
===========================================  ==============  ==============

Against the second release run, the top's setup fell by 3.2 ps (+88.3 to
+85.1 ps) and its port-input setup by 2.8 ps (+77.7 to +74.9 ps), the
least hold budget over its minimum by 1.1 ps (+18.2 to +17.1 ps, at
``u_bank0/scan_in[1]``), and the latest sink rose by 25.6 ps to 509.1 ps,
against the 600 ps limit.

In the same clone, ``make handoff`` then built the hand-off of both ECO'd
levels with the spare lists before and after the ECO, and its view check
passed (1 min 12 s). ``make check-extraction`` passed every item but the
bank's func setup, whose layout is unchanged:

.. code-block:: text

   FAIL  sf_bank func  setup SS  flow   +42.1 ps, sign-off   +67.0 ps,
         difference -24.9 ps, flow's worst end rsp_data[31]
   PASS  sf_bank shift setup SS  flow +3767.3 ps, sign-off +3768.0 ps,
         difference -0.7 ps
   PASS  sf_top  func  setup SS  flow   +85.4 ps, sign-off   +85.1 ps,
         difference +0.3 ps
   PASS  sf_top  func  hold  FF  flow    +1.8 ps, sign-off    +1.9 ps,
         difference -0.0 ps
   PASS  sf_top  port registers SS  0 of 1258 more than 3 ps from
         sign-off's extraction

The sign-off figures of ``slack`` and ``power`` of ``sf_top`` and
``sf_top_eco1`` were then recorded again from the release layouts
(``signoff run --only slack,power --record``, each with its own output
folder) into ``runs/signoff.csv``. Its other figures of the two
configurations (cell area, wire length and the rest) stay those recorded
on T32 and E2-T, which the release run's record check held within its
tolerance.

9. Not checked
==============

- The flow's bank setup against sign-off's at the output ports
  (``signoff/pending``, the clocking document, section 6.2): -24.9 ps
  against -23.2 ps in release 1.2.
- The top's hold slack at sign-off is +1.9 ps, the ECO's 2 ps margin.
- ``.ci/run`` passed on a clean clone of ``c7bf097`` (11 min 31 s); the
  later commits change records and the README only.
