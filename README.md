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

The picture (`make floorplan-image`, release 1.0 run) shows the routed block: the eight
lane RAMs in two staggered columns at 40% of the width and the six tree RAMs
in two columns at 80%, all with their pins facing west, the lanes' range
trees as horizontal strips in the west band, the engines between the RAM
columns, the voter and egress at the east edge, and the three M7 bands kept
for the chip's buses. Cells that synthesis left unnamed take the unit of most
of their neighbours, so the unit borders are approximate.

## Release 1.0: targets and results

Release 1.0 is commit 0bf8792. From an empty build folder, `make signoff`
ran the flow to GDS, the hand-off views, `signoff run signoff/fcl.toml
--record` and the project's own checks, and every step passed. Then
`signoff run signoff/fcl.toml --release` on the same build gave

    SIGNOFF PASS fcl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

in 10 min 40 s (17:20:34 to 17:31:14 UTC on 2026-12-22). The block is
signed off for `fcl` in modes func and shift at SS, TT and FF, and
`signoff/pending` is empty. `lock` is not applicable in a checkout without
the locked limits beside it, and `signoff lock` in the project's checkout
gives LOCK PASS. The make run took about 2 h 20 min of stage time, 95
minutes of it in detailed routing on 14 threads (`runs/release-1.0.rst`,
which also says how the run was restarted once at the clock stage and
continued at the routed ECO after two changes to the ECO script).

Timing rests on the RAMs' typical-only Liberty and power on the
specification's RAM figures, so those figures are estimates. Each figure
below is from the release 1.0 run, `signoff` report or make log, unless
another run is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 1,060 Mrecords/s | 1,062 Mrecords/s | `signoff` bench, release 1.0, 0bf8792 |
| Latency | at most 18 cycles without backpressure | 16 cycles, 17 after a stall | `signoff` bench, release 1.0 |
| Core clock, setup at SS with OCV | 941 ps | +25.9 ps, extracted | `signoff` slack, release 1.0 |
| Hold at SS, TT and FF | 8 ps uncertainty | +2.5 ps at FF, worst of both modes | `signoff` slack, release 1.0 |
| Ring clock | 5 ns, asynchronous | no setup or hold miss | `signoff` slack, release 1.0 |
| I/O budgets | 425, 470 and 2,250 ps | met in both modes, and in the timing models at every corner | `signoff` slack, constrained and sdc; `fcl_budgets.txt`, release 1.0 |
| Port register skew | within 5% of the period of the mean arrival | 21.8 ps at SS (limit 47 ps), RAM clock pins 24.1 ps | `signoff` clocks and `make final` skew report, release 1.0 |
| Slew, capacitance | Liberty and SDC limits | worst slew 0.275 ns (limit 0.32), capacitance 16.0 fF (limit 23.0) | `signoff` electrical, release 1.0 |
| Port buffers | a buffer at every switching port | 0 ports without | `signoff` electrical, release 1.0 |
| Modes, scan | func and shift, 16 chains | 15 chains of 783 to 784 flops and a ring chain of 148, shifted clean on the final netlist | `make scan-sim`, release 1.0 |
| SLVT share | at most 28% | 0% | `make check-layout`, release 1.0 |
| Outline | 1.25:1 at 50% | die 152.172 x 122.580 um, core 147.85 x 118.26 um (1.250), 49.9% at the start, 64.6% routed | `make check-layout`, release 1.0 |
| M7 reservation | a third of the tracks | 774 of 2,310 M7 tracks free (33.5%) in three bands | `make check-layout`, release 1.0 |
| Static IR drop | 2.4% at peak (3% at 1.25 x) | 2.10% (14.7 mV) on VDD and 1.82% on VSS at 56.3 mW workload power | `signoff` power and ir, release 1.0 |
| Routing, DRC, LVS | clean | 0 router violations and shorts, 0 deck violations in the 42 of 208 windows drawn, LVS clean | `signoff` routing, drc, lvs, release 1.0 |
| Size | about 50,000 cells, 13 SRAMs | 51,959 cells routed, 14 RAMs (six engines) | stage report, release 1.0; `runs/sizing.rst` |
| MBIST | passing on the final netlist | passing, with a stuck-at fault found | `signoff` gatesim, release 1.0 |

