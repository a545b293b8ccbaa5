.. ==========================================================================
.. runs.rst : table of the layout runs of both levels
.. ==========================================================================

==============================================
Glenelg-SF snoop filter: layout run table
==============================================

Each layout run from placement onwards has one row below. The records of
the bank runs are in ``runs/sf_bank.rst`` and those of the top in
``runs/sf_top.rst``. Setup is at the slow corner and hold at the fast
corner, on extracted parasitics where the run was routed, and from the
sign-off report where it says so. Area is the standard-cell area without
fill and taps. Overflow is the global router's verdict, and DRC is the
count that the detailed router left.

The runs are listed below.

=====  =========================  ===========  ==========  ===========  ============  =======  ============
Run    Stage reached              WNS          TNS         Hold WNS     Overflow      DRC      Area
=====  =========================  ===========  ==========  ===========  ============  =======  ============
B1     sign-off, timing only      +10.6 ps     0           +9.9 ps      none          0        3,088.2 um2
B2     sign-off, whole            +9.0 ps      0           +12.1 ps     none          0        3,113.1 um2
B3     sign-off, whole, record    +13.9 ps     0           +10.0 ps     none          0        3,139.8 um2
B4     sign-off, whole, record    +4.3 ps      0           +3.7 ps      none          0        3,169.6 um2
B5     sign-off, whole, open      +4.3 ps      0           +3.7 ps      none          0        3,169.6 um2
T1     global route, stopped      -1,414 ps    -2.6e6 ps   -39.0 ps     congestion    --       4,430.4 um2
T2     global route               -107.2 ps    -771 ps     +15.0 ps     none          --       5,994.6 um2
T3     detailed route             -33.2 ps     -60.0 ps    +13.5 ps     none          0        4,933.0 um2
T4     ECO, extraction failed     -10.9 ps     -10.9 ps    +13.3 ps     none          662      4,798.1 um2
T5     GDS                        -53.9 ps     -385.9 ps   +12.5 ps     congestion    0        5,307.4 um2
T6     detailed route, stopped    --           --          --           congestion    5,465    --
T7     ECO, stopped               -137 ps      --          +12.5 ps     not read      0        4,937.9 um2
T8     ECO, extraction failed     +1.8 ps      0           +10.0 ps     none          293      5,113.7 um2
T9     ECO, extraction failed     -130.7 ps    --          +2.9 ps      none          76,659   4,765.5 um2
T10    ECO, stopped               -34.9 ps     --          -2.5 ps      none          30,875   --
T11    sign-off, whole            -8.5 ps      -23.2 ps    +11.7 ps     none          0        4,906.9 um2
T12    sign-off, whole, record    -7.5 ps      -17.0 ps    +11.5 ps     none          0        4,922.5 um2
B6     sign-off, whole            +5.9 ps      0           +8.8 ps      none          0        3,190.7 um2
B7     sign-off, whole, record    +6.5 ps      0           +11.7 ps     none          0        3,192.5 um2
T13    sign-off, whole            +107.1 ps    0           +0.9 ps      over adj.     0        4,874.6 um2
T14    sign-off, whole, record    +45.1 ps     0           +12.4 ps     over adj.     0        4,968.3 um2
B8     clock tree, trial          --           --          --           --            --       --
B9     sign-off, whole            +35.8 ps     0           +13.3 ps     --            0        3,177.5 um2
B10    sign-off, whole, record    +44.0 ps     0           +13.4 ps     --            0        3,149.2 um2
B11    ECO                        --           --          --           --            --       --
B12    sign-off, whole            +57.7 ps     0           +13.4 ps     --            0        3,149.2 um2
B13    sign-off, whole, record    +57.7 ps     0           +13.4 ps     over adj.     0        3,149.2 um2
T16    sign-off, whole            +64.3 ps     0           +9.8 ps      --            0        4,782.2 um2
T17    trial                      --           --          --           --            --       --
T18    ECO, trial                 --           --          --           --            --       --
T19    sign-off, whole            +84.4 ps     0           -6.4 ps      --            0        4,713.6 um2
T21    trial                      --           --          --           --            --       --
T22    sign-off, whole, record    +55.8 ps     0           +1.8 ps      over adj.     0        4,743.5 um2
B14    sign-off, whole, record    +51.7 ps     0           +12.9 ps     over adj.     0        3,151.4 um2
T23    sign-off, whole, record    +72.9 ps     0           +2.0 ps      over adj.     0        4,690.5 um2
T24    GDS, trial                 --           0           +2.2 ps      --            0        4,832.9 um2
B15    sign-off, whole            +51.5 ps     0           +11.3 ps     --            0        3,126.4 um2
T25    GDS, trial                 -24.7 ps     -24.7 ps    +2.3 ps      --            0        4,792.5 um2
B16    sign-off, whole, record    +59.5 ps     0           +11.3 ps     --            0        3,126.4 um2
T26    sign-off, whole, record    +72.1 ps     0           +2.6 ps      --            0        4,748.0 um2
B18    sign-off, whole, record    +64.3 ps     0           +12.4 ps     --            0        3,226.4 um2
T31    detailed route, flow       +60.0 ps     0           +2.3 ps      none          0        4,822.5 um2
E1-B   ECO 1, sign-off, record    +59.4 ps     0           +12.3 ps     --            0        3,226.4 um2
E1-T   ECO 1, flow                +60.0 ps     0           +2.3 ps      --            0        4,822.5 um2
T32    sign-off, levels open      +69.3 ps     0           +3.6 ps      none          0        4,827.2 um2
E2-T   ECO 1 on T32, levels open  +69.3 ps     0           +3.6 ps      --            0        4,827.2 um2
B19    sign-off, release run      +67.0 ps     0           +8.6 ps      --            0        3,212.0 um2
T33    sign-off, hold failed      +88.3 ps     0           -5.4 ps      none          0        4,817.2 um2
T34    sign-off, release run      +88.3 ps     0           +1.9 ps      none          0        4,817.3 um2
E3-B   ECO 1, release run         +64.0 ps     0           +8.6 ps      --            0        3,212.0 um2
E3-T   ECO 1, release run         +87.9 ps     0           +1.9 ps      --            0        4,817.3 um2
T35    trial, flow                +17.0 ps     0           +2.2 ps      --            0        --
T36    GDS, flow; sign-off        +85.4 ps     0           +2.2 ps      none          0        4,817.7 um2
       stopped (names)
