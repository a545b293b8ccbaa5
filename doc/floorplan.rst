.. ==========================================================================
.. floorplan.rst : outlines, macros, pins, power grid and taps
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: floorplan and grid
==============================================

The snoop filter is laid out in two levels. The bank partition ``sf_bank``
is a hard block with nine memories, hardened once and placed eight times in
the top ``sf_top``. The top holds two rows of four banks around a horizontal
spine that carries the shared buses, with the front end at the west end of
the spine. Both levels use the ASAP7 PDK with 7.5-track rows (0.27 um high,
sites 0.054 um wide). The bank routes on M1 to M6, and the top routes on M1
to M7 and carries power on M8 and M9.

The outline, macro and pin figures of sections 1 to 5, 8 and 9 come from one
run from an empty build folder at commit ``716cbff``, stage by stage
(``make LEVEL=sf_bank synth`` up to ``place``, then ``abstract``, then the
same stages with ``LEVEL=sf_top``), and from ``make ci-flow ci-eqcheck``.
Every later layout keeps these outlines, and sections 6, 7, 10 and 11 give
the figures of the named layout runs (the run records).

1. Bank outline
===============

The bank outline is derived from the synthesized area at a utilization of
54%, counting standard cells, taps and macros over the core, with a width
to height ratio of 1.5. It is held at the core that the sum below gave at
the RTL freeze (``CORE_WIDTH`` and ``CORE_HEIGHT`` in the bank's flow
settings), which the die-area goal of 18,084 um2 holds. The floorplan
script does the sum on the netlist it reads and prints it.

The terms of the sum at the freeze, for ``PET_ENTRIES`` of 48, are listed below.

==================================================  ==================
Term                                                Value
==================================================  ==================
Standard cells after synthesis (15,079)             2,479.4 um2
Directory, 4 x fakeram_256x128 (16.72 x 84 um)      5,617.9 um2
Dirty-line buffer and PET, 5 x fakeregfile_64x64    1,170.4 um2
Taps, one per 25 um of row plus two end caps        98.2 um2
Total                                               9,365.9 um2
Core at 54%                                         17,344 um2
Width and height at 1.5:1                           161.30 x 107.53 um
==================================================  ==================

The width is rounded up to a multiple of 1.08 um (20 sites) and the height
to a multiple of two rows, which gives a core of 162.00 x 108.00 um
(17,496 um2, 53.5%). A margin of 1.08 um (four rows) on every side gives a
die of 164.16 x 110.16 um. The netlist of the current RTL (15,984 cells,
2,603.4 um2 of standard cells) would give 163.08 x 108.54 um by the same
sum. After placement, with the scan flops, the repair buffers, the spare
cells and the scan enable tree, the bank holds 18,135 cells of 3,104.5 um2
and the utilization is 57.2% (run B20).

The cell count is well below the planned 24,000 (the specification, section
5.4). Synthesis of the same RTL at other sizes gave 10,856 cells at 16 entries, 13,074 at 32 and 14,171
at 40, so 48, the largest legal value, comes nearest.

2. Bank macros
==============

North is the far edge and south the pin edge in R0. The macros are placed by
query on their master and instance names, and each gets a keep-out halo of
1 um on every side.

The placement and the reason for each group are listed below.

=========================  ======================  ====================================================
Macros                     Place (lower left, R0)  Reason
=========================  ======================  ====================================================
Directory pair A           1.08, 25.06 (MY) and    Along the far edge. The left macro of each pair is
(``g_dir[0]``, ``[1]``)    29.80, 25.06 (R0)       mirrored, so both pin edges face a 12 um channel in
                                                   which the pair's compare logic is placed.
Directory pair B           60.52, 25.06 (MY) and   The same, 14 um east of pair A. The 24.0 um band
(``g_dir[2]``, ``[3]``)    89.24, 25.06 (R0)       below the directory holds the lookup pipeline and
                                                   the request and response registers.
