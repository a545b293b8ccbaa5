# Glenelg-SF snoop filter

Glenelg-SF is the back-invalidation snoop filter of one server LLC slice. It
tracks every line that the 32 cores of the chip hold in their private L2
caches for the slice, answers one lookup a cycle from the LLC tag pipeline
with the line's presence vector, and when an allocation finds its set full it
evicts an entry, sends one multicast back-invalidate over the mesh, collects
the acknowledgments and any dirty data, and writes dirty lines to the home
agent. The directory is split over eight bank partitions (`sf_bank`, nine
SRAM macros each) on either side of a central spine of top logic (`sf_top`),
in the ASAP7 kit.

<img src="runs/sf_top_route.png" alt="Routed top level" width="600">

## Configurations

The function is built in four configurations, each at both levels. ECO 1
adds bank word 11 (`PROTOCOL_LOG`) to the base as a metal-only change on
its spare cells, and the 1 GHz grade and the wide derivative build the base
function with ECO 1 again from a patched copy of the RTL.

| Configuration | Levels | Clocks | Function | Layouts |
|---|---|---|---|---|
| 800 MHz base | `sf_bank`, `sf_top` | `clk` 1,250 ps, `axi_clk` 2,500 ps | base RTL | B20, T47 |
| ECO 1 | `sf_bank_eco1`, `sf_top_eco1` | as the base | base RTL with ECO 1 (`eco/eco1.patch`), mapped onto the base's spares | E7 (on B20 and T47) |
| 1 GHz grade | `sf_bank_1ghz`, `sf_top_1ghz` | `clk` 1,000 ps, `axi_clk` 2,000 ps | base RTL with ECO 1 | G-B5, G-T13 |
| Wide derivative | `sf_bank_wide`, `sf_top_wide` | as the base | base RTL with ECO 1 and `eco/wide_directory.patch` (eight `fakeram_256x64` a bank) | W-B5, W-T7 |

## Layout

Each bank is a hard block of 164.16 x 110.16 um (the wide bank 194.40 x
92.34 um) with its directory macros along its far edge and its pins on the
edge that faces the spine; it routes on M1 to M6. The top places two rows
of four banks about a spine 50.22 um tall, the lower row mirrored, with
the front end and the register block at the west end of the spine and the
mesh and home-agent pins over the spine centre. It routes on M1 to M7, and
M8 and M9 carry the power grid, fed from bumps at a 40 um pitch a rail.
The top is 704.16 x 274.86 um (the wide top 825.12 x 239.22 um), and its
eight banks hold 72 macros (104 in the wide derivative). Both levels
carry fixed spare cell clusters, scan chains (four a bank, 36 in all) and
decap, and every level is routed, filled and streamed to GDS by the flow in `flow/`, whose steps
and tools are listed in [tools/README.rst](tools/README.rst). The
floorplan document derives the outlines, grid and spare grid, and the
clocking document the clocks, budgets and margins.

The 800 MHz and 1 GHz tops place the writeback buffer's cells with 12
free sites on each side (`PLACE_PADDING_INSTANCES`), because packed into
the spine centre, where the port pins cross the spine, they left the
1 GHz top unroutable (G-T11). The wide top, whose spine is longer, places
at a density of 0.50 instead.

## Release

Release 1.8 is tag `v1.8`, with the layouts of commit `31366c4`. Its base
top (T47) repairs setup in its routed ECO against the bank's slow budget
view, which asks each bank input to arrive within its maximum budget, so
that the top now keeps every bank budget. T47 is release 1.7's top T45
with one cell on the `mrsp_valid` path to the east banks resized (the
clocking document, section 4.4). The RTL, testbench and model, the bank
layouts, the 1 GHz grade and the wide derivative are those of release 1.7.
The record of the release is `runs/budget_repair.rst`.

