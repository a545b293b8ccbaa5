.. ==========================================================================
.. sf_top.rst : routing and sign-off runs of the top level
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: top layout runs
==============================================

The top is taken from placement to GDS by ``make LEVEL=sf_top final``,
with the eight banks as the routed bank's LEF and Liberty views (R0, MY, MX
and R180). Each run below started from the placed top, and several began
again at synthesis because the RTL had changed. All runs used 4 threads.

1. Clock tree with the banks as sinks
=====================================

The banks were left on the clock net, and the tree builder balanced their
clock pins against the top's registers by the latency inside each bank's
view. Run from placement, the bank pins came out at 331 ps to 343 ps and
the top's registers at a mean of 546 ps (slow corner). A bank register then
sits at about 540 ps, within 10 ps of the top's mean. The plan's 450 ps mean
is not reached, because the tree's trunk along the spine took 300 ps to the
east banks. Three other settings of the tree (a longer buffer distance,
the M7 wire values with a full non-default rule, no waiting between the
two clocks' trees) gave the same clk tree, so this was kept.

2. First global route
=====================

The first global route of the top stopped in hold repair.

::

  [WARNING GRT-0115] Global routing finished with congestion.
  violation type: Horizontal congestion ... bbox = (349.4100, 274.1700) - (349.9800, 274.8600)
  Startpoint: scan_en (input port clocked by clk)  ...  -650.9   slack (VIOLATED)
  [ERROR RSZ-0060] Max buffer count reached.

Three causes were found in the reports and the congestion map:

* The port buffers of the ``mesh_*`` pins, which sit over the banks, were
  legalized into the 10.8 um centre channel, and every mesh wire turned
  into it at the north edge.
* ``scan_en`` was timed as a func-mode input at 1,250 ps, so repair tried
  to drive its 700 um tree in one cycle (-1,414 ps at global route).
* Electrical repair on the global routes then buffered 12,912 spine nets as
  long wires, 14,544 buffers for one slew violation (28,702 to 46,813
  cells).

The fixes went into the next run together: each port buffer whose logic
lies over 20 um from its pin is placed at that logic, the scan enable stays
held in the top's repair, and electrical repair on global routes is left to
the bank. That run routed with no violation, at -33.2 ps of setup on
extracted parasitics.

3. Hold on global routes and the first ECO
==========================================

Hold read up to 16 ps worse on the global routes than after extraction, and
its repair there reached the buffer cap. The top therefore repairs hold
after the tree and on extracted parasitics only. The ECO stage then ran
three rounds with 5 ps margins.

::

  ECO round 1: setup 8.4 ps, hold 2.8 ps before repair
  ECO round 1: 8799 nets routed again
  ECO round 1: 23 routing violations after pass 2
  ECO round 2: setup -118.5 ps, hold 9.8 ps before repair

The hold margin padded 1,937 ends where three missed, the legalizer moved
their neighbours, and the reroute of 8,799 nets cost 127 ps. The worst path
after it ran through the clock port's own buffer, which the port-buffer step
had also moved (``clk (in)`` 25.6 ps at 16 fF), and through a BUFx3 that
drove a 55 fF port wire at 303 ps of slew. The clock ports are now left out
of the port-buffer step, the top's ECO margins are 0, and the ECO locks
every cell that kept its master and place while the new cells are
legalized.

4. Port buffers on the nearest spine row
========================================

A run that put each port buffer on the spine row beside its pin, instead
of at its logic, crowded 976 buffers into short stretches of the spine
edge. The detailed route ended with 5,465 violations after 11 rounds
(23,485 at the peak), and the ECO's global route stopped with GRT-0232. The
buffers went back to their logic.

5. Logic in the bank channels
=============================

With the clock ports left alone and the ECO cells locked, the route was
clean, but the mesh outputs missed by up to 112 ps.

::

  all  -112.4  16  u_snp_arb.mesh_snp_data[58]$_DFF_P_/QN  mesh_snp_data[58]
     1   71.5  401.4  117.4  893.0 ^ output11196/Y (BUFx2_ASAP7_75t_SL)
                780.7  245.0 1138.0 ^ mesh_snp_data[58] (out)

The port buffer stood at (355.6, 271.1) um, at the north end of the centre
channel, because the placer had already pulled the inverter that drives it
there, as close as rows allow to a pin over the bank. The wire from there
to the pin ran along the 2.16 um strip above the banks and took 71.5 fF.
The three channels between bank columns held 3,748 cells after placement.
The ECO rounds repaired the ends they saw, but their reroute left the worst
path at -137 ps, so the fix went into the clock tree stage instead. The
channel rows now get placement blockages there, and their cells are
legalized into the spine.

The first run with the channels cleared met timing on global routes
(+0.8 ps, no congestion warning) and routed clean at -38.8 ps. Its ECO then
put 2,211 slew buffers and 1,146 hold buffers into the emptied channels
near the pins, and left 293 routing violations (166 shorts) at both ends of
the centre channels, which stopped the extraction (RCX-0577, 139 faults).
The channel blockages now stay in the database through the ECO and come
off only before the fill.

6. Final top
============

With the channels kept blocked, the fully locked ECO found no room near
its edits in the spine centre. The legalizer moved 1,282 new cells up to
135 um, and the reroute left 76,659 violations. The ECO now frees the cells
within 5 um of an edit. In the next run its electrical repair still put
slew buffers onto the port wires over the banks, where no row is, and the
legalizer moved 1,321 of them up to 124 um (30,875 violations). The top's
ECO now sizes cells and adds hold buffers only, and setup repair adds no
buffers.

::

  ECO round 1: setup -14.5 ps, hold -30.2 ps before repair
  ECO round 1: 4700 nets routed again
  ECO round 1: 0 routing violations after pass 0
  ECO round 2: setup 2.9 ps, hold 10.4 ps before repair

The figures of the last detailed route and of the final top are listed
below.

=========================  ================  ================
Figure                     Detailed route    Final
=========================  ================  ================
Setup WNS / TNS            -14.5 / -14.9 ps  +2.9 ps / 0
Hold WNS                   -30.2 ps          +10.4 ps
Router violations          0                 0
Cells without fill         30,990            33,276
Cell area                  4,765.5 um2       4,906.9 um2
Hold cells, share of area  1,713, 2.4%       4,200, 5.5%
SLVT share of cells        3.8%              3.5%
=========================  ================  ================

The clock arrivals of the final top at the slow corner are listed below.

==============================  =========  =========  =========
Sinks                           Least      Mean       Most
==============================  =========  =========  =========
6,976 top registers             485.9 ps   527.2 ps   557.6 ps
8 bank clock pins               301.5 ps   304.3 ps   307.1 ps
==============================  =========  =========  =========

Counted by the register that each chain of hold cells ends at, 990 feed
the mesh response unit (``u_mrsp``), 775 the front end, 1,798 the four
stations and 250 the writeback gather. The plan's 1,880 top hold buffers
(the clocking document, section 5) are exceeded about twice, within the
10% area limit.

7. Sign-off of the top
======================

The final top was signed off whole twice, first with the ECO's setup margin
at 0 and then at 15 ps, in 33 and 31 minutes on 8 cores. The second run is
recorded in ``runs/signoff.csv``.

::

  FAIL  slack        35 of 36 items passed, 729 s
          fail setup/func/SS: -0.007537 ns (at least 0), scan_in[31] to u_bank7/scan_in[3];
          3 of 17058 endpoints miss, by 0.01703 ns in all
  FAIL  ir           0 of 2 items passed, 1342 s
          fail drop/VDD: 5.4427 % (at most 2), 38.1 mV at u_bank5 (270, 59.043)
          fail drop/VSS: 5.08 % (at most 2), 35.6 mV at u_bank4 (95.04, 59.427)
  PASS  routing      6 of 6 items passed, 1444 s
  PASS  drc          3 of 3 items passed, 1876 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail sf_bank: build/signoff/sf_bank/report.json says FAIL
  figures: synth_cells=20006 cell_area_um2=4922.5 wire_length_um=9.6787e+05 power_mw=380.46
          period_ns=1.25 setup_slack_ns=-0.007537 hold_slack_ns=0.011468
  SIGNOFF FAIL sf_top (not signed off): 22 passed; failed: bench, coverage, mutants,
          gatesim, ir, slack, levels

Routing, DRC, LVS, clocks, the electrical limits, the grid and every
constraint check passed. The first run also failed the structure check on
six outputs that the interface fixes and three unread write strobes, and
the grid and IR checks because no supply source was given. Those entries
and the bumps on the M9 straps were added to the configuration before the
second run.

The setup misses are the func-mode scan feedthroughs from the west scan
ports to the east banks. Sign-off reads them 22 ps worse than the flow,
whose extraction and reference pin differ from its own, and the 15 ps
margin of the ECO took them from -8.5 ps to -7.5 ps only. The top's budget
of 625 ps at the port and the bank's own 625 ps at its pin leave 585 ps for
700 um of repeaters and the bank's hold cells on ``scan_in``, which the
constraints would have to split differently.

The static drop of 5.4% on VDD and 5.1% on VSS is over the top's 2.0%
share. The worst points lie at the banks, which draw 45.9 mW each through
the top's M7 straps onto their M6 pins. The top grid comes from the
floorplan and was not changed here. The bench, coverage, mutant and gate
simulation checks fail on the ``credits`` run, which fails the same way on
the RTL. The open items stand in ``signoff/pending``.

8. Closure of the open items
============================

The first full pass left the top open on its static drop (5.44% on VDD and
5.08% on VSS against 2.0%), on three func-mode scan feedthroughs (-7.5 ps)
and on the project's clock report, whose registers settled at a mean of
527 ps instead of 450 ps. One run, T13, took the fixes below together,
each tied to its report.

8.1 Grid
--------

The drop was split layer by layer with the open solver that sign-off uses,
on T12's routed top at sign-off's instance power (``make ir-split``). Each
step makes the named layers ideal, from the bumps down, so the drop that a
step removes is their share. The first step fed each bump over its 16 um pad
instead of one 1.6 um point.

::

  s1 pad=16 ideal=[]                       Worstcase IR drop: 2.91e-02 V
  s2 pad=16 ideal=[M9]                     Worstcase IR drop: 2.53e-02 V
  s4 pad=16 ideal=[M9 V8 M8]               Worstcase IR drop: 1.66e-02 V
  s6 pad=16 ideal=[M9 V8 M8 V7 M7]         Worstcase IR drop: 1.19e-02 V
  s8 pad=16 ideal=[M9 V8 M8 V7 M7 V6 M6]   Worstcase IR drop: 2.49e-03 V

Of the 38.1 mV, 9.0 mV came from feeding a bump at one point, 3.8 mV from
the M9 mesh, 8.4 mV from the M8 mesh, 4.2 mV from the M7 straps and 9.0 mV
from the bank pins on M6, which the solver feeds at their middle (the
floorplan and grid document, section 7.2, has the whole table). The vias
took 1.2 mV and the top's own cells 2.5 mV. M8 and M9 now take 1.9 um
straps on a 6 um pitch, the densest that the kit's width and spacing rules
allow. Over each bank M7 takes straps on a 2.7 um pitch with a VDD and VSS
pair on the bank's centre line. Each bump feeds the M9 straps of its rail
under a 16 um pad.

8.2 Clock
---------

The ``clk`` pin moved from the west end to the north edge over the channel
at the spine centre, and the bank's clock pin to the middle of its edge.
The tree builder had left the root buffer at the middle of the sinks, 114
um from the new pin, so that the pin's driver took 76.5 ps to reach it. The
root buffer is now fixed beside the pin. The tree then reached the flops at
a mean of 399 ps, early against the 450 ps of the plan, so two BUFx4 between
pin and root pad each clock to it (the clocking document, section 3.2).

8.3 Scan feedthroughs
---------------------

Each bank's four chains now have their pins on the die edge beside that
bank, within 20 um of its middle. The feedthrough from the north edge to
a bank pin runs about 150 um instead of up to 700 um. The port budgets in
the constraints are unchanged.

8.4 Decap
---------

The route stage places decap ahead of detailed routing, because the kit's
decap cells carry M1 beyond their rails. At the top it placed 112,975
cells (32,894.6 um2), 31,604 of them beside 720 clock drivers and along the
bank halos.

8.5 First run, T13
------------------

T13 was built from an empty stage record on 4 threads in about 6 minutes
(commit ``7ad4a73``) and signed off whole in 18 min 18 s.

::

  FAIL  electrical   12 of 13 items passed, 108 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: slice_id[2]
  FAIL  drc          3 of 4 items passed, 1091 s
          fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple
          of its minimum width' at (357.46, 274.46) in sf_top, (357.46, 274.86) in sf_top
  OPEN  levels       0 of 1 items passed, 0 s
          fail sf_bank: no run of its own has judged this GDS
  FAIL  record       14 of 16 items passed, 0 s
          fail power_mw: 13.604, recorded as 380.46 (within 7.61)

Setup passed at +107.1 ps, so the scan feedthroughs no longer miss, and the
pending row left. The bank had been built again after its own run, so no
run had judged its GDS and sign-off counted no power for the banks: the
13.6 mW and the drops of 0.59% and 0.52% that this run read are the top's
own cells alone, and do not judge the grid. The clock pin was 0.128 um
wide, an even multiple of M7's least width, and repair had left
``slice_id[2]`` driving a full adder beside its port buffer.

The project's flat timing check then missed hold at FF on 25 port inputs,
by up to 12.2 ps, because it counts the port budgets from a register at
the mean of the top's and the banks' flops and the west end of the tree
runs behind the mean at FF.

8.6 Second run, T14
-------------------

The clock pin now takes M7's least width, every signal port gets a buffer
of its own back after the tree's repairs (54 at the top, 71 in the bank),
and the input paths are padded for hold by 35 ps more than their budget
in the clock tree stage and the ECO (the clocking document, section 5). A
margin of 35 ps on every end had stopped at the 10% cap of hold buffers.
The bank was built again with the same flow and signed off first (B7).

T14 was built on 4 threads from commit ``f1ddec0`` and signed off whole with
``--record`` in about 25 minutes, after the bank's own run (33 min 2 s for
both, on 15 cores).

