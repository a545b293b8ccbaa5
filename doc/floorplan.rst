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

All figures below come from one run from an empty build folder at commit
``716cbff``, stage by stage (``make LEVEL=sf_bank synth`` up to ``place``,
then ``abstract``, then the same stages with ``LEVEL=sf_top``), and from
``make ci-flow ci-eqcheck``, unless a table names another commit.

1. Bank outline
===============

The bank outline is set from the synthesized area at a utilization of 54%,
counting standard cells, taps and macros over the core, with a width to
height ratio of 1.5. The floorplan script does the sum below on the netlist
it reads, so the outline follows the RTL until it is frozen.

The terms of the sum for the RTL's ``PET_ENTRIES`` of 48 are listed below.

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
die of 164.16 x 110.16 um. After placement, with the scan flops, the repair
buffers and the scan enable tree, the bank holds 16,793 cells of
2,923.9 um2 and the utilization is 56.2%.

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
Request, response, snoop, registers, errors, ``clk``, ``rst_n``    251    2.0 to 50.2
Mesh response and writeback, ``dlb_low``                           570    50.2 to 158.2
Scan (``scan_en``, ``scan_in``, ``scan_out``)                      9      158.2 to 162.2
=================================================================  =====  ================

Bus bits are kept in order. The scan pins close the east end, which faces
the spine centre in every placement, so the scan feedthroughs of the top to
the east banks stay short (section 9).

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

======================================================  =====  ============================
Pins                                                    Edge   Region
======================================================  =====  ============================
``tp_*``, ``clk``                                       West   the spine, 30 um either side
``axi_*``, ``rst_n``, ``rst_axi_n``, ``slice_id``,      West   the whole edge
``scan_*``
``mesh_*``                                              North  60 um either side of the centre
``ha_*``                                                South  60 um either side of the centre
======================================================  =====  ============================

The pin placer warns that 193 ``mesh_*`` pins sit behind ``u_bank1`` at the
north edge. Those pins reach the spine straight down on M7 over the bank,
which the warning does not count. Routing has not been run, so this is
unchecked.

The bank's block views are written from its placed database, one session for
each corner with the constraints read without port drivers. They are
``build/sf_bank/views/sf_bank.lef`` and ``sf_bank_slow.lib``,
``sf_bank_typical.lib`` and ``sf_bank_fast.lib``. The LEF blocks M1 to M6
over the whole bank, leaves M7 free and allows X and Y symmetry.

7. Power grid
=============

The bank's grid ends on M6, whose straps are its supply pins. The top adds
M7 straps that land on those pins and an M8 and M9 mesh that is fed from
bumps on M9. Each strap set below is one VDD and one VSS strap.

The strap sets are listed below.

=======  =====  =========  =========  ==========  ======================================
Level    Layer  Width      Spacing    Set pitch   Use
=======  =====  =========  =========  ==========  ======================================
Both     M1     0.018 um   --         0.54 um     rails on the row edges
Both     M2     0.018 um   --         0.54 um     rails over the M1 rails
Both     M5     0.12 um    0.072 um   5.4 um      straps, over the macros too
Both     M6     0.288 um   0.096 um   5.4 um      straps, the bank's supply pins
Top      M7     0.544 um   0.256 um   10.8 um     straps over the banks and the spine
Top      M8     1.6 um     1.0 um     20 um       mesh
Top      M9     1.6 um     1.0 um     20 um       mesh under the bumps
=======  =====  =========  =========  ==========  ======================================

The memories have their supply stripes on M4 and are joined to the M5 straps
that cross them. The vias from M6 to M7 use a cut pitch of 0.078 um and those
from M8 to M9 a cut pitch of 0.114 um, because the default via arrays there
break the kit's spacing rules. The M8 and M9 spacing is 1 um, which the
kit's rules ask for straps as long as the die.

The static IR drop of 3% a rail is split between the levels, because their
drops add. The bank may drop 1.0%, measured from its M6 pins, and the top
2.0%, measured from the bumps. The bumps of each rail are 40 um apart in both
directions, on every second M9 strap set, with the VDD and VSS bumps offset
by half a pitch. IR drop has not been analysed yet.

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
ports. Before this order, with strips and the bank's scan pins at its west
end, the scan feedthroughs of the top missed the func-mode port budget by
up to 76 ps.

The chains are listed below.

=======  =============================  ========  =====
Level    Chain                          Clock     Flops
=======  =============================  ========  =====
Bank     ``scan_in[0]`` to ``[3]``      clk       1,067 or 1,068 each
Top      ``scan_in[32]`` to ``[34]``    clk       2,088 or 2,089 each
Top      ``scan_in[35]``                axi_clk   111
=======  =============================  ========  =====

The repair step builds a buffer tree on ``scan_en``. The port drives three
loads in the bank and five in the top, and the tree reaches every scan flop
and clock gate. Each chain's order is written to
``reports/scan_chains.txt``.

10. Placed results
==================

Placement is timed at the slow corner with the func-mode constraints, which
hold 5% derates and 40 ps of setup uncertainty, on placement parasitics and
ideal clocks. Hold is not repaired before the clock tree, so its figure is
for reference only.

