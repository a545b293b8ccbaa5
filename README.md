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

**Release 1.1 is commit `189121b` (tag `v1.1`).** One `make signoff` from
a clean checkout of that commit, with an empty build folder, gave **SIGNOFF
PASS** at both levels, and every check of `make checks` passed, in
34 min 34 s on 15 cores (the top's record, section 11). The later commits add
this README and the record of that run, and change no input of the build.
Release 1.1 gates the clock pin of every SRAM macro, derives the bank's
minimum port delays from the flat design, pads the `axi_clk` tree at its
root, resolves the hand-off constraints and judges each level once in
`make signoff`. The tag `v1.0` still marks release 1.0 (commit `45f2d18`),
which was not built again for this release.

`signoff/pending` lists three open items, none of which sign-off fails
on: two mutants of the bank that hold an SRAM write enable at 1 behind its
clock gate survive (26 of 30 are caught, the bar is 26), and the project's
`make hold-budgets` check fails on five input groups of the bank, whose
minimum delays were read on the top of the run before (the clocking
document, section 4.3). Flat timing passes in both modes at both corners.

## Targets and results

Each release 1.1 figure below comes from the release run unless its source
names another run, and each release 1.0 figure from the release 1.0 run.
`signoff` is the sign-off command of this machine, and `make checks` runs
the project's own checks of the targets that it does not measure.

| Target or goal | Limit | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Power at the workload, one bank | goal: at most 23 mW | 45.83 mW | 16.76 mW | sign-off `power`, bank |
| Power at the workload, block | goal: at most 200 mW | 380.56 mW | 147.44 mW | sign-off `power`, top |
| Hold buffers, bank / top | goal: at most 2.5% of cell area | 4.25% / 4.30% | 1.96% / 0.99% | `make check-area` |
| Worst setup on port-input paths, SS, bank / top | goal: at least +50 ps | +6.5 ps / +45.1 ps | +51.7 ps / +67.2 ps | `make port-setup` (release 1.0: the sign-off paths) |
| Lookups per 1,000 cycles (block) | at least 950 | 1,000 | 1,000 | bench `test=workload`, sign-off of both levels |
| Evictions per 1,000 cycles (one bank, 80-cycle round trip) | at least 400 | 500 | 500 | bench `test=evict`, sign-off of both levels |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | 6 cycles | bench latency check (conflicts and random runs) |
| Bank setup / hold slack, func, SS / FF | at least 0 | +6.5 ps / +11.7 ps | +51.7 ps / +12.9 ps | sign-off `slack`, bank |
| Top setup / hold slack, func, SS / FF | at least 0 | +45.1 ps / +12.4 ps | +72.9 ps / +2.0 ps | sign-off `slack`, top |
| Flat setup / hold, both levels, SS / FF, func and shift | at least 0 | +58.9 ps / +12.7 ps | +73.1 ps / +2.2 ps | `make check-flat-timing` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 496.0 ps | 510.0 ps | `make check-clock` |
| Skew flat over all eight banks, flops / with SRAM pins | at most 100 ps | 60.1 ps / 75.2 ps | 46.0 ps / 74.8 ps | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | 1,258 of 1,258 within, worst +13.1 ps | 1,258 of 1,258 within, worst +26.4 ps | `make check-clock` |
| Hold buffers, bank / top | under 10% of cell area | 4.25% / 4.30% | 1.96% / 0.99% | `make check-area` |
| SLVT cells, bank / top | at most 35% | 5.0% / 5.3% | 1.7% / 3.3% | `make check-area` |
| Static IR drop, bank (VDD / VSS) | at most 1.0% a rail | 0.46% / 0.77% | 0.39% / 0.34% | sign-off `ir`, bank |
| Static IR drop, top (VDD / VSS) | at most 2.0% a rail | 1.02% / 1.07% | 0.54% / 0.44% | sign-off `ir`, top |
| DRC, LVS, routing violations | clean | 0, clean, 0 at both levels | 0, clean, 0 at both levels | sign-off `drc`, `lvs`, `routing` |
| Coverage, lines / branches | at least 90% | 100% / 99.6% | 100% / 99.6% | sign-off `coverage`, top |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | sign-off `mutants`, bank |
| Bank outline | at most 18,084 um2 | 164.16 x 110.16 um, 18,084 um2 | 164.16 x 110.16 um, 18,084 um2 | sign-off `goals`, `make check-floorplan` |

Every goal of release 1.1 is met. The skew with the SRAM pins is the
slow-corner figure; at the fast corner it is 55.8 ps. The top's hold slack
at sign-off is thin (+2.0 ps). The flow's extraction differs from
sign-off's, chiefly on the clock leaf nets: on the flow's extraction of run
T22, 24 of the top's port registers lay outside the 30 ps window, where
sign-off's extraction found none (`runs/checks.rst`, section 11).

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
1.0 are B1 to B7 and T1 to T14, and those of release 1.1 B8 to B14 and T16
to T23 (`runs/runs.rst`, the bank's record, section 6, and the top's,
section 10). The per-instance clock table for integration is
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
| `make hold-split`, `make hold-budgets` | hold buffers by endpoint class; the bank's minimum port delays against the flat design (not in `make checks`; it fails on B14 and T23, listed in `signoff/pending`) |
| `make access-rates` | the SRAM ports' access rates in the workload, `runs/access_rates.rst` |
| `make sim` | the ten testbench runs |
| `make model` | the protocol models |

`build/` is best made a link to a folder outside the checkout.

## Documents

The documents are in `doc/`: the specification, the interface specification
(ports, payloads, operation, registers and resets), clocking and constraints,
the floorplan and power grid, the protocol models, the design review table,
and the integration notes. The runs are recorded in `runs/`.
