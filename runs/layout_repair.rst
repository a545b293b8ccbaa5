.. ==========================================================================
.. layout_repair.rst : record of release 1.7, the layout repair
.. ==========================================================================

=============================================================
Glenelg-SF snoop filter: release 1.7, the layout repair
=============================================================

Release 1.7 lays out the writeback mend of release 1.6 again where its
layouts missed: the 1 GHz top, which did not route (G-T11), the base top's
hold buffers and spare flops (T40), and the wide derivative's port
registers, budgets and bank hold buffers (W-T5, W-B4). The RTL, the
testbench and the model are those of release 1.6. Setup is at SS and hold
at FF throughout. Every figure of sections 1 to 3 is the flow's own unless
it names sign-off.

1. The 1 GHz top
================

G-T11 placed the writeback buffer (``u_wb_gather``, 2,464 cells) in the
spine centre, where the pins of the mesh and home-agent ports cross the
spine. Its cells filled 0.65 of the area of the 20 x 20 um bins at x 340
to 380 um, with about 7,600 pins a bin. Global routing left 10,132 gcell
edges over their adjusted capacity there, and every one of the detailed
route's 1,239 violations lay at x 340 to 380 um, y 110 to 170 um (551 on
M2, 476 on M4). The nets in the congested gcells were the buffer's own,
the port nets and 891 buffers of the placement's setup repair, which the
800 MHz top does not need there.

The ideas judged at global route before one was laid out are listed below.

