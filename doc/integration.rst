.. ==========================================================================
.. integration.rst : integration notes for the chip
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: integration notes
==============================================

1. Block
========

One snoop filter (``sf_top``) is placed beside each of the 16 LLC slices. It
connects to the LLC tag pipeline and the AXI fabric on its west edge, the
mesh stop on its north edge and the home agent on its south edge. Its ports
and transfers are defined in the interface specification, and the budgets
of its ports in the clocking and constraints document, section 4.1. The die
is 695.52 by 272.70 um, with the west pins on M4 and M6 and the north and
south pins on M7 near the centre of the edge (floorplan and grid document,
sections 4 and 6). The top routes on M1 to M7 and leaves M8 and M9 to its
power mesh.

2. Hand-off views
=================

The block is handed off with the views below, which ``make handoff``
collects for each level in ``build/handoff``. Both levels have been routed,
but the top's extraction stopped on 174 faults of its routed layout (project
check runs, section 5), so the top has no parasitics yet and its hand-off is
incomplete. Every figure that rests on the SRAM macros is an estimate,
because the macros have a typical view only.

==========  ================================================================
View        Content
==========  ================================================================
GDS         the top with the eight banks merged, one file
LEF         abstract of the top, pins and blockages
Liberty     timing model of the top at the slow, typical and fast corners
netlist     final Verilog netlist with the scan chains stitched, with and
            without power pins
SPEF        parasitics of the routed top from the final stage, one file
SDC         constraints of the functional and shift modes
==========  ================================================================

3. Clocks and resets
====================

``clk`` (1,250 ps) and ``axi_clk`` (2,500 ps) are separate ports. ``axi_clk``
must come from the chip's clock controller as ``clk`` divided by two, with
its rising edges aligned with every second rising edge of ``clk`` at the
block's pins. The two clocks are related, and the paths between them are
timed, so both must be balanced to each other in the chip's tree. The port
budgets assume that the neighbours' flops are clocked 450 ps after the
block's clock port, which is also the mean clock arrival at the block's own
port registers.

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

4. Obligations of the neighbours
================================

4.1 LLC tag pipeline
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

The protocol model of the interface (chapter "Protocol models") checks the
block against these rules, and the last three are the ones it needed to hold
ownership and data without an order between the LLC's downgrade and a
back-invalidate.

An uncorrectable request costs its sender one credit. It is a fatal error of
the link, and the chip must reset the block and the tag pipeline together.

4.2 Mesh stop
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

4.3 Home agent
--------------

The home agent accepts writebacks with ``ha_wb_ready``. It must accept a
writeback without waiting for any request to the LLC for the same line,
because every request for that line is answered with conflict until the
second beat is accepted. The two beats of a line come in order, with no
beat of another line between them.

5. Scan ports and strap
=======================

``scan_en``, ``scan_in[35:0]`` and ``scan_out[35:0]`` reach the 36 chains
that the specification lists in section 7. ``scan_en`` must be low in
functional operation. In shift mode both clock ports run at 10,000 ps from
the tester. Each scan flop inverts, so the data inverts along each chain.

``slice_id[3:0]`` is a static strap, the number of the slice. It must be
stable before ``rst_n`` rises and may change only while ``rst_n`` is low.

6. Power
========

The chip's power and IR analysis should use the macro figures below. They
are estimates, since the macro views are typical only.

======================  =======  ==========  ==========
Macro                   Count    Each (mW)   Total (mW)
======================  =======  ==========  ==========
fakeram_256x128         32       2.0         64.0
fakeregfile_64x64       40       0.5         20.0
total                   72                   84.0
======================  =======  ==========  ==========

A bank carries 10.5 mW of macro power (four directory macros and five
register files). The top is fed from bumps on M9, 40 um apart in both
directions for each rail, with the VDD and VSS bumps offset by half a pitch
(floorplan and grid document, section 7). The IR-drop limit of 3% a rail is shared as 1.0% for the bank, from its M6
pins, and 2.0% for the top, from the bumps. Standard-cell power comes from
the sign-off power check on the activity of the workload run, which has not
run yet.
