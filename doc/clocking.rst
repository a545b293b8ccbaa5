.. ==========================================================================
.. clocking.rst : clock plan, modes and port budgets of the snoop filter
.. ==========================================================================

=================================================
Glenelg-SF snoop filter: clocking and constraints
=================================================

The snoop filter runs almost entirely on the core clock ``clk`` at 800 MHz.
Only the AXI4-Lite slave and its registers run on ``axi_clk``, which the
chip's clock controller divides from the core clock and delivers on a port of
its own. Both trees are built so that the mean clock arrival at the
registers of each level is 450 ps after the clock port at the slow corner.
The neighbours' flops are clocked at that instant too, so the port budgets of
the interface specification (section 2) line up with the block's own
registers. The bank partition ``sf_bank`` is placed eight times (R0, MY, MX
and R180) along a central spine of about 740 um, and one set of bank
constraints serves every placement.

All figures in this document are at the slow corner (SS) unless a corner is
named. Times are in ps and capacitances in fF, the units of the ASAP7
libraries, and the constraint files use the same units.

1. Clocks
=========

The block has two clock ports. Their edges are aligned at the block's pins,
so the two clocks are related, and every path between them is timed as an
ordinary synchronous path without a false path or a clock group.

=========  =======  ============  =============  ==========================================
Clock      Port     Period, func  Period, shift  Source
=========  =======  ============  =============  ==========================================
clk        clk      1,250 ps      10,000 ps      chip clock controller, tester in shift
axi_clk    axi_clk  2,500 ps      10,000 ps      ``clk`` divided by two, rising with every
                                                 second ``clk`` edge, tester in shift
=========  =======  ============  =============  ==========================================

A path from ``clk`` to ``axi_clk`` is launched at the ``clk`` edge before an
``axi_clk`` edge, and a path from ``axi_clk`` to ``clk`` is captured at the
next ``clk`` edge, so each crossing has one ``clk`` cycle (1,250 ps). The
bank sees only ``clk``.

The same margins apply in every mode and at both levels. They are listed
below.

=====================================  ================================
Margin                                 Value
=====================================  ================================
Setup uncertainty                      40 ps
Hold uncertainty                       10 ps
Derate on cells and nets               0.95 early, 1.05 late
Derate on the SRAM macros              0.90 early, 1.10 late
Port driver (clock ports included)     BUFx4_ASAP7_75t_R
Port load                              10 fF
Minimum input and output delay         0 ps at the top, section 4.3 for the bank
=====================================  ================================

The macros ``fakeram_256x128``, ``fakeregfile_64x64`` and
``fakeregfile_32x46`` have a typical view only, which is why they carry the
wider derate at every corner. Their views give 218 ps from clock to output,
50 ps of setup and 50 ps of hold, so a macro read takes 240 ps late. Timing
that involves a macro is an estimate for that reason.

2. Modes
========

Two modes are signed off at each level. The table gives what is held in
each.

=======  =========  =========  ========  ==================================================
Mode     clk        axi_clk    scan_en   Timed
=======  =========  =========  ========  ==================================================
func     1,250 ps   2,500 ps   0         functional paths, crossings between the clocks
shift    10,000 ps  10,000 ps  1         scan chains, with every clock gate opened through
                                         its test enable
=======  =========  =========  ========  ==================================================

In shift mode the tester drives both clock ports with the same clock, in
phase. The top's chains stay within one clock domain, and a chain step that
crosses between the domains would still be timed over one shift cycle.

2.1 Constraint files
--------------------

Each level and mode has its own file, and all four read the shared file
``constraints/sf_common.tcl`` for units, margins, derates and port loading.

==================================  =======  =======
File                                Level    Mode
==================================  =======  =======
``constraints/sf_top_func.sdc``     sf_top   func
``constraints/sf_top_shift.sdc``    sf_top   shift
``constraints/sf_bank_func.sdc``    sf_bank  func
``constraints/sf_bank_shift.sdc``   sf_bank  shift
==================================  =======  =======

The files take three Tcl variables from the flow. They are listed below.

======================  =======  ==========================================================
Variable                Default  Effect when set to 1 (a value for the last)
======================  =======  ==========================================================
``clock_tree_built``    0        port budgets count from a register at the mean clock
                                 arrival, and the ideal latency below is left out
``scan_enable_free``    0        ``scan_en`` is timed as an input in func mode instead of
                                 being held low, so that shift paths get hold repair in a
                                 single-mode flow
``port_hold_margin``    unset    the minimum input delays of the top's 32 bank scan inputs
                                 become minus this value, so that the flow pads those
                                 paths for hold beyond the budget (section 5.1)
======================  =======  ==========================================================

A third variable, ``port_drivers``, defaults to 1. It is set to 0 when the
bank's timing views are written, because the view generator would otherwise
add the clock port's driver to every arc.

Before the tree is built the clocks are ideal, and each file gives them the
planned mean insertion of its level as latency: 450 ps at the top and 190 ps
in the bank (section 3). The registers and the port budgets then count from
the same instant. Without it, synthesis charges its own estimate of the
tree to the bank's output paths, which missed the clock by 106 ps on a
stand-in netlist.

After the tree the files are read again with ``clock_tree_built`` set to 1.
The port delays then name a register clock pin nearest the mean arrival as
their reference pin, at every corner. The flow must read the files after
the libraries of the standard cells, because the first library read sets the
units. In a session whose first library is a macro view (ns and pF) every
value would be read 1,000 times too large, and the units check in the shared
file warns of it.

3. Clock tree plan
==================

3.1 Targets
-----------

The targets below are those the trees are built to. The limits are the
specification's.

==============================================  ==============  ==========
Quantity (slow corner)                          Target          Limit
==============================================  ==============  ==========
Mean arrival at the top's registers             450 ps          450 ps
Mean arrival at every bank's registers          450 ps          450 ps
Top latency to each bank's clock pin            260 ps ± 10 ps
Bank insertion, clock pin to flops (mean)       190 ps
SRAM clock pins ahead of the bank flops' mean   30 ps
Port registers around the mean                  ± 30 ps
Insertion to any flop or SRAM clock pin         480 ps or less  600 ps
Skew over the top and all eight banks, flops    80 ps or less   100 ps
Skew with the SRAM clock pins included          80 ps or less   100 ps
==============================================  ==============  ==========

The SRAM clock pins are aimed at a lead on the bank's own registers, not
at a fixed delay after the bank's pin (section 3.3).

3.2 Top distribution
--------------------

The ``clk`` port is on the north edge over the channel between ``u_bank1``
and ``u_bank2``, at the spine centre. The root buffer of the tree is fixed
beside the pin, so that it drives the 110 um down the channel to the spine
itself. From the spine centre the farthest bank pin lies about 330 um away,
half the distance from the west end. The tree builder then balances the
eight bank pins and the top's own registers, taking each bank's internal
latency from its timing view, so the bank registers and the top's registers
settle at the same mean.

That tree reaches the registers in about 400 ps at the slow corner, earlier
than the 450 ps that the neighbours' budgets assume. The flow therefore puts
delay buffers between the pin and the root buffer, beside the root, until the
mean arrival at the clock's flops is within half a buffer's delay of 450 ps
(``CLOCK_ROOT_DELAY``). Padding at the root moves every sink of the clock
alike, so it changes no skew. A clock that needs much padding takes long
delay cells (HB4xp67, about 60 ps each at the slow corner) while the gap
exceeds one of them, and BUFx4 for the rest, so that few cells fill it.

