.. ==========================================================================
.. integration.rst : integration notes for the chip
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: integration notes
==============================================

1. Block and pins
=================

One snoop filter (``sf_top``) is placed beside each of the 16 LLC slices. It
connects to the LLC tag pipeline and the AXI fabric on its west edge, the
mesh stop on its north edge and the home agent on its south edge. Its ports
and transfers are defined in the interface specification, and the budgets
of its ports in the clocking and constraints document, section 4.1.

The die is 704.16 by 274.86 um and holds the eight bank partitions
(``sf_bank``, 164.16 by 110.16 um each) in two rows around a central spine
(the floorplan and grid document, sections 4 and 5). The top routes its
signals on M2 to M7 and carries only supply on M8 and M9. Its 980 signal
pins are on the die edge, 253 on the west edge on M4 and M6 and 727 on the
north and south edges on M7, the one routing layer of the top that passes
over the banks.

The pin groups are listed below.

=============================================================================  =====  ======  ===========================================
Pins                                                                           Edge   Layer   Place
=============================================================================  =====  ======  ===========================================
``tp_*``                                                                       West   M4 M6   the spine, 30 um either side
``axi_*``, ``axi_clk``, ``rst_n``, ``rst_axi_n``, ``slice_id``, ``scan_en``    West   M4 M6   the whole edge
chains 32 to 35                                                                West   M4 M6   the whole edge
``clk``                                                                        North  M7      x = 357.456 um, over the channel between
                                                                                              ``u_bank1`` and ``u_bank2``
``mesh_*``                                                                     North  M7      60 um either side of the centre
``ha_*``                                                                       South  M7      60 um either side of the centre
chains ``4b`` to ``4b+3`` of ``u_bank0`` to ``u_bank3``                        North  M7      within 20 um of the bank's middle
chains ``4b`` to ``4b+3`` of ``u_bank4`` to ``u_bank7``                        South  M7      within 20 um of the bank's middle
``VDD``, ``VSS``                                                               --     M9      every M9 strap of the rail (section 5)
=============================================================================  =====  ======  ===========================================

The clock pin lies at the spine centre, so that the trunk runs down the
channel to the middle of the spine and reaches both ends of the die
equally. The chip's clock route must therefore reach the north edge at that
point. Each bank's scan pins lie on the edge beside that bank, so no scan
wire crosses the die inside the block.

The bank is delivered as a level of its own. Its 830 signal pins are on
its south edge on M5, with ``clk`` at the middle of that edge (82.08 um), and
its supply pins are its M6 straps. Its LEF blocks M1 to M6 over the whole
bank.

2. Hand-off views
=================

``make handoff`` collects the views of each level in
``build/handoff/<level>/``. Each folder holds a ``MANIFEST.txt`` with the
size, SHA-256 and make target of every file and the commit that made them.
The hand-off ends with ``make check-views``, which compares the ports of
every view with the level's netlist (the project check runs, section 9).

The files of each level are listed below.

==============================  ==================================================================
File                            Content
==============================  ==================================================================
``<level>.gds``                 layout with fill. The top's GDS contains the eight banks, merged
                                from the bank's GDS
``<level>.lef``                 abstract, pins and blockages
``<level>_slow.lib``            timing model at the slow corner
``<level>_typical.lib``         timing model at the typical corner
``<level>_fast.lib``            timing model at the fast corner
``<level>.v``                   final netlist with the scan chains stitched
``<level>_power.v``             the same with ``VDD`` and ``VSS`` as supply ports
``<level>.spef``                parasitics of the routed level, the one SPEF for every corner
``<level>_func_routed.sdc``     func mode as written after extraction, with propagated clocks
``<level>_func.sdc``            func mode constraints, resolved from the final layout
``<level>_shift.sdc``           shift mode constraints, resolved from the final layout
``<level>_scan_chains.txt``     ports, clock, length and flop order of every scan chain
``<level>_spares_base.txt``     spare cells of the base layout by cluster, type and place
``<level>_spares_eco1.txt``     spare cells of the layout after ECO 1, the same columns
``MANIFEST.txt``                file list and notes
==============================  ==================================================================