T37    sign-off, release run      +85.1 ps     0           +1.9 ps      none          0        4,817.7 um2
E4-T   ECO 1, release run         +85.1 ps     0           +1.9 ps      --            0        4,817.7 um2
G-B1   GDS                        +24.3 ps     0           +4.4 ps      none          0        3,257.3 um2
G-T1   GDS                        +56.3 ps     0           +2.3 ps      over adj.     0        5,183.5 um2
G-B2   sign-off, whole            +40.0 ps     0           +7.2 ps      none          0        3,218.4 um2
G-T2   ECO, stopped               -68.5 ps     --          -4.5 ps      over adj.     0        --
G-T3   GDS                        +38.5 ps     0           +2.4 ps      over adj.     0        5,000.1 um2
G-B3   sign-off, stopped          +50.4 ps     0           +8.4 ps      none          0        3,196.3 um2
G-T4   global route, stopped      --           --          --           --            --       --
G-B4   sign-off, whole, record    +52.4 ps     0           +8.3 ps      none          0        3,199.2 um2
G-T5   GDS                        +23.9 ps     0           +2.3 ps      over adj.     0        5,225.4 um2
G-T6   GDS                        +27.4 ps     0           +2.2 ps      over adj.     0        5,141.0 um2
G-T7   sign-off, whole, record    +38.9 ps     0           +3.3 ps      over adj.     0        5,140.6 um2
G-T8   GDS, trial                 +37.3 ps     0           +2.7 ps      over adj.     0        5,140.6 um2
G-T9   ECO, stopped               +14.2 ps     --          -16.9 ps     over adj.     0        --
G-T10  GDS                        +38.9 ps     0           +2.2 ps      over adj.     0        5,139.1 um2
W-B1   sign-off, whole            +55.0 ps     0           +9.4 ps      none          0        3,068.1 um2
W-T1   sign-off, electrical       +72.4 ps     0           +2.1 ps      none          0        5,153.2 um2
W-B2   GDS                        +29.1 ps     0           +8.6 ps      none          0        3,083.6 um2
W-T2   ECO, route failed          -6.7 ps      --          +1.5 ps      33,636        41,043   6,981.9 um2
W-T3   GDS                        +60.4 ps     0           +2.3 ps      none          0        4,954.1 um2
W-B3   sign-off, whole, record    +70.7 ps     0           +7.8 ps      none          0        3,078.9 um2
W-T4   GDS, ECO run four times    +63.4 ps     0           +2.3 ps      none          0        4,967.2 um2
B20    sign-off, whole, record    +62.2 ps     0           +8.8 ps      over adj.     0        3,295.3 um2
T38    sign-off, electrical       +74.8 ps     0           +3.4 ps      over adj.     0        5,692.9 um2
T39    GDS, slew sizing           +74.8 ps     0           +3.1 ps      over adj.     0        5,693.3 um2
T40    sign-off, whole, record    +88.1 ps     0           +1.9 ps      over adj.     0        5,693.3 um2
E5-B   ECO 1, sign-off, record    +62.5 ps     0           +8.8 ps      --            0        3,295.3 um2
E5-T   ECO 1, sign-off, record    +88.1 ps     0           +1.9 ps      --            0        5,693.3 um2
G-B5   sign-off, whole, record    +61.2 ps     0           +9.2 ps      over adj.     0        3,306.4 um2
G-T11  sign-off, route failed     +17.0 ps     0           -23.9 ps     over adj.     8,174    5,882.2 um2
W-B4   sign-off, whole, record    +64.9 ps     0           +9.5 ps      over adj.     0        3,179.7 um2
W-T5   sign-off, whole, record    +92.8 ps     0           +2.6 ps      over adj.     0        5,754.9 um2
G-T12  GDS; sign-off, part        +19.4 ps     0           +2.1 ps      over adj.     0        5,961.0 um2
G-T13  sign-off, release run      +33.3 ps     0           +3.2 ps      over adj.     0        5,919.9 um2
T41    detailed route, stopped    -94.1 ps     --          --           over adj.     204      --
T42    GDS                        +69.1 ps     0           +2.1 ps      over adj.     0        5,547.7 um2
T43    ECO, stopped               --           --          --           over adj.     98       --
T44    ECO, stopped               -95.3 ps     --          -12.2 ps     over adj.     41,803   6,886.8 um2
T45    sign-off, release run      +37.1 ps     0           +2.3 ps      over adj.     0        5,527.7 um2
W-B5   sign-off, release run      +73.5 ps     0           +8.7 ps      --            0        3,189.4 um2
W-T6   GDS                        +74.7 ps     0           +2.4 ps      over adj.     22       5,750.1 um2
W-T7   sign-off, release run      +74.2 ps     0           +2.2 ps      over adj.     0        5,771.0 um2
E6-B   ECO 1, release run         +62.5 ps     0           +8.8 ps      --            0        3,295.3 um2
E6-T   ECO 1, release run         +37.1 ps     0           +1.3 ps      --            0        5,527.7 um2
T46    global route, stopped      -506.4 ps    -3,638 ps   -29.2 ps     over adj.     --       5,551.3 um2
T47    sign-off, release run      +36.7 ps     0           +1.3 ps      over adj.     0        5,527.7 um2
E7-T   ECO 1, release run         +36.7 ps     0           +1.3 ps      --            0        5,527.7 um2
=====  =========================  ===========  ==========  ===========  ============  =======  ============

