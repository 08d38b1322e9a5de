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

![Floorplan of the routed block: cells coloured by unit, RAMs and M7 bands](runs/floorplan.png)

The picture (`make floorplan-image`, route-margins run) shows the routed block: the eight
lane RAMs in two staggered columns at 40% of the width and the six tree RAMs
in two columns at 80%, all with their pins facing west, the lanes' range
trees as horizontal strips in the west band, the engines between the RAM
columns, the voter and egress at the east edge, and the three M7 bands kept
for the chip's buses. Cells that synthesis left unnamed take the unit of most
of their neighbours, so the unit borders are approximate.

## Targets and results

The block is not signed off. The latest sign-off run (`runs/route-margins.rst`)
is SIGNOFF OPEN: 27 checks pass in modes func and shift at SS, TT and FF,
routing, DRC and LVS among them, and one item stays open in
`signoff/pending`. Sixteen scan ports meet logic without a port buffer,
because the scan reorder of the clock stage removed their buffers. The flow
now keeps them (commit 06fff0b), but the routed block predates that fix, and
the clock stage and everything after it must run again. The project's own
comparison of the timing models with the port budgets
(`scripts/view_budgets.py`) fails on the same unbuffered ring scan input
(`scan_in[15]`, 56.5 ps of hold against 55.1 ps), and stands in
`signoff/pending` too. The scan shift, four-state, layout and clock skew
checks pass. A clean `make signoff` (`scripts/timed_make.sh signoff`, commit 21ec8dd,
empty build folder, route on 14 threads) ran through synthesis, placement
and the clock stage (no port buffer removed by the scan reorder), global
route (no overflow, setup +0.6 ps at SS, hold +5.9 ps at FF) and a detailed
route that converged to zero markers after 207 minutes. Its routed ECO (two
threshold swaps, two buffers and three hold buffers on 9 nets) was still in
the router's incremental pass, which walks the whole block again, after 42
minutes, when the working session ended and stopped it. No clean run has
reached sign-off, so release 1.0 has not been made (`runs/route-time.rst`).

The route converged on 14 threads in five passes and 3.5 hours, with the
repair margins of the specification (Timing budgets, Repair margins). The
routed ECO fixed the last hold miss by one threshold swap, without rerouting.
Timing rests on the RAMs' typical-only Liberty and power on the
specification's RAM figures, so those figures are estimates. Each figure
below is from the run and commit named beside it: "route-margins" is the
sign-off run on the route of commit c916a94 with the ECO of 06fff0b.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,060 Mrecords/s | 1,062 Mrecords/s | `signoff` bench, route-margins, 06fff0b |
| Latency | at most 18 cycles without backpressure | 16 cycles, 17 after a stall | `signoff` bench, route-margins |
| Core clock, setup at SS with OCV | 941 ps | +18.4 ps, extracted | `signoff` slack, route-margins |
| Hold at SS, TT and FF | 8 ps uncertainty | +0.2 ps at FF, worst of both modes | `signoff` slack, route-margins |
| Ring clock | 5 ns, asynchronous | no setup or hold miss | `signoff` slack, route-margins |
| I/O budgets | 425, 470 and 2,250 ps | met in both modes | `signoff` slack, constrained and sdc, route-margins |
| Port register skew | within 5% of the period of the mean arrival | 20.8 ps at SS (limit 47 ps), RAM clock pins 25.7 ps | `signoff` clocks and `make final` skew report, route-margins |
| Slew, capacitance | Liberty and SDC limits | worst slew 0.278 ns (limit 0.32) | `signoff` electrical, route-margins |
| Port buffers | a buffer at every switching port | 16 scan ports without (open) | `signoff` electrical, route-margins |
| Modes, scan | func and shift, 16 chains | 15 chains of 783 to 784 flops and a ring chain of 148, shifted clean on the final netlist | `make scan-sim`, route-margins |
| SLVT share | at most 28% | 0% | `make check-layout`, route-margins |
| Outline | 1.25:1 at 50% | die 152.172 x 122.580 um, core 147.85 x 118.26 um (1.250), 49.9% at the start, 64.1% routed | `make check-layout`, route-margins |
| M7 reservation | a third of the tracks | 774 of 2,310 M7 tracks free (33.5%) in three bands | `make check-layout`, route-margins |
| Static IR drop | 2.4% at peak (3% at 1.25 x) | 2.10% (14.7 mV) on VDD and 1.81% on VSS at 56.1 mW workload power | `signoff` power and ir, route-margins |
| Routing, DRC, LVS | clean | 0 router violations and shorts, 0 deck violations in the 42 of 208 windows drawn, LVS clean | `signoff` routing, drc, lvs, route-margins |
| Size | about 50,000 cells, 13 SRAMs | 50,631 cells routed, 14 RAMs (six engines) | stage report, `runs/sizing.rst` |
| MBIST | passing on the final netlist | passing, with a stuck-at fault found | `signoff` gatesim, route-margins |

## RTL freeze

The RTL is frozen at commit b4845f1, its last change, after the first full
pass called for none. The outline above is fixed with it. An RTL change
after the freeze needs a reason from a report, a review or a failing test.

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
| `make signoff ROUTE_END_ITERATION=0 ROUTE_ECO=0` | the same for the first full pass: one detailed-route pass and no routed ECO |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff --only lock,design,bench` |

Build output goes to `build/`. Detailed routing runs on 14 threads, set in
`flow/fcl/setup.tcl`. The router's result depends on its thread count, so
the routed figures here come from 14 threads, and a release run must use
them too. `ROUTE_THREADS=N` leaves cores to other work beside a route, but
gives another route. `make ci` takes about 20 minutes on an idle machine.