::

  PASS  slack        36 of 36 items passed, 174 s
  PASS  power        4 of 4 items passed, 396 s
          note: each sf_bank counts with the 45.83 mW of its own run
  PASS  ir           2 of 2 items passed, 892 s
  PASS  drc          3 of 3 items passed, 1534 s
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row sf_top:levels: remove the row
  figures: synth_cells=20006 cell_area_um2=4968.3 wire_length_um=9.6006e+05 power_mw=380.56
          period_ns=1.25 setup_slack_ns=0.045139 hold_slack_ns=0.012401
  SIGNOFF FAIL sf_top (not signed off): 28 passed; failed: levels

The bank's run B7 passed whole, so the last pending row had nothing under
it and left the list, which the run read before the bank's verdict changed.
The drop is 7.15 mV on VDD and 7.52 mV on VSS at 380.6 mW, against 7.2 mV
in the placed trial of the grid.

The results before and after are listed below.

==============================  ===================  ===================
Figure                          T12                  T14
==============================  ===================  ===================
Static drop, VDD                5.44% (38.1 mV)      1.02% (7.15 mV)
Static drop, VSS                5.08% (35.6 mV)      1.07% (7.52 mV)
Setup, sign-off                 -7.5 ps              +45.1 ps
Hold, sign-off                  +11.5 ps             +12.4 ps
Mean arrival, top flops (clk)   527.3 ps             450.1 ps
Bank clock pins                 301.5 to 307.1 ps    258.1 to 266.8 ps
Port registers outside          1,381 of 1,381       0 of 1,258
450 +/- 30 ps
Skew, flops / with memories     66.7 / 123.3 ps      60.1 / 75.2 ps
Latest clock arrival            597.1 ps             496.0 ps
Flat setup / hold, func         +9.8 / +10.7 ps      +58.9 / +12.7 ps
Cells without fill and decap    33,276               32,389
Cell area                       4,906.9 um2          4,968.3 um2
Hold buffers, share of area     5.60%                4.30%
SLVT share of cells             3.5%                 5.3%
Decap                           none                 112,826 cells
Router violations               0                    0
Power                           380.46 mW            380.56 mW
==============================  ===================  ===================

