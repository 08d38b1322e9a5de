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

![Routed block, signal layers M2 to M7](runs/first-signoff.png)

The picture is the routed block after the first detailed-route pass
(`make image`, M2 to M7 only): lane RAMs in two staggered columns at 40% of
the width, tree RAMs in two columns at 80%, all facing west, with the
M7 straps outside the three reserved bands.

## Targets and results

The block is not signed off. The first full pass (`runs/first-signoff.rst`)
took it to GDS through one detailed-route pass, without the routed ECO, and
ran `signoff` on it in both modes at SS, TT and FF. Routing has not
converged, so routing, DRC and LVS (shorts), hold on 153 endpoints
and slew on two pins stand open in `signoff/pending`. IR drop passes. Every
figure below comes from that pass, by the check named beside it. Timing
rests on the RAMs' typical-only Liberty and power on the specification's RAM
figures, so those figures are estimates.

Since that pass, the clock stage reorders each scan chain by clock leaf. At
global route that removed 1,768 cells, most of them hold buffers, and the
last hold miss (`runs/scan-reorder.rst`). Its detailed route fell from
13,982 router markers after the first pass to 1,227 after the second, 104
minutes later, and was stopped in the third.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1,060 Mrecords/s | 1,062 Mrecords/s | `signoff` bench and goals, first full pass |
| Latency | at most 18 cycles without backpressure | 16 cycles, 17 after a stall | `signoff` bench and goals |
| Core clock, setup at SS with OCV | 941 ps | +13.4 ps, extracted, first-pass route | `signoff` slack, `runs/first-signoff.rst` |
| Hold at SS, TT and FF | 8 ps uncertainty | -3.6 ps at FF on 153 endpoints (139 scan inputs), -0.1 ps at TT on one (open) | `signoff` slack |
| Ring clock | 5 ns, asynchronous | no setup or hold miss on its paths (the worst setup path at SS, +13.4 ps, is on `clk`) | `signoff` slack |
| I/O budgets | 425, 470 and 2,250 ps | met in both modes | `signoff` slack, constrained and sdc |
| Port register skew | near the mean arrival (sign-off bar: 5% of the period) | 21.1 ps from the mean at SS (limit 47 ps), RAM clock pins 29.8 ps | `signoff` clocks, `make final` skew report |
| Modes, scan | func and shift, 16 chains | 15 chains of 783 to 784 flops and a ring chain of 148, shifted clean on the final netlist | `make scan-sim` |
| SLVT share | at most 28% | 0% | `make check-layout` |
| Outline | 1.25:1 at 50% | die 152.172 x 122.580 um, core 147.85 x 118.26 um (1.250), 49.9% at the start, 64.3% routed | `make check-layout` |
| M7 reservation | a third of the tracks | 774 of 2,310 M7 tracks free (33.5%) in three bands, routed | `make check-layout` |
| Static IR drop | 2.4% at peak (3% at 1.25 x) | 2.10% (14.7 mV) on VDD and 1.80% on VSS at 56.1 mW workload power, the RAMs at the specification's figures | `signoff` power and ir |
| Routing, DRC, LVS | clean | 6,761 router-rule violations, 159 deck violations in 42 of 208 windows, 638 shorts (open) | `signoff` routing, drc, lvs |
| Size | about 50,000 cells, 13 SRAMs | 51,128 cells routed, 14 RAMs (six engines) | stage report, `runs/sizing.rst` |
| MBIST | passing on the final netlist | passing, with a stuck-at fault found | `signoff` gatesim |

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

Build output goes to `build/`.