The hand-off is made from the layouts after ECO 1 (section 8). The two spare lists of each level (``sf_bank_spares_base.txt``
and ``sf_bank_spares_eco1.txt``, and the same for ``sf_top``) are written
by ``checks/spares.py`` from the level's final DEF before and after the
ECO. Each line gives a spare's cluster, instance, master, place (``x_um``,
``y_um``) and state (``free`` or ``used``), and a last line gives the count
of each type with the number used. A spare that the list gives as used is
not free for a later ECO.

The LEF and Liberty views of ``sf_bank`` are read by the top and are
delivered with the bank only. Both netlists contain the decap cells, which
are placed at both levels before detailed routing, and leave out the fill,
which is in the GDS alone. The SRAM macros are empty cells in the GDS,
because the kit has no layout for them.

2.1 Constraints and reference pins
----------------------------------

The func and shift SDC files are complete in themselves and source no other
file. ``make handoff`` reads each mode's constraints on the level's final
layout at the slow and the fast corner with the clock tree built, and
writes them out again. Sign-off's extracted parasitics are used where a
sign-off run newer than the layout has left them, and the flow's SPEF
otherwise. The files use ps and fF and set the clocks as propagated, so
they serve only a built tree.

A port budget counts from the mean clock arrival at the level's registers
(the clocking and constraints document, section 4). In the hand-off files
that instant is a register clock pin near the mean, named as the reference
pin of every input and output delay of its clock. The budgets count from
that pin's arrival at each corner, so one file holds at SS and at FF. A
budget written as a plain number against the clock would hold at one
corner only, because the tree's insertion differs between the corners
(the clock insertion table gives both).

The head of each hand-off SDC file names the reference pin of each clock,
with its arrival, the mean arrival of the level's registers and the
offset between them at both corners, as ``make handoff`` found them on the
handed-off layout with sign-off's parasitics. The func and shift files of
one level share them. Every layout has pins of its own, so they are taken
from the files delivered with it.

Note that the timer credits back the clock path that a reference pin shares
with the register at the other end of a port path, as reconvergence
pessimism. Another register near the mean gives the same budgets but
another credit. In the bank's shift mode on B7 the credit on the path to
``err_proto`` at SS was 16.9 ps against the reference pin and 6.2 ps
against ``u_pet.line[1356]$_DFFE_PP_/CLK``, so the chip's timing run must
use the files as delivered.

``make handoff`` then times both modes on the hand-off netlist and SPEF, one
corner a session, once with the resolved file and once with the project's
own constraints, and fails unless the two agree (the project check runs,
section 9).

3. Clocks and resets
====================

3.1 Clocks
----------

``clk`` (1,250 ps) and ``axi_clk`` (2,500 ps) are separate ports. ``axi_clk``
must come from the chip's clock controller as ``clk`` divided by two, with
its rising edges aligned with every second rising edge of ``clk`` at the
block's pins. The two clocks are related, and the paths between them are
timed, so both must be balanced to each other in the chip's tree.

Inside the block, each clock pin drives a chain of delay cells ahead of
the root buffer of its tree, on T47 two BUFx4 for ``clk``, and two BUFx4
and three HB4xp67 for ``axi_clk``. The root buffer of ``clk`` is fixed
beside its pin. The chains pad the clock arrival at the block's port
registers to 450 ps after its pin at the slow corner. The tree stage pads
the mean of each clock's flops towards 450 ps on estimated wires, and the
ECO stage adds one more BUFx4 at both pins alike, on the extracted wires,
while the port registers centre more than half a cell early (the clocking
and constraints document, section 3.2). The port budgets assume that the
neighbours' flops are clocked at that instant, so the chip must clock them
450 ps after the block's clock pin.

The clock targets are listed below. The clock insertion table, which
``make clock-table`` writes from the final layouts of both levels with
sign-off's parasitics, judges the handed-off layouts against them and
gives the insertion of every instance, clock and kind of sink at both
corners, the arrival of every port register and the insertion at each
bank's clock pin. The plan and the built trees are described in the
clocking and constraints document, section 3.

===================================================  ===============
Quantity                                             Target
===================================================  ===============
Insertion, clock pin to any flop or SRAM clock pin   600 ps or less
Skew over the top and all eight banks, flops         100 ps or less
Skew with the SRAM clock pins included               100 ps or less
Port registers                                       450 +/- 30 ps
===================================================  ===============