What stays open or estimated:

- The deck DRC is drawn by `signoff` in 42 of the die's 208 windows, as its
  configuration chooses, so the other windows are not checked.
- In the release run the mutants check passed with one control mutant
  surviving (19 of 20): the MBIST read enable of a lane RAM stuck at 1
  (`rtl/fcl_ram_32x46.sv`, line 68), which only adds RAM reads that no port
  shows. Commit e71de43, after the release, has the RAM models count their
  reads and the bench require five reads of every word in each MBIST run,
  which catches it (20 of 20, `runs/mbist-read-counts.rst`). That commit
  changes the bench file list in `design.json`, which synthesis reads too, so
  `make signoff` on it runs the whole flow again, and it has not been run
  there. The RTL and the layout are those of release 1.0.
- Coverage missed three lines and one branch of `rtl/fcl_ring_node.sv`
  (lines 211 to 213) in the release run. The bench run `read_deadline`,
  added after the release, reaches them (100% of lines and branches,
  `runs/ring-read-deadline.rst`).
- Detailed routing depends on its thread count (below).

## After release 1.0: spare cells and the routed ECO, not yet released

Since release 1.0 the flow has spare cells for metal-only ECOs and a routed
ECO that works on the routed block's parasitics. No release has been signed
off with them yet, so the figures above remain those of release 1.0.

- Spare cells: a stage of their own (`flow/fcl/spares.tcl`, database
  `2_3_spares`) places 71 fixed, dont_touch clusters (994 cells, 142 of them
  scan flops on the ungated `clk` tree, off the chains) on the fixed outline
  before global placement. The specification (Floorplan, Spare cells) gives
  the mix, grid and keep-outs, and the integration notes say how a
  metal-only ECO uses them. A trial run with them routed clean and passed
  `signoff` on its own final database (SIGNOFF PASS, 29 passed, setup
  +26.2 ps at SS, hold +5.0 ps at FF, 53,147 cells, 2.00% drop at 57.0 mW),
  but two of the project's own checks failed on it: the view budget of
  `s_axis_tready` at SS (498.0 ps against 486.0 ps) and the skew of engine
  RAM 0's clock pins at SS (49.4 ps against 47 ps). Commit cf9a3a0 fixes both
  in the flow (`runs/spares-trial.rst`); the fixes have been run through the
  clock stage only.
- Routed ECO: misses are counted per corner on the extracted parasitics, the
  resizer estimates from the block's own global routes, and after its route
  the stage extracts again and fails on any miss left (`flow/fcl/route_eco.tcl`).
  It ran with nothing to repair on the trial's route. Its qualification on a
  copy of the trial's route with the hold uncertainty raised to 17.3 ps (53
  hold misses at FF) failed its own final check: 8 swaps and 45 buffers left
  one endpoint at -0.7 ps at FF after re-extraction, and the ECO route (pass
  0 only, 75 min on 4 threads over the whole block) left 3,416 router
  markers (`runs/eco-qualification.rst`). The stage is not yet fit to repair
  a real miss.
- The release run of commit cf9a3a0 from an empty build (make signoff with
  the route on 14 threads) was stopped by the machine's out-of-memory killer
  in its second detailed-route pass, while other runs shared the machine
  (`runs/release-1.1-run.rst`). Release 1.1 needs that run again, alone on
  the machine, then `signoff run signoff/fcl.toml --release`.
- The stuck-bit MBIST runs per RAM (`scripts/mbist_stuck_runs.sh`) passed on
  the trial's final netlist, not yet on a released one (`runs/mbist-scan.rst`).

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