B1 to B7 are the bank's sign-off runs, and B4 and B5 judge the bank of
T12, B7 that of T14. T4, T5 and T8 began again at synthesis, because the
RTL had changed. B6, B7, T13 and T14 are the closure runs (grid, clock pins,
scan pins, decap and hold of the port inputs), recorded in section 5 of the
bank's record and section 8 of the top's. "Over adj." means gcell edges over
the global router's adjusted capacity, each within its free tracks, with a
clean detailed route. B7 passed whole; T14 failed only on a pending row
that B7 had emptied, and the release run is recorded in section 9 of the
top's record.

B8 to B13 and T16 to T22 are the runs of release 1.1 (gated memory clocks,
port hold budgets and the ``axi_clk`` root), recorded in section 6 of the
bank's record and section 10 of the top's, with the sign-off figures of
each whole run. A "--" marks a figure that the records do not keep: B8,
B11, T17, T18 and T21 were trials judged by the flow's own reports, whose
build folders were not kept, and T15 and T20 were not recorded at all.
B13 has the layout of B12. T19 failed hold at sign-off by 6.4 ps; T22
passed sign-off whole. B14 and T23 are the layouts of release 1.1: B14
takes the bank's minimum port delays read on T22, and T23 was first built
without the change to the global-route stage, stopped at extraction after
4,730 routing violations, and was built again with it (section 10 of the
top's record).

T24 to T26, B15 and B16 are the runs of release 1.2 (the bank's minimum
budgets kept by the top through a budget view, the maximum budgets of ten
groups re-split, and the routed parasitics taken from sign-off's
extractor), recorded in section 7 of the bank's record and section 12 of
the top's. T24 was built on the layout of B14 and T25 on B15; both were
trials judged by the flow's reports and ``make budgets``. T25's WNS is
that of its first ECO, which a legalizer move broke, and its hold and area
those of its second ECO, built again from the routed layout after the ECO
was changed. A "--" marks a figure the flow's reports do not give. B16 and
T26 are the layouts of release 1.2.

B17 to B19 and T27 to T37 are the release 1.3 base with spare cells, and
E1 to E4 are ECO 1 on them (the record of release 1.3, ``runs/eco1.rst``).
E1 is ECO 1 on B18 and T31, E2-T on T32, and E3 on B19 and T34. T31 and
E1-T give the flow's figures; T32 and E2-T failed only ``levels`` at
sign-off, on a bank GDS rewritten with new time stamps, and passed it when
run again. T33 is the top of the first release run, which failed hold;
B19, T34 and E3 were signed off whole in the second release run, which
failed one project check (the port registers). T35 was a trial of the top's root delay, judged by the flow's reports
and ``make check-clock`` on its own SPEF, and not taken. T36 finishes the
root delay on the extracted wires in the ECO stage; its release run
stopped at the top's sign-off, whose netlist reader refused a trim cell
and net of one name. T37 names them apart and is the top of release 1.3,
signed off in the second release run with B19, E3-B and E4-T, the ECO'd
top on T37 (the record of release 1.3, sections 7 and 8).

G-B1 to G-B4 and G-T1 to G-T7 are the runs of the 1 GHz grade (release
1.4, the record of the grade, ``runs/grade_1ghz.rst``), built in
``build/1ghz`` at 1,000 ps. Their figures are the flow's own unless the
stage says sign-off: the top's WNS is that of its ECO, which reads both
corners in one session and reads the port inputs about 17 ps below a
session of one corner. G-T2 and G-T9 were stopped in their ECO, G-B3 in its sign-off
and G-T4 at global route, each once its cause was read. G-B4 is the
grade's bank, signed off at its first whole run.

W-B1 onwards and W-T1 onwards are the runs of the wide derivative
(release 1.5, the record of the derivative, ``runs/wide.rst``), built in
``build/wide`` at 1,250 ps. W-B1 and W-T1 were signed off as trials (the
bank passed all but its record row, the top failed ``electrical``); their
figures are sign-off's. W-T2 is the top on the bank of W-B2, whose repair
at global route resized the whole layout, and whose detailed route left
41,043 violations; its area is that of the global route stage. W-T3 passed
sign-off whole and failed the port-input goal at both levels with W-B2.
W-B3 and W-T4 are the derivative's layouts; W-T4's ECO stage was run four
times from its routed layout, and its row gives the third run, which is the
release layout (section 5 of the derivative's record).

B20, T38 to T40, E5, G-B5, G-T11, W-B4 and W-T5 are the layouts of release
1.6, on the RTL with the writeback mend (the record of release 1.6,
``runs/writeback.rst``). Rows that say sign-off give the release run's
figures, the others the flow's. T38 failed sign-off ``electrical`` (13
pins over the slew limit), T39 sized the drivers and left 7, and T40
buffered the rest. G-T11 is the 1 GHz top, which did not route; its DRC
count is that of its ECO's last detailed route, and its sign-off ran on
the flow before T39's settings.

G-T12, G-T13, T41 to T45 and W-B5 to W-T7 are the runs of release 1.7
(the record of the layout repair, ``runs/layout_repair.rst``), on the RTL
of release 1.6; their figures are the flow's, and "sign-off, part" means
sign-off's slack, electrical and routing checks alone. T44's figures are
those of its detailed route, T41's setup that of its detailed route.
The release run of release 1.7 (``make signoff`` on a clean clone of
commit ``d8e4976``) rebuilt B20, T45, G-B5, G-T13, W-B5 and W-T7 byte for
byte and mapped ECO 1 onto B20 and T45 (E6); the rows that say release
run give its sign-off figures.

T46 and T47 are the runs of release 1.8 (the record of the budget
repair), on T45's placement. T46's figures are those
of its global route before repair, and it was stopped there. The release
run of release 1.8 (``make signoff`` on a clean clone of commit
``31366c4``) rebuilt B20, G-B5, G-T13, W-B5, W-T7 and T47 byte for byte
and mapped ECO 1 onto B20 and T47 (E7, whose bank equals E6-B); the rows
of T47 and E7-T give its sign-off figures.