3.2 Resets
----------

Both resets are synchronous to their clocks and active low. Their minimum
lengths and the neighbours that share them are listed below.

=============  ===========  ===========  ==============================================
Reset          Clock        Minimum      Shared with
=============  ===========  ===========  ==============================================
``rst_n``      ``clk``      16 cycles    the tag pipeline, the mesh stop and the home
                                         agent, released in the same cycle
``rst_axi_n``  ``axi_clk``  8 cycles     the master port of the AXI fabric, so that no
                                         transfer stays open across it
=============  ===========  ===========  ==============================================

After ``rst_n`` rises the block clears its directory for 256 cycles and then
returns four request credits a bank, one a cycle. ``tp_req_valid`` is
ignored until the clear is done. While ``rst_axi_n`` is low the AXI slave
drives no valid from its first ``axi_clk`` edge on, and a pending response is
lost.

``slice_id[3:0]`` is a static strap, the number of the slice. It must be
stable before ``rst_n`` rises and may change only while ``rst_n`` is low.

4. Scan chains
==============

``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]`` reach the 36 chains
that the specification lists in section 7. ``scan_en`` must be low in
functional operation. In shift mode the tester drives both clock ports with
the same 10,000 ps clock, in phase, and each chain stays within one clock
domain.

The chains of B7 and T14 are listed below. The spare flops, which join the
chains (the specification, section 12.2), and the flops of later RTL
changes lengthen them, and the scan-chain file of each hand-off gives its
layout's own. Chain ``4b+3`` of every bank is one flop longer than the
other three.

=====================  ============  ===========  ===================================  ==============
Chains                 Registers     Clock        Pins                                 Flops
=====================  ============  ===========  ===================================  ==============
``4b`` to ``4b+3``     bank ``b``    ``clk``      beside bank ``b``, north for b = 0   1,084, 1,084,
                                                  to 3 and south for b = 4 to 7        1,084, 1,085
32 to 34               top           ``clk``      west edge                            2,288, 2,288,
                                                                                       2,289
35                     top           ``axi_clk``  west edge                            111
=====================  ============  ===========  ===================================  ==============

A chain through a bank has no flop of the top, so its length is that of the
bank's chain. The longest chain, 2,289 flops, sets the number of shift
cycles. The chains are stitched by placement (the floorplan and grid
document, section 9).

The order of each level's chains is delivered as
``<level>_scan_chains.txt`` in its hand-off folder, written by
``make scan-order`` from the level's final netlist. It gives each chain's
ports, clock, length and number of inversions, and then its flops from
position 1, the flop whose scan input is driven from ``scan_in``. The top's
file names the flops of a bank through the bank instance (for example
``u_bank0/u_wb.wb_data[227]$_SDFF_PP0_``). Every scan flop has only an
inverting output, and hold buffers and inverters on a chain add to the
count, so ``scan_out`` gives the data inverted when the file's count is odd.
The file is made only when every chain is traced from its ``scan_in`` to its
``scan_out`` in one clock domain and matches the order stitched at
placement.

5. Power
========

The sign-off power run on the activity of the workload gives 146.6 mW at
0.7 V for the block (run T26), and 16.7 mW for a bank alone on the activity
of bank 0 (run B16), so each rail of the block carries 209 mA. Each memory
clock pin has a clock gate of its own, so the figures follow the
workload's access rates (the specification, section 9). The chip's power
and IR analysis should use the macro figures below. They are estimates,
since the macro views are typical only.

======================  =======  ==========  ==========
Macro                   Count    Each (mW)   Total (mW)
======================  =======  ==========  ==========
fakeram_256x128         32       2.0         64.0
fakeregfile_64x64       40       0.5         20.0
total                   72                   84.0
======================  =======  ==========  ==========

A bank carries 10.5 mW of macro power (four directory macros and five
register files). Decap cells fill part of the free rows at both levels,
first beside the clock drivers and along the macro halos.

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add. The bank may drop 1.0%, measured from its M6 pins, and the
top 2.0%, measured from the bumps (the floorplan and grid document,
section 7).

