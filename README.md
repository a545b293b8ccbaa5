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

**Release 1.0 is commit `45f2d18`.** One `make signoff` from a clean
checkout of that commit, with an empty build folder, gave **SIGNOFF PASS**
at both levels, and every project check passed (`make checks`: PASS), in
46 min 29 s on 15 cores (the top's record, section 9). The design is signed
off. `signoff/pending` is empty. Later commits add this README, the record
of that run and documents, and one make change that silences shell noise
and changes no result.

## Targets and results

Each figure below comes from that release run unless its source names
another run. `signoff` is the sign-off command of this machine, and `make
checks` runs the project's own checks of the targets that it does not
measure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per 1,000 cycles (block) | at least 950 | 1,000 | bench `test=workload`, sign-off of both levels |
| Evictions per 1,000 cycles (one bank, 80-cycle round trip) | at least 400 | 500 | bench `test=evict`, sign-off of both levels |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | bench latency check (conflicts and random runs) |
| Bank setup / hold slack, func, SS / FF | at least 0 | +6.5 ps / +11.7 ps | sign-off `slack`, bank |
| Top setup / hold slack, func, SS / FF | at least 0 | +45.1 ps / +12.4 ps | sign-off `slack`, top |
| Flat setup / hold, func, both levels, SS and FF | at least 0 | +58.9 ps / +12.7 ps | `make check-flat-timing` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 496.0 ps | `make check-clock` |
| Skew flat over all eight banks, flops / with SRAM pins | at most 100 ps | 60.1 ps / 75.2 ps | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | 1,258 of 1,258 within, worst +13.1 ps | `make check-clock` |
| Hold buffers, bank / top | under 10% of cell area | 4.25% / 4.30% | `make check-area` |
| SLVT cells, bank / top | at most 35% | 5.0% / 5.3% | `make check-area` |
| Static IR drop, bank (VDD / VSS) | at most 1.0% a rail | 0.46% / 0.77% | sign-off `ir`, bank |
| Static IR drop, top (VDD / VSS) | at most 2.0% a rail | 1.02% / 1.07% | sign-off `ir`, top, 380.6 mW |
| DRC, LVS, routing violations | clean | 0, clean, 0 at both levels | sign-off `drc`, `lvs`, `routing` |
| Coverage, lines / branches | at least 90% | 100% / 99.6% | sign-off `coverage` |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 | sign-off `mutants` |
| Bank outline | at most 18,084 um2 | 164.16 x 110.16 um, 18,084 um2 | sign-off `goals`, `make check-floorplan` |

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
scan, SPEF, SDC by mode, scan chain order and a manifest, with a check that
every view's ports agree with the netlist). The closure runs that took the
first full pass to this state are recorded in `runs/` (B6, B7, T13, T14):
a top grid sized from a layer-by-layer split of its drop, memory straps in
the bank, clock pins at the middle of the spine and of each bank with the
root padded to the 450 ps plan, each bank's scan pins beside it, decap at
both levels, and a hold margin on the top's input paths. The per-instance
clock table for integration is `runs/clock_table.rst`, and the integration
notes are in `doc/integration.rst`.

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
| `make sim` | the ten testbench runs |
| `make model` | the protocol models |

`build/` is best made a link to a folder outside the checkout.

## Documents

The documents are in `doc/`: the specification, the interface specification
(ports, payloads, operation, registers and resets), clocking and constraints,
the floorplan and power grid, the protocol models, the design review table,
and the integration notes. The runs are recorded in `runs/`.