The global route of T14 ends with 3,991 gcell edges over their adjusted
capacity by 4,496 tracks in all, every one within its free tracks, and the detailed route and the
ECO's reroute end with no violation.

9. Release run
==============

Release 1.0 is commit ``45f2d18``. It was cloned into an empty folder with
an empty build folder and ``make signoff`` was run once: both levels built
from synthesis to GDS on 4 threads, each judged whole by the sign-off
command, then ``make checks``. It took 46 min 29 s on 15 cores and ended
with exit 0. The bank is judged twice, because ``signoff-top`` depends on
``signoff-bank``.

::

  SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  checks
  figures (sf_top): synth_cells=20006 cell_area_um2=4968.3 wire_length_um=9.6006e+05
          power_mw=380.56 period_ns=1.25 setup_slack_ns=0.045139 hold_slack_ns=0.012401

Every figure equals that of B7 and T14, so the record check passed at both
levels. The drop is 0.46% and 0.77% in the bank and 1.02% and 1.07% at the
top. The project's checks read insertion 496.0 ps, skew 60.1 ps over the
flops and 75.2 ps with the memories, every port register within 13.1 ps
of 450 ps, flat setup +58.9 ps and hold +12.7 ps, and hold buffers 4.25%
and 4.30% of the cell area.

10. Gated memory clocks, port hold and the axi_clk tree (T16 to T23)
=====================================================================