The top's grid ends in M8 and M9 straps of 1.9 um on a 6 um set pitch, and
the M9 straps are its supply pins. The top's drop figures assume the bump
pattern below.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Bump pitch of each rail          40 um in x and in y
VSS bumps against VDD bumps      offset by 20 um in x and in y
Landing pad                      16 um square on M9
Pad connection                   every M9 strap of its rail under the pad,
                                 two or three straps
===============================  ==========================================

The chip must feed each rail at least this densely over the whole die,
with bumps at a pitch of 40 um or less and each landing joining the M9
straps of its rail over at least 16 um. A sparser pattern, or one point of
contact a bump, puts the top's drop outside its 2.0% share.

6. Obligations of the neighbours
================================

6.1 LLC tag pipeline
--------------------

The tag pipeline must:

* hold no request credits in reset, and send a request to a bank only with a
  credit for it
* send well-formed requests with correct SECDED check bits and
  ``la[3:0]`` equal to ``slice_id``
* retry every request answered with ``conflict``
* keep the requests of one core for one line in their original order across
  retries, so that no later request of that core for that line is sent while
  an earlier one awaits retry
* use the returned presence vector for its own snoops, since the filter
  sends only back-invalidates
* grant E only when no other core is present, and downgrade any single
  other holder, because the response does not carry the entry's state
* run one transaction a line at a time
* when a core that it snoops answers that it holds no copy, send LOOKUP for
  the line until it no longer conflicts before it reads memory, so that a
  dirty line on its way to the home agent is never read stale

The message model of the protocol model checks (section 4) holds with
these rules in place. It needed the last three to keep ownership and data
correct without an order between the LLC's downgrade and a
back-invalidate.

An uncorrectable request costs its sender one credit. It is a fatal error of
the link, and the chip must reset the block and the tag pipeline together.

6.2 Mesh stop
-------------

The mesh stop must:

* return one snoop credit a snoop buffer on ``mesh_snp_credit``, and may do
  so from the first cycle after ``rst_n`` rises
* never hold more than 255 credits returned and unused, the size of the
  block's 8-bit counter
* deliver each back-invalidate to every core in its mask, and return one
  acknowledgment from each of them, echoing the bank (``la[6:4]``) and the
  entry of the snoop
* let any core return dirty data, whatever state the filter recorded
* send a dirty acknowledgment as two flits in consecutive cycles, beat 0
  first
* send a flit only with a response credit, which the block holds back while
  its dirty slots run short

The snoop opcode field is shared with the LLC's own snoops, and the block
sends only back-invalidates (opcode 1).

Each core must answer a back-invalidate at once from its cache state, never
holding it behind its own outstanding request for the line, or the two wait
for each other. A fill that arrives after the core has answered a
back-invalidate for the same line is used once and not kept, and a store is
not performed with it but requested again. A core's modified data reaches the
LLC before its EVICT is sent.

6.3 Home agent
--------------

The home agent accepts writebacks with ``ha_wb_ready``. It must accept a
writeback without waiting for any request to the LLC for the same line,
because every request for that line is answered with conflict until the
second beat is accepted. The two beats of a line come in order, with no
beat of another line between them.

7. Limits of the views
======================

The SRAM macros have a typical timing view only, which the constraints
derate by 10% at every corner. Every path, clock figure and Liberty arc
that passes through a macro is therefore an estimate.

The flow extracts each routed level once, with the one extraction model of
the kit, so one SPEF serves the slow, typical and fast Liberty alike and no
SPEF is written for another corner. The clock figures of section 3.1 come
from that extraction. The sign-off results of the final layouts are
recorded with their runs.

The hand-off SPEF of each level is the open extractor's (OpenRCX), run on
the final DEF with the kit's rules file, its first model and the cut
resistances that sign-off sets, which is how sign-off extracts the layout
(the clocking document, section 6). On B16 and T26 every net has the same
resistance and ground and coupling capacitance in the hand-off SPEF as in
sign-off's, and the top's port registers arrive at the same time on both
(``make check-extraction``). The router's own extraction is not used,
because it reads 2 to 21% more capacitance than sign-off's, by net class,
and put the top's port registers up to 11.8 ps from sign-off's arrivals on
T23 (the clocking document, section 6.1).