The tree stage reads the clock wires from placement estimates, which take
the branches of the top's upper tree for unequally long. On T34 the port
registers lay at 435.5 to 459.3 ps at the tree stage and at 418.7 to
451.3 ps on sign-off's extraction, eleven of them below the 420 ps that the
neighbours' window allows. The padding is therefore finished on the routed
layout. In its first round the ECO stage measures
the port registers on the open extractor's parasitics and puts one more
BUFx4 at the pin of both clocks while the midpoint of the earliest and the
latest lies more than half a step below 450 ps (``CLOCK_ROOT_TRIM``, top
only). Both clocks take the same cell, so the crossings between ``clk``
and ``axi_clk`` keep their timing, and every sink of a clock moves alike,
so skew does not change. Each cell is made in the database on the site of a
decap cell beside the pin (``ROOT_TRIM_ROOM``), because an inserted buffer
is legalized with the rows around it, which moved 1,500 decap cells in the
channel under the pin on T36. On T36 one BUFx4 at each pin moved the port
registers to 442.9 to 475.5 ps on the flow's extraction, with the skew of
the flops (48.8 ps) and with the SRAM pins (56.7 ps) unchanged (``make
check-clock`` on the flow's SPEF). Section 3.5 gives the built trees.

The tree builder would otherwise delay a clock's whole tree to the latency
of a later clock wherever paths cross between them, which put 16
single-fanout levels of BUFx24 and BUFx16f ahead of the 111 ``axi_clk``
flops at the west end (the record of the top, section 10). The builder is
told not to wait for another tree, and the root padding alone brings the
clock to 450 ps.

The bank's clock pin is placed at the middle of its spine-facing edge. A
mirrored bank then keeps its pin at the same point of its column, and the
bank's insertion is the same in all four orientations, since mirroring does
not change a wire's length.

3.3 Bank tree
-------------

The bank's tree adds 190 ps to the 260 ps at its pin. The bank is about 166
by 111 um, so the farthest flop is about 190 um from the pin. The
synthesized bank has 3,932 flops and 443 clock gates, and the gates are
placed at the last level of the tree.

Each SRAM clock pin is driven by a clock gate of its own (``sf_clock_gate``,
the kit's ICG), which is open in the cycles of an access on that port and
while ``scan_en`` is high (the specification, section 4.2). The gate takes
the place of a tap buffer. It is taken off the tree with its memory before
the tree is built, placed at the memory's clock pin, and tapped from the
built tree at the memory pin's aim less its own delay. Its clock pin is
therefore no sink of the tree, and the enable is timed into it as a
clock-gating check at the gate's own clock arrival, 50 to 65 ps ahead of
the memory pin at the slow corner.

The SRAM clock pins are aimed 30 ps before the mean arrival at the bank's
registers in the built tree (``MACRO_CLOCK_LEAD``), which the tap step
reads from the tree before it taps. Their views ask for 50 ps of hold,
while a flop launches new data 39 ps after its clock at the fast corner, so
a macro input on the same clock would miss hold by about 30 ps before any
skew. The hold repair pads those inputs, and the early memory clock gives
the read path its lead. A larger offset does not fit the skew limit: at
40 ps, with the flops spread over 30 ps, the memories and the latest top
register lie 123 ps apart, over the 100 ps limit on the skew of the whole
domain.

The aim follows the registers, not the bank's pin, because the top aligns
each bank by its registers through the latency in the bank's timing view,
so a memory pin's lead over the bank's registers passes straight into the
flat skew. With a fixed aim of 140 ps after the pin the earliest memory
pin's lead moved with the register tree and its tap gates, from 35.8 ps on
B14 to 45.9 ps on B16, and the flat skew with the SRAM pins from 74.8 to 86.7 ps (the record of ECO 1,
section 1). An aim that follows the registers keeps the lead fixed
whatever the register tree does.

The lead of 30 ps is derived from the layouts B16 and T26. The top clocks
a bank's pin about 245 ps after its own port and its latest flop at about
466 ps, so a memory pin later than about 146 ps in the bank keeps the flat
skew with the SRAM pins under 75 ps. With the bank's registers at their
mean of 180.5 ps on B16, 30 ps before the mean is about 150 ps, 4 ps
inside that bound.

The spare flops of both levels (the specification, section on spare cells)
are connected to the net of the clock port that clocks their nearest
register, so they are sinks of the ungated trees from the start. They
count in the mean arrival at the registers like any other flop, and an ECO
that uses them adds no clock wire.

3.4 Fast corner
---------------

The trunk is mostly wire and the bank tree mostly cells, and the two scale
differently between corners. Timed at both corners, a 690 um trunk ran at
0.79 of its slow-corner delay at the fast corner, while a chain of buffers
with short wires ran at 0.51. The padding at the root is two buffers beside
each other, so it scales like the bank tree. The built trees are checked at
both corners by the project's clock report and by flat timing across both
levels (section 3.5).

3.5 Built trees
---------------

The two trees of the handed-off top T47 are listed below, as the tree
stage and the ECO's trim left them.

=======================  ===================================  ===================================
Part                     ``clk``                              ``axi_clk``
=======================  ===================================  ===================================
Root padding             two BUFx4 beside the pin             two BUFx4 and three HB4xp67
Trim in the ECO stage    none                                 none
Tree buffers             310                                  7
=======================  ===================================  ===================================

The clock insertion table, which ``make clock-table`` writes from the
final layouts of both levels with sign-off's parasitics, gives the
insertion of every instance, clock and kind of sink at both corners, the
spans of the flops and of the flops with the memory clock pins, and the
arrival of every port register, each against its limit.

4. Port budgets
===============

A budget is the share of the cycle that lies outside the level, counted from
the mean clock arrival at the level's registers. It is written as the
maximum input or output delay. The minimum delays are 0 at the top's pins,
and in the bank they are taken from the flat design (section 4.3).

4.1 Top ports
-------------

The top's budgets are the specification's. The table also gives what is
left inside the block, which is the period less the budget and the setup
uncertainty.

===============================================  ===========  =========  ==========
Ports                                            Clock        Budget     Inside
===============================================  ===========  =========  ==========
``tp_*``                                         clk          810 ps     400 ps
``mesh_*``                                       clk          680 ps     530 ps
``ha_*``                                         clk          560 ps     650 ps
``axi_*``                                        axi_clk      1,000 ps   1,460 ps
``rst_n``, ``slice_id``                          clk          625 ps     585 ps
``rst_axi_n``                                    axi_clk      1,250 ps   1,210 ps
``scan_in``, ``scan_out`` in func mode           clk          625 ps     585 ps
every port in shift mode                         its clock    5,000 ps   4,960 ps
``scan_en``                                      --           held       --
===============================================  ===========  =========  ==========

``scan_en`` is held at 0 in func mode and at 1 in shift mode by case
analysis. The resets and the strap are synchronous inputs.

The reference of the top's budgets is a register pin near the mean arrival
of the top's own registers, at every corner. With the banks as hardened
blocks, as in the flow and in sign-off, the sign-off helper finds no other
registers. With the banks linked as netlists, as in the flat check, the
top's constraints leave the banks' registers out of the mean themselves
(section 5.1).

4.2 Bank budgets
----------------

Every bank port is registered inside the bank, so the bank's share of a
path is short and nearly the same for every port. How much the top needs
depends on where the other end sits. The bank's ports fall into two groups:

* spine ports (``req_valid``, ``req``, ``rsp_valid``, ``rsp_data``), which
  run in one cycle between the bank and the west end of the spine. The
  request runs from the issue register to the bank's input register, and the
  response from the bank's response register through an AND-OR merge in each
  station to the top's output register.
* local ports (all others), which end at a register of the column's own
  station, or at the mesh response and writeback units at the spine centre.

The figures below were measured at the slow corner with LVT cells, the
kit's layer RC and a 5% late derate, on placed repeater chains and on the
synthesized bank.

==================================================  ====================
Element                                             Delay
==================================================  ====================
Register clock to output (DFFHQNx1, light load)     65 ps
Register setup                                      16 ps to 25 ps
First repeater next to the register                 33 ps
Repeated wire on M4 (BUFx12f every 106 um)          57 ps per 100 um
Repeated wire on M6                                 50 ps per 100 um
Bank response register to ``rsp_data`` at 10 fF     125 ps
==================================================  ====================

The longest spine path runs 770 um, from the west end to the request and
response pins of a bank at the east end, whose pins sit at the outer end of
its edge. An allowance of 15% covers detours in a spine of about 900 wires
and the loads of the eight taps. The longest local path is 250 um, from the
spine centre to the data pins of an end column's bank. The derivation is
given below.

=====================================  ============  ============  ============
Part                                   Request       Response      Local
=====================================  ============  ============  ============
Top: clock to output, first repeater   98 ps         --            98 ps
Top: repeated wire                     440 ps        473 ps        143 ps
Top: detours and taps (15%)            66 ps         66 ps         21 ps
Top: gates and setup at the top        --            65 ps         100 ps
Top total                              604 ps        604 ps        362 ps
Budget (external delay)                1,000 ps      1,000 ps      625 ps
Top margin                             396 ps        396 ps        263 ps
Bank share (1,210 ps less budget)      210 ps        210 ps        585 ps
Bank need                              105 ps        125 ps        181 ps
Bank margin                            105 ps        85 ps         404 ps
=====================================  ============  ============  ============

In the response column the first repeater is the bank's, and its wire
includes that repeater. The top's gates there are the four station merges
(about 10 ps each over a plain repeater) and the output register's setup.
In the local column the top's gates are the writeback gather's arbitration
on ``wb_req``, ``wb_grant`` and ``wb_done``, and the bank's need allows
150 um between a pin and its register, because the 256-bit buses cannot
all sit at the pins. The bank's need for a request input is a port buffer,
two gates, a short wire and setup.

The spine paths leave the larger margin with the top. The top's figure is
an estimate of a route through a congested spine, and M4 is assumed where
M6 would save about 50 ps. The bank's figure is a register next to its pin
and was measured. Both margins also cover up to 60 ps of skew between a top
register and a bank register that are each 30 ps from the mean. The bank's
constraints follow from this.

=====================================  ==============  ==============  ==========
Bank ports                             Input delay     Output delay    Mode
=====================================  ==============  ==============  ==========
``req_valid``, ``req``                 1,000 ps        --              func
``rsp_valid``, ``rsp_data``            --              1,000 ps        func
``mrsp_valid``                         800 ps          --              func
``mrsp``                               925 ps          --              func
``mrsp_data``                          950 ps          --              func
``scan_in``                            975 ps          --              func
``csr_rdata``                          --              775 ps          func
``wb_valid``                           --              800 ps          func
``scan_out``                           --              825 ps          func
``csr_ready``, ``snp_valid``,          --              850 ps          func
``wb_req``
all other ports but ``scan_en``        625 ps          625 ps          func
``scan_in``, ``scan_out``              6,000 ps        6,000 ps        shift
every other port but ``scan_en``       5,000 ps        5,000 ps        shift
=====================================  ==============  ==============  ==========

The budgets are the same in all eight placements, because each counts from
the mean arrival at the bank's own registers, which is the same in every
orientation (section 8 records the flat check of all eight).

The maximum budgets of ten groups are re-split from the flat design,
because the derivation above takes the local paths to run 250 um, while
the mesh response is broadcast from the spine centre to all eight banks
and five outputs are gathered there from all eight, so those paths run
the length of the spine. On T23 on B14 (sign-off's SS parasitics) the top
took up to 128 ps more than the 625 ps share at the mesh response inputs
(``mrsp_valid``, ``mrsp``, ``mrsp_data``) and up to 146 ps more at those
outputs (``csr_rdata``, ``csr_ready``, ``snp_valid``, ``wb_req``,
``wb_valid``). The scan chains pass the top from its scan ports, whose own
budget is the same 625 ps (5,000 ps in shift), so two such budgets on one
feedthrough would leave the top no time at all. The bank registers every
one of these groups at its pin and had 230 to 440 ps of slack at SS.

Each re-split figure lies halfway, rounded to 25 ps, between the latest
arrival or earliest requirement that the top showed on a trial top built
with the budget view of section 4.4 (T24 on B14, with 800 ps for the
spine groups and 925 ps for the scan pins) and the figure at which the
bank's own path would have no slack. In shift mode the scan pins take
1,000 ps more than the top's ports, which leaves the bank 4 ns. The figures
were derived once and are not read again from a new top; ``make budgets``
holds every new pair of layouts to them. The bank's port-input setup keeps
its goal: the least slack at SS on the re-split inputs of B16 is 93.8 ps
(``scan_in``), against the 50 ps goal.

The table below gives, for each group, the worst pin over the eight
placements and its margin on B16 and T26, as ``make budgets`` read them
with sign-off's parasitics. The hold margin is over the
minimum delay of section 4.3, at FF, and inputs must keep 10 ps. The setup
margin is over the maximum delay above, at SS, and must be 0 or more.
Func and shift mode gave the same hold figures. "Held by top" marks an
output kept at 0 ps, whose flat hold slack is given instead.

==============  ===  ======  ============  ======================  =======  =========  =====================
Pin group       Dir  Min     Hold          Worst pin, hold         Max      Setup      Worst pin, setup
==============  ===  ======  ============  ======================  =======  =========  =====================
``csr_addr``    in   50 ps   +20.6 ps      u_bank3/csr_addr[2]     625 ps   +384.7 ps  u_bank4/csr_addr[0]
``csr_valid``   in   40 ps   +21.4 ps      u_bank1/csr_valid       625 ps   +364.0 ps  u_bank3/csr_valid
``csr_wdata``   in   50 ps   +23.7 ps      u_bank1/csr_wdata[1]    625 ps   +377.6 ps  u_bank4/csr_wdata[1]
``csr_write``   in   50 ps   +26.9 ps      u_bank3/csr_write       625 ps   +382.4 ps  u_bank4/csr_write
``mrsp``        in   105 ps  +51.1 ps      u_bank6/mrsp[0]         925 ps   +184.3 ps  u_bank7/mrsp[5]
``mrsp_data``   in   95 ps   +47.3 ps      u_bank6/mrsp_data[135]  950 ps   +149.0 ps  u_bank7/mrsp_data[46]
``mrsp_valid``  in   110 ps  +51.5 ps      u_bank1/mrsp_valid      800 ps   +3.4 ps    u_bank7/mrsp_valid
``req``         in   45 ps   +25.5 ps      u_bank4/req[2]          1000 ps  +146.2 ps  u_bank7/req[9]
``req_valid``   in   50 ps   +21.0 ps      u_bank4/req_valid       1000 ps  +182.3 ps  u_bank3/req_valid
``rst_n``       in   125 ps  +42.3 ps      u_bank0/rst_n           625 ps   +114.8 ps  u_bank7/rst_n
``scan_in``     in   45 ps   +26.6 ps      u_bank2/scan_in[1]      975 ps   +90.0 ps   u_bank1/scan_in[0]
``snp_credit``  in   50 ps   +23.7 ps      u_bank5/snp_credit      625 ps   +358.9 ps  u_bank7/snp_credit
``wb_done``     in   65 ps   +27.6 ps      u_bank4/wb_done         625 ps   +116.7 ps  u_bank3/wb_done
``wb_grant``    in   95 ps   +52.2 ps      u_bank5/wb_grant        625 ps   +181.6 ps  u_bank7/wb_grant
``csr_rdata``   out  0 ps    top +25.4 ps  u_bank6/csr_rdata[27]   775 ps   +283.3 ps  u_bank7/csr_rdata[30]
``csr_ready``   out  0 ps    top +30.7 ps  u_bank6/csr_ready       850 ps   +255.0 ps  u_bank3/csr_ready
``dlb_low``     out  0 ps    top +19.4 ps  u_bank2/dlb_low         625 ps   +525.6 ps  u_bank4/dlb_low
``err_fatal``   out  0 ps    top +49.1 ps  u_bank2/err_fatal       625 ps   +539.0 ps  u_bank7/err_fatal
``err_proto``   out  0 ps    top +83.8 ps  u_bank2/err_proto       625 ps   +263.8 ps  u_bank7/err_proto
``init_done``   out  0 ps    top +20.8 ps  u_bank2/init_done       625 ps   +239.8 ps  u_bank3/init_done
``rsp_data``    out  0 ps    +15.8 ps      u_bank1/rsp_data[8]     1000 ps  +356.3 ps  u_bank3/rsp_data[39]
``rsp_valid``   out  0 ps    +36.0 ps      u_bank1/rsp_valid       1000 ps  +285.3 ps  u_bank7/rsp_valid
``scan_out``    out  0 ps    +33.5 ps      u_bank5/scan_out[0]     825 ps   +27.8 ps   u_bank1/scan_out[0]
``snp``         out  0 ps    top +2.4 ps   u_bank2/snp[39]         625 ps   +229.9 ps  u_bank0/snp[10]
``snp_valid``   out  0 ps    top +18.2 ps  u_bank2/snp_valid       850 ps   +190.3 ps  u_bank1/snp_valid
``wb_data``     out  0 ps    top +6.0 ps   u_bank6/wb_data[1]      625 ps   +286.1 ps  u_bank0/wb_data[163]
``wb_hdr``      out  0 ps    top +3.3 ps   u_bank6/wb_hdr[35]      625 ps   +239.0 ps  u_bank0/wb_hdr[17]
``wb_req``      out  0 ps    +14.6 ps      u_bank1/wb_req          850 ps   +81.5 ps   u_bank3/wb_req
``wb_valid``    out  0 ps    top +49.3 ps  u_bank5/wb_valid        800 ps   +148.4 ps  u_bank3/wb_valid
==============  ===  ======  ============  ======================  =======  =========  =====================

In shift mode every group keeps the same hold margin, and the least setup
margin is 740.0 ps, on ``scan_in``, over its 6,000 ps. ``mrsp_valid``
keeps the least setup margin in func mode, 3.4 ps, at the east end bank
(``u_bank7``), where the top's path runs from a decode of the mesh
response's header register at the spine centre; at ``u_bank4`` it keeps
98.5 ps.

4.3 Bank minimum delays
-----------------------

The minimum input delay of a bank pin states how soon after the mean
arrival at the bank's registers the top can change it. The minimum output
delay states how long the bank must hold an output for the top's capture
register. A minimum of 0 assumes a top register that launches at the bank's
mean with no clock-to-output or wire delay, and on B7 it cost the bank 646
hold buffers on its input paths (section 5.3).

Each minimum is measured in the flat design at the fast corner, where hold
is decided. For every bank pin in each of the eight placements the worst
hold slack of the paths through the pin is read twice, in the flat design
with the top's constraints and in the bank alone with its own. The flat
slack less the bank's slack at a minimum of 0 is what the top delivers at
the pin in the bank's reckoning. For an input it holds the launching
register's clock arrival against the bank's mean, its clock-to-output delay
and the shortest wire to the pin. For an output it holds the capturing
register's arrival against the bank's mean, its hold time and the wire from
the pin. Both also take in the driving cell and the reference pin of the
bank's constraints, and the clock pessimism that the bank alone cannot
remove. The bank's ``scan_in`` pins are fed from the top's ports, so their
figure counts from the top's port reference at 0 ps through the top's wire
to the bank's mean. A pin group takes the least figure over its pins and the
eight placements.

The timer checks an output for hold against the capture edge less the
minimum output delay. A positive minimum output delay therefore relaxes the
bank's hold check at that pin, and a negative one tightens it. A figure of
-50 ps asks the bank to hold the output 50 ps past its own mean arrival,
because the top's capture register is clocked later than the bank's
registers and needs its hold time.

An output whose derived figure is negative keeps a minimum of 0 ps. Held
at the derived figures, the bank of trial B9 padded 733 of its output paths
(42.9 um2, 1.35% of its cell area) for the group's worst pin, while the top
repairs only the paths that need it, once each, against the bank's exact
timing view. ``make budgets`` then holds such a group to a flat hold slack
of at least 0 instead.

Every figure is reduced by a margin of 10 ps and rounded down to 5 ps,
because the flat check reads hold inside a bank 4 to 6 ps worse than the
bank alone. The minimums are derived from T22 on B13 (sign-off's FF
parasitics), the first pair with the memory clock gates and the final
``axi_clk`` root. Func and shift mode gave the same figures, since the same
paths decide hold at the fast corner in both, and both constraint files
carry them.

In the table, T22 gives what the top delivers at the group's worst pin.
Section 4.2 gives the margins of B16 and T26.

================  =====  =====  ==========  ==========  ==========
Pin group         Dir    Pins   T22         Derived     Minimum
================  =====  =====  ==========  ==========  ==========
``req_valid``     in         1     62.4 ps       50 ps       50 ps
``req``           in        52     56.9 ps       45 ps       45 ps
``rst_n``         in         1    139.2 ps      125 ps      125 ps
``snp_credit``    in         1     63.6 ps       50 ps       50 ps
``mrsp_valid``    in         1    121.0 ps      110 ps      110 ps
``mrsp``          in        13    115.1 ps      105 ps      105 ps
``mrsp_data``     in       256    109.8 ps       95 ps       95 ps
``wb_grant``      in         1    107.0 ps       95 ps       95 ps
``wb_done``       in         1     76.2 ps       65 ps       65 ps
``csr_valid``     in         1     54.8 ps       40 ps       40 ps
``csr_write``     in         1     61.0 ps       50 ps       50 ps
``csr_addr``      in         4     62.9 ps       50 ps       50 ps
``csr_wdata``     in         2     60.5 ps       50 ps       50 ps
``scan_in``       in         4     57.2 ps       45 ps       45 ps
``rsp_valid``     out        1    -21.2 ps      -35 ps        0 ps
``rsp_data``      out       48    -30.6 ps      -45 ps        0 ps
``init_done``     out        1    -59.1 ps      -70 ps        0 ps
``snp_valid``     out        1     -8.0 ps      -20 ps        0 ps
``snp``           out       71    -31.8 ps      -45 ps        0 ps
``dlb_low``       out        1    -45.0 ps      -55 ps        0 ps
``wb_req``        out        1     -5.9 ps      -20 ps        0 ps
``wb_valid``      out        1    -30.1 ps      -45 ps        0 ps
``wb_hdr``        out       39    -72.0 ps      -85 ps        0 ps
``wb_data``       out      256    -68.2 ps      -80 ps        0 ps
``csr_ready``     out        1    -36.0 ps      -50 ps        0 ps
``csr_rdata``     out       32    -43.1 ps      -55 ps        0 ps
``err_fatal``     out        1    -58.2 ps      -70 ps        0 ps
``err_proto``     out        1    -61.7 ps      -75 ps        0 ps
``scan_out``      out        4     12.2 ps        0 ps        0 ps
================  =====  =====  ==========  ==========  ==========

Pins that no hold path crosses (the unread ``csr_wdata`` bits among them)
are left out of the groups. ``scan_en`` keeps a minimum of 0. The sign-off
configuration of the bank gives each group the same figure as the least
input or output delay that its constraints may state.

``make budgets`` fails when a minimum in the bank's constraints is larger
than what the top delivers less the margin, except an output held at 0 ps
whose flat hold slack is at least 0, and when a maximum is smaller than
what the top takes (section 4.2).

The minimums are not read again from each new top, which would chase a
moving pair. A top repaired only against the bank's extracted timing view
pads its side of each pin to the minimum less the bank's own slack there,
and on T23 and B14 that left five input groups 7.2 to 27.8 ps short of the
minimum plus the margin while the flat check passed. The top therefore
closes its side of every pin to the minimums (section 4.4).

4.4 The budgets in the top's implementation
-------------------------------------------

The top is told the bank's minimum budgets by a budget timing view. It is
the bank's extracted fast view with every hold check of an input pin
raised by the bank's own hold slack at that pin plus the 10 ps margin
(``flow/budget_view.py``). The slack is read in the bank alone at FF, with
the bank's constraints, their port drivers and the extracted parasitics,
in the same session that writes the fast view. A top repaired against that
view must bring each bank input to the minimum input delay plus 10 ps
after the bank's mean arrival, which is what ``make budgets`` asks, in all
eight placements. The top's clock tree, route and ECO stages read the
budget view at the fast corner. Its final report, sign-off, the hand-off
and the flat check read the extracted views and the flat design.

A view was chosen over hold requirements written into the top's flow
constraints. Such a requirement would be a path exception to each bank
pin (``set_min_delay``), which counts from the launching clock edge and
replaces the check of the bank's view at that pin. It would have to carry
the bank's clock latency to its mean at each corner, which lies inside the
block, and be written again for each bank layout. The view carries the
bank's reckoning with it, is made by the bank's own build, and leaves the
top's constraints, the hand-off and sign-off unchanged.

The maximum budgets reach the top the same way, through the bank's slow
budget view. It is the extracted slow view with every setup check of an
input pin raised by the bank's own setup slack at that pin, read in the
bank alone at SS at the maximum input delays, with no margin (``make
budgets`` asks none). A top repaired against it must bring each bank input
within its maximum input delay. Only the 800 MHz top's ECO stage reads
it, on the extracted wires, where its setup margin of 15 ps adds to the
budget. Given the view, the clock tree stage's repair rebuilt the buffer
trees of ``mrsp_data`` on placement estimates, and global route read them
506.4 ps short (T46). The 1 GHz grade and the wide derivative meet their
maximum budgets against the extracted view and do not read it.

The bank's outputs keep their minimum of 0 ps. The top's capture side
holds the rest against the extracted view, and ``make budgets`` holds
those outputs to a flat hold slack of 0 or more.

Each minimum stays as derived, so every group is
padded on the top's side. That is the cheaper side for ``mrsp_data``, the
256-bit mesh response broadcast: the top can pad a bit once, ahead of its
fan-out to the eight banks, where the bank would pad it eight times, once
in each copy (2,048 pins). ``mrsp`` and ``mrsp_valid`` are broadcast the same way. The
other input groups run from one top register or port to one bank pin, so
a pin costs one delay cell on either side. ``scan_in`` comes from the
top's ports and ``rst_n`` from the reset synchronizer's tree, where the top
pads too. No group was found cheaper on the bank's side, so no minimum was
lowered. The bank's slack is read with the port drivers, because without
them ``scan_in`` read 4.9 ps less slack in the view than in the check, and
the top of T24 delivered 5.1 ps over the minimum where 10 were asked.

On B16 and T26 the top pads its side with 1,239 hold cells (91.1 um2,
1.92% of its cell area), and the bank has 979 (58.8 um2, 1.88%), as
``make check-area`` counts them. ``make hold-split`` puts 548 of the top's
(38.3 um2, 0.81%) on paths that end at bank pins. Whether the repair put
each ahead of a fan-out or on one branch was not traced. Every input group
keeps at least 20.6 ps over its minimum (``csr_addr``). ``mrsp_data``
keeps 47.3 ps, because the clock tree stage pads to the view plus its 15 ps
margin on estimated wires, and the routed wires came out faster than
estimated.

5. Hold
=======

At the fast corner a flop launches new data 39 ps after its clock and asks
for 7 ps of hold, so with the 10 ps uncertainty a direct path between two
flops on the same clock has 21 ps to spare. The paths below are short enough
that skew can use that up, and each has a plan.

=============================  =========================================  ==========================================
Path                           Why it is critical                         Plan
=============================  =========================================  ==========================================
Station to bank and back       short wires between the spine and the      station registers on the column's branch,
(snoop, credits, writeback     bank, with the stations near the root      with the bank's insertion (section 3.4)
beats, registers, status)      and the outer banks far from it
Mesh response broadcast        256 data bits from one centre register     centre subtree padded with wire, hold
                               to eight banks, the inner four close by    buffers on the inner banks' branches
Writeback gather               bank beat registers into the station and   stations 178 um apart, so only the
                               station to station                         bank-to-station step is short
SRAM inputs                    50 ps of macro hold                        SRAM clock pins 30 ps ahead of the bank's
                                                                          registers (section 3.3)
Bank ports                     minimum delays at the bank's mean          minimum delays from the flat design
                                                                          (section 4.3)
Scan chains                    Q to scan input with no logic              chains stitched by placement, one leaf
                                                                          cluster at a time
=============================  =========================================  ==========================================

The request and the response cross at least 500 um of wire and are not
hold-critical.

5.1 Reference of the top's inputs
---------------------------------

Every input of the top has a minimum delay of 0 from its reference pin. For
a hold check the timer launches the input at the reference pin's early
arrival and captures it at the register's late arrival, and removes no
pessimism between the two, so the derates of the whole tree count against
every input path. The flow, sign-off and the flat check all read it that
way, and all three must choose the same reference.

The top's constraints therefore take the reference from the top's own
registers in a flat session as well (``own_mean_arrival`` in the shared
file), which leaves the top alone unchanged. A mean over the 34,696 bank flops
as well as the top's 6,865 would choose a register inside a bank, and the
bank flops settle earlier than the top's. On B7 and T14 (sign-off's
parasitics, one corner a session) such a reference arrived 15.3 ps earlier
at FF than the top's own, so the flat check read every top input 15.3 ps
worse than the flow and sign-off did, which covers the 25 misses of up to
12.2 ps on T13 (the record of the top, section 10).

With the top's own reference the flat check reads every external input at
FF exactly as the top alone does, and the 32 ``scan_in`` ports of the
banks' chains up to 1.7 ps worse, because the bank's timing view differs
from its netlist there. Those 32 ports alone keep a margin of 5 ps
(``PORT_HOLD_MARGIN``). The flow reads the constraints with
``port_hold_margin`` at 5 ps for hold repair at the clock tree and in the
ECO, which sets their minimum delay to -5 ps, and sign-off reads them
without it. Every other input is repaired to its budget of 0.

5.2 Hold buffers
----------------

Hold repair uses the delay cell HB1xp67, which adds about 15 ps at the fast
corner for 0.058 um2. Hold buffers must stay under 10% of the cell area of
each level. The synthesized bank has 2,304 um2 of standard cells and the
top 2,956 um2, before scan and repair. The planned use is given below.

==================================  ==================  ===============  ==============
Use                                 Pins                Buffers (est.)   Share of area
==================================  ==================  ===============  ==============
Bank: SRAM inputs                   about 920           up to 920        2.3%
Bank: input ports                   about 370           up to 740        1.9%
Bank: scan and internal             --                  up to 400        1.0%
Top: mesh response, inner banks     1,080               up to 1,080      2.1%
Top: station to bank and other      --                  up to 800        1.6%
==================================  ==================  ===============  ==============

This leaves each level under 6% against the 10% limit. Without the early
SRAM clock, the SRAM inputs alone would need about two buffers each, which
is 4.6% of the bank.

5.3 Hold buffers by endpoint
----------------------------

``make hold-split`` counts the delay cells of the hold repair (HB1xp67,
HB2xp67 and HB3xp67) in a level's final layout and sorts them by the worst
hold path through each buffer's output at FF. A buffer that serves several
paths counts once, with the class of its worst path, because that is the
path it was put in for. A path from an input port is a port input wherever
it ends. Any other path takes the class of its end: an output port, the
scan input of a flop, a macro pin (an SRAM, or a bank pin at the top), or
the data pin of a flop. The share is of the cell area without macros, taps,
fill and decap, as ``make check-area`` counts it.

The split of the layouts B7 and T14 is given below, with sign-off's FF
parasitics and the func constraints. These layouts have a minimum input
delay of 0 at every bank pin (section 4.3).

============  ============  ===========  ==========  ===========  ==========  =========
Class         Bank buffers  Bank area    Bank share  Top buffers  Top area    Top share
============  ============  ===========  ==========  ===========  ==========  =========
Port input             646   46.3 um2         1.45%        1,078   80.2 um2       1.61%
Port output              0    0.0 um2         0.00%            2    0.1 um2       0.00%
Scan input           1,000   59.6 um2         1.87%          880   51.5 um2       1.04%
Flop to flop            15    0.9 um2         0.03%          821   48.8 um2       0.98%
Macro pin              449   28.3 um2         0.89%            0    0.0 um2       0.00%
No hold path             2    0.1 um2         0.00%            0    0.0 um2       0.00%
All                  2,112  135.2 um2         4.23%        2,781  180.6 um2       3.63%
============  ============  ===========  ==========  ===========  ==========  =========

The bank's cell area is 3,192.5 um2 and the top's 4,968.3 um2. No chain of
hold buffers in the bank ends on an output port or its port buffer, and one
does at the top. The shares differ from the area check's (4.25% and 4.30%),
which also counts buffers that setup repair named ``hold`` and port buffers
that hold repair resized.

6. Parasitic extraction
=======================

Sign-off extracts the final DEF with the open extractor (OpenRCX), the
kit's ``rcx_patterns.rules`` (model 0) and the cut resistances of the
kit's extraction setup, since the technology LEF gives the cuts none.
The flow's routed stages extract with the same extractor and settings
(section 6.2), so the hand-off's SPEF is sign-off's.

6.1 Correlation of release 1.1
------------------------------

``make check-extraction`` compares the two extractions of one layout net by
net, in classes: clock leaves (clock nets that reach a register or macro
clock pin), the clock trunk above them, signal nets by their longest layer
and their length, and nets whose cuts make half or more of their
resistance in sign-off's file ("cut-bound"). The table gives, for T23 and
B14 extracted by the router's own extraction with the same rules and cut
resistances, the ratio of the router's figure to sign-off's: the sum of
total capacitance over the class, the median of
ground and of coupling capacitance, and the median of resistance. The
left columns are the top's, the right the bank's.

==========================  ======  =======  =======  =======  ======  ======  =======  ======
Class                         Nets    C sum    C gnd    C cpl       R    Nets    C sum       R
==========================  ======  =======  =======  =======  ======  ======  =======  ======
clock leaves                   619    1.173    1.605    0.000   0.979     625    1.121   0.979
clock trunk                     69    1.043    1.365    0.598   0.984      13    1.011   0.989
M2, under 10 um               1146    1.211    1.844    0.000   0.986     953    1.188   0.986
M2, 10 to 100 um              1270    1.154    1.521    0.750   0.992     105    1.143   0.988
M2, 100 um and over            441    1.141    1.482    0.786   0.990       1    1.142   0.991
M3, under 10 um               2167    1.129    1.804    0.225   0.986    1962    1.119   0.986
M3, 10 to 100 um               874    1.107    1.573    0.490   0.989     525    1.082   0.988
M3, 100 um and over            179    1.097    1.373    0.882   0.997       6    1.078   0.989
M4, under 10 um                637    1.101    1.843    0.569   0.985     647    1.093   0.985
M4, 10 to 100 um              3635    1.077    1.501    0.751   0.990     585    1.074   0.987
M4, 100 um and over            296    1.097    1.421    0.802   0.989       5    1.054   0.987
M5, under 10 um                335    1.073    1.414    0.762   0.983     161    1.076   0.985
M5, 10 to 100 um              3060    1.065    1.281    0.845   0.993     898    1.055   0.989
M5, 100 um and over            257    1.052    1.404    0.823   0.996      33    1.045   0.989
M6, under 10 um                 11    1.064    2.003    0.576   0.981      10    1.038   0.983
M6, 10 to 100 um              2636    1.040    1.325    0.825   0.991     918    1.024   0.988
M6, 100 um and over            421    1.054    1.411    0.846   0.990      38    1.017   0.989
M7, 10 to 100 um               705    1.033    1.191    0.819   0.991      --       --      --
M7, 100 um and over            447    1.019    1.181    0.861   0.995      --       --      --
cut-bound nets               14730    1.166    2.006    0.000   0.979   12771    1.141   0.979
==========================  ======  =======  =======  =======  ======  ======  =======  ======

Resistance agrees within 2.1% in every class, so the layers' and cuts'
resistance and the rules' resistance tables were read alike. Capacitance
did not. The router's extraction read 2 to 21% more, the more the lower
and shorter the wire (M7 over 100 um +2%, M2 under 10 um +21%, clock
leaves on M4 and M5 with their wider spacing +17%), and it grounded most
of what OpenRCX gives as coupling. Neither file carries pin capacitance,
the threshold below which coupling is grounded moved no total, and the
rules file, model and cut resistances were the same, so the difference is
in how the two engines read a wire's surroundings: cutting the router's
context from its default to one layer brought the signal nets' sum to 0.99
of OpenRCX's, but left the medians 4 to 5% high and the coupling at 0.39 of
OpenRCX's. No option of the router's extraction reproduced sign-off's (the
notes on the tools list the settings tried), which is why the flow uses the
open extractor (section 6.2).

On those layouts and with the router's extraction the flow's final timing
read as follows, each level in both modes, one corner a session, on the
same netlist and constraints:

================================  ==========  ==========  ==========
Figure                            Flow        Sign-off    Difference
================================  ==========  ==========  ==========
Bank setup, func, SS              +39.6 ps    +51.7 ps    -12.1 ps
Bank hold, func, FF               +12.9 ps    +12.9 ps    0.0 ps
Bank setup, shift, SS             +4,424.7    +4,426.7    -2.0 ps
Top setup, func, SS               +68.3 ps    +72.9 ps    -4.6 ps
Top hold, func, FF                +4.1 ps     +2.0 ps     +2.1 ps
Top setup, shift, SS              +4,406.2    +4,411.7    -5.5 ps
Port registers of the top, SS     --          --          up to -11.75 ps, all 1,258 beyond 3 ps
Port registers of the top, FF     --          --          up to -11.38 ps, 1,151 beyond 3 ps
================================  ==========  ==========  ==========

Shift-mode hold equals func-mode hold at both levels. The port registers'
clock arrivals were read on both SPEF files with the same timer, so the
difference is the extraction's alone. The router's timer, given sign-off's
SPEF, read the top's setup at +72.84 ps and hold at +2.01 ps against
sign-off's +72.87 and +1.96 ps, so on the top the timers agree within
0.1 ps; section 6.2 gives where they do not.

6.2 The flow's extraction
-------------------------

Every routed stage (route, ECO, final) writes its layout as DEF, has the
open extractor extract it by ``flow/extract.tcl`` with sign-off's rules,
model and cut resistances and the LEFs of the layout, and reads the SPEF
back at both corners (``flow/extract_routed.tcl``). The ECO stage extracts
again before each round. The constraints are then read again on the routed
parasitics, because the register that the top's port budgets count from
(section 5.1) is chosen when they are read. Read before the extraction,
the top's choice on T33 arrived 7.2 ps later at FF than sign-off's on the
routed layout, and the flow read the mesh response inputs' hold at +2.1 ps
where sign-off read -5.4 ps. The final SPEF, which the hand-off delivers,
is the SPEF that sign-off extracts from the final DEF (on T23 the two were
equal line for line below their headers).

On the handed-off layouts B20 and T47 every class of the table in section
6.1 reads 1.000 at both levels, the top's 983 port registers arrive at the
same time on both files at both corners (0.00 ps apart), and ``make
check-extraction`` reads the flow's final timing as follows (release 1.8
run).