Dirty-line buffer          113.68 to 163.08,       Two facing pairs with 6.48 um pin channels, 3 um
(``g_store[0]`` to         9.07 (MY, R0, MY, R0)   apart (49.4 x 28 um), at the east end next to the
``[3]``)                                           data pins. An 8 um band under them holds the
                                                   mesh-response and writeback registers.
Pending-eviction table     109.96, 41.04 (R0)      Between the directory and the pins, above the
(``u_pet``)                                        dirty-line buffer. Its pins face west, towards the
                                                   directory and the lookup logic that allocates
                                                   entries.
=========================  ======================  ====================================================

The register files have all their pins on one vertical edge on M4 and block
M1 to M4. Placed side by side without the channels, three of every four pin
edges would face the next macro's blockage.

3. Bank pins
============

All 830 pins of the interface specification, section 8, are on the south
edge, which faces the spine in every placement. They are on M5 alone, at
least 0.096 um (two tracks) apart. The mirrored banks of the top (MY and
R180) cannot have both M3 and M5 pins on the top's tracks, because the two layers' track offsets differ in their
remainder after doubling, and every layer from M2 up takes right-way wires
on its tracks only. With M5 alone, the top places each mirrored bank 24 nm
off its unmirrored grid and every pin lands on a track.

The pin groups are listed below, from west to east in R0.

=================================================================  =====  ================
Group                                                              Pins   Edge (um)
=================================================================  =====  ================
Request, response, snoop, registers, errors, ``rst_n``             250    2.0 to 50.2
``clk``                                                            1      82.08
Mesh response and writeback, ``dlb_low``                           570    50.2 to 158.2
Scan (``scan_en``, ``scan_in``, ``scan_out``)                      9      158.2 to 162.2
=================================================================  =====  ================

Bus bits are kept in order. The clock pin is at the middle of the edge, so
it stays at the same point of the column in every orientation and the
bank's tree reaches both ends equally. The scan pins close the east end.

4. Top outline
==============

The spine height is set by the buses that run along it. Each bus runs once
along the spine and is tapped or merged at the stations, so the worst cross
section carries about one copy of each.

The counted buses are listed below.

=====================================================================  =====
Bus                                                                    Wires
=====================================================================  =====
Request (``req``, one ``req_valid`` a bank)                            60
Response (``rsp_data``, ``rsp_valid``, one ``init_done`` a bank)       57
Register access out (one ``csr_valid`` a bank, write, address, data)   45
Register access back (``csr_ready``, ``csr_rdata``)                    33
Snoop (``snp``, ``snp_valid``, credits)                                74
Mesh response (``mrsp``, one ``mrsp_valid`` a bank, ``mrsp_data``)     277
Writeback (``wb_hdr``, ``wb_data``, ``wb_valid``)                      296
Writeback control (``wb_req``, ``wb_grant``, ``wb_done``, a bank)      24
Status (``dlb_low``, ``err_fatal``, ``err_proto``, a bank)             24
Scan (32 in, 32 out, ``scan_en``) and resets                           67
Total                                                                  957
=====================================================================  =====

The spine routes them on M4 (0.048 um pitch, 20.8 tracks a micron) and M6
(0.064 um pitch, 15.6 tracks a micron, of which the M6 straps take 14%). At
60% of those tracks the spine carries 20.5 wires a micron, so 957 wires need
46.6 um. With the two 1 um bank halos this is 48.6 um, and the spine is set
to 50.22 um (186 rows), which leaves 1.6 um for pin access at the stations.

The die width is the west column, four banks and three channels. The west
column is 10.8 um wide, the same as a channel. It carries the west pins that
lie beside the bank rows to the spine, while the front end itself is placed
in the west end of the spine. A wider column only made the die longer, at
the cost that the runs below show. They were made at commit ``295ab33``,
with ``FRONT_END_WIDTH`` given on the make command line.

