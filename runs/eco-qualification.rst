Routed ECO on global-route estimates: qualification
===================================================

The routed ECO (``flow/fcl/route_eco.tcl``, stage ``5_3_eco``) keeps its
order: misses are counted on the routed SPEF at SS and FF, threshold swaps
between LVT and RVT come first, and buffers only for what the swaps leave.
Two things changed:

- The resizer no longer falls back to wire load models (EST-0027). The
  stage loads the block's own global routes from the guides that the routed
  database keeps (``grt::have_routes``), runs ``estimate_parasitics
  -global_routing`` and reads the routed SPEF over the estimates again. The
  nets that the resizer leaves alone keep their extracted parasitics, and
  the nets that it changes are estimated from the incremental global route.
- After its detailed route the stage extracts again, times SS and FF on the
  new SPEF and fails, without writing ``5_3_eco.odb``, on any miss that is
  left. The routed database is written first as ``5_3_eco.unchecked.odb``,
  because extraction drops the router's patches, and is renamed once the
  check passes.

``reports/5_3_eco_repair.txt`` holds the misses before the swaps, after the
swaps and after the new extraction, the swaps, the cells that the resizer
added, the nets rerouted and the router's time. With no miss the stage saves
the routed database unchanged, copies ``5_2_route.spef`` and routes nothing.

How the runs were made
----------------------

Every run used a copy of the checkout at 72176ba with the new script, a
build folder of its own under ``/var/cache/fcl/eco`` and a copy of the
routed database of the spare-cell trial (``runs/spares-trial.rst``), which
had routed with 0 markers, setup +27.4 ps at SS and hold +5.0 ps at FF. The
routed ECO ran ``openroad`` directly with ``BUILD_DIR`` set and 4 threads,
beside other runs on the machine.

To make misses, the copy's ``flow/fcl/flow.sdc`` raised the hold
uncertainty of every clock from 8 ps to 17.3 ps. The value was chosen by
timing the routed SPEF at FF first:

===========  =============================
Uncertainty  Hold endpoints missing at FF
===========  =============================
16 ps        12
17 ps        36
17.5 ps      61
18 ps        105
===========  =============================

No hold endpoint misses at SS below 28 ps. The raised uncertainty lives only
in the copy.

Repair
------

::

  routed misses: {setup slow} 0 {setup fast} 0 {hold slow} 0 {hold fast} 53 max_slew 0 max_capacitance 0 max_fanout 0
  slower swaps for hold: 8 cells: _40276_ _58599_ _58149_ _58029_ _42507_ _58175_ _57598_ _40136_
  routed misses after 8 swaps: {setup slow} 0 {setup fast} 0 {hold slow} 0 {hold fast} 46 max_slew 0 max_capacitance 0 max_fanout 0
  [INFO RSZ-0046] Found 46 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 28 hold buffers.
  route ECO: 90 nets rerouted, 45 cells added, 0 resized, 0 removed

The eight swaps took LVT cells on missing hold paths to RVT and mended 7
endpoints without a new wire. The resizer then mended the other 46 on the
global-route estimates. It added 45 cells, all ``BUFx2_ASAP7_75t_R`` named
``hold*``, although its summary line counts 28. Legalization moved only the
new cells (45 cells, 6.5 um at most). Each buffer splits one net, so 90 nets
lost their wires. ``grep -c EST-0027`` gives 0 on the log of every run of
the new script, where the routed ECO of release 1.0 printed ``[WARNING
EST-0027] no estimated parasitics. Using wire load models.``
(``runs/release-1.0.rst``).

Detailed route
--------------

The router walks every region of the block in each pass, however few nets
lost their wires, so a pass costs what a pass of the whole route costs on
the same threads. The first attempt ran with the flow's 20 passes:

=====  ===========  ==========  ========================
Pass   Threads      Minutes     Markers after
=====  ===========  ==========  ========================
0      4            69.5        3,416
1      4            69.3        3,338
2      4            stopped     DRT-1231 on two pins
=====  ===========  ==========  ========================