================================  ==========  ==========  ==========
Figure                            Flow        Sign-off    Difference
================================  ==========  ==========  ==========
Bank setup, func, SS              +45.6 ps    +62.2 ps    -16.6 ps
Bank setup, func, SS, inside      +70.8 ps    +62.2 ps    +8.6 ps
Bank hold, func and shift, FF     +8.8 ps     +8.8 ps     0.0 ps
Bank setup, shift, SS             +3,750.9    +3,777.9    -27.0 ps
Top setup, func, SS               +36.6 ps    +36.7 ps    -0.2 ps
Top hold, func and shift, FF      +2.3 ps     +1.3 ps     +1.1 ps
Top setup, shift, SS              +4,430.8    +4,429.4    +1.4 ps
================================  ==========  ==========  ==========

"Inside" is the flow's worst path that ends at a register or macro pin of
the bank (``u_pet.buffer_entry[0]``), set against sign-off's worst. The
bank's worst setup in the flow's timer ends at an output port
(``rsp_data[33]`` in func, ``scan_out[3]`` in shift mode), and there the
two timers differ on one SPEF: an output delay counts from the clock
arrival at its reference register pin, and the router's timer takes that
pin's early, derated arrival with a credit for the shared clock path
(162.0 ps plus 5.5 ps at ``u_dlb.slot_core[139]`` for ``rsp_data[46]`` on
B16), where sign-off's report gives the reference's clock path the same
stage delays as the launching one, with no credit (198.9 ps at
``u_dlb.slot_core[137]`` for ``scan_out[3]`` in shift mode on B16). The
router's figure at the bank's output ports is therefore pessimistic, by
16.6 ps in func and 27.0 ps in shift mode on B20, which costs nothing
while those ports keep 45.6 ps in its reading.