========================================  ===================  ==============================
Trial (from G-T11's floorplan)            Setup before repair  Global route
========================================  ===================  ==============================
Placement density 0.40 (0.55)             -153.3 ps            worse timing, more upsizing
Placement density 0.35                    -172.6 ps            11,355 edges over after repair
Partial blockage (35%) over the centre    --                   placement failed on fixed taps
Buffer entries fenced east of the centre  -141.4 ps            demand 581% of capacity
12 sites of padding a side on the buffer  -126.8 ps            5,480 edges over, 6,150 after
========================================  ===================  ==============================

A lower density spread every module and lengthened the paths that the
1 GHz clock already found long, and the fence drew the buffer's wires
through the crossing. Padding spreads the buffer's cells alone: the centre
bins held 0.42 to 0.56 of their area. Global placement takes the padding
from ``PLACE_PADDING_INSTANCES``. G-T12 was laid out with it and G-T13
with the top's seven spare flops a cluster as well (section 2).

=====  ============  ==============  ========  ========  ===========  =====
Run    Global route  Detailed route  Setup     Hold      Cell area    DRC
=====  ============  ==============  ========  ========  ===========  =====
G-T11  10,132 edges  1,239 left      +17.0 ps  -23.9 ps  5,882.2 um2  8,174
G-T12  6,150 edges   0 at pass 5     +19.4 ps  +2.1 ps   5,961.0 um2  0
G-T13  6,114 edges   0 at pass 7     +32.6 ps  +3.2 ps   5,919.9 um2  0
=====  ============  ==============  ========  ========  ===========  =====

Sign-off's slack, electrical and routing checks (``--only``) on G-T12
and G-T13 failed only on the pending rows of G-T11, which had nothing
left under them: setup +33.4 and +33.3 ps, hold +2.5 and +3.2 ps. The
1 GHz top still repairs setup on the global routes (G-T13: -84.4 ps
before the repair, +19.5 ps after it).

2. The base top
===============

T40 kept 84 spare flops among its 8,499 flops (0.99% against 1%), and
3.36% of its cell area in hold buffers (2,433 buffers, goal 2.5%). Its
hold buffers were followed to their first sink: 526 fed ``u_mrsp`` and
373 the stations, which in release 1.3 needed few. They came from the
setup repair on the global routes. T40's global routes detoured round the
writeback buffer and read -83.0 ps at ``u_snp_arb`` (+122.3 ps at the
tree stage), so the repair ran, and it pads every hold end that it meets,
110 and 824 buffers on a clock tree that the global routes read at 472 to
526 ps (437 to 447 ps at placement). On those routes the spine centre's
registers arrived about 30 ps after the budgets' reference register in
``u_csr``, and the mesh inputs read down to -45.1 ps.

The runs are listed below. Setup and hold are the final layout's where
the run reached it, and otherwise those of the stage where it stopped
(the detailed route of T41 and T44).

===  ===================================  ============  ========  ========  ============  ======
Run  Change from T40                      Global route  Setup     Hold      Hold buffers  DRC
===  ===================================  ============  ========  ========  ============  ======
T41  7 spare flops, setup margin -100 ps  9,941 edges   -94.1 ps  --        --            204
T42  setup margin -100 ps                 6,661 edges   +69.1 ps  +2.1 ps   2.22%         0
T43  T41 again                            9,941 edges   --        --        --            204
T44  T41 with the padding of section 1    9,368 edges   -95.3 ps  -12.2 ps  --            41,803
T45  T44 with setup margin -1000 ps       9,368 edges   +36.9 ps  +2.3 ps   1.57%         0
===  ===================================  ============  ========  ========  ============  ======

Seven spare flops a full cluster (112 of 8,499, 1.32%) redraw the whole
placement, since the clusters are fixed before the incremental global
placement. T41 ended its route with 204 violations in the spine centre
(x 363 to 365 um), and T43, the same settings, repeated it exactly; its
ECO was stopped at 98. Global-route trials of other spare grids (91, 96
and 104 flops) overflowed 9,106 to 9,885 edges. T44 read -175.5 ps at
global route, under the margin of -100 ps, and the repair added 16,307
buffers that the router could not route. T45 carries the padding, seven
spare flops and a margin of -1000 ps, which leaves setup to the routed
ECO: it routed clean, with 1.57% of its 5,527.7 um2 in hold buffers
(1,165 buffers) and 112 spare flops (1.32%), and ECO 1 mapped onto it.

3. The wide derivative
======================

W-T5's ``axi_clk`` port registers lay at 490.7 to 494.9 ps before the
ECO's trim, because the tree stage's target of 490 ps put its flops at
499.5 ps, and the trim, sized among BUFx2 only, left them 40.8 ps early.
At a target of 455 ps they lie at 440.2 to 444.7 ps (W-T7) and the trim
adds no cell.

The east banks' ``err_fatal`` is captured in ``u_station3``, whose
register lay 460 um west of their pins on W-T5, drawn by the error chain
to the front end. The top's part of the path took 608.7 ps through slew
buffers (about 1.2 ps/um) against a maximum of 465 ps, while the bank's
part, a register output, kept 441.7 ps. The wide bank kept 303 of its
1,325 hold cells on ``mrsp_data``, padded to its 30 ps minimum, because
the data register's clock gate puts those flops about 24 ps after the
mean, while the top delivered at least 63.5 ps in every placement; 314
more sat at the dirty-line store's write data, whose macro asks 50 ps of
hold, and about 433 on scan paths. ``err_fatal`` and ``mrsp_data`` were
split again from W-T5 and W-B4 (the clocking document, section 10.2):
``err_fatal``'s output maximum from 465 to 755 ps, ``mrsp_data`` from
900 / 30 to 925 / 50 ps.

====  ================================  ========  =======  ===========  ===
Run   Change                            Setup     Hold     Cell area    DRC
====  ================================  ========  =======  ===========  ===
W-B5  budgets split again               +72.9 ps  +8.7 ps  3,189.4 um2  0
W-T6  axi_clk at 455 ps, on W-B5        +74.7 ps  +2.4 ps  5,750.1 um2  22
W-T7  W-T6 with placement density 0.50  +73.9 ps  +2.2 ps  5,771.0 um2  0
====  ================================  ========  =======  ===========  ===

On W-B5's views the placement at 0.55 left 10,130 tracks over in the
spine centre at global route (7,982 on W-T5), and W-T6's ECO ended with 22
violations at x 411 to 414 um. Densities of 0.45 to 0.60 were read at
global route, 0.50 gave the least overflow in the centre (8,958), and
W-T7 routed clean. On W-B5 and W-T7 with the flow's extraction, make
check-clock found none of the 984 port registers outside 450 +/- 30 ps
(the worst clk's, 29.0 ps early), make budgets passed (``err_fatal``
+335.2 ps) and the wide bank kept 2.18% of its cell area in hold buffers
(1,101 buffers). The store's write-data padding grew from 314 to 472
cells, most of them added at global route.

4. Release run
==============

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit ``d8e4976`` with an empty build folder, from 02:35:52 to
04:58:13 (142 min 21 s on 15 cores). Its final DEFs equal those of the
working runs byte for byte: B20, T45, G-B5, G-T13, W-B5 and W-T7, and
ECO 1 mapped onto B20 and T45 is E6. The wide layouts were built in the
clone by ``make wide-top THREADS=8`` beside it, while the grades' chain
was held with a stop signal, so that it could not start the wide steps,
until that build ended (04:03:57), and ``make signoff`` then found them
up to date. The sign-off results are listed below.

================  =======  ===============  ========  =======
Configuration     Verdict  Setup / hold     Power     IR drop
================  =======  ===============  ========  =======
``sf_bank``       PASS     +62.2 / +8.8 ps  16.66 mW  0.28%
``sf_top``        PASS     +37.1 / +2.3 ps  147.1 mW  0.57%
``sf_bank_eco1``  PASS     +62.5 / +8.8 ps  16.64 mW  0.28%
``sf_top_eco1``   PASS     +37.1 / +1.3 ps  147.0 mW  0.57%
``sf_bank_1ghz``  PASS     +61.2 / +9.2 ps  20.49 mW  0.42%
``sf_top_1ghz``   PASS     +33.3 / +3.2 ps  183.4 mW  0.75%
``sf_bank_wide``  PASS     +73.5 / +8.7 ps  18.20 mW  0.77%
``sf_top_wide``   PASS     +74.2 / +2.2 ps  160.4 mW  0.56%
================  =======  ===============  ========  =======

The verdict lines read::

  SIGNOFF PASS sf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_wide: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_wide: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads N/A in the clone, which has no locked files beside it;
``signoff run --only lock`` on the eight configurations in the working
checkout, whose locked files are the same, passed. ``record`` reads N/A
because ``--record`` wrote ``runs/signoff.csv``. ECO 1 added, removed,
moved and resized no cell and rerouted 155 nets in the bank and 21 in the
top. The mutant draws kept the bank survivors on the same lines as
before and survivor 106 of each top's control draw.

The project's checks are listed below. ``make signoff`` ended with
status 1, because ``make checks`` and ``make checks-eco1`` failed on
``make budgets``.

=================================  ================  ================  ================  =================
Check                              ``checks``        ``checks-eco1``   ``checks-1ghz``   ``checks-wide``
=================================  ================  ================  ================  =================
Flat setup / hold, func            +36.9 / +2.3 ps   +36.9 / +2.3 ps   +32.6 / +3.2 ps   +73.9 / +2.2 ps
Skew with SRAM pins / flops, SS    75.0 / 54.0 ps    74.7 / 53.9 ps    51.5 / 42.8 ps    58.6 / 54.1 ps
Port registers outside 450 +/- 30  0 of 983          0 of 983          0 of 983          0 of 984
Spare flops, bank / top            1.15% / 1.32%     same cells        1.15% / 1.24%     1.01% / 1.06%
Hold buffers, bank / top           2.06% / 1.57%     same cells        1.62% / 3.14%     2.18% / 1.14%
Port-input setup, bank / top       +74.2 / +83.5 ps  +74.2 / +83.6 ps  +56.3 / +67.1 ps  +76.0 / +111.1 ps
Budgets                            mrsp_valid: FAIL  mrsp_valid: FAIL  met               met
Lockstep with the ECO 1 bank       --                --                --                0 mismatches
=================================  ================  ================  ================  =================

``make budgets`` on the base reads::

  FAIL  func  setup mrsp_valid            -8.9 ps over the maximum of 800 ps, asked 0 ps, at u_bank7/mrsp_valid

The top's part of that path, from ``u_mrsp.flit_hdr[0]`` to ``u_bank7``'s
pin, takes 808.9 ps, and the flat path keeps +199.3 ps. T45 leaves setup
to its routed ECO, which repairs against the bank's timing view and not
against the budgets; T42, on T40's placement, met every budget. No layout
was run for it. The 1 GHz top keeps 3.14% of its cell area in hold
buffers against the 2.5% goal, because the grade still repairs setup on
its global routes, and that repair pads the hold ends that it meets.

``make handoff`` was run in the clone after ``make signoff``, in three
parts so that each ran after the checks that share its folder (``make
handoff GRADES=``, ``make handoff-1ghz``, ``make handoff-wide``). Each
ended with status 0, with the view-port and resolved-SDC checks passing
on both levels of the base's ECO'd layouts, the grade and the derivative.
``make clock-table`` then wrote ``runs/clock_table.rst`` in the same
clone, and the grades' hand-offs wrote their own tables.

5. Open
=======

The items that stay open are in ``signoff/pending``: the base and ECO'd
tops' ``mrsp_valid`` budget, the 1 GHz top's hold buffers, the mutant
survivors with their arguments, and the flow's bank setup against
sign-off's. ``make check-extraction`` ran in the clone after the
hand-off, on the base's layouts: the flow reads the bank's setup 16.6 ps
(func, at ``rsp_data[33]``) and 27.0 ps (shift, at ``scan_out[3]``) below
sign-off's, hold within 0.1 ps at both levels and the top's setup within
1.5 ps. Not run on these layouts: ``make check-extraction`` on the ECO'd
layouts, the grade and the derivative, and ``make access-rates``.