Pass 0 used 4 h 35 min of CPU time, and the router held up to 21.9 GB. The
markers are almost all metal spacing on M1 and M2, spread over the whole
block, and the second pass hardly reduced them:

::

  [INFO DRT-0199]   Number of violations = 3338.
  Viol/Layer          M1     M2     M3
  Metal Spacing     1264   2067      3
  Short                0      4      0

The block had routed clean in ``5_2_route``, and the ECO touched 90 nets,
so these markers are not those of the new wires. The clean run of
``runs/route-time.rst`` showed the same figures (1,268 and 2,151 markers)
in its routed ECO before it was stopped. Pass 2 began with two DRT-1231
errors, on pins of nets that the ECO did not touch:

::

  [ERROR DRT-1231] Pin g_lane\[0\].u_ram.u_macro/rdata_out[0] does not have access point
  [ERROR DRT-1231] Pin g_engine\[0\].u_engine.stage4_bins\[9\]_reg/SE does not have access point

The router went on with the pass after them. The run was stopped at 03:37
UTC, 4 minutes into pass 2, so that a complete stage fitted in the working
session. It was run again with ``ROUTE_END_ITERATION=0``, the first pass
alone, to reach the extraction and the check.

Result
------

The run with the first pass alone repaired, routed, extracted and then
failed on one hold endpoint at FF:

::

  route ECO: 8 threshold swaps, 3416 markers left, 4634 s
  hold fast                    53           46        1
  detailed route         4542 s on 4 threads over the whole block, 3416 markers left
  result                 FAIL, misses on the new extraction (hold fast 1), 5_3_eco.odb not saved

The repair was the same as in the first attempt. The router's pass took 75
minutes (4 h 58 min of CPU time) for 90 nets and left the same 3,416
markers. Timing on the new extraction (``reports/5_3_eco_timing.txt``):

=========================  ==================  ======================
Figure                     5_2_route, 17.3 ps  5_3_eco, new extraction
=========================  ==================  ======================
setup at SS                +27.4 ps            +24.5 ps
setup at FF                +233.2 ps           +232.2 ps
hold at SS                 +12.9 ps            +14.9 ps
hold at FF                 -4.3 ps             -0.7 ps
hold endpoints at FF       53                  1
slew, capacitance, fanout  0                   0
cells                      53,147              53,192
cell area                  9,110.2 um2         9,113.5 um2
router markers             0                   3,416
=========================  ==================  ======================

The endpoint left is ``u_voter.stage13_handle[13]_reg/D``, at -0.68 ps on
the routed SPEF before the ECO and -0.7 ps after it. The resizer read it as
met and put no buffer on its path. Its launch net ``_11263_`` (fanout 2)
got a hold buffer on its other branch, so the resizer estimated that net
from the global route again: 4.27 fF at FF against 3.15 fF extracted, which
moved the endpoint to +3.0 ps in the resizer's timing. A changed net that
is estimated heavier than the router makes it hides a hold miss from a
repair without margin. A hold margin of 4 ps in the routed repair
(``routed_margins`` in ``flow/fcl/eco.tcl``, zero then) would have covered
this one. The stage's own check caught it, as intended.

Failure on a miss left
----------------------

The check was forced once on the same database. A second copy of the
script had its hold repair line removed, so the eight swaps ran and nothing
else:

::

  hold fast                    53           46       46
  result                 FAIL, misses on the new extraction (hold fast 46), 5_3_eco.odb not saved
  Error: route_eco.tcl, 377 route ECO: misses on the new extraction (hold fast 46), 5_3_eco.odb not saved

``openroad`` exited with status 1 after 3 min 56 s, and the build folder
held ``5_3_eco.spef`` but no ``5_3_eco.odb``. Hold at FF read -4.3 ps, TNS
-40.9 ps.

