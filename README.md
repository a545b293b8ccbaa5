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
macros (13 macros a bank).

<img src="runs/sf_top_route.png" alt="Routed top level" width="600">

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

<img src="runs/sf_top_1ghz_route.png" alt="Routed top level, 1 GHz grade" width="600">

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

`signoff/pending` lists thirteen open items. Ten are mutant survivors that
no stimulus within the interface specification reaches, each with its
argument: five of the base (26 of the bank's 30 are caught, the bar is 26,
and 29 of the top's) and the same lines in the own draws of the ECO'd
bank, of the 1 GHz bank and top and of the wide bank and top; the sign-off
command passes its mutant check on all eight configurations. One is the
flow's bank setup against sign-off's at 800 MHz, 24.9 ps apart at the
bank's output ports (23.2 ps in release 1.2), where the two timers read an
output delay against its reference pin differently (the clocking document,
section 6.2). One is the 1 GHz top's hold cells, 3.38% of its cell area
against the 2.5% goal. One is the wide top's port registers, whose clk
registers end about 2 ps outside their window after four attempts.

## Targets and results

Each figure below comes from the release 1.5 run (commit `0b231bb`, the
record of the derivative, section 6), which rebuilt the 800 MHz base and
the 1 GHz grade byte for byte, so their figures are those of the release
1.3 and 1.4 runs, which it repeats. `signoff` is the sign-off command of
this machine; `make checks` runs the project's own checks on the 800 MHz
base, `make checks-eco1` those that the ECO can move on the ECO'd layouts,
`make checks-1ghz` every check on the 1 GHz grade and `make checks-wide`
every check on the derivative, with its lockstep check.

| Target or goal | Limit | Release 1.3 base (800 MHz) | Release 1.3 after ECO 1 | Release 1.4, 1 GHz grade | Release 1.5, wide derivative | Source |
|---|---|---|---|---|---|---|
| Sign-off, bank / top | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS | `signoff`, six configurations |
| ECO: cells added, removed, moved, resized | goal: 0 | -- | 0, 0, 0, 0 at both levels | -- | -- | `signoff` `frozen` and goals |
| ECO: nets rerouted, bank / top | goal: at most 170 / 30 | -- | 156 / 23 | -- | -- | `signoff` goals |
| Spare cells, share of cell area, bank / top | goal: 1% to 2% | 1.68% / 1.52% | same cells | 1.58% / 1.37% | 1.51% / 1.39% | `make check-spares` |
| Spare flops, share of flops, bank / top | goal: at least 1% | 1.18% / 1.20% | same cells | 1.10% / 1.12% | 1.04% / 1.12% | `make check-spares` |
| Farthest cell from a spare cluster, bank / top | goal: at most 30 um | 24.3 / 26.7 um | same cells | 24.6 / 26.1 um | 24.1 / 26.9 um | `make check-spares` |
| Spare cells used, bank / top | the patch's own | 0 / 0 | 107 / 8 | 0 / 0 | 0 / 0 | `make check-spares` |
| Skew flat over all eight banks, with SRAM pins, SS | at most 100 ps; goal at 800 MHz: 80 ps | 56.7 ps | 56.4 ps | 73.8 ps | 67.2 ps | `make check-clock` |
| Skew flat, flops, SS | at most 100 ps | 48.8 ps | 47.7 ps | 58.3 ps | 62.7 ps | `make check-clock` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 509.1 ps | 509.1 ps | 494.3 ps | 497.7 ps | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | 1,258 of 1,258 within, worst +25.5 ps | 1,258 of 1,258 within, worst +25.5 ps | 1,258 of 1,258 within, worst -17.2 ps | 1,248 of 1,258 within, worst -31.7 ps: open | `make check-clock` |
| Bank budgets kept by the top, every pin, eight placements, both modes | inputs at least 10 ps over the minimum at FF; every pin at least 0 over the maximum at SS | met: +17.1 / +23.1 ps | met: +17.0 / +41.1 ps | met: +13.1 / +23.4 ps | `wb_req` 6.8 ps short at `u_bank7`: open | `make budgets` |
| Power at the workload, one bank | goal: at most 23 mW (800 MHz), 29 mW (1 GHz) | 16.75 mW | 16.73 mW | 20.61 mW | 18.35 mW | `signoff` `power` |
| Power at the workload, block | goal: at most 200 mW (800 MHz), 250 mW (1 GHz) | 147.44 mW | 147.26 mW | 182.94 mW | 160.61 mW | `signoff` `power` |
| Hold buffers, bank / top | goal: at most 2.5% of cell area | 2.26% / 1.71% | same cells | 1.45% / 3.38%: open | 2.06% / 1.24% | `make check-area` |
| Worst setup on port-input paths, SS, bank / top | goal: at least +50 ps | +61.1 / +74.9 ps | +61.5 / +74.9 ps | +56.3 / +70.2 ps | +74.0 / +74.9 ps | `make port-setup` |
| SLVT cells, bank / top | goal: at most 25%; limit 35% | 3.4% / 3.0% | same cells | 4.1% / 9.7% | 2.7% / 4.0% | `make check-area` |
| Lookups per 1,000 cycles (block) | at least 950 | 1,000 | 1,000 | 1,000 | 1,000 | bench `test=workload` |
| Evictions per 1,000 cycles (one bank) | at least 400 | 500 | 500 | 500 | 500 | bench `test=evict` |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench latency check |
| Bank setup / hold slack, SS / FF | at least 0 | +67.0 / +8.6 ps | +64.0 / +8.6 ps | +52.4 / +8.3 ps | +70.7 / +7.8 ps | `signoff` `slack` |
| Top setup / hold slack, SS / FF | at least 0 | +85.1 / +1.9 ps | +85.1 / +1.9 ps | +45.5 / +3.4 ps | +74.0 / +2.3 ps | `signoff` `slack` |
| Flat setup / hold, both levels, SS / FF, func and shift | at least 0 | +80.5 / +2.2 ps | +63.3 / +2.2 ps | +38.9 / +2.2 ps | +63.4 / +2.3 ps | `make check-flat-timing` |
| Hold buffers, bank / top | under 10% of cell area | 2.26% / 1.71% | same cells | 1.45% / 3.38% | 2.06% / 1.24% | `make check-area` |
| Static IR drop, bank, worst rail | at most 1.0% | 0.33% | 0.34% | 0.82% | 0.31% | `signoff` `ir` |
| Static IR drop, top, worst rail | at most 2.0% | 0.51% | 0.51% | 0.69% | 0.56% | `signoff` `ir` |
| DRC, LVS, routing violations | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | `signoff` `drc`, `lvs`, `routing` |
| Coverage, lines / branches (top) | at least 90% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | `signoff` `coverage` |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | `signoff` `mutants` |
| Flow's final setup / hold against sign-off's, each level and mode | within 3 ps; goal: no worse than release 1.2 | top within 0.3 ps, bank hold 0.0, shift -0.7; bank func setup -24.9 ps: open | not run | not run | not run | `make check-extraction` |
| Bank outline | at most 18,084 um2 (wide: 18,200 um2) | 18,084 um2 | 18,084 um2 | 18,084 um2 | 17,951 um2 (goal 18,200) | `signoff` goals |
| Top outline, height | wide: at most 200,000 um2, 240 um | 193,545 um2, 274.86 um | same | same | 197,385 um2, 239.22 um | `signoff` goals, `make check-floorplan` |
| Lockstep with the bank of ECO 1, every output and cycle | no mismatch | -- | -- | -- | 0 in 202,082 cycles a bank | `make check-lockstep` |

Every target is met in both grades. The derivative meets every target
but the port registers' window, and has two goals open; each open item is
in `signoff/pending` with its attempts:

- The wide top's port registers: 10 of `clk`'s 1,151 lie up to 1.7 ps
  before the window's 420 ps edge, because on the final bank the tree put
  them 46.7 ps apart, and no step of the root delay was fine enough that
  did not also unsettle the ECO. Four attempts are in the record of the
  derivative, section 5.
- `make budgets` on the derivative: the top's part of `u_bank7`'s
  `wb_req` path runs 6.8 ps past its 865 ps maximum, while the path is met
  flat at +138.2 ps; a third split of the budgets was not run for lack of
  time.
- The 1 GHz top's hold cells, 3.38% of its cell area by `make check-area`
  (goal 2.5%). 637 of its hold cells were turned into LVT buffers by the
  sizing before detailed routing; `make hold-split` counts 2.36% on hold
  paths. Attempts: the tree's hold margin from 15 to 10 ps (G-T6), hold
  repair kept to delay cells (G-T8, no change) and no setup margin at
  global route (G-T9, no change); the record of the grade, sections 4
  and 5.
- The flow's bank setup against sign-off's at 800 MHz, 24.9 ps apart at
  the bank's output ports (23.2 ps in release 1.2), where the two timers
  read an output delay against its reference pin differently (the
  clocking document, section 6.2). It was not run on the grade or the
  derivative.

The top's hold slack at sign-off is thin in both grades and the
derivative (+1.9 ps at 800 MHz, +3.4 ps at 1 GHz, +2.3 ps wide), as the
ECO repairs hold to a 2 ps margin.

Paths and parasitics that touch the SRAM macros rest on their typical-only
timing views with a 10% derate, so they are estimates. The sign-off DRC
deck runs on a sample of each die's windows, as its notes say. Decap
capacitance is not known, because the kit's Liberty and LEF give none.

## Status

The RTL was frozen from commit `d9f5fc9`, changed after the freeze for
the memory clock gates, and is frozen again from commit `d6dec05` (the
specification, section 11).
Both levels are routed with decap and fill and carry fixed spare cell
clusters; ECO 1 is mapped onto them with metal and vias only. The base,
the ECO'd layouts, the 1 GHz grade and the wide derivative of both levels
pass sign-off whole, and the project's checks pass on the first three and
on the derivative but for its two open goals. The hand-off is made by
`make handoff` from the ECO'd layouts (GDS, LEF, Liberty by corner,
netlists with scan, SPEF, SDC by mode resolved against a named reference
register pin and timed again at both corners, scan chain order, the spare
cells by type and place before and after the ECO, and a manifest, with a
check that every view's ports agree with the netlist); in release 1.4's
run checkout it passed for both grades, and in release 1.5's `make
handoff-wide` passed its view and SDC checks for the derivative and
stopped at the budget table. The RTL, testbench and model stay at
their `v1.3-base` content; a later change goes as a patch in `eco/` (the
integration notes, section on metal-only ECOs). The flow scripts that the
base shares with the grade changed in release 1.4 only behind settings
that the 800 MHz levels leave off, and the release run rebuilt the base
byte for byte. The runs of release 1.0
are B1 to B7 and T1 to T14, those of release 1.1 B8 to B14 and T16 to
T23, those of release 1.2 B15, B16 and T24 to T26, and those of release
1.3 B17 to B19, T27 to T37 and E1 to E4 (`runs/runs.rst`, the bank's and
the top's records, and `runs/eco1.rst`), and those of release 1.4 G-B1 to
G-B4 and G-T1 to G-T10 (`runs/grade_1ghz.rst`), and those of release 1.5
W-B1 to W-B3 and W-T1 to W-T4 (`runs/wide.rst`). The 1 GHz grade is built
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
`runs/clock_table_wide.rst` (the derivative), made in the release runs'
checkouts, and the integration notes are in
`doc/integration.rst`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone after checking its tools. It runs
the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, its lock, design and bench checks on ECO 1,
its lock and design checks on the 1 GHz grade and on the wide derivative, the bank through global placement with
equivalence of its netlist to the RTL, the floorplan and scan check on that
placement, and the sign-off command's early constraint runs at both levels.
`.ci/run` passed on a clean clone of commit `0b231bb` with an empty
`HOME` (25 min 0 s, beside the release run, with the derivative's lock and
design steps), and on commit `eead303` (32 min 50 s, beside the 1 GHz
top's second sign-off); the commits after it change this README and the
derivative's record only.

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
| `make signoff` | every level from a clean checkout to GDS, ECO 1 on the base, the 1 GHz grade and the wide derivative, the sign-off command on the eight configurations (`sf_bank`, `sf_top`, `sf_bank_eco1`, `sf_top_eco1`, `sf_bank_1ghz`, `sf_top_1ghz`, `sf_bank_wide`, `sf_top_wide`), then `make checks`, `make checks-eco1`, `make checks-1ghz` and `make checks-wide`, in two chains side by side with their logs in `build/signoff_logs` |
| `make checks-1ghz` | the project's own checks on the 1 GHz grade, against its constraints |
| `make checks-wide` | the project's own checks on the wide derivative, against its constraints, with the lockstep check |
| `make check-lockstep` | the wide bank beside the bank of ECO 1 in the ten testbench runs, every output compared in every cycle |
| `make port-windows` | the setup and hold window of each of the top's input groups at both grades' budgets |
| `make path-classes` | the worst setup path of each class of a saved stage (`CLASS_STAGE`) |
| `make checks` | the project's own checks |
| `make checks-eco1` | the checks that the ECO can move, on the ECO'd layouts: scan shift, flat timing, clocks, spares used, port-input setup and budgets |
| `make hold-split` | hold buffers by endpoint class |
| `make budgets` | the bank's minimum and maximum port delays against the flat design, in all eight placements (in `make checks`) |
| `make check-extraction` | the flow's final timing and SPEF against sign-off's, by net class (not in `make checks`: the bank's setup misses, listed in `signoff/pending`) |
| `make access-rates` | the SRAM ports' access rates in the workload, `runs/access_rates.rst` |
| `make sim` | the ten testbench runs |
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
