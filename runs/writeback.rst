.. ==========================================================================
.. writeback.rst : record of release 1.6, the writeback mend
.. ==========================================================================

===========================================================
Glenelg-SF snoop filter: release 1.6, the writeback mend
===========================================================

Release 1.6 mends the writeback path, which held one dirty line at a time,
and builds every configuration again on the mended RTL: the 800 MHz base
(B20, T38 to T40), ECO 1 on it (E5), the 1 GHz grade (G-B5, G-T11) and the
wide derivative (W-B4, W-T5). Setup is at SS and hold at FF throughout.

1. The miss
===========

With every victim dirty and ``ha_wb_ready`` always high, one bank wrote a
line back every 9 cycles. ``sf_wb`` held one granted line from
``wb_grant`` to ``wb_done`` and raised ``wb_req`` only while it held none,
and ``sf_wb_gather`` granted only with no beat of the last line expected
and at most one beat buffered. The testbench's new ``evict_dirty`` run
(specification, section 8.1) measured it on the RTL of release 1.5
(commit ``ccf6a0e``) and on the mended RTL (commit ``ebf1b3f`` with the
testbench of ``722d127``).

The figures of the run are listed below.

==============================================  ==============  ==============
Figure (``evict_dirty``, bank 0)                Release 1.5     Mended
==============================================  ==============  ==============
Dirty evictions per 1,000 cycles (goal 400)     111, FAIL       465, PASS
Mean cycles from eviction to completion         409.7           96.5
Eviction conflicts on a full table              1,235           50
Mesh response credit stalls                     3,463           0
Clean evictions per 1,000 cycles (``evict``)    500             500
Lookups per 1,000 cycles (``workload``)         999             999
==============================================  ==============  ==============