8. Metal-only ECOs
==================

Once the base layers of a release are fixed, a change is made as a
metal-only ECO on the spare cells that both levels carry (the
specification, sections on spare cells and on ECO 1 of release 1.3). Such
an ECO changes only metal and via layers. The views of the block keep
their outline, pins and ports, and the netlists gain no cell.

ECO 1 is the example for the next ECO, which is made in the following
steps:

1. The change to the RTL, the reference model and the testbench is written
   as one patch, ``eco/ecoN.patch``. ``rtl/``, ``tb/`` and ``model/`` keep
   the content of the base, and make applies the patch to a copy.
2. Each level synthesizes the patched RTL on its own. That netlist is the
   one that equivalence compares the ECO's layout with.
3. A gate-level patch is written for each level that changes, in the
   format given at the head of ``flow/eco_spares.tcl``.
4. make maps the patch onto the nearest free spares of the previous final
   database and routes it with metal and via changes only. The targets of
   ECO 1 (``eco1-bank``, ``eco1-top``) show the settings: ``ECO_BASE_DIR``
   names the folder of the previous final database and ``ECO_PATCH`` the
   patch.
5. Each level is signed off with a configuration of its own, which carries
   a frozen table against the previous final DEF (base layers, pins and
   outline) and goals of 0 cells added, removed, moved and resized, as
   ``sf_bank_eco1`` and ``sf_top_eco1`` do. The project's own checks of
   the layouts after ECO 1 run as ``make checks-eco1``.

A gate-level patch lists its cells as ``{name type pins group}``. The cells
of one group go to one cluster, the nearest with a free spare for each of
them. Each pin of a cell names its net in one of the forms below.

==============================  ==================================================================
Reference                       Net
==============================  ==================================================================
``@INST/PIN``                   the net on that pin of the base layout
``>INST/PIN``                   the cell's output, which takes that input pin of the base layout
                                over from its net
``>loads:INST/PIN!CELL,...``    the cell's output, which takes over every load of the net on
                                ``INST/PIN`` but the named cells and the scan inputs
``@tree:PORT``                  the input port's net, or its nearest buffered copy
``@apart:INST/PIN:PORT``        the input of the cell that drives ``INST/PIN`` that does not come
                                from ``PORT`` through buffers and inverters
``0``, ``1``                    the tie net of the spare's own cluster
``NAME``                        a net of the patch
==============================  ==================================================================