========================  ==============  ============================  =====================
West column               Die width       Worst functional setup slack  Worst setup slack
========================  ==============  ============================  =====================
38.88 um                  723.60 um       -55.2 ps                      -179.8 ps (scan)
21.60 um                  706.32 um       -2.0 ps                       -167.4 ps (scan)
10.80 um                  695.52 um       +40.8 ps                      -76.2 ps (scan)
========================  ==============  ============================  =====================

The outline terms are listed below.

=======================================  ===================================
Term                                     Value
=======================================  ===================================
Bank outline (from its LEF)              164.16 x 110.16 um
Core width                               10.8 + 4 x 164.16 + 3 x 10.8 = 699.84 um
Core height                              2 x 110.16 + 50.22 = 270.54 um
Margin                                   2.16 um on every side
Die                                      704.16 x 274.86 um
=======================================  ===================================

The die is smaller than the first estimate of about 740 x 280 um, because
the bank came out at 164 um wide instead of 166 um and the west column is
narrower.

5. Bank placement in the top
============================

The upper row holds ``u_bank0`` to ``u_bank3`` and the lower row ``u_bank4``
to ``u_bank7``, from west to east, so that spine station ``s`` serves banks
``s`` and ``s+4``. Every bank's pin edge faces the spine. The lower row is
mirrored about the spine and the east half about the vertical centre line,
so the data end of every bank faces the spine centre.

The orientations are listed below.

========  ============  ========  ============
Bank      Orientation   Bank      Orientation
========  ============  ========  ============
u_bank0   R0            u_bank4   MX
u_bank1   R0            u_bank5   MX
u_bank2   MY            u_bank6   R180
u_bank3   MY            u_bank7   R180
========  ============  ========  ============

The channels between banks are 10.8 um, except the centre one, which is
10.776 um because the mirrored columns sit 24 nm west of the unmirrored
grid (section 3). Each bank has a 1 um keep-out halo.

6. Top pins
===========

The pins are on the edge of the neighbour that they serve. The west pins are
on M4 and M6. The north and south pins are on M7, the only routing layer of
the top that passes over the banks.

The pin regions are listed below.

======================================================  =====  ==============================================
Pins                                                    Edge   Region
======================================================  =====  ==============================================
``tp_*``                                                West   the spine, 30 um either side
``axi_*``, ``axi_clk``, ``rst_n``, ``rst_axi_n``,       West   the whole edge
``slice_id``, ``scan_en``, chains 32 to 35
``clk``                                                 North  over the channel between u_bank1 and u_bank2,
                                                               at the spine centre (x = 357.4 um)
``mesh_*``                                              North  60 um either side of the centre
``ha_*``                                                South  60 um either side of the centre
chains 4b to 4b+3 of bank b                             North  20 um either side of the bank's middle
                                                        or     (north for u_bank0 to u_bank3, south for
                                                        South  u_bank4 to u_bank7)
======================================================  =====  ==============================================

The clock pin sits at the spine centre so that its trunk runs down the
channel to the middle of the spine and reaches both ends of the die
equally. Each bank's scan pins lie on the edge beside that bank, so that no
scan feedthrough crosses the die. From the west edge the feedthroughs to
the east banks run 700 um, and on T12 they missed the func-mode budgets by
7.5 ps (the record of the top, section 8).

The pin placer warns that about 178 ``mesh_*`` pins sit behind ``u_bank1``
at the north edge. Those pins reach the spine straight down on M7 over the
bank, which the warning does not count, and the routed top has no router
violation.

The bank's block views are written from its placed database, one session for
each corner with the constraints read without port drivers. They are
``build/sf_bank/views/sf_bank.lef`` and ``sf_bank_slow.lib``,
``sf_bank_typical.lib`` and ``sf_bank_fast.lib``. The LEF blocks M1 to M6
over the whole bank, leaves M7 free and allows X and Y symmetry.

7. Power grid
=============

7.1 Straps
----------

The bank's grid ends on M6, whose straps are its supply pins. The top adds
M7 straps that land on those pins and an M8 and M9 mesh that is fed from
bumps on M9. Each strap set below is one VDD and one VSS strap.

