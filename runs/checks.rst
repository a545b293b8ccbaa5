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
``port-setup``             final layout and parasitics of each level, its func    5 s
                           constraints
``budgets``                both final netlists and parasitics, the bank's and     40 s
                           the top's constraints of both modes
``checks``                 all of the above
``check-extraction``       both levels' final netlists, DEF and SPEF, sign-off's  25 s
                           SPEF and report (not one of ``checks``)
``check-lockstep``         the bank RTL of ECO 1 and of the wide derivative, the  22 s
                           ECO 1 top and testbench (not one of ``checks``)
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
``sf_bank/10_final.def``                        PASS     53.7% at the floorplan, 20,547 nets routed,
                                                         none above M6, 57.4% without fill, chains
                                                         1,067, 1,067, 1,067, 1,068
``sf_top/10_final.def``                         PASS     37,381 nets routed, none above M7, chains
                                                         2,099 (three) and 111, 6,810 enable pins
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

On the wide derivative the check takes the directory's macro and count
from ``DIR_MACRO`` and ``DIR_MACRO_COUNT`` (eight ``fakeram_256x64`` in four
facing pairs), the table beside the buffer from ``PET_BESIDE_BUFFER``, and
holds the top's die to ``DIE_HEIGHT_MAX`` (240 um). Run on the placed
layouts W-B1 and W-T1 with the derivative's arguments, both levels passed,
the top at 239.220 um. The damaged DEF
(``tests/cases/floorplan_height_damage.awk``) moves the top's upper die
edge to 240.5 um. It was made from ``build/wide/sf_top/5_place.def`` and
checked with ``FLOORPLAN_DEF=`` that file and the derivative's arguments.
The pins then lie 1.28 um inside the new edge, which fails as well.

::

  FAIL  die height               240.500 um, at most 240.000 um
  FAIL  pin edges                389 pins off their edge (...), first: clk (417.920 238.820) (417.952 239.220)
  FAIL  floorplan sf_top: 2 items failed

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
``sf_top/10_final.v`` with the bank's final   PASS     36 chains, from 111 to 2,099 flops,
netlist                                                15 s for both levels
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

``make scan-order`` writes each level's chain order into its hand-off folder
from this check's trace, and fails without writing it when a chain breaks,
leaves its clock domain or differs in length or order from the chain
stitched at placement. It passed on copies of both levels' final netlists
in 4 s, and failed on the bank netlist with one flop of chain 3 bypassed by
``tests/cases/scan_order_damage.awk`` (the netlist given twice), checked
with ``make scan-order-level LEVEL=sf_bank SCAN_NETLIST=`` that file and
``HANDOFF_DIR=`` a folder of its own.

::

  FAIL  chain_3                  1084 flops in the netlist, 1085 stitched, order differs from position 689
  FAIL  scan order sf_bank: 1 fault, no order written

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

5. Flat timing
==============

The top's final netlist is linked with the bank's final netlist, so that the
eight banks are timed through their own cells. The top's parasitics are read
once and the bank's once for each instance with ``read_spef -path``. The
top's func and shift constraints are read in a session each with the clock
tree taken as built and the clocks propagated. Setup and hold are reported
at the slow and the fast corner, with the worst endpoint and the negative
total. Sign-off's extracted parasitics are taken where a sign-off run newer
than the layout has left them, and the flow's ``10_final.spef`` otherwise.

The top's own extraction stopped on 174 faults of its routed layout (the
finish log ends with ``[ERROR RCX-0577] 174 faults of the layout; no
parasitics are kept``), so ``make check-flat-timing`` fails for want of the
top's parasitics.

::

  FAIL  input                    top parasitics, slow corner is missing (build/sf_top/10_final.spef)
  FAIL  flat timing func

To get a figure in the meantime, the top's ``10_final.def`` of that run was
extracted in ``build/checks/interim/`` with connection faults allowed, and
the check was run on it with ``FLAT_TOP_NETLIST`` and the two
``FLAT_TOP_SPEF`` variables set. These figures rest on a layout with 174
faults and on macros with a typical view only, so they are estimates.