The banks of release 1.1 draw 16.76 mW each instead of 45.83 mW (bank
record, section 6), and the top was rebuilt on them. Three causes of the
top's hold cells and of its root padding were taken up on the way.

The tree builder had delayed the whole ``axi_clk`` tree to the latency of
``clk``, because paths cross between the two clocks, with 16
single-fanout levels of BUFx24 and BUFx16f ahead of 111 flops. It is now
told not to wait for another tree, and the flow pads the root alone: three
HB4xp67 and two or three BUFx4 beside the root buffer take the flops from
about 120 ps to 443 ps (T21, T22), against 19 levels and 23 buffers in
release 1.0.

The flat check had counted the top's input budgets from a reference among
all flops of the flat design, 15.3 ps earlier at FF than the top's own, and
missed hold on 25 inputs. The constraints now take the reference from the
top's own registers in the flat check as well (the clocking document,
section 5.1), so the 35 ps flow margin on every input went, and 5 ps stay on
the 32 scan inputs of the banks' chains. Run T16 (with bank B10) then passed
every sign-off check but the levels check, which read the bank's own report
before the bank was recorded, and the record: 147.33 mW, setup +64.3 ps,
hold +9.8 ps. Its hold cells were 2,295, 147.4 um2, 3.08% of its cell area.