The strap sets are listed below.

=======  =====  =========  =========  ==========  ==============================================
Level    Layer  Width      Spacing    Set pitch   Use
=======  =====  =========  =========  ==========  ==============================================
Both     M1     0.018 um   --         0.54 um     rails on the row edges
Both     M2     0.018 um   --         0.54 um     rails over the M1 rails
Both     M5     0.12 um    0.072 um   5.4 um      straps
Bank     M5     0.12 um    0.072 um   1.08 um     straps over each memory, a set on its centre line
Both     M6     0.288 um   0.096 um   5.4 um      straps, the bank's supply pins
Top      M7     0.544 um   0.256 um   10.8 um     straps over the spine
Top      M7     0.544 um   0.256 um   2.7 um      straps over each bank, a set on its centre line
Top      M8     1.9 um     1.1 um     6.0 um      mesh
Top      M9     1.9 um     1.1 um     6.0 um      mesh under the bumps, the top's supply pins
=======  =====  =========  =========  ==========  ==============================================

The memories have their supply stripes on M4, 0.096 um wide across each
memory, and are joined to the M5 straps that cross them. The vias from M6
to M7 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of
0.114 um, because the default via arrays there break the kit's spacing
rules. M8 and M9 may be at most 2.0 um wide, and straps of 1 um or more need
1 um of spacing, so 1.9 um straps on a 6 um set pitch are the densest mesh
that the rules allow. M7 may be at most 0.544 um wide.

The static IR drop of 3% a rail is split between the levels, because their
drops add. The bank may drop 1.0%, measured from its M6 pins, and the top
2.0%, measured from the bumps. The bumps of each rail are 40 um apart in both
directions, with the VDD and VSS bumps offset by half a pitch. Each bump
lands on a 16 um square pad, which joins every M9 strap of its rail under it
(two or three straps). The sign-off configuration feeds each such strap at
points one strap width apart along the pad; ``flow/bumps.py`` writes them
from the power grid stage.

7.2 Derivation
--------------

The grid is sized on the power of the ungated layouts B7 and T14, with
every memory clock pin clocked in every cycle, and is not thinned for the
lower current of the gated memory clocks. With them the bank draws
16.8 mW and the block 147.4 mW (B14 and T23), and the sign-off drop is
0.39% (VDD) and 0.34% (VSS) in the bank and 0.54% and 0.44% at the top,
against 0.46%, 0.77%, 1.02% and 1.07% on B7 and T14. The derivation below
keeps the figures of B7 and T14.

Sign-off's power run gave 45.9 mW a bank and 380 mW in all at 0.7 V, so
each rail carried 543 mA, of which 65.6 mA entered each bank. Over a bank
that is 3.6 uA per square micron. Sign-off reads 0.38 ohm a square on M6 and
0.401 ohm a square on M7 to M9, and 6.3 to 8.2 ohm a cut on V6 to V8.

The solver that sign-off uses feeds a hardened block's current at the middle
of each of its pin shapes, and a memory's current at the middle of each of
its supply stripes. The bank's 65.6 mA thus enters its 20 VDD pins at the
bank's vertical centre line, 3.3 mA a pin, and runs along 0.288 um of M6
(1.3 ohm/um) to the nearest M7 strap of the rail. With the 10.8 um set
pitch of the floorplan the nearest straps lay 4.0 and 6.8 um away, which
gives 3.3 mA x 3.3 ohm, or about 11 mV. A strap set on the centre line brings
that distance under 0.5 um, and the 2.7 um pitch keeps every other point of
the pins within 1.35 um of a strap. Inside the bank the same holds for the
memories' M4 stripes (5.1 ohm/um), which is why each memory gets M5 straps
on its centre line.

A bump serves 40 x 40 um, 5.8 mA over a bank. With 1.6 um straps on a 20 um
pitch each rail had 8% of M8 and of M9, and a bump fed its M9 strap at one
1.6 um square, so its whole current left that square along one strap, at
0.25 ohm/um. The 1.9 um straps on 6 um give each rail 32% of both layers,
four times the metal, and the pad spreads a bump's current over two or
three straps along 16 um.

