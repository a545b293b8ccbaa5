# Glenelg-SF snoop filter

Glenelg-SF is the back-invalidation snoop filter of one server LLC slice. It
tracks every line that the 32 cores of the chip hold in their private L2
caches for the slice, answers one lookup a cycle from the LLC tag pipeline
with the line's presence vector, and when an allocation finds its set full it
evicts an entry, sends one multicast back-invalidate over the mesh, collects
the acknowledgments and any dirty data, and writes dirty lines to the home
agent. The directory is split over eight bank partitions (`sf_bank`, nine
SRAM macros each) on either side of a central spine of top logic (`sf_top`),
in the ASAP7 kit at 800 MHz.

<img src="runs/sf_top_route.png" alt="Routed top level" width="600">

**Release 1.3 (spare cells and ECO 1) is committed but not signed off as
a release.** Both levels now carry fixed spare cell clusters (bank 1.67% of
cell area and 1.18% of flops, top 1.52% and 1.20%, every cell within 27.0 um
of a cluster, `make check-spares`), and the bank's memory clocks aim 30 ps
before its registers, which brought the flat skew with the SRAM pins from
86.7 to 59.7 ps at SS (`make check-clock`, B18 and T31). ECO 1 adds bank
word 11, `PROTOCOL_LOG`, as a metal-only change: the RTL, model and
testbench change is `eco/eco1.patch`, applied by make to a copy, and
`eco/patches.py` writes the gate-level patches that `make eco1` maps onto
the base's spares (107 in the bank, 8 in the top). The base bank (B18)
and the ECO'd bank (`sf_bank_eco1`, with `frozen`, `equiv` and `rtl`
passing and no cell added, removed, moved or resized) gave SIGNOFF PASS.
The ECO'd top failed only `electrical` (scan-enable slew in the top's
writeback gather, 0.370 against 0.32 ns), the top's base (T31) was still in
sign-off at this commit,
and one clean `make signoff`, the whole `make checks`, `make
checks-eco1`, `make check-extraction` and the hand-off were not run: each
is a row in `signoff/pending`. The record is `runs/eco1.rst`; the design
is not signed off at release 1.3. The three mutant survivors of release
1.2 got no new test, because no input within the interface specification
reaches them (the arguments are in `signoff/pending`).

**Release 1.2 is commit `922a785` (tag `v1.2`).** One `make signoff` from
a clean checkout of that commit, with an empty build folder, gave **SIGNOFF
PASS** at both levels, and every check of `make checks` passed, `make
budgets` among them, in 40 min 48 s on 15 cores (the top's record, section
13). The later commits add the record of that run and this line, note the
timers' residual on the tools page, and correct two comments of the flow
and two sentences of the clocking document; they change no setting.
Release 1.2 has the top keep the bank's port budgets: its hold repair
reads a budget view of the bank that asks at each bank input for the
minimum delay plus 10 ps, and the maximum delays of ten spine and scan
groups are split again between the two levels (the clocking document,
sections 4.2 and 4.4). The flow's routed stages, and the hand-off SPEF,
take their parasitics from the extractor that sign-off runs (section 6
there). Release 1.1 is commit `189121b` (tag `v1.1`), and release 1.0
commit `45f2d18` (tag `v1.0`); neither was built again for this release.

`signoff/pending` lists six open items, none of which sign-off fails on.
Five are mutants that the bench, locked at its release 1.0 content, does
not catch: two of the bank hold an SRAM write enable at 1 behind its clock
gate, two others of the bank (a free-list bit out of reset, an
acknowledgment slot) and one of the top (a writeback beat register kept
out of reset) survived in release 1.1 as well and were not listed then; 26
of the bank's 30 are caught, the bar is 26, and 29 of the top's. The sixth
is a goal of release 1.2 that is missed: the flow's own timer reads the
bank's worst setup 23.2 ps (func) and 24.5 ps (shift) below sign-off's,
at the bank's output ports, on the same SPEF (`make check-extraction`,
the clocking document, section 6.2, with the three attempts made).

