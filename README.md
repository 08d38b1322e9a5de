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

![Floorplan of the routed block: cells coloured by unit, RAMs, spare cells and M7 bands](runs/floorplan.png)

The picture (`make floorplan-image`, release 1.2 run) shows the routed block: the eight
lane RAMs in two staggered columns at 40% of the width and the six tree RAMs
in two columns at 80%, all with their pins facing west, the lanes' range
trees as horizontal strips in the west band, the engines between the RAM
columns, the voter and egress at the east edge, the three M7 bands kept
for the chip's buses, and the 71 spare-cell clusters in magenta. Cells that
synthesis left unnamed take the unit of most of their neighbours, so the
unit borders are approximate.

## Release 1.2: targets and results

Release 1.2 is commit 6cceee1. It carries the RTL change of commit 3fa1496
(`runs/core-reset-handshake.rst`), so the whole flow ran again. From an
empty build folder, `make signoff` at commit 3116e9a ran the flow to GDS
(22:27 to 00:31 UTC, 2026-12-23 and 24, detailed route 96 minutes on 14
threads) and stopped at the activity step, which had no zero-delay model
for a flop size that timing repair now uses. Commit 6cceee1 adds it, and
`make signoff` went on in the same build to the end (00:38 to 01:04 UTC),
its content stamps holding every stage up to the final database and GDS,
whose inputs are the same at both commits. It ran the views,
`signoff run signoff/fcl.toml --record` and the project's own checks, and
every step passed. Then `signoff run signoff/fcl.toml --release` on the
same build gave

    SIGNOFF PASS fcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The block is signed off for `fcl` in modes func and shift at SS, TT and FF,
with 994 spare cells in its base layers for metal-only ECOs and
`signoff/pending` empty. The record is `runs/release-1.2.rst`, with a
comparison against release 1.1. No ECO script or patch belongs to an
earlier layout: the routed ECO stage (`flow/fcl/route_eco.tcl`) is part of
the flow and ran in this release.

Release 1.1 is commit 7d32705 (`runs/release-1.1.rst`): SIGNOFF PASS,
setup +29.2 ps at SS, hold +5.0 ps at FF. Release 1.0 is commit 0bf8792
(`runs/release-1.0.rst`): setup +25.9 ps, hold +2.5 ps, no spare cells.

Timing rests on the RAMs' typical-only Liberty and power on the
specification's RAM figures, so those figures are estimates. Each figure
below is from the release 1.2 run, its `signoff` report or its make logs,
unless another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,060 Mrecords/s | 1,062 Mrecords/s | `signoff` bench, release 1.2, 6cceee1 |
| Latency | at most 18 cycles without backpressure | 16 cycles, 17 after a stall | `signoff` bench, release 1.2 |
| Core reset against the ring | an access before the core has left its reset gets CORE_RESET, and the ring never hangs (interface note, Core reset) | bench run `reset_handshake`: clk idle, stopped and at 47 and 100 ns, and 222 rejected reads under a short core reset, passing; 8 errors on the RTL before 3fa1496 | `signoff` bench and gatesim, release 1.2; `runs/core-reset-handshake.rst` |
| Core clock, setup at SS with OCV | 941 ps | +17.3 ps, extracted | `signoff` slack, release 1.2 |
| Hold at SS, TT and FF | 8 ps uncertainty | +3.0 ps at FF, worst of both modes | `signoff` slack, release 1.2 |
| Ring clock | 5 ns, asynchronous | no setup or hold miss | `signoff` slack, release 1.2 |
| I/O budgets | 425, 470 and 2,250 ps | met in both modes, and in the timing models at every corner (`s_axis_tready` 145.6 ps inside its budget at SS) | `signoff` slack, constrained and sdc; `fcl_budgets.txt`, release 1.2 |
| Port register skew | within 5% of the period of the mean arrival | 28.9 ps at SS (limit 47 ps), RAM clock pins 32.8 ps | `signoff` clocks and `make final` skew report, release 1.2 |
| Slew, capacitance | Liberty and SDC limits | worst slew 0.286 ns (limit 0.32), capacitance 17.1 fF (limit 23.0) | `signoff` electrical, release 1.2 |
| Port buffers | a buffer at every switching port | 0 ports without | `signoff` electrical, release 1.2 |
| Modes, scan | func and shift, 16 chains | 15 chains of 783 to 784 flops and a ring chain of 148, shifted clean on the final netlist; spare flops on no chain | `make scan-sim` and `make check-layout`, release 1.2 |
| SLVT share | at most 28% | 0% | `make check-layout`, release 1.2 |
| Outline | 1.25:1 at 50% | die 152.172 x 122.580 um, core 147.85 x 118.26 um (1.250), 49.9% at the start, 65.5% routed | `make check-layout`, release 1.2 |
| M7 reservation | a third of the tracks | 774 of 2,310 M7 tracks free (33.5%) in three bands | `make check-layout`, release 1.2 |
| Static IR drop | 2.4% at peak (3% at 1.25 x) | 1.69% (11.8 mV) on VDD and 1.74% on VSS at 56.7 mW workload power | `signoff` power and ir, release 1.2 |
| Routing, DRC, LVS | clean | 0 router violations and shorts, 0 deck violations in the 42 of 208 windows drawn, LVS clean | `signoff` routing, drc, lvs, release 1.2 |
| Size | about 50,000 cells, 13 SRAMs | 53,324 cells routed (994 of them spares), 14 RAMs (six engines) | stage report, release 1.2; `runs/sizing.rst` |
| Spare cells | spread over the logic rows, clear of the RAM halos, pin channels and port rows (specification, Spare cells) | 71 clusters, 994 cells, placed, fixed and dont_touch | `make check-layout`, release 1.2; cluster figures `runs/release-1.1.rst` |
| MBIST | passing on the final netlist | passing; a stuck bit in each RAM raises that RAM's fail bit (29 runs, release 1.1 netlist) | `signoff` gatesim, release 1.2; `scripts/mbist_stuck_runs.sh`, release 1.1 (`runs/mbist-scan.rst`) |

