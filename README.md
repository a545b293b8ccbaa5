# Glenelg-SF snoop filter

Glenelg-SF is the back-invalidation snoop filter of one server LLC slice. It
tracks every line that the 32 cores of the chip hold in their private L2
caches for the slice, answers one lookup a cycle from the LLC tag pipeline
with the line's presence vector, and when an allocation finds its set full it
evicts an entry, sends one multicast back-invalidate over the mesh, collects
the acknowledgments and any dirty data, and writes dirty lines to the home
agent. The directory is split over eight bank partitions (`sf_bank`, nine
SRAM macros each) on either side of a central spine of top logic (`sf_top`),
in the ASAP7 kit, in two speed grades of one function, 800 MHz (release 1.3)
and 1 GHz (release 1.4), and a wide derivative for a region at most 240 um
tall (release 1.5), whose banks hold their directory in eight half-height
macros (13 macros a bank). Release 1.6 mends the writeback path of every
configuration.

<img src="runs/sf_top_route.png" alt="Routed top level" width="600">

**Release 1.6 is tag `v1.6`, with the layouts of commit `fb76423`.** It
mends the writeback path,
which held one dirty line at a time: a bank wrote a line back every 9
cycles, so with every victim dirty and the home agent always ready one bank
completed 111 evictions per 1,000 cycles against the goal of 400. A bank
now requests while it holds a ready line that no grant has claimed and
keeps its granted lines in a list, and the gather grants a line every
second cycle within eight beats of room, a 7-entry buffer ahead of the
port register (the specification, sections 5.2 and 5.3; the interface
specification, section 8). The testbench's new `evict_dirty` run measures
465 evictions per 1,000 cycles with every victim dirty, beside 500 with
clean victims, and fails below 400; the credits run now walks every dirty
slot once as the last line of a drain, in every bank. The change is in the
base RTL, so every configuration was laid out again: the 800 MHz base (B20,
T40), ECO 1 mapped again onto its spares (E5), the 1 GHz grade (G-B5,
G-T11) and the wide derivative (W-B4, W-T5). On the way the bank outlines
were frozen (the mended netlist had grown the summed outline past the
goal), the top's ECO learned to size and buffer the drivers of nets over
the slew limit (the writeback buffer crowds the spine centre), ECO 1's top
patch names the new netlist's decode cells, the wide top's root cells keep
their width, and the derivative's 256x64 directory macro takes the SRAM
derate in every session, the flat and budget sessions included.