Trials T17 to T19 took HB4xp67 for hold, which gives the most delay for its
area, and an 8 ps margin at the tree stage instead of 15. T17 reached 1,253
hold cells (1.76%), but the margin was too thin for the long paths. In T18
the ECO found 19 ends missing by up to 9.4 ps and its hold repair added
2,116 cells, most of them on ends that already met hold by 0 to 4.5 ps,
which the router's repair keeps in hand by default. The ECO now repairs
missing ends only. In T19 sign-off then read hold 6.4 ps worse than the
flow on 31 bank and spine ends that the ECO had left at +0.1 ps:

::

    fail hold/func/FF: -0.006356 ns (at least 0), u_bank1/csr_ready to u_station1.csr_ready$_SDFF_PP0_/D; 31 of 17058 endpoints miss, by 0.05077 ns in all

The router's extraction reads the clock leaf nets with about 20% more
capacitance than sign-off's (4.29 fF against 3.50 fF on one leaf of T19),
and the difference falls on either side of a hold check. T21 and T22 keep
15 ps at the tree stage for every end but the scan inputs, which are
repaired apart to 8 ps, since a shift path runs between neighbours of one
leaf. T22 takes the ECO's missing ends to 7 ps. Every layout of the series
met the ECO with misses of 36 to 39 ps on the ``mesh_rsp_data`` inputs at
``u_mrsp``, which the ECO repairs.

