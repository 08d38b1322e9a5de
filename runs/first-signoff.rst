First full pass to GDS and sign-off
===================================

The padded flow of ``runs/route-dense.rst`` was taken from its one-pass
detailed route to GDS and through the whole ``signoff`` run, as
``make signoff ROUTE_END_ITERATION=0 ROUTE_ECO=0`` at commit f515112 would
make it: fill, the final netlist and parasitics, the GDS, the hand-off
views, ``signoff run signoff/fcl.toml --record`` in modes func and shift at
SS, TT and FF, and the project's own checks. The routed ECO was left out,
because the router had not converged.

Route and final stage
---------------------

The one pass left 14,109 router markers (table in ``runs/route-dense.rst``).
Fill placed 79,904 filler and decap cells. The final stage read, with
extracted parasitics at both corners:

::

  setup        slow  wns     21.2 ps  tns        0.0 ps
  hold         slow  wns      5.1 ps  tns        0.0 ps
  setup        fast  wns    213.4 ps  tns        0.0 ps
  hold         fast  wns     -3.6 ps  tns     -143.8 ps
  failing      0 setup and 153 hold endpoints over the corners
  cells        51128 standard cells, 8896.8 um2, utilization 63.6% with the RAMs
  flavors      LVT 35.0%  RVT 65.0%  SLVT 0.0%

Four faults of the flow were found on the way and fixed:

- The filler placer fills each gap with cells of its neighbours' threshold
  implant and stopped with ``DPL-0050 No fillers found for RVTN``, since only
  LVT fillers were listed. RVT fillers and decaps are now listed too.
- The router's checker over the whole filled block (``drt::check_drc`` in
  ``final.tcl``) was killed by the kernel at 34 GB beside the running route.
  It is gone. The rule check is sign-off's drc on the GDS.
- KLayout chooses the output format from the file name, so the GDS is now
  written to ``6_final.tmp.gds`` and moved, not to ``6_final.gds.tmp``.
- The routed ECO stopped at once with ``RSZ-0089`` (no wire resistance for
  the buffers that repair_design adds). It now sets the estimate's layer RC
  before reading the SPEF. It has not been run since.

Sign-off
--------

The whole run took 34 minutes beside a detailed route on ten threads. Its
verdict:

