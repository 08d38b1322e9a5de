# Nepalganj-FCL

Nepalganj-FCL is the flow-feature traffic classifier of a switch ASIC's packet
pipeline, implemented on ASAP7 at 1.06 GHz (941 ps). It takes one flow record
per cycle on a 128-bit AXI4-Stream (eight 16-bit features and a 24-bit flow
handle), discretizes each feature with a pipelined 31-boundary range tree,
ANDs the eight lanes' class vectors read from 32x46 RAMs into a class mask,
walks six decision trees (top six levels in node registers, bottom two in
64x64 RAMs) and lets a majority voter with a programmable threshold pick a
class or report unknown. Results leave on a 64-bit AXI4-Stream 16 cycles after
the record. Tables, control and counters are reached over a daisy-chained
register ring on its own 200 MHz clock, and MBIST covers all 14 RAMs. The
block is one flat level, `fcl`, with full scan in 16 chains.

![Placed block, six engines](runs/place-six-engines.png)

The picture is the placed block at six engines (`make image-placed`, before
the cell padding of `runs/route-dense.rst`): lane RAMs in two staggered
columns at 40% of the width, tree RAMs in two columns at 80%, all facing west.

## Targets and results

The block is not signed off. Detailed routing has not converged yet: one
pass leaves 14,109 router markers (`runs/route-dense.rst`), so there is no
clean routed database, GDS or full `signoff` run. The figures below name the run or record that made them; the
timing figures rest on estimated parasitics and on the RAMs' typical-only
Liberty, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1,060 Mrecords/s | 1,062 Mrecords/s | bench `+test=workload` through `signoff --only bench` |
| Latency | at most 18 cycles without backpressure | 16 cycles, 17 after a stall | bench, all runs |
| Core clock, setup at SS with OCV | 941 ps | +1.2 ps at global route with the clock tree | `runs/route-dense.rst` |
| Hold at SS and FF | 8 ps uncertainty | -0.8 ps at FF on 1 endpoint, global route | `runs/route-dense.rst` |
| Ring clock | 5 ns, asynchronous | +2,063.6 ps, placed | `runs/place-six-engines.rst` |
| I/O budgets | 425, 470 and 2,250 ps | in the SDC, `signoff --early` sdc and constrained PASS | CI |
| Port register skew | near the mean arrival (sign-off bar: 5% of the period) | 19.5 ps from the mean at SS (limit 47 ps), RAM clock pins 30.4 ps | `make clock-skew`, `runs/route-dense.rst` |
| Modes, scan | func and shift, 16 chains | 15 chains of 783 to 784 flops and a ring chain of 148, shifted clean on the global-route netlist | `scripts/scan_sim.sh` |
| SLVT share | at most 28% | 0% at global route | stage report |
| Outline | 1.25:1 at 50% | core 147.9 x 118.3 um, 1.250, 49.9% at the start, 55.6% placed | `scripts/check_floorplan.tcl` |
| M7 reservation | a third of the tracks | 33.5% of the M7 tracks in three bands, placed | `scripts/check_floorplan.tcl` |
| Static IR drop | 2.4% at peak (3% at 1.25 x) | 1.47%, grid-only estimate with 80 mW spread evenly | `make ir-grid` |
| Size | about 50,000 cells, 13 SRAMs | 44,502 cells at synthesis, 14 RAMs (six engines) | `runs/sizing.rst` |
| MBIST | passing on the final netlist | passing on the synthesized and the global-route netlists | `signoff --only gatesim`, `runs/route-dense.rst` |

## Documents

- `doc/specification.rst`: the specification, with pipeline, floorplan,
  clocking, power and the derived budgets.
- `doc/interface.rst`: ports, result word, classification function, ring
  frames, register map, resets and the outcome of every concurrent request.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/integration.rst`: views, pins, M7 bands, clocks, scan and power for
  the chip.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The tools are the ones installed on the machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which
is the project's sign-off and is needed for the tests. The ASAP7 platform is
taken from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, and the four-state reset check on the RTL |
| `make place` | synthesis, floorplan, power grid, bumps, placement with scan, and the floorplan check |
| `make all` | the flow to the routed, filled block, its GDS and picture: clock tree, global and detailed route, the routed ECO, fill and final views |
| `make views` | the hand-off views in `build/fcl/views/`: GDS, abstract LEF, netlist, Liberty and SPEF for each corner, and the func and shift SDC |
| `make signoff` | the whole flow, the views, the `signoff` run and the project's own checks on the final block (scan shift, four-state reset check, layout, clock skew) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff --only lock,design,bench` |

Build output goes to `build/`.