The results of the run are listed below.

=============================  ======================  ======================
Figure                         sf_bank                 sf_top
=============================  ======================  ======================
Cells after synthesis          15,079 and 9 macros     17,479 and 8 banks
Registers                      4,270                   6,376
Cells after placement          16,793                  28,402
Cell area after placement      2,923.9 um2             4,430.6 um2
Core                           162.00 x 108.00 um      699.84 x 270.54 um
Utilization                    56.2%                   78.9% (banks counted)
Setup WNS / TNS                +80.3 ps / 0 ps         +30.1 ps / 0 ps
Hold WNS (before the tree)     -12.1 ps                -8.8 ps
Run time, synthesis to place   11 s                    22 s
=============================  ======================  ======================

The worst paths of each level are listed below, with the number of cells
between start and end.

=======  =========  =====  ================================================
Level    Slack      Cells  Path
=======  =========  =====  ================================================
Bank     +80.3 ps   1      ``u_lookup.rsp_data[11]`` to port ``rsp_data[11]``
Bank     +105.6 ps  19     ``u_lookup.s3_way[0]`` to ``u_lookup.s4_word[125]``
Top      +30.1 ps   10     ``u_bank3/scan_out[3]`` to port ``scan_out[15]``
Top      +59.4 ps   26     ``u_front.in_data[35]`` to ``u_front.queue_count[4][2]``
=======  =========  =====  ================================================

At the top, 10,895 of the 28,402 cells are buffers from the repair of the
spine buses, and the count moved by several thousand between runs that
differed only by a 24 nm shift of the east banks. The specification's limit
for the top is 30,000 cells, so the clock tree and hold repair must be
watched against it.

The CI variant takes the bank through global placement in 5 s, checks for
unconstrained endpoints, constraints that match nothing, illegal macros and
unconnected supplies, and passed all four. The equivalence check then proved
the globally placed netlist, with its scan chains, equal to the RTL with
``scan_en`` held at 0 in 4 s.

11. Clock trees and routing
===========================

The layout stages after placement are the clock tree, global route,
detailed route, an ECO on extracted parasitics, and fill with the GDS
merge. Timing in these stages is at the slow and the fast corner in one
session, and the constraints are read again once the tree is built.

The bank's tree is built on its registers and clock gates alone. The 14
clock pins of the nine memories are taken off the clock net first, and each
gets a buffer of its own beside the pin, driven from a tree net with a load
near the pin whose timed arrival brings the pin nearest 150 ps. The tree
may use clock gates of sizes x2 to x4, which let a gate drive its
registers without a buffer behind it. That took the mean insertion from
213 ps to 196 ps and the tree from 583 buffers to 128.

The top's tree keeps the banks on the clock net. The tree builder balances
each bank's clock pin against the top's registers by the latency inside
the bank's view, so the bank registers and the top's registers end at the
same mean. The trunk from the west clock port to the east banks takes
about 300 ps, which puts the common mean near 525 ps instead of the 450 ps
of the clock plan (the clocking document, section 3.1). The port budgets
count from each level's own mean and do not move with it.

The clock arrivals at the slow corner, midway between the early and the
late edge, are listed below for the last routed run of each level.

==================================  =========  =========  =========
Sinks                               Least      Mean       Most
==================================  =========  =========  =========
Bank registers (4,337)              193.8 ps   204.9 ps   221.8 ps
Bank memory clock pins              137.9 ps   146.3 ps   163.0 ps
Top registers (6,976)               485.9 ps   527.3 ps   557.9 ps
Bank clock pins in the top (8)      301.5 ps   304.2 ps   307.1 ps
Bank registers in the top, flat     495.3 ps              528.9 ps
==================================  =========  =========  =========

The flat figures add the bank's own arrivals to the earliest and latest
bank pin. Over both levels the registers then span 72 ps, and no register
is clocked later than 558 ps. The memories are clocked 59 ps before the
bank's registers on average, against the 40 ps of the plan, because the
register tree came out at 205 ps against the 190 ps that the memories'
150 ps target assumes.

Every port gets a buffer after the tree. A port buffer whose logic lies
over 20 um from its pin, which at the top is every pin over a bank, is put
at that logic. The top's channels between bank columns are kept free of
logic from the tree onwards. After placement they held 3,748 cells, most
of them the logic of the mesh and home agent pins, and their wires to the
pins then crowded the 2.16 um strip above the banks.

The routing results are listed below.

=========================  ================  ================
Figure                     sf_bank           sf_top
=========================  ================  ================
Routing layers             M2 to M6          M2 to M7
Router violations          0                 0
Setup WNS, extracted       +2.9 ps           +15.2 ps
Hold WNS, extracted        +5.2 ps           +10.4 ps
Cells without fill         19,502            33,530
Hold cell share of area    3.0%              5.8%
SLVT share of cells        3.6%              3.5%
=========================  ================  ================

The top's detailed route ended at -14.5 ps of setup and -30.2 ps of hold,
and its ECO closed both by sizing and hold buffers in three rounds, with
a 15 ps setup margin for the scan feedthroughs to the east banks. The runs and their sign-off results are recorded in the run
records.