The goal of 3 ps is met for hold at both levels, for the top's setup and
for the port registers, and missed for the bank's setup at its output
ports. Four attempts left it so:

1. The open extractor in the flow, which made the two SPEF files equal and
   moved the worst end of the bank's func setup to an output port in both.
2. The router's own sign-off modes in the same session, which left
   ``rsp_data[46]`` at +36.27 ps on B16.
3. The bank timed from its DEF in an OpenROAD session of the kind that
   sign-off runs, and in OpenSTA 3.1.0. Both read func setup at +59.5 and
   +58.8 ps on B16 but shift setup at +3,783.3 ps, 22.1 ps above
   sign-off's, at ``scan_out[1]``, and the OpenROAD session of the top
   stopped with a segmentation fault in ``get_fanin``.
4. The constraints read again after each extraction, which the flow keeps.
   On B19 they left the bank's shift difference at -0.7 ps but its func
   difference at -24.9 ps.

The miss is listed with the project's open items, and ``make
check-extraction`` is not one of ``make checks``.

6.3 Hold margins of the flow
----------------------------

The ECO extracts before each round and ends only when a round begins with
its worst hold at the margin or above, so the change that a round's edits
see once routed and extracted is read and repaired by the next round, not
covered by the margin. The margin covers the residual between the flow and
sign-off, which is the timers' difference on one SPEF, at most 0.3 ps for
hold at both levels on B16 and T26, and 2 ps are kept
(``ECO_HOLD_MARGIN``). A third round's edits are checked only by the
stage's final extraction. On T24 the first round's edits read 6.7 ps below
the margin when extracted, and the second round mended them.