The mend is described in the specification (sections 5.2 and 5.3) and the
interface specification (section 8, the bank partition's ports): a bank
requests while it holds a ready line that no grant has claimed and keeps
its granted lines in an 8-entry list, and the gather grants a line every
second cycle within eight beats of room, a 7-entry buffer ahead of the port
register.

2. Testbench and mutants
========================

The first sign-off of the bank (B20) caught 25 of its 30 mutants against
the bar of 26. The new survivor inverted bit 17 of ``~picked_now`` in the
dirty-line buffer's waiting lines, which stops the request for a line in
slot 17 when it is the last ready one, and no run ever left slot 17 last.
The first sign-off of the top (T38) kept a mutant that set bit 3 of the
entry committed into slot 14 of bank 4. The credits run now ends with a
walk from a fresh core reset: bursts of 20, 19, ... 1 dirty lines into
every bank behind a held home agent, each drain bounded and its last line
checked to come from slot n-1, with the acknowledgments of half the bursts
in reverse order so that slot k then holds entry n-1-k. Both mutants fail
on it (bit 17: slot 17 of the burst of 18 is never written back; bank 4:
its first reversed burst of 19), as does bit 5 of the waiting lines. The
top's control draw also kept survivor 106, the write enable of the bank's
list of granted lines stuck at 1, which writes only the unused entry at
the list's tail, since the list never holds more than five of its eight
lines (``signoff/pending``).

3. Layout runs
==============

The bank's outline had followed its synthesized area, so the mended netlist
(15,984 cells, about 110 um2 more) grew the first core to 163.08 x
108.54 um and the die past the 18,084 um2 goal, and the top's east banks
left its core. The outline is now held at the frozen 162.00 x 108.00 um
core, and the wide bank's width at release 1.5's 192.24 um.

The base top (T38) met timing (+74.8 / +3.5 ps at the flow) but failed
sign-off ``electrical``: 13 pins over the 320 ps slew limit at SS, up to
550 ps at ``u_station1.wb_data[139]``, whose AO32x1 merge gate stood 46 um
away in the spine centre that the writeback buffer now crowds. The top's
ECO adds no repeaters, so slew sizing, the wide top's setting, was turned
on for every top (T39). Seven pins stayed over, driven by SDFHx1 station
flops that have no stronger allowed twin, and the ECO now puts a BUFx4
beside the driver of each net that sizing leaves over its limit (T40: four
nets, no pin over).

ECO 1's top patch named the base netlist's address decode cells, which
synthesis of the mended RTL named anew, so its first mapping (E5) joined
cells of other logic: sign-off read -292 ps of output setup from
``u_csr.ar_addr[5]`` to ``ha_wb_data[112]`` and every run failed on the
final netlist. The patch now names ``_26850_``, ``_26817_`` and
``_35600_``, read from T40's netlist.

The 1 GHz top (G-T11) did not route. Global routing left 7,626 gcell
edges over their adjusted capacity in the spine centre (x 300 to 400 um, y
100 to 175 um, where the writeback buffer sits), the detailed route ended
with 1,239 violations and -170.3 ps of setup, and the ECO's reroutes kept
8,174. Its sign-off (on the flow before the slew settings above) failed
``routing`` (1,286 shorts), ``lvs``, ``drc``, ``slack`` (hold -25.9 ps at
``mesh_rsp_hdr[1]``) and ``electrical`` (38 pins), and some checks were
killed when two sign-offs ran the machine out of memory. It was not run
again, and the grade's top is open (``signoff/pending``).

The wide top's first ECO (W-T5) stopped at its placement check: the root
sizing had made clk's first trim cell a BUFx5 in its fixed place, over the
second trim cell. The sizes are now BUFx2 only, the trim cells' own width.
clk's port registers then lie around 450.5 ps; axi_clk's stayed at 490.7
to 494.9 ps, which no size of the list moves.

The runs' flow figures are listed below (final stage, extracted).

=====  ==================  ===========  ===========  ============  =======
Run    Level               Setup        Hold         Cell area     DRC
=====  ==================  ===========  ===========  ============  =======
B20    ``sf_bank``         +36.5 ps     +8.8 ps      3,295.3 um2   0
T40    ``sf_top``          +74.8 ps     +3.5 ps      5,693.3 um2   0
E5-B   ECO 1 bank          +36.1 ps     +8.9 ps      3,295.3 um2   0
E5-T   ECO 1 top           +74.8 ps     +3.5 ps      5,693.3 um2   0
G-B5   1 GHz bank          +50.2 ps     +9.2 ps      3,306.4 um2   0
G-T11  1 GHz top           +17.0 ps     -23.9 ps     5,882.2 um2   8,174
W-B4   wide bank           +64.8 ps     +9.5 ps      3,179.7 um2   0
W-T5   wide top            +79.3 ps     +2.4 ps      5,754.9 um2   0
=====  ==================  ===========  ===========  ============  =======

4. Release run
==============

The release run took the layouts above from the build folder and ran the
sign-off targets in two chains side by side with ``SIGNOFF_FLAGS=--record``
(which wrote ``runs/signoff.csv``), then the project's checks, on commit
``fb76423`` (later commits change documents and records only). ``make signoff`` itself was not run, because it would have
built the 1 GHz top again, which does not route, ahead of the grade's
other steps. The sign-off results are listed below.

====================  ==========  ===================  ============  ==========
Configuration         Verdict     Setup / hold         Power         IR drop
====================  ==========  ===================  ============  ==========
``sf_bank``           PASS        +62.2 / +8.8 ps      16.66 mW      0.28%
``sf_top``            PASS        +88.1 / +1.9 ps      147.9 mW      0.60%
``sf_bank_eco1``      PASS        +62.5 / +8.8 ps      16.64 mW      0.28%
``sf_top_eco1``       PASS        +88.1 / +1.9 ps      147.7 mW      0.60%
``sf_bank_1ghz``      PASS        +61.2 / +9.2 ps      20.49 mW      0.42%
``sf_top_1ghz``       FAIL        hold -25.9 ps        --            --
``sf_bank_wide``      PASS        +64.9 / +9.5 ps      18.15 mW      0.25%
``sf_top_wide``       PASS        +92.8 / +2.6 ps      159.8 mW      0.60%
====================  ==========  ===================  ============  ==========

The verdict lines of the release run's sign-off logs read::

  SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS sf_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_bank_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sf_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check reads N/A in these runs, because ``--record`` wrote the
figures that it compares. The pictures ``runs/sf_*_route.png`` are those
of ``make route-picture`` (``flow/route_picture.tcl``) on each final
layout; the 1 GHz top's is G-T11's.

The mutant draws kept the base's four bank survivors on the same lines
(6, 9, 17 and 25 of the base, 6, 9, 18 and 27 of the grades' and the
ECO'd banks) and, at the top, survivor 106 of the control draw. The 1 GHz
top's row is G-T11's sign-off, run once before the release run.

The project's checks are listed below. ``make checks-1ghz`` was not run.

==================================  ===================  ===================  ===================
Check                               ``make checks``      ``checks-eco1``      ``checks-wide``
==================================  ===================  ===================  ===================
Flat setup / hold, func             +70.8 / +3.5 ps      +70.5 / +3.5 ps      +64.8 / +2.4 ps
Skew with SRAM pins / flops, SS     77.3 / 56.3 ps       76.9 / 56.1 ps       40.9 / 40.9 ps
Port registers outside 450 +/- 30   0 of 983             0 of 983             107 of 984: FAIL
Spare flops, bank / top             1.15% / 0.99%: FAIL  same: FAIL           1.01% / 1.06%
Hold buffers, bank / top            2.06% / 3.36%        same cells           2.68% / 1.11%
Port-input setup, bank / top        +74.2 / +94.7 ps     +74.2 / +94.7 ps     +77.7 / +98.2 ps
Budgets                             met                  met                  err_fatal: FAIL
Lockstep with the ECO 1 bank        --                   --                   0 mismatches
==================================  ===================  ===================  ===================

The hold-buffer goal of 2.5% is missed by the top (3.36%) and the wide
bank (2.68%), which the check's limit of 10% passes.

5. Open
=======

The items that stay open are in ``signoff/pending``:

- the 1 GHz top, which did not route (section 3);
- the wide top's port registers, 107 of axi_clk's outside their window
  after the root sizing swapped one delay cell for a BUFx2 (40.8 ps
  early), since the sizes were narrowed to the trim cell's width;
- the wide derivative's budgets, whose split leaves the top's part of
  u_bank7's err_fatal path 143.7 ps past its maximum, every flat path met;
- the wide bank's hold buffers, 2.68% of its cell area against 2.5%;
- the flow's bank setup against sign-off's, last read in release 1.3 and
  not run on these layouts.

Not run in this release: ``make handoff`` (views of all grades), ``make
checks-1ghz``, ``make check-extraction``, ``make access-rates``, and a
clean-checkout rebuild of every layout.
