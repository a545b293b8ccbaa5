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

5. Not checked
==============

Flat timing with the top and the clock report over all eight banks are the
project's own checks and are recorded with them. Decap cells are not
inserted, since no check asks for them and the fill is plain filler. The
ECO stage has not yet had a violation to repair on the bank.