T22 was built again from the checkout at commit ``91497d5`` in an empty
build folder, with the same sign-off figures (``SIGNOFF PASS sf_top: 30
passed``). The bank's minimum port delays were then read again on T22 and
B13, and bank B14 built from them (the bank's record, section 6). The first
top built on B14, T23, stopped in the final stage: its extraction found
1,155 layout faults, after the ECO's detailed route had left 4,730
violations. At global route the worst setup slack was +12.1 ps against the
stage's 10 ps margin, yet the repair resized 14,475 cells and kept 14,276
new buffers, taking the cell area from 4,690 to 5,887 um2:

::

    [INFO RSZ-0040] Inserted 14276 buffers.
    [INFO RSZ-0051] Resized 14475 instances: 9769 up, 0 up match, 1888 down, 2818 VT

The same repair on T22 had ended worse than it began and was taken back.
The global-route stage now repairs setup only when some end misses the
margin (``flow/global_route.tcl``). T23 built again with that change kept
its 29,779 cells, met the ECO with hold -6.4 ps on the flow's extraction,
and passed sign-off whole, run with ``--record`` to renew the recorded
figures:

::

    SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: cell_area_um2=4690.5 wire_length_um=9.4924e+05 power_mw=147.44 setup_slack_ns=0.072872 hold_slack_ns=0.001961

Against T22, its hold cells fell from 1,284 to 602 (``make check-area``,
0.99% of the cell area), setup at sign-off rose from +55.8 to +72.9 ps and
the port-input paths from +60.5 to +67.2 ps. Flat over both levels, hold at
FF rose from +0.2 to +2.2 ps and the skew of the flops fell from 61.7 to
46.0 ps at SS (``make checks``). ``make hold-budgets`` fails on five input
groups of the bank, listed in ``signoff/pending`` (the clocking document,
section 4.3). Counted by ``make hold-split``, the hold cells on flop-to-flop
paths fell from 660 to 127 and those on port inputs from 582 to 383.

The runs are compared below. T14 is release 1.0, and the hold cells are
counted by ``make hold-split`` on the flow's extraction, except those of
T23, which were counted on sign-off's.

====================================  ==================  ==================  ==================  ==================  ==================
Figure                                T14 (release 1.0)   T16                 T19                 T22                 T23
====================================  ==================  ==================  ==================  ==================  ==================
Bank                                  B7                  B10                 B12                 B12 (B13)           B14
Power at the workload                 380.56 mW           147.33 mW           --                  147.32 mW           147.44 mW
Setup / hold at sign-off              +45.1 / +12.4 ps    +64.3 / +9.8 ps     +84.4 / -6.4 ps     +55.8 / +1.8 ps     +72.9 / +2.0 ps
Worst input path, setup at SS         +45.1 ps            --                  +122.1 ps (flow)    +60.5 ps            +67.2 ps
Cell area                             4,968.3 um2         4,782.2 um2         4,713.6 um2         4,743.5 um2         4,690.5 um2
Hold cells                            2,781, 180.6 um2    2,295, 147.4 um2    960, 70.1 um2       1,337, 99.2 um2     656, 50.3 um2
Hold cells, share of cell area        3.63%               3.08%               1.49%               2.09%               1.07%
  port inputs                         1,078, 80.2 um2     757, 54.4 um2       475, 37.7 um2       582, 46.5 um2       383, 30.3 um2
  scan inputs                         880, 51.5 um2       920, 54.4 um2       82, 4.8 um2         90, 5.3 um2         140, 8.9 um2
  flop to flop                        821, 48.8 um2       614, 38.3 um2       398, 27.0 um2       660, 46.9 um2       127, 10.5 um2
``axi_clk`` tree                      19 levels           3 levels            3 levels            3 levels            3 levels
====================================  ==================  ==================  ==================  ==================  ==================

11. Release 1.1 run
===================

Release 1.1 is commit ``189121b``. It was cloned into an empty folder with
an empty build folder and ``make signoff`` was run once: both levels built
from synthesis to GDS on 4 threads, each level judged once, whole, by the
sign-off command, then ``make checks`` with sign-off's parasitics. It took
34 min 34 s (2,074 s) on 15 cores and ended with exit 0.

::

  SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  checks
  figures (sf_bank): cell_area_um2=3151.4 wire_length_um=1.8422e+05 power_mw=16.759
          setup_slack_ns=0.051668 hold_slack_ns=0.012895
  figures (sf_top): synth_cells=20006 cell_area_um2=4690.5 wire_length_um=9.4924e+05
          power_mw=147.44 period_ns=1.25 setup_slack_ns=0.072872 hold_slack_ns=0.001961

Both final DEFs are byte for byte those of B14 and T23, and every figure
equals theirs, so the record check passed at both levels. The drop is
0.39% and 0.34% in the bank and 0.54% and 0.44% at the top. The project's
checks read flat setup +73.1 ps and hold +2.2 ps in both modes, insertion
510.0 ps, skew 46.0 ps over the flops and 74.8 ps with the memories (34.2
and 55.8 ps at FF), every port register within 26.4 ps of 450 ps, hold
buffers 1.96% and 0.99% of the cell area, and port-input setup +51.7 ps and
+67.2 ps. ``make hold-budgets`` is not one of the checks and was not run on
this build; on B14 and T23, whose layouts these are, it fails on five
input groups of the bank (``signoff/pending``).

12. Budgets kept by the top and sign-off's extraction (T24 to T26)
==================================================================

Release 1.2 has the top repair hold at every bank input against a budget
view of the bank, the bank's fast view with each input's hold check raised
by the bank's own slack there plus 10 ps, and takes every routed stage's
parasitics from the open extractor that sign-off runs (the clocking
document, sections 4.4 and 6). The ECO's hold margin fell from 7 to 2 ps.

T24 was built on the layout of B14 with those changes, and with maximum
delays of 800 ps on the spine groups and 925 ps on the scan pins. The ECO
began at hold -14.2 ps and ended at +2.2 ps after three rounds, with 30,850
cells (4,832.9 um2, hold cells 1.58% by the flow's count). ``make budgets``
then passed every minimum but ``scan_in`` (+5.1 ps over the minimum, 10
asked), whose slack the view had been read without the port drivers, and
failed the maximum of ``mrsp`` (-14.2 ps) and ``mrsp_data`` (-41.5 ps).
The view now reads the slack with the drivers, and the maximums were set
halfway between the two sides (the clocking document, section 4.2), which
also changed the bank (B15, the bank's record, section 7).

The first build of T25, on B15, ended its ECO at setup -24.7 ps on
``scan_in[30]`` to ``u_bank7/scan_in[2]``. The ECO's first round had put
hold cells beside the ``u_mrsp`` registers, where decap filled the free
sites, and the legalizer moved 2,572 cells up to 339 um, among them a port
buffer of that path by 267 um:

::

    [WARNING DPL-9537] On the routed layout 2572 cell(s) moved over 12 rows, DECAP_103288 by 338.9 um, since no place was free nearer. Check the timing after the route.

The ECO now removes the decap cells near its edits instead of moving them
(``flow/eco.tcl``). T25 built again from the ECO took out 4,716 decap
cells, routed 100 nets again, and ended at hold +2.3 ps with setup
untouched (+75.6 ps at the ECO's first round). It had 30,994 cells and
4,792.5 um2, and ``make budgets`` passed. Its bank, B15, missed the
port-input goal by 0.6 ps, so the bank was built again (B16), and T26 on
it. T26's ECO took out 6,225 decap cells and ended at +2.2 ps. Its
sign-off passed whole, run with ``--record``:

::

    SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: cell_area_um2=4748 wire_length_um=9.5345e+05 power_mw=146.56 setup_slack_ns=0.072064 hold_slack_ns=0.002616

``make checks`` passed on B16 and T26, ``make budgets`` among them, with
the margins in the clocking document's table (section 4.2). ``make
check-extraction`` found both SPEF files equal by class, the port
registers 0.00 ps apart and every worst slack within 0.4 ps of sign-off's
but the bank's setup at its output ports, 23.2 and 24.5 ps apart in the
two timers (section 6.2 there). The runs are compared below; T23 is
release 1.1.

The hold cells are counted by ``make hold-split`` on sign-off's
parasitics, where a figure is given, and otherwise by the flow's final
report. T24 and T25 were trials, judged by the flow's reports and
``make budgets``, and were not signed off. "make budgets" counts the
failing groups of both modes and both checks, on the constraints of each
run (those of release 1.1 for T23).

==============================  =================  ================  ============  ===============
Figure                          T23 (release 1.1)  T24               T25           T26
==============================  =================  ================  ============  ===============
Bank                            B14                B14 layout        B15           B16
Power at the workload           147.44 mW          --                --            146.56 mW
Setup / hold at sign-off        +72.9 / +2.0 ps    --                --            +72.1 / +2.6 ps
Hold at the ECO's end (flow)    +7.1 ps            +2.2 ps           +2.3 ps       +2.2 ps
Worst input path, setup at SS   +67.2 ps           --                --            +82.6 ps 
Cells                           29,779             30,850            30,994        30,583
Cell area                       4,690.5 um2        4,832.9 um2       4,792.5 um2   4,748.0 um2
Hold cells (hold split)         656, 50.3 um2      --                --            1,320, 96.0 um2
Hold cells, share of cell area  1.07%              1.58% (flow)      1.93% (flow)  2.02%
  port inputs                   383, 30.3 um2      --                --            486, 37.3 um2
  scan inputs                   140, 8.9 um2       --                --            124, 7.9 um2
  flop to flop                  127, 10.5 um2      --                --            156, 11.9 um2
  bank pins                     0                  --                --            548, 38.3 um2
make budgets                    fails (22 groups)  fails (4 groups)   passes        passes
==============================  =================  ================  ============  ===============

The bank pins' hold cells are the cost of the budgets: the top now pads
its side of every bank input to the minimum plus 10 ps. The top's
port-input paths read +82.6 ps at SS (``make port-setup``, at
``u_front.in_data[35]``) against +67.2 ps on T23; the cause of the gain
was not traced.

13. Release 1.2 run
===================

Release 1.2 is commit ``922a785``. It was cloned into an empty folder with
an empty build folder and ``make signoff`` was run once: both levels built
from synthesis to GDS on 4 threads, each level judged once, whole, by the
sign-off command, then ``make checks`` with sign-off's parasitics, which
now include ``make budgets``. It took 40 min 48 s (2,448 s) on 15 cores
and ended with exit 0.

::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS  budgets
  PASS  checks
  figures (sf_bank): synth_cells=15395 cell_area_um2=3126.4 wire_length_um=2.0266e+05
          power_mw=16.663 setup_slack_ns=0.059513 hold_slack_ns=0.011346
  figures (sf_top): synth_cells=20006 cell_area_um2=4748 wire_length_um=9.5345e+05
          power_mw=146.56 setup_slack_ns=0.072064 hold_slack_ns=0.002616

Both final DEFs are byte for byte those of B16 and T26, and every figure
equals theirs, so the record check passed at both levels. The lock check
does not apply in a clone that has no locked originals beside it; it
passed in the working checkout (``signoff lock``). The project's checks
read flat setup +72.6 ps and hold +2.4 ps in both modes, insertion 499.2
ps, skew 53.1 ps over the flops and 86.7 ps with the memories (46.5 and
64.2 ps at FF), every port register within 20.2 ps of 450 ps, hold buffers
1.88% and 1.92% of the cell area, and port-input setup +56.6 and +82.6 ps.

``make check-extraction``, run in the same clone after ``make signoff``,
passed every item but the bank's setup, as on B16 and T26:

::

  FAIL  sf_bank func  setup SS  flow   +36.3 ps, sign-off   +59.5 ps, difference -23.2 ps, flow's worst end rsp_data[46]
  NOTE  sf_bank func  setup SS  flow's worst end inside the level   +59.5 ps, difference  +0.0 ps, at u_lookup.s1_req[25]$_DFF_P_/D
  FAIL  sf_bank shift setup SS  flow +3736.7 ps, sign-off +3761.2 ps, difference -24.5 ps, flow's worst end scan_out[3]
  PASS  sf_top  func  setup SS  flow   +71.6 ps, sign-off   +72.1 ps, difference  -0.4 ps, flow's worst end u_front.in_data[35]$_DFF_P_/D
  PASS  sf_top  port registers SS  0 of 1258 more than 3 ps from sign-off's extraction, worst +0.00 ps at u_csr.axi_arready$_SDFFE_PP0P_/CLK

``.ci/run`` passed on a clean clone of the same commit with an empty
``HOME`` (12 min 19 s, beside the release run).

14. Not checked
===============

The top was timed by the bank's Liberty views. Flat timing and the clock
report over all eight banks are the project's own checks and are recorded
with them. The capacitance of the decap is not known, because the kit's
Liberty files have no decap cells and its LEF gives none. The sign-off DRC
deck runs on a sample of the die's windows, as its notes say.