======  ===========  =========  ============  ===========================
Mode    Check        Corner     WNS (ps)      Worst endpoint
======  ===========  =========  ============  ===========================
func    setup        slow       -81.5         ``mesh_snp_data[77]``
func    hold         slow       +7.7          ``u_mrsp.mrsp_data[80]``
func    setup        fast       +132.5        ``mesh_snp_data[78]``
func    hold         fast       +3.7          ``u_mrsp.mrsp_data[80]``
shift   setup        slow       +4,348.5      ``mesh_snp_data[77]``
shift   hold         slow       +7.7          ``u_mrsp.mrsp_data[80]``
shift   setup        fast       +4,562.5      ``mesh_snp_data[78]``
shift   hold         fast       +3.7          ``u_mrsp.mrsp_data[80]``
======  ===========  =========  ============  ===========================

The func setup miss at the slow corner covers 18 endpoints (TNS -484.4 ps),
all on the snoop output to the mesh stop. It is a finding of the design and
stays a FAIL. Each session took about 15 s.

The damaged constraints are a copy of ``constraints/`` in
``build/checks/cases/constraints/`` with ``tests/cases/flat_timing_damage.sed``
applied, which cuts the ``clk`` period to 900 ps. They were checked with
``FLAT_SDC_DIR=`` that folder, and the fast corner's setup, which met with
+132.5 ps, failed.

::

  FAIL  setup slow               WNS -1006.4 ps, TNS -1379109.3 ps over 17136 endpoints, worst at scan_out[35]
  FAIL  setup fast               WNS  -752.7 ps, TNS  -61040.8 ps over 393 endpoints, worst at scan_out[35]

6. Clock report
===============

The clock report uses the flat design of section 5 with the func
constraints. For every register clock pin, and every ``clk``, ``rclk`` and
``wclk`` pin of a memory, it takes the early and late arrival of the rising
clock edge at each corner. Clock gates are not counted as sinks. The
insertion limit is held on the late arrival. Skew and the port registers use
the midpoint of early and late, so that the derates do not count as skew.
The port registers are the top's own registers that take a top input or
drive a top output, without the clock ports and ``scan_en``. The limits are
600 ps of insertion, 100 ps of skew over the top and all eight banks, and
450 ps within 30 ps for the port registers at the slow corner.

The interim run of section 5 gives the insertion below, in ps at the slow
corner. The eight banks agree within 5 ps, so two are shown, and the full
table is in ``build/checks/flat/clock_insertion.txt``.

=========  =======  =====  =====  =====  =====
Instance   Pins     Kind   Min    Max    Mean
=========  =======  =====  =====  =====  =====
top        6,297    flop   512.7  551.7  525.6
top        111      flop   483.0  487.3  485.0 (``axi_clk``)
u_bank0    4,269    flop   493.2  516.3  503.0
u_bank0    14       macro  439.0  466.7  446.1
u_bank1    4,269    flop   488.3  511.4  498.1
u_bank1    14       macro  434.1  461.8  441.2
=========  =======  =====  =====  =====  =====

The items of that run are listed below.

=======================  =======  ==================================================
Item                     Verdict  Figure
=======================  =======  ==================================================
insertion                PASS     589.1 ps late at ``u_mrsp.mrsp_data[242]``
skew, flops, slow        PASS     63.3 ps
skew with macros, slow   FAIL     117.5 ps, from a table macro's ``wclk`` to
                                  ``u_mrsp.mrsp_data[242]``
skew, flops, fast        PASS     40.7 ps
skew with macros, fast   PASS     72.3 ps
port registers, slow     FAIL     1,382 of 1,382 outside 420 to 480 ps, worst
                                  +101.7 ps at ``u_mrsp.mrsp_data[242]``
=======================  =======  ==================================================

The two misses are findings of the design. The top's registers arrive at a
mean of 525.6 ps, 75.6 ps after the planned 450 ps, and the memories, which
the plan clocks 40 ps early, then lie 117.5 ps from the latest flop. The
run took 16 s.

The damaged bank netlist (``tests/cases/clock_damage.awk``) turns the first
ten leaf buffers of the bank's clock tree into delay cells. It was checked
with ``FLAT_BANK_NETLIST=`` that file, and the flop skew, which met with
63.3 ps, failed.