::

  FAIL  electrical   11 of 13 items passed, 398 s
          fail slew/func/SS: 2 pins over; worst place2638/A 0.3231 ns (at most 0.32), place2635/A 0.3206 ns (at most 0.32)
  FAIL  slack        38 of 42 items passed, 415 s
          fail hold/func/TT: -9.7e-05 ns (at least 0), g_engine[0].u_engine.g_node[4].node_word[3]_reg/QN to g_engine[0].u_engine.g_node[5].node_word[3]_reg/SI; 1 of 25391 endpoints miss
          fail hold/func/FF: -0.003573 ns (at least 0), g_engine[0].u_engine.g_node[4].node_word[3]_reg/QN to g_engine[0].u_engine.g_node[5].node_word[3]_reg/SI; 153 of 25391 endpoints miss, by 0.1437 ns in all
  FAIL  lvs          6 of 7 items passed, 605 s
          fail shorts: 638 shorts: VDD to VSS to _00112_ to _00485_, _00130_ to _12070_, ...
  FAIL  drc          3 of 13 items passed, 1562 s
          fail rule/M4.S.2: 52 of 'Min. horizontal spacing between M4 : 40nm' at (91.83, 66.01) in fcl, ...
          fail rule/V4.S.1-2-3: 43 of 'Min. spacing between V4 : 33nm' at (91.72, 59.82) in fcl, ...
  FAIL  ir           0 of 2 items passed, 1800 s
          fail drop/VDD: 3.2576 % (at most 2.4), 22.8 mV at g_lane[7].u_ram.u_macro (57.904, 10.704)
          fail drop/VSS: 3.0651 % (at most 2.4), 21.5 mV at g_lane[3].u_ram.u_macro (57.904, 68.016)
  FAIL  routing      4 of 42 items passed, 2003 s
          fail rules/Lef58CutSpacingTable/V3: 237 in .../routing/violations.txt: VDD and _23982_ at 99.814 52.659 um, ...
  SIGNOFF FAIL fcl (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 22 checks passed on the routed block: lock, size, placement,
design, structure, grid, crossings, equiv and rtl (11,915 registers proved
equal to the synthesized netlist and to the RTL), macros, bench, parasitics,
corners, coverage (99.4% of lines, 99.5% of branches), gatesim (ten bench
runs on the synthesized and ten on the final netlist, MBIST and its
stuck-at run among them), exceptions, constrained, clocks (port skew 21.1 ps
at SS against 47 ps), sdc, power, mutants (30 of 30) and goals. The drc
check drew 42 of the die's 208 windows. The run's figures are in
``runs/signoff.csv``.

The misses then went into ``signoff/pending``, the RAM power was corrected
(below), and the whole run was made again with ``--record``:

::

  PASS  power        4 of 4 items passed, 1584 s
  PASS  ir           2 of 2 items passed, 1774 s
  OPEN  routing      4 of 42 items passed, 2006 s
  figures: bench_throughput_mrps=1062 ... cell_area_um2=8896.8 wire_length_um=3.3697e+05 power_mw=56.096 period_ns=0.941 setup_slack_ns=0.013372 hold_slack_ns=-0.003573 ...
  SIGNOFF OPEN fcl (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

What fails
----------

- Routing, LVS and DRC: the route has had one pass of the router's twenty.
  The sign-off router check finds 6,761 rule violations and 638 shorts, VDD
  to VSS among them, and the deck 159 violations in the windows it drew. Many
  of the cut-spacing markers lie between signal vias and the grid's via
  stacks from M2 to M5. They are left to the router's repair passes.
- Hold: 153 endpoints at FF (and one at TT) miss by up to 3.6 ps. The
  flow's own timer on the final database counts 139 of them on scan inputs,
  13 on register data inputs and one on a RAM write-data pin. In func the
  scan input is timed too, since the scan mux is in the flop. The routed ECO
  would repair them.
- Slew: two buffer inputs of one long net reach 0.323 and 0.321 ns against
  0.32 ns at SS. Also for the routed ECO.
- IR failed in the first run only, see below.

Router markers by cell
----------------------

Half of the 14,109 markers (7,170) lie on M1, M2, V1 or V2, where the cell
pins are reached. ``scripts/drc_markers_by_cell.py`` counts each of them
against the cell under its centre
(``build/fcl/reports/5_2_route_drc.rpt`` and ``build/fcl/6_final.def``):

==========  =======  ======  ========
Cell        Markers  Cells   Per cell
==========  =======  ======  ========
SDFHx1      2,599    11,899  0.22
AO21x1      1,368    8,542   0.16
AO221x1     324      186     1.74
AND3x1      190      1,241   0.15
AO32x1      189      327     0.58
OA211x2     145      382     0.38
INVx1       67       4,892   0.01
NAND2x1     40       1,800   0.02
==========  =======  ======  ========

1,440 lie between cells. The scan flops carry the most, and a few complex
gates (AO221x1, AO32x1, OA211x2, OA22x2) ten to a hundred times the rate of
the simple ones, so their pins are hard to reach on M2 at this density.
Keeping those gates out of synthesis and mapping the scan flops to a larger
SDFH are the next things to judge at global route.

Power and IR
------------

Power on the workload was 137.9 mW, of which the RAMs took 109.6 mW. The
kit's RAM views are placeholders, and their internal power tables give each
RAM about 7.8 mW at 1.06 GHz. The specification gives the figures that IR
must use (1.5 mW for each 32x46 RAM and 2.5 mW for each 64x64 at one read
a cycle, 27 mW in all). Sign-off adds ``power.macro_mw`` to each RAM, so it
now reads RAM views without power tables (``make ram-libs``, written by
``scripts/ram_power_lib.py``, timing tables unchanged) and the
specification's figures under ``[power]``. The drop of the first run,
3.26% at 137.9 mW, came from that overcount.

With those views, ``signoff run signoff/fcl.toml --only power,ir`` on the
same database read (the whole run above gave the same figures):

::

  PASS  power        4 of 4 items passed, 825 s
  figures: power_mw=56.096

  Net              : VDD
  Total power      : 5.61e-02 W
  Worstcase voltage: 6.85e-01 V
  Average IR drop  : 4.84e-03 V
  Worstcase IR drop: 1.47e-02 V
  Percentage drop  : 2.10 %

  Net              : VSS
  Worstcase voltage: 1.26e-02 V
  Average IR drop  : 4.76e-03 V
  Worstcase IR drop: 1.26e-02 V
  Percentage drop  : 1.80 %

==================  ===============  ===============
Figure              Kit RAM power    Specification's
==================  ===============  ===============
power               137.9 mW         56.1 mW
RAMs                109.6 mW         27.7 mW
drop VDD            3.26%, 22.8 mV   2.10%, 14.7 mV
drop VSS            3.07%, 21.5 mV   1.80%, 12.6 mV
==================  ===============  ===============

The worst VDD point is now a clock buffer beside the RAMs
(``ram_clock_buffer_2`` at 93.42, 82.89 um), and the worst VSS point a clock
buffer of engine 2. The margin to 2.4% is 2.1 mV. The standard cells drew
28.4 mW, of which the clock network 11.5 mW, so the 80 mW of the grid-only
estimate was near the measured total only by chance.

Own checks
----------

On the final netlist and database:

::

  SCAN SHIFT PASS: 16 chains, 2693 bits checked in 912 cycles
  CHECK SCAN-SIM PASS
  XCHECK PASS: 11 control output bits known in 539 samples
  CHECK XCHECK-NETLIST PASS
  pass  outline: core 147.85 x 118.26 um, aspect 1.250, utilization 64.3% against 50% at the start (cells 8897, taps 119, RAMs 2222 um2)
  pass  slvt: 0 of 51128 cells SLVT (0.0%), at most 28%
  pass  macros: 14 RAMs, R0, on the grid, in index order
  pass  keep-outs: halo 1.0 um clear of rows and cells, 5 um pin channels clear
  pass  pins: 275 ports on their edges, on M4 and M5
  pass  chains: 16 chains, clk chains 783 to 784 flops, ring chain 148
  pass  layers: signals M2-M7, clocks M4-M7, M8 and M9 supply only, 52064 routed signal nets below M8
  pass  m7-bands: 774 of 2310 M7 tracks free (33.5%) in 3 bands
  CHECK LAYOUT PASS
  clock_skew: every port register and RAM clock pin within its limit

``make check-layout-bad`` refused its damaged copy of this routed database
(SLVT share, metal on M8, a wire in an M7 band), ``make scan-sim-bad`` its
damaged copy of the final netlist and chain report, and ``make xcheck-bad``
the RTL without the credit reset. The skew check at SS, TT
and FF read the port registers within 21.1, 16.0 and 13.3 ps of the mean
and the RAM clock pins within 29.8, 21.2 and 16.5 ps.

Not run
-------

- The routed ECO, for the reason above.
- The hand-off views were written (``make views``) but not read back by a
  top-level run.
