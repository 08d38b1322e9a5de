Release 1.0: clean make signoff and the release run
===================================================

The release run of the block: ``make signoff`` from an empty build folder,
then ``signoff run signoff/fcl.toml --release``, on a machine of the
project's kind (15 cores, 48 GB), the route on its pinned 14 threads.

How the run was made
--------------------

- A fresh clone of main with ``build`` linked to an empty folder. The run
  started at commit 9a35382 (``scripts/timed_make.sh route``) and was stopped
  in the clock stage, so that the pre-route repair margins could be raised
  first (commit bfc944d: setup 5 ps, hold 10 ps, slew and capacitance 20%).
  The make stages compare their inputs by content, so synthesis, floorplan,
  grid and placement, whose inputs that commit did not change, were kept,
  and the run went on from the clock stage to the converged route at
  bfc944d.
- The routed ECO script was then changed twice while the route stood
  (commits 22adf78 and 9e4c07d, below), and ``scripts/timed_make.sh -j2
  signoff`` went on from the routed ECO at 9e4c07d. An empty
  ``signoff/pending`` came with commit 0bf8792 before the sign-off step
  began; it changes no stage input. The clone stood at 0bf8792 for the
  sign-off run and the release run, so 0bf8792 is the release commit.
- The earlier run of this kind (``runs/route-time.rst``) took 207 minutes to
  route on another machine of the same kind; this one routed the block in 95.

Stage times
-----------

From ``scripts/stage_times.py`` on the two make logs, and for synthesis to
placement (whose log was lost when the first make was stopped) from the
times of the databases that they wrote:

============================  ===========  =======
Step                          Start (UTC)  Minutes
============================  ===========  =======
synthesis                     14:43:36     0.5
floorplan and grid            14:44:07     0.6
global placement and scan     14:44:40     2.4
detailed placement            14:47:04     0.9
clock stage (4_cts)           14:51:13     3.3
global route (5_1_grt)        14:54:29     3.2
detailed route (5_2_route)    14:57:41     95.3
routed ECO (5_3_eco)          16:50:38     2.4
fill (5_4_fill)               16:53:03     0.8
final (6_final)               16:53:48     1.3
GDS, views, activity, IR      16:55:04     14.5
signoff run --record          17:05:31     10.3
own checks                    17:15:52     4.2
============================  ===========  =======

The steps after the final stage ran two at a time (make -j2), so the views
line covers the GDS, the abstract, three timing models, the netlists, the
port timing reports, the constraint views, the workload simulation for the
activity and the IR report together. Without the stop and the ECO changes,
the whole ``make signoff`` comes to about 2 h 20 min on this machine.

Detailed route
--------------

From the router's lines in ``logs/5_2_route.log`` (14 threads):

=====  ===========  =====  ===========
Pass   Start (UTC)  Min    Markers after
=====  ===========  =====  ===========
0      14:58:17     20.4   14,443
1      15:18:45     39.5   1,394
2      15:58:15     22.2   683
3      16:20:29     10.9   12
4      16:31:24     0.4    0
=====  ===========  =====  ===========

Pin access took under a minute. The first pass used 4 h 19 min of CPU time
in 20 min 26 s. After the route, with extracted parasitics:

::

  stage        5_2_route
  setup        slow  wns     32.9 ps  tns        0.0 ps
  hold         slow  wns     26.4 ps  tns        0.0 ps
  setup        fast  wns    222.1 ps  tns        0.0 ps
  hold         fast  wns      2.5 ps  tns        0.0 ps
  failing      0 setup and 0 hold endpoints over the corners
  cells        51959 standard cells, 8958.9 um2, utilization 63.9% with the RAMs
  detailed route: 0 markers left

Global route had left setup at +4.6 ps at SS and hold at +9.9 ps at FF with
no overflow, after the repair with the raised margins (153 and 87 hold
buffers in its two rounds).

Routed ECO
----------

The first start of the routed ECO, at commit 2baba44, found
no miss on the routed parasitics, made no threshold swap, and then the
resizer's ``repair_design`` reported one slew violation and inserted two
buffers on one net, so the router began an incremental pass over the whole
block. Its log shows why: ``[WARNING EST-0027] no estimated parasitics.
Using wire load models.`` The resizer does not read the SPEF that the
timer uses, so it judged the net on a wire load model. The run was stopped,
and the ECO now runs each repair only for a miss that timing on the routed
parasitics shows (commit 9e4c07d). The second start:

::

  routed misses after the swaps: electrical 0 setup 0 hold 0
  route ECO: 0 nets rerouted, 0 cells added
  route ECO: 0 threshold swaps, nothing repaired, route kept, 14 s

The stage took 2.4 minutes with its extraction and report. The threshold
swaps (commit 22adf78) were tried on the clock-stage database with a hold
uncertainty raised to make misses: 29 cells went from LVT to RVT on the
missing paths, and timing read after the swaps was wrong until the
parasitics were estimated again, which is why the ECO reads the routed SPEF
again after each round. The worst hold path there had no LVT cell, so
swaps alone could not mend it; such a miss still needs buffers and a route.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/fcl.toml --record``:

::

  SIGNOFF PASS fcl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone because the locked limits lie
outside the repository; ``signoff lock`` in the project's checkout gives
``LOCK PASS`` (0 of 1 locked files missing or changed). The figures that
the run recorded are in ``runs/signoff.csv``: setup slack +25.9 ps and hold
slack +2.5 ps over both modes and the three corners, 56.3 mW, 350,588 um of
wire, 8,958.9 um2 of cells.

The project's own checks on the final database and netlist, in the same
make run:

::

  SCAN SHIFT PASS: 16 chains, 2693 bits checked in 912 cycles
  CHECK SCAN-SIM PASS
  XCHECK PASS: 11 control output bits known in 539 samples
  CHECK XCHECK-NETLIST PASS
  CHECK LAYOUT PASS
  make signoff: every step passed

The layout check's lines:

::

  pass  outline: core 147.85 x 118.26 um, aspect 1.250, utilization 64.6% against 50% at the start (cells 8959, taps 119, RAMs 2222 um2)
  pass  slvt: 0 of 51959 cells SLVT (0.0%), at most 28%
  pass  macros: 14 RAMs, R0, on the grid, in index order
  pass  keep-outs: halo 1.0 um clear of rows and cells, 5 um pin channels clear
  pass  pins: 275 ports on their edges, on M4 and M5
  pass  chains: 16 chains, clk chains 783 to 784 flops, ring chain 148
  pass  layers: signals M2-M7, clocks M4-M7, M8 and M9 supply only, 52895 routed signal nets below M8
  pass  m7-bands: 774 of 2310 M7 tracks free (33.5%) in 3 bands

The clock skew report of the final stage passed at every corner (port
registers 21.8, 16.5 and 13.6 ps from the mean at SS, TT and FF against
47 ps; RAM clock pins 24.1, 17.3 and 13.8 ps). The view budgets passed at
all three corners (``VIEW BUDGETS PASS: 3 corners, every port group within
its budget``), the ring scan input among them, which the route-margins run
had missed for want of its port buffer. The peak-load IR report reads 13.98
mV (2.00%, 83% of the limit) on VDD at ``ram_clock_buffer_2`` and 12.01 mV
(1.72%) on VSS, at 55.0 mW.

Release run
-----------

``signoff run signoff/fcl.toml --release`` in the same clone and build,
from 17:20:34 to 17:31:14 UTC (10 min 40 s):

::

  PASS  slack        42 of 42 items passed, 150 s
  PASS  lvs          7 of 7 items passed, 235 s
  PASS  gatesim      20 of 20 items passed, 411 s
  PASS  drc          3 of 3 items passed, 470 s
  PASS  mutants      2 of 2 items passed, 533 s
          note: survivor 97 (control): rtl/fcl_ram_32x46.sv:68: u_mbist.bist_read stuck at 1 in 'bist_read & bist_in_range', in the logic of g_lane[1].u_ram.maintenance_read_enable
  PASS  routing      6 of 6 items passed, 572 s
  PASS  ir           2 of 2 items passed, 616 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fcl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Some of its items:

==========================  ==================================================================
Item                        Result
==========================  ==================================================================
setup, func, SS             +25.9 ps, ``m_axis_tready`` to ``u_egress.write_pointer[0]_reg/D``
hold, func and shift, FF    +2.5 ps, ``g_engine[5].u_engine.stage9_path[0]_reg/QN`` to the
                            RAM's ``raddr_in[1]``
port skew, clk, SS          21.8 ps against 47.05 ps, 0 of 270 port registers over
slew and capacitance        worst 0.275 ns (0.32) and 16.0 fF (23.0), 0 pins over
port buffers                0 ports meet logic with no buffer or pad between
routing                     0 violations, 0 shorts, 0 of 52,895 nets open
DRC                         0 violations of 258 rules, in 42 of the die's 208 windows
LVS                         0 shorts, 0 of 52,897 nets open
IR drop                     2.10% (14.7 mV) on VDD, 1.82% (12.7 mV) on VSS, limit 2.4%
power                       56.29 mW on the workload at TT
mutants                     30 of 30, and 19 of 20 in control logic
coverage                    521 of 524 lines, 219 of 220 branches
==========================  ==================================================================

Left unchecked or open in this run:

- The deck DRC ran in 42 of the 208 windows, as sign-off draws them.
- Mutant 97 survives (caught after the release, run record "MBIST read
  counts"): with the MBIST read enable of lane RAM 1 stuck at 1,
  the RAM is also read on the MBIST write cycles. The RAM model returns the
  old word on a read and write of one address, and the MBIST compares read
  data only after its own reads, so no port shows the change.
- Coverage misses ``rtl/fcl_ring_node.sv`` lines 211 to 213 and the branch
  at line 211.
- The stuck-bit runs for each RAM in turn were not repeated on this netlist
  (run record "MBIST and scan shift on the final netlist").

Picture
-------

``release-1.0.png`` is the routed picture of this run (``make image``:
M2 to M7, one colour each), and ``floorplan.png``, in the README, is
``make floorplan-image`` on the same final database.