::

  FAIL  insertion                latest late arrival 1225.8 ps at u_bank2/u_lookup.pointer[2]$_SDFFE_PP0P_/CLK (slow), limit 600 ps
  FAIL  skew flops slow          616.6 ps on clk, 487.7 ps at u_bank1/u_pet.line[242]$_DFFE_PP_/CLK to 1104.3 ps at u_bank0/u_lookup.pointer[2]$_SDFFE_PP0P_/CLK, limit 100 ps

``make clock-table`` reads the same flat design and writes the insertion of
every instance, clock and kind of sink at both corners to
``runs/clock_table.rst``, with each clock target marked as met or missed. A
missed target does not fail it, and only a missing or damaged input does.
The first table was made from copies of both levels' ``10_final.v`` and
``10_final.spef``, the files that ``check-clock`` read, in 20 s. It was also
run once on a top netlist whose ``axi_clk`` tree is tied low at its root
buffer (``tests/cases/clock_table_damage.awk``), made with
``awk -f tests/cases/clock_table_damage.awk build/sf_top/10_final.v`` and
checked with ``FLAT_TOP_NETLIST=`` that file. It stopped before writing the
table, and ``runs/clock_table.rst`` was left as it was.

::

  FAIL  clock sinks              222 of 83568 arrivals without a rising clock edge, first u_csr.ar_addr[0]$_DFFE_PP_/CLK (slow)

7. Hold buffers, SLVT and routed utilization
============================================

The check reads a level's ``10_final.def`` and its ``5_place.def``. A hold
buffer is an instance that is not in the placed layout and is either named
``hold<n>`` or is a delay cell (HB). The placement's setup repair already
names a few buffers ``hold<n>``, and hold repair turns some port buffers
into delay cells, so both rules are needed. Taps count towards the
utilization and fill cells towards neither figure. The limits are hold
buffers under 10% of the cell area and SLVT at most 35% of the cells.

The runs are listed below.

======================  =======  ===============================  =====================  ============
Layout                  Verdict  Hold buffers                     SLVT                   Utilization
======================  =======  ===============================  =====================  ============
``sf_bank/10_final``    PASS     108.9 of 3,139.8 um2 (3.47%),    848 of 19,393 (4.4%)   57.4%
                                 1,680 buffers
``sf_top/10_final``     PASS     268.6 of 4,798.1 um2 (5.60%),    2,240 of 33,219        79.1% (banks
                                 4,241 buffers                    (6.7%)                 counted)
damaged bank DEF        FAIL     507.3 of 3,521.4 um2 (14.41%)    9,134 of 23,024        59.6%
                                                                  (39.7%)
======================  =======  ===============================  =====================  ============

The top's utilization counts the eight banks as macros. The damaged DEF
(``tests/cases/area_damage.awk``) turns every second RVT cell into SLVT and
adds 4,000 unconnected ``HB4xp67`` cells named ``hold<n>``. It was checked
with ``AREA_DEF=`` that file.

8. Faults of the checks found on the way
========================================

Two faults of the checks were found on the routed layouts and mended.

==========================  =============================================  ==============================================
Check                       Fault                                          Fix
==========================  =============================================  ==============================================
floorplan                   The wire walk stopped on a routed DEF, and a   Wiring layers are read from the DEF text, and
                            loop variable overwrote the level name, so     the variable was renamed. The verdict rule
                            the run ended with ``PASS  floorplan 1``       of the make target took the run as a FAIL
scan shift                  Chain 0 of the final bank stopped after 895    ``CKINV*`` cells count as repeaters and
                            flops at a ``CKINVDCx20`` that repair had      inverters in both the trace and the floorplan
                            placed on the scan path. The bench saw the     check
                            pattern after 1,067 shifts
==========================  =============================================  ==============================================

9. Hand-off view ports
======================

``make check-views`` compares the ports of every view in a level's hand-off
folder with the top module of its netlist, bus by bit and with directions
where the view carries them. ``VDD`` and ``VSS`` must be supply pins of the
LEF and inout ports of the power netlist. They may stand as ``pg_pin`` in the
Liberty and as labels in the GDS, and are a fault in any other view.
``make handoff`` runs the check at its end, and another folder of one level
is checked with ``VIEW_PORTS_DIR=``. The bank took 4 s and the top 11 s,
most of it reading the GDS.