The expected drops by part, and those that the solver gave, are listed
below. The solver's figures are the drop that disappears when the part is
made ideal, taken in turn from the bumps down (``make ir-split``), on VDD.
The estimates for M8 and M9 treat each strap alone and leave out the
crowding of the current towards the pads, so they are low. The estimate for
the pins takes a pin's current at the centre line, 0.4 um from one strap of
its rail and 2.3 um from the next. The worst point moves as parts are made
ideal, so a part whose drop is not at the worst point shows less in the
solver's column than it carries.

====================================  =============  ==================  ==================
Part                                  Estimate, new  Solver, floorplan   Solver, new grid
====================================  =============  ==================  ==================
Bump to M9 (one point against a pad)  0              9.0 mV              --
M9 mesh                               0.7 mV         3.8 mV              1.2 mV
M8 to M9 vias                         0.1 mV         0.3 mV              0.6 mV
M8 mesh                               0.3 mV         8.4 mV              2.6 mV
M7 to M8 vias                         0.1 mV         0.5 mV              0.2 mV
M7 straps                             0.2 mV         4.2 mV              0.1 mV
M7 to bank pin vias                   0.1 mV         0.4 mV              0.04 mV
Bank pins on M6, from the middle      1.5 mV         9.0 mV              0.4 mV
M5 and below, the top's own cells     --             2.5 mV              2.1 mV
Total                                                38.1 mV (5.44%)     7.2 mV (1.03%)
====================================  =============  ==================  ==================

The floorplan column is the routed top of the first full pass (T12), with
one point a bump. The new grid column is a placed trial of the new grid
with the pads. The routed figures are in the run records.

8. Taps
=======