## Targets and results

Each release 1.2 figure below comes from the release run unless its source
names another run, and each release 1.1 figure from the release 1.1 run.
`signoff` is the sign-off command of this machine, and `make checks` runs
the project's own checks of the targets that it does not measure.

| Target or goal | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Bank budgets kept by the top, every pin, eight placements, both modes | inputs at least 10 ps over the minimum at FF; every pin at least 0 ps over the maximum at SS | 5 minimum and 10 maximum groups missed (func), by up to 27.8 / 227.2 ps | met: at least +20.6 ps over the minimum, +3.4 ps over the maximum | `make budgets` (in `make checks` from 1.2) |
| Flow's final setup / hold WNS against sign-off's, each level and mode | within 3 ps | bank setup -12.1 ps, top setup -4.6 ps (shift -5.5), top hold +2.1 ps | top within 0.4 ps, bank hold +0.3 ps; bank setup -23.2 ps (func) and -24.5 ps (shift) at its output ports: open | `make check-extraction` |
| Port registers' clock arrival, flow's SPEF against sign-off's | within 3 ps | 1,258 of 1,258 beyond, worst -11.8 ps | 0 of 1,258 beyond, 0.00 ps | `make check-extraction` |
| Power at the workload, one bank | goal: at most 23 mW | 16.76 mW | 16.66 mW | sign-off `power`, bank |
| Power at the workload, block | goal: at most 200 mW | 147.44 mW | 146.56 mW | sign-off `power`, top |
| Hold buffers, bank / top | goal: at most 2.5% of cell area | 1.96% / 0.99% | 1.88% / 1.92% | `make check-area` |
| Worst setup on port-input paths, SS, bank / top | goal: at least +50 ps | +51.7 ps / +67.2 ps | +56.6 ps / +82.6 ps | `make port-setup` |
| Lookups per 1,000 cycles (block) | at least 950 | 1,000 | 1,000 | bench `test=workload`, sign-off of both levels |
| Evictions per 1,000 cycles (one bank, 80-cycle round trip) | at least 400 | 500 | 500 | bench `test=evict`, sign-off of both levels |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | 6 cycles | bench latency check (conflicts and random runs) |
| Bank setup / hold slack, func, SS / FF | at least 0 | +51.7 ps / +12.9 ps | +59.5 ps / +11.3 ps | sign-off `slack`, bank |
| Top setup / hold slack, func, SS / FF | at least 0 | +72.9 ps / +2.0 ps | +72.1 ps / +2.6 ps | sign-off `slack`, top |
| Flat setup / hold, both levels, SS / FF, func and shift | at least 0 | +73.1 ps / +2.2 ps | +72.6 ps / +2.4 ps | `make check-flat-timing` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 510.0 ps | 499.2 ps | `make check-clock` |
| Skew flat over all eight banks, flops / with SRAM pins | at most 100 ps | 46.0 ps / 74.8 ps | 53.1 ps / 86.7 ps | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | 1,258 of 1,258 within, worst +26.4 ps | 1,258 of 1,258 within, worst -20.2 ps | `make check-clock` |
| Hold buffers, bank / top | under 10% of cell area | 1.96% / 0.99% | 1.88% / 1.92% | `make check-area` |
| SLVT cells, bank / top | at most 35% | 1.7% / 3.3% | 5.1% / 2.9% | `make check-area` |
| Static IR drop, bank (VDD / VSS) | at most 1.0% a rail | 0.39% / 0.34% | 0.43% / 0.58% | sign-off `ir`, bank |
| Static IR drop, top (VDD / VSS) | at most 2.0% a rail | 0.54% / 0.44% | 0.52% / 0.48% | sign-off `ir`, top |
| DRC, LVS, routing violations | clean | 0, clean, 0 at both levels | 0, clean, 0 at both levels | sign-off `drc`, `lvs`, `routing` |
| Coverage, lines / branches | at least 90% | 100% / 99.6% | 100% / 99.6% | sign-off `coverage`, top |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | sign-off `mutants`, bank |
| Bank outline | at most 18,084 um2 | 164.16 x 110.16 um, 18,084 um2 | 164.16 x 110.16 um, 18,084 um2 | sign-off `goals`, `make check-floorplan` |