On a copy of the current views the bank passed all eleven views. The top
failed on its power netlist, which carries ``VDD`` and ``VSS`` as wires
because the top's power grid defines no supply pins, although its LEF lists
both. Its Liberty has no ``pg_pin`` for the same reason.

::

  FAIL  power netlist            2 missing: VDD VSS

The damaged bank folder of ``tests/cases/view_ports_damage.sh`` renames a
LEF pin, turns an output of the slow Liberty into an input, cuts the typical
Liberty short, drops ``rst_n`` from the SPEF ports, misspells a port in the
func constraints and leaves out the GDS. It was checked with
``make check-views-level LEVEL=sf_bank VIEW_PORTS_DIR=`` that folder, and
each of the six views failed.

::

  FAIL  LEF                      1 missing: scan_out[3], 1 not in the netlist: scan_out[4]
  FAIL  Liberty slow             1 direction differs from the netlist: wb_req input
  FAIL  Liberty typical          cannot parse sf_bank_typical.lib line 25589: unterminated string
  FAIL  SPEF                     1 missing: rst_n
  FAIL  SDC func                 1 name not in the netlist: req_vld (line 41)
  FAIL  GDS                      missing file sf_bank.gds

10. Resolved hand-off constraints
=================================

``make handoff`` writes each level's func and shift constraints resolved
from its final layout (``make handoff-sdc-level``, script
``checks/handoff_sdc.tcl``). The mode's SDC is read with the tree taken as
built, at the slow and fast corners together, on the final database with
sign-off's parasitics where a sign-off run newer than the layout has left
them. It is written out with every port budget against the reference pin
that the helper chose, and the run fails without a file if any input or
output delay lacks a reference pin or a ``source`` or clock latency line
remains.

Both modes are then timed on the hand-off netlist and SPEF, one corner a
session with that corner's Liberty, the macros' views and, at the top, the
bank's hand-off Liberty. Each mode and corner is timed once with the
project's SDC and the helper and once with the resolved file. The worst
setup and hold slack of all paths, of the paths from inputs and of the
paths to outputs must agree within 0.5 ps plus the widest gap between the
early or late arrivals of the two runs' reference pins. The helper chooses
its register anew in each session, from one corner and the hand-off SPEF,
so the two runs can count from different registers near the mean, and a
plain difference of reference would otherwise read as a fault. The 0.5 ps
covers the rounding of the written file and of the reports and is far
below any budget step. Reconvergence credit is turned off in both runs,
since it depends on where in the tree each reference sits (9.0 ps on one
bank output path), so these figures are for the comparison only and are not
the sign-off slack. A session that fails or a figure that is missing fails
the target.