The clock tree stage of the top keeps 15 ps (``HOLD_SLACK_MARGIN``). It
times estimated wires, and its margin covers the change from estimates to
the routed layout, not the extraction: on T25 the worst hold fell from
+8.0 ps there (the scan ends, which keep 8 ps) to -7.7 ps once routed and
extracted, on 49 ends of the mesh response's port inputs, which the ECO
repaired. In the bank it fell from +15.0 to +11.6 ps. The bank's tree stage
keeps 8 ps, because at 15 ps its hold cells took 2.83% of its cell area on
B18, over the 2.5% goal, and 8 ps from the same placement gave 2.33% with
the flow's final hold at +8.7 ps (the record of ECO 1, section 4).

7. Threshold voltage
====================

Clock buffers are LVT, which keeps the bank's insertion near its 190 ps
target. SLVT cells may be used only where the other flavours miss timing,
which is expected on the bank's read cycle (macro read, parity, compare and
victim choice), the pending-eviction match and the front end's check-bit
decode. SLVT is planned at no more than 25% of the cells of each level,
against the limit of 35%. The synthesized bank has 13,653 RVT, 302 LVT and
179 SLVT cells (1.3% SLVT).

8. Checks of the constraints
============================

The four files were read in OpenSTA 3.1.0 at the slow corner against the
synthesized bank netlist (14,162 cells, with four ``fakeram_256x128`` and
five ``fakeregfile_64x64``) and the synthesized top netlist linked with it.
Each was read with ``clock_tree_built`` at 0 and at 1, and the func files
also with ``scan_enable_free`` at 1. No name matched nothing, and
``check_setup`` reported nothing. Read twice in one session, as the flow
does around the tree, the files raised no error.