What stays open or estimated:

- The routed ECO (`flow/fcl/route_eco.tcl`) has not passed its
  qualification on a block that needs buffers (`runs/eco-qualification.rst`).
  Its repair works on the block's own global routes (no wire load models),
  its router passes 0 and 1 converge since the clock nets' non-default
  rule is taken off the kept nets, and it now keeps 4 ps of hold once a
  miss is found; but the router stopped in pass 2 with DRT-1231 on
  untouched scan-enable pins, and the stage failed, as it must, with no
  database. In release 1.2 the stage found one setup miss, mended it by
  one threshold swap and routed nothing. A
  routed miss found later would, as things stand, need the whole block
  routed again from its guides: a trial copy of the stage that did so
  routed 750 hold buffers clean in 66 minutes and passed its own checks
  (hold +2.0 ps at FF), but the stage does not do it yet.
- The deck DRC is drawn by `signoff` in 42 of the die's 208 windows, as its
  configuration chooses, so the other windows are not checked.
- The spares were placed by the 1.0 record's dense zones; 5 clusters sit in
  squares over 80% at global route (`runs/spares-trial.rst`). The RAM
  branch-depth fix of the clock stage judges by the placement estimate only.
- Detailed routing depends on its thread count (below).
- Hold at FF is +3.0 ps at sign-off (release 1.1: +5.0 ps), on a RAM
  address input. The routed ECO repairs hold only below zero until it finds
  a miss.
- The bench run `reset_handshake` starts from the simulator's state, zeros
  unless sign-off's gate runs set another; other power-up states of the
  core are covered only by its round that stops `clk` after the core's
  acknowledge.
- The stuck-bit MBIST runs were made on the release 1.1 netlist and not
  repeated on release 1.2's.

## RTL freeze

The RTL was frozen at commit b4845f1 after the first full pass called for no
change, and the outline above is fixed with it. Its one change since is
commit 3fa1496, for two faults of the core reset against the ring
handshake that the bench run `reset_handshake` shows
(`runs/core-reset-handshake.rst`); release 1.2 is the full flow run on it.
Another RTL change needs a reason from a report, a review or a failing
test.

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
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, the flow through global placement with its checks, `signoff --early` on the placed database, the four-state reset check on the RTL, and the IR report's dump filter on a small dump (`make vcd-scope-check`) |
| `make place` | synthesis, floorplan, power grid, bumps, placement with scan, and the floorplan check |
| `make all` | the flow to the routed, filled block, its GDS and picture: clock tree, global and detailed route, the routed ECO, fill and final views |
| `make views` | the hand-off views in `build/fcl/views/`: GDS, abstract LEF, netlists, Liberty and SPEF for each corner, the func and shift SDC, scan chains, bump map, IR report and drop map, the timing models against the port budgets, and the port timing at SS and FF |
| `make signoff` | the whole flow, the views, the `signoff` run and the project's own checks on the final block (scan shift, four-state reset check, layout, clock skew) |
| `make signoff ROUTE_END_ITERATION=0 ROUTE_ECO=0` | the same for the first full pass: one detailed-route pass and no routed ECO |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through `signoff --only lock,design,bench` |

Build output goes to `build/`. Detailed routing runs on 14 threads, set in
`flow/fcl/setup.tcl`. The router's result depends on its thread count, so
the routed figures here come from 14 threads, and a release run must use
them too. `ROUTE_THREADS=N` leaves cores to other work beside a route, but
gives another route. `make ci` takes about 20 minutes on an idle machine.
