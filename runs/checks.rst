.. ==========================================================================
.. checks.rst : runs of the project's own checks
.. ==========================================================================

=============================================
Glenelg-SF snoop filter: project check runs
=============================================

The project's own checks measure the targets that the sign-off command does
not: the floorplan and scan rules, a scan shift through every chain, a
four-state run after reset, flat timing across both levels, the clock
insertion and skew over all eight banks, and the hold buffer and SLVT
shares. Each check is a make target. It prints one line for each item as
PASS, FAIL or NOTE with its figure and ends with a verdict line. A run that
exits without a PASS verdict, because a file or a report is missing or a
tool stopped, fails.

Each check was also run once on a damaged input, which it failed. The
damaging scripts and patches are in ``tests/cases/``, and the damaged copies
are made in ``build/checks/cases/``.

1. Targets
==========

The targets and what each one reads are listed below.

=========================  =====================================================  ======
Target                     Reads                                                  Time
=========================  =====================================================  ======
``check-floorplan``        placed DEF and floorplan DEF of each level, its        5 s
                           settings file
``check-scan-shift``       latest netlist of each level (``10_final.v``, else     10 s
                           ``5_place.v``), the kit's cell models
``check-four-state``       the RTL, and the synthesized netlists of both levels   2 s
``check-flat-timing``      final netlists and parasitics of both levels, the      20 s
                           top's func and shift constraints
``check-clock``            the same as flat timing, func constraints              17 s
``check-area``             final DEF and placed DEF of each level                 3 s
``checks``                 all of the above
=========================  =====================================================  ======

2. Floorplan and scan targets
=============================

The check reads a level's DEF with the kit's LEF views and the level's
settings file, and holds it to the items below.

=====================  ==========================================================
Item                   Rule
=====================  ==========================================================
Utilization            Bank cells, taps and macros over the core in the
                       floorplan DEF, within one point of ``CORE_UTILIZATION``
Halos                  A placement blockage of ``MACRO_HALO`` around every macro,
                       and no cell inside one once the placement is legal
Channels               Directory, dirty-line buffer and table gaps, bank channels,
                       west column and spine equal to their settings, less at
                       most one 0.048 um snap step
Pins                   Bank pins on the south (spine) edge on M5, scan pins at
                       its east end. Top pins on the west edge on M4 or M6 and
                       on the north and south edges on M7, in their regions
Orientation            Each directory and buffer pair with facing pin edges, the
                       table's pins facing the directory, every bank's pins
                       facing the spine and its scan end the spine centre
Routing layers         ``MAX_ROUTING_LAYER`` of M6 in the bank and M7 at the top,
                       no signal wire above it, no bank supply wire above M6
Scan                   Four chains a level, each from its ``scan_in`` to its
                       ``scan_out`` within one clock domain, every scan flop on
                       a chain, ``scan_en`` at every scan flop and clock gate,
                       the top's chains 0 to 31 at their bank's pins
Chain balance          The chains of one clock domain within 1% of their mean
                       length, or two flops in short chains
=====================  ==========================================================

The utilization band follows from the outline rule of the floorplan
document, section 1. The outline is sized to 54% and then rounded up to 20
sites of width and two rows of height, which lowers the figure by at most
0.7 points at the bank's size. A figure outside 53% to 55% therefore means
that the outline no longer matches the netlist it was sized from. The top's
outline is set by the banks and the spine, so its figure is reported and not
held. Chains of different clock domains are not compared, because the
``axi_clk`` domain has 111 flops for its one chain.

The runs are listed below.

==============================================  =======  ==============================================
Input                                           Verdict  Figures
==============================================  =======  ==============================================
``sf_bank/5_place.def``                         PASS     53.6% at the floorplan (56.2% placed),
                                                         chains 1,067, 1,068, 1,067, 1,068,
                                                         4,749 enable pins
``sf_bank/10_final.def``                        PASS     20,178 nets routed, none above M6,
                                                         57.3% without fill
``sf_top/5_place.def``                          PASS     channels 10.776 to 10.800 um, spine
                                                         50.220 um, 980 pins, chains 2,088, 2,088,
                                                         2,089 (clk) and 111 (axi_clk), 64 bank
                                                         chain ports, 78.1% not held
``ci/5_global.def`` (CI variant)                PASS     halos not judged, 15,069 cells not yet on
                                                         row sites
damaged bank DEF                                FAIL     5 items, below
``MAX_ROUTING_LAYER=M7 CORE_UTILIZATION=60``    FAIL     2 items, below
==============================================  =======  ==============================================

The CI variant is checked with
``make check-floorplan-level LEVEL=sf_bank WORK=build/ci FLOORPLAN_STAGE=5_global``,
in 2 s. Its cells have not been legalized, so the halo clearance is left to
the placed run.

