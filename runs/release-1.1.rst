Release 1.1: make signoff and the release run with spare cells
==============================================================

The release run of the block with spare cells: ``make signoff`` from an
empty build folder, then ``signoff run signoff/fcl.toml --release`` on the
same build, on a machine of the project's kind (15 cores, 48 GB), the route
on its pinned 14 threads, with no other run on the machine during the
``make signoff``.

How the run was made
--------------------

- A fresh clone of main at commit 7d32705 with ``build`` linked to an empty
  folder, ``scripts/timed_make.sh -j2 signoff > build/make-signoff.log``,
  from 07:53:32 to 09:41:29 UTC, exit status 0, in one uninterrupted make
  run. ``runs/signoff.csv`` in the clone, changed by an earlier sign-off run
  there, was restored from the commit a few seconds after the start; no
  stage reads it, and the run's ``--record`` wrote it again.
- Two earlier starts at commits dfdefd0 and 1938b97 did not reach the
  sign-off step (``runs/release-1.1-run.rst``): 1938b97 was stopped by hand
  in its first minutes for the routed-ECO fix of dfdefd0, and dfdefd0 stopped
  at the IR view, which commit 7d32705 mends.
- ``signoff run signoff/fcl.toml --release`` then ran in the same clone and
  build from 09:42 to 09:49:58 UTC. The stuck-bit MBIST runs were made on a
  copy of the sign-off step's gatesim build before it (``runs/mbist-scan.rst``).
  The routed-ECO runs of ``runs/eco-qualification.rst`` shared the machine
  from 09:12 UTC, after this run's detailed route had ended, so the steps
  from the routed ECO on ran beside them; before that only a two-minute
  placement query on 4 threads (07:54 to 07:56 UTC) ran beside it.

Stage times
-----------

From ``scripts/stage_times.py build/make-signoff.log`` (steps after the
final stage ran two at a time, so their minutes overlap):

============================  ===========  =======
Step                          Start (UTC)  Minutes
============================  ===========  =======
RAM power views, synthesis    07:53:32     0.7
floorplan and grid            07:54:12     0.6
spare cells (2_3_spares)      07:54:47     0.2
global placement and scan     07:55:02     2.6
detailed placement            07:57:42     0.9
clock stage (4_cts)           07:58:39     5.0
global route (5_1_grt)        08:03:41     3.7
detailed route (5_2_route)    08:07:21     64.0
routed ECO (5_3_eco)          09:11:18     1.8
fill (5_4_fill)               09:13:06     0.7
final (6_final)               09:13:49     1.1
GDS, views, activity, IR      09:14:53     14.3
signoff run --record          09:29:13     9.2
own checks                    09:38:27     3.0
total                                      108.0
============================  ===========  =======

Detailed route
--------------

From the router's lines in ``logs/5_2_route.log`` (14 threads):

=====  =====  ===============
Pass   Min    Markers after
=====  =====  ===============
0      17.3   14,171
1      24.6   1,479
2      13.2   592
3      6.6    3
4      0.6    0
=====  =====  ===============

The router held up to 23.2 GB. Timing after the stages (flow constraints,
which ask ``s_axis_tready`` and ``m_axis_tvalid`` for 90 ps more before the
routed ECO):

=====================  ============  ===========  ============================
Stage                  Setup SS      Hold FF      Cells
=====================  ============  ===========  ============================
clock stage            +3.2 ps       +7.7 ps      52,732, 9,078.1 um2
global route           +3.1 ps       +9.6 ps      53,163, 9,111.0 um2
detailed route         +31.1 ps      +5.0 ps      53,163, 9,111.0 um2
final                  +31.1 ps      +5.0 ps      53,163, 9,111.0 um2
=====================  ============  ===========  ============================

Global route had no overflow. The routed ECO found no miss on the
extracted parasitics at SS or FF, swapped nothing, routed nothing and kept
the route (``route ECO: 0 threshold swaps, nothing rerouted, route kept,
10 s``).

Sign-off
--------

``make signoff`` ran ``signoff run signoff/fcl.toml --record``:

::

  SIGNOFF PASS fcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's own checks on the final database and netlist:

::

  VIEW BUDGETS PASS: 3 corners, every port group within its budget
  SCAN SHIFT PASS: 16 chains, 2693 bits checked in 912 cycles
  CHECK SCAN-SIM PASS
  CHECK XCHECK-NETLIST PASS
  CHECK LAYOUT PASS
  clock_skew: every port register and RAM clock pin within its limit
  make signoff: every step passed

The layout check's lines:

::

  pass  outline: core 147.85 x 118.26 um, aspect 1.250, utilization 65.5% against 50% at the start (cells 9111, taps 119, RAMs 2222 um2)
  pass  slvt: 0 of 53163 cells SLVT (0.0%), at most 28%
  pass  macros: 14 RAMs, R0, on the grid, in index order
  pass  keep-outs: halo 1.0 um clear of rows and cells, 5 um pin channels clear
  pass  pins: 275 ports on their edges, on M4 and M5
  pass  chains: 16 chains, clk chains 783 to 784 flops, ring chain 148
  pass  layers: signals M2-M7, clocks M4-M7, M8 and M9 supply only, 53176 routed signal nets below M8
  pass  m7-bands: 774 of 2310 M7 tracks free (33.5%) in 3 bands
  pass  spares: 994 spare cells as placed, fixed and dont_touch, 142 flops on ungated clk

The clock skew report of the final stage: port registers 31.3, 24.5 and
20.5 ps from the mean at SS, TT and FF against 47 ps; RAM clock pins 31.6,
25.8 and 21.7 ps. The view budget of ``s_axis_tready`` at SS, which the
spare-cell trial missed by 12.0 ps, counted 398.3 ps against 486.0 ps
(87.7 ps to spare). The project's IR view read 13.18 mV (1.88%) on VDD and
11.85 mV (1.69%) on VSS at 55.7 mW; it is the first run of the IR view with
spare cells (review finding S5).

Release run
-----------

``signoff run signoff/fcl.toml --release`` in the same clone and build:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  gatesim      22 of 22 items passed, 335 s
  PASS  drc          3 of 3 items passed, 366 s
  PASS  routing      6 of 6 items passed, 395 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  mutants      2 of 2 items passed, 398 s
  PASS  ir           2 of 2 items passed, 429 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/fcl.toml`` has no allow or except entry for the spares, and
``signoff/pending`` is empty. Some of its items:

==========================  ==================================================================
Item                        Result
==========================  ==================================================================
setup, func, SS             +29.2 ps, ``m_axis_tready`` to ``u_egress.output_word[42]_reg/D``
hold, func and shift, FF    +5.0 ps, ``g_engine[4].u_engine.g_node[60].node_word[6]_reg/QN``
                            to ``g_engine[5].u_engine.vote[5]_reg/SI``
port skew, clk, SS          31.3 ps against 47.05 ps, 0 of 272 port registers over
clock slew, TT              21.1 ps against 60 ps, 0 of 12,057 pins over
slew and capacitance        worst 0.295 ns (0.32) and 15.8 fF (23.04), 0 pins over
port buffers                0 ports meet logic with no buffer or pad between
routing                     0 violations, 0 shorts, 0 of 53,176 nets open
DRC                         0 violations of 258 rules, in 42 of the die's 208 windows
IR drop                     2.01% (14.1 mV) on VDD, 1.78% (12.5 mV) on VSS, limit 2.4%
power                       57.0 mW on the workload at TT, 100% of 191,581 pins annotated
==========================  ==================================================================

Against release 1.0
-------------------

Release 1.0 figures are from ``runs/release-1.0.rst`` and its
``runs/signoff.csv``; release 1.1 figures from this run.

==================================  =======================  ==========================
Figure                              Release 1.0 (0bf8792)    Release 1.1 (7d32705)
==================================  =======================  ==========================
die area                            18,653.2 um2             18,653.2 um2
spare cells                         none                     994 in 71 clusters, 128.4 um2
standard cells (routed)             51,959                   53,163
cell area                           8,958.9 um2              9,111.0 um2
utilization (layout check)          64.6%                    65.5%
wire length                         350,588 um               351,501 um
setup SS / hold FF, global route    +4.6 / +9.9 ps           +3.1 / +9.6 ps (1)
setup SS / hold FF, sign-off        +25.9 / +2.5 ps          +29.2 / +5.0 ps
port skew, clk, SS                  21.8 ps                  31.3 ps (limit 47.05)
power (sign-off, TT workload)       56.3 mW                  57.0 mW
IR drop on VDD (sign-off)           2.10%                    2.01%
detailed route                      95 min, 14 threads (2)   64 min, 14 threads
make signoff                        about 2 h 20 min (3)     1 h 48 min
==================================  =======================  ==========================

(1) With the flow constraints of commit cf9a3a0, which ask two outputs for
90 ps more. (2) The clean repeat of release 1.0's commit b2470d4 routed in
72 minutes. (3) Stopped and restarted once; the clean repeat took 1 h 52 min.

Release 1.1 keeps both margins of release 1.0 and gains 3.3 ps of setup at
SS and 2.5 ps of hold at FF. The spares add 1,204 cells to the routed count
(994 spares and the rest from repair), 152 um2 of cell area and 0.9 points
of utilization, and the die is unchanged.

Pictures
--------

``runs/release-1.1.png`` is the GDS of this run (``make image``), and
``runs/floorplan.png`` the floorplan picture of its final database (``make
floorplan-image``), which draws the 71 spare clusters in magenta.