A spare flop keeps its clock, scan enable and scan input, so its place in
the scan chain does not change. The spares that ECO 1 uses are no longer
free, and the spare list after ECO 1 marks them used. No cell can be
added, so a new path that needs hold repair takes the spare delay cells
(HB1xp67, and HB2xp67 in the bank's full clusters).

9. The 1 GHz grade
==================

The 1 GHz grade has the function of the 800 MHz grade (the base RTL with
ECO 1), the same pins, outline, macros and floorplan, and behaves alike at
every functional port in every cycle of the func mode. The grade's scan
chains keep their ports and clocks, and its chain order is given in its
own scan-chain file. The grade's top places the writeback buffer's cells
with extra room beside them, which the 800 MHz top does as well (the
record of the layout repair, section 1).

9.1 Clocks and budgets
----------------------

The grade needs ``axi_clk`` at exactly half the frequency of ``clk``, with
its rising edges aligned with every second rising edge of ``clk`` at the
block's pins, as in the 800 MHz grade. The crossings between the two clocks
are built on that ratio, so the grade must not be clocked with ``axi_clk``
at 400 MHz. The neighbours' flops must still be clocked 450 ps after the
block's clock pins. The clocks and the neighbours' budgets of the two
grades are listed below.

=================================  =============  =============
Item                               800 MHz        1 GHz
=================================  =============  =============
``clk``, func mode                 1,250 ps       1,000 ps
``axi_clk``, func mode             2,500 ps       2,000 ps
Both clocks, shift mode            10,000 ps      10,000 ps
``tp_*`` input and output delay    810 ps         648 ps
``mesh_*`` input and output delay  680 ps         544 ps
``ha_*`` input and output delay    560 ps         448 ps
``axi_*`` input and output delay   1,000 ps       800 ps
Other ports, func mode             50% of cycle   50% of cycle
Minimum delay of every port        0 ps           0 ps
=================================  =============  =============

The bank's own budgets are those of the grade's constraints
(``constraints/1ghz``), and the hand-off's budget table gives the margin
that the grade's top leaves each bank pin group.

Inside the grade's top, the ECO stage trims each clock on its own port
registers, so that the port registers of both clocks centre on 450 ps on
the extracted wires. On G-T13 it added one BUFx4 at ``axi_clk`` and none
at ``clk``. The grade's clock targets are those of section 3.1, and the
grade's clock insertion table, which its hand-off holds, judges its
layouts against them and gives every instance.

9.2 Hand-off
------------

``make handoff`` writes the grade's views to ``build/handoff/1ghz/<level>/``
with the same files and manifest as section 2, except that each level has
one spare list (``<level>_spares.txt``, every spare free). The folder also
holds the grade's clock insertion table (``clock_table.rst``) and the
budget table of its layouts (``budgets.rst``), and ``make handoff`` runs the
view check on both grades.

10. The wide derivative
=======================

The wide derivative of the block is made for the chip's second die, whose
region is at most 240 um tall. It is built from the RTL of ECO 1 with a
directory patch of its own and has the function of the 800 MHz grade, the
same pins on the same edges and the same clocks, modes, budgets and
behaviour at every functional port in every cycle of the func mode, in a
wider and lower outline with 104 macros. The specification, section 15,
gives the requirements that change.

10.1 Outline, pins and macros
-----------------------------

The derivative's outline and macros are listed below against the 800 MHz
base.

=================================  ==========================  ==========================
Item                               800 MHz base                Wide derivative
=================================  ==========================  ==========================
Top die                            704.16 x 274.86 um          825.12 x 239.22 um
Bank die                           164.16 x 110.16 um          194.40 x 92.34 um
Spine                              50.22 um                    50.22 um
``clk`` pin                        north edge, spine centre    north edge, spine centre
Directory macros                   32 ``fakeram_256x128``      64 ``fakeram_256x64``
Register files                     40 ``fakeregfile_64x64``    40 ``fakeregfile_64x64``
Macro clock gates a bank           14                          18
=================================  ==========================  ==========================

The pins keep their edges, layers, groups and order. The regions of the
tag pins on the west edge and of the mesh and home agent pins on the north
and south edges keep their place relative to the spine and the die centre,
and the banks' scan pins stay beside their banks, so most pins move with
the wider die. The chip's floorplan must take the pin places from the
derivative's LEF, not from the base's. The bump pattern of section 5
holds over the derivative's die.

The IR analysis takes 1.0 mW for each ``fakeram_256x64`` and 0.5 mW for each
register file, 64.0 and 20.0 mW for the block (84.0 mW, as the base).

10.2 Clocks, budgets and hand-off
---------------------------------

The derivative's clocks are those of the 800 MHz grade (section 3), with
``axi_clk`` at exactly half of ``clk``, and the neighbours' flops 450 ps
after the block's clock pins, so the neighbours' budgets of section 6 are
unchanged. The bank's own budgets are those of the derivative's constraints
(``constraints/wide``), split for its longer spine (the clocking document,
section 10.2). The top's root delay differs from the base's. On W-T7 the
``clk`` pin drives the root buffer with no delay cell and ``axi_clk``
drives six BUFx4 and one HB4xp67, and the ECO stage, which sizes its trim
among cells of the trim cell's width towards a centre of 450 ps for the
port registers of each clock, added none (the clocking document, section
10.3).

``make handoff`` writes the derivative's views to
``build/handoff/wide/<level>/`` with the files and manifest of section 2 and
one spare list a level (``<level>_spares.txt``, every spare free). The
folder also holds the derivative's clock insertion table
(``clock_table.rst``) and the budget table of its layouts
(``budgets.rst``), and ``make handoff`` runs the view check on it.

The derivative's clock targets are those of section 3.1 and its goals
those of the specification, section 15.5. Its clock insertion table, which
its hand-off holds, judges its layouts against them and gives every
instance.