With the constraints and script of commit 617213d the same database has
no miss. The stage found none, swapped nothing, routed nothing and saved the database in
2 min 37 s (21 s after the libraries and the SPEF were read), with the SPEF
copied from ``5_2_route``.

Cause of the router markers
---------------------------

The marker report of the first-pass run (``reports/5_3_eco_drc.rpt``) was
read after the run, net by net, against the routed database that the ECO
started from:

- 3,416 markers: metal spacing 1,264 on M1 and 2,070 on M2, the rest shorts
  and end-of-line rules on M2 to M4.
- 3,356 of the markers' net sources are clock nets. 2,979 markers pair a
  clock net with VDD or VSS, 118 a clock net with a signal net, and 59 two
  signal nets.
- The tree builder gave 1,452 clock nets its non-default rule
  ``CTS_NDR_0`` (18 nm wide, 36 nm spacing on M1 to M3). 1,343 of them
  carry a marker.

The same wires had routed with no marker in ``5_2_route`` and passed the
layout rules at sign-off. The route has no wire on M1 (the router's wire
length on M1 is 0 um), so the 1,264 M1 markers lie on via landings and pin
shapes, next to the rails: the kept clock wires, read back from the
database, are judged there against the rule's double spacing, which the
first route did not apply at the pins. The router rips them up and
reroutes them without clearing the markers, so the second pass hardly
lowered them. This is the reading of the report; no route has yet run
with the rule taken off. Commit dfdefd0 takes the
rule off every net whose wires the ECO keeps while the router runs and puts
it back after, and the stage now also fails on any marker left.

Second run: hold margin and non-default rule
--------------------------------------------

The stage was run again on the same copy of the trial's routed database,
with the hold uncertainty again raised to 17.3 ps, and with the two fixes
above: the hold repair keeps 4 ps once a hold miss is found (commit
1938b97), and the clock nets' non-default rule is taken off the kept nets
while the router runs (commit dfdefd0). The script was that of commit
7d32705, which is the same in ``flow/fcl/route_eco.tcl`` and
``flow/fcl/eco.tcl``. It ran on 14 threads from 07:24 to 07:48 UTC with the
machine otherwise idle until 07:30, when the remaining steps of an earlier
``make signoff`` shared it.

Repair
~~~~~~

::

  routed misses: {setup slow} 0 {setup fast} 0 {hold slow} 0 {hold fast} 53 ...
  slower swaps for hold: 8 cells: _40276_ _58599_ _58149_ _58029_ _42507_ _58175_ _57598_ _40136_
  routed misses after 8 swaps: ... {hold fast} 46 ...
  [INFO RSZ-0046] Found 757 endpoints with hold violations.
      final |       0 |      10 |            0 |    +0.5% |   4.002 |   0.000 | u_voter.stage13_mask[16]_reg/D
  route ECO: 1498 nets rerouted, 750 cells added, 0 resized, 0 removed
  route ECO: non-default rule taken off 1452 nets whose wires are kept

The swaps were the same eight. The margin counts every endpoint under 4 ps
on the estimate, and the raised uncertainty had moved the whole hold
distribution down by 9.3 ps, so the resizer took 757 endpoints to +4.0 ps
with 750 buffers (0.5% of the cell area) and 1,498 nets lost their wires,
against 45 buffers and 90 nets without the margin. On a block whose worst
hold endpoint at FF is +5.0 ps, as on the trial's route and the release
run, no endpoint is under 4 ps and the margin adds nothing until a real
miss is found.

Detailed route
~~~~~~~~~~~~~~

=====  ===========  =========  =============
Pass   Threads      Minutes    Markers after
=====  ===========  =========  =============
0      14           4.4        1,059
1      14           4.0        51
2      14           stopped    DRT-1231
=====  ===========  =========  =============

With the rule off the kept nets, the first pass took 4.4 minutes (50 min of
CPU time) where the first run's took 75 minutes on 4 threads (4 h 58 min
of CPU time), and no marker lay on M1: the first pass's markers were those
of the 1,498 new connections (shorts and end-of-line rules on M2 and M3),
and the second pass brought them to 51. The router held up to 24.6 GB.

