.. ==========================================================================
.. sf_bank.rst : routing and sign-off runs of the bank partition
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: bank layout runs
==============================================

The bank is taken from placement to GDS by ``make LEVEL=sf_bank final``
(stages ``cts``, ``groute``, ``route``, ``eco`` and ``final``), and its
block views by ``make LEVEL=sf_bank abstract``. Each stage reads the
database of the one before and saves its own database and DEF. Timing in
the flow is at the slow and the fast corner in one session, and sign-off
times each mode and corner alone. All runs used 4 threads.

1. First routed bank
====================

The first complete run reached GDS in about 3 minutes from the placed
database. The clock tree was built on the registers alone. The 14 clock
pins of the memories were taken off the clock net before the tree and each
was given a buffer of its own, driven from the tree net whose timed arrival
came nearest 150 ps. A tap on the upper nets of the tree at first moved the
mean register arrival from 196 ps to 273 ps, because every long tap wire
loaded the trunk. Taps are therefore taken from nets with a buffer or gate
load within 10 um of the pin, or through a feed buffer at that load, and a
trial that delays the tree itself is charged for it. The registers then
stayed within 10 ps of the tree as built.

The clock tree builder made 583 buffers and a mean insertion of 213 ps with
the clock gates at size x1. With the gates free to take sizes x2 to x4, it
used 128 buffers, drove the registers from the gates directly and reached
196 ps, so the gate sizes are released for the tree step only.

Sign-off was run on timing and the electrical checks alone.

::

  PASS  slack        36 of 36 items passed, 57 s
  FAIL  electrical   12 of 13 items passed, 57 s
          fail port_buffers: 11 ports meet logic with no buffer or pad between:
          csr_addr[0], csr_addr[1], csr_addr[2], csr_addr[3], csr_wdata[0] and 6 more
  PASS  clocks       10 of 10 items passed, 152 s
  figures: period_ns=1.25 setup_slack_ns=0.01062 hold_slack_ns=0.009891

Repair had buffered most ports for load, but 11 inputs still drove logic
directly. Every port now gets a buffer after the tree (``buffer_ports``),
ahead of setup and hold repair.

2. Whole sign-off
=================

With port buffers the whole sign-off took 3 min 47 s. Every layout, deck
and timing check passed.

::

  PASS  routing      6 of 6 items passed, 116 s
  PASS  lvs          7 of 7 items passed, 89 s
  PASS  drc          3 of 3 items passed, 223 s
          note: the deck ran on 41 of the die's 204 windows; --seed draws others
  PASS  slack        36 of 36 items passed, 71 s
  PASS  clocks       10 of 10 items passed, 221 s
  PASS  electrical   13 of 13 items passed, 70 s
  FAIL  structure    5 of 6 items passed, 27 s
          fail unread_input: 30 unread inputs not listed under [[allow]]
          what = "unread_input": csr_wdata[10], csr_wdata[11], ...
  ERROR bench        the bench does not build: %Error: tb/sf_tb.sv:9:10:
          Import package not found: 'sf_ref_pkg'
  ERROR rtl          read_verilog: rtl/common/sf_pkg.sv:103: ERROR: syntax error
  SIGNOFF FAIL sf_bank (not signed off): 19 passed; failed: bench, coverage,
          mutants, gatesim, rtl, structure, power, ir, record

The unread inputs are bits 31 to 2 of ``csr_wdata``. The bank's only
writable register field is ``INJECT[1:0]`` (the interface specification,
section 5), so these bits are listed under ``[[allow]]`` with that reason.
The bench, coverage, mutant, gate simulation, power and IR checks could not
run, because the bench did not build and the sign-off Yosys did not read
the RTL at that commit. Those failures are outside the layout, and no
figure of power or IR drop was measured in this run. The record check needs
a row in ``runs/signoff.csv``, which the next run wrote.

3. Rebuild from the changed RTL
===============================

The RTL changed twice while the top was routed, and the bank was rebuilt
from synthesis each time with the same settings. The third run was signed
off whole with ``--record``, in 18 min 51 s on 4 cores.

