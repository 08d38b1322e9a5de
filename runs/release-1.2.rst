Release 1.2: full flow with the core reset handshake mend
=========================================================

The release run of the block with the RTL of commit 3fa1496, which mends
two faults of the core reset against the ring handshake
(``core-reset-handshake.rst``). The change touches the ring node, the CSR's
response flag and both constraint modes, so the whole flow ran again from
an empty build folder rather than an ECO on release 1.1. The spare cells,
outline, grid and flow settings are those of release 1.1.

How the run was made
--------------------

- In the main checkout with ``build`` linked to an empty folder,
  ``scripts/timed_make.sh -j2 signoff > build/make-signoff.log`` started at
  commit 3116e9a at 22:27:11 UTC on 2026-12-23. It ran the flow to GDS and
  the first views and stopped at 00:31:50 UTC in the activity step:

  ::

    activity_cells: no zero-delay model for DFFHQNx2_ASAP7_75t_L in scripts/activity_cells.v

  Timing repair now sizes the core reset synchronizer's last flop, which
  also drives the port gate into the ring node, to DFFHQNx2. Commit 6cceee1
  adds zero-delay models for DFFHQNx2 and DFFHQNx3.
- ``scripts/timed_make.sh -j2 signoff > build/make-signoff-2.log`` at
  commit 6cceee1 went on in the same build from 00:38:42 to 01:04:23 UTC,
  exit status 0. The content stamps held every stage up to the final
  database and GDS, whose inputs are the same at both commits; the
  constraint views, activity, IR view, ``signoff run --record`` and the
  project's own checks ran.
- ``signoff run signoff/fcl.toml --release`` then ran on the same build from
  01:05:02 to 01:12:42 UTC.
- An earlier start at commit 3fa1496 (21:29 UTC) was stopped by hand in
  detailed route, because the bench run was still to be added to
  ``design.json``, whose content the synthesis stage follows. The CI
  rehearsal and one ``signoff --only gatesim`` query on the placed database
  ran beside this run's first 20 minutes; the route ran alone.

Stage times
-----------

From ``scripts/stage_times.py`` on the two logs:

============================  ===========  =======
Step                          Start (UTC)  Minutes
============================  ===========  =======
RAM power views, synthesis    22:27:12     0.8
floorplan and grid            22:27:58     0.9
spare cells (2_3_spares)      22:28:49     0.4
global placement and scan     22:29:13     3.8
detailed placement            22:33:00     1.2
clock stage (4_cts)           22:34:15     8.9
global route (5_1_grt)        22:43:11     5.9
detailed route (5_2_route)    22:49:03     96.4
routed ECO (5_3_eco)          00:25:27     2.6
fill (5_4_fill)               00:28:05     0.8
final (6_final)               00:28:52     1.2
first views, to the stop      00:30:06     1.7
constraint views, GDS, IR     00:38:42     15.1
signoff run --record          00:53:48     7.8
own checks                    01:01:37     2.7
total (two make runs)                      150.3
============================  ===========  =======

Every stage took about 1.4 times its release 1.1 time on this machine
(detailed route 96 minutes against 64, with the same pinned 14 threads).

Detailed route
--------------

From the router's lines in ``logs/5_2_route.log`` (14 threads):

=======  =====  ===============
Pass     Min    Markers after
=======  =====  ===============
0        27.0   14,836
1        35.6   1,299
2        18.8   741
3        9.7    6
4 to 6   2.9    0
=======  =====  ===============

The router held up to 24.1 GB. Timing after the stages (flow constraints,
which ask ``s_axis_tready`` and ``m_axis_tvalid`` for 90 ps more before the
routed ECO):

=====================  ============  ===========  ============================
Stage                  Setup SS      Hold FF      Cells
=====================  ============  ===========  ============================
clock stage            +6.7 ps       +4.4 ps      52,875, 9,077.5 um2
global route           +8.3 ps       +9.8 ps      53,324, 9,113.3 um2
detailed route         -3.6 ps       +3.0 ps      53,324, 9,113.3 um2
routed ECO, final      +25.1 ps      +3.0 ps      53,324, 9,113.3 um2
=====================  ============  ===========  ============================

Global route had no overflow. The routed ECO found one setup miss at SS on
the extracted parasitics, mended it with one threshold swap and kept the
route (``route ECO: 1 threshold swaps, nothing rerouted, route kept,
40 s``). It found no hold miss, so its 4 ps hold margin did not act.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/fcl.toml --record``:

::

  SIGNOFF PASS fcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the project's own checks:

::

  VIEW BUDGETS PASS: 3 corners, every port group within its budget
  CHECK SCAN-SIM PASS
  CHECK XCHECK-NETLIST PASS
  CHECK LAYOUT PASS
  make signoff: every step passed

The layout check read 65.5% utilization, 0 SLVT cells, 14 RAMs in place,
16 chains (783 to 784 flops and a ring chain of 148), 774 of 2,310 M7
tracks free in three bands and the 994 spares placed, fixed and dont_touch.
The clock skew report of the final stage: port registers 28.9, 22.0 and
18.3 ps from the mean at SS, TT and FF against 47 ps; RAM clock pins 32.8,
31.3 and 30.3 ps. The view budget of ``s_axis_tready`` at SS counted 340.4
ps against 486.0 ps (145.6 ps to spare). The project's IR view read
11.05 mV (1.58%) on VDD and 11.62 mV (1.66%) on VSS at 55.5 mW.

Release run
-----------

::

  PASS  gatesim      24 of 24 items passed, 341 s
  PASS  mutants      2 of 2 items passed, 411 s
  PASS  ir           2 of 2 items passed, 439 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty. Some of its items:

==========================  ==================================================================
Item                        Result
==========================  ==================================================================
setup, func, SS             +17.3 ps, ``m_axis_tready`` to ``u_egress.read_pointer[4]_reg/D``
hold, func and shift, FF    +3.0 ps, ``g_engine[5].u_engine.stage9_bins[7]_reg/QN`` to
                            ``g_engine[5].u_engine.u_ram.u_macro/raddr_in[0]``
port skew, clk, SS          28.9 ps against 47.05 ps, 0 of 270 port registers over
clock slew, TT              45.3 ps against 60 ps, 0 of 12,057 pins over
slew and capacitance        worst 0.286 ns (0.32) and 17.1 fF (23.04), 0 pins over
port buffers                0 ports meet logic with no buffer or pad between
routing                     0 violations, 0 shorts, 0 of 53,337 nets open
DRC                         0 violations of 258 rules, in 42 of the die's 208 windows
IR drop                     1.69% (11.8 mV) on VDD, 1.74% (12.2 mV) on VSS, limit 2.4%
power                       56.7 mW on the workload at TT, 100% of 192,188 pins annotated
crossings                   12 of 12, with the port gate into the ring node listed as a reset
exceptions                  29 (25 in release 1.1), 25,900 excepted endpoints (25,892)
==========================  ==================================================================

Against release 1.1
-------------------

==================================  =======================  ==========================
Figure                              Release 1.1 (7d32705)    Release 1.2 (6cceee1)
==================================  =======================  ==========================
cells after synthesis               44,488                   44,796
standard cells (routed)             53,163                   53,324
cell area                           9,111.0 um2              9,113.3 um2
wire length                         351,501 um               352,309 um
setup SS / hold FF, global route    +3.1 / +9.6 ps           +8.3 / +9.8 ps
setup SS / hold FF, sign-off        +29.2 / +5.0 ps          +17.3 / +3.0 ps
port skew, clk, SS                  31.3 ps                  28.9 ps (limit 47.05)
power (sign-off, TT workload)       57.0 mW                  56.7 mW
IR drop on VDD (sign-off)           2.01%                    1.69%
detailed route                      64 min, 14 threads       96 min, 14 threads
==================================  =======================  ==========================

The RTL change adds little logic, but synthesis and placement start from a
different netlist, so the route differs throughout. Both margins are
smaller than in release 1.1: setup at SS on the ``m_axis_tready`` path,
which the flow's 90 ps extra ask governs until the routed ECO, and hold at
FF on a RAM address input, which the routed ECO repairs only below zero
and, once a miss is found, to 4 ps. Both still meet their limits with the
8 ps hold uncertainty and the setup uncertainty of the constraints.

What was not checked
--------------------

- The first make run stopped at the activity step; the stages before it
  were not run a second time at commit 6cceee1. Their inputs have the same
  content at both commits, as the stamps record.
- The stuck-bit MBIST runs (``mbist-scan.rst``) were not repeated on this
  netlist; gatesim's MBIST run passed on it.
- Deck DRC covers 42 of the die's 208 windows, as in every release.

Pictures
--------

``runs/release-1.2.png`` is the GDS of this run (``make image``), and
``runs/floorplan.png`` the floorplan picture of its final database (``make
floorplan-image``).