The release run (the layouts of commit `fb76423`, whose later commits
change documents, records and `signoff/pending` only; two chains of sign-off targets with
`SIGNOFF_FLAGS=--record`, then the project's checks) gave **SIGNOFF PASS
for seven of the eight configurations**: `sf_bank` (+62.2 / +8.8 ps,
16.66 mW), `sf_top` (+88.1 / +1.9 ps, 147.9 mW), `sf_bank_eco1` and
`sf_top_eco1` (ECO 1 again metal-only: no cell added, removed, moved or
resized, 155 and 20 nets rerouted), `sf_bank_1ghz` (+61.2 / +9.2 ps),
`sf_bank_wide` and `sf_top_wide` (+92.8 / +2.6 ps, 159.8 mW). `make
checks` passed but for the top's spare flops (84 of 8,499, 0.99% against
1%, since the writeback buffer added about 1,500 flops); `make
checks-eco1` failed on the same figure only; `make checks-wide` failed on
its port registers (axi_clk's 107 up to 43.0 ps early) and its budgets
(the top's part of `u_bank7`'s `err_fatal` path 143.7 ps past its
maximum, met flat), and its lockstep check found no mismatch in 220,535
cycles a bank. CI (`.ci/run` on a clean clone, empty `HOME`) passed on
commit `1531e1b`.

**The 1 GHz grade's top is open.** G-T11 did not route: global routing
left 7,626 gcell edges over their adjusted capacity in the spine centre
around the writeback buffer, the detailed route ended with 1,239
violations and -170.3 ps of setup, and its sign-off failed routing, LVS,
DRC, hold (-25.9 ps) and slew (38 pins). No further layout of it was run
in this release; `signoff/pending` lists each failing check, and the
grade's bank signs off. Its record and that of every run of the release
is `runs/writeback.rst`. The scripts and patches of the layouts of
releases 1.3 to 1.5 are those of their commits: ECO 1's top patch for the
release 1.5 netlist is at commit `0b231bb` (tag `v1.5`), where `make eco1`
maps it; the paragraphs below on releases 1.5 to 1.3 describe those
layouts, which release 1.6 replaces.

**Release 1.5 is commit `0b231bb` (tag `v1.5`).** It adds the wide
derivative (`sf_bank_wide`, `sf_top_wide`) for the chip's second die: the
release 1.3 function with ECO 1 at 800 MHz in a region at most 240 um
tall, the same ports on the same edges and the same behaviour at every
port in every cycle, with each bank 194.40 x 92.34 um (2.1:1) and its
directory in eight `fakeram_256x64`, one way each (104 macros in the
block), and a top of 825.12 x 239.22 um. The derivative is the RTL of
ECO 1 with one more patch, `eco/wide_directory.patch` (the directory
wrapper and the update's write enables), on a copy; the locked testbench
passes on it unchanged, and `make check-lockstep` runs its bank beside the
bank of ECO 1 in all ten testbench runs and finds every output equal in
every cycle (202,082 cycles a bank). One `make signoff THREADS=8` from a
clean checkout of that commit, with an empty build folder (118 min 18 s
on 15 cores, two chains side by side), rebuilt the final DEFs and GDS of
the 800 MHz base (B19, T37) and of the 1 GHz grade (G-B4, G-T10) byte for
byte, ECO 1 on the base, and the derivative, and gave **SIGNOFF PASS for
seven of the eight configurations** (`sf_bank`, `sf_top`, `sf_bank_eco1`,
`sf_top_eco1`, `sf_bank_1ghz`, `sf_bank_wide`, `sf_top_wide`). The eighth,
`sf_top_1ghz`, was killed when the two chains ran the base's and the
grade's top sign-offs side by side and the machine ran out of memory; it
was run again alone in the same checkout and gave SIGNOFF PASS (30 passed,
+45.5 ps, 182.94 mW, as in release 1.4), and `make
signoff` now runs the tops' sign-offs one at a time. `make checks` and
`make checks-eco1` passed. `make checks-1ghz` and `make checks-wide`
stopped at the spare check, whose list path came from the caller's
environment (now fixed), and it passed when run again in that checkout;
`make checks-wide` otherwise fails only on the derivative's two open goals
below. `make handoff-wide` wrote the derivative's views with the view and
resolved-SDC checks passing, and stopped at its budget table (the open
budget goal). The derivative's
record is `runs/wide.rst`, its floorplan is derived in the floorplan
document (section 13), its clocks and budgets in the clocking document
(section 10), its requirements in the specification (section 15) and its
hand-off in the integration notes (section 10).

<img src="runs/sf_top_wide_route.png" alt="Routed top level, wide derivative" width="600">

The derivative's levers, each taken from the paths it fixed: the bank's
core set to 334 rows with four facing pairs of directory macros along its
far edge and the pending-eviction macro beside the buffer pairs; the
bank's budgets split twice from the derivative's own flat design, with
each minimum input delay allowed down to the bank's own hold floor, which
took the top's hold cells from 2.57% to about 1.1% of its cell area; a
spare grid whose columns fall in the west column and the bank channels;
no setup repair at global route, whose whole-layout sizing broke one run's
route; the ECO's slew sizing and its root-delay sizing at the clock pins.
Two goals of the derivative are open: the top's port registers (10 of
1,258 up to 1.7 ps outside 450 +/- 30 ps, after four attempts) and `make
budgets` (`wb_req` 6.8 ps short in the top's part of a path met flat at
+138.2 ps); `signoff/pending` and the record give each.

**Release 1.4 is commit `df36651` (tag `v1.4`).** It adds the 1 GHz grade
(`sf_bank_1ghz`, `sf_top_1ghz`): the release 1.3 function, with ECO 1 in
its RTL, built again at both levels with `clk` at 1,000 ps and `axi_clk`
at 2,000 ps, on the same pins, outline, macros, floorplan, power grid,
spare grid and scan chains, and with the same behaviour at every port in
every cycle (no RTL change was needed). One `make signoff THREADS=8` from a
clean checkout of that commit, with an empty build folder, rebuilt the
800 MHz base of both levels to the final DEFs and GDS of release 1.3 byte
for byte, ECO 1 on it, and the grade, and gave **SIGNOFF PASS for all six
configurations** (`sf_bank`, `sf_top`, `sf_bank_eco1`, `sf_top_eco1`,
`sf_bank_1ghz`, `sf_top_1ghz`), and passed `make checks`, `make
checks-eco1` and `make checks-1ghz` (123 min 30 s on 15 cores). `make
handoff` then ran in the same checkout and wrote the views of both grades,
with the view check passing on both. The later commits add the records,
this README, the clock tables and pending rows of the release run's
mutant draws; they change no file that the flow or the project's checks
read. The grade's record is `runs/grade_1ghz.rst`, its
clocks, budgets and port-input windows are derived in the clocking
document (section 9), and the integration notes give what the chip must
provide (section 9: `axi_clk` at exactly half of `clk`).

<img src="runs/sf_top_1ghz_route.png" alt="Top level of the 1 GHz grade, G-T11, which did not route clean" width="600">

The grade's levers, each taken from the paths it fixed: synthesis at
1,000 ps offered every Vt in the bank and LVT and SLVT logic with
registers of any Vt at the top (all-LVT registers cost 3.5% to 3.9% of
cell area in hold buffers); the bank's budgets split again from the
grade's own flat design after a first pass at 80% of each level's 800 MHz
share; the ECO's port-input recovery swapping hold buffers and delay cells
for the SLVT cells whose delay spreads least between corners; and each
clock's pin trimmed on its own port registers. One goal of the grade is
open: the top's hold cells, 3.38% of its cell area by `make check-area`
against 2.5%, after three attempts (`signoff/pending`).

**Release 1.3 is commit `75e86fe` (tags `v1.3-base` and `v1.3`).** One
`make signoff THREADS=8` from a clean checkout of that commit, with an
empty build folder, rebuilt the base of both levels and ECO 1 on it, each
final DEF and GDS of the base byte for byte that of the working runs (B19,
T37), gave **SIGNOFF PASS** for all four configurations: `sf_bank`,
`sf_top`, `sf_bank_eco1` and `sf_top_eco1`, with `frozen`, `equiv` and
`rtl` passing on the ECO'd layouts, and **passed `make checks` and `make
checks-eco1`** (73 min 34 s on 15 cores). `make handoff` and `make
check-extraction` were run after it in the same checkout. The base and the
ECO are tagged at the same commit, because the base's flow changed after
ECO 1 was written (the record of release 1.3, `runs/eco1.rst`). The later
commits add the records, this README and document text, record the
release layouts' slack and power figures in `runs/signoff.csv` and drop
the port-register row from `signoff/pending`; they change no file that the
flow or the project's checks read.

Release 1.3 designs fixed spare cell clusters into both levels (bank
1.68% of cell area and 1.18% of flops, top 1.52% and 1.20%, every cell
within 26.7 um of a cluster, `make check-spares`), and makes one
functional change as a metal-only ECO on them: ECO 1 adds bank word 11,
`PROTOCOL_LOG`. Its RTL, model and testbench change is `eco/eco1.patch`,
applied by make to a copy; `eco/patches.py` writes the gate-level patches
that `make eco1` maps onto the base's spares (107 in the bank, 8 in the
top) and routes with metal and vias only: no cell added, removed, moved or
resized, 156 and 23 nets rerouted (bounds 170 and 30). The bank's memory
clocks aim before its registers, which holds the flat skew with the SRAM
pins at 56.7 ps at SS (86.7 ps in release 1.2). On the way the top's
scan-enable tree, merged by setup repair, broke the slew limit (T31), the
bank's hold cells rose over 2.5% (B18), a release run failed the top's
hold by 5.4 ps, because the flow chose the top's port reference before its
extraction (T33), and the next one passed sign-off but left 11 of the
top's 1,258 port registers up to 1.3 ps below the 420 ps edge of their
window, because the tree stage pads the clock on placement estimates
(T34); the ECO stage now finishes that padding on the extracted wires
(T36, T37). Each was fixed at its cause and is recorded.

Release 1.2 is commit `922a785` (tag `v1.2`), release 1.1 commit
`189121b` (tag `v1.1`) and release 1.0 commit `45f2d18` (tag `v1.0`);
none was built again for this release.

`signoff/pending` lists 27 rows. Eight are mutant survivors that no
stimulus within the interface specification reaches, or that change no
output, each with its argument: four of the base bank (26 of its 30 are
caught, the bar is 26), the top's survivor 106 of its control draw (30 of
30 and 19 of 20 caught), and the same lines in the own draws of the ECO'd,
1 GHz and wide banks and of the wide top; the sign-off command passes its
mutant check on the seven configurations that sign off. Twelve are the
failing checks of the 1 GHz top (G-T11). The others are the top's spare
flops and hold buffers, the wide bank's hold buffers, the wide top's port
registers and budgets, and the flow's bank setup against sign-off's at
800 MHz, last read in release 1.3.

## Targets and results

Each figure below comes from the release 1.6 run (commit `fb76423`, the
record of release 1.6): the sign-off runs of `make signoff-bank`,
`signoff-top`, `signoff-eco1-bank`, `signoff-eco1-top`,
`signoff-1ghz-bank`, `signoff-wide-bank` and `signoff-wide-top` with
`SIGNOFF_FLAGS=--record`, then `make checks`, `make checks-eco1` and `make
checks-wide`, in two chains side by side. The 1 GHz grade's top did not
route (G-T11, its sign-off on the flow before the top's slew settings),
so its column gives the bank's figures and `make checks-1ghz` was not run.
`signoff` is the sign-off command of this machine; `make checks` runs the
project's own checks on the 800 MHz base, `make checks-eco1` those that
the ECO can move on the ECO'd layouts, and `make checks-wide` every check
on the derivative, with its lockstep check.

| Target or goal | Limit | 800 MHz base | After ECO 1 | 1 GHz grade | Wide derivative | Source |
|---|---|---|---|---|---|---|
| Sign-off, bank / top | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / FAIL: open | PASS / PASS | `signoff`, eight configurations |
| ECO: cells added, removed, moved, resized | goal: 0 | -- | 0, 0, 0, 0 at both levels | -- | -- | `signoff` `frozen` and goals |
| ECO: nets rerouted, bank / top | goal: at most 170 / 30 | -- | 155 / 20 | -- | -- | `signoff` goals |
| Spare cells, share of cell area, bank / top | goal: 1% to 2% | 1.64% / 1.28% | same cells | not run | 1.46% / 1.29% | `make check-spares` |
| Spare flops, share of flops, bank / top | goal: at least 1% | 1.15% / 0.99%: open | same cells | not run | 1.01% / 1.06% | `make check-spares` |
| Farthest cell from a spare cluster, bank / top | goal: at most 30 um | 24.1 / 26.2 um | same cells | not run | 24.1 / 26.6 um | `make check-spares` |
| Spare cells used, bank / top | the patch's own | 0 / 0 | 107 / 8 | -- | 0 / 0 | `make check-spares` |
| Skew flat over all eight banks, with SRAM pins, SS | at most 100 ps; goal at 800 MHz: 80 ps | 77.3 ps | 76.9 ps | not run | 40.9 ps | `make check-clock` |
| Skew flat, flops, SS | at most 100 ps | 56.3 ps | 56.1 ps | not run | 40.9 ps | `make check-clock` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 494.9 ps | 494.9 ps | not run | 498.6 ps | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | 983 of 983 within, worst -21.5 ps | 983 of 983 within, worst -21.5 ps | not run | 877 of 984 within, axi_clk's 107 up to 43.0 ps early: open | `make check-clock` |
| Bank budgets kept by the top, every pin, eight placements, both modes | inputs at least 10 ps over the minimum at FF; every pin at least 0 over the maximum at SS | met: +20.5 / +9.6 ps | met: +20.5 / +9.0 ps | not run | `err_fatal` 143.7 ps short at `u_bank7`: open | `make budgets` |
| Power at the workload, one bank | goal: at most 23 mW (800 MHz), 29 mW (1 GHz) | 16.66 mW | 16.64 mW | 20.49 mW | 18.15 mW | `signoff` `power` |
| Power at the workload, block | goal: at most 200 mW (800 MHz), 250 mW (1 GHz) | 147.9 mW | 147.7 mW | not measured | 159.8 mW | `signoff` `power` |
| Hold buffers, bank / top | goal: at most 2.5% of cell area | 2.06% / 3.36%: open | same cells | not run | 2.68%: open / 1.11% | `make check-area` |
| Worst setup on port-input paths, SS, bank / top | goal: at least +50 ps | +74.2 / +94.7 ps | +74.2 / +94.7 ps | not run | +77.7 / +98.2 ps | `make port-setup` |
| SLVT cells, bank / top | goal: at most 25%; limit 35% | 2.4% / 3.0% | same cells | not run | 0.4% / 4.0% | `make check-area` |
| Lookups per 1,000 cycles (block) | at least 950 | 999 | 999 | 999 | 999 | bench `test=workload` |
| Evictions per 1,000 cycles (one bank), clean victims | at least 400 | 500 | 500 | 500 | 500 | bench `test=evict` |
| Evictions per 1,000 cycles (one bank), every victim dirty | at least 400 | 465 | 465 | 465 | 465 | bench `test=evict_dirty` |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench latency check |
| Bank setup / hold slack, SS / FF | at least 0 | +62.2 / +8.8 ps | +62.5 / +8.8 ps | +61.2 / +9.2 ps | +64.9 / +9.5 ps | `signoff` `slack` |
| Top setup / hold slack, SS / FF | at least 0 | +88.1 / +1.9 ps | +88.1 / +1.9 ps | hold -25.9 ps: open | +92.8 / +2.6 ps | `signoff` `slack` |
| Flat setup / hold, both levels, SS / FF, func and shift | at least 0 | +70.8 / +3.5 ps | +70.5 / +3.5 ps | not run | +64.8 / +2.4 ps | `make check-flat-timing` |
| Hold buffers, bank / top | under 10% of cell area | 2.06% / 3.36%: open | same cells | not run | 2.68% / 1.11% | `make check-area` |
| Static IR drop, bank, worst rail | at most 1.0% | 0.28% | 0.28% | 0.42% | 0.25% | `signoff` `ir` |
| Static IR drop, top, worst rail | at most 2.0% | 0.60% | 0.60% | not measured | 0.60% | `signoff` `ir` |
| DRC, LVS, routing violations | clean | 0, clean, 0 | 0, clean, 0 | bank clean; top 1,286 shorts: open | 0, clean, 0 | `signoff` `drc`, `lvs`, `routing` |
| Coverage, lines / branches (top) | at least 90% | 100% / 99.6% | 100% / 99.6% | -- | 100% / 99.6% | `signoff` `coverage` |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | `signoff` `mutants` |
| Mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | -- | 30 of 30 / 19 of 20 | `signoff` `mutants` |
| Flow's final setup / hold against sign-off's, each level and mode | within 3 ps; goal: no worse than release 1.2 | not run in release 1.6 (release 1.3: bank func setup -24.9 ps, open) | not run | not run | not run | `make check-extraction` |
| Bank outline | at most 18,084 um2 (wide: 18,200 um2) | 18,084 um2 | 18,084 um2 | 18,084 um2 | 17,951 um2 | `signoff` goals |
| Top outline, height | wide: at most 200,000 um2, 240 um | 193,545 um2, 274.86 um | same | -- | 197,385 um2, 239.22 um | `signoff` goals, `make check-floorplan` |
| Lockstep with the bank of ECO 1, every output and cycle | no mismatch | -- | -- | -- | 0 in 220,535 cycles a bank (eleven runs) | `make check-lockstep` |

The 800 MHz base and ECO 1 meet every target. Each open item is in
`signoff/pending` with its figures:

- The 1 GHz grade's top (G-T11) did not route, so every top figure of the
  grade is open; its bank signs off.
- The top's spare flops, 0.99% of its flops against the goal of 1%, and
  the top's hold buffers, 3.36% of its cell area against 2.5%, both on the
  base and the ECO'd top (the wide top keeps 1.06% and 1.11%).
- The wide bank's hold buffers, 2.68% of its cell area against 2.5%.
- The wide top's port registers: axi_clk's 107 lie up to 43.0 ps early,
  after the root sizing, whose sizes now keep the trim cell's width,
  swapped one delay cell for a BUFx2.
- `make budgets` on the derivative: the top's part of `u_bank7`'s
  `err_fatal` path runs 143.7 ps past its 465 ps maximum, while every
  flat path is met (+64.8 ps).
- The flow's bank setup against sign-off's, 24.9 ps apart in release 1.3
  and not run on these layouts.

The top's hold slack at sign-off is thin (+1.9 ps at 800 MHz, +2.6 ps
wide), as the ECO repairs hold to a 2 ps margin.

Paths and parasitics that touch the SRAM macros rest on their typical-only
timing views with a 10% derate, so they are estimates. The sign-off DRC
deck runs on a sample of each die's windows, as its notes say. Decap
capacitance is not known, because the kit's Liberty and LEF give none.

## Status

The RTL was frozen from commit `d9f5fc9`, changed after the freeze for
the memory clock gates, frozen again from commit `d6dec05` (the
specification, section 11), and changed in release 1.6 for the writeback
mend (commit `ebf1b3f`), with every layout built again on it.
Both levels are routed with decap and fill and carry fixed spare cell
clusters; ECO 1 is mapped onto them with metal and vias only. The base,
the ECO'd layouts, the 1 GHz grade's bank and the wide derivative of both
levels pass sign-off whole; the 1 GHz grade's top does not route. The
project's checks pass on the base and the ECO'd layouts but for the top's
spare flops, and on the derivative but for its port registers and budgets.
The hand-off is made by `make handoff` from the ECO'd layouts (GDS, LEF,
Liberty by corner, netlists with scan, SPEF, SDC by mode resolved against
a named reference register pin and timed again at both corners, scan
chain order, the spare cells by type and place before and after the ECO,
and a manifest, with a check that every view's ports agree with the
netlist); it was not run on the layouts of release 1.6. The testbench and
model change with the RTL, and ECO 1's RTL, model and testbench change is
`eco/eco1.patch`, applied to a copy (the integration notes, section on
metal-only ECOs). The runs of release 1.0
are B1 to B7 and T1 to T14, those of release 1.1 B8 to B14 and T16 to
T23, those of release 1.2 B15, B16 and T24 to T26, and those of release
1.3 B17 to B19, T27 to T37 and E1 to E4 (`runs/runs.rst`, the bank's and
the top's records, and `runs/eco1.rst`), and those of release 1.4 G-B1 to
G-B4 and G-T1 to G-T10 (`runs/grade_1ghz.rst`), and those of release 1.5
W-B1 to W-B3 and W-T1 to W-T4 (`runs/wide.rst`), and those of release
1.6 B20, T38 to T40, E5, G-B5, G-T11, W-B4 and W-T5
(`runs/writeback.rst`). The 1 GHz grade is built
from a copy of the RTL with `eco/eco1.patch` applied, with its own
settings (`flow/sf_bank_1ghz.mk`, `flow/sf_top_1ghz.mk`) and constraints
(`constraints/1ghz`), in `build/1ghz`; it needed no RTL patch of its own.
The wide derivative is built the same way from its own patch
(`eco/wide_directory.patch`), settings (`flow/sf_bank_wide.mk`,
`flow/sf_top_wide.mk`) and constraints (`constraints/wide`), in
`build/wide`; the flow scripts that it shares with the other builds
changed only behind settings that they leave off.
The per-instance clock tables for integration are `runs/clock_table.rst`
(the 800 MHz base), `runs/clock_table_1ghz.rst` (the grade) and
`runs/clock_table_wide.rst` (the derivative), made in the release runs of
releases 1.3 to 1.5 and not made again for release 1.6, and the
integration notes are in `doc/integration.rst`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone after checking its tools. It runs
the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, its lock, design and bench checks on ECO 1
and on the wide derivative, its lock and design checks on the 1 GHz grade,
the bank through global placement with
equivalence of its netlist to the RTL, the floorplan and scan check on that
placement, and the sign-off command's early constraint runs at both levels.
`.ci/run` passed on a clean clone of commit `1531e1b` with an empty
`HOME`, beside the release run; the commits after it change documents,
records and `signoff/pending`.

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and KLayout, and the ASAP7 platform under `$FLOW_HOME`.
The protocol models (`make model`, outside CI) need the Debian package
`rumur`.

| Target | Result |
|---|---|
| `make bank`, `make top` | synthesis to placement of one level |
| `make LEVEL=sf_bank final`, `make LEVEL=sf_top final` | clock tree, routing, ECO, fill and GDS |
| `make eco1` | ECO 1: the patched RTL synthesized on its own in `build/eco1`, and the gate-level patches of `eco/` mapped onto the base's spare cells and routed with metal and vias only, at both levels |
| `make handoff` | from the ECO'd layouts: GDS, LEF, Liberty by corner, netlists, SPEF, SDC, scan chain order, the spare cells before and after the ECO, and a manifest in `build/handoff`, then `make check-views`; and the same for the 1 GHz grade and the wide derivative in `build/handoff/1ghz` and `build/handoff/wide`, each with its spare list, clock table and budget table |
| `make clock-table` | the per-instance clock table, `runs/clock_table.rst` |
| `make 1ghz` | the 1 GHz grade of both levels, from the patched copy of the RTL to GDS, in `build/1ghz` |
| `make wide` | the wide derivative of both levels, from its patched copy of the RTL to GDS, in `build/wide` |
| `make signoff` | every level from a clean checkout to GDS, ECO 1 on the base, the 1 GHz grade and the wide derivative, the sign-off command on the eight configurations (`SIGNOFF_FLAGS=--record` records their figures) (`sf_bank`, `sf_top`, `sf_bank_eco1`, `sf_top_eco1`, `sf_bank_1ghz`, `sf_top_1ghz`, `sf_bank_wide`, `sf_top_wide`), then `make checks`, `make checks-eco1`, `make checks-1ghz` and `make checks-wide`, in two chains side by side with their logs in `build/signoff_logs` |
| `make checks-1ghz` | the project's own checks on the 1 GHz grade, against its constraints |
| `make checks-wide` | the project's own checks on the wide derivative, against its constraints, with the lockstep check |
| `make check-lockstep` | the wide bank beside the bank of ECO 1 in the eleven testbench runs, every output compared in every cycle |
| `make port-windows` | the setup and hold window of each of the top's input groups at both grades' budgets |
| `make path-classes` | the worst setup path of each class of a saved stage (`CLASS_STAGE`) |
| `make checks` | the project's own checks |
| `make checks-eco1` | the checks that the ECO can move, on the ECO'd layouts: scan shift, flat timing, clocks, spares used, port-input setup and budgets |
| `make hold-split` | hold buffers by endpoint class |
| `make budgets` | the bank's minimum and maximum port delays against the flat design, in all eight placements (in `make checks`) |
| `make check-extraction` | the flow's final timing and SPEF against sign-off's, by net class (not in `make checks`: the bank's setup misses, listed in `signoff/pending`) |
| `make access-rates` | the SRAM ports' access rates in the workload, `runs/access_rates.rst` |
| `make sim` | the eleven testbench runs |
| `make model` | the protocol models |

`build/` is best made a link to a folder outside the checkout.
The layout tools run on `THREADS` threads (4 unless given on make's command
line). The final DEFs did not depend on it where this was tried: the bank
of B18, built on 6 threads, was rebuilt on 8 to the same DEF byte for byte.

## Documents

The documents are in `doc/`: the specification, the interface specification
(ports, payloads, operation, registers and resets), clocking and constraints,
the floorplan and power grid, the protocol models, the design review table,
and the integration notes. The runs are recorded in `runs/`.