::

  PASS  bench        13 of 13 items passed, 702 s
  PASS  rtl          6 of 6 items passed, 477 s
  PASS  clocks       10 of 10 items passed, 709 s
  FAIL  ir           0 of 2 items passed, 758 s
          fail drop/VDD: 1.0127 % (at most 1), 7.09 mV at u_pet.u_ram.g_large.u_macro (114.14, 54.96)
          fail drop/VSS: 1.181 % (at most 1), 8.27 mV at macro_clock_feed_buffer_5 (78.543, 27.54)
  FAIL  gatesim      18 of 20 items passed, 967 s
          fail synth/test=conflicts: ... ERROR: cycle 8389: register 1dc reads 0000002f,
          expected 0000000000000030
  FAIL  mutants      1 of 2 items passed, 1127 s
          fail all: 76.667 % (at least 85), 23 of 30 caught
  figures: bench_lookups_per_kcycle=999 bench_evictions_per_kcycle=500 synth_cells=15110
          cell_area_um2=3139.8 wire_length_um=1.9652e+05 power_mw=45.605 period_ns=1.25
          setup_slack_ns=0.013948 hold_slack_ns=0.009989
  SIGNOFF FAIL sf_bank (not signed off): 24 passed; failed: mutants, gatesim, ir

Every layout, deck and timing check passed. The gate simulation fails the
same way on the synthesized netlist as on the final one, and the mutant
score belongs to the testbench, so neither is a layout fault. The static
drop of 1.01% on VDD and 1.18% on VSS is over the bank's 1.0% share at the
workload's 45.6 mW. The bank grid comes from the floorplan and was not
changed here. The three misses stand in ``signoff/pending``.

The figures of the three runs are listed below. Flow figures are at the
slow corner for setup and the fast corner for hold, on extracted parasitics.

===========================  ===============  ===============  ===============
Figure                       Run 1            Run 2            Run 3
===========================  ===============  ===============  ===============
Cells (no fill or taps)      18,558           19,024           19,393
Cell area                    3,088.2 um2      3,113.1 um2      3,139.8 um2
Setup WNS / TNS, flow        +8.9 ps / 0      +8.9 ps / 0      +9.1 ps / 0
Hold WNS, flow               +12.5 ps         +12.5 ps         +12.2 ps
Setup / hold, sign-off       +10.6 / +9.9 ps  +9.0 / +12.1 ps  +13.9 / +10.0 ps
Hold cells, share of area    1,463, 3.2%      1,500, 3.1%      1,500, 3.0%
SLVT share of cells          2.8%             2.6%             4.4%
Router violations            0                0                0
===========================  ===============  ===============  ===============

Global routing left 5 gcell edges over the adjusted capacity, all with free
tracks, and no overflow. The ECO stage found setup and hold above its 5 ps
margins in every run and changed nothing.

The clock arrivals of run 3 at the slow corner, midway between the early
and late edge as the port budgets count them, are listed below.

=========================  =========  =========  =========
Sinks                      Least      Mean       Most
=========================  =========  =========  =========
4,269 registers            191.6 ps   201.4 ps   214.7 ps
14 memory clock pins       139.8 ps   146.2 ps   165.1 ps
=========================  =========  =========  =========

The memories are clocked 55 ps before the registers on average. The two
left directory macros have no early tree load near their pin edges and
came out at 180 ps and 174 ps at placement and up to 165 ps routed.

4. Last bank
============

The bank that the final top uses was built from the RTL at commit
``d9f5fc9`` and signed off whole with ``--record`` in 9 min 56 s on 8
cores.