Every goal of releases 1.1 and 1.2 is met but one: the flow's own final
setup of the bank lies 23 to 25 ps from sign-off's at the bank's output
ports. There the two timers read an output delay against its reference
register pin differently on one SPEF; inside the bank the flow's worst
setup equals sign-off's (+59.5 ps), and hold, the top's figures and the
port registers agree within 0.4 ps. The skew with the SRAM pins is the
slow-corner figure; at the fast corner it is 64.2 ps. The top's hold slack
at sign-off is thin (+2.6 ps), and the least margin over a maximum budget
is 3.4 ps (`mrsp_valid` at the east end bank).

Paths and parasitics that touch the SRAM macros rest on their typical-only
timing views with a 10% derate, so they are estimates. The sign-off DRC
deck runs on a sample of each die's windows, as its notes say. Decap
capacitance is not known, because the kit's Liberty and LEF give none.

## Status

The RTL was frozen from commit `d9f5fc9`, changed after the freeze for
the memory clock gates, and is frozen again from commit `d6dec05` (the
specification, section 11).
Both levels are routed with decap and fill, pass sign-off whole, and are
handed off by `make handoff` (GDS, LEF, Liberty by corner, netlists with
scan, SPEF, SDC by mode resolved against a named reference register pin
and timed again at both corners, scan chain order and a manifest, with a
check that every view's ports agree with the netlist). The runs of release
1.0 are B1 to B7 and T1 to T14, those of release 1.1 B8 to B14 and T16
to T23, and those of release 1.2 B15, B16 and T24 to T26 (`runs/runs.rst`,
the bank's record, sections 6 and 7, and the top's, sections 10 and 12). The per-instance clock table for integration is
`runs/clock_table.rst`, and the integration notes are in
`doc/integration.rst`.

## Building and testing

The test command is

    make ci

which `.ci/run` calls on a clean clone after checking its tools. It runs
the sign-off command's lock, design, bench, coverage
and mutant checks at both levels, the bank through global placement with
equivalence of its netlist to the RTL, the floorplan and scan check on that
placement, and the sign-off command's early constraint runs at both levels.

The project needs the machine's `signoff` command, the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD and KLayout, and the ASAP7 platform under `$FLOW_HOME`.
The protocol models (`make model`, outside CI) need the Debian package
`rumur`.

| Target | Result |
|---|---|
| `make bank`, `make top` | synthesis to placement of one level |
| `make LEVEL=sf_bank final`, `make LEVEL=sf_top final` | clock tree, routing, ECO, fill and GDS |
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF, SDC, scan chain order and a manifest in `build/handoff`, then `make check-views` |
| `make clock-table` | the per-instance clock table, `runs/clock_table.rst` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make checks` | the project's own checks |
| `make hold-split` | hold buffers by endpoint class |
| `make budgets` | the bank's minimum and maximum port delays against the flat design, in all eight placements (in `make checks`) |
| `make check-extraction` | the flow's final timing and SPEF against sign-off's, by net class (not in `make checks`: the bank's setup misses, listed in `signoff/pending`) |
| `make access-rates` | the SRAM ports' access rates in the workload, `runs/access_rates.rst` |
| `make sim` | the ten testbench runs |
| `make model` | the protocol models |

`build/` is best made a link to a folder outside the checkout.

## Documents

The documents are in `doc/`: the specification, the interface specification
(ports, payloads, operation, registers and resets), clocking and constraints,
the floorplan and power grid, the protocol models, the design review table,
and the integration notes. The runs are recorded in `runs/`.