Every row gets ``TAPCELL_ASAP7_75t_R`` every 25 um and an end cap of the
same cell at each end and beside each macro halo, so every cell lies within
30 um of a tap. Rows shorter than 14 um, in the directory and dirty-line
buffer channels and beside the banks in the top, are the ones that the tap
inserter can leave without a tap. The floorplan script therefore adds one at
the centre of any such row that has none. In this run the end caps covered
every short row (1,449 of the bank's 1,796 rows are under 14 um), and the
script added none. The early sign-off run judged the tap rule on every cell
and passed at both levels.

9. Scan
=======

Every flop is rebuilt as its scan twin (``DFFHQNx<n>`` to ``SDFHx<n>``, same
drive and Vt) after the floorplan, and every clock gate's test enable is tied
to ``scan_en``. The SDFH cells have only QN, so every stage of a chain
inverts. The chains are stitched after the first global placement. The flops
of a clock domain are cut into sectors of equal count around the centre of
that domain's scan ports, and each chain runs out along one half of its
sector and back along the other, so that both of its ends lie next to its
ports. An order in strips, with the bank's scan pins at its west end, made
the scan feedthroughs of the top miss the func-mode port budget by up to
76 ps. The top's ports of each bank's chains lie on the die edge
beside that bank (section 6).

The chains of runs B7 and T14 are listed below.

=======  =============================  ========  =====================
Level    Chain                          Clock     Flops
=======  =============================  ========  =====================
Bank     ``scan_in[0]`` to ``[3]``      clk       1,084 or 1,085 each
Top      ``scan_in[32]`` to ``[34]``    clk       2,288 or 2,289 each
Top      ``scan_in[35]``                axi_clk   111
=======  =============================  ========  =====================

The repair step builds a buffer tree on ``scan_en``. The port drives three
loads in the bank and five in the top, and the tree reaches every scan flop
and clock gate. The top's flow holds ``scan_en`` at 0 in its timing
(``SCAN_ENABLE_FREE = 0``), and an electrical repair takes a held net for a
constant, so every repair of limits in the flow lifts the hold while it
runs (``repair_design_scan_enable_too`` in ``flow/corners.tcl``). Without
that, the tree stays as placement built it, and on T31 the clock tree stage
left one buffer with 38 scan-enable loads, which sign-off read at 0.370 ns
slew at SS against the limit of 0.32 ns. Each chain's order is written to
``reports/scan_chains.txt``.

10. Placed results
==================

Placement is timed at the slow corner with the func-mode constraints, which
hold 5% derates and 40 ps of setup uncertainty, on placement parasitics and
ideal clocks. Hold is not repaired before the clock tree, so its figure is
for reference only. The figures are those of the closure runs B7 and T14
(the run records).

The results are listed below.

=============================  ======================  ======================
Figure                         sf_bank                 sf_top
=============================  ======================  ======================
Cells after synthesis          15,462 and 9 macros     20,014 and 8 banks
Registers                      4,337                   6,976
Cells after placement          17,251                  30,180
Cell area after placement      2,964.1 um2             4,735.3 um2
Core                           162.00 x 108.00 um      699.84 x 270.54 um
Utilization                    56.4%                   79.1% (banks counted)
Setup WNS / TNS                +80.6 ps / 0 ps         +98.1 ps / 0 ps
Hold WNS (before the tree)     -11.6 ps                -8.5 ps
=============================  ======================  ======================

The worst paths of each level are listed below, with the number of cells
between start and end.

=======  =========  =====  ================================================================
Level    Slack      Cells  Path
=======  =========  =====  ================================================================
Bank     +80.6 ps   1      ``u_lookup.rsp_data[34]`` to port ``rsp_data[34]``
Bank     +86.0 ps   20     ``u_lookup.s3_way[2]`` to ``u_lookup.s4_word[123]``
Top      +98.1 ps   23     ``u_front.queue_head[3][0]`` to ``u_front.issue_queued[21]``
=======  =========  =====  ================================================================

The top's writeback buffer (``u_wb_gather``, about 2,460 cells, most of
them the flops of its eight beats of 302 bits) sits in the spine centre,
where the mesh and home-agent pins cross the spine. Global placement keeps
12 free sites on each side of its cells (``PLACE_PADDING_INSTANCES``), so
that the centre's 20 x 20 um bins hold 0.42 to 0.56 of their area in
place of 0.65. Packed, the centre left 10,132 gcell edges over capacity at
global route on the 1 GHz top and its route did not close (G-T11). The
wide top, whose spine is 121 um longer, places at a density of 0.50
without the padding. The runs are in the record of the layout repair.

The CI variant takes the bank through global placement in 5 s, checks for
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, and passed all four. The equivalence check then proved
the globally placed netlist, with its scan chains, equal to the RTL with
``scan_en`` held at 0 in 4 s.

11. Clock trees and routing
===========================

The layout stages after placement are the clock tree, global route,
decap and detailed route, an ECO on extracted parasitics, and fill with the
GDS merge. Timing in these stages is at the slow and the fast corner in one
session, and the constraints are read again once the tree is built.

The bank's tree is built on its registers and clock gates alone. The 14
clock pins of the nine memories are taken off the clock net first, each
with the clock gate of its own that drives it, and each gate is placed at
its memory's pin and tapped from a tree net whose timed arrival brings the
pin nearest its aim, 30 ps before the mean arrival at the bank's registers
(the clocking and constraints document, section 3.3). The tree may use
clock gates of sizes x2 to x4, which let a gate drive its registers without
a buffer behind it.

The top's tree keeps the banks on the clock net. The tree builder balances
each bank's clock pin against the top's registers by the latency inside
the bank's view, so the bank registers and the top's registers end at the
same mean. Its root buffer is fixed beside the clock pin at the spine
centre, delay cells between pin and root pad the mean to 450 ps, and the
ECO stage trims it on the port registers (the clocking document, section
3.2).

The clock arrivals at the slow corner, midway between the early and the
late edge, are listed below for runs B7 and T14, whose memory clock pins
were tapped with a buffer each at 140 ps after the bank's pin.