::

  FAIL  ir           1 of 3 items passed, 491 s
          fail pending/drop/VSS: nothing fails under the pending row sf_bank:ir:drop/VSS: remove the row
          fail drop/VDD: 1.0127 % (at most 1), 7.09 mV at u_pet.u_ram.g_large.u_macro (114.14, 54.96)
  FAIL  gatesim      20 of 21 items passed, 512 s
          fail pending/*: nothing fails under the pending row sf_bank:gatesim: remove the row
  PASS  mutants      2 of 2 items passed, 591 s
  figures: synth_cells=15453 cell_area_um2=3169.6 wire_length_um=1.9775e+05 power_mw=45.872
          period_ns=1.25 setup_slack_ns=0.004259 hold_slack_ns=0.003662
  SIGNOFF FAIL sf_bank (not signed off): 25 passed; failed: gatesim, ir

With the newer RTL the gate simulation and the mutant score pass, and the
VSS drop is within its share, so those rows left ``signoff/pending``. The
VDD drop of 1.013% is the bank's one open item. Run again whole with
those rows removed, the bank ends ``SIGNOFF OPEN sf_bank (not signed off):
27 passed; open: ir``, with the record check at 16 of 16 items. Sign-off read +4.3 ps of
setup and +3.7 ps of hold, against +2.9 ps and +5.2 ps in the flow, on its
own extraction.

5. Grid, clock pin and decap
============================

The last bank's only miss was its static drop on VDD, 7.09 mV (1.013%) at
the pending-eviction memory. The voltage map put every low point on a
memory: the solver feeds a memory at the middle of its M4 supply stripes,
which are 0.096 um wide (5.1 ohm/um), and the 5.4 um pitch of the core's M5
straps left up to 2.7 um of stripe between that point and a strap. Each
memory now has M5 straps of its own on a 1.08 um pitch, with a VDD and VSS
pair on its centre line (the floorplan and grid document, section 7). The
outline is unchanged.

The same run moved the clock pin to the middle of the spine edge, where the
clocking document planned it, and tapped the memories at 140 ps instead of
150 ps. It also took the decap that the route stage now places ahead of
detailed routing: 20,506 cells and 5,021.2 um2, of which 9,979 sit beside
643 clock drivers and along the nine memory halos.

::

  Decap total                    20506 cells    5021.15 um2
  slow   flops     4337    156.0    168.7    188.7
  slow   macros       9    140.1    147.7    153.6
  PASS  slack        36 of 36 items passed, 152 s
  FAIL  ir           2 of 3 items passed, 427 s
          fail pending/drop/VDD: nothing fails under the pending row sf_bank:ir:drop/VDD: remove the row
  FAIL  record       15 of 16 items passed, 0 s
          fail wire_length_um: 1.9102e+05, recorded as 1.9775e+05 (within 3.96e+03)

The whole sign-off run B6 took 7 min 11 s. Every check passed but the pending
row, which nothing failed under any more, and the record of the wire
length, which the moved clock pin and the memory straps shortened by 3.4%.
The drop is 0.46% on VDD and 0.77% on VSS. The same solver on the placed
layouts gave 6.4 mV before the memory straps and 1.6 mV after them.

The bank was then built again with the port buffers that the flow now
restores after the tree's repairs (71 ports) and signed off whole with
``--record`` as B7, from commit ``f1ddec0``, in about 7.5 minutes:
``SIGNOFF PASS sf_bank: 28 passed``, setup +6.5 ps, hold +11.7 ps, drop
0.46% on VDD and 0.77% on VSS.

The results before and after are listed below.

===========================  ==================  ===============
Figure                       B4                  B6
===========================  ==================  ===============
Static drop, VDD             1.013% (7.09 mV)    0.46% (3.23 mV)
Static drop, VSS             0.98% (6.89 mV)     0.77% (5.40 mV)
Setup / hold, sign-off       +4.3 / +3.7 ps      +5.9 / +8.8 ps
Flops from the clock pin     193.8 to 221.8      156.0 to 188.7 ps
Memories from the clock pin  137.9 to 163.0      140.1 to 153.6 ps
Cell area                    3,169.6 um2         3,190.7 um2
Hold cells, share of area    3.05%               4.44%
Decap                        none                20,506 cells, 5,021.2 um2
Wire length                  197,750 um          191,020 um
Power                        45.87 mW            45.81 mW
===========================  ==================  ===============

6. Gated memory clocks and port hold budgets (B8 to B14)
========================================================

The release 1.0 bank (B7) took 45.83 mW at the workload, 30.13 mW of it on
the 14 memory clock pins, which every edge charged whether or not the
memory was accessed. Commit ``d6dec05`` put each memory clock pin behind a
kit clock gate of its own (the specification, section 4.2). The flow now
takes each gate off the tree with its memory, places it at the memory's
clock pin and taps it from the built tree at the planned macro arrival less
its own delay (``flow/cts.tcl``, ``MACRO_GATE_DELAY``). Trial B8 put all 14
gates on the tree this way, sized ICGx3 or ICGx5, with the memories at 161
to 194 ps and the flops at 170 to 192 ps at placement.

Run B9 added the minimum port delays derived from the flat design (the
clocking document, section 4.3) and the tree builder's option not to wait
for another clock's tree. Its sign-off failed only on the record: 16.81 mW,
setup +35.8 ps, hold +13.3 ps. The input minimums took the input padding
from 646 cells to 47, but the negative output minimums (down to -55 ps)
made the bank pad 733 of its output paths, 42.9 um2, for each group's worst
pin. B10 keeps those outputs at 0 ps, since the top repairs them once each
against the bank's view, as in release 1.0. B10 passed sign-off whole once
its power, slack and wire figures were recorded (``SIGNOFF PASS sf_bank:
29 passed``), but ``make port-setup`` failed on it:

::

    FAIL  inputs slow              WNS    41.7 ps against 50.0 ps, ending at u_lookup.s1_req[51]$_DFF_P_/D

The path runs through an HB2xp67 (65 ps at SS) that the clock tree stage's
hold repair had put there on estimates, while the extracted hold slack
through it was +54.8 ps at FF. The ECO stage now swaps each delay cell on an
input path under ``ECO_PORT_SETUP_GOAL`` for the fastest cell that keeps
10 ps of hold at its loads. In B11 it swapped 18 cells and took the input
paths to +55.4 ps (the flow's extraction). B12 has the ECO's hold repair
mend only the ends that miss its margin, which took out 12 cells that had
only been kept in hand. B13 sets the cut resistance that sign-off's
extraction uses before every extraction of the flow. The router's
extraction gave the same figures with it, and B13's layout equals B12's.

B13 was built again from the checkout at commit ``91497d5`` in an empty
build folder and gave the same sign-off figures (``SIGNOFF PASS sf_bank:
29 passed``). On B13 and the top of T22, ``make hold-budgets`` failed on six
pin groups in each mode, because the minimum port delays had been read on
the release 1.0 layouts: ``wb_req`` assumed 10 ps where the top delivered
-5.9 ps, ``scan_out`` 15 ps against 12.2 ps, and ``req_valid``,
``csr_write``, ``csr_wdata`` and ``rst_n`` lay within the 10 ps margin. B14
takes every minimum from T22 (the clocking document, section 4.3): most
inputs rose by 5 to 15 ps (``req`` 35 to 45 ps, ``scan_in`` 30 to 45 ps),
four fell by 5 or 10 ps, and ``wb_req`` and ``scan_out`` keep 0 ps like the
other outputs. B14 was built twice, before and after the change to the
global-route stage that the top needed (section 10 of the top's record),
with equal figures, since the bank's setup repair at that stage always
runs. Its sign-off passed whole, run with ``--record`` to renew the recorded
figures:

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=3151.4 wire_length_um=1.8422e+05 power_mw=16.759 setup_slack_ns=0.051668 hold_slack_ns=0.012895

B14 is no better than B13 by its own figures: 54 more hold cells, 36 more
of them at the memory pins, and setup 6.0 ps less, while its power is the
same. The gain is at the top (the top's record, section 10).

The runs are compared below. The sign-off figures are those of each run's
whole sign-off, and the hold cells are counted by ``make hold-split``.

===================================  ==================  ==================  ==================  ==================  ==================
Figure                               B7 (release 1.0)    B9                  B10                 B12                 B14
===================================  ==================  ==================  ==================  ==================  ==================
Power at the workload                45.83 mW            16.81 mW            16.76 mW            16.76 mW            16.76 mW
Setup / hold, sign-off               +6.5 / +11.7 ps     +35.8 / +13.3 ps    +44.0 / +13.4 ps    +57.7 / +13.4 ps    +51.7 / +12.9 ps
Worst input path, setup at SS        +6.5 ps             --                  +41.7 ps            +55.4 ps (flow)     +51.7 ps
Cell area                            3,192.5 um2         3,177.5 um2         3,149.2 um2         3,149.2 um2         3,151.4 um2
Hold cells                           2,112, 135.2 um2    1,780, 108.4 um2    972, 59.1 um2       954, 57.8 um2       1,008, 60.8 um2
Hold cells, share of cell area       4.23%               3.41%               1.88%               1.83%               1.93%
  port inputs                        646, 46.3 um2       47, 3.2 um2         34, 2.4 um2         16, 1.1 um2         23, 1.4 um2
  port outputs                       0                   733, 42.9 um2       0                   0                   0
  scan inputs                        1,000, 59.6 um2     680, 40.1 um2       621, 36.5 um2       621, 36.5 um2       623, 36.7 um2
  macro pins                         449, 28.3 um2       319, 22.1 um2       317, 20.1 um2       317, 20.1 um2       359, 22.5 um2
Memories from the clock pin (SS)     140.3 to 152.6 ps   --                  136.9 to 166.2 ps   136.9 to 166.2 ps   139.0 to 168.1 ps (flow)
===================================  ==================  ==================  ==================  ==================  ==================

The memory clock pins of B10 arrive 137 to 166 ps from the bank's pin
at SS (mean 158.2 ps) and the flops 166 to 185 ps (mean 173.3 ps), so the
memories lead the flops by 15 ps against 20 in the plan. The gate stage,
from a gate's clock pin to its memory's, takes 52 to 65 ps at SS and 28 to
33 ps at FF with sign-off's parasitics. The bank's two new mutant survivors
(6 and 9, a memory write enable held at 1 behind its clock gate) are listed
in ``signoff/pending``, and the mutant check passes with 26 of 30 caught.

7. Release 1.2: budgets re-split and sign-off's extraction (B15 and B16)
========================================================================

Release 1.2 re-split the maximum delays of ten port groups (the clocking
document, section 4.2): ``mrsp_valid`` 800 ps, ``mrsp`` 925 ps,
``mrsp_data`` 950 ps and ``scan_in`` 975 ps as inputs, ``csr_rdata``
775 ps, ``wb_valid`` 800 ps, ``scan_out`` 825 ps and ``csr_ready``,
``snp_valid``, ``wb_req`` 850 ps as outputs, in func mode, and 6,000 ps
for the scan pins in shift mode. The minimum delays stay as derived on
T22. The routed stages now read the open extractor's SPEF, which is
sign-off's (the clocking document, section 6), and the bank's fast view
session also writes the bank's hold slack at each input for the top's
budget view (section 4.4 there). Since the constraints changed, synthesis
ran again, and gave a netlist of 15,395 cells against 15,398.

B15 passed every sign-off check but the record, whose wire length had
grown from 184,216 to 202,660 um with the new netlist:

::

    fail wire_length_um: 2.0266e+05, recorded as 1.8422e+05 (within 3.68e+03)
    SIGNOFF FAIL sf_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its port-input paths fell short of the 50 ps goal, though:
``make port-setup`` read +49.4 ps at ``u_lookup.s1_req[10]``, through an
HB1xp67 that hold had put on ``req[10]``. The ECO had read the same paths
at +59.0 ps and left them, because it loads both corners in one session,
where the constraints' reference pin lies nearer the mean at both, while
the check, like sign-off, times one corner a session. The bank's ECO now
aims for 65 ps, the former 55 ps plus that 9.6 ps (``flow/sf_bank.mk``).
In B16 it swapped three delay cells on input paths for faster cells and
the check read +56.6 ps (``u_lookup.s1_req[25]``). B16 passed sign-off
whole, run with ``--record`` to renew the recorded figures:

::

    SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: cell_area_um2=3126.4 wire_length_um=2.0266e+05 power_mw=16.663 setup_slack_ns=0.059513 hold_slack_ns=0.011346

The runs are compared below. The hold cells are counted by ``make
hold-split`` on sign-off's parasitics; B15 was not counted.

==============================  =================  ================  ================
Figure                          B14 (release 1.1)  B15               B16
==============================  =================  ================  ================
Power at the workload           16.76 mW           16.66 mW          16.66 mW
Setup / hold, sign-off          +51.7 / +12.9 ps   +51.5 / +11.3 ps  +59.5 / +11.3 ps
Worst input path, setup at SS   +51.7 ps           +49.4 ps          +56.6 ps
Cell area                       3,151.4 um2        3,126.4 um2       3,126.4 um2
Wire length                     184,216 um         202,660 um        202,660 um
SLVT share of cells             1.7%               5.1%              5.1%
Hold cells (hold split)         1,008, 60.8 um2    --                955, 57.1 um2
Hold cells, share of cell area  1.93%              --                1.82%
  port inputs                   23, 1.4 um2        --                56, 3.6 um2
  scan inputs                   623, 36.7 um2      --                641, 38.0 um2
  macro pins                    359, 22.5 um2      --                225, 13.5 um2
==============================  =================  ================  ================

B16 has the layout of B15 but for the three delay cells that its ECO
swapped on input paths and the six nets routed again. Against B14, with
the new netlist, it has 134 fewer hold cells at the memory pins and 33
more at port inputs.

8. Not checked
==============

Flat timing with the top and the clock report over all eight banks are the
project's own checks and are recorded with them. The capacitance of the
decap is not known, because the kit's Liberty files have no decap cells and
its LEF gives none. The ECO stage has not yet had a violation to repair on
the bank. The sign-off DRC deck runs on a sample of the die's windows, as
its notes say.