The damaged DEF (``tests/cases/floorplan_damage.awk``) takes the mirror off
the first directory macro, moves ``scan_en`` to M4 and cuts the first scan
input in NETS. It was made with
``awk -f tests/cases/floorplan_damage.awk build/sf_bank/5_place.def``
and checked with ``FLOORPLAN_DEF=`` that file.

::

  FAIL  pin layers               1 pin shapes off their layers, first: scan_en on M4
  FAIL  directory pair A         u_lookup.g_dir\[0\].u_ram.u_macro R0 pins west, u_lookup.g_dir\[1\].u_ram.u_macro R0 pins west
  FAIL  chain paths              scan_in[3] stops after 645 flops, with no scan input or scan_out behind
  FAIL  flops on chains          3847 of 4270 scan flops
  FAIL  chain balance            clk 1067/1068/1067/645 (spread 423, allowed 9)

The settings given on the command line fail as follows.

::

  FAIL  utilization              53.6% at the floorplan, held to 59.0% to 61.0% (56.2% in 5_place.def)
  FAIL  routing layer setting    MAX_ROUTING_LAYER M7, target M6

3. Scan shift
=============

The chains are traced through the netlist, through repeaters and, at the
top, through each bank's own netlist, which gives each chain's length and
its number of inversions. A generated bench then holds ``scan_en`` high,
drives both clock ports with one 100 MHz clock and shifts 96 bits into every
chain. Each bit must come out of ``scan_out`` exactly one chain length later,
inverted when the chain has an odd number of inversions. Every SDFH stage
inverts, and the hold buffers and inverters on the way are counted. The
cells are the kit's RVT models, written again under the LVT and SLVT names
in ``build/checks/cells/``, since the kit ships RVT models only. The
netlists run from unknown without their timing blocks.

The runs are listed below.

============================================  =======  ==========================================
Netlist                                       Verdict  Figures
============================================  =======  ==========================================
``sf_bank/10_final.v``                        PASS     4 chains of 1,067 and 1,068 flops, the
                                                       pattern at each length
``sf_top/5_place.v`` with the bank's final    PASS     36 chains, from 111 to 2,089 flops
netlist
bank netlist, one scan enable tied low        FAIL     chain 3 known after 397 shifts, 41 of
                                                       96 bits wrong
bank netlist, one scan input tied low         FAIL     chain 3 stops after 671 flops in the
                                                       trace and fails in the bench
============================================  =======  ==========================================

The damaged netlists come from ``tests/cases/scan_shift_damage.awk`` with
``fault=enable`` or ``fault=cut`` and were checked with
``make check-scan-shift-level LEVEL=sf_bank WORK=build/sf_bank SCAN_NETLIST=``
that file. The tied scan enable is invisible to the trace, which follows SI
and QN only, and only the simulation finds it.

::

  FAIL  chain scan_in[3] length 1068, first known after 397, 41 of 96 bits wrong
  FAIL  scan shift: 1 of 4 chains

4. Four-state run after reset
=============================

The bench ``checks/four_state_tb.sv`` holds both resets low together for
20 ``clk`` cycles and keeps every other input idle and known. From cycle 16,
when the reset has lasted its minimum length, to cycle 700 it samples the 22
control outputs on every falling edge: ``tp_req_credit``, ``tp_rsp_valid``,
``mesh_snp_valid``, ``mesh_rsp_credit``, ``ha_wb_valid`` and the AXI
``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``, ``rvalid``,
``rresp`` and ``irq``. On the way it reads the ``ID`` register and sends one
lookup, and it fails unless all 32 request credits, the read and the
response arrive. It runs on the RTL and on both levels' synthesized netlists
with the kit's cell models.

The runs are listed below.

======================================  =======  =================================================
Design                                  Verdict  Figures
======================================  =======  =================================================
RTL                                     PASS     22 outputs known in cycles 16 to 700, 33 credits,
                                                 1 response, 1 read
``1_synth.v`` of both levels            PASS     the same
RTL with ``owed`` left unreset in       FAIL     ``mesh_rsp_credit`` unknown in 678 cycles, from
``sf_mrsp``                                      cycle 23
======================================  =======  =================================================

The damaged RTL is a copy in ``build/checks/four_state_patched/`` with
``tests/cases/four_state_no_reset.patch`` applied, run with
``make check-four-state-rtl FOUR_STATE_PATCH=tests/cases/four_state_no_reset.patch``.
The patch removes the reset of a counter, because a register that the idle
inputs clear within a cycle would show nothing. The reset of
``mesh_snp_valid`` is such a case, since its next value is ANDed with
``rst_n``.

::

  FAIL  mesh_rsp_credit unknown in 678 cycles, first at cycle 23
  FAIL  four-state: 1 of 22 control outputs unknown after reset