**Release 1.8 is not signed off.** One `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of commit `31366c4`, with an
empty build folder, gave SIGNOFF PASS for all eight configurations, and
`make checks`, `make checks-eco1`, `make checks-1ghz` and `make
checks-wide` passed in it. Two items stay missed after the attempts that
the records give, and they are listed under the targets below with the
mutant survivors: the 1 GHz top's hold buffers (a goal) and the flow's
bank setup against sign-off's (`make check-extraction`, not one of `make
checks`).

The release run took 152 min 23 s on 15 cores and ended with status 0.
Its final DEFs equal those of the working runs byte for byte: B20, G-B5,
G-T13, W-B5 and W-T7 as in release 1.7, and T47, whose database up to
detailed routing equals T45's; ECO 1 on the base is E7. To save time the
wide derivative's layouts were built in that checkout by `make wide-top
THREADS=8` beside it, and `make signoff` found them up to date when the
chain that signs off the grades reached them. In that clone the sign-off
command's `lock` check reads N/A, since the clone has no locked files
beside it; `signoff run --only lock` on each of the eight configurations
in the working checkout, whose locked files are the same, passed. `make
handoff` was then run in the same checkout in three parts (`make handoff
GRADES=`, `make handoff-1ghz`, `make handoff-wide`), each with its view
and resolved-SDC checks passing, and `make clock-table` and `make
check-extraction` after it. CI (`.ci/run` on a clean clone with an empty
`HOME`) passed on commit `31366c4`.

## Targets and results

Each figure below comes from the release run of commit `31366c4`: the
sign-off runs of `make signoff` with `SIGNOFF_FLAGS=--record`, then `make
checks`, `make checks-eco1`, `make checks-1ghz` and `make checks-wide`,
which it runs after them. `signoff` is the sign-off command of this
machine; `make checks` runs the project's own checks on the 800 MHz base,
`make checks-eco1` those that the ECO can move on the ECO'd layouts, and
`make checks-1ghz` and `make checks-wide` every check on the grade and
the derivative, the latter with its lockstep check.

| Target or goal | Limit | 800 MHz base | After ECO 1 | 1 GHz grade | Wide derivative | Source |
|---|---|---|---|---|---|---|
| Sign-off, bank / top | SIGNOFF PASS | PASS / PASS | PASS / PASS | PASS / PASS | PASS / PASS | `signoff`, eight configurations |
| ECO: cells added, removed, moved, resized | goal: 0 | -- | 0, 0, 0, 0 at both levels | -- | -- | `signoff` `frozen` and goals |
| ECO: nets rerouted, bank / top | goal: at most 170 / 30 | -- | 155 / 21 | -- | -- | `signoff` goals |
| Spare cells, share of cell area, bank / top | goal: 1% to 2% | 1.64% / 1.52% | same cells | 1.63% / 1.37% | 1.46% / 1.29% | `make check-spares` |
| Spare flops, share of flops, bank / top | goal: at least 1% | 1.15% / 1.32% | same cells | 1.15% / 1.24% | 1.01% / 1.06% | `make check-spares` |
| Farthest cell from a spare cluster, bank / top | goal: at most 30 um | 24.1 / 26.9 um | same cells | 24.4 / 26.7 um | 23.9 / 26.7 um | `make check-spares` |
| Spare cells used, bank / top | the patch's own | 0 / 0 | 107 / 8 | 0 / 0 | 0 / 0 | `make check-spares` |
| Skew flat over all eight banks, with SRAM pins, SS | at most 100 ps; goal at 800 MHz: 80 ps | 75.0 ps | 74.7 ps | 51.5 ps | 58.6 ps | `make check-clock` |
| Skew flat, flops, SS | at most 100 ps | 54.0 ps | 53.8 ps | 42.8 ps | 54.1 ps | `make check-clock` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 497.7 ps | 497.7 ps | 498.4 ps | 493.2 ps | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | 983 of 983 within, worst -15.9 ps | 983 of 983 within, worst -15.9 ps | 983 of 983 within, worst +14.4 ps | 984 of 984 within, worst -29.0 ps | `make check-clock` |
| Bank budgets kept by the top, every pin, eight placements, both modes | inputs at least 10 ps over the minimum at FF; every pin at least 0 over the maximum at SS | met (the least over a maximum: `mrsp_data`, +23.1 ps) | met (`mrsp_data`, +23.1 ps) | met | met | `make budgets` |
| Power at the workload, one bank | goal: at most 23 mW (800 MHz), 29 mW (1 GHz) | 16.66 mW | 16.64 mW | 20.49 mW | 18.20 mW | `signoff` `power` |
| Power at the workload, block | goal: at most 200 mW (800 MHz), 250 mW (1 GHz) | 147.1 mW | 147.0 mW | 183.4 mW | 160.4 mW | `signoff` `power` |
| Hold buffers, bank / top | goal: at most 2.5% of cell area | 2.06% / 1.57% | same cells | 1.62% / 3.14%: open | 2.18% / 1.14% | `make check-area` |
| Worst setup on port-input paths, SS, bank / top | goal: at least +50 ps | +74.2 / +83.5 ps | +74.2 / +83.6 ps | +56.3 / +67.1 ps | +76.0 / +111.1 ps | `make port-setup` |
| SLVT cells, bank / top | goal: at most 25%; limit 35% | 2.4% / 3.1% | same cells | 5.3% / 10.8% | 2.0% / 4.0% | `make check-area` |
| Lookups per 1,000 cycles (block) | at least 950 | 999 | 999 | 999 | 999 | bench `test=workload` |
| Evictions per 1,000 cycles (one bank), clean victims | at least 400 | 500 | 500 | 500 | 500 | bench `test=evict` |
| Evictions per 1,000 cycles (one bank), every victim dirty | at least 400 | 465 | 465 | 465 | 465 | bench `test=evict_dirty` |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | 6 cycles | 6 cycles | 6 cycles | bench latency check |
| Bank setup / hold slack, SS / FF | at least 0 | +62.2 / +8.8 ps | +62.5 / +8.8 ps | +61.2 / +9.2 ps | +73.5 / +8.7 ps | `signoff` `slack` |
| Top setup / hold slack, SS / FF | at least 0 | +36.7 / +1.3 ps | +36.7 / +1.3 ps | +33.3 / +3.2 ps | +74.2 / +2.2 ps | `signoff` `slack` |
| Flat setup / hold, both levels, SS / FF, func and shift | at least 0 | +36.6 / +2.3 ps | +36.6 / +2.3 ps | +32.6 / +3.2 ps | +73.9 / +2.2 ps | `make check-flat-timing` |
| Hold buffers, bank / top | under 10% of cell area | 2.06% / 1.57% | same cells | 1.62% / 3.14% | 2.18% / 1.14% | `make check-area` |
| Static IR drop, bank, worst rail | at most 1.0% | 0.28% | 0.28% | 0.42% | 0.77% | `signoff` `ir` |
| Static IR drop, top, worst rail | at most 2.0% | 0.57% | 0.57% | 0.75% | 0.56% | `signoff` `ir` |
| DRC, LVS, routing violations | clean | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | `signoff` `drc`, `lvs`, `routing` |
| Coverage, lines / branches (top) | at least 90% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | 100% / 99.6% | `signoff` `coverage` |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | 26 of 30 / 20 of 20 | `signoff` `mutants` |
| Mutants caught, all / control (top draw) | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | `signoff` `mutants` |
| Flow's final setup / hold against sign-off's, each level and mode | within 3 ps; goal: no worse than release 1.2 (-23.2 ps func, -24.5 ps shift) | bank setup -16.6 ps func, -27.0 ps shift: open; hold within 0.1 ps (bank) and 1.1 ps (top); top setup within 1.4 ps | not run | not run | not run | `make check-extraction` |
| Bank outline | at most 18,084 um2 (wide: 18,200 um2) | 18,084 um2 | 18,084 um2 | 18,084 um2 | 17,951 um2 | `signoff` goals |
| Top outline, height | wide: at most 200,000 um2, 240 um | 193,545 um2, 274.86 um | same | 193,545 um2, 274.86 um | 197,385 um2, 239.22 um | `signoff` goals, `make check-floorplan` |
| Lockstep with the bank of ECO 1, every output and cycle | no mismatch | -- | -- | -- | 0 in 220,535 cycles a bank (eleven runs) | `make check-lockstep` |

Every target is met but the two goals below, and `signoff/pending` gives
each open item with its figures and cause:

- The 1 GHz top keeps 3.14% of its cell area in hold buffers (goal 2.5%).
  The grade repairs setup on its global routes (-84.4 ps before the
  repair on G-T13), and that repair pads the hold ends that it meets; the
  800 MHz top, which leaves setup to its ECO, keeps 1.57%. The attempts
  on this goal are those of the 1 GHz grade's record.
- `make check-extraction`, run on the base's layouts in the release run's
  clone after `make signoff`, reads the bank's setup 16.6 ps (func) and
  27.0 ps (shift) below sign-off's at its output ports, against 3 ps,
  because the two timers read an output delay against its reference pin
  differently (the clocking document, section 6.2). Hold agrees within
  0.1 ps in the bank and 1.1 ps at the top, and the top's setup within
  1.4 ps. It was not run on the ECO'd layouts, the grade or the
  derivative, and it is not one of `make checks`.

The sign-off command's mutant check passes on all eight configurations,
and the survivors of each draw are listed in `signoff/pending` with the
argument that no stimulus within the interface specification reaches
them or that they change no output. The top's hold slack at sign-off is
thin (+1.3 ps on the base and ECO'd tops, +2.2 and +3.2 ps on the wide
and 1 GHz tops), as the ECO repairs hold to a 2 ps margin. `make
access-rates`, run in the release run's clone, passed, and its rates
differ by up to 0.67 points from those of commit `3681cae`, before the
writeback mend, which `runs/access_rates.rst` and the specification's
power derivation (section 9.2) keep; neither was rewritten, and sign-off
measures power on its own simulation.

Paths and parasitics that touch the SRAM macros rest on their typical-only
timing views with a 10% derate, so they are estimates. The sign-off DRC
deck runs on a sample of each die's windows, as its notes say. Decap
capacitance is not known, because the kit's Liberty and LEF give none.

## Status

The RTL was frozen from commit `d9f5fc9`, changed after the freeze for the
memory clock gates (commit `d6dec05`) and for the writeback mend (commit
`ebf1b3f`), and is unchanged since (the specification, section 11). The
testbench and the protocol reference model are held at their locked
content, and ECO 1's RTL, model and testbench change is `eco/eco1.patch`,
applied to a copy (the integration notes, section on metal-only ECOs).
`eco/patches.py` writes the gate-level patches that `make eco1` maps onto
the base's spare cells. ECO 1's top patch names cells of the synthesized
netlist, so a change to the RTL needs it written again; the version for the
netlist of release 1.5, which no layout uses now, is
`eco/release-1.5/sf_top_eco1.tcl`, and it runs at commit `0b231bb` (tag
`v1.5`). Earlier releases are tagged `v1.0` to `v1.7`; their layouts are
those of their commits, and the run records in `runs/` give each run
(`runs/runs.rst` lists them all, and `runs/budget_repair.rst` is the record
of this release). The per-instance clock tables for integration are
`runs/clock_table.rst`, `runs/clock_table_1ghz.rst` and
`runs/clock_table_wide.rst`, written in the release run's clone by `make
clock-table` and the grades' hand-offs, and the integration notes are in
`doc/integration.rst`.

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
`.ci/run` passed on a clean clone of commit `31366c4` with an empty
`HOME`, beside the release run, and again on commit `540d266`, which
holds the release record; the commits after it change the README and
the record's text only.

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
