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

![Routed top level](runs/sf_top_route.png)

**The design is not signed off.** Both levels reach GDS and a whole sign-off
run; the items that are still open stand in `signoff/pending` with their
figures and causes, and are summarized below.

## Targets and results

Each figure below names the run that made it. `signoff` is the sign-off
command of this machine, and `make checks` runs the project's own checks of
the targets that it does not measure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per 1,000 cycles (block) | at least 950 | 1,000 | bench `test=workload`, sign-off of both levels, `runs/signoff.csv` |
| Evictions per 1,000 cycles (one bank, 80-cycle round trip) | at least 400 | 500 | bench `test=evict`, same runs |
| Lookup latency without bank conflict | at most 7 cycles | 6 cycles | bench latency check (conflicts and random runs) |
| Bank setup / hold slack, func, SS / FF | at least 0 | +4.3 ps / +3.7 ps | bank sign-off B4, `runs/sf_bank.rst` |
| Top setup / hold slack, func, SS / FF | at least 0 | **-7.5 ps** / +11.5 ps | top sign-off T12, `runs/sf_top.rst` |
| Flat setup / hold, func, both levels | at least 0 | +9.8 ps / +10.7 ps | `make check-flat-timing` on the final layouts, `runs/checks.rst` |
| Clock insertion, every flop and SRAM pin | at most 600 ps | 597.1 ps | `make check-clock` |
| Skew flat over all eight banks, flops / with SRAM pins | at most 100 ps | 66.7 ps / **123.3 ps** | `make check-clock` |
| Port-register arrival at the top | 450 ps, within 30 ps | **mean about 527 ps, worst +107.9 ps** | `make check-clock` |
| Hold buffers, bank / top | under 10% of cell area | 3.05% / 5.60% | `make check-area` |
| SLVT cells, bank / top | at most 35% | 3.6% / 3.5% | `make check-area` |
| Static IR drop, bank / top | 1.0% / 2.0% a rail | **1.013%** / **5.44%** | sign-off `ir`, B4 and T12 |
| DRC, LVS, routing violations | clean | 0, clean, 0 at both levels | sign-off `drc`, `lvs`, `routing` |
| Coverage, lines / branches | at least 90% | 100% / 99.6% | sign-off `coverage` |
| Mutants caught, all / control (bank draw) | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 | sign-off `mutants`, CI |
| Bank outline | 54% utilization, 1.5:1 | 164.16 x 110.16 um die, 53.9% at the floorplan | `make check-floorplan` |

Figures in bold miss their target. Paths and parasitics that touch the SRAM
macros rest on their typical-only timing views with a 10% derate, so they
are estimates.

## Status

The RTL is frozen from commit `d9f5fc9` (the specification, section 10).
Both levels are routed and reach GDS; the bank passes every sign-off check
but its VDD drop, and the top misses on static drop, on three func-mode scan
feedthroughs to the east banks, and through the bank's open run. The
project's clock report misses the skew with the SRAM clock pins included and
the 450 ps port-register arrival, because the top's tree puts its registers
at about 527 ps. Each open item stands in `signoff/pending` with its figure
and cause. Every bench run passes on the top's synthesized and final netlists
(sign-off `gatesim` alone, after the last bench change).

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
| `make handoff` | GDS, LEF, Liberty by corner, netlists, SPEF and SDC in `build/handoff` |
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