The runs on copies of the release 1.0 build (``build/h_handoff2``, with the
constraints of release 1.0) are listed below. The bank's whole hand-off took
21 s, and the top's constraints 30 s. The constraints of commit ``007b881``
(the bank's minimum delays) gave the same reference pins and gaps, and every
session passed.

=========  =====  ======  ======================  ===========================  =======
Level      Mode   Corner  Reference gap (ps)      Largest difference (ps)      Verdict
=========  =====  ======  ======================  ===========================  =======
sf_bank    func   SS      1.71                    1.71 (setup outputs)         PASS
sf_bank    func   FF      0.46                    0.46 (hold inputs)           PASS
sf_bank    shift  SS      1.71                    1.71 (setup outputs)         PASS
sf_bank    shift  FF      0.46                    0.46 (setup outputs)         PASS
sf_top     func   SS      2.53 (clk)              2.53 (setup outputs)         PASS
sf_top     func   FF      1.17 (clk)              1.17 (setup all)             PASS
sf_top     shift  SS      2.53 (clk)              2.54 (setup all)             PASS
sf_top     shift  FF      1.17 (clk)              1.17 (setup outputs)         PASS
=========  =====  ======  ======================  ===========================  =======

A bad input was made from the bank's resolved files with
``tests/cases/handoff_sdc_damage.awk``, which drops every reference pin and
folds the reference's SS arrival, as the file's head gives it, into each
budget as a plain number. It was timed with
``make check-handoff-sdc-level LEVEL=sf_bank RESOLVED_SDC_DIR=`` that
folder. Every session with the damaged files failed. The midpoint of the
reference's arrival is off by half its early-to-late spread, about 17 ps,
even at SS, and at FF the budgets are off by the 66 ps between the corners.

::

  FAIL  reference clk            none in the resolved file, u_csr.counter[193]$_SDFFE_PP0P_/CLK in the source run
  FAIL  setup inputs fast        resolved +54.99 ps, source +112.15 ps, difference -57.16 ps
  FAIL  hold inputs fast         resolved +90.00 ps, source +14.86 ps, difference +75.14 ps
  FAIL  hold outputs fast        resolved -26.26 ps, source +30.90 ps, difference -57.16 ps
  FAIL  handoff sdc sf_bank

The top's hand-off was not run through ``make handoff-level`` here, because
the release build has no top views to copy. Its constraints were resolved
and timed with ``make handoff-sdc-level LEVEL=sf_top`` on a folder holding
the top's final netlist and SPEF. The damaged input was tried on the bank
only.

11. Access rates, hold split and hold budgets
=============================================

``make access-rates`` runs the workload in the simulator with a counting
top beside the testbench (``checks/access_rates_tb.sv``), and
``checks/access_rates.py`` writes ``runs/access_rates.rst`` from its log.
The script fails, and writes no table, when a port's enabled cycles and its
gated clock edges differ, when a port line is missing, when an enable was
unknown or when the run printed ``BENCH FAIL``. It was seen to fail on the
workload log with one edge count changed by
``tests/cases/access_rates_damage.sed`` ("bank 0 port dir0_clk: 1726
enabled cycles but 91726 gated clock edges").

``make hold-split`` classes each hold buffer of a final layout by the worst
hold path at FF through it (``checks/hold_split.tcl``). It fails on a layout
without hold buffers, and was seen to fail on the release 1.0 bank DEF with
every delay cell made a buffer by ``tests/cases/hold_split_damage.awk``.

``make hold-budgets`` times the bank alone and both levels flat at FF in
each mode and holds the bank's minimum port delays to what the top delivers
in every placement less 10 ps (``checks/hold_budgets.tcl`` and
``checks/hold_budgets.py``). An output kept at 0 ps, whose derived figure is
negative, is held to a flat hold slack of at least 0 instead (the clocking
document, section 4.3). It was seen to fail with the ``req`` minimum set to
80 ps against 49.7 ps delivered less the margin
(``tests/cases/hold_budgets_damage.sed``).

``make port-setup`` times each level's paths from its input ports at the
slow corner, on the final layout with the parasitics that the flat checks
take, and fails when the worst is under the 50 ps goal
(``checks/port_setup.tcl``). It failed on the bank of run B10 (+41.7 ps,
``req[51]`` to ``u_lookup.s1_req[51]`` through an HB2xp67 that hold no
longer needed), the layout that the ECO stage's recovery of such cells
then mended (B11).

On B13 and T22, ``make hold-budgets`` failed on six pin groups in each mode,
whose minimums had been read on the release 1.0 layouts. The minimums were
read again on that pair, and on the pair built from them, B14 and T23, the
check fails on five input groups in each mode (``mrsp_valid``,
``mrsp_data``, ``wb_grant``, ``wb_done`` and ``scan_in``), short of the
minimum plus the margin by 7.2 to 27.8 ps, while flat timing passes in both
modes. The miss is listed in ``signoff/pending``, and the check is not one
of ``make checks`` (the clocking document, section 4.3).

One ``make signoff`` ran ``make checks`` with the netlist and parasitics
that make had chosen when the target started, before sign-off had
extracted, so the checks read the flow's extraction of the new layouts.
On B13 and T22 ``make check-clock`` then failed:

::

    FAIL  port registers slow      24 of 1258 outside 450 +/- 30 ps, worst -32.6 ps at u_front.queue_entry[5][103]$_DFFE_PP_/CLK for slice_id[0]

Run on its own after sign-off, with sign-off's parasitics, the same check
passed (0 of 1,258 outside, worst +27.8 ps). ``make signoff`` now takes those
choices out of the checks' environment (``signoff.mk``), and on B14 and T23
the checks of one ``make signoff`` read sign-off's parasitics. In the same
way ``make handoff`` had timed the top's resolved constraints from the
bank's folder and failed; each level now works out its own folder.

12. Port budgets and the flow's extraction
==========================================

``make budgets`` (``checks/budgets.tcl`` and ``checks/budgets.py``) replaces
``make hold-budgets`` from release 1.2. It times the bank alone and both
levels flat in each mode, hold at FF and setup at SS, one session each, and
for every bank pin takes the flat slack less the bank's own slack at its
budget: what the top leaves the bank beyond that budget, the worst of the
eight placements. An input must keep 10 ps over its minimum delay, and
every pin 0 ps or more over its maximum delay. An output whose minimum is
0 ps is held to a flat hold slack of 0 or more instead. On the release 1.1
layouts (B14 and T23, sign-off's parasitics, the release 1.1 constraints)
it fails on the five minimum groups of section 11 and on ten maximum
groups in func mode (``mrsp_data`` 128.3 ps late, ``scan_in`` 227.2 ps)
and two in shift mode (the scan pins), and it was seen to fail with
``tests/cases/budgets_damage.sed``, which sets the ``req`` minimum to 80 ps
and the mesh response's maximum to 600 ps, on B16 and T26:

::

    FAIL  func  hold  req                   -9.5 ps over the minimum of 80 ps, asked 10 ps, at u_bank4/req[2]
    FAIL  func  setup mrsp_data           -201.0 ps over the maximum of 600 ps, asked 0 ps, at u_bank7/mrsp_data[46]
    FAIL  budgets: 2 pin groups get less than their budgets from the top

(``make budgets FLAT_SDC_DIR=folder`` with the damaged copy of the
``constraints`` folder). On B16 and T26, the release 1.2 layouts, it
passes; the clocking document (section 4.2) gives its table.

``make check-extraction`` (``checks/extraction_timing.tcl``,
``checks/extraction_correlation.py`` and ``checks/extraction_classes.py``)
needs a sign-off run of each level newer than its layout. It times each
level's final netlist on the flow's SPEF in each mode, setup at SS and hold
at FF, one corner a session, and holds each worst slack to sign-off's
figure for that mode and corner within 3 ps. It times the top's 1,258 port
registers on the flow's SPEF and on sign-off's, one corner a session, and
holds each clock arrival within 3 ps. It prints the class table of the
clocking document (section 6.1), which it does not judge. On the release
1.1 layouts, whose SPEF was the router's, it fails:

::

    FAIL  sf_bank func  setup SS  flow   +39.6 ps, sign-off   +51.7 ps, difference -12.1 ps, flow's worst end rsp_data[18]
    FAIL  sf_top  func  setup SS  flow   +68.3 ps, sign-off   +72.9 ps, difference  -4.6 ps, flow's worst end u_front.in_data[37]$_DFF_P_/D
    FAIL  sf_top  shift setup SS  flow +4406.2 ps, sign-off +4411.7 ps, difference  -5.5 ps, flow's worst end u_csr.read_phase[1]$_SDFFE_PP0P_/D
    FAIL  sf_top  port registers SS  1258 of 1258 more than 3 ps from sign-off's extraction, worst -11.75 ps at u_wb_gather.wb_done[5]$_SDFF_PP0_/CLK
    FAIL  sf_top  port registers FF  1151 of 1258 more than 3 ps from sign-off's extraction, worst -11.38 ps at u_snp_arb.mesh_snp_data[39]$_DFF_P_/CLK
    FAIL  extraction correlation: 5 items

That run read the release 1.1 constraints from a copy of that commit's
``constraints`` folder (``EXTRACTION_SDC_DIR``), since the bank's maximum
delays changed in release 1.2. On B16 and T26, the release 1.2 layouts,
every class reads 1.000 and the port registers 0.00 ps apart, and it fails
on the bank's setup only, at its output ports, where the router's timer
reads an output delay against its reference pin differently from
sign-off's (the clocking document, section 6.2):

::

    FAIL  sf_bank func  setup SS  flow   +36.3 ps, sign-off   +59.5 ps, difference -23.2 ps, flow's worst end rsp_data[46]
    NOTE  sf_bank func  setup SS  flow's worst end inside the level   +59.5 ps, difference  +0.0 ps, at u_lookup.s1_req[25]$_DFF_P_/D
    FAIL  sf_bank shift setup SS  flow +3736.7 ps, sign-off +3761.2 ps, difference -24.5 ps, flow's worst end scan_out[3]
    PASS  sf_top  port registers SS  0 of 1258 more than 3 ps from sign-off's extraction, worst +0.00 ps at u_csr.axi_arready$_SDFFE_PP0P_/CLK

The miss is listed in ``signoff/pending``, and the check is not one of
``make checks``.

13. Port-input windows
======================

``make port-windows`` (``checks/port_windows.tcl`` and
``checks/port_windows.py``) times the worst setup and hold path of each of
the top's input groups on a final top layout, one corner a session, and
writes the window of each group at the budgets of both grades: the setup
ceiling at SS against the hold floor at FF (the clocking document, section
9.2). It fails on a missing file, a group without a timed path or a figure
it cannot read, and its verdict is on the margin at the floor. On the
release 1.3 top (T37, sign-off's parasitics) every group keeps at least
+110.0 ps at its floor at 1 GHz. It was seen to fail with
``tests/cases/port_windows_damage.awk``, which makes one slack unreadable
and drops the ``ha_*`` group:

::

    FAIL  input                    build/checks/cases/port_windows/slow.tsv: unparsed slack in 'tp_*  clk  setup  n/a ...'
    FAIL  port windows

and with the ``ha_*`` group alone dropped:

::

    FAIL  input                    build/checks/cases/port_windows/slow2.tsv has no path of ha_*
    FAIL  port windows

14. Lockstep of the wide bank
=============================

``make check-lockstep`` holds the bank of the wide derivative to the bank of
release 1.3 with ECO 1 at every output port, in every cycle. The two bank
trees are copied into the check folder with a suffix on every module name
(``_reference`` for ECO 1 and ``_wide``) by ``checks/lockstep.py``. It fails
unless ``sf_pkg`` and ``sf_clock_gate`` are byte for byte the same in both
trees, both trees declare the same modules, and the lockstep bank carries
the parameters and ports of ``sf_bank`` and compares every output.

The lockstep bank (``checks/lockstep_bank.sv``) stands in as ``sf_bank`` in
all eight places of the ECO 1 top. It drives both banks from the same
inputs, gives the top the outputs of the wide bank, and compares all 15
outputs with ``!==`` at every rising edge of ``clk``, on the values sampled
before the edge. The comparison starts at the first edge. The outputs are
unknown in both banks until the reset reaches them at the fourth edge, and
they agree there as they do later, so no cycle is left out. The top, model
and testbench are the ECO 1 copies, unchanged.

The check runs the ten testbench runs of the bench targets at 1.25 ns, one
at a time. A run passes when the simulator exits 0, the testbench ends with
``BENCH PASS`` for the test it was given, all eight banks report and no
output differs. A run that outlasts 600 s is stopped and fails. Over all
runs, each kind of directory update (fill, share, drop, disable, clear)
must be seen at least once. The updates are counted in the update stage of
the ECO 1 bank. In the derivative's checks, where ``BUILD`` is
``build/wide``, both trees are still taken from ``build/eco1/src`` and
``build/wide/src``.

The runs of ``make check-lockstep`` from the top folder are listed below.
The cycles are those of one bank, and every run compares all eight banks.

==============  =======  ==========  ===============================  ======
Run             Cycles   Mismatches  Updates (fill, share, drop,      Time
                                     disable, clear)
==============  =======  ==========  ===============================  ======
``workload``    11,599   0           4,441  2,008  344  0   0         2.0 s
``evict``       7,279    0           2,619  0      0    0   0         1.3 s
``random1``     14,699   0           3,561  2,379  410  0   0         2.1 s
``random2``     14,683   0           3,423  2,256  427  0   0         2.1 s
``conflicts``   21,365   0           2,111  207    6    0   0         1.9 s
``errors``      36,853   0           1,293  64     0    64  161       2.9 s
``csr``         14,509   0           20     0      0    0   0         1.3 s
``reset_core``  42,011   0           3,968  667    110  0   0         4.4 s
``reset_axi``   13,613   0           29     4      4    0   0         1.6 s
``credits``     25,471   0           2,137  0      0    0   0         2.1 s
==============  =======  ==========  ===============================  ======

All ten passed, with 202,082 cycles a bank compared, and the check took
22 s. Each run's own testbench verdict was ``BENCH PASS``. In
``reset_core`` the banks were held in reset for 1,208 cycles, and the
comparison went on through every reset. The same check run inside the
derivative's checks, with
``make checks-wide GRADE_CHECK_TARGETS_wide=check-lockstep``, gave the same
figures in 25 s.

The damaged input is the wide copy with
``tests/cases/lockstep_damage.sed`` applied, which makes every update of
the wide bank also write the partner way's macro with the new entry. It was
run with
``make check-lockstep LOCKSTEP_DAMAGE=tests/cases/lockstep_damage.sed`` and
failed every run in 8 s, each at the first lookup that read back such a
copy. In eight runs the ECO 1 bank filled way 1 where the wide bank, which
found way 1 taken by the copy of way 0, filled way 2. In ``random2`` and
``reset_axi`` a hit on way 0 was answered as way 1, because the copy hit as
well. The testbench failed on the same response.

::

  FAIL  run workload       329 cycles x 8 banks, 1 mismatch, 0.6 s: the simulator exited with 1; testbench verdict: BENCH FAIL: 1 errors; the test did not end
        sf_tb.dut.u_bank3 rsp_data at cycle 328 (409.375 ns): ECO 1 42000000002, wide 42000000004
  FAIL  run errors        1042 cycles x 8 banks, 2 mismatches, 0.6 s: the simulator exited with 1; testbench verdict: BENCH FAIL: 1 errors; the test did not end
        sf_tb.dut.u_bank0 rsp_data at cycle 1041 (1300.625 ns): ECO 1 cc000000002, wide cc000000004
        sf_tb.dut.u_bank1 rsp_data at cycle 1042 (1301.875 ns): ECO 1 ce000000002, wide ce000000004
  FAIL  updates                no directory shares, drops, clears in any run
  FAIL  lockstep: 10 of 10 runs (workload evict random1 random2 conflicts errors csr reset_core reset_axi credits), no shares, drops, clears

That damage also fails the testbench. The second damaged input,
``tests/cases/lockstep_idle_damage.sed``, makes the wide bank hold
``rsp_data`` instead of clearing it while ``rsp_valid`` is low, which the
testbench does not read. It was run with
``make check-lockstep LOCKSTEP_DAMAGE=tests/cases/lockstep_idle_damage.sed``
and failed all ten runs in 28 s, each run running to its end, from the
first edge after reset, where the wide bank still holds its unknown
power-up value.

::

  FAIL  run workload     11599 cycles x 8 banks, 83280 mismatches, 2.4 s
  FAIL  run errors       36853 cycles x 8 banks, 291596 mismatches, 3.5 s

The check compares ports only, so the partner word that the wide bank
leaves unwritten is seen only when later traffic reads it back. An unknown
in the same bit of both banks counts as agreement, and unknowns are left to
the four-state run. The testbench holds ``scan_en`` low, so the test path
of the memory clock gates is not exercised, and ``scan_out`` is tied low in
the RTL of both banks. Disables and clears come from the ``errors`` run
alone. Only the default ``PET_ENTRIES`` is run, and the netlists of the
wide bank are left to equivalence. The damaged input was run from the top
folder only.

15. Not checked
===============

The flat timing and the clock report have no figure on a clean top layout,
because the top's extraction failed. Their figures above rest on an
extraction with 174 layout faults. The bad-input runs of the floorplan, scan shift and area checks were made on the bank
only. The four-state run covers idle inputs, one register read and one
lookup, so an unknown that only a snoop, a writeback or an error would
raise is not seen.