Before the tree the bank met 1,250 ps. Its worst port path was
``rsp_data`` at 125 ps against the 210 ps share, and the top's worst path
had 104 ps of slack.

The sign-off command's early run checks exceptions, constraints, derates,
uncertainty and periods in both modes on the placed bank and on the top's
floorplan, and the bank's port limits, which its sign-off configuration
lists (section 4.3). An early run gives a partial verdict at best.

Sign-off times the routed layouts at the slow, typical and fast corners in
both modes, the top through the bank's timing views. The project's flat
timing check links the top with all eight banks, the mirrored ones
included, with each level's extracted parasitics, and reads the top's
constraints in both modes at SS and FF. On T14 and B7 it found no negative
slack, setup +58.9 ps and hold +12.7 ps in func mode (``make
check-flat-timing``). One set of bank constraints therefore holds in all
eight placements. The wire figures of section 4.2 come from placed
repeater chains, and the routed spine's paths are in the sign-off reports.

9. The 1 GHz grade
==================

The 1 GHz grade builds the block's current function, the base RTL with
ECO 1's patch, with ``clk`` at 1,000 ps for the chip's performance part.
Its constraints are in
``constraints/1ghz`` and share ``sf_common.tcl`` with the 800 MHz files, so
the uncertainty (40 ps setup, 10 ps hold), the 5% derates, the corners and
the port loading are unchanged. Everything in sections 1 to 8 holds for the
grade unless this section says otherwise.

9.1 Clocks and budgets
----------------------

The chip's clock controller keeps its divider by two, so ``axi_clk`` runs
at 500 MHz in this grade. The crossings between the two clocks are built on
the 2:1 ratio and are timed as one-cycle paths of the faster clock, so the
grade must be clocked with ``axi_clk`` at exactly half of ``clk``. A
400 MHz ``axi_clk`` against a 1 GHz ``clk`` is not supported. The
neighbours' budgets are re-timed at the same fraction of the cycle, while
the neighbours' flops stay 450 ps after the clock port, because the chip's
tree does not change.

The grade's clocks and the top's port budgets are given in the table below,
with what is left inside the block after the setup uncertainty.

===============================  ===========  ===========  ==========  ==========
Ports                            Clock        800 MHz      1 GHz       Inside
===============================  ===========  ===========  ==========  ==========
period                           ``clk``      1,250 ps     1,000 ps    --
period                           ``axi_clk``  2,500 ps     2,000 ps    --
period, shift mode               both         10,000 ps    10,000 ps   --
``tp_*``                         clk          810 ps       648 ps      312 ps
``mesh_*``                       clk          680 ps       544 ps      416 ps
``ha_*``                         clk          560 ps       448 ps      512 ps
``rst_n``, ``slice_id``,         clk          625 ps       500 ps      460 ps
``scan_in``, ``scan_out``
``axi_*``                        axi_clk      1,000 ps     800 ps      1,160 ps
``rst_axi_n``                    axi_clk      1,250 ps     1,000 ps    960 ps
===============================  ===========  ===========  ==========  ==========

The shift mode keeps its 10,000 ps clock and its budgets. The macros'
power estimates for the IR analysis scale with the frequency, to 2.5 mW
for each ``fakeram_256x128`` and 0.625 mW for each smaller macro.

9.2 Port-input windows
----------------------

Each input group of the top must fit its data path between a hold floor at
FF and a setup ceiling at SS. The figures below were measured on T37 on B19
(the final DEF with sign-off's SS and FF parasitics and the bank's
extracted views), one corner a session, with the 800 MHz constraints
(``make port-windows``). The 1 GHz windows are projected from them with the
grade's periods and budgets. The grade's top has the same pins and
floorplan, and its tree and paths are assumed to come out as in T37.

The ceiling is the cycle less the budget, the 40 ps setup uncertainty and the
setup time, plus the capture offset. The capture offset is the capture
register's early clock arrival less the reference pin's late arrival, as the
timer takes them. It is split below into the registers' positions and the
share of the 5% derates, which the timer does not credit back. The worst
path is the group's worst setup path on T37, measured at SS, and its slack
at 1 GHz is projected.

==================  =======  ======  ======  =====  ========  ======  =======  ==========  =======
Group               Clock    Budget  Inside  Setup  Position  OCV     Ceiling  Worst path  Slack
==================  =======  ======  ======  =====  ========  ======  =======  ==========  =======
``tp_*``            clk      648     312     23.7   -24.6     -45.0   218.7    203.7       +15.1
``mesh_*``          clk      544     416     32.1   +0.2      -46.2   337.9    215.7       +122.3
``ha_*``            clk      448     512     51.3   -22.2     -45.1   393.3    445.9       -52.6
``rst_n``,          clk      500     460     33.4   -7.8      -45.8   373.0    355.5       +17.5
``slice_id``
``scan_in``         clk      500     460     -36.8  -187.6    -36.8   272.4    223.5       +48.9
``axi_*``           axi_clk  800     1,160   38.4   -26.4     -46.6   1,048.7  252.7       +796.0
``rst_axi_n``       axi_clk  1,000   960     38.4   -26.4     -46.6   848.7    421.5       +427.2
==================  =======  ======  ======  =====  ========  ======  =======  ==========  =======

All figures are in ps. The ``scan_in`` group's worst setup path ends at a
bank pin (``u_bank6/scan_in[3]``), so its setup time is the bank view's
and its position includes the bank's own insertion.

The hold floor is the capture register's late arrival at FF less the
reference pin's early arrival, plus the hold time and the 10 ps hold
uncertainty. It does not depend on the period, so it is the same in both
grades. The table gives the floor and the SS delay that a path padded
exactly to it would have, with the SS/FF ratio measured on the group's
worst hold path of T37 (the same path timed at both corners) and the late
and early derates applied. The margin is the ceiling at 1 GHz less that
delay.

==================  ========  =====  =====  =====  =====  ======  ======
Group               Position  OCV    Hold   Floor  SS/FF  At SS   Margin
==================  ========  =====  =====  =====  =====  ======  ======
``tp_*``            +2.5      +28.2  7.0    47.7   2.061  108.7   +110.0
``mesh_*``          +18.8     +29.0  7.7    65.5   1.779  128.8   +209.1
``ha_*``            +13.7     +28.7  6.6    58.9   1.784  116.2   +277.1
``rst_n``,          +5.8      +28.3  5.6    49.7   1.899  104.4   +268.7
``slice_id``
``scan_in``         +7.8      +28.4  8.2    54.5   1.962  118.1   +154.2
``axi_*``           +8.6      +24.0  1.8    44.5   1.856   91.2   +957.5
``rst_axi_n``       +11.0     +24.1  -1.3   43.9   1.818   88.2   +760.5
==================  ========  =====  =====  =====  =====  ======  ======

Every window keeps more than the +50 ps port-input goal at its floor, so a
path that is padded only as far as the floor fits at 1 GHz. The goal is
missed by the paths of T37. Projected to 1 GHz, ``ha_*``
is 102.6 ps short (``ha_wb_ready`` to ``u_wb_gather.wb_done[7]``, 445.9 ps
of logic with no hold cell), ``tp_*`` is 34.9 ps short, ``rst_n`` and
``slice_id`` 32.5 ps (``slice_id[0]`` to ``u_wb_gather.ha_wb_hdr[0]``, no
hold cell) and ``scan_in`` 1.1 ps.