==================================  =========  =========  =========
Sinks                               Least      Mean       Most
==================================  =========  =========  =========
Bank registers (4,337)              155.4 ps   168.4 ps   189.2 ps
Bank memory clock pins              140.3 ps   147.4 ps   152.6 ps
Top registers (6,976)               438.7 ps   450.0 ps   463.1 ps
Bank clock pins in the top (8)      258.1 ps   263.7 ps   266.8 ps
==================================  =========  =========  =========

Over both levels the flops span 60.1 ps and, with the memory clock pins,
75.2 ps, and no sink is clocked later than 496.0 ps (the project's clock
report). The top's least figure is an ``axi_clk`` register.

Every port gets a buffer after the tree. A port buffer whose logic lies
over 20 um from its pin, which at the top is every pin over a bank, is put
at that logic. The top's channels between bank columns are kept free of
logic from the tree onwards. After placement they held 3,748 cells, most
of them the logic of the mesh and home agent pins, and their wires to the
pins then crowded the 2.16 um strip above the banks.

Decap goes in ahead of detailed routing, because the kit's decap cells
carry M1 beyond their rails. The rows within 1 um of a clock driver and
within 2.16 um of a macro halo are filled first, and every other gap gets
decap in its middle with 0.54 um left free at each end for the ECO's hold
buffers. The bank takes 20,501 decap cells (5,021.4 um2) and the top
112,826 (32,798.2 um2).

The routing results are listed below.

=========================  ================  ================
Figure                     sf_bank (B7)      sf_top (T14)
=========================  ================  ================
Routing layers             M2 to M6          M2 to M7
Router violations          0                 0
Setup WNS, extracted       +6.9 ps           +40.1 ps
Hold WNS, extracted        +12.9 ps          +12.7 ps
Cells without fill, decap  19,965            32,389
Hold cell share of area    4.23%             3.63%
SLVT share of cells        5.0%              5.3%
=========================  ================  ================

On T14 the top's ECO repaired hold in one round (-39.7 ps before it, read
with the port hold margin, 0.9 ps after). The runs and their sign-off results
are recorded in the run records.

12. Spare cells
===============

Both levels carry clusters of spare cells for metal-only ECOs (the
specification, section on spare cells, gives their contents and goals).
The clusters are placed on a grid after global placement, before the
legalizer and the clock tree, and are fixed from then on. A grid point
gets a cluster wherever free rows lie within half a pitch of it, so no
cluster lands on a macro or its halo.

The grid of each level is listed below. The origin is the centre of the
core plus the offset.

=======  ===========  ==============  ================================================
Level    Pitch        Offset (x, y)   Where the clusters land
=======  ===========  ==============  ================================================
bank     40 x 36 um   0, 0 um         the directory channels and the logic area
                                      between the macros and the pin edge
top      50 x 27 um   25, 13.5 um     two lines along the spine, 13.5 um either side
                                      of its middle, and small clusters in the
                                      channels between banks and at the west edge
=======  ===========  ==============  ================================================

The top's channels and its west column hold little logic at placement, but
the repair puts the buffers of the long nets there, so they get small
clusters without a flop. A cluster fills row segments of at most 9 um in
the rows nearest its grid point, with two sites left free between cells
for the legalizer's padding.

13. The wide derivative
=======================

13.1 Bank outline
-----------------