Pass 2 stopped again on DRT-1231, at the scan-enable pin of a flop that the
ECO did not touch, the same pin as in the first run:

::

  [ERROR DRT-1231] Pin g_engine\[0\].u_engine.stage4_bins\[9\]_reg/SE does not have access point
  route ECO: DRT-1231 on 1 nets, their wires removed: net5079

The stage removed that net's wires and routed again, as designed. The
second route went the same way (1,140 and 109 markers after passes 0 and 1)
and stopped in pass 2 on the scan-enable pin of another untouched flop,
``g_lane[1].u_lane.g_boundary[22].boundary_word[3]_reg/SE``. A second
DRT-1231 is not caught, so ``openroad`` exited with status 1 after 24 min
15 s, with no ``5_3_eco.odb``: the stage failed and said so.

Neither flop had a new cell beside it (the nearest cells in their rows were
those of the routed database, 0.108 um away). In the router's source the
error is raised when none of a pin's access points lies in the routing
window of a worker that holds the pin's net; pass 2 uses windows offset
from those of passes 0 and 1. Why an untouched pin falls into that case
only in the ECO route was not found.

Route in calls of two passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since DRT-1231 came only at the start of pass 2, a copy of the script was
tried that routes in calls of passes 0 and 1 (``-droute_end_iter 1``), each
call on the last one's result, up to four calls or no marker. It ran on the
same copy with 8 threads from 09:12 UTC, beside the last steps of the
release run:

=====  ==============  ================  ===========
Call   Pass 0 markers  Pass 1 markers    End (s)
=====  ==============  ================  ===========
1      1,059           51                672
2      102             102               1,496
=====  ==============  ================  ===========

A new call starts again with the first pass's rules and did not repair the
51 markers that the first left: it doubled them, and its second pass left
them as they were (shorts and end-of-line rules on M2 and M3). The run was
stopped after the second call. The script was not changed.

Whole route from the guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the script in which every signal net lost its wires after the
repair and kept its guides (so the non-default rule stayed on, as in
``5_2_route``) ran on the same copy with 14 threads from 09:59 to 11:09 UTC,
after the release run and beside a CI rehearsal for its first minutes:

::

  hold fast                    53           46        0
  resizer                0 cells resized, 750 added, 0 removed
  nets rerouted          53910, of them 0 for DRT-1231
  detailed route         3935 s on 14 threads over the whole block, 0 markers left
  result                 pass, no miss on the new extraction

The router's passes left 14,768, 1,429, 731, 6, 4, 4 and 0 markers, with no
DRT-1231. On the new extraction: setup +23.9 ps at SS, hold +2.0 ps at FF
(+15.0 ps at SS), no miss. The stage's own checks passed, so a buffered
repair on this block routes clean when the whole block is routed again from
its guides, at the cost of a full detailed route (66 minutes). The flow's
script was not changed to do this, and sign-off was not run on the result.

Not checked
-----------

- The routed ECO has not yet passed on a block that needs buffers. In the
  first run it left a hold endpoint and 3,416 markers; in the second the
  router stopped twice on DRT-1231 in pass 2, and the stage failed with no
  database. The repair (swaps, margin, resizer on global-route estimates)
  and the first two router passes did what was asked; the route's third
  pass did not.
- The cause of DRT-1231 on untouched scan-enable pins in pass 2 was not
  found. Removing every wire and routing the whole block again from its
  guides passed (above), but the stage does not yet do that.
- The non-default-rule fix was judged by the first two passes only (no M1
  marker, 51 markers after pass 1); no ECO route has yet ended clean.
- The 4 ps hold margin was judged on the resizer's estimate only (+4.0 ps
  after repair); no extraction followed, since no route was completed.
- Sign-off was not run on any database of these runs.
- The router needed 21 to 25 GB; it must not share the machine with a
  release route.