The shortfall of ``tp_*`` is padding. Its worst path (``tp_req_data[35]``
to ``u_front.in_data[35]``) carries two HB3xp67_ASAP7_75t_R, 165.1 ps at SS,
and runs 91.9 ps at FF where the floor asks 47.7 ps. Cut to the floor and
made of the cell of least spread, that padding would leave the path +124.1
ps (projected). The floor can be lowered further in two ways:

1. The port registers' clock arrival at FF against the reference pin. Every
   group's capture register arrives later at FF than the reference, by 2.5
   to 18.8 ps after the derates are taken out, and the floor falls by the
   same amount when it is brought back to the reference. The 450 +/- 30 ps
   window at SS does not bound this, because the reference is the register
   nearest the mean of all the top's registers, not of the port registers.
   The derates' share of 24 to 29 ps stays, since no pessimism is removed.
2. Padding cells chosen for the least spread between corners. The kit's
   tables, read at 20 ps input slew and 1.44 fF load (mean of rise and
   fall), are given below. The RVT HB cells that the hold repair uses now
   spread 1.90 to 2.05, and BUFx2_ASAP7_75t_SL 1.62. A wire's RC is the same
   at both corners (one extraction model), and the wires of the measured hold
   paths ran at 0.87 to 1.07 times their FF delay at SS, the difference
   coming from the slews that the timer takes.

=====================  =====  =====  =====
Cell                   SS     FF     SS/FF
=====================  =====  =====  =====
HB1xp67_ASAP7_75t_R    39.5   20.8   1.897
HB2xp67_ASAP7_75t_R    57.6   29.7   1.943
HB3xp67_ASAP7_75t_R    77.8   38.8   2.009
HB4xp67_ASAP7_75t_R    99.9   48.7   2.050
BUFx2_ASAP7_75t_R      31.4   17.6   1.782
HB1xp67_ASAP7_75t_L    30.8   17.1   1.796
HB2xp67_ASAP7_75t_L    44.1   24.8   1.780
HB3xp67_ASAP7_75t_L    58.6   32.2   1.821
HB4xp67_ASAP7_75t_L    74.6   40.2   1.856
BUFx2_ASAP7_75t_L      24.5   14.5   1.690
HB1xp67_ASAP7_75t_SL   25.5   14.8   1.720
HB2xp67_ASAP7_75t_SL   36.2   21.5   1.682
HB3xp67_ASAP7_75t_SL   47.6   28.1   1.695
HB4xp67_ASAP7_75t_SL   60.3   35.1   1.719
BUFx2_ASAP7_75t_SL     20.3   12.6   1.615
=====================  =====  =====  =====

Neither way recovers ``ha_*`` or ``rst_n`` and ``slice_id``, whose worst
paths hold no padding. Their logic must be shortened by 102.6 ps and
32.5 ps at SS in the grade's top, which its synthesis at 1,000 ps in LVT
and SLVT does (section 9.4). The positions and
derate shares were derived from the timer's derated arrivals with the 0.95
and 1.05 derates, and the trimmed figure of ``tp_*`` assumes that the rest
of its path is unchanged.

On the grade's top G-T10 (the flow's SPEF, ``make port-windows``) every
group keeps more than the goal on its worst setup path. The logic paths of
``ha_*`` and of ``rst_n`` and ``slice_id`` read +110.3 ps and +73.4 ps. The
``tp_*`` group, whose paths are padding, reads +53.2 ps, with the padding
on short input paths swapped for SLVT cells of least spread (section
9.4). The worst path of each group is
listed below with its slack, against a ceiling computed as above.

==================  ==========  ==========  =========
Group               Ceiling     Worst path  Slack
==================  ==========  ==========  =========
``tp_*``            233.0 ps    179.8 ps    +53.2 ps
``mesh_*``          327.0 ps    243.3 ps    +83.7 ps
``ha_*``            412.2 ps    301.9 ps    +110.3 ps
``rst_n``,          368.4 ps    295.0 ps    +73.4 ps
``slice_id``
``scan_in``         270.5 ps    192.0 ps    +78.6 ps
``axi_*``           1,063.3 ps  177.6 ps    +885.7 ps
``rst_axi_n``       875.1 ps    405.8 ps    +469.4 ps
==================  ==========  ==========  =========

These slacks are read with the reference pin that the check chooses after
the parasitics are read; ``make port-setup``, which reads
the constraints first, gives the port-input figure of the goal (+70.2 ps
on G-T10).

9.3 Partition budgets
---------------------

The bank's budgets are set in two steps. Before the grade's first layout
the only flat context is the 800 MHz one, and budgets derived from it would
hand the whole 250 ps of the shorter cycle to one level. The first pass
therefore gives each level 80% of its 800 MHz share of every crossing
cycle, so that the maximum input and output delay of every bank port is
80% of its figure in section 4.2 (800 ps for the spine ports and 500 ps
for the local ports), and keeps the minimum delays of section 4.3.

The budgets are then split again from the grade's own flat design, the
top of run G-T3 on the bank of G-B2 (``make budgets``, the flow's SPEF of
the top and sign-off's of the bank). ``flow/budget_split.py`` moves each
pin group's maximum delay halfway between the latest arrival or earliest
requirement that the top showed and the delay at which the bank's own
worst path of the group has no slack, rounded down to 5 ps, and writes the
bank's constraints of both modes and its sign-off configuration. A
minimum delay is lowered to the least that the top delivers at FF less
10 ps, where the top delivers less than the minimum plus 10 ps, and is
never raised. A raised minimum moves hold padding from the bank into the
top, whose budget view asks every bank input for its minimum plus 10 ps,
and on the trial that raised them all the top's hold buffers rose from
2.03% to 3.03% of its cell area (G-T4). G-T3 delivered at least 17.8 ps
over every minimum of section 4.3, so the minimums are unchanged. The
maximum delays that moved are listed below, with the top's margin and the
bank's own slack at the first-pass figure.

==============  ===  ===========  ============  ============  ===========
Pin group       Dir  First pass   Top's margin  Bank's slack  Split again
==============  ===  ===========  ============  ============  ===========
``req``         in   800 ps       +138.1 ps     +40.6 ps      750 ps
``req_valid``   in   800 ps       +211.2 ps     +61.3 ps      725 ps
``mrsp``        in   740 ps       +119.8 ps     +88.4 ps      720 ps
``mrsp_data``   in   760 ps       +81.1 ps      +77.9 ps      755 ps
``mrsp_valid``  in   640 ps       +149.2 ps     +104.4 ps     615 ps
``scan_in``     in   780 ps       +27.5 ps      +59.8 ps      795 ps
``csr_addr``    in   500 ps       +217.2 ps     +328.3 ps     555 ps
``csr_valid``   in   500 ps       +243.0 ps     +258.8 ps     505 ps
``csr_wdata``   in   500 ps       +224.2 ps     +331.2 ps     550 ps
``csr_write``   in   500 ps       +214.4 ps     +330.2 ps     555 ps
``snp_credit``  in   500 ps       +172.9 ps     +156.9 ps     490 ps
``wb_done``     in   500 ps       +192.1 ps     +162.7 ps     485 ps
``wb_grant``    in   500 ps       +102.7 ps     +194.2 ps     545 ps
``rsp_data``    out  800 ps       +265.2 ps     +17.2 ps      675 ps
``rsp_valid``   out  800 ps       +301.8 ps     +21.8 ps      660 ps
``scan_out``    out  660 ps       -21.6 ps      +112.3 ps     725 ps
``csr_rdata``   out  620 ps       +176.1 ps     +125.6 ps     590 ps
``csr_ready``   out  680 ps       +208.3 ps     +91.1 ps      620 ps
``snp_valid``   out  680 ps       +173.9 ps     +93.4 ps      635 ps
``wb_req``      out  680 ps       +69.4 ps      +81.8 ps      685 ps
``err_fatal``   out  500 ps       +403.5 ps     +137.1 ps     365 ps
``err_proto``   out  500 ps       +315.1 ps     +214.2 ps     445 ps
``init_done``   out  500 ps       +299.4 ps     +164.0 ps     430 ps
``snp``         out  500 ps       +142.1 ps     +188.3 ps     520 ps
``wb_data``     out  500 ps       +134.5 ps     +218.1 ps     540 ps
==============  ===  ===========  ============  ============  ===========

``rst_n``, ``dlb_low``, ``wb_hdr`` and ``wb_valid`` kept their first-pass
figures. The bank's slacks come from the router's timer on sign-off's SPEF,
which reads the bank's output ports about 23 ps below sign-off (section
6.2), so the split leaves the outputs a little more to the bank than
sign-off would. The shift mode keeps its maximum delays and takes the same
minimum ones. ``make budgets`` on the grade's final layouts holds the top
to these figures in all eight placements, in both modes, hold at FF and
setup at SS.

9.4 Threshold voltage and hold
------------------------------

The grade keeps the 800 MHz clock trees, which are LVT, and chooses the
threshold voltage of the logic per level. The bank's synthesis is offered
every Vt and chooses RVT for most cells and its registers, and LVT or SLVT
where the 1,000 ps clock needs them. RVT logic is not left out, because
then every register becomes LVT, whose faster clock-to-output shortens the
shift paths and the paths into the memories, and the hold buffers took
3.5% to 3.9% of the cell area at both levels. The top's logic is LVT and
SLVT and its registers any Vt, because with RVT offered synthesis put RVT
buffers on the spine's long wires, which it does not see, and the repair
at global route then added 13,647 buffers (the record of the 1 GHz grade,
section 2).