The derivative's region is at most 240 um tall, and two banks, the
50.22 um spine and the top's two margins of 2.16 um must fit it. A bank
die is therefore at most (240 - 50.22 - 4.32) / 2 = 92.73 um tall, and with
its own margins of 1.08 um the core at most 90.57 um, which is 335 rows.
The core is set to 334 rows (``CORE_ROWS``, 90.18 um), an even count as in
the base bank, and the width comes from the same sum at 54% in the
floorplan script (``flow/sf_bank_wide_floorplan.tcl``). The width is held
at the result of the sum on the derivative's netlist without the writeback
mend (``CORE_WIDTH`` in the
derivative's bank settings), since the top's outline counts on it. The
terms of that sum are listed below.

==================================================  ==================
Term                                                Value
==================================================  ==================
Standard cells after synthesis                      2,449.4 um2
Directory, 8 x fakeram_256x64 (16.72 x 42 um)       5,617.9 um2
Dirty-line buffer and PET, 5 x fakeregfile_64x64    1,170.4 um2
Taps (3,228)                                        94.1 um2
Total                                               9,331.8 um2
Core at 54%                                         17,281 um2
Width at 90.18 um                                   191.63 um
==================================================  ==================

The width is rounded up to 192.24 um (178 steps of 20 sites), which gives a
core of 17,336 um2 at 53.8% and a die of 194.40 x 92.34 um
(17,951 um2, 2.11:1), within the 18,200 um2 goal. The die is 2.2 um
narrower than the estimate of about 196.6 um, because the sum counts the
taps at the narrower width. The netlist with the writeback mend would give
193.32 um by the same sum (run W-B4).

13.2 Bank macros
----------------

The macros are placed by query on their master and instance names, as in
the base bank, with a halo of 1 um. Their places are listed below.

=========================  ======================  ====================================================
Macros                     Place (lower left)      Reason
=========================  ======================  ====================================================
Directory pairs A to D     1.08, 49.25 (MY, R0)    Along the far edge, four facing pairs, each pair's
(``g_dir[0]`` to ``[7]``)  to 175.12, 49.25        pin edges facing a 12 um channel that holds its
                                                   parity and compare logic. Pairs are 3 um apart,
                                                   and the directory spans 190.8 um.
Dirty-line buffer          143.92 to 184.96,       As in the base bank, two facing pairs at the east
(``g_store[0]`` to         9.07 (MY, R0, MY, R0)   end next to the data pins, over an 8 um band.
``[3]``)
Pending-eviction table     131.56, 9.07 (R0)       West of the buffer in the same band, 4 um from it.
(``u_pet``)                                        The 48.2 um band under the directory is too low for
                                                   the table above the buffer, as in the base. Its
                                                   pins face west, towards the lookup logic.
=========================  ======================  ====================================================

The band between the directory and the pins holds the lookup pipeline and
the request and response registers at its west end, and the buffer, the
table and the mesh-response and writeback registers at its east end. The
957 pins stay on M5 along the south edge, 194.4 um long, with the
groups, order and clock pin place of section 3.

13.3 Top outline
----------------

The top's floorplan script reads the bank's outline from its view, so the
derivative's top follows from the bank with the spine, channels, west
column, margins, orientations and pin regions of the base. The terms are
listed below.

=======================================  ===================================
Term                                     Value
=======================================  ===================================
Bank outline (from its LEF)              194.40 x 92.34 um
Core width                               10.8 + 4 x 194.40 + 3 x 10.8 = 820.80 um
Core height                              2 x 92.34 + 50.22 = 234.90 um
Margin                                   2.16 um on every side
Die                                      825.12 x 239.22 um (197,385 um2)
=======================================  ===================================

The die is 0.78 um under the region's height and within the 200,000 um2
goal. ``make check-floorplan`` on the derivative holds the top to
``DIE_HEIGHT_MAX`` (240 um) and the bank to its eight directory macros in
four facing pairs (``DIR_MACRO``, ``DIR_MACRO_COUNT``) with the table
beside the buffer (``PET_BESIDE_BUFFER``). The bump grid of section 7 is
written for the derivative's outline by ``flow/bumps.py`` into
``signoff/sf_top_wide.toml``.

The spare grid keeps the base's pitches (section 12), and the top's
offset in x is 2.5 um instead of 25 um, so that its columns fall in the
west column and in the three channels between the banks, which lie
205.2 um apart on the wider die. With the base's offset no column falls in
the west column, and on W-T1 155 of its port buffers and repeaters lay
over 30 um from a cluster.