The top's tree stage repairs hold to 10 ps on estimated wires, against
15 ps at 800 MHz, and the ECO repairs the rest on the extracted wires. On
input paths short of the port-input goal, the ECO swaps the delay cells
and buffers that hold repair placed for SLVT delay cells and buffers,
whose delay spreads least between SS and FF (section 9.2), as long as
their loads keep 4 ps of hold.

10. The wide derivative
=======================

The wide derivative builds the block's current function, the base RTL with
ECO 1's patch and its own directory patch, at 800 MHz in a die 825 um wide
and 239 um tall (the floorplan document, section 13). Its constraints
are in ``constraints/wide`` and share ``sf_common.tcl`` with the other
files. The clocks, modes, uncertainties, derates and the top's port budgets
are those of sections 1 to 4, and the directory's ``fakeram_256x64`` takes
the 10% derate of the other SRAM macros from ``sf_common.tcl``, in the
bank's, the top's and the flat sessions alike. Only the bank's partition
budgets and the top's clock-tree settings differ.

10.1 Clock tree
---------------

``clk`` enters on the north edge over the spine centre, as in the 800 MHz
base. The die is 121 um wider than the base's (four banks 30.24 um wider
each), so the trunk reaches about 60 um farther each way and the far
corner of an end bank lies about 412 um from the pin instead of 352 um,
near the plan's estimate of 417 um. At about 0.5 ps/um of buffered trunk
the end banks' pins are expected some 30 to 35 ps later than the base's
263.7 ps (T37), and the banks' own trees put their flops 150 to 180 ps
after their pins, which leaves the insertion well inside 600 ps.
The tree's root delay brings the top's flops to the 450 ps at which the
neighbours' budgets count, and the banks' pins are its balance points.

A trial tree on the first placed top (W-T1), built on the first bank's
views with the base's settings, read the figures below at the tree stage,
on placement estimates (the record of the wide derivative, section 2).

==========================================  ==================  ==================
Sinks (slow corner, tree stage, W-T1)       Least               Most
==========================================  ==================  ==================
Top flops, both clocks                      436.7 ps            463.5 ps
Bank clock pins (8)                         296.3 ps            301.3 ps
Bank flops, flat                            449.0 ps            469.3 ps
Bank SRAM clock pins, flat                  445.7 ps            469.5 ps
==========================================  ==================  ==================

Routed, the port registers of the two clocks parted on W-T1. Those of
``axi_clk`` came 40 ps earlier than at the tree stage and those of ``clk``
up to 30 ps later, 42.6 ps apart between the west front end and the
centre's mesh and home registers, and one trim cell at both pins left 982
of 1,259 outside 450 +/- 30 ps. The root delay is therefore derived from
W-T1 for the derivative: one BUFx4 at ``clk`` (a tree-stage target of
430 ps) and three HB4xp67 and a BUFx4 at ``axi_clk`` (490 ps), and the ECO
trims each clock on its own port registers in BUFx2 steps, since
``clk``'s midpoint must lie within 8.7 ps of 450 ps. The bank pins balance
at about 264 ps (258.2 to 269.6 ps on W-T3), where the one cell fewer at
``clk`` puts them.

10.2 Partition budgets
----------------------

The derivative has no flat context before its first layouts, so its bank
budgets are set in steps. The first pass takes the base's budgets
(section 4) with the request and response groups 40 ps tighter, because
the east-end banks' request and response pins lie about 130 um farther
from the front end, some 40 ps at SS (1,040 ps for ``req``, ``req_valid``,
``rsp_data`` and ``rsp_valid``). The budgets are then split again from the
derivative's own flat design with ``flow/budget_split.py`` (``make
budgets``, sign-off's SPEF of both levels), as for the 1 GHz grade (section
9.3), with one change to the minimums (``--bank-floor``): a minimum input
delay also falls to the least at which the bank alone keeps 10 ps of hold,
so that the top pads each input only as far as the bank needs. On W-T1 the
top held 685 of its 1,706 hold cells on ``mrsp_data`` bank inputs, which
kept 71.6 ps of hold in the bank at their 95 ps minimum.

The first split, from W-T1 and W-B1, gave the bank the ``mrsp_data`` cycle
that the top's padding had used (1,015 ps), and the next bank read +26.5 ps
of port-input setup there. It was split once more from W-T3 and W-B2,
after the top had shed that padding, and the figures of both splits are
listed below. The minimums are those of section 4.3 and those of the
second split.

==============  ===  ===========  ==========  ==========  =================
Pin group       Dir  First pass   Split 1     Split 2     Minimum
==============  ===  ===========  ==========  ==========  =================
``csr_addr``    in   625 ps       645 ps      625 ps      50 to 0 ps
``csr_valid``   in   625 ps       655 ps      670 ps      40 to 0 ps
``csr_wdata``   in   625 ps       660 ps      635 ps      50 to 5 ps
``csr_write``   in   625 ps       645 ps      625 ps      50 to 0 ps
``mrsp``        in   925 ps       975 ps      905 ps      105 to 15 ps
``mrsp_data``   in   950 ps       1015 ps     900 ps      95 to 30 ps
``mrsp_valid``  in   800 ps       835 ps      855 ps      110 to 0 ps
``req``         in   1040 ps      975 ps      975 ps      45 to 40 ps
``req_valid``   in   1040 ps      920 ps      980 ps      50 to 25 ps
``rst_n``       in   625 ps       625 ps      670 ps      125 to 0 ps
``scan_in``     in   975 ps       1010 ps     975 ps      45 to 30 ps
``snp_credit``  in   625 ps       600 ps      530 ps      50 to 0 ps
``wb_done``     in   625 ps       720 ps      735 ps      65 to 10 ps
``wb_grant``    in   625 ps       725 ps      750 ps      95 to 10 ps
``csr_rdata``   out  775 ps       760 ps      785 ps      0 ps
``csr_ready``   out  850 ps       825 ps      820 ps      0 ps
``dlb_low``     out  625 ps       570 ps      585 ps      0 ps
``err_fatal``   out  625 ps       520 ps      465 ps      0 ps
``err_proto``   out  625 ps       540 ps      530 ps      0 ps
``init_done``   out  625 ps       590 ps      605 ps      0 ps
``rsp_data``    out  1040 ps      900 ps      835 ps      0 ps
``rsp_valid``   out  1040 ps      895 ps      845 ps      0 ps
``scan_out``    out  825 ps       880 ps      885 ps      0 ps
``snp``         out  625 ps       745 ps      710 ps      0 ps
``snp_valid``   out  850 ps       840 ps      850 ps      0 ps
``wb_data``     out  625 ps       625 ps      660 ps      0 ps
``wb_hdr``      out  625 ps       635 ps      715 ps      0 ps
``wb_req``      out  850 ps       850 ps      865 ps      0 ps
``wb_valid``    out  800 ps       845 ps      890 ps      0 ps
==============  ===  ===========  ==========  ==========  =================

The shift mode keeps its maximum delays and takes the same minimums. The
minimums of the second split are those of the top's launch registers and
spine buffers as they stood after the first split. ``make budgets`` on the
derivative's final layouts holds the top to these figures in all eight
placements, in both modes.

A third split took two groups again, from W-T5 and W-B4
(``budget_split.py --groups err_fatal mrsp_data --top-minimum``), and left
the others at the second split. The east banks' ``err_fatal`` is captured
in ``u_station3``, whose register lay 460 um west of their pins, drawn by
the error chain to the front end. The top's part of that path took
608.7 ps through slew buffers against a maximum of 465 ps, while the
bank's part, a register output, kept 441.7 ps. On W-B4 the bank padded
every ``mrsp_data`` bit to its 30 ps minimum (303 of its 1,325 hold cells),
because the data register's clock gate puts those flops about 24 ps after
the mean, while the top delivered at least 63.5 ps. The minimum therefore
rises to what the top delivers less 10 ps. The figures are listed below.

==============  ===  ==========  ==========  ==========  ==========
Pin group       Dir  Split 2     Minimum     Split 3     Minimum
==============  ===  ==========  ==========  ==========  ==========
``mrsp_data``   in   900 ps      30 ps       925 ps      50 ps
``err_fatal``   out  465 ps      0 ps        755 ps      0 ps
==============  ===  ==========  ==========  ==========  ==========

10.3 Port registers and the root trim
-------------------------------------

The ECO stage trims each clock on its own port registers
(``ROOT_TRIM_EACH``). On W-T4 the tree put ``clk``'s port registers
46.7 ps apart, from the west front end (``u_front``) to the centre's mesh
registers (``u_mrsp``), so their midpoint must lie within 6.6 ps of
450 ps. A cell added at the pin moves it by 17.8 ps (BUFx2) to 24 ps
(BUFx4), so the derivative's ECO also sizes the delay and trim cells at the
clock pins in place to the midpoint nearest 450 ps (``ROOT_TRIM_SIZES``).
The sizes are BUFx2 only, the trim cells' own width, because the cells
keep their places. A wider cell overlapped the next trim cell on W-T5, and
a delay cell at ``clk``'s root gave the tree 45 ps of slew on W-T4.
``axi_clk``'s tree-stage target is 455 ps. At 490 ps its flops lay at
499.5 ps after the tree and its port registers at 490.7 to 494.9 ps routed
(W-T5), which no size of the list pulls back nearer than 40.8 ps early. At
455 ps they lie at 440.2 to 444.7 ps routed (W-T7), and the trim adds no
cell.

As on every top, the ECO resizes the driver of every pin over its slew
limit and puts a BUFx4 beside the driver of a net that sizing leaves over
it (``ECO_SLEW_SIZING``, ``ECO_SLEW_BUFFER``), since the top's ECO runs no
electrical repair of its own. The derivative's ECO repairs port inputs
under 70 ps in its own two-corner reading, 55 ps plus the 12.2 ps by which
it read W-T3's port inputs above the single-corner check. The top leaves
setup to the ECO (``GRT_SETUP_MARGIN``), because the repair at global route
sizes the whole layout before detailed routing.
